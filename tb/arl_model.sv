// Slot-accurate reference model of the ARL, stepped at every falling clk edge from the port activity
`timescale 1ns/1ps

module arl_model (
  input logic        clk,
  input logic        cfg_clk,
  input logic        rst_n,
  input logic        cfg_rst_n,
  input logic        evt_valid,
  input logic        evt_ready,
  input logic [10:0] evt_member,
  input logic [13:0] evt_length,
  input logic        evt_after_grant,
  input logic        gnt_valid,
  input logic        gnt_ready,
  input logic [10:0] gnt_member,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [15:0] s_axi_awaddr,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [15:0] s_axi_araddr,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp
);

  localparam int AGGS = 1024;
  localparam int TXNS = 16;
  localparam int HISTORY = 256;
  localparam bit [31:0] ID_VALUE = 32'h41524C01;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  typedef struct packed {
    bit [6:0]  tat_fraction;
    bit        in_heap;
    bit        be_backlogged;
    bit [13:0] be_length;
    bit [21:0] be_vt;
    bit        ll_backlogged;
    bit [13:0] ll_length;
    bit [21:0] ll_vt;
    bit [3:0]  be_shift;
    bit [3:0]  ll_shift;
    bit [15:0] increment;
    bit [21:0] tat;
  } row_t;

  // wrap arithmetic
  function automatic bit ahead(input bit [21:0] a, input bit [21:0] b);
    bit [21:0] d;
    d = a - b;
    return d != 22'd0 && d[21] == 1'b0;
  endfunction

  function automatic bit precedes(input bit [21:0] key1, input int agg1, input bit [21:0] key2, input int agg2);
    if (key1 != key2)
      return !ahead(key1, key2);
    return agg1 < agg2;
  endfunction

  function automatic bit [21:0] saturate(input bit [21:0] x, input bit [19:0] charge,
                                         input bit [21:0] now_s, input bit [21:0] floor_s);
    bit [21:0] base;
    bit signed [21:0] lead;
    int sum;
    base = ahead(x, floor_s) ? x : floor_s;
    lead = base - now_s;
    sum = int'(lead) + int'({12'd0, charge});
    if (sum > 32'sd1048575)
      sum = 1048575;
    return now_s + 22'(sum);
  endfunction

  function automatic bit [19:0] charge_of(input bit [13:0] length, input bit [15:0] increment);
    bit [29:0] product;
    product = 30'(length) * 30'(increment);
    return product[29:10];
  endfunction

  // VT dither: ten steps of x^17 + x^14 + 1 at the end of every slot, from 1 at the core reset. A zero state
  // goes back to 1. The slot's low ten bits are added to the product's dropped bits, and their carry rounds the
  // VT charge up.
  function automatic bit [16:0] dither_next(input bit [16:0] state);
    return state == 17'd0 ? 17'd1 : {state[6:0], state[16:7] ^ state[13:4]};
  endfunction

  function automatic bit dither_carry(input bit [13:0] length, input bit [15:0] scaled, input bit [9:0] random);
    bit [29:0] product;
    bit [10:0] sum;
    product = 30'(length) * 30'(scaled);
    sum = {1'b0, product[9:0]} + {1'b0, random};
    return sum[10];
  endfunction

  // TAT charge with its fraction in 1/128 tick. The product's bits [9:3] add to the base's fraction and the carry
  // adds a tick. A late TAT starts from the floor with fraction 0, and a saturated one ends with fraction 0, which
  // cannot happen at a departure, since the TAT is due then and the largest charge stays below the limit.
  function automatic bit [28:0] charge_tat(input bit [21:0] tat, input bit [6:0] fraction, input bit [13:0] length,
                                           input bit [15:0] increment, input bit [21:0] now_s,
                                           input bit [21:0] floor_s);
    bit [29:0] product;
    bit [21:0] base;
    bit [6:0]  base_fraction;
    bit [7:0]  sum;
    bit [19:0] charge;
    bit signed [21:0] lead;
    int reach;
    product = 30'(length) * 30'(increment);
    base = ahead(tat, floor_s) ? tat : floor_s;
    base_fraction = ahead(tat, floor_s) ? fraction : 7'd0;
    sum = {1'b0, base_fraction} + {1'b0, product[9:3]};
    charge = product[29:10] + 20'(sum[7]);
    lead = base - now_s;
    reach = int'(lead) + int'({12'd0, charge});
    if (reach > 32'sd1048575)
      return {7'd0, now_s + 22'h0FFFFF};
    return {sum[6:0], now_s + 22'(reach)};
  endfunction

  // The testbench drives the inputs of a cycle at its falling edge, right after this model steps. So at each
  // falling edge the inputs still on the ports and the outputs stored at the previous falling edge belong to the
  // cycle that has just ended, and that cycle is stepped.
  bit        have_previous = 0;
  bit        in_evt_valid = 0;
  bit [10:0] in_evt_member = 0;
  bit [13:0] in_evt_length = 0;
  bit        in_evt_after_grant = 0;
  bit        in_gnt_ready = 0;
  bit        in_rst_n = 0, in_cfg_rst_n = 0;
  bit        in_awvalid = 0, in_wvalid = 0, in_arvalid = 0, in_bready = 0, in_rready = 0;
  bit [15:0] in_awaddr = 0, in_araddr = 0;
  bit [31:0] in_wdata = 0;
  bit [3:0]  in_wstrb = 0;
  logic        out_evt_ready, out_gnt_valid;
  logic [10:0] out_gnt_member;
  logic        out_awready, out_wready, out_arready, out_bvalid, out_rvalid;
  logic [1:0]  out_bresp, out_rresp;
  logic [31:0] out_rdata;
  bit          out_cfg_clk = 0;
  bit          out_ready_free = 0;
  event        stepped;

  // observed state, visible to the testbench
  longint cyc = 0;
  int     errors = 0;
  bit     core_known = 0;
  bit     cfg_known = 0;
  bit     judged = 0;
  bit     p_evt_ready = 0;
  bit     p_gnt_valid = 0;
  bit [10:0] p_gnt_member = 0;

  // reset synchronizers as seen from the pins
  bit [5:0] core_chain = 6'b0;
  int       core_chain_edges = 0;
  bit [3:0] cfg_chain = 4'b0;
  int       cfg_chain_edges = 0;
  bit       early = 1, core_reset = 1;
  bit       cfg_early = 1, cfg_reset = 1;
  bit       cfg_early_before = 1;
  bit [3:0] early_history = 4'hF, reset_history = 4'hF;

  // core state
  int        phase = 0;
  longint    slot = 0;
  bit [21:0] now = 0;
  bit [6:0]  prescaler = 0;
  bit        enable = 0;
  bit [2:0]  tick_shift = 0;
  bit [16:0] lateness = 17'd8192;
  bit [31:0] grants_count = 0, events_count = 0, discards_count = 0;
  bit        init_busy = 1, init_done = 0, init_clears = 0;
  longint    init_first_slot = 0;
  bit [21:0] init_now = 0;
  int        scrub_index = 0;
  bit [10:0] fifo [4];
  int        fifo_count = 0;
  bit [16:0] dither = 17'd1;
  bit [10:0] buffer_member [2];
  bit [13:0] buffer_length [2];
  bit        buffer_after_grant [2];
  bit        buffer_stale [2];
  int        buffer_tag [2];
  int        buffer_count = 0;
  bit        offer_stale = 0;
  longint    held_cycles = 0;

  // pending register writes, applied at the end of the cycle
  bit        write_ctrl = 0, write_lateness = 0, start_init = 0;
  bit        next_enable = 0;
  bit [2:0]  next_tick_shift = 0;
  bit [16:0] next_lateness = 0;

  // table and heap
  row_t table_row [AGGS];
  bit   row_known [AGGS];
  bit   config_known [AGGS];
  bit        in_set [AGGS];
  bit [21:0] set_key [AGGS];
  int        set_list [AGGS];
  int        set_position [AGGS];
  int        set_size = 0;
  bit        head_valid = 0;
  int        head_aggregate = 0;
  bit [21:0] head_key = 0;

  // decisions of the running slot, taken at phase 0
  bit        slot_normal = 0;
  int        sweep_row = -1;
  bit [21:0] now_s = 0, floor_s = 0;
  bit        loop_active = 0, loop_due = 0, loop_depart = 0, loop_stay = 0;
  int        loop_aggregate = 0;
  bit        loop_class = 0;
  row_t      loop_row;
  bit [21:0] new_tat = 0, new_vt = 0;
  bit [6:0]  new_fraction = 0;
  bit [9:0]  loop_dither = 0;
  bit        loop_carry = 0;
  bit [21:0] loop_key = 0;
  bit        event_taken = 0, event_discarded = 0, event_merged = 0;
  bit [10:0] event_member_s = 0;
  bit [13:0] event_length_s = 0;
  bit        event_after_grant_s = 0;
  int        event_tag_s = 0;
  bit        pending_valid = 0;
  bit [21:0] pending_key = 0;
  int        pending_aggregate = 0;
  bit        scrub_active = 0;
  bit        scrub_wait = 0, scrub_pass = 0;
  bit        window_active = 0, window_merged = 0;
  int        window_txn = -1;
  int        window_aggregate = 0;
  row_t      window_row;

  // AXI transactions, configuration side
  bit        txn_write [TXNS];
  bit [15:0] txn_addr [TXNS];
  bit [31:0] txn_wdata [TXNS];
  bit [3:0]  txn_strb [TXNS];
  longint    txn_arrival [TXNS];
  int        txn_state [TXNS];     // 1 sent to the core, 2 answered by the core, 3 ignored by the core
  bit [1:0]  txn_resp [TXNS];
  bit [31:0] txn_rdata [TXNS];
  bit        txn_check_data [TXNS];
  bit        txn_maybe_error [TXNS];
  bit        txn_loose [TXNS];
  int        txn_counter [TXNS];   // 0 none, else the counter whose value is read
  bit        txn_done [TXNS];      // its table write is done or will never happen
  bit        txn_uncertain [TXNS];
  int        txn_first = 0, txn_count = 0, txn_next = 0;
  bit        aw_taken = 0, w_taken = 0, ar_taken = 0;
  longint    aw_edge = 0, w_edge = 0, ar_edge = 0;
  bit [15:0] aw_addr_l = 0, ar_addr_l = 0;
  bit [31:0] w_data_l = 0;
  bit [3:0]  w_strb_l = 0;
  bit        slave_busy = 0;
  int        core_request = -1;
  int        table_request = -1;
  bit        b_wait = 0, r_wait = 0;
  bit [1:0]  b_last = 0, r_last_resp = 0;
  bit [31:0] r_last_data = 0;

  // counter history for reads whose update latency is not specified
  bit [31:0] history_grants [HISTORY];
  bit [31:0] history_events [HISTORY];
  bit [31:0] history_discards [HISTORY];

  // statistics for the testbench
  longint    grants_pushed = 0;
  longint    events_accepted = 0;
  longint    events_discarded = 0;
  longint    insertions = 0;
  longint    removals = 0;
  longint    saturations = 0;
  longint    window_merges = 0, event_merges = 0;
  longint    scrub_writes = 0;
  longint    wrapped_keys = 0;
  longint    max_lateness = 0;
  longint    late_root_charges = 0;
  longint    vt_meets_now = 0;
  longint    vt_carries = 0, vt_charges = 0;
  int        max_set_size = 0;
  int        last_kind = 0;
  longint    kind_pairs [5][5];
  longint    choice_count [4];
  bit        last_push = 0;
  bit [10:0] last_push_member = 0;
  longint    removal_merges = 0, removal_merges_raised = 0;

  // The testbench numbers its packets and puts the number of the head on the port into offer_tag. The model
  // keeps the number of the event that last set each member's length, so a grant names the packet it charged.
  int        offer_tag = 0;
  int        in_evt_tag = 0;
  int        member_tag [2048];
  int        push_tag = 0;
  bit [13:0] push_length = 0;
  int        last_push_tag = 0;
  bit [13:0] last_push_length = 0;
  bit [19:0] last_charge = 0;

  task automatic model_error(input string text);
    errors++;
    if (errors <= 10)
      $display("MISMATCH cycle %0d phase %0d slot %0d: %s", cyc, phase, slot, text);
  endtask

  initial begin
    for (int a = 0; a < AGGS; a++) begin
      table_row[a] = '0;
      row_known[a] = 0;
      config_known[a] = 0;
      in_set[a] = 0;
      set_key[a] = 0;
      set_list[a] = 0;
      set_position[a] = 0;
    end
    for (int i = 0; i < 4; i++)
      fifo[i] = 0;
    for (int m = 0; m < 2048; m++)
      member_tag[m] = 0;
    for (int i = 0; i < 2; i++) begin
      buffer_tag[i] = 0;
      buffer_member[i] = 0;
      buffer_length[i] = 0;
      buffer_after_grant[i] = 0;
      buffer_stale[i] = 0;
    end
    for (int i = 0; i < TXNS; i++) begin
      txn_state[i] = 0;
      txn_write[i] = 0;
      txn_addr[i] = 0;
      txn_wdata[i] = 0;
      txn_strb[i] = 0;
      txn_arrival[i] = 0;
      txn_resp[i] = 0;
      txn_rdata[i] = 0;
      txn_check_data[i] = 0;
      txn_maybe_error[i] = 0;
      txn_loose[i] = 0;
      txn_counter[i] = 0;
      txn_done[i] = 0;
      txn_uncertain[i] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_grants[i] = 0;
      history_events[i] = 0;
      history_discards[i] = 0;
    end
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 5; j++)
        kind_pairs[i][j] = 0;
    for (int i = 0; i < 4; i++)
      choice_count[i] = 0;
    loop_row = '0;
    window_row = '0;
  end

  task automatic row_write(input int aggregate, input row_t r);
    if (aggregate == debug_aggregate)
      $display("cycle %0d phase %0d slot %0d: row %0d written, TAT %h in-heap %b LL %b/%0d VT %h BE %b/%0d VT %h cfg %h/%0d/%0d now %0d",
               cyc, phase, slot, aggregate, r.tat, r.in_heap, r.ll_backlogged, r.ll_length, r.ll_vt, r.be_backlogged,
               r.be_length, r.be_vt, r.increment, r.ll_shift, r.be_shift, now);
    table_row[aggregate] = r;
  endtask

  // heap as a set
  task automatic set_insert(input int aggregate, input bit [21:0] key);
    if (in_set[aggregate]) begin
      model_error($sformatf("aggregate %0d inserted twice", aggregate));
      return;
    end
    in_set[aggregate] = 1;
    set_key[aggregate] = key;
    set_position[aggregate] = set_size;
    set_list[set_size] = aggregate;
    set_size++;
    if (set_size > max_set_size)
      max_set_size = set_size;
    insertions++;
  endtask

  task automatic set_remove(input int aggregate);
    int position, last;
    if (!in_set[aggregate])
      return;
    position = set_position[aggregate];
    last = set_list[set_size - 1];
    set_list[position] = last;
    set_position[last] = position;
    set_size--;
    in_set[aggregate] = 0;
    removals++;
  endtask

  task automatic set_clear();
    for (int i = 0; i < set_size; i++)
      in_set[set_list[i]] = 0;
    set_size = 0;
  endtask

  // The order is total only while keys stay within half the window, so the minimum is checked against all.
  function automatic int set_min(input int exclude);
    int best;
    best = -1;
    for (int i = 0; i < set_size; i++) begin
      int a;
      a = set_list[i];
      if (a == exclude)
        continue;
      if (best < 0 || precedes(set_key[a], a, set_key[best], best))
        best = a;
    end
    return best;
  endfunction

  task automatic check_order(input int best, input int exclude);
    for (int i = 0; i < set_size; i++) begin
      int a;
      a = set_list[i];
      if (a == exclude || a == best)
        continue;
      if (!precedes(set_key[best], best, set_key[a], a)) begin
        model_error($sformatf("heap keys span more than half the window (%0d:%h against %0d:%h)",
                              best, set_key[best], a, set_key[a]));
        return;
      end
    end
  endtask

  // row field access by class
  function automatic bit [21:0] vt_of(input row_t r, input bit cls);
    return cls ? r.be_vt : r.ll_vt;
  endfunction

  function automatic bit [3:0] shift_of(input row_t r, input bit cls);
    return cls ? r.be_shift : r.ll_shift;
  endfunction

  function automatic bit [13:0] length_of(input row_t r, input bit cls);
    return cls ? r.be_length : r.ll_length;
  endfunction

  function automatic row_t set_member(input row_t r, input bit cls, input bit [13:0] length);
    row_t x;
    x = r;
    if (cls) begin
      x.be_length = length;
      x.be_backlogged = length != 0;
    end else begin
      x.ll_length = length;
      x.ll_backlogged = length != 0;
    end
    return x;
  endfunction

  function automatic bit in_fifo(input bit [10:0] member);
    for (int i = 0; i < fifo_count; i++)
      if (fifo[i] == member)
        return 1;
    return 0;
  endfunction

  function automatic bit [31:0] window_data(input bit [15:0] addr, input row_t r);
    case (addr[15:12])
      4'h1: return {8'd0, r.be_shift, r.ll_shift, r.increment};
      4'h2: return {r.in_heap, 2'd0, r.tat_fraction, r.tat};
      4'h3: return {10'd0, r.ll_vt};
      4'h4: return {10'd0, r.be_vt};
      default: return {r.in_heap, r.be_backlogged, r.be_length, 1'b0, r.ll_backlogged, r.ll_length};
    endcase
  endfunction

  // core state after a core reset
  task automatic core_reset_state();
    phase = 0;
    slot = 0;
    dither = 17'd1;
    now = 0;
    prescaler = 0;
    enable = 0;
    tick_shift = 0;
    lateness = 17'd8192;
    grants_count = 0;
    events_count = 0;
    discards_count = 0;
    init_busy = 1;
    init_done = 0;
    init_clears = 0;
    init_first_slot = 0;
    scrub_index = 0;
    fifo_count = 0;
    buffer_count = 0;
    offer_stale = 0;
    write_ctrl = 0;
    write_lateness = 0;
    start_init = 0;
    set_clear();
    head_valid = 0;
    last_kind = 0;
    slot_normal = 0;
    sweep_row = -1;
    loop_active = 0;
    loop_depart = 0;
    event_taken = 0;
    pending_valid = 0;
    scrub_active = 0;
    window_active = 0;
    window_merged = 0;
    window_txn = -1;
    table_request = -1;
    core_request = -1;
    for (int a = 0; a < AGGS; a++)
      row_known[a] = 0;
  endtask

  // transaction bookkeeping
  function automatic int txn_index(input int k);
    return (txn_first + k) % TXNS;
  endfunction

  function automatic bit table_write(input int t);
    return txn_write[t] && txn_addr[t] >= 16'h1000 && txn_addr[t] < 16'h2000;
  endfunction

  // A reset may or may not let a table write through, so its configuration becomes unknown.
  task automatic mark_uncertain(input int t);
    txn_uncertain[t] = 1;
    if (table_write(t) && !txn_done[t])
      config_known[txn_addr[t][11:2]] = 0;
  endtask

  task automatic config_written(input int t);
    txn_done[t] = 1;
    config_known[txn_addr[t][11:2]] = txn_state[t] != 0 && !txn_uncertain[t];
  endtask

  task automatic answer(input int t, input bit [1:0] resp, input bit [31:0] data, input bit check);
    if (txn_state[t] == 0)
      return;
    txn_state[t] = 2;
    txn_resp[t] = resp;
    txn_rdata[t] = data;
    txn_check_data[t] = check && (!txn_loose[t] || txn_addr[t] == 16'h0000 || txn_addr[t] == 16'h0004 ||
                                  txn_addr[t] == 16'h0008);
    if (resp == SLVERR)
      txn_done[t] = 1;
  endtask

  // a request arriving at the core in the current cycle
  task automatic core_request_arrives(input int t);
    bit [15:0] addr;
    bit [31:0] data;
    addr = txn_addr[t];
    data = txn_wdata[t];
    if (early || core_reset || cfg_early || cfg_reset) begin
      if (txn_state[t] != 0)
        txn_state[t] = 3;
      txn_done[t] = 1;
      return;
    end
    if (txn_write[t]) begin
      if (txn_strb[t] != 4'hF) begin
        answer(t, SLVERR, 0, 0);
      end else if (addr < 16'h1000) begin
        case (addr)
          16'h0004: begin
            write_ctrl = 1;
            next_enable = data[0];
            next_tick_shift = data[10:8];
            answer(t, OKAY, 0, 0);
          end
          16'h0008: begin
            if (data > 32'd65536) begin
              answer(t, SLVERR, 0, 0);
            end else begin
              write_lateness = 1;
              next_lateness = data[16:0];
              answer(t, OKAY, 0, 0);
            end
          end
          16'h000C: begin
            if (data[0] && init_busy) begin
              answer(t, SLVERR, 0, 0);
            end else begin
              if (data[0])
                start_init = 1;
              answer(t, OKAY, 0, 0);
            end
          end
          default: answer(t, SLVERR, 0, 0);
        endcase
      end else if (addr < 16'h2000 && addr[1:0] == 2'd0) begin
        bit [31:0] ll_scaled, be_scaled;
        ll_scaled = {16'd0, data[15:0]} << data[19:16];
        be_scaled = {16'd0, data[15:0]} << data[23:20];
        if (ll_scaled > 32'hFFFF || be_scaled > 32'hFFFF) begin
          answer(t, SLVERR, 0, 0);
        end else begin
          table_request = t;
        end
      end else begin
        answer(t, SLVERR, 0, 0);
      end
    end else begin
      if (addr < 16'h1000) begin
        case (addr)
          16'h0000: answer(t, OKAY, ID_VALUE, 1);
          16'h0004: answer(t, OKAY, {21'd0, tick_shift, 7'd0, enable}, 1);
          16'h0008: answer(t, OKAY, {15'd0, lateness}, 1);
          16'h000C: answer(t, OKAY, {31'd0, init_busy}, 1);
          16'h0010: answer(t, OKAY, {25'd0, 3'(fifo_count), 2'd0, init_done, init_busy}, 1);
          16'h0014: answer(t, OKAY, {10'd0, now}, 1);
          16'h0018: begin answer(t, OKAY, grants_count, 0); txn_counter[t] = 1; end
          16'h001C: begin answer(t, OKAY, events_count, 0); txn_counter[t] = 2; end
          16'h0020: begin answer(t, OKAY, discards_count, 0); txn_counter[t] = 3; end
          default: answer(t, SLVERR, 0, 0);
        endcase
      end else if (addr < 16'h6000 && addr[1:0] == 2'd0) begin
        table_request = t;
      end else begin
        answer(t, SLVERR, 0, 0);
      end
    end
  endtask

  // phase 0: the slot's decisions
  task automatic slot_begin();
    slot_normal = !init_busy;
    sweep_row = -1;
    loop_active = 0;
    loop_depart = 0;
    loop_stay = 0;
    event_taken = 0;
    event_discarded = 0;
    event_merged = 0;
    pending_valid = 0;
    scrub_active = 0;
    scrub_wait = 0;
    scrub_pass = 0;
    window_active = 0;
    window_merged = 0;
    window_txn = -1;
    now_s = now;
    floor_s = now - {5'd0, lateness};

    // table window, which waits while an initialization runs
    if (table_request >= 0 && !init_busy) begin
      if (cfg_early || cfg_reset) begin
        mark_uncertain(table_request);
      end else begin
        window_active = 1;
        window_txn = table_request;
        window_aggregate = txn_addr[table_request][11:2];
      end
      table_request = -1;
    end

    if (init_busy) begin
      if (slot == init_first_slot + 5) begin
        set_clear();
        head_valid = 0;
        init_now = now;
      end
      if (slot >= init_first_slot + 5 && slot <= init_first_slot + 1028)
        sweep_row = int'(slot - init_first_slot - 5);
      return;
    end

    // departure loop
    if (head_valid && enable) begin
      row_t r;
      bit has_choice;
      loop_active = 1;
      loop_aggregate = head_aggregate;
      r = table_row[head_aggregate];
      loop_row = r;
      if (!row_known[head_aggregate] || !config_known[head_aggregate])
        model_error($sformatf("the testbench left aggregate %0d without a known row or configuration", head_aggregate));
      if (r.in_heap != 1'b1 || set_key[head_aggregate] != r.tat)
        model_error($sformatf("model heap and table disagree for aggregate %0d", head_aggregate));
      loop_due = !ahead(head_key, now_s);
      if (loop_due && longint'(22'(now_s - head_key)) > max_lateness)
        max_lateness = longint'(22'(now_s - head_key));
      has_choice = 1;
      if (r.ll_backlogged && r.be_backlogged && r.ll_vt == now_s)
        vt_meets_now++;
      if (r.ll_backlogged && !ahead(r.ll_vt, now_s))
        loop_class = 0;
      else if (r.be_backlogged)
        loop_class = 1;
      else if (r.ll_backlogged)
        loop_class = 0;
      else
        has_choice = 0;
      loop_depart = loop_due && fifo_count < 4 && has_choice;
      if (loop_depart) begin
        bit [15:0] scaled;
        bit [19:0] charge_t, charge_v;
        bit [31:0] wide;
        wide = {16'd0, r.increment} << shift_of(r, loop_class);
        if (wide > 32'hFFFF)
          model_error("scaled increment past 16 bits in the table");
        scaled = wide[15:0];
        charge_t = charge_of(length_of(r, loop_class), r.increment);
        loop_dither = dither[9:0];
        loop_carry = dither_carry(length_of(r, loop_class), scaled, loop_dither);
        charge_v = charge_of(length_of(r, loop_class), scaled) + 20'(loop_carry);
        vt_charges++;
        if (loop_carry)
          vt_carries++;
        {new_fraction, new_tat} = charge_tat(r.tat, r.tat_fraction, length_of(r, loop_class), r.increment, now_s,
                                             floor_s);
        new_vt = saturate(vt_of(r, loop_class), charge_v, now_s, floor_s);
        last_charge = charge_t;
        if (new_vt == now_s + 22'h0FFFFF || new_tat == now_s + 22'h0FFFFF)
          saturations++;
        // a key that lies across 2^22 from now_s
        if (ahead(new_tat, now_s) && new_tat < now_s)
          wrapped_keys++;
        if (loop_class == 0 && r.ll_backlogged && !ahead(r.ll_vt, now_s))
          choice_count[0]++;
        else if (loop_class == 1 && r.ll_backlogged)
          choice_count[1]++;
        else if (loop_class == 1)
          choice_count[2]++;
        else
          choice_count[3]++;
      end
    end

    // slot event
    if (buffer_count > 0) begin
      event_taken = 1;
      event_member_s = buffer_member[0];
      event_length_s = buffer_length[0];
      event_after_grant_s = buffer_after_grant[0];
      event_tag_s = buffer_tag[0];
      event_discarded = buffer_stale[0];
      if (event_discarded) begin
        discards_count++;
        events_discarded++;
      end else if (loop_active && event_member_s[10:1] == loop_aggregate) begin
        event_merged = 1;
        event_merges++;
      end
    end

    // scrubber: it waits on the row of the slot event or the table window, and steps past the loop's row
    scrub_wait = (event_taken && scrub_index == int'(event_member_s[10:1])) ||
                 (window_active && scrub_index == window_aggregate);
    scrub_pass = !scrub_wait && loop_active && scrub_index == loop_aggregate;
    scrub_active = !scrub_wait && !scrub_pass;
  endtask

  // phase 3: event write
  task automatic event_write();
    row_t r;
    int b;
    if (!slot_normal || !event_taken || event_discarded || event_merged)
      return;
    b = event_member_s[10:1];
    if (!row_known[b])
      model_error($sformatf("event for aggregate %0d whose row is unknown", b));
    r = set_member(table_row[b], event_member_s[0], event_length_s);
    if (!r.in_heap && (r.ll_backlogged || r.be_backlogged)) begin
      bit [21:0] base;
      // the head that follows a grant keeps the lateness allowance
      base = event_after_grant_s ? floor_s : now_s;
      r.in_heap = 1;
      if (ahead(base, r.tat)) begin
        r.tat = base;
        r.tat_fraction = 0;
      end
      pending_valid = 1;
      pending_key = r.tat;
      pending_aggregate = b;
    end
    member_tag[event_member_s] = event_tag_s;
    if (!table_row[b].in_heap && in_set[b])
      model_error($sformatf("aggregate %0d in the heap with in-heap clear", b));
    row_write(b, r);
  endtask

  // phase 4: table window read
  task automatic window_read();
    int t;
    if (!window_active)
      return;
    t = window_txn;
    window_row = table_row[window_aggregate];
    if (!txn_write[t]) begin
      bit check;
      check = (txn_addr[t][15:12] == 4'h1) ? config_known[window_aggregate] : row_known[window_aggregate];
      answer(t, OKAY, window_data(txn_addr[t], window_row), check);
    end
  endtask

  // phase 5: scrubber or initialization sweep
  task automatic scrub_write();
    if (sweep_row >= 0) begin
      row_t r;
      r = table_row[sweep_row];
      r.tat = init_now;
      r.ll_vt = init_now;
      r.be_vt = init_now;
      r.ll_length = 0;
      r.be_length = 0;
      r.ll_backlogged = 0;
      r.be_backlogged = 0;
      r.in_heap = 0;
      r.tat_fraction = 0;
      if (init_clears) begin
        r.increment = 0;
        r.ll_shift = 0;
        r.be_shift = 0;
        config_known[sweep_row] = 1;
      end
      row_write(sweep_row, r);
      row_known[sweep_row] = 1;
      return;
    end
    if (slot_normal && scrub_pass)
      scrub_index = (scrub_index + 1) % AGGS;
    if (!slot_normal || !scrub_active)
      return;
    begin
      row_t r;
      bit changed;
      r = table_row[scrub_index];
      changed = 0;
      if (ahead(floor_s, r.ll_vt)) begin
        r.ll_vt = floor_s;
        changed = 1;
      end
      if (ahead(floor_s, r.be_vt)) begin
        r.be_vt = floor_s;
        changed = 1;
      end
      if (!r.in_heap && ahead(floor_s, r.tat)) begin
        r.tat = floor_s;
        r.tat_fraction = 0;
        changed = 1;
      end
      if (changed && row_known[scrub_index])
        scrub_writes++;
      if (row_known[scrub_index])
        row_write(scrub_index, r);
      scrub_index = (scrub_index + 1) % AGGS;
    end
  endtask

  // phase 6: loop write-back and grant
  task automatic loop_writeback(output bit push, output bit [10:0] push_member);
    row_t m;
    push = 0;
    push_member = 0;
    if (!loop_active)
      return;
    m = loop_row;
    loop_key = head_key;
    if (loop_depart) begin
      m.tat = new_tat;
      m.tat_fraction = new_fraction;
      loop_key = new_tat;
      if (loop_class) begin
        m.be_vt = new_vt;
        m.be_backlogged = 0;
      end else begin
        m.ll_vt = new_vt;
        m.ll_backlogged = 0;
      end
      push = 1;
      push_member = {10'(loop_aggregate), loop_class};
      push_tag = member_tag[push_member];
      push_length = length_of(loop_row, loop_class);
    end

    // An event that lands in the removal slot keeps the aggregate in the heap, keyed as an insertion would key it.
    if (event_merged) begin
      if (loop_depart && event_member_s[0] == loop_class) begin
        discards_count++;
        events_discarded++;
      end else begin
        bit removal;
        removal = !m.ll_backlogged && !m.be_backlogged;
        m = set_member(m, event_member_s[0], event_length_s);
        member_tag[event_member_s] = event_tag_s;
        if (removal && event_length_s != 0) begin
          bit [21:0] base;
          base = event_after_grant_s ? floor_s : now_s;
          removal_merges++;
          if (ahead(base, m.tat)) begin
            m.tat = base;
            m.tat_fraction = 0;
            removal_merges_raised++;
          end
          loop_key = m.tat;
        end
      end
    end
    if (window_active && txn_write[window_txn] && window_aggregate == loop_aggregate) begin
      window_merged = 1;
      window_merges++;
      m.increment = txn_wdata[window_txn][15:0];
      m.ll_shift = txn_wdata[window_txn][19:16];
      m.be_shift = txn_wdata[window_txn][23:20];
      config_written(window_txn);
      answer(window_txn, OKAY, 0, 0);
    end
    // the write-back floors every member VT that it does not charge, as the scrubber would
    if (!(loop_depart && loop_class == 0) && ahead(floor_s, m.ll_vt))
      m.ll_vt = floor_s;
    if (!(loop_depart && loop_class == 1) && ahead(floor_s, m.be_vt))
      m.be_vt = floor_s;
    loop_stay = m.ll_backlogged || m.be_backlogged;
    m.in_heap = loop_stay;
    row_write(loop_aggregate, m);
  endtask

  // phase 7: table window write and head logic
  task automatic window_write();
    row_t r;
    int t;
    if (!window_active || window_merged || !txn_write[window_txn])
      return;
    t = window_txn;
    r = window_row;
    r.increment = txn_wdata[t][15:0];
    r.ll_shift = txn_wdata[t][19:16];
    r.be_shift = txn_wdata[t][23:20];
    row_write(window_aggregate, r);
    config_written(t);
    answer(t, OKAY, 0, 0);
  endtask

  task automatic head_logic();
    bit cur_valid;
    bit [21:0] cur_key;
    int cur_aggregate;
    int tree_min;
    int kind;
    bit head_is_tree, head_is_cur;
    if (!slot_normal)
      return;
    cur_valid = 0;
    cur_key = 0;
    cur_aggregate = 0;
    if (loop_active) begin
      if (loop_stay) begin
        cur_valid = 1;
        cur_aggregate = loop_aggregate;
        cur_key = loop_key;
      end
    end else if (head_valid) begin
      cur_valid = 1;
      cur_aggregate = head_aggregate;
      cur_key = head_key;
    end

    // nothing moves, so the head and tree stay as they are
    if (!pending_valid && (!loop_active || (loop_stay && !loop_depart && loop_key == head_key))) begin
      kind_pairs[last_kind][0]++;
      last_kind = 0;
      return;
    end

    tree_min = set_min(head_valid ? head_aggregate : -1);
    if (tree_min >= 0)
      check_order(tree_min, head_valid ? head_aggregate : -1);
    // the case of the wrap finding: a large charge departs while the tree root is due and late
    if (loop_depart && last_charge >= 20'h80000 && tree_min >= 0 && ahead(now_s, set_key[tree_min]))
      late_root_charges++;
    if (!head_valid && tree_min >= 0)
      model_error("tree holds entries while the head is empty");

    if (loop_active) begin
      if (!loop_stay)
        set_remove(loop_aggregate);
      else
        set_key[loop_aggregate] = loop_key;
    end
    if (pending_valid) begin
      if (pending_valid && cur_valid && pending_aggregate == cur_aggregate)
        model_error("pending insertion for the loop's aggregate");
      set_insert(pending_aggregate, pending_key);
    end

    head_is_tree = tree_min >= 0 &&
                   (!cur_valid || precedes(set_key[tree_min], tree_min, cur_key, cur_aggregate)) &&
                   (!pending_valid || precedes(set_key[tree_min], tree_min, pending_key, pending_aggregate));
    head_is_cur = !head_is_tree && cur_valid &&
                  (!pending_valid || precedes(cur_key, cur_aggregate, pending_key, pending_aggregate));
    if (head_is_tree) begin
      kind = (cur_valid && pending_valid) ? 4 : (cur_valid || pending_valid) ? 2 : 3;
      head_valid = 1;
      head_aggregate = tree_min;
      head_key = set_key[tree_min];
    end else if (head_is_cur) begin
      kind = pending_valid ? 1 : 0;
      head_valid = 1;
      head_aggregate = cur_aggregate;
      head_key = cur_key;
    end else if (pending_valid) begin
      kind = cur_valid ? 1 : 0;
      head_valid = 1;
      head_aggregate = pending_aggregate;
      head_key = pending_key;
    end else begin
      kind = 0;
      head_valid = 0;
    end
    if (head_valid && set_size > 1)
      check_order(head_aggregate, -1);
    if (set_size != 0 && !head_valid)
      model_error("heap entries left without a head");
    kind_pairs[last_kind][kind]++;
    last_kind = kind;
  endtask

  // one core cycle, during which the core logic is out of reset
  task automatic core_cycle(input bit evt_hs, input bit gnt_hs);
    bit push;
    bit [10:0] push_member;
    bit running, held;
    bit [21:0] lag;
    push = 0;
    push_member = 0;

    // now holds while the head lags it by 2^19 ticks or more, taken before phase 7 moves the head
    lag = now - head_key;
    held = head_valid && lag >= 22'h080000 && lag < 22'h200000;

    // buffered events meet the grants held in the FIFO
    for (int i = 0; i < buffer_count; i++)
      if (in_fifo(buffer_member[i]))
        buffer_stale[i] = 1;

    if (core_request >= 0 && txn_arrival[core_request] == cyc) begin
      core_request_arrives(core_request);
      core_request = -1;
    end
    if (table_request >= 0 && (cfg_early || cfg_reset)) begin
      mark_uncertain(table_request);
      table_request = -1;
    end

    case (phase)
      0: slot_begin();
      3: if (slot_normal) event_write();
      4: window_read();
      5: scrub_write();
      6: if (slot_normal) loop_writeback(push, push_member);
      7: begin
        window_write();
        head_logic();
      end
      default: ;
    endcase

    // end of the cycle
    for (int i = 0; i < buffer_count; i++)
      if (push && buffer_member[i] == push_member)
        buffer_stale[i] = 1;
    if (phase == 0 && event_taken) begin
      buffer_member[0] = buffer_member[1];
      buffer_length[0] = buffer_length[1];
      buffer_after_grant[0] = buffer_after_grant[1];
      buffer_stale[0] = buffer_stale[1];
      buffer_tag[0] = buffer_tag[1];
      buffer_count--;
    end

    // An event goes stale from the first cycle it is offered, so grants met while it waits for evt_ready count.
    if (in_evt_valid && (in_fifo(in_evt_member) || (push && push_member == in_evt_member)))
      offer_stale = 1;
    if (evt_hs) begin
      if (buffer_count >= 2)
        model_error("event accepted into a full buffer");
      else begin
        buffer_member[buffer_count] = in_evt_member;
        buffer_length[buffer_count] = in_evt_length;
        buffer_after_grant[buffer_count] = in_evt_after_grant;
        buffer_stale[buffer_count] = offer_stale;
        buffer_tag[buffer_count] = in_evt_tag;
        buffer_count++;
      end
      events_count++;
      events_accepted++;
    end
    if (evt_hs || !in_evt_valid)
      offer_stale = 0;

    running = enable && !held;
    if (held)
      held_cycles++;
    if (running) begin
      bit [6:0] mask;
      mask = 7'((8'd1 << tick_shift) - 8'd1);
      if ((prescaler & mask) == mask)
        now = now + 1;
      prescaler = prescaler + 1;
    end

    if (gnt_hs) begin
      for (int i = 0; i < 3; i++)
        fifo[i] = fifo[i + 1];
      fifo_count--;
    end
    last_push = push;
    last_push_member = push_member;
    last_push_tag = push_tag;
    last_push_length = push_length;
    if (push) begin
      fifo[fifo_count] = push_member;
      fifo_count++;
      grants_count++;
      grants_pushed++;
    end

    // register writes take effect from the next cycle
    if (write_ctrl) begin
      enable = next_enable;
      tick_shift = next_tick_shift;
      write_ctrl = 0;
    end
    if (write_lateness) begin
      lateness = next_lateness;
      write_lateness = 0;
    end

    // initialization end and start
    if (init_busy && phase == 7 && slot + 1 == init_first_slot + 1029) begin
      init_busy = 0;
      init_done = 1;
    end
    if (start_init) begin
      start_init = 0;
      init_busy = 1;
      init_done = 0;
      init_clears = 1;
      // the next cycle starts initialization, and slot + 1 is the first slot whose phase 0 follows
      init_first_slot = slot + 1;
      buffer_count = 0;
    end

    if (phase == 7) begin
      slot++;
      dither = dither_next(dither);
    end
    phase = (phase + 1) % 8;
  endtask

  // configuration side, at a rising cfg_clk edge
  task automatic cfg_edge(input longint edge_cycle);
    bit aw_hs, w_hs, ar_hs, b_hs, r_hs;
    aw_hs = in_awvalid && out_awready;
    w_hs = in_wvalid && out_wready;
    ar_hs = in_arvalid && out_arready;
    b_hs = out_bvalid && in_bready;
    r_hs = out_rvalid && in_rready;

    // responses, in the order the slave registered the transactions
    if (b_hs || r_hs) begin
      if (b_hs && r_hs)
        model_error("write and read responses on the same edge");
      if (txn_count == 0) begin
        model_error($sformatf("%s response with no transaction waiting", b_hs ? "write" : "read"));
      end else begin
        int t;
        bit [1:0] resp;
        t = txn_first;
        resp = b_hs ? out_bresp : out_rresp;
        if (txn_write[t] != b_hs) begin
          model_error($sformatf("%s response while a %s to %h waits", b_hs ? "write" : "read",
                                txn_write[t] ? "write" : "read", txn_addr[t]));
        end else if (txn_state[t] == 3 || (txn_state[t] == 1 && txn_maybe_error[t])) begin
          if (resp !== SLVERR)
            model_error($sformatf("transaction at %h stranded by a core reset answered %0d, not SLVERR",
                                  txn_addr[t], resp));
          mark_uncertain(t);
        end else if (txn_state[t] == 1) begin
          model_error($sformatf("response for %h before the core served it", txn_addr[t]));
        end else if (resp !== txn_resp[t]) begin
          if (txn_maybe_error[t] && resp === SLVERR)
            mark_uncertain(t);
          else
            model_error($sformatf("%s %h answered %0d, expected %0d", txn_write[t] ? "write" : "read",
                                  txn_addr[t], resp, txn_resp[t]));
        end else if (r_hs && resp == OKAY) begin
          if (txn_counter[t] != 0) begin
            bit found;
            longint last;
            found = 0;
            last = txn_arrival[t] + 2;
            if (last > cyc)
              last = cyc;
            for (longint c = txn_arrival[t] - 4; c <= last; c++) begin
              bit [31:0] v;
              int h;
              h = int'(c % HISTORY);
              v = txn_counter[t] == 1 ? history_grants[h] : txn_counter[t] == 2 ? history_events[h] : history_discards[h];
              if (v === out_rdata)
                found = 1;
            end
            if (!found)
              model_error($sformatf("counter %h read %0d, expected about %0d", txn_addr[t], out_rdata, txn_rdata[t]));
          end else if (txn_check_data[t] && out_rdata !== txn_rdata[t]) begin
            model_error($sformatf("read %h returned %h, expected %h", txn_addr[t], out_rdata, txn_rdata[t]));
          end
        end
        txn_state[t] = 0;
        txn_first = (txn_first + 1) % TXNS;
        txn_count--;
        slave_busy = 0;
      end
    end

    if (aw_hs) begin
      if (aw_taken)
        model_error("second write address accepted before the first was served");
      aw_taken = 1;
      aw_addr_l = in_awaddr;
      aw_edge = edge_cycle;
    end
    if (w_hs) begin
      if (w_taken)
        model_error("second write data accepted before the first was served");
      w_taken = 1;
      w_data_l = in_wdata;
      w_strb_l = in_wstrb;
      w_edge = edge_cycle;
    end
    if (ar_hs) begin
      if (ar_taken)
        model_error("second read address accepted before the first was served");
      ar_taken = 1;
      ar_addr_l = in_araddr;
      ar_edge = edge_cycle;
    end

    // the slave registers one transaction at a time, writes first
    if (!slave_busy && ((aw_taken && w_taken) || ar_taken)) begin
      int t;
      bit is_write;
      is_write = aw_taken && w_taken;
      t = txn_next;
      txn_next = (txn_next + 1) % TXNS;
      if (txn_count == 0)
        txn_first = t;
      txn_count++;
      txn_write[t] = is_write;
      txn_addr[t] = is_write ? aw_addr_l : ar_addr_l;
      txn_wdata[t] = w_data_l;
      txn_strb[t] = w_strb_l;
      txn_arrival[t] = edge_cycle + 1;
      txn_state[t] = 1;
      txn_maybe_error[t] = 0;
      txn_counter[t] = 0;
      txn_done[t] = 0;
      txn_uncertain[t] = 0;
      txn_check_data[t] = 0;
      txn_loose[t] = is_write ? (aw_edge != edge_cycle && w_edge != edge_cycle) : (ar_edge != edge_cycle);
      if (is_write) begin
        aw_taken = 0;
        w_taken = 0;
      end else begin
        ar_taken = 0;
      end
      slave_busy = 1;
      if (core_request >= 0)
        model_error("two requests in flight to the core");
      core_request = t;
    end
  endtask

  // configuration reset drops every transaction in flight
  task automatic cfg_drop_all();
    for (int k = 0; k < txn_count; k++) begin
      int i;
      i = txn_index(k);
      mark_uncertain(i);
      txn_state[i] = 0;
    end
    txn_count = 0;
    txn_first = txn_next;
    aw_taken = 0;
    w_taken = 0;
    ar_taken = 0;
    slave_busy = 0;
    b_wait = 0;
    r_wait = 0;
  endtask

  longint debug_from = -1, debug_to = -1;
  int     debug_aggregate = -1;
  initial begin
    if ($value$plusargs("debug_aggregate=%d", debug_aggregate))
      ;
    if ($value$plusargs("debug_from=%d", debug_from))
      ;
    if ($value$plusargs("debug_to=%d", debug_to))
      ;
  end

  task automatic step();
    bit evt_hs, gnt_hs, cfg_edge_next;
    cyc++;
    cfg_edge_next = !out_cfg_clk;
    if (cyc >= debug_from && cyc <= debug_to)
      $display("cycle %0d phase %0d slot %0d rst %b%b early %b reset %b cfg %b%b init %b evt %b/%b v%b %0d:%0d gnt %b/%b %0d/%0d r%b fifo %0d buffer %0d head %b %0d:%h now %0d aw%b%b w%b%b ar%b%b b%b%b r%b%b",
               cyc, phase, slot, in_rst_n, in_cfg_rst_n, early, core_reset, cfg_early, cfg_reset, init_busy,
               out_evt_ready, p_evt_ready, in_evt_valid, in_evt_member, in_evt_length, out_gnt_valid, p_gnt_valid,
               out_gnt_member, p_gnt_member, in_gnt_ready, fifo_count, buffer_count, head_valid, head_aggregate,
               head_key, now, in_awvalid, out_awready, in_wvalid, out_wready, in_arvalid, out_arready, out_bvalid,
               in_bready, out_rvalid, in_rready);

    // handshakes of this cycle
    evt_hs = core_known && (out_ready_free ? out_evt_ready === 1'b1 : p_evt_ready) && in_evt_valid;
    gnt_hs = core_known && p_gnt_valid && in_gnt_ready;

    if (core_request >= 0 && txn_arrival[core_request] == cyc && (!core_known || core_reset)) begin
      if (txn_state[core_request] != 0)
        txn_state[core_request] = 3;
      txn_done[core_request] = 1;
      core_request = -1;
    end
    if (core_known && !core_reset)
      core_cycle(evt_hs, gnt_hs);
    if (core_known && (early || core_reset)) begin
      // transactions waiting for the core see its reset
      for (int k = 0; k < txn_count; k++)
        txn_maybe_error[txn_index(k)] = 1;
    end

    // counter history, indexed by cycle
    history_grants[int'(cyc % 64'(HISTORY))] = grants_count;
    history_events[int'(cyc % 64'(HISTORY))] = events_count;
    history_discards[int'(cyc % 64'(HISTORY))] = discards_count;

    if (cfg_edge_next) begin
      if (judged && !cfg_reset && !cfg_early) begin
        if (b_wait && (out_bvalid !== 1'b1 || out_bresp !== b_last))
          model_error("write response changed before it was taken");
        if (r_wait && (out_rvalid !== 1'b1 || out_rresp !== r_last_resp || out_rdata !== r_last_data))
          model_error("read response changed before it was taken");
      end
      if (core_known && cfg_known && !cfg_early && !cfg_reset)
        cfg_edge(cyc + 1);
      b_wait = out_bvalid === 1'b1 && !in_bready;
      r_wait = out_rvalid === 1'b1 && !in_rready;
      b_last = out_bresp;
      r_last_resp = out_rresp;
      r_last_data = out_rdata;
    end

    // core reset synchronizer: two flops, then four
    core_chain = {core_chain[4:0], in_rst_n};
    if (core_chain_edges < 6)
      core_chain_edges++;
    early_history = {early_history[2:0], early};
    reset_history = {reset_history[2:0], core_reset};
    early = !core_chain[1];
    core_reset = !core_chain[5];
    if (core_chain_edges >= 6 && core_reset) begin
      if (core_known && !reset_history[0]) begin
        // a core reset strands table writes in flight
        for (int k = 0; k < txn_count; k++)
          mark_uncertain(txn_index(k));
        if (table_request >= 0)
          mark_uncertain(table_request);
        if (window_active && window_txn >= 0)
          mark_uncertain(window_txn);
        for (int k = 0; k < txn_count; k++)
          if (txn_state[txn_index(k)] == 1)
            txn_state[txn_index(k)] = 3;
      end
      core_known = 1;
      core_reset_state();
    end
    if (core_known && early && !early_history[0]) begin
      // table writes not yet done when the early reset rises become uncertain
      for (int k = 0; k < txn_count; k++)
        mark_uncertain(txn_index(k));
    end

    // configuration reset synchronizer: two flops, then two
    if (cfg_edge_next) begin
      bit was_early;
      was_early = cfg_early;
      cfg_early_before = cfg_early;
      cfg_chain = {cfg_chain[2:0], in_cfg_rst_n};
      if (cfg_chain_edges < 4)
        cfg_chain_edges++;
      cfg_early = !cfg_chain[1];
      cfg_reset = !cfg_chain[3];
      if (cfg_chain_edges >= 4 && cfg_reset)
        cfg_known = 1;
      if (cfg_early && !was_early && cfg_known)
        cfg_drop_all();
      if (cfg_reset)
        cfg_drop_all();
    end

    judged = core_known && cfg_known;

    // outputs of the next cycle
    p_evt_ready = core_known && !early && !core_reset && !init_busy && buffer_count < 2;
    p_gnt_valid = core_known && !core_reset && fifo_count > 0;
    p_gnt_member = fifo[0];
  endtask

  // outputs of the cycle now running against the predictions
  task automatic check_outputs();
    bit readies_low;
    // The first synchronizer flop drives only the second, so a ready flop sees the early reset one cycle
    // late: in the first cycle of an early reset the readies are free and the handshake follows the port.
    out_ready_free = early && !early_history[0];
    if (!judged)
      return;
    if (evt_ready !== p_evt_ready && !out_ready_free)
      model_error($sformatf("evt_ready %b, expected %b", evt_ready, p_evt_ready));
    if (gnt_valid !== p_gnt_valid)
      model_error($sformatf("gnt_valid %b, expected %b (expected member %0d)", gnt_valid, p_gnt_valid, p_gnt_member));
    else if (p_gnt_valid && gnt_member !== p_gnt_member)
      model_error($sformatf("gnt_member %0d, expected %0d", gnt_member, p_gnt_member));
    if (cfg_clk == 1'b0) begin
      readies_low = (cfg_early && cfg_early_before) || cfg_reset || early_history[1] || reset_history[1] ||
                    reset_history[0] || core_reset;
      if (readies_low && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        model_error("an AXI ready is high while a reset is asserted");
      if (cfg_reset && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        model_error("an AXI response is valid in configuration reset");
      if (s_axi_bvalid === 1'b1 && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
        model_error($sformatf("bresp %b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)
        model_error($sformatf("rresp %b", s_axi_rresp));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        model_error("an AXI control output is unknown");
    end
  endtask

  always @(negedge clk) begin
    if (have_previous) begin
      in_evt_valid = evt_valid === 1'b1;
      in_evt_member = evt_member;
      in_evt_length = evt_length;
      in_evt_after_grant = evt_after_grant === 1'b1;
      in_evt_tag = offer_tag;
      in_gnt_ready = gnt_ready === 1'b1;
      in_rst_n = rst_n === 1'b1;
      in_cfg_rst_n = cfg_rst_n === 1'b1;
      in_awvalid = s_axi_awvalid === 1'b1;
      in_awaddr = s_axi_awaddr;
      in_wvalid = s_axi_wvalid === 1'b1;
      in_wdata = s_axi_wdata;
      in_wstrb = s_axi_wstrb;
      in_bready = s_axi_bready === 1'b1;
      in_arvalid = s_axi_arvalid === 1'b1;
      in_araddr = s_axi_araddr;
      in_rready = s_axi_rready === 1'b1;
      step();
    end
    check_outputs();
    out_evt_ready = evt_ready;
    out_gnt_valid = gnt_valid;
    out_gnt_member = gnt_member;
    out_awready = s_axi_awready;
    out_wready = s_axi_wready;
    out_arready = s_axi_arready;
    out_bvalid = s_axi_bvalid;
    out_rvalid = s_axi_rvalid;
    out_bresp = s_axi_bresp;
    out_rresp = s_axi_rresp;
    out_rdata = s_axi_rdata;
    out_cfg_clk = cfg_clk;
    have_previous = 1;
    -> stepped;
  end

endmodule
