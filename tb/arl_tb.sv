// Self-checking top-level testbench of the ARL, one run per +test=NAME
`timescale 1ns/1ps

module arl_tb;

  localparam int MEMBERS = 2048;
  localparam int AGGS = 1024;
  localparam int RING = 8192;
  localparam int UNLIMITED = 1000000000;

  localparam bit [15:0] ID_ADDR = 16'h0000;
  localparam bit [15:0] CTRL = 16'h0004;
  localparam bit [15:0] LATENESS = 16'h0008;
  localparam bit [15:0] INIT = 16'h000C;
  localparam bit [15:0] STATUS = 16'h0010;
  localparam bit [15:0] NOW = 16'h0014;
  localparam bit [15:0] GRANTS = 16'h0018;
  localparam bit [15:0] EVENTS = 16'h001C;
  localparam bit [15:0] DISCARDS = 16'h0020;
  localparam bit [15:0] AGG_CFG = 16'h1000;
  localparam bit [15:0] AGG_TAT = 16'h2000;
  localparam bit [15:0] AGG_VT_LL = 16'h3000;
  localparam bit [15:0] AGG_VT_BE = 16'h4000;
  localparam bit [15:0] AGG_STATE = 16'h5000;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] ABORTED = 2'd3;

  // ports
  logic        clk = 0;
  logic        cfg_clk = 0;
  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        evt_valid = 0;
  logic        evt_ready;
  logic [10:0] evt_member = 0;
  logic [13:0] evt_length = 0;
  logic        evt_after_grant = 0;
  logic        gnt_valid;
  logic        gnt_ready = 0;
  logic [10:0] gnt_member;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = 0;
  logic [2:0]  s_axi_awprot = 0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = 0;
  logic [2:0]  s_axi_arprot = 0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  arl dut (.*);

  arl_model model (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_member    (evt_member),
    .evt_length    (evt_length),
    .evt_after_grant (evt_after_grant),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_member    (gnt_member),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // run control
  string     test_name = "";
  int        seed = 1;
  int        tb_errors = 0;
  longint    cycle_limit = 200000;
  bit        finished = 0;
  realtime   period_ns = 1.17647;
  realtime   half_period = 0.588;
  bit [63:0] rng [4];

  task automatic tb_error(input string text);
    tb_errors++;
    if (tb_errors <= 10)
      $display("ERROR cycle %0d: %s", model.cyc, text);
  endtask

  // xorshift streams: 0 test, 1 queue manager, 2 AXI master, 3 AXI readies
  function automatic int unsigned random32(input int stream);
    bit [63:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng[stream] = x;
    return x[63:32];
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(random32(stream) % span);
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (random32(stream) % 100) < unsigned'(percent);
  endfunction

  // clocks: cfg_clk is clk divided by two, rising with it
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    half_period = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(half_period);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(half_period);
      clk = 0;
    end
  end

  // At every falling edge the model steps first, then this block drives every input for the running cycle.
  // Tests resume after it, so a port that a test writes takes effect in the next cycle.
  event cycle_done;
  always @(model.stepped) begin
    edge_work();
    -> cycle_done;
  end

  function automatic longint current_cycle();
    return model.cyc + 1;
  endfunction

  task automatic tick();
    @(cycle_done);
  endtask

  // long waits as one delay, so the waiting process does not wake every cycle
  task automatic ticks(input longint n);
    if (n <= 0)
      return;
    if (n > 8) begin
      #(real'(n) * 2.0 * half_period - half_period);
      @(cycle_done);
    end else begin
      for (longint i = 0; i < n; i++)
        @(cycle_done);
    end
  endtask

  // ---------------------------------------------------------------- queue manager

  int        q_count [MEMBERS];
  bit [13:0] q_head [MEMBERS];
  int        q_head_tag [MEMBERS];
  int        packet_tag = 0;
  bit [13:0] q_fixed [MEMBERS];
  longint    q_taken [MEMBERS];
  longint    qm_backlog = 0;
  bit [10:0] ring_member [RING];
  bit [13:0] ring_length [RING];
  bit        ring_after_grant [RING];
  int        ring_tag [RING];
  longint    ring_time [RING];
  int        ring_head = 0;
  int        ring_count = 0;
  bit        presenting = 0;
  bit        offer_open = 0;
  bit        offer_withdrawn = 0;
  bit [10:0] offer_member = 0;
  bit [13:0] offer_length = 0;
  bit        offer_after_grant = 0;
  longint    present_cycle = 0;
  longint    blocked_cycle = 0;
  bit        qm_on = 0;
  int        armed = 0;
  int        armed_member = 0;
  bit        armed_drop = 0;
  int        armed_phase = 6;
  int        qm_ready_mode = 0;
  int        qm_ready_percent = 100;
  int        qm_burst_left = 0;
  bit        qm_burst_state = 1;
  int        qm_pace_grants = 6;
  int        qm_pace_cycles = 85;
  int        qm_pace_sum = 0;
  int        qm_delay_min = 1;
  int        qm_delay_max = 1;
  int        qm_length_min = 64;
  int        qm_length_max = 1518;
  bit        qm_answer_empty = 0;
  bit        qm_allow_void = 0;
  longint    events_sent = 0;
  longint    grants_taken = 0;
  longint    void_grants = 0;
  longint    drops = 0;
  longint    packets_arrived = 0;
  longint    pushes_seen = 0;
  bit [10:0] recent_push_member = 0;
  longint    push_cycles [65536];
  bit [10:0] push_members [65536];
  longint    push_ll [AGGS];
  longint    push_be [AGGS];
  longint    taken_of [MEMBERS];

  // Every event of an aggregate carries evt_after_grant once the aggregate has held a packet since the handshake
  // of its last grant.
  bit        aggregate_held [AGGS];

  // the packet and length that the ARL charged for each member's grant, as the model names them, and the bytes
  // charged and sent
  int        charged_tag [MEMBERS];
  bit [13:0] charged_length [MEMBERS];
  longint    charged_bytes [AGGS];
  longint    sent_bytes [AGGS];
  longint    member_bytes [MEMBERS];
  longint    length_errors = 0;

  // grant handshakes of one member in order, and of every aggregate within a window
  int        watch_member = -1;
  bit        watch_both = 0;
  int        watch_count = 0;
  longint    watch_cycles [4096];
  bit        window_on = 0;
  int        window_count [AGGS];
  longint    window_first [AGGS];
  longint    window_last [AGGS];

  // delivery tracking against the virtual-clock rule, in 1/1024 ticks
  bit        track [AGGS];
  longint    track_due [AGGS];
  longint    track_floor [AGGS];
  int        track_count [AGGS];
  bit [15:0] track_increment [AGGS];
  longint    track_slack = 0;
  longint    track_hol [MEMBERS];
  bit [13:0] track_length [MEMBERS];
  longint    track_checked = 0;

  task automatic qm_clear_state();
    for (int m = 0; m < MEMBERS; m++) begin
      q_count[m] = 0;
      q_head[m] = 0;
      q_fixed[m] = 0;
      q_taken[m] = 0;
      q_head_tag[m] = 0;
      taken_of[m] = 0;
      charged_tag[m] = 0;
      charged_length[m] = 0;
      track_hol[m] = 0;
      track_length[m] = 0;
      member_bytes[m] = 0;
    end
    for (int a = 0; a < AGGS; a++) begin
      push_ll[a] = 0;
      push_be[a] = 0;
      track[a] = 0;
      track_due[a] = 0;
      track_floor[a] = 0;
      track_count[a] = 0;
      track_increment[a] = 0;
      window_count[a] = 0;
      window_first[a] = 0;
      window_last[a] = 0;
      aggregate_held[a] = 0;
      charged_bytes[a] = 0;
      sent_bytes[a] = 0;
    end
    for (int i = 0; i < RING; i++) begin
      ring_member[i] = 0;
      ring_length[i] = 0;
      ring_after_grant[i] = 0;
      ring_tag[i] = 0;
      ring_time[i] = 0;
    end
  endtask

  function automatic bit [13:0] draw_length(input int m);
    if (q_fixed[m] != 0)
      return q_fixed[m];
    return 14'(random_range(1, qm_length_min, qm_length_max));
  endfunction

  // the next packet of a member becomes its head
  task automatic next_head(input int m);
    q_head[m] = draw_length(m);
    packet_tag++;
    q_head_tag[m] = packet_tag;
  endtask

  // events wait in time order, equal times in posting order
  task automatic qm_post(input int m, input bit [13:0] length, input longint at, input bit after_grant);
    int position;
    if (ring_count >= RING - 1) begin
      tb_error("queue manager event ring overflow");
      return;
    end
    position = ring_count;
    while (position > (presenting ? 1 : 0) && ring_time[(ring_head + position - 1) % RING] > at) begin
      int from, to;
      from = (ring_head + position - 1) % RING;
      to = (ring_head + position) % RING;
      ring_member[to] = ring_member[from];
      ring_length[to] = ring_length[from];
      ring_after_grant[to] = ring_after_grant[from];
      ring_tag[to] = ring_tag[from];
      ring_time[to] = ring_time[from];
      position--;
    end
    ring_member[(ring_head + position) % RING] = 11'(m);
    ring_length[(ring_head + position) % RING] = length;
    ring_after_grant[(ring_head + position) % RING] = after_grant;
    ring_tag[(ring_head + position) % RING] = length != 0 ? q_head_tag[m] : 0;
    ring_time[(ring_head + position) % RING] = at;
    ring_count++;
  endtask

  // A report can be posted for a later cycle (the answer to a grant), so a newer report of the same member first
  // withdraws those that are not yet offered, which would otherwise follow it with an older head.
  task automatic qm_withdraw(input int m);
    int kept;
    kept = presenting ? 1 : 0;
    for (int i = kept; i < ring_count; i++) begin
      int from, to;
      from = (ring_head + i) % RING;
      if (ring_member[from] == 11'(m))
        continue;
      to = (ring_head + kept) % RING;
      ring_member[to] = ring_member[from];
      ring_length[to] = ring_length[from];
      ring_after_grant[to] = ring_after_grant[from];
      ring_tag[to] = ring_tag[from];
      ring_time[to] = ring_time[from];
      kept++;
    end
    ring_count = kept;
  endtask

  task automatic qm_arrive(input int m, input int packets);
    if (packets <= 0)
      return;
    if (q_count[m] == 0) begin
      next_head(m);
      qm_withdraw(m);
      qm_post(m, q_head[m], current_cycle(), aggregate_held[m / 2]);
    end
    aggregate_held[m / 2] = 1;
    q_count[m] += packets;
    qm_backlog += packets;
    packets_arrived += packets;
  endtask

  // one packet that reaches an empty member and is reported offset cycles later
  task automatic qm_arrive_after(input int m, input int offset);
    q_count[m] = 1;
    qm_backlog++;
    packets_arrived++;
    next_head(m);
    qm_post(m, q_head[m], current_cycle() + offset, aggregate_held[m / 2]);
    aggregate_held[m / 2] = 1;
  endtask

  task automatic qm_drop(input int m);
    if (q_count[m] == 0)
      return;
    q_count[m]--;
    qm_backlog--;
    drops++;
    qm_withdraw(m);
    if (q_count[m] > 0) begin
      next_head(m);
      qm_post(m, q_head[m], current_cycle(), aggregate_held[m / 2]);
    end else begin
      qm_post(m, 0, current_cycle(), aggregate_held[m / 2]);
    end
  endtask

  // a member keeps only its head packet, so it empties with its next grant
  task automatic qm_stop(input int m);
    if (q_count[m] > 1) begin
      qm_backlog -= q_count[m] - 1;
      q_count[m] = 1;
    end
  endtask

  // after a reset or an initialization the QM reports every backlogged member again
  task automatic qm_report_all();
    ring_count = 0;
    presenting = 0;
    offer_withdrawn = 1;
    for (int m = 0; m < MEMBERS; m++)
      if (q_count[m] > 0)
        qm_post(m, q_head[m], current_cycle(), aggregate_held[m / 2]);
  endtask

  task automatic qm_take_grant(input int m, input longint handshake_cycle);
    int a;
    a = m / 2;
    grants_taken++;
    taken_of[m]++;
    if ((m == watch_member || (watch_both && a == watch_member / 2)) && watch_count < 4096)
      watch_cycles[watch_count++] = handshake_cycle;
    if (window_on) begin
      if (window_count[a] == 0)
        window_first[a] = handshake_cycle;
      window_last[a] = handshake_cycle;
      window_count[a]++;
    end
    // A grant stands for the packet whose length the ARL charged. If the QM dropped it meanwhile, the grant is
    // void: nothing is sent and the member's current head is reported again.
    if (q_count[m] == 0 || q_head_tag[m] != charged_tag[m]) begin
      void_grants++;
      if (!qm_allow_void)
        tb_error($sformatf("grant for member %0d, whose charged packet is gone", m));
      aggregate_held[a] = q_count[2 * a] + q_count[2 * a + 1] > 0;
      qm_withdraw(m);
      qm_post(m, q_count[m] > 0 ? q_head[m] : 14'd0, handshake_cycle + random_range(1, qm_delay_min, qm_delay_max),
              1);
      return;
    end
    if (q_head[m] != charged_length[m]) begin
      length_errors++;
      tb_error($sformatf("member %0d sent %0d bytes on a grant charged for %0d", m, q_head[m], charged_length[m]));
    end
    sent_bytes[a] += q_head[m];
    member_bytes[m] += q_head[m];
    q_count[m]--;
    qm_backlog--;
    q_taken[m]++;
    aggregate_held[a] = q_count[2 * a] + q_count[2 * a + 1] > 0;
    if (q_count[m] > 0) begin
      next_head(m);
      qm_post(m, q_head[m], handshake_cycle + random_range(1, qm_delay_min, qm_delay_max), 1);
    end else if (qm_answer_empty) begin
      qm_post(m, 0, handshake_cycle + random_range(1, qm_delay_min, qm_delay_max), aggregate_held[a]);
    end
  endtask

  // A departure of a tracked aggregate against the expected delivery time d_k = max(t_k, d_k-1) + T, with t_k the
  // time its packet became head of line ("ATM switching and virtual clock scheduling", section 4.2, equation 4.3).
  // The upper bound takes the exact T, the lower bound the charge that the table applies, which drops the
  // fraction below 1/1024 tick.
  task automatic track_departure(input bit [10:0] member, input bit [21:0] now_s);
    int a;
    longint departure, due, hol, product;
    a = member[10:1];
    departure = longint'(now_s) * 1024;
    hol = track_hol[member] * 1024;
    product = longint'(track_length[member]) * longint'(track_increment[a]);
    due = (track_count[a] == 0 || hol > track_due[a]) ? hol : track_due[a];
    due += product;
    if (track_count[a] > 0 && departure + 1024 < track_floor[a])
      tb_error($sformatf("aggregate %0d packet %0d left at %0d ticks, before its previous delivery time %0.2f",
                         a, track_count[a] + 1, now_s, real'(track_floor[a]) / 1024.0));
    if (departure > due + track_slack)
      tb_error($sformatf("aggregate %0d packet %0d left at %0d ticks, after its delivery time %0.2f",
                         a, track_count[a] + 1, now_s, real'(due) / 1024.0));
    track_floor[a] = ((track_count[a] == 0 || hol > track_floor[a]) ? hol : track_floor[a]) + (product / 1024) * 1024;
    track_due[a] = due;
    track_count[a]++;
    track_checked++;
  endtask

  task automatic qm_step();
    longint c;
    c = current_cycle();
    if (model.init_busy || model.early || model.core_reset)
      blocked_cycle = c;
    if (!qm_on) begin
      evt_valid = 0;
      gnt_ready = 0;
      offer_open = 0;
      return;
    end

    // grants pushed at the end of the last cycle
    if (model.last_push) begin
      int a;
      a = model.last_push_member[10:1];
      pushes_seen++;
      recent_push_member = model.last_push_member;
      push_cycles[int'(pushes_seen % 65536)] = c - 1;
      push_members[int'(pushes_seen % 65536)] = model.last_push_member;
      if (model.last_push_member[0])
        push_be[a]++;
      else
        push_ll[a]++;
      charged_tag[model.last_push_member] = model.last_push_tag;
      charged_length[model.last_push_member] = model.last_push_length;
      charged_bytes[a] += model.last_push_length;
      if (track[a])
        track_departure(model.last_push_member, model.now_s);
    end

    // actions that a test arms for a cycle that the model announces
    case (armed)
      1: if (model.p_evt_ready && model.p_gnt_valid && model.p_gnt_member == 11'(armed_member) && ring_count == 0 &&
             !presenting) begin
        qm_ready_mode = 0;
        qm_drop(armed_member);
        armed = 0;
      end
      2: if (model.phase == armed_phase && model.loop_depart && model.loop_aggregate == armed_member / 2 &&
             model.loop_class == 1'(armed_member % 2) && model.p_evt_ready && ring_count == 0 && !presenting) begin
        if (armed_drop)
          qm_drop(armed_member);
        armed = 0;
      end
      default: ;
    endcase

    if (!presenting && ring_count > 0 && ring_time[ring_head] <= c) begin
      presenting = 1;
      present_cycle = c;
    end
    evt_valid = presenting;
    evt_member = presenting ? ring_member[ring_head] : 11'(random32(1));
    evt_length = presenting ? ring_length[ring_head] : 14'(random32(1));
    evt_after_grant = presenting ? ring_after_grant[ring_head] : ^{evt_member, evt_length};
    model.offer_tag = presenting ? ring_tag[ring_head] : 0;

    // an offered event stays on the port unchanged until its handshake
    if (offer_open && !offer_withdrawn && (!evt_valid || evt_member != offer_member || evt_length != offer_length ||
                                           evt_after_grant != offer_after_grant))
      tb_error($sformatf("the QM changed event %0d:%0d before its handshake", offer_member, offer_length));
    offer_open = presenting;
    offer_withdrawn = 0;
    offer_member = evt_member;
    offer_length = evt_length;
    offer_after_grant = evt_after_grant;

    case (qm_ready_mode)
      0: gnt_ready = 1;
      1: gnt_ready = chance(1, qm_ready_percent);
      2: gnt_ready = 0;
      4: begin
        // a fixed pattern of qm_pace_grants ready cycles in every qm_pace_cycles
        qm_pace_sum += qm_pace_grants;
        gnt_ready = qm_pace_sum >= qm_pace_cycles;
        if (gnt_ready)
          qm_pace_sum -= qm_pace_cycles;
      end
      default: begin
        if (qm_burst_left == 0) begin
          qm_burst_state = !qm_burst_state;
          qm_burst_left = random_range(1, 1, qm_burst_state ? 24 : 96);
        end
        qm_burst_left--;
        gnt_ready = qm_burst_state;
      end
    endcase

    // handshakes of this cycle
    if (presenting && evt_ready === 1'b1) begin
      int m;
      m = ring_member[ring_head];
      if (blocked_cycle < present_cycle && c - present_cycle > 8)
        tb_error($sformatf("event waited %0d cycles for evt_ready", c - present_cycle));
      if (ring_length[ring_head] != 0) begin
        track_hol[m] = longint'(model.now);
        track_length[m] = ring_length[ring_head];
      end
      ring_head = (ring_head + 1) % RING;
      ring_count--;
      presenting = 0;
      offer_open = 0;
      events_sent++;
    end
    if (gnt_valid === 1'b1 && gnt_ready)
      qm_take_grant(gnt_member, c);
  endtask

  // ---------------------------------------------------------------- AXI4-Lite master

  int        axi_valid_delay = 0;
  int        axi_bready_percent = 100;
  int        axi_rready_percent = 100;
  int        write_state = 0;
  bit [15:0] write_addr = 0;
  bit [31:0] write_data = 0;
  bit [3:0]  write_strb = 0;
  bit        aw_done = 0, w_done = 0;
  int        aw_wait = 0, w_wait = 0, write_waited = 0;
  bit [1:0]  write_result = 0;
  int        read_state = 0;
  bit [15:0] read_addr = 0;
  bit [31:0] read_result_data = 0;
  bit [1:0]  read_result = 0;
  int        ar_wait = 0, read_waited = 0;

  function automatic int axi_delay();
    return axi_valid_delay == 0 ? 0 : random_range(2, 0, axi_valid_delay);
  endfunction

  // In the second clk cycle of every cfg_clk cycle the master sets its signals for the coming cfg_clk edge.
  // Write and read engines run side by side: state 1 offers the address (and data), state 2 waits for the answer.
  task automatic axi_step();
    if (cfg_clk !== 1'b0)
      return;
    if (cfg_rst_n !== 1'b1) begin
      s_axi_bready = 0;
      s_axi_rready = 0;
    end else begin
      s_axi_bready = chance(3, axi_bready_percent);
      s_axi_rready = chance(3, axi_rready_percent);
    end

    case (write_state)
      1: begin
        bit aw_offered, w_offered;
        if (cfg_rst_n !== 1'b1) begin
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
          write_result = ABORTED;
          write_state = 0;
        end else begin
          aw_offered = !aw_done && aw_wait == 0;
          w_offered = !w_done && w_wait == 0;
          s_axi_awvalid = aw_offered;
          s_axi_awaddr = write_addr;
          s_axi_awprot = 3'(random32(2));
          s_axi_wvalid = w_offered;
          s_axi_wdata = write_data;
          s_axi_wstrb = write_strb;
          if (aw_wait > 0)
            aw_wait--;
          if (w_wait > 0)
            w_wait--;
          if (aw_offered && s_axi_awready === 1'b1)
            aw_done = 1;
          if (w_offered && s_axi_wready === 1'b1)
            w_done = 1;
          if (aw_done && w_done) begin
            write_state = 2;
            write_waited = 0;
          end else if (++write_waited > 20000) begin
            tb_error($sformatf("write to %h not accepted", write_addr));
            write_result = ABORTED;
            write_state = 0;
          end
        end
      end
      2: begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        if (cfg_rst_n !== 1'b1) begin
          write_result = ABORTED;
          write_state = 0;
        end else if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          write_result = s_axi_bresp;
          write_state = 0;
        end else if (++write_waited > 20000) begin
          tb_error($sformatf("no response to the write to %h", write_addr));
          write_result = ABORTED;
          write_state = 0;
        end
      end
      default: begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_awaddr = 16'(random32(2));
        s_axi_wdata = random32(2);
      end
    endcase

    case (read_state)
      1: begin
        bit ar_offered;
        if (cfg_rst_n !== 1'b1) begin
          s_axi_arvalid = 0;
          read_result = ABORTED;
          read_state = 0;
        end else begin
          ar_offered = ar_wait == 0;
          s_axi_arvalid = ar_offered;
          s_axi_araddr = read_addr;
          s_axi_arprot = 3'(random32(2));
          if (ar_wait > 0)
            ar_wait--;
          if (ar_offered && s_axi_arready === 1'b1) begin
            read_state = 2;
            read_waited = 0;
          end else if (++read_waited > 20000) begin
            tb_error($sformatf("read of %h not accepted", read_addr));
            read_result = ABORTED;
            read_state = 0;
          end
        end
      end
      2: begin
        s_axi_arvalid = 0;
        if (cfg_rst_n !== 1'b1) begin
          read_result = ABORTED;
          read_state = 0;
        end else if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          read_result = s_axi_rresp;
          read_result_data = s_axi_rdata;
          read_state = 0;
        end else if (++read_waited > 20000) begin
          tb_error($sformatf("no response to the read of %h", read_addr));
          read_result = ABORTED;
          read_state = 0;
        end
      end
      default: begin
        s_axi_arvalid = 0;
        s_axi_araddr = 16'(random32(2));
      end
    endcase
  endtask

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    aw_done = 0;
    w_done = 0;
    aw_wait = axi_delay();
    w_wait = axi_delay();
    write_waited = 0;
    write_state = 1;
    while (write_state != 0)
      tick();
    resp = write_result;
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp);
    read_addr = addr;
    ar_wait = axi_delay();
    read_waited = 0;
    read_state = 1;
    while (read_state != 0)
      tick();
    resp = read_result;
    data = read_result_data;
  endtask

  task automatic csr_write(input bit [15:0] addr, input bit [31:0] data);
    bit [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != OKAY)
      tb_error($sformatf("write of %h to %h answered %0d", data, addr, resp));
  endtask

  task automatic csr_write_expect(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                                  input bit [1:0] expected);
    bit [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp != expected)
      tb_error($sformatf("write of %h to %h answered %0d, expected %0d", data, addr, resp, expected));
  endtask

  task automatic csr_read(input bit [15:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != OKAY)
      tb_error($sformatf("read of %h answered %0d", addr, resp));
  endtask

  task automatic csr_read_expect(input bit [15:0] addr, input bit [1:0] expected);
    bit [1:0] resp;
    bit [31:0] data;
    axi_read(addr, data, resp);
    if (resp != expected)
      tb_error($sformatf("read of %h answered %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic csr_check(input bit [15:0] addr, input bit [31:0] expected);
    bit [31:0] data;
    csr_read(addr, data);
    if (data !== expected)
      tb_error($sformatf("read of %h gave %h, expected %h", addr, data, expected));
  endtask

  task automatic set_config(input int a, input bit [15:0] increment, input bit [3:0] ll_shift,
                            input bit [3:0] be_shift);
    csr_write(AGG_CFG + 16'(a * 4), {8'd0, be_shift, ll_shift, increment});
  endtask

  function automatic bit [31:0] legal_config(input int stream, input int low, input int high);
    bit [15:0] increment;
    int limit;
    bit [3:0] ll_shift, be_shift;
    increment = 16'(random_range(stream, low, high));
    limit = 0;
    while (limit < 15 && ({16'd0, increment} << (limit + 1)) <= 32'hFFFF)
      limit++;
    ll_shift = 4'(random_range(stream, 0, limit));
    be_shift = 4'(random_range(stream, 0, limit));
    return {8'd0, be_shift, ll_shift, increment};
  endfunction

  task automatic set_control(input bit enable, input int tick_shift);
    csr_write(CTRL, {21'd0, 3'(tick_shift), 7'd0, enable});
  endtask

  // ---------------------------------------------------------------- common steps

  task automatic wait_init_done();
    bit [31:0] status;
    longint start;
    start = current_cycle();
    forever begin
      csr_read(STATUS, status);
      if (status[1] && !status[0])
        break;
      if (current_cycle() - start > 20000) begin
        tb_error("initialization did not end");
        break;
      end
      ticks(400);
    end
  endtask

  task automatic power_on();
    rst_n = 0;
    cfg_rst_n = 0;
    qm_on = 0;
    ticks(16);
    rst_n = 1;
    ticks(3);
    cfg_rst_n = 1;
    qm_on = 1;
    wait_init_done();
  endtask

  task automatic configure_all(input int first, input int last, input int low, input int high);
    for (int a = first; a <= last; a++)
      csr_write(AGG_CFG + 16'(a * 4), legal_config(0, low, high));
  endtask

  task automatic wait_until_idle(input longint limit);
    longint start;
    start = current_cycle();
    while (qm_backlog > 0 || ring_count > 0 || model.fifo_count > 0 || model.set_size > 0) begin
      tick();
      if (current_cycle() - start > limit) begin
        tb_error($sformatf("traffic did not drain: %0d packets, %0d events, %0d grants, %0d heap entries left",
                           qm_backlog, ring_count, model.fifo_count, model.set_size));
        for (int m = 0, shown = 0; m < MEMBERS && shown < 4; m++)
          if (q_count[m] > 0) begin
            $display("  member %0d holds %0d packets, head %0d bytes numbered %0d, last grant charged packet %0d", m,
                     q_count[m], q_head[m], q_head_tag[m], charged_tag[m]);
            shown++;
          end
        break;
      end
    end
    ticks(16);
  endtask

  // stop arrivals, take every grant and check that every packet leaves
  task automatic drain(input longint limit);
    qm_ready_mode = 0;
    wait_until_idle(limit);
  endtask

  task automatic wait_pushes(input longint count, input longint limit);
    longint target, start;
    target = pushes_seen + count;
    start = current_cycle();
    while (pushes_seen < target) begin
      tick();
      if (current_cycle() - start > limit) begin
        tb_error($sformatf("only %0d of %0d departures", count - (target - pushes_seen), count));
        break;
      end
    end
  endtask

  task automatic random_traffic(input longint cycles, input int first, input int last, input int arrive_percent,
                                input int drop_percent);
    for (longint i = 0; i < cycles; i++) begin
      if (chance(0, arrive_percent))
        qm_arrive(random_range(0, first * 2, last * 2 + 1), random_range(0, 1, 3));
      if (drop_percent > 0 && chance(0, drop_percent)) begin
        int m;
        m = random_range(0, first * 2, last * 2 + 1);
        if (q_count[m] > 0 && q_count[m] < UNLIMITED / 2)
          qm_drop(m);
      end
      tick();
    end
  endtask

  // ---------------------------------------------------------------- tests

  `include "arl_tests.svh"

  // ---------------------------------------------------------------- run

  bit [15:0] final_reads [6] = '{STATUS, NOW, GRANTS, EVENTS, DISCARDS, CTRL};
  string     run_tests [8];
  int        run_seeds [8];
  int        run_count = 0;
  longint    cycle_base = 0;

  // A run may list several tests and seeds, separated by commas (+test=a,b +seed=1,2); each test starts
  // from a power-on reset of its own.
  function automatic int split_list(input string text, output string items [8]);
    int count, start;
    count = 0;
    start = 0;
    for (int i = 0; i <= text.len() && count < 8; i++)
      if (i == text.len() || text[i] == ",") begin
        items[count] = text.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    return count;
  endfunction

  task automatic seed_streams(input int value);
    for (int i = 0; i < 4; i++) begin
      rng[i] = 64'h9E3779B97F4A7C15 * (i + 1);
      rng[i] = rng[i] ^ (64'(value) * 64'hD1B54A32D192ED03);
      void'(random32(i));
    end
  endtask

  // queue manager and master back to their starting state, with the ports quiet
  task automatic bench_defaults();
    qm_on = 0;
    tick();
    ring_head = 0;
    ring_count = 0;
    presenting = 0;
    qm_backlog = 0;
    armed = 0;
    armed_drop = 0;
    armed_phase = 6;
    qm_ready_mode = 0;
    qm_ready_percent = 100;
    qm_burst_left = 0;
    qm_burst_state = 1;
    qm_pace_sum = 0;
    qm_delay_min = 1;
    qm_delay_max = 1;
    qm_length_min = 64;
    qm_length_max = 1518;
    qm_answer_empty = 0;
    qm_allow_void = 0;
    grants_taken = 0;
    void_grants = 0;
    length_errors = 0;
    track_slack = 0;
    watch_member = -1;
    watch_both = 0;
    watch_count = 0;
    window_on = 0;
    axi_valid_delay = 0;
    axi_bready_percent = 100;
    axi_rready_percent = 100;
    qm_clear_state();
  endtask

  initial begin
    string seed_text;
    string seed_items [8];
    int seed_count;
    qm_clear_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "heap";
    if ($value$plusargs("seed=%s", seed_text)) begin
      seed_count = split_list(seed_text, seed_items);
      seed = seed_items[0].atoi();
    end else begin
      seed_count = 0;
    end
    run_count = split_list(test_name, run_tests);
    for (int i = 0; i < run_count; i++)
      run_seeds[i] = i < seed_count ? seed_items[i].atoi() : seed + i;
    $display("run %s, seed %s, clk period %0.5f ns", test_name, seed_count > 0 ? seed_text : "1", period_ns);
    for (int i = 0; i < run_count; i++) begin
      if (i > 0)
        bench_defaults();
      seed_streams(run_seeds[i]);
      cycle_base = model.cyc;
      case (run_tests[i])
        "heap": test_heap();
        "member": test_member();
        "offsets": test_offsets();
        "axi": test_axi();
        "resets": test_resets();
        "empty": test_empty();
        "delivery": test_delivery();
        "wrap": test_wrap();
        "stall": test_stall();
        "workload": test_workload();
        "random": test_random();
        "backpressure": test_backpressure();
        "lateness": test_lateness();
        "idle_member": test_idle_member();
        "stale_event": test_stale_event();
        "tick_fraction": test_tick_fraction();
        "void_grant": test_void_grant();
        "lateness_ll": test_lateness_ll();
        "merge_key": test_merge_key();
        "delivery_bound": test_delivery_bound();
        "member_share": test_member_share();
        "charge_carry": test_charge_carry();
        default: tb_error($sformatf("no test named %s", run_tests[i]));
      endcase
      if (run_count > 1)
        $display("test %s, seed %0d: ended at cycle %0d with %0d model mismatches and %0d testbench errors in the run",
                 run_tests[i], run_seeds[i], model.cyc, model.errors, tb_errors);
    end
    ticks(32);
    foreach (final_reads[i])
      csr_read_expect(final_reads[i], OKAY);
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("%0d cycles, %0d grants, %0d events, %0d discarded, %0d heap insertions, largest heap %0d",
             model.cyc, model.grants_pushed, model.events_accepted, model.events_discarded, model.insertions,
             model.max_set_size);
    if (!model.judged || model.grants_pushed == 0)
      tb_error("the model never judged a grant");
    if (model.errors == 0 && tb_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d model mismatches, %0d testbench errors", model.errors, tb_errors);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // every falling edge: the end of a failing or hanging run, then the queue manager and the AXI master
  // +keep_going lets a failing run go on to its end, so that every check reports
  longint failing_since = 0;
  bit     keep_going = $test$plusargs("keep_going");

  task automatic edge_work();
    if (model.errors + tb_errors > 0 && failing_since == 0)
      failing_since = model.cyc;
    if (failing_since != 0 && model.cyc > failing_since + 32 && !keep_going)
      finish_run();
    if (model.cyc - cycle_base > cycle_limit) begin
      tb_error($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    if (model.judged && scan_out !== 8'd0)
      tb_error($sformatf("scan_out %b with scan_en low", scan_out));
    qm_step();
    axi_step();
  endtask

endmodule
