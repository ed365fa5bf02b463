// Departure loop, head register and time base.
// Every slot of eight cycles the loop reads the head aggregate's row, picks a
// member, charges TAT and the member's VT with the two weighted multiplies,
// lifts every other VT that fell behind the floor and writes the row back in
// phase 6, pushing a grant when the member departs. The head logic then takes
// the minimum of the loop's new entry, the event unit's pending insertion and
// the tree root, and issues up to two tree operations, in phase 7 and in phase 3
// of the next slot.
module arl_departure
    import arl_row_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // configuration
    input  logic         enable,
    input  logic [2:0]   tick_shift,
    input  logic [16:0]  lateness,
    input  logic         win_merge,
    input  logic [23:0]  win_config,

    // initialization
    input  logic         init_busy,
    input  logic         init_clear,

    // time base
    output logic [2:0]   phase,
    output logic [21:0]  now,
    output logic [21:0]  now_sample,
    output logic [21:0]  floor_sample,

    // loop state for the other agents
    output logic         loop_active,
    output logic [9:0]   loop_aggregate,

    // slot event
    input  logic         event_merge,
    input  logic         event_class,
    input  logic [13:0]  event_length,
    input  logic         event_after_grant,
    output logic         merge_discard,
    input  logic         pending_valid,
    input  logic [31:0]  pending_entry,

    // table
    output logic         table_request,
    output logic [9:0]   table_aggregate,
    output logic [127:0] table_write_data,
    input  logic [127:0] table_read_data,

    // heap
    output logic         op_valid,
    output logic [1:0]   op_kind,
    output logic [31:0]  op_entry,
    input  logic         root_valid,
    input  logic [31:0]  root_entry,

    // grant FIFO
    input  logic [2:0]   grant_count,
    output logic         grant_push,
    output logic [10:0]  grant_member
);

    localparam logic [1:0] OP_INSERT  = 2'd0;
    localparam logic [1:0] OP_REPLACE = 2'd1;
    localparam logic [1:0] OP_DELETE  = 2'd2;

    logic phase0;
    logic phase2;
    logic phase3;
    logic phase6;
    logic phase7;

    assign phase0 = (phase == 3'd0);
    assign phase2 = (phase == 3'd2);
    assign phase3 = (phase == 3'd3);
    assign phase6 = (phase == 3'd6);
    assign phase7 = (phase == 3'd7);

    // phase counter
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= '0;
        end else begin
            phase <= phase + 3'd1;
        end
    end

    // now and its prescaler
    // now keeps running while the QM holds grants back, so that shaped rates
    // do not slow with it. It stops only once the head lags by 2^19 ticks,
    // which keeps every key inside the quarter window however long a stall is.
    logic        head_valid;
    logic [21:0] head_key;
    logic [21:0] head_lag;
    logic        held;
    logic        running;
    logic        tick;
    logic [6:0]  prescaler;

    assign head_lag = now - head_key;
    assign held = head_valid & ~head_lag[21] & (head_lag[20] | head_lag[19]);
    assign running = enable & ~held;
    assign tick = &(prescaler | (7'h7f << tick_shift));

    always_ff @(posedge clk) begin
        if (rst) begin
            prescaler <= '0;
            now <= '0;
        end else if (running) begin
            prescaler <= prescaler + 7'd1;
            if (tick) begin
                now <= now + 22'd1;
            end
        end
    end

    // head register
    logic [9:0]  head_aggregate;

    assign loop_aggregate = head_aggregate;

    // C0: sample now, test the head against it
    logic        active_now;
    logic        active;
    logic        due;
    logic        space;
    logic        head_logic;
    logic [22:0] floor_delta;
    logic [21:0] clamp_time;

    assign active_now = head_valid & enable & ~init_busy;
    assign loop_active = phase0 ? active_now : active;

    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            head_logic <= 1'b0;
        end else if (phase0) begin
            active <= active_now;
            head_logic <= ~init_busy;
        end
    end

    always_ff @(posedge clk) begin
        if (phase0) begin
            due <= not_ahead(head_key, now);
            space <= (grant_count < 3'd4);
            now_sample <= now;
            floor_sample <= now - 22'(lateness);
            floor_delta <= -23'(lateness);
            clamp_time <= now + 22'h0fffff;
        end
    end

    // C1: row of the head aggregate
    row_t row;
    logic row_clk;

    arl_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (phase == 3'd1),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row <= table_read_data;
    end

    // C2: member choice and weighted increments
    logic        pick_ll;
    logic        pick_be;
    logic        depart_now;
    logic        same_class;
    logic [15:0] scaled_ll;
    logic [15:0] scaled_be;

    assign pick_ll = row.ll_backlogged & not_ahead(row.ll_vt, now_sample);
    assign pick_be = ~pick_ll & row.be_backlogged;
    assign depart_now = active & due & space & (row.ll_backlogged | row.be_backlogged);
    assign same_class = (event_class == pick_be);
    assign scaled_ll = row.increment << row.ll_shift;
    assign scaled_be = row.increment << row.be_shift;

    logic        depart;
    logic        member_class;
    logic        event_applied;
    logic [13:0] length;
    logic [15:0] scaled;

    always_ff @(posedge clk) begin
        if (rst) begin
            depart <= 1'b0;
            event_applied <= 1'b0;
        end else if (phase2) begin
            depart <= depart_now;
            event_applied <= event_merge & ~(depart_now & same_class);
        end
    end

    always_ff @(posedge clk) begin
        if (phase2) begin
            member_class <= pick_be;
            length <= pick_be ? row.be_length : row.ll_length;
            scaled <= pick_be ? scaled_be : scaled_ll;
        end
    end

    // The grant wins over an event for the departing member.
    always_ff @(posedge clk) begin
        if (rst) begin
            merge_discard <= 1'b0;
        end else begin
            merge_discard <= phase2 & event_merge & depart_now & same_class;
        end
    end

    // C3: partial products, floor compares
    // The stage registers below load every cycle. Their inputs are steady from
    // C3 to C7, so each stage holds the loop's values when the next one reads.
    logic [21:0] member_vt;
    logic [21:0] tat_low;
    logic [21:0] tat_high;
    logic [21:0] vt_low;
    logic [21:0] vt_high;
    logic        tat_late;
    logic        vt_late;
    logic        ll_vt_behind;
    logic        be_vt_behind;
    logic        tat_at_floor;
    logic [21:0] tat_offset;
    logic [21:0] vt_offset;

    assign member_vt = member_class ? row.be_vt : row.ll_vt;

    always_ff @(posedge clk) begin
        tat_low <= length * row.increment[7:0];
        tat_high <= length * row.increment[15:8];
        vt_low <= length * scaled[7:0];
        vt_high <= length * scaled[15:8];
        tat_late <= not_ahead(row.tat, floor_sample);
        vt_late <= not_ahead(member_vt, floor_sample);
        ll_vt_behind <= ahead(floor_sample, row.ll_vt);
        be_vt_behind <= ahead(floor_sample, row.be_vt);
        tat_at_floor <= (row.tat == floor_sample);
        tat_offset <= row.tat - now_sample;
        vt_offset <= member_vt - now_sample;
    end

    // VT dither
    // The VT charge drops its fraction, so it is rounded up at random with a
    // probability equal to that fraction. The LFSR moves ten steps a slot, at
    // phase 7, so C4 reads ten new bits in every slot and they hold until C7.
    // The zero state, which scan can load, leads back to the reset value.
    logic [16:0] dither;

    always_ff @(posedge clk) begin
        if (rst) begin
            dither <= 17'd1;
        end else if (phase7) begin
            dither <= (dither == 17'd0) ? 17'd1 : {dither[6:0], dither[16:7] ^ dither[13:4]};
        end
    end

    // C4: charges, saturation bases
    // The TAT keeps seven fraction bits of its charges, so that short packets
    // at a large tick still move it. The old fraction joins the product, whose
    // integer part is then the charge. A late TAT restarts from the floor with
    // no fraction.
    // The VT's round-up carry goes into its base and its offset here, so that
    // both C5 adds take it and C5 is no longer.
    logic [6:0]  base_fraction;
    logic [29:0] tat_product;
    logic [29:0] vt_product;
    logic [6:0]  fraction_next;
    logic [19:0] tat_charge;
    logic [19:0] vt_charge;
    logic [21:0] tat_base;
    logic [21:0] vt_base;
    logic [22:0] tat_delta;
    logic [22:0] vt_delta;
    logic [10:0] vt_round;

    assign base_fraction = tat_late ? 7'd0 : row.tat_fraction;
    assign tat_product = 30'(tat_low) + {tat_high, 8'd0} + 30'({base_fraction, 3'd0});
    assign vt_product = 30'(vt_low) + {vt_high, 8'd0};
    assign vt_round = 11'(vt_product[9:0]) + 11'(dither[9:0]);

    always_ff @(posedge clk) begin
        fraction_next <= tat_product[9:3];
        tat_charge <= 20'(tat_product >> 10);
        vt_charge <= 20'(vt_product >> 10);
        tat_base <= tat_late ? floor_sample : row.tat;
        vt_base <= (vt_late ? floor_sample : member_vt) + 22'(vt_round[10]);
        tat_delta <= tat_late ? floor_delta : {tat_offset[21], tat_offset};
        vt_delta <= (vt_late ? floor_delta : {vt_offset[21], vt_offset}) + 23'(vt_round[10]);
    end

    // C5: saturate, select, add
    logic signed [22:0] tat_reach;
    logic signed [22:0] vt_reach;
    logic        tat_clamp;
    logic        vt_clamp;
    logic [21:0] tat_next;
    logic [21:0] vt_next;

    assign tat_reach = signed'(tat_delta + 23'(tat_charge));
    assign vt_reach = signed'(vt_delta + 23'(vt_charge));
    assign tat_clamp = (tat_reach > 23'sh0fffff);
    assign vt_clamp = (vt_reach > 23'sh0fffff);
    assign tat_next = tat_clamp ? clamp_time : tat_base + 22'(tat_charge);
    assign vt_next = vt_clamp ? clamp_time : vt_base + 22'(vt_charge);

    // merged row
    // An event that keeps a leaving head in the heap rejoins it as an
    // insertion would, from now_s, or from floor_s after a grant.
    row_t merged;
    logic event_ll;
    logic event_be;
    logic event_backlog;
    logic loop_backlog;
    logic head_behind_now;
    logic head_behind_floor;
    logic rejoin;
    logic rejoin_now;
    logic rejoin_floor;

    assign event_ll = event_applied & ~event_class;
    assign event_be = event_applied & event_class;
    assign event_backlog = (event_length != 14'd0);
    assign loop_backlog = (row.ll_backlogged & ~(depart & ~member_class)) | (row.be_backlogged & ~(depart & member_class));
    assign rejoin = event_applied & event_backlog & ~loop_backlog;
    // Both tests reuse the stage registers. The second is exact while the TAT
    // lies within the quarter window of now, as every key does.
    assign head_behind_now = tat_offset[21] & (tat_offset[20:0] != 21'd0);
    assign head_behind_floor = tat_late & ~tat_at_floor;
    assign rejoin_now = rejoin & ~event_after_grant & (depart ? tat_reach[22] : head_behind_now);
    assign rejoin_floor = rejoin & event_after_grant & ~depart & head_behind_floor;

    always_comb begin
        merged = row;
        if (ll_vt_behind) begin
            merged.ll_vt = floor_sample;
        end
        if (be_vt_behind) begin
            merged.be_vt = floor_sample;
        end
        if (depart) begin
            merged.tat = tat_next;
            merged.tat_fraction = tat_clamp ? 7'd0 : fraction_next;
        end
        if (rejoin_now) begin
            merged.tat = now_sample;
            merged.tat_fraction = '0;
        end
        if (rejoin_floor) begin
            merged.tat = floor_sample;
            merged.tat_fraction = '0;
        end
        if (depart & ~member_class) begin
            merged.ll_vt = vt_next;
            merged.ll_backlogged = 1'b0;
        end
        if (depart & member_class) begin
            merged.be_vt = vt_next;
            merged.be_backlogged = 1'b0;
        end
        if (event_ll) begin
            merged.ll_length = event_length;
            merged.ll_backlogged = event_backlog;
        end
        if (event_be) begin
            merged.be_length = event_length;
            merged.be_backlogged = event_backlog;
        end
        if (win_merge) begin
            merged.increment = win_config[15:0];
            merged.ll_shift = win_config[19:16];
            merged.be_shift = win_config[23:20];
        end
        merged.in_heap = merged.ll_backlogged | merged.be_backlogged;
    end

    assign table_write_data = merged;

    logic        stay;
    logic        key_moved;
    logic [21:0] departed_key;

    always_ff @(posedge clk) begin
        stay <= merged.in_heap;
        key_moved <= depart | rejoin_now | rejoin_floor;
        departed_key <= merged.tat;
    end

    // C6: grant, new entry against the pending insertion and the tree root
    logic        current_valid;
    logic [31:0] current_entry;
    logic        current_first_pending;
    logic        current_first_root;
    logic        pending_first_root;
    logic        current_lower;
    logic        take_current_now;
    logic        take_pending_now;
    logic        take_root_now;

    assign current_valid = head_valid & (~active | stay);
    assign current_entry = {key_moved ? departed_key : head_key, head_aggregate};
    assign grant_push = phase6 & depart;
    assign grant_member = {head_aggregate, member_class};

    assign current_first_pending = precedes(current_entry, pending_entry);
    assign current_first_root = precedes(current_entry, root_entry);
    assign pending_first_root = precedes(pending_entry, root_entry);
    assign current_lower = current_valid & (~pending_valid | current_first_pending);
    assign take_current_now = current_lower & (~root_valid | current_first_root);
    assign take_pending_now = ~take_current_now & pending_valid & (~root_valid | pending_first_root);
    assign take_root_now = ~take_current_now & ~take_pending_now & root_valid;

    // The choice is registered here, so phase 7 only steers the entries, which
    // hold still until the head register loads.
    logic       take_current;
    logic       take_pending;
    logic       next_valid;
    logic       first_valid;
    logic [1:0] first_kind;
    logic       first_current;
    logic       second_needed;
    logic       second_current;

    always_ff @(posedge clk) begin
        take_current <= take_current_now;
        take_pending <= take_pending_now;
        next_valid <= current_valid | pending_valid | root_valid;
        first_valid <= take_root_now | (take_current_now & pending_valid) | (take_pending_now & current_valid);
        first_kind <= take_root_now ? ((current_valid | pending_valid) ? OP_REPLACE : OP_DELETE) : OP_INSERT;
        first_current <= take_root_now ? current_lower : take_pending_now;
        second_needed <= take_root_now & current_valid & pending_valid;
        second_current <= ~current_lower;
    end

    // C7: new head, tree operations, next loop read
    logic [31:0] next_entry;
    logic [31:0] first_entry;

    always_comb begin
        next_entry = root_entry;
        if (take_current) begin
            next_entry = current_entry;
        end
        if (take_pending) begin
            next_entry = pending_entry;
        end
    end

    assign first_entry = first_current ? current_entry : pending_entry;

    always_ff @(posedge clk) begin
        if (rst | init_clear) begin
            head_valid <= 1'b0;
        end else if (phase7 & head_logic) begin
            head_valid <= next_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (phase7 & head_logic) begin
            head_key <= next_entry[31:10];
            head_aggregate <= next_entry[9:0];
        end
    end

    logic        second_valid;
    logic [31:0] second_entry;

    always_ff @(posedge clk) begin
        if (rst) begin
            second_valid <= 1'b0;
        end else if (phase7 & head_logic) begin
            second_valid <= second_needed;
        end else if (phase3) begin
            second_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (phase7) begin
            second_entry <= second_current ? current_entry : pending_entry;
        end
    end

    assign op_valid = phase7 ? (head_logic & first_valid) : (phase3 & second_valid);
    assign op_kind = phase7 ? first_kind : OP_INSERT;
    assign op_entry = phase7 ? first_entry : second_entry;

    // table requests: read of the new head in phase 7, write-back in phase 5
    assign table_request = phase7 ? (head_logic & next_valid) : active;
    assign table_aggregate = phase7 ? next_entry[9:0] : head_aggregate;

endmodule
