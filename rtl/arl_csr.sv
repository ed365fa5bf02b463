// Configuration registers, counters and the table window of the ARL on clk.
// A request from arl_axi is taken at the first clk sample of its pulse. Global registers are read and written in
// that cycle and answered at once. A table window access waits for the next slot outside initialization, reads its
// row at phase 4 and, for a configuration write, writes the row back at phase 7 with the increment and shifts
// replaced, or hands the new configuration to the departure loop when the loop owns that row in the slot.
module arl_csr (
    input  logic         clk,
    input  logic         early_reset,
    input  logic         reset,
    input  logic         cfg_early_reset,
    input  logic         cfg_reset,
    input  logic         scan_en,

    input  logic         req_pulse,
    input  logic         req_write,
    input  logic [15:0]  req_addr,
    input  logic [31:0]  req_wdata,
    input  logic [3:0]   req_wstrb,
    output logic         rsp_pulse,
    output logic         rsp_error,
    output logic [31:0]  rsp_rdata,

    output logic         enable,
    output logic [2:0]   tick_shift,
    output logic [16:0]  lateness,
    output logic         init_command,

    input  logic [2:0]   phase,
    input  logic [21:0]  now,
    input  logic         init_busy,
    input  logic         init_done,
    input  logic [2:0]   grant_count,
    input  logic         grant_push,
    input  logic         event_accept,
    input  logic         event_discard,

    input  logic         loop_active,
    input  logic [9:0]   loop_aggregate,
    output logic         win_active,
    output logic [9:0]   win_aggregate,
    output logic         win_merge,
    output logic [23:0]  win_config,
    output logic         win_table_valid,
    output logic         win_table_write,
    output logic [127:0] win_table_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] table_read_data
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam logic [31:0] IDENTITY = 32'h41524C30;
    localparam logic [16:0] LATENESS_RESET = 17'd8192;
    localparam logic [31:0] LATENESS_LIMIT = 32'd65536;

    localparam logic [3:0] WORD_ID = 4'd0;
    localparam logic [3:0] WORD_CTRL = 4'd1;
    localparam logic [3:0] WORD_LATENESS = 4'd2;
    localparam logic [3:0] WORD_INIT = 4'd3;
    localparam logic [3:0] WORD_STATUS = 4'd4;
    localparam logic [3:0] WORD_NOW = 4'd5;
    localparam logic [3:0] WORD_GRANTS = 4'd6;
    localparam logic [3:0] WORD_EVENTS = 4'd7;
    localparam logic [3:0] WORD_DISCARDS = 4'd8;

    localparam logic [2:0] WINDOW_CONFIG = 3'd1;
    localparam logic [2:0] WINDOW_TAT = 3'd2;
    localparam logic [2:0] WINDOW_VT_LL = 3'd3;
    localparam logic [2:0] WINDOW_VT_BE = 3'd4;
    localparam logic [2:0] WINDOW_STATE = 3'd5;

    // request capture
    logic request_sample;
    logic request_first;
    logic configuration_reset;
    logic accept;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_sample <= 1'b0;
            request_first <= 1'b0;
        end else begin
            request_sample <= req_pulse;
            request_first <= req_pulse & ~request_sample;
        end
    end

    assign configuration_reset = cfg_early_reset | cfg_reset;
    assign accept = request_first & ~early_reset & ~reset & ~configuration_reset;

    // address decode
    // An address with either low bit set is unmapped, and so is every word past DISCARDS below the windows.
    logic [3:0]  word;
    logic [2:0]  window;
    logic        aligned;
    logic        global_space;
    logic        window_space;
    logic [15:0] increment;
    logic [3:0]  shift_ll;
    logic [3:0]  shift_be;
    logic        shift_overflow;
    logic        global_write_refused;
    logic        window_write_refused;
    logic        write_refused;
    logic        refused;

    assign word = req_addr[5:2];
    assign window = req_addr[14:12];
    assign aligned = req_addr[1:0] == 2'b00;
    assign global_space = aligned & (req_addr[15:6] == 10'd0) & (word <= WORD_DISCARDS);
    assign window_space = aligned & ~req_addr[15] & (window >= WINDOW_CONFIG) & (window <= WINDOW_STATE);

    assign increment = req_wdata[15:0];
    assign shift_ll = req_wdata[19:16];
    assign shift_be = req_wdata[23:20];
    assign shift_overflow = (|(increment & ~(16'hFFFF >> shift_ll))) | (|(increment & ~(16'hFFFF >> shift_be)));

    // LATENESS is checked on the whole written word. Any INIT write while busy is refused, a 0 included.
    always_comb begin
        case (word)
            WORD_CTRL: global_write_refused = 1'b0;
            WORD_LATENESS: global_write_refused = req_wdata > LATENESS_LIMIT;
            WORD_INIT: global_write_refused = init_busy;
            default: global_write_refused = 1'b1;
        endcase
    end

    assign window_write_refused = (window != WINDOW_CONFIG) | shift_overflow;

    always_comb begin
        if (req_wstrb != 4'hF) begin
            write_refused = 1'b1;
        end else if (global_space) begin
            write_refused = global_write_refused;
        end else if (window_space) begin
            write_refused = window_write_refused;
        end else begin
            write_refused = 1'b1;
        end
    end

    assign refused = req_write ? write_refused : ~(global_space | window_space);

    // global registers
    logic        register_write;
    logic        answer_now;
    logic        window_request;
    logic [31:0] grants;
    logic [31:0] events;
    logic [31:0] discards;

    assign register_write = accept & req_write & ~refused & global_space;
    assign answer_now = accept & (refused | global_space);
    assign window_request = accept & ~refused & window_space;
    assign init_command = register_write & (word == WORD_INIT) & req_wdata[0];

    always_ff @(posedge clk) begin
        if (reset) begin
            enable <= 1'b0;
            tick_shift <= 3'd0;
        end else if (register_write & (word == WORD_CTRL)) begin
            enable <= req_wdata[0];
            tick_shift <= req_wdata[10:8];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lateness <= LATENESS_RESET;
        end else if (register_write & (word == WORD_LATENESS)) begin
            lateness <= req_wdata[16:0];
        end
    end

    // counters
    always_ff @(posedge clk) begin
        if (reset) begin
            grants <= 32'd0;
            events <= 32'd0;
            discards <= 32'd0;
        end else begin
            grants <= grants + {31'd0, grant_push};
            events <= events + {31'd0, event_accept};
            discards <= discards + {31'd0, event_discard};
        end
    end

    // global read data
    logic [31:0] global_data;

    always_comb begin
        case (word)
            WORD_ID: global_data = IDENTITY;
            WORD_CTRL: global_data = {21'd0, tick_shift, 7'd0, enable};
            WORD_LATENESS: global_data = {15'd0, lateness};
            WORD_INIT: global_data = {31'd0, init_busy};
            WORD_STATUS: global_data = {25'd0, grant_count, 2'd0, init_done, init_busy};
            WORD_NOW: global_data = {10'd0, now};
            WORD_GRANTS: global_data = grants;
            WORD_EVENTS: global_data = events;
            WORD_DISCARDS: global_data = discards;
            default: global_data = 32'd0;
        endcase
    end

    // table window service
    // A pending access is served in the next slot. While the configuration domain is in reset, a pending access
    // is dropped and one being served goes unanswered, so a stale answer never meets a later request.
    // No access starts while initialization runs or an INIT is about to start, so that no write lands on a row
    // after the sweep rewrote it. An access whose slot began before the start still ends in that slot, well
    // ahead of the sweep.
    logic       window_pending;
    logic       window_waiting;
    logic       slot_start;
    logic       initializing;
    logic       serve_start;
    logic       merge_start;
    logic       serving;
    logic       serve_write;
    logic       merging;
    logic       abandoned;
    logic [2:0] serve_window;

    assign slot_start = phase == 3'd0;
    assign window_waiting = window_pending | window_request;
    assign initializing = init_busy | init_command;
    assign serve_start = slot_start & window_waiting & ~configuration_reset & ~initializing;
    assign merge_start = serve_start & req_write & loop_active & (loop_aggregate == req_addr[11:2]);

    always_ff @(posedge clk) begin
        if (reset) begin
            window_pending <= 1'b0;
        end else begin
            window_pending <= window_waiting & ~serve_start & ~configuration_reset;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            serving <= 1'b0;
        end else if (serve_start) begin
            serving <= 1'b1;
        end else if (phase == 3'd7) begin
            serving <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (serve_start) begin
            serve_write <= req_write;
            serve_window <= window;
            merging <= merge_start;
        end
    end

    always_ff @(posedge clk) begin
        if (serve_start) begin
            abandoned <= 1'b0;
        end else if (configuration_reset) begin
            abandoned <= 1'b1;
        end
    end

    assign win_active = slot_start ? serve_start : serving;
    assign win_merge = slot_start ? merge_start : serving & merging;
    assign win_aggregate = req_addr[11:2];
    assign win_config = req_wdata[23:0];

    // table requests, read at phase 4 and write at phase 7
    logic table_access;

    assign table_access = serving & ~merging;
    assign win_table_valid = table_access & ((phase == 3'd3) | (serve_write & (phase == 3'd6)));
    assign win_table_write = phase == 3'd6;

    // row kept for the write-back
    logic        row_load;
    logic        row_clock;
    logic [81:0] row_upper;
    logic [21:0] row_tat;

    assign row_load = table_access & serve_write & (phase == 3'd5);

    arl_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_load),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
        row_upper <= table_read_data[127:46];
        row_tat <= table_read_data[21:0];
    end

    assign win_table_data = {row_upper, win_config, row_tat};

    // window read data
    logic [31:0] window_data;

    always_comb begin
        case (serve_window)
            WINDOW_CONFIG: window_data = {8'd0, table_read_data[45:22]};
            WINDOW_TAT: window_data = {table_read_data[120], 2'd0, table_read_data[127:121], table_read_data[21:0]};
            WINDOW_VT_LL: window_data = {10'd0, table_read_data[67:46]};
            WINDOW_VT_BE: window_data = {10'd0, table_read_data[104:83]};
            default: window_data = {table_read_data[120:105], 1'b0, table_read_data[82:68]};
        endcase
    end

    // response
    logic window_read_done;
    logic window_write_done;
    logic answer;
    logic response_clock;
    logic response_second;

    assign window_read_done = serving & ~serve_write & (phase == 3'd5);
    assign window_write_done = serving & serve_write & (phase == 3'd7);
    assign answer = answer_now | ((window_read_done | window_write_done) & ~abandoned & ~configuration_reset);

    arl_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (answer),
        .test_enable (scan_en),
        .gated_clk   (response_clock)
    );

    always_ff @(posedge response_clock) begin
        if (answer_now) begin
            rsp_error <= refused;
            rsp_rdata <= (refused | req_write) ? 32'd0 : global_data;
        end else begin
            rsp_error <= 1'b0;
            rsp_rdata <= window_read_done ? window_data : 32'd0;
        end
    end

    // two-cycle pulse, so that exactly one cfg_clk edge sees it
    always_ff @(posedge clk) begin
        if (reset) begin
            rsp_pulse <= 1'b0;
            response_second <= 1'b0;
        end else begin
            rsp_pulse <= answer | response_second;
            response_second <= answer;
        end
    end

endmodule
