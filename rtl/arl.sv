// Aggregate rate limiter, top level
module arl #(
    parameter int FLOP_LEVELS = 6
) (
    input  logic        clk,
    input  logic        cfg_clk,
    input  logic        rst_n,
    input  logic        cfg_rst_n,

    // events from the queue manager
    input  logic        evt_valid,
    output logic        evt_ready,
    input  logic [10:0] evt_member,
    input  logic [13:0] evt_length,
    input  logic        evt_after_grant,

    // grants to the queue manager
    output logic        gnt_valid,
    input  logic        gnt_ready,
    output logic [10:0] gnt_member,

    // configuration, AXI4-Lite on cfg_clk
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [15:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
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
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // scan
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // The layout flow stitches the chains and drives these outputs.
    assign scan_out = '0;

    // resets
    logic core_early_reset;
    logic core_early_reset_held;
    logic core_reset;
    logic cfg_early_reset;
    /* verilator lint_off UNUSEDSIGNAL */
    logic cfg_early_reset_held;
    /* verilator lint_on UNUSEDSIGNAL */
    logic cfg_reset;

    arl_reset_sync #(
        .EXTRA_STAGES (4)
    ) u_core_reset (
        .clk         (clk),
        .reset_n_in       (rst_n),
        .early_reset      (core_early_reset),
        .early_reset_held (core_early_reset_held),
        .reset            (core_reset)
    );

    arl_reset_sync #(
        .EXTRA_STAGES (2)
    ) u_cfg_reset (
        .clk         (cfg_clk),
        .reset_n_in       (cfg_rst_n),
        .early_reset      (cfg_early_reset),
        .early_reset_held (cfg_early_reset_held),
        .reset            (cfg_reset)
    );

    // configuration side
    logic        req_pulse;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic [3:0]  req_wstrb;
    logic        rsp_pulse;
    logic        rsp_error;
    logic [31:0] rsp_rdata;

    arl_axi u_axi (
        .cfg_clk          (cfg_clk),
        .cfg_early_reset  (cfg_early_reset),
        .cfg_reset        (cfg_reset),
        .core_early_reset (core_early_reset_held),
        .scan_en          (scan_en),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awprot     (s_axi_awprot),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arprot     (s_axi_arprot),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .req_pulse        (req_pulse),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .req_wstrb        (req_wstrb),
        .rsp_pulse        (rsp_pulse),
        .rsp_error        (rsp_error),
        .rsp_rdata        (rsp_rdata)
    );

    logic         enable;
    logic [2:0]   tick_shift;
    logic [16:0]  lateness;
    logic         init_command;
    logic         win_active;
    logic [9:0]   win_aggregate;
    logic         win_merge;
    logic [23:0]  win_config;
    logic         win_table_valid;
    logic [127:0] win_table_data;

    // The table takes the direction of an access from its phase.
    /* verilator lint_off UNUSEDSIGNAL */
    logic         win_table_write;
    /* verilator lint_on UNUSEDSIGNAL */

    // core state seen by the registers
    logic [2:0]   phase;
    logic [21:0]  now;
    logic         init_busy;
    logic         init_busy_next;
    logic         init_done;
    logic         init_clear;
    logic [2:0]   grant_count;
    logic         grant_push;
    logic [10:0]  grant_member;
    logic         event_accept;
    logic         event_discard;
    logic         loop_active;
    logic [9:0]   loop_aggregate;
    logic [127:0] table_read_data;

    arl_csr u_csr (
        .clk             (clk),
        .early_reset     (core_early_reset),
        .reset           (core_reset),
        .cfg_early_reset (cfg_early_reset),
        .cfg_reset       (cfg_reset),
        .scan_en         (scan_en),
        .req_pulse       (req_pulse),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .req_wstrb       (req_wstrb),
        .rsp_pulse       (rsp_pulse),
        .rsp_error       (rsp_error),
        .rsp_rdata       (rsp_rdata),
        .enable          (enable),
        .tick_shift      (tick_shift),
        .lateness        (lateness),
        .init_command    (init_command),
        .phase           (phase),
        .now             (now),
        .init_busy       (init_busy),
        .init_done       (init_done),
        .grant_count     (grant_count),
        .grant_push      (grant_push),
        .event_accept    (event_accept),
        .event_discard   (event_discard),
        .loop_active     (loop_active),
        .loop_aggregate  (loop_aggregate),
        .win_active      (win_active),
        .win_aggregate   (win_aggregate),
        .win_merge       (win_merge),
        .win_config      (win_config),
        .win_table_valid (win_table_valid),
        .win_table_write (win_table_write),
        .win_table_data  (win_table_data),
        .table_read_data (table_read_data)
    );

    // departure loop and head
    logic [21:0]  now_sample;
    logic [21:0]  floor_sample;
    logic         event_merge;
    logic         event_class;
    logic [13:0]  event_length;
    logic         event_after_grant;
    logic         merge_discard;
    logic         pending_valid;
    logic [31:0]  pending_entry;
    logic         loop_request;
    logic [9:0]   loop_table_aggregate;
    logic [127:0] loop_write_data;
    logic         op_valid;
    logic [1:0]   op_kind;
    logic [31:0]  op_entry;
    logic         root_valid;
    logic [31:0]  root_entry;

    arl_departure u_departure (
        .clk              (clk),
        .rst              (core_reset),
        .scan_en          (scan_en),
        .enable           (enable),
        .tick_shift       (tick_shift),
        .lateness         (lateness),
        .win_merge        (win_merge),
        .win_config       (win_config),
        .init_busy        (init_busy),
        .init_clear       (init_clear),
        .phase            (phase),
        .now              (now),
        .now_sample       (now_sample),
        .floor_sample     (floor_sample),
        .loop_active      (loop_active),
        .loop_aggregate   (loop_aggregate),
        .event_merge      (event_merge),
        .event_class      (event_class),
        .event_length     (event_length),
        .event_after_grant (event_after_grant),
        .merge_discard    (merge_discard),
        .pending_valid    (pending_valid),
        .pending_entry    (pending_entry),
        .table_request    (loop_request),
        .table_aggregate  (loop_table_aggregate),
        .table_write_data (loop_write_data),
        .table_read_data  (table_read_data),
        .op_valid         (op_valid),
        .op_kind          (op_kind),
        .op_entry         (op_entry),
        .root_valid       (root_valid),
        .root_entry       (root_entry),
        .grant_count      (grant_count),
        .grant_push       (grant_push),
        .grant_member     (grant_member)
    );

    arl_heap #(
        .FLOP_LEVELS (FLOP_LEVELS)
    ) u_heap (
        .clk        (clk),
        .rst        (core_reset),
        .clear      (init_clear),
        .scan_en    (scan_en),
        .op_valid   (op_valid),
        .op_kind    (op_kind),
        .op_entry   (op_entry),
        .root_valid (root_valid),
        .root_entry (root_entry)
    );

    // events
    logic         core_reset_next;
    logic         event_row_write;
    logic [9:0]   event_aggregate;
    logic [3:0]   entry_valid;
    logic [43:0]  entry_member;
    logic         event_request;
    logic [9:0]   event_table_aggregate;
    logic [127:0] event_write_data;

    arl_event u_event (
        .clk              (clk),
        .rst              (core_reset),
        .early_reset      (core_early_reset),
        .reset_next       (core_reset_next),
        .evt_valid        (evt_valid),
        .evt_ready        (evt_ready),
        .evt_member       (evt_member),
        .evt_length       (evt_length),
        .evt_after_grant  (evt_after_grant),
        .phase            (phase),
        .now_sample       (now_sample),
        .floor_sample     (floor_sample),
        .init_busy        (init_busy),
        .init_busy_next   (init_busy_next),
        .loop_active      (loop_active),
        .loop_aggregate   (loop_aggregate),
        .event_merge      (event_merge),
        .event_class      (event_class),
        .event_length     (event_length),
        .event_after_grant (event_after_grant),
        .merge_discard    (merge_discard),
        .pending_valid    (pending_valid),
        .pending_entry    (pending_entry),
        .event_row_write  (event_row_write),
        .event_aggregate  (event_aggregate),
        .grant_push       (grant_push),
        .grant_member     (grant_member),
        .entry_valid      (entry_valid),
        .entry_member     (entry_member),
        .table_request    (event_request),
        .table_aggregate  (event_table_aggregate),
        .table_write_data (event_write_data),
        .table_read_data  (table_read_data),
        .event_accept     (event_accept),
        .event_discard    (event_discard)
    );

    // grants
    arl_grant u_grant (
        .clk          (clk),
        .rst          (core_reset),
        .reset_next   (core_reset_next),
        .push         (grant_push),
        .push_member  (grant_member),
        .gnt_valid    (gnt_valid),
        .gnt_ready    (gnt_ready),
        .gnt_member   (gnt_member),
        .count        (grant_count),
        .entry_valid  (entry_valid),
        .entry_member (entry_member)
    );

    // initialization and scrubber
    logic         init_request;
    logic [9:0]   init_table_aggregate;
    logic [127:0] init_write_data;

    arl_init u_init (
        .clk              (clk),
        .rst              (core_reset),
        .scan_en          (scan_en),
        .phase            (phase),
        .now              (now),
        .floor_sample     (floor_sample),
        .init_command     (init_command),
        .init_busy        (init_busy),
        .init_busy_next   (init_busy_next),
        .init_done        (init_done),
        .init_clear       (init_clear),
        .loop_active      (loop_active),
        .loop_aggregate   (loop_aggregate),
        .event_row_write  (event_row_write),
        .event_aggregate  (event_aggregate),
        .win_active       (win_active),
        .win_aggregate    (win_aggregate),
        .table_request    (init_request),
        .table_aggregate  (init_table_aggregate),
        .table_write_data (init_write_data),
        .table_read_data  (table_read_data)
    );

    // aggregate table
    arl_table u_table (
        .clk               (clk),
        .rst               (core_reset),
        .phase             (phase),
        .loop_request      (loop_request),
        .loop_aggregate    (loop_table_aggregate),
        .loop_write_data   (loop_write_data),
        .event_request     (event_request),
        .event_aggregate   (event_table_aggregate),
        .event_write_data  (event_write_data),
        .init_request      (init_request),
        .init_aggregate    (init_table_aggregate),
        .init_write_data   (init_write_data),
        .window_request    (win_table_valid),
        .window_aggregate  (win_aggregate),
        .window_write_data (win_table_data),
        .read_data         (table_read_data)
    );

endmodule
