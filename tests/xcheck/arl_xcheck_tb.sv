// Four-state reset check: no control output of the ARL is unknown once both resets have acted
`timescale 1ns/1ps

module arl_xcheck_tb;

  logic        clk = 0;
  logic        cfg_clk = 0;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        evt_valid = 0;
  logic        evt_ready;
  logic [10:0] evt_member = 0;
  logic [13:0] evt_length = 0;
  logic        evt_after_grant = 0;
  logic        gnt_valid;
  logic        gnt_ready = 1;
  logic [10:0] gnt_member;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = 0;
  logic [2:0]  s_axi_awprot = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = 0;
  logic [2:0]  s_axi_arprot = 0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  arl dut (.*);

  // cfg_clk rises with every other clk edge, in the same time step
  initial
    forever begin
      #0.588;
      clk = 1;
      cfg_clk = !cfg_clk;
      #0.588;
      clk = 0;
    end

  // resets; the bad-input variant leaves the configuration reset undriven
  longint cycle = 0;
  longint check_from = 0;
  int     unknowns = 0;
  longint first_unknown = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    rst_n = 0;
`ifdef XCHECK_FLOAT_CFG_RESET
    cfg_rst_n = 1'bz;
`else
    cfg_rst_n = 0;
`endif
    repeat (16)
      @(negedge clk);
    rst_n = 1;
`ifndef XCHECK_FLOAT_CFG_RESET
    cfg_rst_n = 1;
`endif
    // both synchronizers have released their logic by then
    repeat (12)
      @(negedge clk);
    check_from = cycle;
  end

  always @(negedge clk) begin
    if (check_from != 0 && cycle >= check_from) begin
      if ($isunknown({evt_ready, gnt_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}) ||
          (gnt_valid === 1'b1 && $isunknown(gnt_member)) ||
          (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) ||
          (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))) begin
        if (unknowns == 0) begin
          first_unknown = cycle;
          $display("cycle %0d: evt_ready %b gnt_valid %b gnt_member %h awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b",
                   cycle, evt_ready, gnt_valid, gnt_member, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                   s_axi_bresp, s_axi_rvalid, s_axi_rresp);
        end
        unknowns++;
      end
    end
  end

  // register access on cfg_clk
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data);
    @(negedge clk);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge cfg_clk);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 0;
      @(negedge clk);
    end
    do
      @(posedge cfg_clk);
    while (s_axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data);
    @(negedge clk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    while (s_axi_arvalid) begin
      @(posedge cfg_clk);
      if (s_axi_arready === 1'b1)
        s_axi_arvalid <= 0;
      @(negedge clk);
    end
    do
      @(posedge cfg_clk);
    while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
  endtask

  task automatic wait_init();
    logic [31:0] status;
    do begin
      repeat (500)
        @(negedge clk);
      axi_read(16'h0010, status);
    end while (status[1:0] !== 2'b10 && cycle < 60000);
  endtask

  // initialization, an INIT that clears the table, then a few events and grants
  initial begin
    logic [31:0] data;
    wait (check_from != 0);
    axi_read(16'h0000, data);
    wait_init();
    axi_write(16'h000C, 32'h1);
    wait_init();
    axi_write(16'h0004, 32'h1);
    for (int a = 0; a < 16; a++) begin
      @(negedge clk);
      evt_valid = 1;
      evt_member = 11'(a * 2 + a % 2);
      evt_length = 14'(64 + a);
      do
        @(negedge clk);
      while (evt_ready !== 1'b1 && cycle < 60000);
      evt_valid = 0;
    end
    repeat (400)
      @(negedge clk);
    axi_read(16'h0018, data);
    $display("%0d cycles checked from cycle %0d, %0d grants counted", cycle - check_from, check_from, data);
    if (unknowns == 0 && check_from != 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: a control output was unknown in %0d cycles, first at cycle %0d", unknowns, first_unknown);
      $error("unknown control output after reset");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL: no end after 100 us, a control output was unknown in %0d cycles from cycle %0d", unknowns,
             first_unknown);
    $error("xcheck did not finish");
    $finish;
  end

endmodule
