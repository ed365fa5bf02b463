// Event unit: port registers, a two-entry buffer and the slot event.
// Each slot takes the oldest buffered event in phase 0. An event whose member
// had a grant in the FIFO since it was first offered is dropped as stale; one
// for the loop's aggregate is handed to the loop's write-back; any other
// rewrites its row in phases 1 and 3, raising the times that are behind the
// floor as the scrubber would, and, when the aggregate comes back into the
// heap, offers the pending insertion to the head logic.
module arl_event
    import arl_row_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         early_reset,
    output logic         reset_next,

    // queue manager
    input  logic         evt_valid,
    output logic         evt_ready,
    input  logic [10:0]  evt_member,
    input  logic [13:0]  evt_length,
    input  logic         evt_after_grant,

    // time base and initialization
    input  logic [2:0]   phase,
    input  logic [21:0]  now_sample,
    input  logic [21:0]  floor_sample,
    input  logic         init_busy,
    input  logic         init_busy_next,

    // loop
    input  logic         loop_active,
    input  logic [9:0]   loop_aggregate,
    output logic         event_merge,
    output logic         event_class,
    output logic [13:0]  event_length,
    output logic         event_after_grant,
    input  logic         merge_discard,
    output logic         pending_valid,
    output logic [31:0]  pending_entry,

    // scrubber
    output logic         event_row_write,
    output logic [9:0]   event_aggregate,

    // grant FIFO
    input  logic         grant_push,
    input  logic [10:0]  grant_member,
    input  logic [3:0]   entry_valid,
    input  logic [43:0]  entry_member,

    // table
    output logic         table_request,
    output logic [9:0]   table_aggregate,
    output logic [127:0] table_write_data,
    input  logic [127:0] table_read_data,

    // counters
    output logic         event_accept,
    output logic         event_discard
);

    logic phase0;
    logic phase2;

    assign phase0 = (phase == 3'd0);
    assign phase2 = (phase == 3'd2);

    // port registers
    logic        arrival_valid;
    logic [10:0] arrival_member;
    logic [13:0] arrival_length;
    logic        arrival_after_grant;
    logic        ready_before;

    always_ff @(posedge clk) begin
        arrival_valid <= evt_valid;
        arrival_member <= evt_member;
        arrival_length <= evt_length;
        arrival_after_grant <= evt_after_grant;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_before <= 1'b0;
        end else begin
            ready_before <= evt_ready;
        end
    end

    logic accepted;

    assign accepted = arrival_valid & ready_before;
    assign event_accept = accepted;

    // stale test of the arriving event
    // The FIFO may have popped, in the handshake cycle, a grant it held then.
    // That grant is still in the copy of the output register.
    logic        output_held;
    logic [10:0] output_member;

    always_ff @(posedge clk) begin
        if (rst) begin
            output_held <= 1'b0;
        end else begin
            output_held <= entry_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        output_member <= entry_member[10:0];
    end

    logic arrival_stale;

    always_comb begin
        arrival_stale = output_held & (output_member == arrival_member);
        arrival_stale = arrival_stale | (grant_push & (grant_member == arrival_member));
        for (int i = 0; i < 4; i++) begin
            arrival_stale = arrival_stale | (entry_valid[i] & (entry_member[11*i +: 11] == arrival_member));
        end
    end

    // stale while offered and not yet taken
    // The QM formed the event when it first offered it, so a grant that it
    // takes while the event waits at the port makes the event stale too.
    logic offer_stale;
    logic arrival_discard;

    always_ff @(posedge clk) begin
        if (rst) begin
            offer_stale <= 1'b0;
        end else begin
            offer_stale <= arrival_valid & ~ready_before & (offer_stale | arrival_stale);
        end
    end

    assign arrival_discard = arrival_stale | offer_stale;

    // buffer
    logic [1:0]  held;
    logic [10:0] held_member [2];
    logic [13:0] held_length [2];
    logic        held_after_grant [2];
    logic        held_stale [2];

    logic        oldest_valid;
    logic [10:0] oldest_member;
    logic [13:0] oldest_length;
    logic        oldest_after_grant;
    logic        oldest_stale;
    logic        take;
    logic        take_held;
    logic        loop_hit;

    assign oldest_valid = (held != 2'd0) | accepted;
    assign oldest_member = (held != 2'd0) ? held_member[0] : arrival_member;
    assign oldest_length = (held != 2'd0) ? held_length[0] : arrival_length;
    assign oldest_after_grant = (held != 2'd0) ? held_after_grant[0] : arrival_after_grant;
    assign oldest_stale = (held != 2'd0) ? held_stale[0] : arrival_discard;
    assign take = phase0 & ~init_busy & oldest_valid;
    assign take_held = take & (held != 2'd0);
    assign loop_hit = loop_active & (oldest_member[10:1] == loop_aggregate);

    // entries after the slot event leaves, then the arrival joins
    logic [1:0]  kept;
    logic [1:0]  held_next;
    logic        join_buffer;
    logic [10:0] kept_member [2];
    logic [13:0] kept_length [2];
    logic        kept_after_grant [2];
    logic        kept_stale [2];

    assign kept = held - 2'(take_held);
    assign join_buffer = accepted & ~(take & (held == 2'd0));
    assign held_next = init_busy ? 2'd0 : kept + 2'(join_buffer);

    always_comb begin
        kept_member[0] = take_held ? held_member[1] : held_member[0];
        kept_length[0] = take_held ? held_length[1] : held_length[0];
        kept_after_grant[0] = take_held ? held_after_grant[1] : held_after_grant[0];
        kept_stale[0] = take_held ? held_stale[1] : held_stale[0];
        kept_member[1] = held_member[1];
        kept_length[1] = held_length[1];
        kept_after_grant[1] = held_after_grant[1];
        kept_stale[1] = held_stale[1];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            held <= '0;
        end else begin
            held <= held_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (join_buffer & (kept == 2'(i))) begin
                held_member[i] <= arrival_member;
                held_length[i] <= arrival_length;
                held_after_grant[i] <= arrival_after_grant;
                held_stale[i] <= arrival_discard;
            end else begin
                held_member[i] <= kept_member[i];
                held_length[i] <= kept_length[i];
                held_after_grant[i] <= kept_after_grant[i];
                held_stale[i] <= kept_stale[i] | (grant_push & (grant_member == kept_member[i]));
            end
        end
    end

    // logic reset of the next cycle
    // The logic reset is the early reset four cycles late, so the early reset
    // three cycles late is the logic reset of the next cycle.
    logic [2:0] early_delay;

    always_ff @(posedge clk) begin
        early_delay <= {early_delay[1:0], early_reset};
    end

    assign reset_next = early_delay[2];

    // ready for the next cycle: one arrival now fills the last place
    // The early reset itself is only seen one cycle late. Every cycle from the
    // early reset to the logic reset blocks, whatever the reset's width.
    logic blocked;
    logic ready_free;
    logic ready_unless_valid;

    assign blocked = rst | early_reset | early_delay[0] | early_delay[1] | reset_next | init_busy_next;
    assign ready_free = ~blocked & ((held_next == 2'd0) | ((held_next == 2'd1) & ~evt_ready));
    assign ready_unless_valid = ~blocked & (held_next == 2'd1) & evt_ready;

    always_ff @(posedge clk) begin
        evt_ready <= ready_free | (ready_unless_valid & ~evt_valid);
    end

    // slot event
    logic        event_rewrite;
    logic        event_stale;
    logic [10:0] event_member;

    always_ff @(posedge clk) begin
        if (rst) begin
            event_merge <= 1'b0;
            event_rewrite <= 1'b0;
            event_stale <= 1'b0;
        end else if (phase0) begin
            event_merge <= take & ~oldest_stale & loop_hit;
            event_rewrite <= take & ~oldest_stale & ~loop_hit;
            event_stale <= take & oldest_stale;
        end
    end

    always_ff @(posedge clk) begin
        if (phase0) begin
            event_member <= oldest_member;
            event_length <= oldest_length;
            event_after_grant <= oldest_after_grant;
        end
    end

    assign event_class = event_member[0];
    assign event_aggregate = event_member[10:1];
    assign event_row_write = event_rewrite;
    assign event_discard = ((phase == 3'd3) & event_stale) | merge_discard;

    // row update, read in phase 1 and written in phase 3
    // The head that follows a grant keeps the lateness allowance, as a
    // departure does, because the member never emptied at the QM. The write
    // also raises each VT, and the TAT of a row that stays out of the heap, to
    // the floor when it is behind it, as the scrubber would, so the scrubber
    // steps past the row instead of waiting on it.
    row_t        row;
    row_t        updated;
    logic        insert;
    logic [21:0] start_base;
    logic        start_late;
    logic [21:0] start_time;
    logic        ll_vt_behind;
    logic        be_vt_behind;
    logic        tat_behind;

    assign row = table_read_data;
    assign start_base = event_after_grant ? floor_sample : now_sample;
    assign start_late = ahead(start_base, row.tat);
    assign start_time = start_late ? start_base : row.tat;
    assign ll_vt_behind = ahead(floor_sample, row.ll_vt);
    assign be_vt_behind = ahead(floor_sample, row.be_vt);
    assign tat_behind = ahead(floor_sample, row.tat);

    always_comb begin
        updated = row;
        if (ll_vt_behind) begin
            updated.ll_vt = floor_sample;
        end
        if (be_vt_behind) begin
            updated.be_vt = floor_sample;
        end
        if (event_class) begin
            updated.be_length = event_length;
            updated.be_backlogged = (event_length != 14'd0);
        end else begin
            updated.ll_length = event_length;
            updated.ll_backlogged = (event_length != 14'd0);
        end
        insert = ~row.in_heap & (updated.ll_backlogged | updated.be_backlogged);
        if (insert) begin
            updated.in_heap = 1'b1;
            updated.tat = start_time;
            if (start_late) begin
                updated.tat_fraction = '0;
            end
        end else if (~row.in_heap & tat_behind) begin
            updated.tat = floor_sample;
            updated.tat_fraction = '0;
        end
    end

    assign table_request = phase0 ? (take & ~oldest_stale & ~loop_hit) : event_rewrite;
    assign table_aggregate = phase0 ? oldest_member[10:1] : event_aggregate;
    assign table_write_data = updated;

    // pending insertion for the head logic of this slot
    always_ff @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
        end else if (phase2) begin
            pending_valid <= event_rewrite & insert;
        end
    end

    always_ff @(posedge clk) begin
        if (phase2) begin
            pending_entry <= {start_time, event_aggregate};
        end
    end

endmodule
