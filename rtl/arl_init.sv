// Initialization and scrubber, the two users of table phases 2 and 5.
// After a core reset or an INIT command, five idle slots let the tree drain,
// then the head and tree are cleared and 1,024 slots rewrite one row each with
// the time of the clear. Outside initialization the scrubber walks the rows
// and lifts times that fell behind the floor. It waits on the row of the table
// window access, and steps past the row that the loop or the slot event
// writes, since each of those floors the row itself.
module arl_init
    import arl_row_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // time base
    input  logic [2:0]   phase,
    input  logic [21:0]  now,
    input  logic [21:0]  floor_sample,

    // control and status
    input  logic         init_command,
    output logic         init_busy,
    output logic         init_busy_next,
    output logic         init_done,
    output logic         init_clear,

    // rows in use this slot
    input  logic         loop_active,
    input  logic [9:0]   loop_aggregate,
    input  logic         event_row_write,
    input  logic [9:0]   event_aggregate,
    input  logic         win_active,
    input  logic [9:0]   win_aggregate,

    // table
    output logic         table_request,
    output logic [9:0]   table_aggregate,
    output logic [127:0] table_write_data,
    input  logic [127:0] table_read_data
);

    localparam logic [10:0] CLEAR_SLOT = 11'd5;
    localparam logic [10:0] LAST_SLOT = 11'd1028;

    logic phase0;
    logic phase1;
    logic phase4;

    assign phase0 = (phase == 3'd0);
    assign phase1 = (phase == 3'd1);
    assign phase4 = (phase == 3'd4);

    // slots since the start
    // The first phase 0 at or after the start opens slot 0 of the count.
    logic        started;
    logic [10:0] slot;
    logic [10:0] slot_at_phase0;
    logic        finish;
    logic        keep_config;

    assign slot_at_phase0 = started ? slot + 11'd1 : 11'd0;
    assign init_clear = phase0 & init_busy & (slot_at_phase0 == CLEAR_SLOT);
    assign finish = (phase == 3'd7) & init_busy & started & (slot == LAST_SLOT);
    assign init_busy_next = init_command | (init_busy & ~finish);

    always_ff @(posedge clk) begin
        if (rst) begin
            init_busy <= 1'b1;
            init_done <= 1'b0;
            started <= 1'b0;
            slot <= '0;
            keep_config <= 1'b1;
        end else if (init_command) begin
            init_busy <= 1'b1;
            init_done <= 1'b0;
            started <= 1'b0;
            keep_config <= 1'b0;
        end else begin
            if (finish) begin
                init_busy <= 1'b0;
                init_done <= 1'b1;
            end
            if (phase0 & init_busy) begin
                started <= 1'b1;
                slot <= slot_at_phase0;
            end
        end
    end

    logic [21:0] init_now;

    always_ff @(posedge clk) begin
        if (init_clear) begin
            init_now <= now;
        end
    end

    // sweep slots
    logic       sweep;
    logic [9:0] sweep_aggregate;

    assign sweep = init_busy & started & (slot >= CLEAR_SLOT);
    assign sweep_aggregate = 10'(slot - CLEAR_SLOT);

    // scrubber
    logic [9:0] scrub_index;
    logic       scrub_slot;
    logic       scrub_wait;
    logic       scrub_skip;
    logic       scrub;
    logic       scrub_step;

    // Two table window accesses are served at least two slots apart, so the
    // scrubber waits at most one slot on a row.
    assign scrub_wait = win_active & (win_aggregate == scrub_index);
    assign scrub_skip = scrub_wait
                      | (event_row_write & (event_aggregate == scrub_index))
                      | (loop_active & (loop_aggregate == scrub_index));

    always_ff @(posedge clk) begin
        if (rst) begin
            scrub_slot <= 1'b0;
            scrub <= 1'b0;
            scrub_step <= 1'b0;
        end else begin
            if (phase0) begin
                scrub_slot <= ~init_busy;
            end
            if (phase1) begin
                scrub <= scrub_slot & ~scrub_skip;
                scrub_step <= scrub_slot & ~scrub_wait;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            scrub_index <= '0;
        end else if (phase4 & scrub_step) begin
            scrub_index <= scrub_index + 10'd1;
        end
    end

    // row read in phase 2
    row_t row;
    logic row_clk;

    arl_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (phase == 3'd3),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row <= table_read_data;
    end

    // rewritten row for phase 5
    row_t scrubbed;
    row_t swept;

    always_comb begin
        scrubbed = row;
        if (ahead(floor_sample, row.ll_vt)) begin
            scrubbed.ll_vt = floor_sample;
        end
        if (ahead(floor_sample, row.be_vt)) begin
            scrubbed.be_vt = floor_sample;
        end
        if (~row.in_heap & ahead(floor_sample, row.tat)) begin
            scrubbed.tat = floor_sample;
            scrubbed.tat_fraction = '0;
        end
    end

    always_comb begin
        swept = '0;
        swept.tat = init_now;
        swept.ll_vt = init_now;
        swept.be_vt = init_now;
        if (keep_config) begin
            swept.increment = row.increment;
            swept.ll_shift = row.ll_shift;
            swept.be_shift = row.be_shift;
        end
    end

    // In phase 1 the sweep reads only to keep the configuration, and the
    // scrubber decides whether it runs in this slot.
    always_comb begin
        table_request = 1'b0;
        if (phase1) begin
            table_request = sweep ? keep_config : (scrub_slot & ~scrub_skip);
        end
        if (phase4) begin
            table_request = sweep | scrub;
        end
    end

    assign table_aggregate = sweep ? sweep_aggregate : scrub_index;
    assign table_write_data = sweep ? swept : scrubbed;

endmodule
