// AXI4-Lite slave of the ARL on cfg_clk.
// We serve one transaction at a time: a write once its address and data are both in, a read at its address,
// and the write first when both are ready. Each request goes to arl_csr as a one-cycle pulse with fields held
// until the answer, which comes back as a pulse. A request stranded by a core reset is answered with SLVERR here.
module arl_axi (
    input  logic        cfg_clk,
    input  logic        cfg_early_reset,
    input  logic        cfg_reset,
    input  logic        core_early_reset,
    input  logic        scan_en,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [15:0] s_axi_awaddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  s_axi_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [15:0] s_axi_araddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  s_axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        req_pulse,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_wstrb,
    input  logic        rsp_pulse,
    input  logic        rsp_error,
    input  logic [31:0] rsp_rdata
);

    localparam logic SLVERR = 1'b1;

    // handshakes
    logic address_handshake;
    logic data_handshake;
    logic read_handshake;

    assign address_handshake = s_axi_awvalid & s_axi_awready;
    assign data_handshake = s_axi_wvalid & s_axi_wready;
    assign read_handshake = s_axi_arvalid & s_axi_arready;

    // request fields
    // The field registers load only on their own handshake, so the pins reach them directly.
    logic        write_address_clock;
    logic        write_data_clock;
    logic        read_address_clock;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [15:0] read_address;

    arl_clock_gate u_write_address_gate (
        .clk         (cfg_clk),
        .enable      (address_handshake),
        .test_enable (scan_en),
        .gated_clk   (write_address_clock)
    );

    arl_clock_gate u_write_data_gate (
        .clk         (cfg_clk),
        .enable      (data_handshake),
        .test_enable (scan_en),
        .gated_clk   (write_data_clock)
    );

    arl_clock_gate u_read_address_gate (
        .clk         (cfg_clk),
        .enable      (read_handshake),
        .test_enable (scan_en),
        .gated_clk   (read_address_clock)
    );

    always_ff @(posedge write_address_clock) begin
        write_address <= s_axi_awaddr;
    end

    always_ff @(posedge write_data_clock) begin
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
    end

    always_ff @(posedge read_address_clock) begin
        read_address <= s_axi_araddr;
    end

    assign req_addr = req_write ? write_address : read_address;
    assign req_wdata = write_data;
    assign req_wstrb = write_strobe;

    // channel state
    logic address_held;
    logic data_held;
    logic read_held;
    logic waiting;
    logic [1:0] core_reset_seen;
    logic cfg_reset_seen;

    logic address_in;
    logic data_in;
    logic read_in;
    logic write_complete;

    assign address_in = address_held | address_handshake;
    assign data_in = data_held | data_handshake;
    assign read_in = read_held | read_handshake;
    assign write_complete = address_in & data_in;

    // start, dispatch and answer
    // core_early_reset is the core's early reset held one clk cycle longer, so that a core reset that the
    // synchronizer samples at one clk edge alone still spans a cfg_clk edge here. The core's logic reset
    // trails its early reset by four clk cycles, so the early reset is remembered for two cfg_clk cycles.
    // Until then a request is refused here, because the core would drop it.
    logic idle;
    logic core_blocked;
    logic start;
    logic start_write;
    logic start_read;
    logic dispatch;
    logic refuse;
    logic core_answer;
    logic stranded;
    logic answer;
    logic answer_write;
    logic answer_error;

    assign idle = ~waiting & ~s_axi_bvalid & ~s_axi_rvalid;
    assign core_blocked = core_early_reset | core_reset_seen[0] | core_reset_seen[1];
    assign start = idle & (write_complete | read_in);
    assign start_write = start & write_complete;
    assign start_read = start & ~write_complete;
    assign dispatch = start & ~core_blocked;
    assign refuse = start & core_blocked;
    assign core_answer = waiting & rsp_pulse;
    assign stranded = waiting & ~rsp_pulse & core_early_reset;
    assign answer = core_answer | stranded | refuse;
    assign answer_write = start ? write_complete : req_write;
    assign answer_error = core_answer ? rsp_error : SLVERR;

    // readies for the next cycle
    // The logic reset follows the early reset by two cycles with the same width, so a short reset pulse
    // is remembered here for one cycle to keep the readies low until the logic reset takes over.
    logic cfg_blocked;

    always_ff @(posedge cfg_clk) begin
        cfg_reset_seen <= cfg_early_reset;
    end

    assign cfg_blocked = cfg_early_reset | cfg_reset_seen;

    logic waiting_next;
    logic address_held_next;
    logic data_held_next;
    logic read_held_next;
    logic accepting_next;

    assign waiting_next = dispatch | (waiting & ~answer);
    assign address_held_next = address_in & ~start_write;
    assign data_held_next = data_in & ~start_write;
    assign read_held_next = read_in & ~start_read;
    assign accepting_next = ~waiting_next & ~answer & ~s_axi_bvalid & ~s_axi_rvalid & ~core_blocked & ~cfg_blocked;

    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            read_held <= 1'b0;
            waiting <= 1'b0;
            req_pulse <= 1'b0;
            core_reset_seen <= 2'b11;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            address_held <= address_held_next;
            data_held <= data_held_next;
            read_held <= read_held_next;
            waiting <= waiting_next;
            req_pulse <= dispatch;
            core_reset_seen <= {core_reset_seen[0], core_early_reset};
            s_axi_awready <= accepting_next & ~address_held_next;
            s_axi_wready <= accepting_next & ~data_held_next;
            s_axi_arready <= accepting_next & ~read_held_next;
        end
    end

    // The kind of request is kept through a configuration reset, so that a table access the core
    // is still finishing keeps its address.
    always_ff @(posedge cfg_clk) begin
        if (start) begin
            req_write <= write_complete;
        end
    end

    // write response
    // A new answer only comes while bvalid and rvalid are low, so the response fields load on the answer alone
    // and the readies reach only the valid flags. An answer is dropped from the early reset on, so that
    // nothing of a transaction cut by a configuration reset reaches the bus.
    logic write_answer;
    logic write_error;

    assign write_answer = answer & answer_write;

    always_ff @(posedge cfg_clk) begin
        if (cfg_early_reset | cfg_reset) begin
            s_axi_bvalid <= 1'b0;
        end else if (~s_axi_bvalid | s_axi_bready) begin
            s_axi_bvalid <= write_answer;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (write_answer) begin
            write_error <= answer_error;
        end
    end

    assign s_axi_bresp = {write_error, 1'b0};

    // read response
    logic read_answer;
    logic read_response_clock;
    logic read_error;

    assign read_answer = answer & ~answer_write;

    always_ff @(posedge cfg_clk) begin
        if (cfg_early_reset | cfg_reset) begin
            s_axi_rvalid <= 1'b0;
        end else if (~s_axi_rvalid | s_axi_rready) begin
            s_axi_rvalid <= read_answer;
        end
    end

    arl_clock_gate u_read_response_gate (
        .clk         (cfg_clk),
        .enable      (read_answer),
        .test_enable (scan_en),
        .gated_clk   (read_response_clock)
    );

    always_ff @(posedge read_response_clock) begin
        read_error <= answer_error;
        s_axi_rdata <= core_answer ? rsp_rdata : 32'd0;
    end

    assign s_axi_rresp = {read_error, 1'b0};

endmodule
