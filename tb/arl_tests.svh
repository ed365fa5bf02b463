// Runs of the ARL testbench, included into arl_tb

  // ticks from earlier to later, modulo 2^22
  function automatic longint wrap_distance(input bit [31:0] later, input bit [31:0] earlier);
    return longint'(22'(later[21:0] - earlier[21:0]));
  endfunction

  // how far a key lags now, negative when it is ahead
  function automatic longint signed_lag(input bit [31:0] now_value, input bit [31:0] key);
    bit signed [21:0] lag;
    lag = now_value[21:0] - key[21:0];
    return longint'(lag);
  endfunction

  task automatic wait_push_of(input int member, input longint limit);
    longint start;
    start = current_cycle();
    do begin
      tick();
      if (current_cycle() - start > limit) begin
        tb_error($sformatf("member %0d was not granted", member));
        return;
      end
    end while (!(model.last_push && model.last_push_member == 11'(member)));
  endtask

  task automatic print_kind_pairs();
    string names [5];
    names[0] = "none";
    names[1] = "insert";
    names[2] = "replace";
    names[3] = "delete";
    names[4] = "replace+insert";
    for (int i = 1; i < 5; i++)
      $display("heap operations %s then insert %0d, replace %0d, delete %0d, replace+insert %0d", names[i],
               model.kind_pairs[i][1], model.kind_pairs[i][2], model.kind_pairs[i][3], model.kind_pairs[i][4]);
  endtask

  // ties, a full heap, every pair of tree operations in consecutive slots
  task automatic test_heap();
    int order [AGGS];
    bit [31:0] config_word;
    cycle_limit = 300000;
    power_on();
    for (int a = 0; a < AGGS; a++) begin
      config_word = legal_config(0, 1, 1024);
      if (a % 8 == 3)
        config_word[15:0] = 0;
      csr_write(AGG_CFG + 16'(a * 4), config_word);
    end
    qm_delay_min = 1;
    qm_delay_max = 12;
    qm_length_min = 64;
    qm_length_max = 1518;

    // every aggregate enters with the same key while the shaper is off
    for (int a = 0; a < AGGS; a++)
      order[a] = a;
    for (int a = AGGS - 1; a > 0; a--) begin
      int j, t;
      j = random_range(0, 0, a);
      t = order[a];
      order[a] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < AGGS; i++) begin
      int cls;
      cls = random_range(0, 0, 2);
      if (cls != 1)
        qm_arrive(order[i] * 2, random_range(0, 1, 3));
      if (cls != 0)
        qm_arrive(order[i] * 2 + 1, random_range(0, 1, 3));
    end
    while (ring_count > 0 || presenting)
      tick();
    ticks(64);
    if (model.set_size != AGGS)
      tb_error($sformatf("heap holds %0d aggregates, expected all %0d", model.set_size, AGGS));
    csr_check(STATUS, 32'h2);

    set_control(1, 0);
    wait_pushes(1, 100);
    if (recent_push_member[10:1] != 0)
      tb_error($sformatf("first departure of equal keys was aggregate %0d, not 0", recent_push_member[10:1]));

    // mixed traffic with drops, stalls and shaper pauses
    qm_allow_void = 1;
    for (int round = 0; round < 8; round++) begin
      qm_ready_mode = round % 4 == 3 ? 3 : 1;
      qm_ready_percent = 50 + 10 * (round % 5);
      random_traffic(5000, 0, AGGS - 1, 6 + 4 * (round % 3), 1);
      set_control(0, 0);
      random_traffic(200, 0, AGGS - 1, 20, 2);
      set_control(1, 0);
    end
    random_traffic(3000, 0, 63, 25, 0);
    drain(200000);
    print_kind_pairs();
    for (int i = 1; i < 5; i++)
      for (int j = 1; j < 5; j++)
        if (model.kind_pairs[i][j] == 0)
          tb_error($sformatf("no slot with heap operations %0d followed by %0d", i, j));
    if (model.max_set_size != AGGS)
      tb_error("the heap was never full");
  endtask

  // member choice, weight shares, refused shift writes, LL at the largest shift
  task automatic test_member();
    longint be_slot, start;
    bit checked;
    cycle_limit = 200000;
    power_on();
    set_config(1, 16'h2000, 2, 0);
    csr_write_expect(AGG_CFG + 4, {8'd0, 4'd0, 4'd4, 16'h2000}, 4'hF, SLVERR);
    csr_write_expect(AGG_CFG + 4, {8'd0, 4'd3, 4'd2, 16'h2000}, 4'hF, SLVERR);
    csr_check(AGG_CFG + 4, {8'd0, 4'd0, 4'd2, 16'h2000});
    set_config(2, 16'h0FF0, 4, 0);
    csr_write_expect(AGG_CFG + 8, {8'd0, 4'd0, 4'd5, 16'h0FF0}, 4'hF, SLVERR);
    csr_check(AGG_CFG + 8, {8'd0, 4'd0, 4'd4, 16'h0FF0});
    set_config(3, 16'h0001, 15, 0);
    csr_write_expect(AGG_CFG + 12, {8'd0, 4'd0, 4'd15, 16'h0002}, 4'hF, SLVERR);
    set_config(4, 16'h0180, 1, 2);
    set_config(5, 16'h0040, 3, 1);
    qm_allow_void = 1;

    // both members always backlogged on aggregates 1 and 2
    q_fixed[2] = 8;
    q_fixed[3] = 8;
    q_fixed[4] = 64;
    q_fixed[5] = 64;
    q_fixed[6] = 16383;
    q_fixed[7] = 64;
    qm_delay_min = 1;
    qm_delay_max = 4;
    set_control(1, 0);
    qm_arrive(2, UNLIMITED);
    qm_arrive(3, UNLIMITED);
    qm_arrive(4, UNLIMITED);
    qm_arrive(5, UNLIMITED);
    qm_arrive(6, UNLIMITED);

    // LL alone at shift 15 runs its VT to the saturation limit, then BE arrives
    start = current_cycle();
    while (push_ll[3] < 40 && current_cycle() - start < 20000) begin
      random_traffic(1, 4, 5, 3, 1);
    end
    if (model.saturations == 0)
      tb_error("no saturated virtual time");
    csr_read_expect(AGG_VT_LL + 12, OKAY);
    qm_arrive(7, 3);
    be_slot = -1;
    checked = 0;
    start = current_cycle();
    while (!checked && current_cycle() - start < 4000) begin
      tick();
      if (be_slot < 0 && model.phase == 1 && model.event_taken && model.event_member_s == 11'd7)
        be_slot = model.slot;
      if (be_slot >= 0 && model.last_push && model.last_push_member[10:1] == 3 && model.slot > be_slot) begin
        if (model.last_push_member[0] != 1)
          tb_error("LL far over its share went ahead of a newly backlogged BE");
        checked = 1;
      end
    end
    if (!checked)
      tb_error("aggregate 3 did not depart after BE arrived");
    qm_stop(6);

    // shares at the largest legal shifts
    start = current_cycle();
    while ((push_ll[1] + push_be[1] < 128 || push_ll[2] + push_be[2] < 128) && current_cycle() - start < 60000) begin
      random_traffic(1, 4, 5, 2, 1);
    end
    $display("aggregate 1, increment 0x2000 at LL shift 2: LL took %0d of %0d departures", push_ll[1],
             push_ll[1] + push_be[1]);
    $display("aggregate 2, increment 0x0FF0 at LL shift 4: LL took %0d of %0d departures", push_ll[2],
             push_ll[2] + push_be[2]);
    if (push_ll[1] + push_be[1] < 128 || push_ll[2] + push_be[2] < 128)
      tb_error("aggregates 1 and 2 fell short of 128 departures");
    if (push_ll[1] * 128 < (push_ll[1] + push_be[1]) * 30 || push_ll[1] * 128 > (push_ll[1] + push_be[1]) * 34)
      tb_error($sformatf("aggregate 1 LL share %0d of %0d, expected one in four", push_ll[1], push_ll[1] + push_be[1]));
    if (push_ll[2] * 128 < (push_ll[2] + push_be[2]) * 6 || push_ll[2] * 128 > (push_ll[2] + push_be[2]) * 10)
      tb_error($sformatf("aggregate 2 LL share %0d of %0d, expected one in sixteen", push_ll[2], push_ll[2] + push_be[2]));
    $display("member choice: LL on time %0d, BE while LL backlogged %0d, BE alone %0d, LL ahead %0d",
             model.choice_count[0], model.choice_count[1], model.choice_count[2], model.choice_count[3]);
    for (int i = 0; i < 4; i++)
      if (model.choice_count[i] == 0)
        tb_error($sformatf("member choice case %0d never happened", i));
    for (int m = 2; m < 12; m++)
      qm_stop(m);
    qm_allow_void = 1;
    drain(100000);

    // No lateness allowance: the floor is now itself. The aggregate is due every third slot and charges its LL VT
    // as much as its TAT, so the LL VT meets now exactly at each departure while BE waits.
    csr_write(LATENESS, 32'd0);
    set_config(30, 16'd384, 0, 0);
    q_fixed[60] = 64;
    q_fixed[61] = 64;
    qm_delay_min = 1;
    qm_delay_max = 1;
    qm_arrive(61, 5);
    qm_arrive(60, 100);
    wait_until_idle(40000);
    if (model.vt_meets_now == 0)
      tb_error("no LL departure with its VT equal to now");
    $display("lateness 0: LL took %0d of %0d departures, %0d with its VT equal to now", push_ll[30],
             push_ll[30] + push_be[30], model.vt_meets_now);
    csr_write(LATENESS, 32'd8192);
  endtask

  // an event at every cycle offset of its aggregate's departure slot, and drops while a grant waits
  task automatic test_offsets();
    bit [31:0] before_discards, after_discards;
    longint start;
    cycle_limit = 200000;
    power_on();
    set_config(12, 16'd256, 0, 0);
    set_config(20, 16'd256, 0, 0);
    set_config(21, 16'd0, 0, 0);
    set_control(1, 0);

    // aggregate 12 departs LL every few slots; a BE event lands around each departure
    q_fixed[24] = 64;
    q_fixed[25] = 64;
    qm_arrive(24, UNLIMITED);
    for (int delay = 1; delay <= 12; delay++) begin
      for (int offset = 0; offset < 32; offset++) begin
        qm_delay_min = delay;
        qm_delay_max = delay;
        wait_push_of(24, 2000);
        qm_arrive_after(25, offset);
        start = current_cycle();
        while (q_count[25] != 0 && current_cycle() - start < 2000)
          tick();
        if (q_count[25] != 0)
          tb_error("the BE packet of aggregate 12 was not granted");
        ticks(random_range(0, 0, 9));
      end
    end
    qm_stop(24);
    drain(4000);

    // the same with the LL answer late enough that the aggregate leaves the heap first
    qm_arrive(24, UNLIMITED);
    for (int offset = 0; offset < 48; offset++) begin
      qm_delay_min = 10 + offset % 20;
      qm_delay_max = qm_delay_min;
      wait_push_of(24, 2000);
      qm_arrive_after(25, offset);
      start = current_cycle();
      while (q_count[25] != 0 && current_cycle() - start < 2000)
        tick();
    end
    qm_stop(24);
    drain(4000);

    // a drop while the member's grant waits in the FIFO is discarded
    qm_allow_void = 1;
    q_fixed[40] = 64;
    qm_delay_min = 1;
    qm_delay_max = 3;
    csr_read(DISCARDS, before_discards);
    qm_ready_mode = 2;
    qm_arrive(40, 3);
    while (!(model.p_gnt_valid && model.p_gnt_member == 11'd40))
      tick();
    ticks(random_range(0, 0, 20));
    qm_drop(40);
    ticks(40);
    csr_read(DISCARDS, after_discards);
    if (after_discards != before_discards + 1)
      tb_error($sformatf("DISCARDS went from %0d to %0d, expected one more", before_discards, after_discards));
    if (push_ll[20] != 1)
      tb_error("member 40 was granted twice while its first grant waited");
    qm_ready_mode = 0;
    wait_until_idle(4000);

    // the drop taken in the same cycle as the grant
    for (int variant = 0; variant < 8; variant++) begin
      qm_ready_mode = 2;
      qm_arrive(40, 2 + variant % 2);
      while (!(model.p_gnt_valid && model.p_gnt_member == 11'd40))
        tick();
      ticks(variant);
      armed_member = 40;
      armed = 1;
      start = current_cycle();
      while (armed != 0 && current_cycle() - start < 4000)
        tick();
      if (armed != 0)
        tb_error("no cycle took the drop and the grant of member 40 together");
      armed = 0;
      wait_until_idle(4000);
      csr_read_expect(DISCARDS, OKAY);
    end

    // drops taken in each phase of the slot that grants their member, the push coming in the same or a later cycle
    q_fixed[42] = 64;
    for (int variant = 0; variant < 24; variant++) begin
      qm_arrive(42, 3);
      armed_member = 42;
      armed_drop = variant % 8 != 0;
      armed_phase = 1 + variant % 7;
      armed = 2;
      start = current_cycle();
      while (armed != 0 && current_cycle() - start < 4000)
        tick();
      if (armed != 0)
        tb_error("member 42 did not depart with an event slot free");
      armed = 0;
      wait_until_idle(4000);
      csr_read_expect(DISCARDS, OKAY);
    end

    // drops for the members of all four grants in a full FIFO, so that each FIFO position meets one
    set_config(20, 16'd256, 0, 0);
    set_config(53, 16'd256, 0, 0);
    set_config(86, 16'd256, 0, 0);
    set_config(119, 16'd256, 0, 0);
    for (int round = 0; round < 2; round++) begin
      csr_read(DISCARDS, before_discards);
      qm_ready_mode = 2;
      qm_arrive(40 + round, 3);
      qm_arrive(106 + round, 3);
      qm_arrive(172 + round, 3);
      qm_arrive(238 + round, 3);
      start = current_cycle();
      while (model.fifo_count < 4 && current_cycle() - start < 2000)
        tick();
      qm_drop(40 + round);
      qm_drop(106 + round);
      qm_drop(172 + round);
      qm_drop(238 + round);
      ticks(80);
      csr_read(DISCARDS, after_discards);
      if (after_discards != before_discards + 4)
        tb_error($sformatf("drops for four queued grants: DISCARDS went from %0d to %0d", before_discards,
                           after_discards));
      qm_ready_mode = 0;
      wait_until_idle(4000);
    end

    // a drop to empty while the grant waits makes the grant void at the QM
    qm_ready_mode = 2;
    qm_arrive(40, 1);
    while (!(model.p_gnt_valid && model.p_gnt_member == 11'd40))
      tick();
    qm_drop(40);
    ticks(30);
    qm_ready_mode = 0;
    wait_until_idle(4000);
    if (void_grants == 0)
      tb_error("no grant found its member empty");
    $display("offsets: %0d events merged into the loop, %0d discarded", model.event_merges, model.events_discarded);
  endtask

  // register map, responses, table window accesses that meet the head aggregate
  task automatic test_axi();
    bit [31:0] data, value;
    bit [1:0] resp_w, resp_r;
    cycle_limit = 250000;
    power_on();
    csr_check(ID_ADDR, 32'h41524C01);
    csr_check(CTRL, 32'h0);
    csr_check(LATENESS, 32'd8192);
    csr_check(INIT, 32'h0);
    csr_check(STATUS, 32'h2);
    csr_check(NOW, 32'h0);

    // read-only, unmapped, unaligned and strobes
    csr_write_expect(ID_ADDR, 32'h1, 4'hF, SLVERR);
    csr_write_expect(STATUS, 32'h1, 4'hF, SLVERR);
    csr_write_expect(NOW, 32'h1, 4'hF, SLVERR);
    csr_write_expect(GRANTS, 32'h1, 4'hF, SLVERR);
    csr_write_expect(EVENTS, 32'h1, 4'hF, SLVERR);
    csr_write_expect(DISCARDS, 32'h1, 4'hF, SLVERR);
    csr_write_expect(AGG_TAT + 16'h10, 32'h1, 4'hF, SLVERR);
    csr_write_expect(AGG_VT_LL + 16'h10, 32'h1, 4'hF, SLVERR);
    csr_write_expect(AGG_VT_BE + 16'hFFC, 32'h1, 4'hF, SLVERR);
    csr_write_expect(AGG_STATE, 32'h1, 4'hF, SLVERR);
    csr_write_expect(16'h0024, 32'h1, 4'hF, SLVERR);
    csr_write_expect(16'h0FFC, 32'h1, 4'hF, SLVERR);
    csr_write_expect(16'h6000, 32'h1, 4'hF, SLVERR);
    csr_write_expect(16'hFFFC, 32'h1, 4'hF, SLVERR);
    csr_write_expect(16'h0005, 32'h1, 4'hF, SLVERR);
    csr_write_expect(16'h1002, 32'h1, 4'hF, SLVERR);
    csr_read_expect(16'h0024, SLVERR);
    csr_read_expect(16'h0800, SLVERR);
    csr_read_expect(16'h6000, SLVERR);
    csr_read_expect(16'hA004, SLVERR);
    csr_read_expect(16'h0006, SLVERR);
    csr_read_expect(16'h3001, SLVERR);
    csr_write_expect(CTRL, 32'h1, 4'h7, SLVERR);
    csr_write_expect(CTRL, 32'h1, 4'h0, SLVERR);
    csr_write_expect(AGG_CFG + 16'h40, 32'h10, 4'hE, SLVERR);
    csr_check(CTRL, 32'h0);

    // fields and limits
    csr_write(CTRL, 32'hFFFF_F8FE);
    csr_check(CTRL, 32'h0000_0000);
    csr_write(CTRL, 32'hFFFF_FFFF);
    csr_check(CTRL, 32'h0000_0701);
    csr_write(CTRL, 32'h0);
    csr_write(LATENESS, 32'd65536);
    csr_check(LATENESS, 32'd65536);
    csr_write_expect(LATENESS, 32'd65537, 4'hF, SLVERR);
    csr_write_expect(LATENESS, 32'h8000_0000, 4'hF, SLVERR);
    csr_check(LATENESS, 32'd65536);
    csr_write(LATENESS, 32'd8192);

    // INIT, and INIT again while it runs
    csr_write(INIT, 32'h0);
    csr_check(STATUS, 32'h2);
    csr_write(INIT, 32'hFFFF_FFFF);
    csr_check(STATUS, 32'h1);
    csr_check(INIT, 32'h1);
    csr_write_expect(INIT, 32'h1, 4'hF, SLVERR);
    csr_read_expect(AGG_STATE + 16'h100, OKAY);
    wait_init_done();
    csr_check(AGG_CFG + 16'h100, 32'h0);

    // a complete write and a read waiting together: the write goes first
    for (int i = 0; i < 6; i++) begin
      value = 32'(random_range(0, 0, 65536));
      fork
        axi_write(LATENESS, value, 4'hF, resp_w);
        axi_read(LATENESS, data, resp_r);
      join
      if (resp_w != OKAY || resp_r != OKAY || data != value)
        tb_error($sformatf("write and read of LATENESS together: %0d/%0d, read %0d, expected %0d", resp_w, resp_r,
                           data, value));
    end
    csr_write(LATENESS, 32'd8192);

    // traffic on aggregates 100 to 107, with configuration writes that meet the head
    configure_all(96, 111, 64, 4096);
    qm_arrive(200, UNLIMITED);
    qm_arrive(201, UNLIMITED);
    set_control(1, 0);
    axi_valid_delay = 3;
    axi_bready_percent = 40;
    axi_rready_percent = 40;
    qm_ready_mode = 1;
    qm_ready_percent = 80;
    qm_delay_min = 1;
    qm_delay_max = 6;
    for (int i = 0; i < 600; i++) begin
      int a, choice;
      a = random_range(0, 0, 3) == 0 ? random_range(0, 96, 111) : 100;
      choice = random_range(0, 0, 9);
      case (choice)
        0, 1, 2: csr_write(AGG_CFG + 16'(a * 4), legal_config(0, 64, 4096));
        3: csr_write_expect(AGG_CFG + 16'(a * 4), {8'd0, 4'd15, 4'd15, 16'hFFFF}, 4'hF, SLVERR);
        4: csr_read_expect(AGG_TAT + 16'(a * 4), OKAY);
        5: csr_read_expect(AGG_VT_LL + 16'(a * 4), OKAY);
        6: csr_read_expect(AGG_VT_BE + 16'(a * 4), OKAY);
        7: csr_read_expect(AGG_STATE + 16'(a * 4), OKAY);
        8: csr_read_expect(AGG_CFG + 16'(a * 4), OKAY);
        default: begin
          case (random_range(0, 0, 5))
            0: csr_read_expect(NOW, OKAY);
            1: csr_read_expect(STATUS, OKAY);
            2: csr_read_expect(GRANTS, OKAY);
            3: csr_read_expect(EVENTS, OKAY);
            4: csr_read_expect(DISCARDS, OKAY);
            default: set_control(1, random_range(0, 0, 3));
          endcase
        end
      endcase
      if (random_range(0, 0, 7) == 0)
        ticks(random_range(0, 0, 11));
      // aggregate 100 is alone in the heap, so it is the head, for the first part
      if (i == 250)
        for (int m = 202; m < 216; m++)
          qm_arrive(m, UNLIMITED);
    end
    if (model.window_merges < 20)
      tb_error($sformatf("only %0d configuration writes met the head aggregate", model.window_merges));
    $display("axi: %0d configuration writes merged into the loop", model.window_merges);

    // now at every tick shift
    for (int shift = 0; shift < 8; shift++) begin
      set_control(1, shift);
      for (int i = 0; i < 3; i++) begin
        csr_read_expect(NOW, OKAY);
        ticks(random_range(0, 0, 40));
      end
    end
    set_control(1, 0);
    axi_bready_percent = 100;
    axi_rready_percent = 100;
    for (int m = 192; m < 224; m++)
      qm_stop(m);
    drain(100000);
    csr_read_expect(GRANTS, OKAY);
    csr_read_expect(EVENTS, OKAY);
  endtask

  // each reset alone and both overlapping in mid-traffic, INIT in mid-traffic, then a full heap
  task automatic test_resets();
    bit [1:0] resp;
    bit [31:0] data;
    cycle_limit = 400000;
    power_on();
    configure_all(0, 63, 16, 256);
    set_control(1, 0);
    qm_ready_mode = 1;
    qm_ready_percent = 80;
    qm_delay_min = 1;
    qm_delay_max = 8;
    for (int m = 0; m < 128; m++)
      qm_arrive(m, random_range(0, 1, 4));
    random_traffic(3000, 0, 63, 10, 0);

    // core reset alone, with an event, a grant and AXI transfers offered at the reset edge
    for (int round = 0; round < 3; round++) begin
      qm_ready_mode = 0;
      fork
        begin
          if (round == 1)
            axi_write(AGG_CFG + 16'(4 * (900 + round)), 32'h0000_0123, 4'hF, resp);
          else
            axi_read(round == 0 ? AGG_STATE + 16'd4 : NOW, data, resp);
          if (resp != SLVERR && resp != OKAY)
            tb_error($sformatf("transfer at the core reset edge answered %0d", resp));
          $display("core reset %0d: %s offered at the reset edge answered %s", round, round == 1 ? "write" : "read",
                   resp == OKAY ? "OKAY" : "SLVERR");
        end
        begin
          do
            tick();
          while (!(s_axi_awvalid || s_axi_arvalid));
          ticks(round);
          $display("core reset %0d: reset edge at cycle %0d, phase %0d, evt_valid %b, gnt_valid %b", round,
                   current_cycle(), model.phase, evt_valid, model.p_gnt_valid);
          rst_n = 0;
        end
      join
      ticks(10 + round);
      rst_n = 1;
      qm_report_all();
      csr_check(STATUS, 32'h1);
      wait_init_done();
      set_config(900 + round, 16'h0010, 0, 0);
      set_control(1, 0);
      qm_ready_mode = 1;
      random_traffic(3000, 0, 63, 10, 0);
    end

    // configuration reset alone, with a transfer offered at the reset edge
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          case (round)
            0: axi_write(LATENESS, 32'd8192, 4'hF, resp);
            1: axi_read(NOW, data, resp);
            default: axi_write(AGG_CFG + 16'(4 * 950), 32'h0000_0040, 4'hF, resp);
          endcase
        end
        begin
          // the reset is first sampled low at the cfg_clk edge where the transfer is offered
          do
            tick();
          while (!(s_axi_awvalid || s_axi_arvalid));
          if (round == 2)
            ticks(2);
          cfg_rst_n = 0;
        end
      join
      $display("configuration reset %0d: transfer offered at the reset edge %s", round,
               resp == 2'd3 ? "dropped with no response" : "answered before the reset");
      ticks(2 * (5 + round));
      cfg_rst_n = 1;
      if (round == 1)
        csr_check(ID_ADDR, 32'h41524C01);
      else
        csr_read_expect(NOW, OKAY);
      set_config(950, 16'h0040, 0, 0);
      random_traffic(2000, 0, 63, 10, 0);
    end

    // a shortest configuration reset over a waiting table write, with a core reset starting near its end
    // The core reset is swept over the last cycles of the configuration logic reset, after its early reset has
    // fallen. An answer stranded there must not reach the bus, and bready is held low so that one would stay in view.
    for (int offset = 2; offset < 10; offset++) begin
      bit answered;
      answered = 0;
      axi_bready_percent = 0;
      fork
        axi_write(AGG_CFG + 16'(4 * 960), 32'h0000_0080, 4'hF, resp);
        begin
          do
            tick();
          while (write_state != 2);
          ticks(2);
          fork
            begin
              cfg_rst_n = 0;
              ticks(4);
              cfg_rst_n = 1;
            end
            begin
              ticks(offset);
              rst_n = 0;
              ticks(4);
              rst_n = 1;
            end
            for (int i = 0; i < 48 && !answered; i++) begin
              tick();
              if (s_axi_bvalid === 1'b1) begin
                tb_error($sformatf("write response after a short configuration reset, core reset %0d cycles later",
                                   offset));
                answered = 1;
              end
            end
          join
        end
      join
      if (resp != ABORTED)
        tb_error($sformatf("table write before the short configuration reset answered %0d", resp));
      axi_bready_percent = 100;
      csr_write(LATENESS, 32'(1000 + offset));
      csr_check(LATENESS, 32'(1000 + offset));
    end

    // both resets together
    rst_n = 0;
    cfg_rst_n = 0;
    ticks(12);
    rst_n = 1;
    ticks(1);
    cfg_rst_n = 1;
    qm_report_all();
    wait_init_done();
    set_control(1, 0);
    random_traffic(2000, 0, 63, 10, 0);

    // a core reset while an INIT command's initialization runs, and a configuration reset during the next one
    csr_write(INIT, 32'h1);
    ticks(random_range(0, 1000, 4000));
    rst_n = 0;
    ticks(9);
    rst_n = 1;
    ticks(random_range(0, 500, 3000));
    cfg_rst_n = 0;
    ticks(10);
    cfg_rst_n = 1;
    csr_check(STATUS, 32'h1);
    qm_report_all();
    wait_init_done();
    configure_all(0, 63, 16, 256);
    set_control(1, 0);
    random_traffic(2000, 0, 63, 10, 0);

    // a full heap, so that the deepest tree level holds entries when INIT clears the tree
    set_control(0, 0);
    for (int a = 0; a < AGGS; a++)
      if (q_count[2 * a] == 0 && q_count[2 * a + 1] == 0)
        qm_arrive(2 * a + random_range(0, 0, 1), 1);
    while (ring_count > 0 || presenting)
      tick();
    ticks(32);
    if (model.set_size != AGGS)
      tb_error($sformatf("before INIT the heap holds %0d aggregates, expected %0d", model.set_size, AGGS));
    set_control(1, 0);
    random_traffic(200, 0, 63, 10, 0);

    // INIT in mid-traffic, then a full heap
    csr_write(INIT, 32'h1);
    wait_init_done();
    set_control(0, 0);
    qm_report_all();
    for (int a = 0; a < AGGS; a++)
      if (q_count[2 * a] == 0 && q_count[2 * a + 1] == 0)
        qm_arrive(2 * a + random_range(0, 0, 1), random_range(0, 1, 2));
    while (ring_count > 0 || presenting)
      tick();
    ticks(32);
    if (model.set_size != AGGS)
      tb_error($sformatf("after INIT the heap holds %0d aggregates, expected %0d", model.set_size, AGGS));
    configure_all(0, 63, 16, 256);
    set_control(1, 0);
    qm_ready_mode = 1;
    drain(100000);
  endtask

  // traffic that finds its members empty: one event and one slot per packet
  task automatic test_empty();
    longint first_push;
    real per_departure;
    cycle_limit = 120000;
    power_on();
    configure_all(0, 255, 1, 4);
    set_control(1, 0);
    qm_answer_empty = 0;
    qm_delay_min = 1;
    qm_delay_max = 2;
    first_push = 0;
    for (longint i = 0; i < 40000; i++) begin
      if (chance(0, 14)) begin
        int m;
        m = random_range(0, 0, 511);
        if (q_count[m] == 0)
          qm_arrive(m, 1);
      end
      if (i == 12000)
        first_push = pushes_seen;
      tick();
    end
    if (pushes_seen < first_push + 2400)
      tb_error("fewer than 2,400 departures in the measuring window");
    per_departure = real'(push_cycles[int'((first_push + 2400) % 65536)] - push_cycles[int'(first_push % 65536)]) /
                    2400.0;
    $display("empty members: %0.2f cycles per departure over 2400 departures", per_departure);
    if (per_departure > 8.0)
      tb_error("departures slower than one per slot");
    drain(100000);
    if (events_sent != packets_arrived || model.grants_pushed != packets_arrived)
      tb_error($sformatf("%0d packets took %0d events and %0d grants", packets_arrived, events_sent,
                         model.grants_pushed));
    if (model.events_discarded != 0)
      tb_error("events were discarded");
    $display("empty members: %0d packets, %0d events, %0d grants", packets_arrived, events_sent, model.grants_pushed);
  endtask

  // departures held to the expected delivery times of the virtual-clock rule
  task automatic test_delivery();
    longint start;
    cycle_limit = 200000;
    power_on();
    qm_delay_min = 1;
    qm_delay_max = 3;

    // one aggregate alone, one 64-byte packet per 43 cycles
    set_config(7, 16'd688, 0, 0);
    set_control(1, 0);
    track_slack = 0;
    track[7] = 1;
    track_increment[7] = 16'd688;
    q_fixed[14] = 64;
    qm_arrive(14, 200);
    wait_until_idle(20000);
    if (track_count[7] != 200)
      tb_error($sformatf("aggregate 7 left %0d of 200 packets", track_count[7]));

    // two aggregates contending for the whole port, 64 bytes per 16 cycles each
    set_config(8, 16'd256, 1, 1);
    set_config(9, 16'd256, 0, 2);
    track_slack = 8 * 1024;
    for (int a = 8; a <= 9; a++) begin
      track[a] = 1;
      track_increment[a] = 16'd256;
      q_fixed[2 * a] = 64;
      q_fixed[2 * a + 1] = 64;
    end
    qm_arrive(16, 150);
    qm_arrive(17, 150);
    qm_arrive(18, 150);
    qm_arrive(19, 150);
    wait_until_idle(40000);
    if (track_count[8] != 300 || track_count[9] != 300)
      tb_error("aggregates 8 and 9 did not leave all their packets");

    // one aggregate at tick shift 2, 43 cycles a packet again
    set_control(1, 2);
    set_config(10, 16'd172, 0, 0);
    track_slack = 3 * 1024;
    track[10] = 1;
    track_increment[10] = 16'd172;
    q_fixed[20] = 64;
    qm_arrive(20, 100);
    wait_until_idle(20000);

    // idle gaps, so each packet starts a new busy period
    set_control(1, 0);
    set_config(11, 16'd1024, 0, 0);
    track_slack = 0;
    track[11] = 1;
    track_increment[11] = 16'd1024;
    for (int i = 0; i < 40; i++) begin
      q_fixed[22] = 14'(random_range(0, 64, 200));
      qm_arrive(22, random_range(0, 1, 3));
      start = current_cycle();
      while (q_count[22] > 0 && current_cycle() - start < 4000)
        tick();
      ticks(random_range(0, 0, 600));
    end
    wait_until_idle(4000);
    $display("delivery: %0d departures checked against their expected delivery times", track_checked);
  endtask

  // The late heap takes both members of aggregates 12 to 79, reported while the shaper is off, so that no event
  // backlog builds and they stay in the heap while their keys fall behind now.
  task automatic late_heap_on();
    set_control(0, 0);
    for (int m = 24; m < 160; m++)
      qm_arrive(m, UNLIMITED);
    while (ring_count > 0 || presenting)
      tick();
    ticks(32);
    set_control(1, 0);
  endtask

  task automatic late_heap_off();
    for (int m = 24; m < 160; m++)
      qm_stop(m);
  endtask

  // Keys wrap past 2^22 with saturated charges and a late heap. The run ends once now is past 3,270,000, where a
  // charge near 2^20 already wraps; now itself wraps only after another 900,000 cycles.
  task automatic test_wrap();
    cycle_limit = 3600000;
    power_on();
    csr_write(LATENESS, 32'd65536);
    for (int a = 0; a < 8; a++)
      set_config(a, 16'hFFFF, 0, 0);
    for (int a = 8; a < 12; a++)
      set_config(a, 16'h0040, 9, 0);
    configure_all(12, 79, 2048, 2048);
    for (int m = 0; m < 16; m++) begin
      q_fixed[m] = 16383;
      qm_arrive(m, UNLIMITED);
    end
    for (int a = 8; a < 12; a++) begin
      q_fixed[2 * a] = 16383;
      q_fixed[2 * a + 1] = 64;
      qm_arrive(2 * a, UNLIMITED);
    end
    for (int m = 24; m < 160; m++)
      q_fixed[m] = 64;
    qm_delay_min = 1;
    qm_delay_max = 4;
    set_control(1, 0);

    // the late heap builds up behind the saturated charges
    late_heap_on();
    ticks(90000);
    csr_read_expect(AGG_TAT, OKAY);
    csr_read_expect(AGG_TAT + 16'd64, OKAY);
    late_heap_off();

    // light load until a charge near 2^20 from the floor wraps past 2^22, then the late heap again, in which four
    // late aggregates turn to the largest charges while the tree root is late
    while (model.now < 64'd3200000) begin
      ticks(5000);
      if (random_range(0, 0, 20) == 0)
        qm_arrive(2 * random_range(0, 8, 11) + 1, 2);
    end
    late_heap_on();
    ticks(60000);
    for (int a = 12; a < 16; a++) begin
      set_config(a, 16'hFFFF, 0, 0);
      q_fixed[2 * a] = 16383;
      q_fixed[2 * a + 1] = 16383;
    end
    ticks(30000);
    for (int a = 0; a < 16; a++) begin
      csr_read_expect(AGG_TAT + 16'(4 * a), OKAY);
      csr_read_expect(AGG_VT_LL + 16'(4 * a), OKAY);
      csr_read_expect(AGG_VT_BE + 16'(4 * a), OKAY);
    end
    $display("wrap: now %0d, %0d saturated charges, %0d keys across 2^22 from now", model.now, model.saturations,
             model.wrapped_keys);
    $display("wrap: largest lateness %0d ticks, %0d charges of 2^19 or more behind a late root", model.max_lateness,
             model.late_root_charges);
    if (model.max_lateness < 50000)
      tb_error("the heap never ran late by most of the lateness allowance");
    if (model.late_root_charges == 0)
      tb_error("no large charge departed while the tree root was late");
    if (model.saturations == 0)
      tb_error("no charge saturated");
    for (int a = 0; a < 8; a++)
      if (push_ll[a] + push_be[a] < 3)
        tb_error($sformatf("aggregate %0d with saturated charges departed only %0d times", a, push_ll[a] + push_be[a]));
    if (model.wrapped_keys == 0)
      tb_error("no key wrapped past 2^22");
    late_heap_off();
    for (int m = 0; m < 32; m++)
      qm_stop(m);
  endtask

  // a stalled grant port: random ready patterns, and gnt_ready low for longer than 2^21 cycles
  task automatic test_stall();
    bit [31:0] now_before, now_after;
    bit [21:0] head_key;
    bit head_found;
    longint start, room, ran;
    cycle_limit = 2300000;
    power_on();
    configure_all(0, 63, 128, 2048);
    set_control(1, 0);
    qm_allow_void = 1;
    qm_delay_min = 1;
    qm_delay_max = 10;
    for (int m = 0; m < 64; m++)
      qm_arrive(m, UNLIMITED);
    qm_ready_mode = 1;
    qm_ready_percent = 30;
    random_traffic(6000, 32, 63, 5, 1);
    qm_ready_mode = 3;
    random_traffic(6000, 32, 63, 5, 1);

    // The long stall: the FIFO fills, and now runs on until the head key lags it by 2^19 ticks, then holds.
    qm_ready_mode = 2;
    ticks(200);
    if (model.fifo_count != 4)
      tb_error("the grant FIFO did not fill");
    csr_check(STATUS, 32'h42);
    random_traffic(2000, 32, 63, 10, 0);
    while (ring_count > 0 || presenting)
      tick();
    ticks(64);

    // With no departure and no event left, the head is the earliest key among the rows in the heap.
    csr_read(NOW, now_before);
    head_found = 0;
    head_key = 0;
    for (int a = 0; a < 64; a++) begin
      bit [31:0] tat;
      csr_read(AGG_TAT + 16'(4 * a), tat);
      if (tat[31] && (!head_found || signed_lag(now_before, tat) > signed_lag(now_before, {10'd0, head_key}))) begin
        head_found = 1;
        head_key = tat[21:0];
      end
    end
    if (!head_found)
      tb_error("no aggregate in the heap during the stall");
    csr_read(NOW, now_before);
    start = current_cycle();
    ticks(2048);
    csr_read(NOW, now_after);
    room = 64'd524288 - wrap_distance(now_before, {10'd0, head_key});
    ran = wrap_distance(now_after, now_before);
    $display("stall: head key %0d, now %0d, %0d ticks before the hold; now ran %0d ticks in %0d cycles", head_key,
             now_before[21:0], room, ran, current_cycle() - start);
    if (ran > room || (ran < room && ran + 32 < current_cycle() - start))
      tb_error($sformatf("now ran %0d ticks in %0d cycles with the head key %0d ticks from the hold", ran,
                         current_cycle() - start, room));
    while (current_cycle() - start < 64'd2097152 + 64'd2000)
      ticks(100000);
    csr_read(NOW, now_before);
    ticks(4096);
    csr_read(NOW, now_after);
    $display("stall: now held at %0d, %0d ticks past the head key, %0d cycles held so far", now_after[21:0],
             wrap_distance(now_after, {10'd0, head_key}), model.held_cycles);
    if (now_after != now_before || wrap_distance(now_after, {10'd0, head_key}) != 64'd524288)
      tb_error($sformatf("now read %0d then %0d in a stall, head key %0d", now_before[21:0], now_after[21:0],
                         head_key));
    qm_ready_mode = 0;
    start = pushes_seen;
    ticks(64);
    if (pushes_seen - start < 4)
      tb_error("departures did not resume after the stall");
    qm_ready_mode = 1;
    qm_ready_percent = 60;
    random_traffic(6000, 32, 63, 5, 0);
    for (int m = 0; m < 128; m++)
      qm_stop(m);
    drain(400000);
  endtask

  // all 1,024 aggregates backlogged: throughput figure and the activity for power
  task automatic test_workload();
    longint first_push, departures;
    real per_departure;
    cycle_limit = 150000;
    power_on();
    configure_all(0, AGGS - 1, 256, 4096);
    qm_delay_min = 1;
    qm_delay_max = 3;
    qm_length_min = 64;
    qm_length_max = 1518;
    set_control(1, 0);
    for (int a = 0; a < AGGS; a++) begin
      qm_arrive(2 * a, UNLIMITED);
      qm_arrive(2 * a + 1, UNLIMITED);
    end
    ticks(20000);
    departures = 4000;
    first_push = pushes_seen;
    while (pushes_seen < first_push + departures)
      tick();
    per_departure = real'(push_cycles[int'((first_push + departures) % 65536)] -
                          push_cycles[int'(first_push % 65536)]) / real'(departures);
    $display("FIGURE cycles_per_departure %0.2f", per_departure);
    if (per_departure > 8.0)
      tb_error("sustained departures slower than one per slot");
    csr_read_expect(GRANTS, OKAY);
    csr_read_expect(EVENTS, OKAY);
    $display("workload: largest heap %0d aggregates", model.max_set_size);
  endtask

  // a random mix of everything, with an INIT and a core reset on the way
  task automatic test_random();
    cycle_limit = 400000;
    power_on();
    configure_all(0, 255, 0, 256);
    qm_allow_void = 1;
    qm_delay_min = 1;
    qm_delay_max = 20;
    qm_length_min = 1;
    qm_length_max = 16383;
    axi_valid_delay = 2;
    axi_bready_percent = 70;
    axi_rready_percent = 70;
    set_control(1, 0);
    for (int round = 0; round < 18; round++) begin
      qm_answer_empty = round % 3 == 1;
      qm_ready_mode = random_range(0, 0, 3);
      qm_ready_percent = random_range(0, 20, 100);
      fork
        random_traffic(4000, 0, 255, random_range(0, 2, 12), random_range(0, 0, 3));
        begin
          for (int i = 0; i < 20; i++) begin
            int a;
            a = random_range(0, 0, 255);
            case (random_range(0, 0, 7))
              0: csr_write(AGG_CFG + 16'(4 * a), legal_config(0, 0, 256));
              1: csr_write_expect(AGG_CFG + 16'(4 * a), {8'd0, 4'd15, 4'd1, 16'h8000}, 4'hF, SLVERR);
              2: csr_read_expect(AGG_TAT + 16'(4 * a), OKAY);
              3: csr_read_expect(AGG_STATE + 16'(4 * a), OKAY);
              4: csr_read_expect(AGG_VT_LL + 16'(4 * a), OKAY);
              5: csr_read_expect(NOW, OKAY);
              6: csr_write(LATENESS, 32'(random_range(0, 0, 65536)));
              default: set_control(random_range(0, 0, 5) != 0, random_range(0, 0, 2));
            endcase
            ticks(random_range(0, 0, 150));
          end
        end
      join
      if (round == 6) begin
        csr_write(INIT, 32'h1);
        wait_init_done();
        qm_report_all();
        configure_all(0, 255, 0, 256);
        set_control(1, 0);
      end
      if (round == 12) begin
        ticks(random_range(0, 0, 7));
        rst_n = 0;
        ticks(8);
        rst_n = 1;
        qm_report_all();
        wait_init_done();
        configure_all(0, 255, 0, 256);
        set_control(1, 0);
      end
    end
    set_control(1, 0);
    axi_bready_percent = 100;
    axi_rready_percent = 100;
    drain(200000);
  endtask

  // ---------------------------------------------------------------- rates under load, idle members and late events

  // All 1,024 aggregates backlogged and due together, with a QM that takes 60 M grants/s (6 ready cycles in
  // every 85) while they ask for 30 M/s. 1,018-byte packets at increment 29,184 charge exactly 29,013 ticks, and
  // now advances one tick a cycle, so an aggregate whose lateness stays within W has its keys exactly 29,013
  // cycles apart and departs at most W after each. Its grant then waits at most QUEUED cycles in the FIFO (four
  // grants at 85/6 cycles each). In a window of N rounds plus W plus QUEUED cycles it takes N or N + 1 grants.
  task automatic test_backpressure();
    localparam int ROUND = 29013;
    localparam int ROUNDS = 8;
    localparam int QUEUED = 64;
    bit [31:0] now_start, now_end;
    longint start, window, spacing_sum, spacing_max, low, high, total;
    int spaced, below, above;
    cycle_limit = 420000;
    power_on();
    for (int a = 0; a < AGGS; a++) begin
      set_config(a, 16'd29184, 0, 0);
      q_fixed[2 * a + 1] = 14'd1018;
    end
    qm_delay_min = 1;
    qm_delay_max = 3;
    for (int a = 0; a < AGGS; a++)
      qm_arrive(2 * a + 1, UNLIMITED);
    while (ring_count > 0 || presenting)
      tick();
    ticks(64);
    csr_check(AGG_TAT, {1'b1, 9'd0, 22'd0});
    csr_check(AGG_TAT + 16'(4 * (AGGS - 1)), {1'b1, 9'd0, 22'd0});

    // The first round loses the lateness past W of the last aggregates in the burst, so counting starts after two.
    qm_ready_mode = 4;
    set_control(1, 0);
    ticks(2 * ROUND);
    csr_read(NOW, now_start);
    start = current_cycle();
    window_on = 1;
    ticks(ROUNDS * ROUND + 8192 + QUEUED);
    window_on = 0;
    window = current_cycle() - start;
    csr_read(NOW, now_end);

    // grants counted at the port
    total = 0;
    below = 0;
    above = 0;
    spaced = 0;
    spacing_sum = 0;
    spacing_max = 0;
    low = ROUNDS;
    high = 0;
    for (int a = 0; a < AGGS; a++) begin
      total += window_count[a];
      if (window_count[a] < low)
        low = window_count[a];
      if (window_count[a] > high)
        high = window_count[a];
      if (window_count[a] < ROUNDS) begin
        below++;
        if (below <= 3)
          tb_error($sformatf("aggregate %0d took %0d grants in %0d rounds of %0d cycles", a, window_count[a], ROUNDS,
                             ROUND));
      end
      if (window_count[a] > ROUNDS + 1) begin
        above++;
        if (above <= 3)
          tb_error($sformatf("aggregate %0d took %0d grants in %0d rounds of %0d cycles", a, window_count[a], ROUNDS,
                             ROUND));
      end
      if (window_count[a] >= 2) begin
        longint spacing;
        spacing = (window_last[a] - window_first[a]) / (window_count[a] - 1);
        spaced++;
        spacing_sum += spacing;
        if (spacing > spacing_max)
          spacing_max = spacing;
      end
    end
    $display("backpressure: %0d grants in %0d cycles, %0d to %0d per aggregate, expected %0d or %0d", total, window,
             low, high, ROUNDS, ROUNDS + 1);
    $display("backpressure: mean spacing %0.0f cycles (largest %0d) against %0d, %0.1f%% of the configured rate",
             spaced > 0 ? real'(spacing_sum) / real'(spaced) : 0.0, spacing_max, ROUND,
             spaced > 0 ? 100.0 * real'(ROUND) * real'(spaced) / real'(spacing_sum) : 0.0);
    $display("backpressure: now advanced %0d ticks in %0d cycles", wrap_distance(now_end, now_start), window);
    if (below + above > 0)
      tb_error($sformatf("%0d aggregates below %0d grants and %0d above %0d", below, ROUNDS, above, ROUNDS + 1));
    // Both reads are served a few cycles after their request, the same way.
    if (wrap_distance(now_end, now_start) < window - 32)
      tb_error($sformatf("now advanced %0d ticks in %0d cycles while the grant FIFO backed up",
                         wrap_distance(now_end, now_start), window));
  endtask

  // Aggregate 500 has one busy member and charges 400 ticks a packet (64 bytes at increment 6,400). Aggregates
  // 0 to 99 charge 4,000 ticks a packet and stay due together, so every 4,000 ticks a burst of 100 departures
  // holds aggregate 500 back by up to 800 cycles. Its lateness stays below W, so it keeps its rate: its k-th
  // departure comes no later than its first plus k x 400 plus its largest lateness.
  // With with_ll set, an LL packet reaches the idle LL member right after each BE grant, ahead of the BE answer.
  // BE is still queued, so that packet's event carries evt_after_grant and the aggregate, alternating LL and
  // BE, is held to the same rate across both members.
  task automatic lateness_run(input string name, input bit with_ll);
    localparam int X = 500;
    localparam int BACKGROUND = 100;
    localparam int CHARGE = 400;
    localparam int DEPARTURES = 200;
    // Up to 100 keys of the burst ahead of it, one slot each, its own slot, three slots for its next-head event to
    // bring it back into the heap and one slot for a key that falls due within a slot.
    localparam int LATEST = 8 * (BACKGROUND + 5);
    longint excess, excess_max, excess_min, be_taken, start, departures, lost;
    int late, ll_arrivals, ll_unflagged;
    bit [31:0] tat, state;
    cycle_limit = 200000;
    power_on();
    for (int a = 0; a < BACKGROUND; a++) begin
      set_config(a, 16'd64000, 0, 0);
      q_fixed[2 * a + 1] = 64;
    end
    set_config(X, 16'd6400, 0, 0);
    q_fixed[2 * X] = 64;
    q_fixed[2 * X + 1] = 64;
    qm_delay_min = with_ll ? 2 : 1;
    qm_delay_max = 3;
    for (int a = 0; a < BACKGROUND; a++)
      qm_arrive(2 * a + 1, UNLIMITED);
    qm_arrive(2 * X + 1, UNLIMITED);
    while (ring_count > 0 || presenting)
      tick();
    ticks(64);

    watch_member = 2 * X + 1;
    watch_both = with_ll;
    watch_count = 0;
    be_taken = taken_of[2 * X + 1];
    ll_arrivals = 0;
    ll_unflagged = 0;
    set_control(1, 0);
    while (watch_count < DEPARTURES + 1 && current_cycle() - cycle_base < cycle_limit - 1000) begin
      tick();
      if (with_ll && taken_of[2 * X + 1] != be_taken) begin
        be_taken = taken_of[2 * X + 1];
        if (!aggregate_held[X])
          ll_unflagged++;
        qm_arrive(2 * X, 1);
        ll_arrivals++;
      end
    end
    if (watch_count < DEPARTURES + 1)
      tb_error($sformatf("aggregate %0d departed %0d times, expected %0d", X, watch_count, DEPARTURES + 1));
    if (with_ll) begin
      $display("%s: %0d LL packets reached the idle LL member, %0d of them without evt_after_grant, LL took %0d grants",
               name, ll_arrivals, ll_unflagged, taken_of[2 * X]);
      if (ll_unflagged != 0)
        tb_error($sformatf("%0d LL packets reported without evt_after_grant while BE was queued", ll_unflagged));
      if (taken_of[2 * X] * 3 < longint'(watch_count))
        tb_error($sformatf("LL took only %0d of %0d departures", taken_of[2 * X], watch_count));
    end

    // grant handshakes at the port, one cycle after each push while gnt_ready stays high
    excess_max = 0;
    excess_min = 0;
    late = 0;
    for (int k = 1; k < watch_count; k++) begin
      excess = watch_cycles[k] - watch_cycles[0] - longint'(k) * CHARGE;
      if (excess > excess_max)
        excess_max = excess;
      if (excess < excess_min)
        excess_min = excess;
      if (excess > LATEST || excess < -LATEST) begin
        late++;
        if (late <= 3)
          tb_error($sformatf("aggregate %0d departure %0d came %0d cycles after its first, %0d more than k x %0d", X,
                             k, watch_cycles[k] - watch_cycles[0], excess, CHARGE));
      end
    end
    $display("%s: %0d departures of aggregate %0d, %0d to %0d cycles from its first plus k x %0d (bound %0d)", name,
             watch_count, X, excess_min, excess_max, CHARGE, LATEST);
    $display("%s: last departure %0d cycles after the first, %0d behind the rate, heads up to %0d ticks late", name,
             watch_cycles[watch_count - 1] - watch_cycles[0], excess, model.max_lateness);
    if (late > 0)
      tb_error($sformatf("%0d departures of aggregate %0d outside %0d cycles of its rate", late, X, LATEST));
    watch_member = -1;
    watch_both = 0;

    // The first key was 0, since now was held at 0, and while no lateness is lost every key is the one before
    // plus one charge. So once the aggregate is idle its TAT reads exactly 400 ticks per departure.
    qm_stop(2 * X + 1);
    start = current_cycle();
    while ((q_count[2 * X] > 0 || q_count[2 * X + 1] > 0) && current_cycle() - start < 20000)
      tick();
    ticks(64);
    csr_read(AGG_TAT + 16'(4 * X), tat);
    csr_read(AGG_STATE + 16'(4 * X), state);
    departures = taken_of[2 * X] + taken_of[2 * X + 1];
    lost = signed_lag(tat, {10'd0, 22'(departures * CHARGE)});
    $display("%s: TAT %0d after %0d departures of %0d ticks, %0d ticks of lateness lost", name, tat[21:0], departures,
             CHARGE, lost);
    if (lost != 0 || state[31])
      tb_error($sformatf("aggregate %0d TAT %0d after %0d departures (in-heap %b), %0d ticks from %0d x %0d", X,
                         tat[21:0], departures, state[31], lost, departures, CHARGE));
  endtask

  task automatic test_lateness();
    lateness_run("lateness", 0);
  endtask

  task automatic test_lateness_ll();
    lateness_run("lateness_ll", 1);
  endtask

  // Aggregate 37 sends only BE, 8,000-byte packets at increment 58,880 (460,000 ticks each), so it waits in the
  // head register ahead of now nearly all the time while its LL member stays idle. The loop's write-back keeps
  // the idle LL VT at the floor, so when now is well past 2^21 ticks beyond LL's first VT, an LL packet still goes
  // first at the aggregate's next departure.
  task automatic test_idle_member();
    localparam int A = 37;
    localparam longint SPAN = 64'd2097152 + 64'd100000;
    bit [31:0] vt_start, vt, now_before, now_after, tat, state;
    longint lag, lag_max, lag_min, waited, reads, ll_before, be_before, distance, step;
    cycle_limit = 2600000;
    power_on();
    set_config(A, 16'd58880, 0, 0);
    q_fixed[2 * A + 1] = 14'd8000;
    q_fixed[2 * A] = 64;
    csr_read(AGG_VT_LL + 16'(4 * A), vt_start);
    set_control(1, 0);
    qm_arrive(2 * A + 1, UNLIMITED);

    // The table window reads the row at phase 4, before the slot's write-back, so LL's VT trails now by W and a
    // slot. With the head invalid the scrubber takes over, within one pass over 1,024 rows.
    lag_max = 0;
    lag_min = 64'd4194304;
    reads = 0;
    distance = 0;
    do begin
      step = SPAN - distance;
      if (step > 131072)
        step = 131072;
      if (step < 1000)
        step = 1000;
      ticks(step);
      csr_read(NOW, now_before);
      csr_read(AGG_VT_LL + 16'(4 * A), vt);
      csr_read(NOW, now_after);
      reads++;
      distance = wrap_distance(now_after, vt_start);
      lag = wrap_distance(now_before, vt);
      if (lag < lag_min)
        lag_min = lag;
      if (wrap_distance(now_after, vt) > lag_max)
        lag_max = wrap_distance(now_after, vt);
      if (wrap_distance(now_after, vt) >= 64'd2097152)
        tb_error($sformatf("LL VT %0d of aggregate %0d is ahead of now %0d", vt[21:0], A, now_after[21:0]));
      else if (lag > 8192 + 8 * 1024 + 16)
        tb_error($sformatf("LL VT %0d of aggregate %0d trails now %0d by %0d ticks, more than the floor allows",
                           vt[21:0], A, now_before[21:0], lag));
    end while (distance < SPAN && current_cycle() - cycle_base < 64'd2400000);
    $display("idle_member: %0d reads of LL VT, %0d to %0d ticks behind now, now %0d ticks past its first VT %0d",
             reads, lag_min, lag_max, distance, vt_start[21:0]);
    if (distance < SPAN)
      tb_error("now did not get far enough past LL's first VT");

    // the LL packet arrives shortly before the aggregate is due again
    csr_read(AGG_TAT + 16'(4 * A), tat);
    csr_read(NOW, now_before);
    if (!tat[31])
      tb_error($sformatf("aggregate %0d is not in the heap", A));
    waited = wrap_distance(tat, now_before);
    if (waited < 64'd2097152 && waited > 2000)
      ticks(waited - 2000);
    ll_before = taken_of[2 * A];
    be_before = taken_of[2 * A + 1];
    qm_arrive(2 * A, 1);
    waited = 0;
    while (taken_of[2 * A] == ll_before && taken_of[2 * A + 1] == be_before && waited < 600000) begin
      ticks(64);
      waited += 64;
    end
    if (taken_of[2 * A + 1] != be_before)
      tb_error($sformatf("aggregate %0d departed BE with LL backlogged and its LL VT at the floor", A));
    else if (taken_of[2 * A] == ll_before)
      tb_error($sformatf("aggregate %0d did not depart after the LL packet arrived", A));
    csr_read(NOW, now_after);
    if (taken_of[2 * A] != ll_before && taken_of[2 * A + 1] == be_before)
      $display("idle_member: LL departed first, within %0d cycles of its arrival, now %0d ticks past its first VT",
               waited, wrap_distance(now_after, vt_start));
    csr_read(AGG_STATE + 16'(4 * A), state);
    if (state[14])
      tb_error("LL still backlogged after its departure");
    qm_stop(2 * A + 1);
  endtask

  // A BE member holds a 64-byte packet and a 9,000-byte one, and its grant waits at the port. The QM drops the
  // first packet and reports the second, then takes the grant. As written the event's handshake comes while the
  // grant waits. In the variant two other events fill the buffer, so the event is offered before the grant's
  // handshake (or in its cycle, the first cycle of the stale window) and taken after it.
  // Either way the event is stale and DISCARDS counts it. The grant was charged for the dropped packet, so it is
  // void at the QM, which sends nothing and reports the second packet again. That report brings the member back,
  // and the second packet leaves on a grant charged for 9,000 bytes, which moves the TAT by exactly 281,250
  // ticks.
  task automatic stale_case(input int m, input int variant);
    int a;
    bit [31:0] discards_before, discards_after, tat_granted, tat, state;
    longint taken_before, voids_before, sent_before, charged_before, start;
    string label;
    a = m / 2;
    qm_ready_mode = 2;
    q_fixed[m] = 64;
    qm_arrive(m, 2);
    start = current_cycle();
    while (!(gnt_valid === 1'b1 && gnt_member == 11'(m)) && current_cycle() - start < 2000)
      tick();
    if (gnt_valid !== 1'b1 || gnt_member != 11'(m)) begin
      tb_error($sformatf("member %0d was not granted", m));
      return;
    end
    taken_before = taken_of[m];
    voids_before = void_grants;
    sent_before = sent_bytes[a];
    charged_before = charged_bytes[a];
    csr_read(DISCARDS, discards_before);
    csr_read(AGG_TAT + 16'(4 * a), tat_granted);
    q_fixed[m] = 14'd9000;

    // start at phase 0 with the buffer empty, so that the events are offered from phase 1
    while (model.phase != 0 || ring_count > 0 || presenting || evt_ready !== 1'b1)
      tick();
    if (variant) begin
      qm_arrive(m + 20, 1);
      qm_arrive(m + 40, 1);
    end
    qm_drop(m);
    tick();
    if (variant == 0) begin
      if (!(evt_valid && evt_member == 11'(m) && evt_ready === 1'b1))
        tb_error("the drop's event was not taken at its first offer");
      qm_ready_mode = 0;
      tick();
    end else begin
      tick();
      if (variant == 2)
        qm_ready_mode = 0;
      tick();
      if (!(evt_valid && evt_member == 11'(m) && evt_ready !== 1'b1))
        tb_error("the drop's event did not wait behind a full buffer");
      if (variant == 1) begin
        qm_ready_mode = 0;
        tick();
      end
    end
    qm_ready_mode = 2;
    if (taken_of[m] != taken_before + 1)
      tb_error($sformatf("the grant of member %0d was not taken", m));
    if (void_grants != voids_before + 1 || sent_bytes[a] != sent_before)
      tb_error($sformatf("the grant of member %0d, charged for the dropped packet, was not void", m));
    if (variant != 0 && !(presenting && ring_member[ring_head] == 11'(m)))
      tb_error("the drop's event was taken before the grant");

    // the second packet goes on the grant that follows its new report
    qm_ready_mode = 0;
    start = current_cycle();
    while (taken_of[m] < taken_before + 2 && current_cycle() - start < 8000)
      tick();
    ticks(200);
    csr_read(DISCARDS, discards_after);
    csr_read(AGG_TAT + 16'(4 * a), tat);
    csr_read(AGG_STATE + 16'(4 * a), state);
    case (variant)
      0: label = "as written";
      1: label = "variant";
      default: label = "variant, grant in the first offer";
    endcase
    $display("stale_event %s: member %0d granted %0d more times, %0d bytes sent on %0d charged, TAT %0d after %0d",
             label, m,
             taken_of[m] - taken_before - 1, sent_bytes[a] - sent_before, charged_bytes[a] - charged_before + 64,
             tat[21:0], tat_granted[21:0]);
    $display("stale_event: DISCARDS %0d to %0d, row BE backlogged %b in-heap %b", discards_before, discards_after,
             state[30], state[31]);
    if (taken_of[m] != taken_before + 2 || sent_bytes[a] != sent_before + 9000)
      tb_error($sformatf("member %0d took %0d grants and sent %0d bytes after the void grant, expected one of 9000",
                         m, taken_of[m] - taken_before - 1, sent_bytes[a] - sent_before));
    if (state[30] || state[31])
      tb_error($sformatf("member %0d reads backlogged %b, in-heap %b, after its last packet", m, state[30], state[31]));
    if (wrap_distance(tat, tat_granted) != 281250)
      tb_error($sformatf("aggregate %0d TAT went from %0d to %0d, expected one charge of 9,000 bytes", a,
                         tat_granted[21:0], tat[21:0]));
    if (discards_after != discards_before + 1)
      tb_error($sformatf("DISCARDS went from %0d to %0d, expected one more", discards_before, discards_after));
    wait_until_idle(4000);
  endtask

  task automatic test_stale_event();
    cycle_limit = 60000;
    power_on();
    // 64 bytes charge 2,000 ticks, 9,000 bytes 281,250
    for (int a = 60; a < 90; a++)
      set_config(a, 16'd32000, 0, 0);
    qm_allow_void = 1;
    qm_delay_min = 1;
    qm_delay_max = 2;
    set_control(1, 0);
    stale_case(121, 0);
    stale_case(123, 1);
    stale_case(125, 2);
    if (void_grants != 3)
      tb_error($sformatf("%0d void grants, expected one for each case", void_grants));
  endtask

  // ---------------------------------------------------------------- TAT fraction, void grants, merge keys, bound

  // One aggregate with a deep BE queue of 64-byte packets and a QM that answers every grant at once, counted over
  // exactly 10,000 ticks (10,000 x 2^TICK_SHIFT cycles with the shaper running). Both settings charge an exact
  // multiple of 1/128 tick, so the TAT fraction keeps the whole charge and the count can differ from
  // 10,000 x 1,024 / (64 x increment) only by the packets in flight at either end of the window, well under one
  // packet time each. The check allows one packet and 0.5% of the count. Without the fraction the charge is
  // truncated to whole ticks, 0 instead of 0.6875 and 5 instead of 5.4375.
  task automatic fraction_rate(input int a, input int shift, input bit [15:0] increment);
    longint window, end_cycle, taken_before, grants;
    real expected, tolerance;
    bit [31:0] now_start, now_end, tat;
    set_config(a, increment, 0, 0);
    q_fixed[2 * a + 1] = 64;
    set_control(1, shift);
    qm_arrive(2 * a + 1, UNLIMITED);
    ticks(longint'(64) << shift);

    window = longint'(10000) << shift;
    end_cycle = current_cycle() + window;
    taken_before = taken_of[2 * a + 1];
    csr_read(NOW, now_start);
    ticks(window / 2);
    csr_read(AGG_TAT + 16'(4 * a), tat);
    ticks(end_cycle - current_cycle());
    while (current_cycle() < end_cycle)
      tick();
    grants = taken_of[2 * a + 1] - taken_before;
    csr_read(NOW, now_end);

    expected = 10000.0 * 1024.0 / (64.0 * real'(increment));
    tolerance = expected * 0.005 + 1.0;
    $display("tick_fraction: TICK_SHIFT %0d, increment %0d: %0d grants in %0d ticks, expected %0.1f +- %0.1f", shift,
             increment, grants, wrap_distance(now_end, now_start), expected, tolerance);
    $display("tick_fraction: TAT read %0d + %0d/128 in the window", tat[21:0], tat[28:22]);
    if (wrap_distance(now_end, now_start) < 9999 || wrap_distance(now_end, now_start) > 10001)
      tb_error($sformatf("now advanced %0d ticks in the window of 10,000", wrap_distance(now_end, now_start)));
    if (real'(grants) < expected - tolerance || real'(grants) > expected + tolerance)
      tb_error($sformatf("%0d grants in 10,000 ticks at increment %0d and TICK_SHIFT %0d, expected %0.1f", grants,
                         increment, shift, expected));
    qm_stop(2 * a + 1);
    drain(longint'(4096) << shift);
  endtask

  task automatic test_tick_fraction();
    cycle_limit = 1600000;
    power_on();
    qm_delay_min = 1;
    qm_delay_max = 1;
    fraction_rate(5, 7, 16'd11);
    fraction_rate(6, 4, 16'd87);
  endtask

  // The example of the interface specification, and a drop to empty while the grant waits. A void grant sends
  // nothing and is answered with a report of the member's current head, so the aggregate stays charged once for
  // the dropped packet.
  task automatic test_void_grant();
    localparam int M = 123;
    localparam int A = M / 2;
    bit [31:0] discards_before, discards_after, tat_granted, tat, state;
    longint taken_before, voids_before, start, over;
    cycle_limit = 60000;
    power_on();
    for (int a = 60; a < 64; a++)
      set_config(a, 16'd32000, 0, 0);
    qm_allow_void = 1;
    qm_delay_min = 1;
    qm_delay_max = 2;
    set_control(1, 0);

    // P1 of 64 bytes dropped while its grant waits, P2 of 9,000 bytes charged and sent on the next grant
    stale_case(121, 0);
    over = charged_bytes[60] - sent_bytes[60];
    $display("void_grant: aggregate 60 charged for %0d bytes and sent %0d, overcharge %0d bytes or %0d ticks",
             charged_bytes[60], sent_bytes[60], over, over * 32000 / 1024);
    if (over != 64)
      tb_error($sformatf("aggregate 60 overcharged by %0d bytes, expected the 64 of the dropped packet", over));

    // the only packet dropped while its grant waits
    qm_ready_mode = 2;
    q_fixed[M] = 64;
    qm_arrive(M, 1);
    start = current_cycle();
    while (!(gnt_valid === 1'b1 && gnt_member == 11'(M)) && current_cycle() - start < 2000)
      tick();
    taken_before = taken_of[M];
    voids_before = void_grants;
    csr_read(DISCARDS, discards_before);
    csr_read(AGG_TAT + 16'(4 * A), tat_granted);
    while (model.phase != 0 || ring_count > 0 || presenting || evt_ready !== 1'b1)
      tick();
    qm_drop(M);
    tick();
    qm_ready_mode = 0;
    tick();
    if (taken_of[M] != taken_before + 1 || void_grants != voids_before + 1)
      tb_error($sformatf("the grant of member %0d was not taken as void", M));
    ticks(2400);
    csr_read(DISCARDS, discards_after);
    csr_read(AGG_TAT + 16'(4 * A), tat);
    csr_read(AGG_STATE + 16'(4 * A), state);
    over = charged_bytes[A] - sent_bytes[A];
    $display("void_grant: member %0d emptied by a drop, %0d more grants, %0d bytes sent, overcharge %0d bytes",
             M, taken_of[M] - taken_before - 1, sent_bytes[A], over);
    $display("void_grant: TAT %0d after %0d, DISCARDS %0d to %0d, BE backlogged %b in-heap %b", tat[21:0],
             tat_granted[21:0], discards_before, discards_after, state[30], state[31]);
    if (taken_of[M] != taken_before + 1 || sent_bytes[A] != 0)
      tb_error($sformatf("member %0d was granted or sent a packet after it emptied", M));
    if (ring_count != 0 || presenting)
      tb_error("the report after the void grant was not taken");
    if (state[30] || state[31] || tat[21:0] != tat_granted[21:0])
      tb_error($sformatf("aggregate %0d changed after the void grant: TAT %0d to %0d, backlogged %b, in-heap %b", A,
                         tat_granted[21:0], tat[21:0], state[30], state[31]));
    if (discards_after != discards_before + 1)
      tb_error($sformatf("DISCARDS went from %0d to %0d, expected one more", discards_before, discards_after));
    if (over != 64)
      tb_error($sformatf("aggregate %0d overcharged by %0d bytes, expected 64", A, over));
    if (length_errors != 0)
      tb_error($sformatf("%0d packets sent on grants charged for another length", length_errors));
    $display("void_grant: %0d packets sent, each on a grant charged for its own length, %0d void grants",
             grants_taken - void_grants, void_grants);
  endtask

  // An event merged into the head's removal slot. Aggregate H (base + 1) departs its LL packet and stays for its
  // BE packet; three others fill the grant FIFO behind H's grant and G (base + 5) waits as the head while the QM
  // holds its grants and now runs 20,000 ticks past both keys. H's BE packet is dropped and its LL grant taken,
  // so G departs and H becomes the head with nothing backlogged. In that slot an LL packet reaches H. With
  // after_packet clear the drop comes before the grant's handshake, so H has been empty since the handshake, the
  // event carries evt_after_grant 0 and the key must become now_s. With after_packet set the drop follows the
  // handshake, the event carries 1 and the key must become floor_s. Either way the old key K is far behind.
  task automatic merge_case(input int base, input bit after_packet);
    int h, g;
    bit [31:0] tat;
    bit [21:0] now_post, expected;
    bit [21:0] key_before;
    bit flag;
    string base_name;
    longint start, merges_before, distance;
    h = base + 1;
    g = base + 5;
    set_config(h, 16'd6400, 0, 0);
    for (int a = base + 2; a <= g; a++) begin
      set_config(a, 16'd256, 0, 0);
      q_fixed[2 * a] = 64;
    end
    q_fixed[2 * h] = 64;
    q_fixed[2 * h + 1] = 64;
    qm_ready_mode = 2;
    qm_arrive(2 * h, 1);
    qm_arrive(2 * h + 1, 1);
    for (int a = base + 2; a <= g; a++)
      qm_arrive(2 * a, 1);
    while (ring_count > 0 || presenting)
      tick();
    ticks(64);
    if (model.fifo_count != 4 || model.p_gnt_member != 11'(2 * h) || !model.head_valid ||
        model.head_aggregate != g || !model.in_set[h]) begin
      tb_error($sformatf("merge_key: FIFO %0d, port %0d, head %0d, expected G %0d at the head and H's LL grant first",
                         model.fifo_count, model.p_gnt_member, model.head_aggregate, g));
      return;
    end
    ticks(20000);
    if (!after_packet) begin
      qm_drop(2 * h + 1);
      ticks(40);
    end

    // H's LL grant alone, taken in phase 2, so that a drop after it is handled in the next slot
    while (model.phase != 1)
      tick();
    qm_ready_mode = 0;
    tick();
    qm_ready_mode = 2;
    if (taken_of[2 * h] != 1)
      tb_error($sformatf("the LL grant of aggregate %0d was not taken", h));
    if (after_packet)
      qm_drop(2 * h + 1);

    // the LL packet arrives in the slot that departs G, so its event is handled in H's first slot as the head
    start = current_cycle();
    while (!(model.phase == 1 && model.loop_active && model.loop_depart && model.loop_aggregate == g) &&
           current_cycle() - start < 64)
      tick();
    if (current_cycle() - start >= 64) begin
      tb_error($sformatf("aggregate %0d did not depart after the LL grant of %0d", g, h));
      return;
    end
    flag = aggregate_held[h];
    key_before = model.set_key[h];
    now_post = model.now;
    merges_before = model.removal_merges;
    qm_arrive(2 * h, 1);
    ticks(24);
    csr_read(AGG_TAT + 16'(4 * h), tat);

    // now_s of the merge slot is now_post + 7, and W is 8,192
    if (after_packet) begin
      expected = now_post - 22'd8192;
      base_name = "floor_s";
    end else begin
      expected = now_post;
      base_name = "now_s";
    end
    distance = wrap_distance(tat, {10'd0, expected});
    $display("merge_key: evt_after_grant %b in the removal slot of aggregate %0d: TAT %0d, %s %0d, old key %0d",
             flag, h, tat[21:0], base_name, 22'(expected + 22'd7), key_before);
    if (flag != after_packet)
      tb_error($sformatf("the LL packet of aggregate %0d was reported with evt_after_grant %b", h, flag));
    if (model.removal_merges != merges_before + 1)
      tb_error("the LL event did not land in the removal slot");
    if (!tat[31] || distance > 16)
      tb_error($sformatf("aggregate %0d keyed %0d after the merge, expected %s (%0d) of its slot", h, tat[21:0],
                         base_name, 22'(expected + 22'd7)));
    qm_ready_mode = 0;
    wait_until_idle(4000);
  endtask

  // The same rule in a slot that departs the head's last packet. H (base + 1) waits as the head with its LL
  // packet behind four queued grants until it lags by 20,000 ticks, so its charge of 400 from the floor still
  // leaves the new key K behind now. One grant is taken and a BE packet reaches H in the slot that departs LL.
  // The QM rule would mark that event with evt_after_grant, since H holds its LL packet, so the flag is forced
  // to 0 here to reach the branch in which the key after a departure gives way to now_s.
  task automatic merge_departing(input int base);
    int h;
    bit [31:0] tat;
    bit [21:0] now_post, key_before;
    longint start, merges_before, distance;
    h = base + 1;
    set_config(h, 16'd6400, 0, 0);
    q_fixed[2 * h] = 64;
    q_fixed[2 * h + 1] = 64;
    qm_ready_mode = 2;
    for (int a = base + 2; a <= base + 5; a++) begin
      set_config(a, 16'd256, 0, 0);
      q_fixed[2 * a] = 64;
      qm_arrive(2 * a, 1);
    end
    while (ring_count > 0 || presenting)
      tick();
    ticks(48);
    qm_arrive(2 * h, 1);
    ticks(48);
    if (model.fifo_count != 4 || !model.head_valid || model.head_aggregate != h) begin
      tb_error($sformatf("merge_key: FIFO %0d, head %0d, expected aggregate %0d waiting behind a full FIFO",
                         model.fifo_count, model.head_aggregate, h));
      return;
    end
    ticks(20000);

    while (model.phase != 1)
      tick();
    qm_ready_mode = 0;
    tick();
    qm_ready_mode = 2;
    key_before = model.set_key[h];
    now_post = model.now;
    merges_before = model.removal_merges;
    aggregate_held[h] = 0;
    qm_arrive(2 * h + 1, 1);
    ticks(24);
    if (taken_of[2 * h] != 0 || model.fifo_count != 4)
      tb_error($sformatf("aggregate %0d did not depart LL into the freed FIFO entry", h));
    csr_read(AGG_TAT + 16'(4 * h), tat);

    // now_s of the departing slot is now_post + 6
    distance = wrap_distance(tat, {10'd0, now_post});
    $display("merge_key: evt_after_grant 0 merged into the departing removal slot of aggregate %0d: TAT %0d, now_s %0d",
             h, tat[21:0], 22'(now_post + 22'd6));
    $display("merge_key: key %0d before the charge of 400", key_before);
    if (model.removal_merges != merges_before + 1)
      tb_error("the BE event did not land in the departing removal slot");
    if (!tat[31] || distance > 16)
      tb_error($sformatf("aggregate %0d keyed %0d after the departure and merge, expected now_s (%0d)", h, tat[21:0],
                         22'(now_post + 22'd6)));
    qm_ready_mode = 0;
    wait_until_idle(4000);
  endtask

  task automatic test_merge_key();
    cycle_limit = 100000;
    power_on();
    qm_delay_min = 1;
    qm_delay_max = 1;
    set_control(1, 0);
    merge_case(300, 0);
    merge_case(310, 1);
    merge_departing(320);
    $display("merge_key: %0d events merged into a removal slot, %0d of them raised the key", model.removal_merges,
             model.removal_merges_raised);
  endtask

  // Slow aggregates 0 to slow - 1 (1,500 bytes at increment 65,535) and one fast aggregate numbered slow (64 bytes
  // at increment 696) reported while now is held, so every key is the same K. Once the shaper runs they leave in
  // aggregate order, one a slot, and with the QM taking every grant at once none may depart later than
  // 7 + 1,023 x 8 = 8,191 cycles after now reached K. A departure is timed by the phase 0 of its slot, 6 cycles
  // before its push.
  task automatic delivery_burst(input int slow);
    localparam longint BOUND = 8191;
    longint first, enabled, delay, delay_max, fast_delay, fast_index, start;
    int order_errors, late, fifo_max;
    bit [31:0] now_held;
    set_control(0, 0);
    for (int a = 0; a < slow; a++) begin
      set_config(a, 16'hFFFF, 0, 0);
      q_fixed[2 * a + 1] = 14'd1500;
    end
    set_config(slow, 16'd696, 0, 0);
    q_fixed[2 * slow + 1] = 64;
    for (int a = 0; a <= slow; a++)
      qm_arrive(2 * a + 1, 1);
    while (ring_count > 0 || presenting)
      tick();
    ticks(32);
    csr_read(NOW, now_held);
    if (model.set_size != slow + 1)
      tb_error($sformatf("the heap holds %0d aggregates, expected %0d", model.set_size, slow + 1));
    csr_check(AGG_TAT, {1'b1, 9'd0, now_held[21:0]});
    csr_check(AGG_TAT + 16'(4 * slow), {1'b1, 9'd0, now_held[21:0]});

    first = pushes_seen;
    enabled = 0;
    fork
      set_control(1, 0);
      begin
        while (!model.enable)
          tick();
        enabled = current_cycle();
      end
    join
    fifo_max = 0;
    start = current_cycle();
    while (pushes_seen < first + slow + 1 && current_cycle() - start < 2 * BOUND) begin
      tick();
      if (model.fifo_count > fifo_max)
        fifo_max = model.fifo_count;
    end
    if (pushes_seen < first + slow + 1)
      tb_error($sformatf("only %0d of %0d aggregates departed", pushes_seen - first, slow + 1));

    delay_max = 0;
    fast_delay = -1;
    fast_index = -1;
    order_errors = 0;
    late = 0;
    for (longint n = 0; n < pushes_seen - first; n++) begin
      int index;
      index = int'((first + n + 1) % 65536);
      delay = push_cycles[index] - 6 - enabled;
      if (delay > delay_max)
        delay_max = delay;
      if (push_members[index][10:1] == 10'(slow)) begin
        fast_delay = delay;
        fast_index = n;
      end
      if (longint'(push_members[index][10:1]) != n) begin
        order_errors++;
        if (order_errors <= 3)
          tb_error($sformatf("departure %0d of the burst was aggregate %0d", n, push_members[index][10:1]));
      end
      if (delay > BOUND) begin
        late++;
        if (late <= 3)
          tb_error($sformatf("aggregate %0d departed %0d cycles after now reached its key", push_members[index][10:1],
                             delay));
      end
    end
    $display("delivery_bound: %0d slow aggregates and aggregate %0d, all keyed %0d", slow, slow, now_held[21:0]);
    $display("delivery_bound: aggregate %0d left in slot %0d after the enable, %0d cycles after now reached its key",
             slow, fast_index, fast_delay);
    $display("delivery_bound: latest departure %0d cycles (bound %0d), grant FIFO at most %0d", delay_max, BOUND,
             fifo_max);
    if (fifo_max >= 4)
      tb_error("the grant FIFO filled, so the QM did not keep pace");
    if (late > 0)
      tb_error($sformatf("%0d departures later than %0d cycles", late, BOUND));
    wait_until_idle(4000);
  endtask

  task automatic test_delivery_bound();
    cycle_limit = 200000;
    power_on();
    qm_delay_min = 1;
    qm_delay_max = 1;
    delivery_burst(64);

    // A core reset brings now back to 0 and keeps the configuration, so every key is K again.
    rst_n = 0;
    ticks(10);
    rst_n = 1;
    wait_init_done();
    delivery_burst(AGGS - 1);
  endtask

  // ---------------------------------------------------------------- member share

  // Aggregate a with both members deep and a QM that answers every grant at once, counted over exactly 10,000
  // ticks from a reset of its own, which sets now and both VTs to 0. An LL VT left behind now would hold a credit
  // of up to W ticks for the whole window, so the window opens only with the LL VT within one aggregate charge
  // (the wait for the next departure) of now. The BE shift equals LL's, so the configuration splits the aggregate
  // evenly and the BE VT takes a fractional charge too. It does not move the counts, as only the LL VT steers the
  // member choice.
  task automatic share_run(input string label, input int a, input int shift, input bit [15:0] increment,
                           input bit [13:0] ll_length, input bit [13:0] be_length, output longint ll_count,
                           output longint be_count, output longint ll_bytes, output longint be_bytes);
    longint window, end_cycle, ll_before, be_before, ll_bytes_before, be_bytes_before, lag_ll, lag_be, longest;
    bit [31:0] now_before, vt_ll, vt_be, now_start, now_end;
    power_on();
    qm_delay_min = 1;
    qm_delay_max = 1;
    qm_length_min = 64;
    qm_length_max = 1518;
    set_config(a, increment, 1, 1);
    q_fixed[2 * a] = ll_length;
    q_fixed[2 * a + 1] = be_length;
    set_control(1, shift);
    qm_arrive(2 * a, UNLIMITED);
    qm_arrive(2 * a + 1, UNLIMITED);
    ticks(longint'(64) << shift);

    // VT lags at the window start
    csr_read(NOW, now_before);
    csr_read(AGG_VT_LL + 16'(4 * a), vt_ll);
    csr_read(AGG_VT_BE + 16'(4 * a), vt_be);
    lag_ll = signed_lag(now_before, vt_ll);
    lag_be = signed_lag(now_before, vt_be);
    $display("member_share %s: window opens at now %0d, LL VT %0d (lag %0d ticks), BE VT %0d (lag %0d ticks)", label,
             now_before[21:0], vt_ll[21:0], lag_ll, vt_be[21:0], lag_be);
    longest = ll_length == 0 ? qm_length_max : ll_length;
    if (be_length > longest)
      longest = be_length;
    if (lag_ll > ((longest * longint'(increment)) >> 10) + 2)
      tb_error($sformatf("LL VT of aggregate %0d lags now by %0d ticks when the window opens", a, lag_ll));

    window = longint'(10000) << shift;
    end_cycle = current_cycle() + window;
    ll_before = taken_of[2 * a];
    be_before = taken_of[2 * a + 1];
    ll_bytes_before = member_bytes[2 * a];
    be_bytes_before = member_bytes[2 * a + 1];
    csr_read(NOW, now_start);
    ticks(end_cycle - current_cycle());
    while (current_cycle() < end_cycle)
      tick();
    ll_count = taken_of[2 * a] - ll_before;
    be_count = taken_of[2 * a + 1] - be_before;
    ll_bytes = member_bytes[2 * a] - ll_bytes_before;
    be_bytes = member_bytes[2 * a + 1] - be_bytes_before;
    csr_read(NOW, now_end);
    if (wrap_distance(now_end, now_start) < 9999 || wrap_distance(now_end, now_start) > 10001)
      tb_error($sformatf("now advanced %0d ticks in the window of 10,000", wrap_distance(now_end, now_start)));

    qm_stop(2 * a);
    qm_stop(2 * a + 1);
    drain(longint'(4096) << shift);
  endtask

  task automatic share_bound(input string name, input longint value, input real expected, input real percent);
    $display("FIGURE %s %0d", name, value);
    if (real'(value) < expected * (1.0 - percent / 100.0) || real'(value) > expected * (1.0 + percent / 100.0))
      tb_error($sformatf("%s %0d, expected %0.1f within %0.0f%%", name, value, expected, percent));
  endtask

  // 64-byte packets in both members
  task automatic share_departures(input string label, input int a, input int shift, input bit [15:0] increment);
    longint ll, be, ll_bytes, be_bytes;
    real rate;
    share_run(label, a, shift, increment, 64, 64, ll, be, ll_bytes, be_bytes);
    rate = 10000.0 * 1024.0 / (64.0 * real'(increment));
    $display("member_share %s: TICK_SHIFT %0d, increment %0d: LL %0d and BE %0d of %0d departures (%0.1f of %0.1f)",
             label, shift, increment, ll, be, ll + be, rate / 2.0, rate);
    share_bound($sformatf("share_%s_ll_departures", label), ll, rate / 2.0, 2.0);
    share_bound($sformatf("share_%s_departures", label), ll + be, rate, 1.0);
  endtask

  task automatic test_member_share();
    longint ll, be, ll_bytes, be_bytes;
    cycle_limit = 3200000;
    share_departures("a", 40, 7, 16'd11);
    share_departures("b", 41, 4, 16'd87);

    // LL lengths drawn from 64 to 1,518 bytes, BE 1,500
    share_run("c", 42, 7, 16'd11, 0, 1500, ll, be, ll_bytes, be_bytes);
    $display("member_share c: TICK_SHIFT 7, increment 11: LL %0d bytes in %0d packets, BE %0d bytes in %0d, LL %0.2f%%",
             ll_bytes, ll, be_bytes, be, 100.0 * real'(ll_bytes) / real'(ll_bytes + be_bytes));
    $display("FIGURE share_c_bytes %0d", ll_bytes + be_bytes);
    share_bound("share_c_ll_bytes", ll_bytes, real'(ll_bytes + be_bytes) / 2.0, 2.0);
  endtask

  // ---------------------------------------------------------------- VT carry at the limit

  // now at phase 0 of a later slot, while the shaper runs
  function automatic bit [21:0] now_at_slot(input longint target);
    bit [21:0] value;
    bit [6:0] count, mask;
    value = model.now;
    count = model.prescaler;
    mask = 7'((8'd1 << model.tick_shift) - 8'd1);
    for (longint i = 0; i < (target - model.slot) * 8 - model.phase; i++) begin
      if ((count & mask) == mask)
        value++;
      count++;
    end
    return value;
  endfunction

  // the first slot from earliest on whose dither bits read 1,023 (carry_wanted) or anything else
  function automatic longint dither_slot(input longint earliest, input bit carry_wanted);
    bit [16:0] state;
    longint s;
    state = model.dither;
    s = model.slot;
    while (s < earliest || (state[9:0] == 10'd1023) != carry_wanted) begin
      state = model.dither_next(state);
      s++;
    end
    return s;
  endfunction

  // One LL departure of 16,383 bytes at increment 65,535 and shift 0, whose product leaves 1 below the integer
  // charge of 1,048,496 ticks, so only a slot whose dither bits read 1,023 carries. A first LL packet at
  // increment 1 and shift 10 charges its VT exactly its length in ticks and its TAT next to nothing, and its
  // length is set so that the VT lies lead ticks ahead of now_s of the chosen slot. The second packet is then
  // reported so that the aggregate departs in that slot with BE idle.
  task automatic carry_case(input int a, input int lead, input bit carry_wanted);
    longint target, first_slot, length;
    bit [21:0] now_target, expected;
    bit [31:0] vt_start, vt, now_value;
    int reach;
    set_config(a, 16'd1, 10, 0);
    csr_read(AGG_VT_LL + 16'(4 * a), vt_start);
    csr_read(NOW, now_value);
    if (wrap_distance(now_value, vt_start) > 60000)
      tb_error($sformatf("LL VT %0d of aggregate %0d is behind the floor", vt_start[21:0], a));
    target = dither_slot(model.slot + 64, carry_wanted);
    now_target = now_at_slot(target);
    length = wrap_distance({10'd0, now_target + 22'(lead)}, vt_start);
    if (length < 64 || length > 16383) begin
      tb_error($sformatf("slot %0d needs a first packet of %0d bytes", target, length));
      return;
    end

    // first packet: VT to now_s of the target slot plus lead
    q_fixed[2 * a] = 14'(length);
    qm_arrive(2 * a, 1);
    wait_push_of(2 * a, 400);
    first_slot = model.slot;
    set_config(a, 16'hFFFF, 0, 0);
    csr_read(AGG_VT_LL + 16'(4 * a), vt);
    if (vt[21:0] != vt_start[21:0] + 22'(length))
      tb_error($sformatf("LL VT %0d after a first charge of %0d from %0d", vt[21:0], length, vt_start[21:0]));

    // second packet, reported so that it departs in the target slot
    if (model.slot > target - 2) begin
      tb_error($sformatf("slot %0d passed before the second packet", target));
      return;
    end
    while (!(model.slot == target - 2 && model.phase == 1))
      tick();
    q_fixed[2 * a] = 14'd16383;
    qm_arrive(2 * a, 1);
    wait_push_of(2 * a, 40);
    if (model.slot != target || model.now_s != now_target || model.loop_carry != carry_wanted)
      tb_error($sformatf("departure in slot %0d at now_s %0d with carry %b, expected slot %0d at %0d with carry %b",
                         model.slot, model.now_s, model.loop_carry, target, now_target, carry_wanted));
    ticks(16);
    csr_read(AGG_VT_LL + 16'(4 * a), vt);
    reach = lead + 1048496 + int'(carry_wanted);
    expected = now_target + 22'(reach > 1048575 ? 1048575 : reach);
    $display("charge_carry: aggregate %0d, LL VT %0d ticks ahead of now_s %0d in slot %0d (first charge %0d in slot %0d)",
             a, lead, now_target, target, length, first_slot);
    $display("charge_carry: dither bits %0d, carry %b: LL VT now_s + %0d, expected now_s + %0d%s", model.loop_dither,
             model.loop_carry, wrap_distance(vt, {10'd0, now_target}), reach > 1048575 ? 1048575 : reach,
             reach > 1048575 ? " (limit)" : "");
    if (vt[21:0] != expected)
      tb_error($sformatf("aggregate %0d LL VT %0d after the charge, expected %0d", a, vt[21:0], expected));
  endtask

  task automatic test_charge_carry();
    cycle_limit = 200000;
    power_on();
    csr_write(LATENESS, 32'd65536);
    qm_delay_min = 1;
    qm_delay_max = 1;
    set_control(1, 3);

    // lead + charge = 2^20 - 1, and the carry must reach the limit test
    carry_case(50, 79, 1);
    // one tick less, where the carry must reach the sum, with and without it
    carry_case(51, 78, 1);
    carry_case(52, 78, 0);
    $display("charge_carry: %0d of %0d VT charges carried", model.vt_carries, model.vt_charges);
  endtask
