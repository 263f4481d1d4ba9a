`timescale 1ns/1ps
// Self-checking testbench of hqs_top
module hqs_tb;
  import hqs_pkg::*;
  import hqs_model_pkg::*;
  import hqs_traffic_pkg::*;
  import hqs_ring_pkg::*;
  import hqs_ops_pkg::*;

  // Pins
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic enq0_valid = 0;
  logic enq1_valid = 0;
  logic [31:0] enq0_data = 0;
  logic [31:0] enq1_data = 0;
  logic enq0_ready;
  logic enq1_ready;
  logic [3:0] dec_uc_valid;
  logic [31:0] dec_uc_data [4];
  logic dec_mc_valid;
  logic [39:0] dec_mc_data;
  logic [63:0] credit_ret = 0;
  logic [7:0] ring_in_data;
  logic ring_in_strobe;
  logic [7:0] ring_out_data;
  logic ring_out_strobe;
  logic scan_en = 0;
  logic [17:0] scan_in = 0;
  logic [17:0] scan_out;

  hqs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .enq0_valid(enq0_valid),
    .enq0_ready(enq0_ready),
    .enq0_data(enq0_data),
    .enq1_valid(enq1_valid),
    .enq1_ready(enq1_ready),
    .enq1_data(enq1_data),
    .dec_uc0_valid(dec_uc_valid[0]),
    .dec_uc0_data(dec_uc_data[0]),
    .dec_uc1_valid(dec_uc_valid[1]),
    .dec_uc1_data(dec_uc_data[1]),
    .dec_uc2_valid(dec_uc_valid[2]),
    .dec_uc2_data(dec_uc_data[2]),
    .dec_uc3_valid(dec_uc_valid[3]),
    .dec_uc3_data(dec_uc_data[3]),
    .dec_mc_valid(dec_mc_valid),
    .dec_mc_data(dec_mc_data),
    .credit_ret(credit_ret),
    .ring_in_data(ring_in_data),
    .ring_in_strobe(ring_in_strobe),
    .ring_out_data(ring_out_data),
    .ring_out_strobe(ring_out_strobe),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hqs_ring_bfm ring_port (
    .ring_clk(ring_clk),
    .ring_in_data(ring_in_data),
    .ring_in_strobe(ring_in_strobe),
    .ring_out_data(ring_out_data),
    .ring_out_strobe(ring_out_strobe)
  );

  // Run settings
  real period_ns = 1.25;
  // The ring clock is slightly off 10 ns so that its phase against clk drifts
  real ring_half_ns = 5.00683;
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 400000;

  hqs_ref model;
  buffer_manager manager;
  framer_bank framers;
  rng random;
  ring_driver ring;
  bench_ops ops;

  // Clocks; ring_clk starts at an odd offset
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.217;
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    ->clk_edge;
  end

  // Core reset timing, in clk edges: a pin change between edges n and n+1
  // reaches the second synchronizer stage at edge n+2, so registers hold
  // reset values from edge n+3 on; after a rise they run from edge n+3 on
  longint core_act_edge = 3;
  longint core_end_edge = -1;
  bit judge = 0;
  bit [1:0] ready_seen = 0;
  bit [63:0] credit_driven = 0;
  // Credits returned on every port at the edges from credit_extra_from to
  // credit_extra_to, beyond what the framers free
  longint credit_extra_from = -1;
  longint credit_extra_to = -1;
  longint accept_log[$];
  longint malformed_log[$];
  bit accept_log_on = 0;

  task automatic core_pin(bit level);
    rst_n = level;
    if (!level) core_act_edge = cycle + 3;
    else core_end_edge = cycle + 2;
  endtask

  // Lane pins as the design samples them at the rising edge
  bit [1:0] lane_took = 0;
  bit [31:0] lane_took_data [2];

  always @(posedge clk) begin
    lane_took <= {enq1_valid === 1'b1 && enq1_ready === 1'b1, enq0_valid === 1'b1 && enq0_ready === 1'b1};
    lane_took_data[0] <= enq0_data;
    lane_took_data[1] <= enq1_data;
  end

  // Held groups
  // A watched group may take only so many more decisions before an edge. The
  // monitor judges this ahead of the model, so the first failure names the
  // hold that did not last.
  int watch_left[int];
  longint watch_from[int];
  longint watch_until[int];
  string watch_why[int];

  function automatic void watch_group(int id, int frames, longint last_edge, string why);
    watch_left[id] = frames;
    watch_from[id] = cycle;
    watch_until[id] = last_edge;
    watch_why[id] = why;
  endfunction

  function automatic void watch_decision(int id);
    if (!watch_left.exists(id) || cycle > watch_until[id]) return;
    if (watch_left[id] > 0) watch_left[id]--;
    else fail($sformatf("group %0d decided %0d cycles after %s", id - MC_BASE, cycle - watch_from[id], watch_why[id]));
  endfunction

  function automatic void watch_end(int id);
    if (watch_left.exists(id)) watch_left.delete(id);
  endfunction

  // Multicast head watch, judged by the monitor at each edge
  bit mc_head_on = 0;
  int mc_head_id;
  bit [15:0] mc_head_mask;
  longint mc_head_bound;
  longint mc_head_charged[16];
  longint mc_head_seen[16];
  longint mc_head_peak;
  longint mc_head_count;
  longint mc_head_uncharged;

  // Per-cycle monitor and drivers, on the falling edge of clk
  always @(negedge clk) begin
    bit [63:0] next_credit;
    if (judge) begin
      // Transfers at this edge. The record is taken from the pins at the
      // edge, and the buffer manager must have driven exactly that event.
      for (int lane = 0; lane < 2; lane++) begin
        if (!lane_took[lane]) continue;
        if (model.in_reset) fail($sformatf("lane %0d took an event while the core is in reset", lane));
        else if (cycle == core_act_edge)
          fail($sformatf("lane %0d took an event at the edge at which the core reset takes the registers (edge n + 3)", lane));
        if (!manager.lane_valid[lane] || manager.lane_data[lane] != lane_took_data[lane]) begin
          fail($sformatf("bench: lane %0d took %08h at the pins, the buffer manager holds %08h (valid %0b)",
                         lane, lane_took_data[lane], manager.lane_data[lane], manager.lane_valid[lane]));
          continue;
        end
        if (accept_log_on) begin
          accept_log.push_back(cycle * 2 + lane);
          if (model.malformed(lane, lane_took_data[lane])) malformed_log.push_back(cycle * 2 + lane);
        end
        manager.accepted(lane);
      end

      // Decisions driven at this edge
      if (cycle == core_act_edge) begin
        if (dec_uc_valid !== 4'd0 || dec_mc_valid !== 1'b0)
          fail("decision driven at the edge at which the core reset takes the registers");
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (dec_uc_valid[s] === 1'b1) begin
            int serial;
            int id;
            id = model.uc_decision(s, dec_uc_data[s], serial);
            if (serial >= 0) framers.push_uc(id / 128, id, serial);
          end else if (dec_uc_valid[s] !== 1'b0) begin
            fail($sformatf("dec_uc%0d_valid is unknown after reset", s));
          end
        end
        if (dec_mc_valid === 1'b1) begin
          int serial;
          int id;
          watch_decision(MC_BASE + int'(dec_mc_data[21:14]));
          id = model.mc_decision(dec_mc_data, serial);
          if (serial >= 0) framers.push_mc(dec_mc_data[37:22], id, serial);
        end else if (dec_mc_valid !== 1'b0) begin
          fail("dec_mc_valid is unknown after reset");
        end
      end
      if (mc_head_on) mc_head_edge();
      model.credit_edge(credit_driven);

      // Ready must be low in reset and while CTRL.ENABLE is 0
      if (enq0_ready !== 1'b0 && enq0_ready !== 1'b1) fail("enq0_ready is unknown after reset");
      if (enq1_ready !== 1'b0 && enq1_ready !== 1'b1) fail("enq1_ready is unknown after reset");
      if ((model.in_reset || (!model.enable && !model.enable_trans)) && (enq0_ready === 1'b1 || enq1_ready === 1'b1))
        fail($sformatf("enqueue lane ready while %s", model.in_reset ? "the core is in reset" : "CTRL.ENABLE is 0"));

      // Ready falls after the edge at which the synchronized reset asserts,
      // one edge before the registers take their reset values
      if (cycle >= core_act_edge - 1 && cycle <= core_act_edge && (enq0_ready === 1'b1 || enq1_ready === 1'b1))
        fail($sformatf("enqueue ready %0b%0b for edge n + %0d of a core reset, expected 0 from the synchronized reset at edge n + 2",
                       enq1_ready, enq0_ready, cycle - core_act_edge + 4));

      if (cycle == core_act_edge) model.core_reset_act();
      if (cycle == core_end_edge) model.in_reset = 0;

      // Framers and the buffer manager for the next edge
      manager.release_gaps();
      next_credit = framers.tick();
      if (cycle + 1 >= credit_extra_from && cycle + 1 <= credit_extra_to) next_credit = '1;
      credit_driven = next_credit;
      credit_ret = next_credit;
      manager.drive();
      enq0_valid = manager.lane_valid[0];
      enq0_data = manager.lane_data[0];
      enq1_valid = manager.lane_valid[1];
      enq1_data = manager.lane_data[1];
      ready_seen = {enq1_ready === 1'b1, enq0_ready === 1'b1};
      if (cycle > max_cycles) fail($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
    end else if (cycle == core_act_edge) begin
      // First reset has acted: judge from here on
      model.core_reset_act();
      judge = 1;
    end
  end

  // Every output comes from a register, so what the falling edge saw is
  // still there when the next rising edge samples it
  bit [3:0] uc_valid_seen = 0;
  bit mc_valid_seen = 0;

  always @(negedge clk) begin
    uc_valid_seen <= dec_uc_valid;
    mc_valid_seen <= dec_mc_valid;
  end

  always @(posedge clk) begin
    if (judge) begin
      if (enq0_ready !== ready_seen[0] || enq1_ready !== ready_seen[1])
        fail($sformatf("enqueue ready changed between the falling edge and the next rising edge (%0b%0b, was %0b%0b)",
                       enq1_ready, enq0_ready, ready_seen[1], ready_seen[0]));
      if (dec_uc_valid !== uc_valid_seen || dec_mc_valid !== mc_valid_seen)
        fail("a decision valid changed between the falling edge and the next rising edge");
    end
  end

  // Thin wrappers: the work is in bench_ops, whose methods Verilator keeps out of line
  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #0.01;
  endtask

  task automatic wait_decided(int id, longint count, int timeout, string what);
    ops.wait_decided(id, count, timeout, what);
  endtask

  task automatic drain(int timeout, string what);
    ops.drain(timeout, what);
  endtask

  task automatic access(input int hop, input int cmd, input int addr, input bit [31:0] data,
                        output bit [7:0] status, output bit [31:0] rdata, input bit allow_busy = 0);
    ops.access(hop, cmd, addr, data, status, rdata, allow_busy);
  endtask

  task automatic wr(int hop, int addr, bit [31:0] data);
    ops.wr(hop, addr, data);
  endtask

  task automatic rd(input int hop, input int addr, output bit [31:0] data);
    ops.rd(hop, addr, data);
  endtask

  task automatic rd_check(int hop, int addr, bit [31:0] want_value, string what);
    ops.rd_check(hop, addr, want_value, what);
  endtask

  task automatic expect_status(int hop, int cmd, int addr, bit [31:0] data, bit [7:0] want, string what);
    ops.expect_status(hop, cmd, addr, data, want, what);
  endtask

  task automatic mem_read(input int hop, input bit [31:0] address, output bit [31:0] lo, output bit [31:0] hi);
    ops.mem_read(hop, address, lo, hi);
  endtask

  task automatic set_member(int g, bit [15:0] mask);
    ops.set_member(g, mask);
  endtask

  task automatic set_group_class(int g, int c);
    ops.set_group_class(g, c);
  endtask

  task automatic set_queue_class(int q, int c);
    ops.set_queue_class(q, c);
  endtask

  task automatic set_onu_profile(int s, int o, int profile);
    ops.set_onu_profile(s, o, profile);
  endtask

  task automatic wait_sweep();
    ops.wait_sweep();
  endtask

  task automatic enable(bit on);
    ops.enable(on);
  endtask

  task automatic check_drop_counters(string what);
    ops.check_drop_counters(what);
  endtask

  task automatic wait_quiet(int id, int quiet, int timeout, string what);
    ops.wait_quiet(id, quiet, timeout, what);
  endtask

  task automatic wait_fetched(int id, int timeout);
    ops.wait_fetched(id, timeout);
  endtask

  // Start of every run: both resets, the ring idle check, the sweep
  task automatic bring_up();
    bit [63:0] r;
    bit lost;
    int tickets[6];
    repeat (12) @(posedge clk);
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring.pin(1);
    @(negedge clk);
    core_pin(1);
    // The first frames after the resets find every node idle
    ring.wait_slot(ring.rcycle + 2);
    for (int h = 0; h < 6; h++) tickets[h] = ring.send(ring.frame(h, 3, 0, 0));
    for (int h = 0; h < 6; h++) begin
      ring.collect(tickets[h], r, lost);
      if (ring.status_of(r) != RING_ST_IDLE)
        fail($sformatf("hop %0d: fetch after reset answered %02h, expected IDLE", h, ring.status_of(r)));
    end
    wait_sweep();
  endtask

  function automatic real mps(longint count, longint cycles);
    return real'(count) * 1000.0 / (real'(cycles) * period_ns);
  endfunction

  function automatic real real_abs(real v);
    return v < 0.0 ? -v : v;
  endfunction

  // Workload: all sixteen ports backlogged, credits prompt, shapers open
  task automatic test_workload();
    longint window = 2000;
    longint t0;
    real lowest = 1.0e9;
    max_cycles = 60000;
    bring_up();
    enable(1);
    sweep_port_turns();
    sweep_port_block();
    for (int p = 0; p < 16; p++)
      for (int k = 0; k < 8; k++)
        manager.set_backlog(p * 128 + k * 9, 1, 64, 1518);
    tick(600);
    model.stats_clear();
    t0 = cycle;
    tick(int'(window));
    for (int s = 0; s < 4; s++) begin
      real rate = mps(model.n_lane[s], cycle - t0);
      $display("slice %0d: %0d decisions in %0d cycles, %0.1f M/s (ports %0d %0d %0d %0d)", s, model.n_lane[s], cycle - t0, rate,
               model.n_port[4*s], model.n_port[4*s+1], model.n_port[4*s+2], model.n_port[4*s+3]);
      if (rate < lowest) lowest = rate;
      for (int lp = 0; lp < 4; lp++) begin
        real share = real'(model.n_port[4*s+lp]) / real'(model.n_lane[s] > 0 ? model.n_lane[s] : 1);
        if (share < 0.18 || share > 0.32)
          fail($sformatf("workload: port %0d took %0.1f%% of slice %0d turns with all four ports backlogged", 4*s+lp, 100.0*share, s));
      end
    end
    $display("workload: %0d lane decisions on consecutive edges", model.lane_back_to_back);
    $display("FIGURE slice_decision_rate_mps %0d", $rtoi(lowest + 0.5));
    drain(20000, "workload");
    sweep_queues();
    check_drop_counters("workload");
  endtask

  // Latency without contention, unicast and multicast
  task automatic test_latency();
    int worst_uc = 0;
    int worst_mc = 0;
    max_cycles = 40000;
    bring_up();
    enable(1);
    for (int i = 0; i < 32; i++) begin
      int q = (i % 16) * 128 + random.range(0, QUEUES_PER_PORT - 1);
      longint prior = model.id_count(q);
      // Every phase of the slice slot and the multicast slot in turn
      tick(8);
      while (cycle % 12 != i % 12) tick(1);
      manager.add_frame(q, random.range(64, 1518));
      wait_decided(q, prior + 1, 400, "unicast latency");
      if (model.lat_last > worst_uc) worst_uc = model.lat_last;
      tick(random.range(3, 12));
    end
    for (int i = 0; i < 32; i++) begin
      int id = MC_BASE + random.range(0, 255);
      longint prior = model.id_count(id);
      tick(8);
      while (cycle % 12 != i % 12) tick(1);
      manager.add_frame(id, random.range(64, 1518));
      wait_decided(id, prior + 1, 400, "multicast latency");
      if (model.lat_last > worst_mc) worst_mc = model.lat_last;
      tick(random.range(3, 12));
    end
    $display("latency: unicast worst %0d cycles, multicast worst %0d cycles", worst_uc, worst_mc);
    $display("FIGURE enq_to_decision_cycles %0d", worst_uc > worst_mc ? worst_uc : worst_mc);
    if (worst_uc > 15) fail($sformatf("unicast enqueue-to-decision latency %0d cycles without contention, above 15", worst_uc));
    if (worst_mc > 15) fail($sformatf("multicast enqueue-to-decision latency %0d cycles without contention, above 15", worst_mc));
    drain(5000, "latency");
    review_lone_group_once();
    check_drop_counters("latency");
  endtask

  // Window contract: bursts kept within the contract, then a breach
  task automatic test_bursts();
    int q;
    int g;
    int lens[$];
    max_cycles = 150000;
    bring_up();
    enable(1);

    // Idle port
    q = 2 * 128 + 5;
    for (int i = 0; i < 16; i++) lens.push_back(random.range(64, 1518));
    manager.add_frames(q, lens);
    wait_decided(q, 16, 4000, "sixteen-frame burst on an idle port");

    // Saturated port: four busy queues on the port and three busy ports beside it
    for (int k = 0; k < 4; k++) manager.set_backlog(6 * 128 + 20 + k, 1, 1000, 1518);
    for (int p = 4; p < 8; p++)
      if (p != 6)
        for (int k = 0; k < 2; k++) manager.set_backlog(p * 128 + 30 + k, 1, 64, 1518);
    tick(600);
    q = 6 * 128 + 41;
    lens.delete();
    for (int i = 0; i < 16; i++) lens.push_back(random.range(64, 1518));
    manager.add_frames(q, lens);
    wait_decided(q, 16, 30000, "sixteen-frame burst on a saturated port");
    drain(30000, "window bursts");
    check_drop_counters("window bursts kept the contract");

    // Breach on a queue: port 10 stops at its shaper with three frames in the window
    wr(slice_hop(2), A_PORT_RATE + 8, 0);
    wr(slice_hop(2), A_PORT_BURST + 8, 0);
    q = 10 * 128 + 7;
    lens.delete();
    for (int i = 0; i < 10; i++) lens.push_back(16383);
    manager.add_frames(q, lens);
    tick(100);
    wait_quiet(q, 500, 8000, "port 10 with PORT_RATE 0");
    if (manager.unfetched_count(q) != 3 || model.pending_count(q) != 3)
      fail($sformatf("window breach setup: %0d frames announced and undecided, expected 3", model.pending_count(q)));
    for (int i = 0; i < 13; i++) manager.add_script(1, manager.event_word(q, 100 + i), 1);
    tick(200);
    rd_check(slice_hop(2), A_DROP, 13, "thirteen events beyond a full queue window");
    wr(slice_hop(2), A_PORT_RATE + 8, 'hFFFF);
    wr(slice_hop(2), A_PORT_BURST + 8, 'hFFFF);
    wait_decided(q, 10, 8000, "queue after its shaper reopened");

    // Breach on a group: port 15 full, two frames in the top's multicast
    // entries, two in the group window, three dropped
    g = MC_BASE + 20;
    set_member(20, 16'h8000);
    framers.mode[15] = STUCK;
    q = 15 * 128;
    lens.delete();
    for (int i = 0; i < 8; i++) lens.push_back(500);
    manager.add_frames(q, lens);
    wait_decided(q, 8, 3000, "filling port 15");
    tick(100);
    manager.add_frames(g, '{700, 800});
    tick(300);
    if (model.id_count(g) != 0) fail("group decided while its only port has no free entry");
    manager.add_script(0, manager.event_word(g, 900), 0);
    manager.add_script(0, manager.event_word(g, 1000), 0);
    for (int i = 0; i < 3; i++) manager.add_script(0, manager.event_word(g, 1100 + i), 1);
    tick(200);
    rd_check(HOP_MCAST, A_DROP, 3, "three events beyond a full group window");
    framers.set_prompt(15);
    wait_decided(g, 4, 4000, "group after its port drained");

    drain(20000, "window breach");
    check_drop_counters("window breach");
    wr(slice_hop(2), A_DROP, 0);
    wr(HOP_MCAST, A_DROP, 32'h1234_0000);
    check_drop_counters("after writes to DROP_COUNT");
  endtask

  // Enqueues to a queue or group around its own decisions
  task automatic test_enq_vs_dec();
    max_cycles = 150000;
    bring_up();
    enable(1);
    for (int round = 0; round < 3; round++) begin
      int id = round == 0 ? 3 * 128 + 17 : round == 1 ? 9 * 128 + 40 : MC_BASE + 33;
      int lane = id < MC_BASE ? id % 2 : (id - MC_BASE) % 2;
      if (round == 1)
        for (int p = 8; p < 12; p++)
          if (p != 9)
            for (int k = 0; k < 2; k++) manager.set_backlog(p * 128 + 50 + k, 1);
      for (int gap = 0; gap < 16; gap++) begin
        // A pair, and for a queue a triple; every group meets its own
        // decision in sweep_group_pairs
        for (int rep = 0; rep < (id < MC_BASE ? 2 : 1); rep++) begin
          longint prior = model.id_count(id);
          int n = (rep == 1) ? 3 : 2;
          tick(random.range(1, 6));
          manager.add_script(lane, manager.event_word(id, random.range(64, 1518)), 0, cycle + 1);
          manager.add_script(lane, manager.event_word(id, random.range(64, 1518)), 0, cycle + 1 + gap);
          if (n == 3) manager.add_script(lane, manager.event_word(id, random.range(64, 1518)), 0, cycle + 1 + gap + random.range(0, 8));
          wait_decided(id, prior + n, 3000, $sformatf("enqueue %0d cycles behind the head of id %0d", gap, id));
          wait_fetched(id, 500);
        end
      end
      manager.stop_all_backlog();
    end
    sweep_group_pairs();

    // Continuous service with random announce delays, and a lone group at full pace
    manager.gap[5 * 128 + 3] = 12;
    manager.set_backlog(5 * 128 + 3, 1);
    manager.gap[MC_BASE + 34] = 10;
    manager.set_backlog(MC_BASE + 34, 1);
    manager.set_backlog(MC_BASE + 35, 1, 64, 200);
    manager.set_backlog(12 * 128 + 60, 1, 64, 128);
    tick(1000);
    drain(10000, "enqueue against decision");
    review_group_enqueue_at_pop();
    check_drop_counters("enqueue against decision");
  endtask

  // ONU blocking: all but two queues of port 5 on slow ONUs, two on an open one
  task automatic test_onu_block();
    int h = slice_hop(1);
    longint window = 3000;
    longint t0;
    real need = 74.4e6 * 1.25e-9;
    int onu_incr = 1536;
    int onu_slices[3] = '{0, 2, 3};
    int onu_ports[11] = '{0, 1, 2, 3, 8, 9, 10, 11, 12, 14, 15};
    int slow_ports[3] = '{4, 6, 7};
    max_cycles = 100000;
    bring_up();
    enable(1);
    sweep_onus();
    wr(h, A_PROFILE_INCR, 4000);
    wr(h, A_PROFILE_TOL, 0);
    set_onu_profile(1, 64, 1);
    wr(slice_hop(3), A_PORT_RATE + 4, 2560);
    wr(slice_hop(3), A_PORT_BURST + 4, 3000);
    model.port_track_start(13);
    // Every ONU of slices 0, 2 and 3 on profile 0, one frame per about 400
    // cycles each, which is within the 30 ticks that a release stamp reaches.
    // Port 13 keeps its own test, so its ONUs stay idle and the one of its
    // two queues goes to an open profile.
    foreach (onu_slices[i]) begin
      wr(slice_hop(onu_slices[i]), A_PROFILE_INCR, onu_incr);
      wr(slice_hop(onu_slices[i]), A_PROFILE_TOL, 0);
    end
    set_onu_profile(3, 64 + 1, 1);
    enable(1);
    for (int i = 0; i < QUEUES_PER_PORT; i++) manager.set_backlog(5 * 128 + i, 1, 64, 80);
    // The other ports of slice 1 share port 5's slow profile
    foreach (slow_ports[k])
      for (int i = 0; i < QUEUES_PER_PORT; i++) manager.set_backlog(slow_ports[k] * 128 + i, 1, 64, 72);
    foreach (onu_ports[k])
      for (int i = 0; i < QUEUES_PER_PORT; i++) manager.set_backlog(onu_ports[k] * 128 + i, 1, 64, 72);
    manager.set_backlog(13 * 128 + 2, 1);
    manager.set_backlog(13 * 128 + 3, 1);
    tick(1500);
    model.log_q.delete();
    model.log_on = 1;
    model.stats_clear();
    t0 = cycle;
    tick(int'(window));
    model.log_on = 0;
    $display("onu_block: port 5 %0d decisions in %0d cycles, %0.1f M/s at this clock, %0.1f M/s scaled to 1.25 ns",
             model.n_port[5], cycle - t0, mps(model.n_port[5], cycle - t0), real'(model.n_port[5]) * 1000.0 / (real'(cycle - t0) * 1.25));
    if (real'(model.n_port[5]) < need * real'(cycle - t0))
      fail($sformatf("port 5 with one open ONU reached %0.4f decisions per cycle, below 74.4 M/s at 1.25 ns",
                     real'(model.n_port[5]) / real'(cycle - t0)));
    for (int o = 1; o < QUEUES_PER_PORT / 2; o++) begin
      int sent = 0;
      foreach (model.log_q[i])
        if (model.log_q[i].id == 5 * 128 + 2 * o || model.log_q[i].id == 5 * 128 + 2 * o + 1) sent++;
      if (sent == 0) fail($sformatf("slow ONU %0d of slice 1 sent nothing in %0d cycles while backlogged", 64 + o, window));
    end
    if (real'(model.bytes_uc_port[13]) < 0.8 * 10.0 * real'(cycle - t0))
      fail($sformatf("port 13 shaped to 10 bytes per cycle sent only %0d bytes in %0d cycles", model.bytes_uc_port[13], cycle - t0));
    // An ONU is eligible at most 2^ONU_TICK + 16 cycles after it conforms
    // (ONU_TICK is 4). These slices run at about 60% of their slots, and 96
    // more cycles cover the turns of ONUs that conform together.
    foreach (onu_slices[i]) begin
      int s = onu_slices[i];
      $display("onu_block: latest decision of a slice %0d ONU after it conforms with a frame ready: %0.0f cycles (ONU %0d)",
               s, model.onu_late_max[s], model.onu_late_onu[s]);
      if (model.onu_late_max[s] > real'(16 + 16 + 96))
        fail($sformatf("slice %0d ONU %0d decided %0.0f cycles after it conformed with a frame ready",
                       s, model.onu_late_onu[s], model.onu_late_max[s]));
    end
    // That wait is little against the 400 cycles of a frame, so each port
    // gets most of what its 32 ONUs allow
    foreach (onu_ports[k]) begin
      int p = onu_ports[k];
      real allowed = real'(QUEUES_PER_PORT / 2) * 256.0 / real'(onu_incr) * real'(cycle - t0);
      $display("onu_block: port %0d %0d bytes in %0d cycles, its ONUs allow %0.0f", p, model.bytes_uc_port[p], cycle - t0, allowed);
      if (real'(model.bytes_uc_port[p]) < 0.8 * allowed)
        fail($sformatf("port %0d with every ONU backlogged sent %0d bytes in %0d cycles, below 80%% of the %0.0f that its ONUs allow",
                       p, model.bytes_uc_port[p], cycle - t0, allowed));
    end
    model.log_q.delete();
    wr(h, A_PROFILE_INCR, 0);
    manager.stop_all_backlog();
    drain(20000, "ONUs");

    // Slice 0 ports shaped to 1/16 byte per cycle with no burst, and frames of
    // one byte, so that a token count off by one byte shows at once. With no
    // burst the gains during the slice's pipeline are lost, so the ports reach
    // only about three quarters of their rate.
    foreach (onu_slices[i]) wr(slice_hop(onu_slices[i]), A_PROFILE_INCR, 0);
    for (int p = 0; p < 4; p++) begin
      wr(slice_hop(0), A_PORT_RATE + 4 * p, 16);
      wr(slice_hop(0), A_PORT_BURST + 4 * p, 0);
      model.port_track_start(p);
      for (int k = 0; k < 2; k++) manager.set_backlog(p * 128 + 30 + k, 1, 1, 1);
    end
    tick(300);
    model.stats_clear();
    t0 = cycle;
    tick(1500);
    for (int p = 0; p < 4; p++)
      if (real'(model.bytes_uc_port[p]) < 0.5 * real'(cycle - t0) / 16.0)
        fail($sformatf("port %0d shaped to 1/16 byte per cycle sent only %0d bytes in %0d cycles", p, model.bytes_uc_port[p], cycle - t0));
    drain(20000, "onu_block");
    sweep_onu_edge(1500);
    review_profile_at_limit();
    check_drop_counters("onu_block");
    review_release_after_tolerance();
  endtask

  // Port shaper of port 14 under multicast accounting alone. Thirteen frames
  // of 16,383 bytes in two groups take its count from the burst to the floor
  // of -2^25, and a unicast frame announced after the last of them must wait
  // for the refill at PORT_RATE 0x2000 (32 bytes a cycle).
  task automatic shaper_floor();
    int p = 14;
    int s = p / 4;
    int even = MC_BASE + 202;
    int odd = MC_BASE + 203;
    int q = p * 128 + 20;
    longint rate = 'h2000;
    longint cap;
    longint floor_fine = -(longint'(1) << 25);
    longint tokens;
    longint earliest = -1;
    longint decided;
    longint prior_even = model.id_count(even);
    longint prior_odd = model.id_count(odd);
    longint prior_q = model.id_count(q);
    longint edges[$];
    manager.stop_all_backlog();
    drain(20000, "before the port shaper floor");

    // Port 14 alone in two groups, its framer prompt
    wr(HOP_TOP, A_FRAMER_DEPTH, 15);
    wr(slice_hop(s), A_DEBT_LIMIT, 'h7FFF);
    wr(slice_hop(s), A_PORT_RATE + 4 * (p % 4), rate);
    set_member(202, 16'(1 << p));
    set_member(203, 16'(1 << p));
    framers.set_prompt(p, 1);

    // Thirteen charges, then one unicast frame
    model.log_q.delete();
    model.log_on = 1;
    manager.add_frames(even, '{16383, 16383, 16383, 16383, 16383, 16383, 16383});
    manager.add_frames(odd, '{16383, 16383, 16383, 16383, 16383, 16383});
    wait_decided(even, prior_even + 7, 3000, "16,383-byte frames of group 202");
    wait_decided(odd, prior_odd + 6, 3000, "16,383-byte frames of group 203");
    model.log_on = 0;
    foreach (model.log_q[i])
      if (model.log_q[i].lane == 4 && model.log_q[i].mask[p]) edges.push_back(model.log_q[i].cyc);
    model.log_q.delete();

    manager.add_frame(q, 64);
    wait_decided(q, prior_q + 1, 8000, "unicast frame of a port below its shaper floor");
    decided = model.last_dec[q];

    // Earliest edge at which the count can be non-negative again. It starts
    // at the burst and takes each charge at its decision edge, and both make
    // that edge early. The gain comes before the charge, as in a cycle that
    // takes both.
    cap = 256 * longint'(model.port_burst[p]);
    tokens = cap;
    for (longint t = edges[0]; earliest < 0; t++) begin
      tokens = tokens >= cap - rate ? cap : tokens + rate;
      foreach (edges[i]) if (edges[i] == t) tokens -= 256 * longint'(MAX_LEN);
      if (tokens < floor_fine) tokens = floor_fine;
      if (t >= edges[edges.size() - 1] && tokens >= 0) earliest = t;
    end
    $display("multicast: port %0d charged %0d frames of 16,383 bytes in %0d cycles, unicast decided %0d cycles after the last, count non-negative after %0d",
             p, edges.size(), edges[edges.size() - 1] - edges[0], decided - edges[edges.size() - 1],
             earliest - edges[edges.size() - 1]);

    if (edges.size() != 13) fail($sformatf("bench: %0d multicast decisions on port %0d, expected 13", edges.size(), p));
    if (decided <= earliest)
      fail($sformatf("port %0d: unicast decided %0d cycles after the last multicast charge, before its count of 1/256 bytes, floored at -2^25, is non-negative again (%0d cycles)",
                     p, decided - edges[edges.size() - 1], earliest - edges[edges.size() - 1]));
    if (decided > earliest + 64)
      fail($sformatf("port %0d: unicast decided %0d cycles after its count is non-negative again", p, decided - earliest));

    drain(2000, "port shaper floor");
    wr(slice_hop(s), A_PORT_RATE + 4 * (p % 4), 'hFFFF);
    wr(HOP_TOP, A_FRAMER_DEPTH, 8);
    framers.set_prompt(p);
  endtask

  // Multicast: held groups, lane ready behind a multicast burst, DRR stay
  task automatic test_multicast();
    longint t0;
    longint window = 1500;
    int a;
    int b;
    int c;
    int seq_ids[$];
    int held_port[4] = '{1, 6, 11, 12};
    longint a_prior;
    longint b_prior;
    longint backlogged_slots;
    max_cycles = 300000;
    bring_up();

    // One group in eight has one member port, in one of four slices, and is
    // held by that slice after its first frame
    for (int k = 0; k < 4; k++) begin
      int groups[$];
      for (int g = 1 + 8 * k; g < 256; g += 32) groups.push_back(g);
      ops.set_members(groups, 16'(1 << held_port[k]));
    end
    // A limit of 500 bytes holds the groups of 1,000-byte frames after their
    // first frame, while a 64-byte group stays below it between two walk
    // visits, so only the held groups lose their turn.
    for (int s = 0; s < 4; s++) begin
      wr(slice_hop(s), A_DEBT_LIMIT, 500);
      wr(slice_hop(s), A_DEBT_REPAY + 4 * (held_port[s] % 4), 64);
    end
    enable(1);
    for (int g = 0; g < 256; g++) manager.set_backlog(MC_BASE + g, 1, g % 8 == 1 ? 1000 : 64, 1518);
    tick(1200);
    model.stats_clear();
    model.log_q.delete();
    model.log_on = 1;
    t0 = cycle;
    // A slot counts only when some group that no slice holds has had a frame
    // announced for 16 cycles or more, since a group is decided only once its
    // frame has reached the multicast partition and the framers' fetches
    // decide how fast the buffer manager refills the windows.
    backlogged_slots = 0;
    for (longint k = 0; k < window / 4; k++) begin
      bit ready_group = 0;
      tick(4);
      for (int g = 0; g < 256 && !ready_group; g++) begin
        if (g % 8 == 1 || !model.pending.exists(MC_BASE + g)) continue;
        if (model.pending[MC_BASE + g].size() > 0 && model.pending[MC_BASE + g][0].accepted + 16 <= cycle) ready_group = 1;
      end
      if (ready_group) backlogged_slots++;
    end
    model.log_on = 0;
    begin
      longint held_type = 0;
      int gaps[5] = '{0, 0, 0, 0, 0};
      longint last = -1;
      foreach (model.log_q[i]) begin
        if (model.log_q[i].lane != 4) continue;
        if (last >= 0) gaps[model.log_q[i].cyc - last > 8 ? 4 : (model.log_q[i].cyc - last) / 2 - 2 < 0 ? 0 : (model.log_q[i].cyc - last) / 2 - 2]++;
        last = model.log_q[i].cyc;
      end
      model.log_q.delete();
      $display("multicast: gaps between multicast decisions: 4-5 cycles %0d, 6-7 %0d, 8 %0d, more %0d", gaps[0], gaps[1], gaps[2], gaps[4]);
      for (int g = 1; g < 256; g += 8) held_type += model.id_count(MC_BASE + g);
      $display("multicast: %0d decisions in %0d cycles with 32 groups held, %0d of them from held groups",
               model.n_mc, cycle - t0, held_type);
      $display("multicast: %0d of %0d slots had a group backlogged that no slice holds", backlogged_slots, window / 4);
      if (real'(model.n_mc) < 0.95 * real'(backlogged_slots))
        fail($sformatf("multicast lane gave %0d decisions in %0d slots with a backlogged group that no slice holds, below 95%%",
                       model.n_mc, backlogged_slots));
    end
    manager.stop_all_backlog();
    for (int s = 0; s < 4; s++) wr(slice_hop(s), A_DEBT_LIMIT, 'h7FFF);
    drain(30000, "held groups");

    // Lane ready stays high for unicast events behind a multicast burst
    for (int lane = 0; lane < 2; lane++) begin
      int worst = 0;
      accept_log.delete();
      accept_log_on = 1;
      model.lat_max_uc = 0;
      for (int i = 0; i < 4; i++) manager.add_script(lane, manager.event_word(MC_BASE + 100 + 2 * i + lane, 200), 0);
      for (int i = 0; i < 8; i++) manager.add_script(lane, manager.event_word((i % 4) * 512 + (i / 4) * 128 + 2 * i + 10 + lane, 300), 0);
      tick(200);
      accept_log_on = 0;
      if (accept_log.size() != 12) fail($sformatf("lane %0d: %0d of 12 events taken", lane, accept_log.size()));
      for (int i = 1; i < accept_log.size(); i++)
        if (accept_log[i] / 2 != accept_log[i - 1] / 2 + 1)
          fail($sformatf("lane %0d: event %0d behind a multicast burst waited %0d cycles", lane, i, accept_log[i] / 2 - accept_log[i - 1] / 2 - 1));
      if (model.lat_max_uc > 15) fail($sformatf("unicast behind a multicast burst took %0d cycles", model.lat_max_uc));
    end
    drain(5000, "multicast burst");

    // Two groups with two frames each in the partition, released together:
    // each group's second frame follows its first
    c = MC_BASE + 200;
    a = MC_BASE + 64;
    b = MC_BASE + 68;
    set_member(200, 16'h4000);
    framers.mode[14] = STUCK;
    manager.add_frames(14 * 128 + 9, '{300, 300, 300, 300, 300, 300, 300, 300});
    wait_decided(14 * 128 + 9, 8, 3000, "filling port 14");
    manager.add_frames(c, '{500, 500});
    tick(300);
    a_prior = model.id_count(a);
    b_prior = model.id_count(b);
    manager.add_frames(a, '{64, 64});
    manager.add_frames(b, '{1500, 1500});
    tick(300);
    if (model.id_count(a) != a_prior || model.id_count(b) != b_prior) fail("groups decided while the top's multicast entries were full");
    model.log_q.delete();
    model.log_on = 1;
    framers.set_prompt(14);
    wait_decided(a, a_prior + 2, 2000, "group of 64-byte frames");
    wait_decided(b, b_prior + 2, 2000, "group of 1500-byte frames");
    model.log_on = 0;
    foreach (model.log_q[i]) if (model.log_q[i].lane == 4) seq_ids.push_back(model.log_q[i].id);
    foreach (seq_ids[i]) begin
      if ((seq_ids[i] == a || seq_ids[i] == b) && i + 1 < seq_ids.size()) begin
        if (seq_ids[i + 1] != seq_ids[i])
          fail($sformatf("group %0d moved on after its first frame with its second in the window (next decision group %0d)",
                         seq_ids[i] - MC_BASE, seq_ids[i + 1] - MC_BASE));
        break;
      end
    end
    for (int i = 0; i < seq_ids.size(); i++) begin
      if (seq_ids[i] == (seq_ids[0] == a ? b : a) && i + 1 < seq_ids.size()) begin
        if (seq_ids[i + 1] != seq_ids[i])
          fail($sformatf("group %0d moved on after its first frame with its second in the window", seq_ids[i] - MC_BASE));
        break;
      end
    end
    model.log_q.delete();
    drain(5000, "stay check");

    // Both groups kept busy, and one group alone at full pace
    model.stats_clear();
    manager.set_backlog(a, 1, 64, 64);
    manager.set_backlog(b, 1, 1500, 1500);
    tick(1000);
    $display("multicast: 64-byte group %0d bytes in %0d frames, 1500-byte group %0d bytes in %0d frames",
             model.id_bytes(a), model.id_count(a), model.id_bytes(b), model.id_count(b));
    manager.stop_all_backlog();
    drain(5000, "two groups");
    manager.set_backlog(MC_BASE + 72, 1, 64, 300);
    tick(500);
    drain(5000, "one group alone");
    review_held_group();
    shaper_floor();
    check_drop_counters("multicast");
  endtask

  // Holds: each slice in turn holds every group. Every group has a port in
  // each slice, and PORT_DISABLE keeps all but the slice under test out of
  // the decisions, so only that slice adds debt.
  task automatic test_holds();
    int repay = 400;
    longint phase_cycles = 2500;
    access_t list[$];
    max_cycles = 120000;
    bring_up();

    // Local port (g + s) % 4 in slice s, so four masks cover every group
    for (int c = 0; c < 4; c++) begin
      int groups[$];
      bit [15:0] mask = 0;
      for (int s = 0; s < 4; s++) mask[4 * s + (c + s) % 4] = 1;
      for (int g = c; g < 256; g += 4) groups.push_back(g);
      ops.write_members(groups, mask);
    end
    // A repayment of 400 bytes keeps a group of average length below one frame
    // per walk, so the lane has room to show a group that should be held
    for (int p = 0; p < 16; p++)
      list.push_back(item(slice_hop(p / 4), 1, A_DEBT_REPAY + 4 * (p % 4), repay, "DEBT_REPAY"));
    ops.stream(list);
    enable(1);

    // A frame of exactly DEBT_REPAY bytes, against a limit of 0 in every
    // slice, is repaid at the group's next walk visit, which releases it.
    // Four groups, one of each mask, get their next frame once the hold is in
    // place, so each frame after the first waits for that release: one walk
    // at most, and 160 cycles for the accounting, the two messages and the
    // decision.
    list.delete();
    for (int s = 0; s < 4; s++) list.push_back(item(slice_hop(s), 1, A_DEBT_LIMIT, 0, "DEBT_LIMIT"));
    ops.stream(list);
    model.log_q.delete();
    model.log_on = 1;
    for (int j = 1; j <= 3; j++) begin
      for (int g = 0; g < 4; g++) manager.add_frame(MC_BASE + g, repay);
      for (int g = 0; g < 4; g++) wait_decided(MC_BASE + g, j, 2500, "frame of DEBT_REPAY bytes");
      tick(100);
    end
    model.log_on = 0;
    for (int g = 0; g < 4; g++) begin
      longint last = -1;
      foreach (model.log_q[i]) begin
        if (model.log_q[i].id != MC_BASE + g) continue;
        if (last >= 0 && model.log_q[i].cyc - last > 1024 + 160)
          fail($sformatf("group %0d decided %0d cycles after a frame of DEBT_REPAY bytes, more than one walk later",
                         g, model.log_q[i].cyc - last));
        last = model.log_q[i].cyc;
      end
    end
    model.log_q.delete();
    list.delete();
    for (int s = 0; s < 4; s++) list.push_back(item(slice_hop(s), 1, A_DEBT_LIMIT, 'h7FFF, "DEBT_LIMIT"));
    ops.stream(list);
    tick(1100);

    // The slice under test gets a limit of 0 while its ports are still
    // disabled, so every decision that charges it is judged against that
    // limit. The slice before it gets 0x7FFF, which releases its groups
    // within one walk.
    for (int k = 0; k < 4; k++) begin
      bit [15:0] slice_ports = 16'hF << (4 * k);
      bit decided[256] = '{default: 0};
      int missing = 0;
      wr(slice_hop(k), A_DEBT_LIMIT, 0);
      if (k > 0) wr(slice_hop(k - 1), A_DEBT_LIMIT, 'h7FFF);
      model.log_q.delete();
      model.log_on = 1;
      wr(HOP_TOP, A_PORT_DISABLE, {16'd0, ~slice_ports});
      if (k == 0)
        for (int g = 0; g < 256; g++) manager.set_backlog(MC_BASE + g, 1, 64, 1518);
      tick(int'(phase_cycles));
      model.log_on = 0;
      foreach (model.log_q[i])
        if (model.log_q[i].lane == 4 && (model.log_q[i].mask & slice_ports) != 0) decided[model.log_q[i].id - MC_BASE] = 1;
      model.log_q.delete();
      foreach (decided[g]) if (!decided[g]) missing++;
      $display("holds: slice %0d, %0d multicast decisions so far, %0d of 256 groups decided on its ports", k, model.n_mc, 256 - missing);
      if (missing > 0)
        fail($sformatf("slice %0d under test: %0d groups had no decision on its ports in %0d cycles", k, missing, phase_cycles));
    end

    manager.stop_all_backlog();
    wr(slice_hop(3), A_DEBT_LIMIT, 'h7FFF);
    wr(HOP_TOP, A_PORT_DISABLE, 0);
    drain(10000, "holds");
    check_drop_counters("holds");
  endtask

  // Resets

  task automatic reset_traffic_on();
    for (int p = 0; p < 16; p++) framers.set_rate(p, 10);
    set_member(8, 16'h0101);
    enable(1);
    for (int p = 0; p < 16; p++)
      for (int k = 0; k < 2; k++) manager.set_backlog(p * 128 + 40 + k, 1);
    manager.set_backlog(MC_BASE + 8, 1);
    manager.set_backlog(MC_BASE + 9, 1);
  endtask

  // Software's part after a core reset: framers drained, configuration
  // written again, windows announced again, then ENABLE
  task automatic core_recover(string what);
    longint start = cycle;
    int again;
    while (!framers.empty() && cycle - start < 5000) tick(4);
    if (!framers.empty()) fail($sformatf("%s: framers did not drain", what));
    wait_sweep();
    rd_check(HOP_TOP, A_CTRL, 0, {what, ": CTRL after the core reset"});
    rd_check(slice_hop(0), A_QUANTUM, 256, {what, ": QUANTUM[0] after the sweep"});
    set_member(8, 16'h0101);
    again = manager.restart();
    note($sformatf("%s: %0d frames announced again", what, again));
    enable(1);
    tick(300);
  endtask

  task automatic parity_to(int want);
    bit [31:0] data;
    if (ops.ring_accepted % 2 != want) rd(HOP_TOP, A_FRAMER_DEPTH, data);
  endtask

  function automatic bit [31:0] bad_event(int lane);
    return {1'b0, 10'd2, 1'(lane), 6'b000100, 14'd100};
  endfunction

  // Ring reset alone with no access in flight: a false access would repeat
  // the last one, a DROP_COUNT clear
  task automatic ring_reset_idle(int parity);
    longint m;
    bit [63:0] r;
    bit lost;
    int t;
    wr(HOP_TOP, A_TOP_DROP, 0);
    parity_to(parity);
    wr(HOP_TOP, A_TOP_DROP, 0);
    for (int i = 0; i < 5; i++) manager.add_script(1, bad_event(1), 0);
    tick(40);
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring.pin(0);
    for (int i = 0; i < 3; i++) manager.add_script(1, bad_event(1), 0);
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    ring.pin(1);
    m = ring.rcycle;
    ring.wait_slot(m + 2);
    t = ring.send(ring.frame(0, 3, 0, 0));
    ring.collect(t, r, lost);
    if (ring.status_of(r) != RING_ST_IDLE)
      fail($sformatf("fetch in the first ring cycle after a ring reset answered %02h, expected IDLE", ring.status_of(r)));
    tick(100);
    rd_check(HOP_TOP, A_TOP_DROP, model.top_drop, $sformatf("ring reset at parity %0d: DROP_COUNT (a false access clears it)", parity));
  endtask

  // Ring reset alone while a DROP_COUNT clear is in flight, with malformed
  // events arriving every cycle: the count read afterwards shows when the
  // last clear happened
  task automatic ring_reset_mid_access(int parity);
    longint n;
    longint m;
    longint before_edge;
    longint released_edge;
    longint decided;
    int t;
    int count;
    int late;
    int early;
    bit [63:0] r;
    bit lost;
    bit [31:0] data;
    parity_to(1 - parity);
    for (int i = 0; i < 300; i++) manager.add_script(1, bad_event(1), 0);
    malformed_log.delete();
    accept_log_on = 1;
    tick(20);
    ring.wait_slot(ring.rcycle + 1);
    n = ring.rcycle;
    t = ring.send(ring.frame(0, 1, A_TOP_DROP, 0));
    ops.ring_accepted++;
    // The top's node takes byte 7 at ring edge n+8. The pin falls just after
    // byte 7 is driven, so the reset acts after the request is taken and
    // before its answer can come back.
    while (ring.rcycle < n + 7) @(negedge ring_clk);
    #0.1;
    ring_rst_n = 0;
    ring.pin(0);
    @(posedge ring_clk);
    #0.01;
    before_edge = cycle;
    decided = model.n_lane[0] + model.n_lane[1] + model.n_lane[2] + model.n_lane[3];
    repeat (8) @(negedge ring_clk);
    if (model.n_lane[0] + model.n_lane[1] + model.n_lane[2] + model.n_lane[3] == decided)
      fail("no decision while the ring was in reset");
    ring_rst_n = 1;
    ring.pin(1);
    released_edge = cycle;
    m = ring.rcycle;
    ring.wait_slot(m + 2);
    t = ring.send(ring.frame(0, 3, 0, 0));
    ring.collect(t, r, lost);
    if (ring.status_of(r) != RING_ST_IDLE)
      fail($sformatf("fetch in the first ring cycle after a ring reset in mid-access answered %02h, expected IDLE", ring.status_of(r)));
    while (manager.script[1].size() > 0) tick(1);
    tick(10);
    accept_log_on = 0;
    rd(HOP_TOP, A_TOP_DROP, data);
    count = int'(data);
    // The clear in flight completes in the core domain while the ring is in
    // reset, so the count holds every event after some edge between the one
    // that took the request and the release; a clear after the release is a
    // false access
    early = 0;
    late = 0;
    foreach (malformed_log[i]) begin
      if (malformed_log[i] / 2 > before_edge) early++;
      if (malformed_log[i] / 2 > released_edge + 2) late++;
    end
    if (count > early + 1 || count < late - 1) begin
      longint cleared = count < malformed_log.size() ? malformed_log[malformed_log.size() - 1 - count] / 2 : -1;
      fail($sformatf("ring reset in mid-access at parity %0d: DROP_COUNT %0d, expected %0d to %0d (request taken near clk edge %0d, ring reset released near edge %0d, last clear near edge %0d)",
                     parity, count, late, early, before_edge, released_edge, cleared));
    end
    model.top_drop = count;
    rd(HOP_TOP, A_STALL_LIMIT, data);
    wr(HOP_TOP, A_STALL_LIMIT, 'h1234 + parity);
    rd_check(HOP_TOP, A_STALL_LIMIT, 'h1234 + parity, "first write after a ring reset");
  endtask

  // Ring reset alone, one ring cycle long, while a write frame to hop h
  // passes its node, just after byte 0: the node drops the frame, so the
  // register keeps its value and the first fetch after the reset answers IDLE
  task automatic ring_reset_cut_frame(int h);
    int addr = h == HOP_TOP ? A_STALL_LIMIT : A_QUANTUM;
    bit [31:0] kept;
    longint n;
    int t;
    bit [63:0] r;
    bit lost;
    rd(h, addr, kept);
    ring.wait_slot(ring.rcycle + 1);
    n = ring.rcycle;
    t = ring.send(ring.frame(h, 1, addr, kept ^ 'h155));
    // Byte k reaches hop h at ring edge n + 1 + h + k
    while (ring.rcycle < n + 1 + h) @(negedge ring_clk);
    #0.1;
    ring_rst_n = 0;
    ring.pin(0);
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring.pin(1);
    ring.collect(t, r, lost);
    // The fetch comes after what would have been the rest of the frame
    ring.wait_slot(ring.rcycle + 10);
    t = ring.send(ring.frame(h, 3, 0, 0));
    ring.collect(t, r, lost);
    if (ring.status_of(r) != RING_ST_IDLE)
      fail($sformatf("hop %0d: fetch after a ring reset that cut a write frame answered %02h, expected IDLE", h, ring.status_of(r)));
    rd_check(h, addr, kept, $sformatf("hop %0d register after a ring reset cut its write frame", h));
  endtask

  // Core resets with an event held on both lanes and both lanes ready. The
  // pin falls at a different point of the clock period and of the four-cycle
  // slot each time, and the lane monitor judges ready and the transfers
  // around the edge at which the registers take their reset values. Only
  // scripted events run, with prompt framers, so that each recovery is short.
  task automatic core_reset_ready_phases();
    real offsets[4] = '{0.05, 0.2, 0.35, 0.45};
    manager.stop_all_backlog();
    for (int p = 0; p < 16; p++) framers.set_prompt(p);
    drain(20000, "traffic before the core resets with events held");

    for (int k = 0; k < 4; k++) begin
      longint start;
      longint fell;
      enable(1);
      start = cycle;
      for (int lane = 0; lane < 2; lane++)
        for (int p = 0; p < 16; p++)
          manager.add_script(lane, manager.event_word((p + 8 * lane) % 16 * 128 + 46 + 2 * (k % 2) + lane, 200 + 10 * k + p), 0);
      @(negedge clk);
      while (!(enq0_valid && enq1_valid && enq0_ready === 1'b1 && enq1_ready === 1'b1 && cycle % 4 == k) &&
             cycle - start < 100)
        @(negedge clk);
      if (cycle - start >= 100) begin
        fail("bench: both lanes never valid and ready together before a core reset");
        return;
      end

      // Pin low within the period, events still held at edge n + 3
      #(offsets[k] * period_ns);
      core_pin(0);
      fell = cycle;
      tick(3);
      if (!enq0_valid || !enq1_valid)
        fail($sformatf("bench: a lane had no event held at edge n + 3 of core reset %0d", k));
      tick(20 + k);
      @(negedge clk);
      core_pin(1);
      note($sformatf("core reset %0d: pin fell %0.2f periods after edge %0d (slot phase %0d), events held on both lanes",
                     k, 0.5 + offsets[k], fell, fell % 4));

      // Recovery: framers drained, windows announced again, ENABLE
      start = cycle;
      while (!framers.empty() && cycle - start < 5000) tick(4);
      if (!framers.empty()) fail($sformatf("core reset %0d with events held: framers did not drain", k));
      wait_sweep();
      void'(manager.restart());
    end

    enable(1);
    drain(5000, "core resets with events held");
    reset_traffic_on();
    tick(500);
  endtask

  // Core reset while a write of CTRL.ENABLE is in flight: the access ends
  // with DONE_ERR and nothing is enabled afterwards
  task automatic core_reset_mid_access();
    longint n;
    longint target;
    int t;
    int tf;
    bit [63:0] r;
    bit lost;
    bit [7:0] status;
    parity_to(0);
    ring.wait_slot(ring.rcycle + 1);
    n = ring.rcycle;
    t = ring.send(ring.frame(0, 1, A_CTRL, 1));
    // The pin falls just after the top's node takes byte 7
    while (ring.rcycle < n + 8) begin
      @(posedge ring_clk);
      #0.1;
    end
    core_pin(0);
    manager.paused = 1;
    ring.collect(t, r, lost);
    if (ring.status_of(r) == RING_ST_ACCEPTED) ops.ring_accepted++;
    else fail($sformatf("write of CTRL answered %02h", ring.status_of(r)));
    do begin
      tf = ring.send(ring.frame(0, 3, 0, 0));
      ring.collect(tf, r, lost);
    end while (ring.status_of(r) == RING_ST_PENDING);
    if (ring.status_of(r) != RING_ST_DONE_ERR)
      fail($sformatf("write in flight when the core reset was asserted ended with %02h, expected DONE_ERR", ring.status_of(r)));
    tick(30);
    // An access to slice 0 in the first ring cycle after the core reset ends
    target = ring.rcycle + 12;
    ring.wait_slot(target - 9);
    t = ring.send(ring.frame(1, 1, A_QUANTUM, 300));
    tf = ring.send(ring.frame(1, 3, 0, 0));
    while (ring.rcycle < target - 1) begin
      @(posedge ring_clk);
      #0.1;
    end
    #(0.25 * period_ns);
    core_pin(1);
    ring.collect(t, r, lost);
    if (ring.status_of(r) != RING_ST_ACCEPTED) fail($sformatf("request after the core reset answered %02h", ring.status_of(r)));
    else ops.ring_accepted++;
    ring.collect(tf, r, lost);
    while (ring.status_of(r) == RING_ST_PENDING) begin
      tf = ring.send(ring.frame(1, 3, 0, 0));
      ring.collect(tf, r, lost);
    end
    if (ring.status_of(r) != RING_ST_DONE_ERR)
      fail($sformatf("write to slice 0 in the first ring cycle after the core reset ended with %02h, expected DONE_ERR (sweep)",
                     ring.status_of(r)));
    manager.paused = 0;
    core_recover("core reset in mid-access");
  endtask

  // Core reset with the last access a completed write of CTRL.ENABLE, and
  // an access to the top in the first ring cycle after the reset ends
  task automatic core_reset_idle(int parity);
    longint target;
    int t;
    int tf;
    bit [63:0] r;
    bit lost;
    bit [7:0] status;
    bit written;
    parity_to(1 - parity);
    enable(1);
    tick(50);
    @(negedge clk);
    core_pin(0);
    manager.paused = 1;
    tick(40);
    // A read of every node while the core reset is held, fetched 40 ring
    // cycles after its request
    begin
      int tickets[6];
      longint sent[6];
      for (int h = 0; h < 6; h++) tickets[h] = ring.send(ring.frame(h, 2, A_STATUS, 0));
      for (int h = 0; h < 6; h++) begin
        ring.collect(tickets[h], r, lost);
        sent[h] = ring.rcycle;
        if (ring.status_of(r) == RING_ST_ACCEPTED) ops.ring_accepted++;
        else fail($sformatf("hop %0d: read in core reset answered %02h", h, ring.status_of(r)));
      end
      ring.wait_slot(sent[5] + 40);
      for (int h = 0; h < 6; h++) tickets[h] = ring.send(ring.frame(h, 3, 0, 0));
      for (int h = 0; h < 6; h++) begin
        ring.collect(tickets[h], r, lost);
        if (ring.status_of(r) != RING_ST_DONE_ERR)
          fail($sformatf("hop %0d: read while the core reset is held, fetched 40 ring cycles later, answered %02h, expected DONE_ERR",
                         h, ring.status_of(r)));
      end
    end
    target = ring.rcycle + 12;
    ring.wait_slot(target - 8);
    t = ring.send(ring.frame(0, 1, A_STALL_LIMIT, 'h4321));
    tf = ring.send(ring.frame(0, 3, 0, 0));
    while (ring.rcycle < target - 1) begin
      @(posedge ring_clk);
      #0.1;
    end
    #(0.25 * period_ns);
    core_pin(1);
    ring.collect(t, r, lost);
    if (ring.status_of(r) == RING_ST_ACCEPTED) ops.ring_accepted++;
    else fail($sformatf("request to the top after the core reset answered %02h", ring.status_of(r)));
    ring.collect(tf, r, lost);
    while (ring.status_of(r) == RING_ST_PENDING) begin
      tf = ring.send(ring.frame(0, 3, 0, 0));
      ring.collect(tf, r, lost);
    end
    status = ring.status_of(r);
    if (status != RING_ST_DONE_OK && status != RING_ST_DONE_ERR)
      fail($sformatf("write to the top in the first ring cycle after the core reset ended with %02h", status));
    written = status == RING_ST_DONE_OK;
    note($sformatf("write to the top in the first ring cycle after a core reset ended with %02h", status));
    tick(300);
    rd_check(HOP_TOP, A_STALL_LIMIT, written ? 'h4321 : 'hFFFF, "STALL_LIMIT written in the first ring cycle after a core reset");
    manager.paused = 0;
    core_recover($sformatf("core reset at parity %0d", parity));
  endtask

  // Both resets together, released in either order
  task automatic both_resets(bit ring_first);
    longint m;
    int t;
    bit [63:0] r;
    bit lost;
    bit [7:0] status;
    bit [31:0] data;
    enable(1);
    tick(50);
    @(negedge clk);
    core_pin(0);
    manager.paused = 1;
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring.pin(0);
    ops.ring_accepted = 0;
    tick(40);
    if (ring_first) begin
      @(negedge ring_clk);
      ring_rst_n = 1;
      ring.pin(1);
      m = ring.rcycle;
      ring.wait_slot(m + 2);
      t = ring.send(ring.frame(3, 3, 0, 0));
      ring.collect(t, r, lost);
      if (ring.status_of(r) != RING_ST_IDLE)
        fail($sformatf("fetch in the first ring cycle after both resets answered %02h, expected IDLE", ring.status_of(r)));
      tick(60);
      @(negedge clk);
      core_pin(1);
    end else begin
      @(negedge clk);
      core_pin(1);
      tick(60);
      @(negedge ring_clk);
      ring_rst_n = 1;
      ring.pin(1);
      m = ring.rcycle;
      ring.wait_slot(m + 2);
      t = ring.send(ring.frame(0, 3, 0, 0));
      ring.collect(t, r, lost);
      if (ring.status_of(r) != RING_ST_IDLE)
        fail($sformatf("fetch in the first ring cycle after both resets answered %02h, expected IDLE", ring.status_of(r)));
    end
    // A read of the multicast STATUS straight away: in its sweep, or done
    access(HOP_MCAST, 2, A_STATUS, 0, status, data);
    if (status != RING_ST_DONE_ERR && !(status == RING_ST_DONE_OK && data == 1))
      fail($sformatf("multicast STATUS after both resets: %02h with %08h", status, data));
    tick(200);
    manager.paused = 0;
    core_recover(ring_first ? "both resets, ring released first" : "both resets, core released first");
  endtask

  // Queue words cleared by the sweep

  // The last frame that each slice takes before a core reset goes to local
  // port 1 queue 45, which takes nothing after the reset. The sweep clears
  // the whole queue word, so it reads zero afterwards.
  function automatic int cleared_queue(int s);
    return (4 * s + 1) * 128 + 45;
  endfunction

  task automatic last_frames_before_reset();
    for (int s = 0; s < 4; s++) manager.add_frame(cleared_queue(s), 1000 + 3333 * s);
    drain(2000, "last frame of each slice before a core reset");
  endtask

  task automatic check_words_cleared();
    access_t list[$];
    for (int s = 0; s < 4; s++) begin
      int h = slice_hop(s);
      string what = $sformatf("slice %0d local port 1 queue 45 after a core reset, with its last frame before the reset", s);
      list.push_back(item(h, 1, A_MEM_ADDR, {21'd0, 3'd1, 1'b0, 7'd45}, "MEM_ADDR", RING_ST_DONE_OK, 0, 0, 0, 0));
      list.push_back(item(h, 1, A_MEM_CMD, 0, "queue word read", RING_ST_DONE_OK, 0, 0, 0, 0));
      list.push_back(item(h, 2, A_MEM_LO, 0, {what, ", low word"}, RING_ST_DONE_OK, 1, 0));
      list.push_back(item(h, 2, A_MEM_HI, 0, {what, ", high word"}, RING_ST_DONE_OK, 1, 0));
    end
    ring_rounds(list);
    // MEM_DATA now holds the words read, so the next SRAM write sends both halves
    for (int s = 0; s < 4; s++) begin
      model.mem_lo[slice_hop(s)] = 32'hFFFF_FFFF;
      model.mem_hi[slice_hop(s)] = 32'hFFFF_FFFF;
    end
  endtask

  // The first cycles after a core reset: credits returned on every port at
  // the edge at which the reset ends and the two after it, CTRL.ENABLE
  // written at once, and an event to queue 0 of every port and to group 0
  // waiting when the partitions end their sweeps. Each partition decides
  // nothing before its sweep ends and its first frame within 15 cycles of
  // that, and every port still has FRAMER_DEPTH free entries. The queue
  // word of each slice's last frame before the reset reads zero.
  task automatic core_reset_first_cycles();
    longint ends;
    longint first[5] = '{-1, -1, -1, -1, -1};
    longint prior[16];
    manager.stop_all_backlog();
    drain(20000, "traffic before a core reset");
    last_frames_before_reset();
    @(negedge clk);
    core_pin(0);
    manager.paused = 1;
    tick(20);
    @(negedge clk);
    core_pin(1);
    ends = core_end_edge;
    credit_extra_from = ends;
    credit_extra_to = ends + 2;
    model.log_q.delete();
    model.log_on = 1;
    wr(HOP_TOP, A_CTRL, 1);
    for (int p = 0; p < 16; p++) manager.add_script(0, manager.event_word(p * 128, 100 + p), 0);
    manager.add_script(0, manager.event_word(MC_BASE, 300), 0);
    if (cycle > ends + 240) fail($sformatf("bench: CTRL.ENABLE written %0d cycles after the core reset ended, too late for the sweep", cycle - ends));
    while (cycle < ends + 257 + 40) tick(1);
    model.log_on = 0;
    foreach (model.log_q[i]) begin
      int lane = model.log_q[i].lane;
      if (model.log_q[i].cyc <= ends + 257)
        fail($sformatf("decision at edge %0d after the core reset ended, before the sweep ends at edge %0d", model.log_q[i].cyc - ends, 257));
      if (first[lane] < 0) first[lane] = model.log_q[i].cyc;
    end
    model.log_q.delete();
    for (int lane = 0; lane < 5; lane++) begin
      string name = lane == 4 ? "the multicast partition" : $sformatf("slice %0d", lane);
      note($sformatf("first decision of %s at edge %0d after the core reset ended", name, first[lane] - ends));
      if (first[lane] < 0 || first[lane] > ends + 257 + 15)
        fail($sformatf("%s with events waiting decided nothing within 15 cycles of the end of its sweep (edge %0d after the reset)", name, 257));
    end
    drain(2000, "events waiting for the sweep");
    check_words_cleared();
    manager.paused = 0;
    // Capacity of every framer: stuck framers take exactly FRAMER_DEPTH frames
    for (int p = 0; p < 16; p++) begin
      framers.mode[p] = STUCK;
      prior[p] = model.id_count(p * 128);
      manager.add_frames(p * 128, '{64, 64, 64, 64, 64, 64, 64, 64, 64});
    end
    tick(400);
    for (int p = 0; p < 16; p++)
      if (model.id_count(p * 128) - prior[p] != 8)
        fail($sformatf("port %0d, with credits returned in the first cycles after the core reset, took %0d decisions into a stuck framer of 8 entries",
                       p, model.id_count(p * 128) - prior[p]));
    for (int p = 0; p < 16; p++) framers.set_prompt(p);
    drain(4000, "framer capacity after a core reset");
  endtask

  task automatic test_resets();
    max_cycles = 250000;
    bring_up();
    reset_traffic_on();
    tick(500);
    ring_reset_idle(1);
    ring_reset_mid_access(0);
    ring_reset_mid_access(1);
    for (int h = 0; h < 6; h++) ring_reset_cut_frame(h);
    core_reset_ready_phases();
    core_reset_mid_access();
    core_reset_idle(1);
    both_resets(1);
    both_resets(0);
    core_reset_first_cycles();
    review_enqueue_in_sweep();
    for (int p = 0; p < 16; p++) framers.set_prompt(p);
    drain(20000, "resets");
    check_drop_counters("resets");
  endtask

  // STALL_LIMIT written below the age of a stall in progress. The stall has
  // then lasted the new limit already when the write takes effect, so the
  // first read after the write must find the bit set. The limit is above the
  // cycles that the write and the read take together, so a count that
  // started again at the write would still read 0.
  task automatic stall_limit_lowered(int p);
    int stall = random.range(1000, 3000);
    int limit = random.range(450, 500);
    longint stuck;
    longint sent;
    longint written;
    longint read_end;
    bit [31:0] status;
    wr(HOP_TOP, A_STALL_LIMIT, 'hFFFF);

    // Stall of 1,000 to 3,000 cycles
    framers.mode[p] = STUCK;
    stuck = cycle;
    while (model.occ[p] == 0 && cycle - stuck < 100) tick(1);
    if (model.occ[p] == 0) fail($sformatf("bench: port %0d has no entry outstanding for its stall", p));
    while (cycle - stuck < stall) tick(1);
    rd_check(HOP_TOP, A_STALL_STATUS, 0, $sformatf("STALL_STATUS after a stall of %0d cycles on port %0d, STALL_LIMIT 0xFFFF", stall, p));

    // Lower limit, then the first read
    sent = cycle;
    wr(HOP_TOP, A_STALL_LIMIT, limit);
    written = cycle;
    rd(HOP_TOP, A_STALL_STATUS, status);
    read_end = cycle;

    note($sformatf("STALL_LIMIT %0d written %0d cycles into a stall of port %0d, STALL_STATUS read %04h within %0d cycles of the write's end",
                   limit, written - stuck, p, status, read_end - written));
    if (read_end - sent >= limit)
      fail($sformatf("bench: the write of STALL_LIMIT and the read of STALL_STATUS took %0d cycles, not below the limit %0d",
                     read_end - sent, limit));
    if (status != 32'(1 << p))
      fail($sformatf("STALL_STATUS %04h after STALL_LIMIT %0d was written %0d cycles into a stall of port %0d, expected %04h",
                     status, limit, written - stuck, p, 32'(1 << p)));

    // Back to service
    wr(HOP_TOP, A_PORT_DISABLE, 32'(1 << p));
    wr(HOP_TOP, A_STALL_STATUS, 32'(1 << p));
    rd_check(HOP_TOP, A_STALL_STATUS, 0, $sformatf("STALL_STATUS cleared with port %0d disabled", p));
    framers.reset_port(p);
    framers.set_prompt(p);
    wr(HOP_TOP, A_PORT_DISABLE, 0);
    wr(HOP_TOP, A_STALL_LIMIT, 'hFFFF);
  endtask

  // Stuck framer: stall status, port disable, and the port back after its framer reset
  task automatic test_stuck_framer();
    longint window = 1000;
    longint base_port[16];
    longint base_g1;
    longint base_g2;
    int g1 = MC_BASE + 40;
    int g2 = MC_BASE + 41;
    max_cycles = 150000;
    bring_up();
    wr(HOP_TOP, A_STALL_LIMIT, 1000);
    set_member(40, 16'h0088);
    set_member(41, 16'h0200);
    enable(1);
    for (int p = 0; p < 16; p++)
      for (int k = 0; k < 2; k++) manager.set_backlog(p * 128 + 60 + k, 1);
    manager.set_backlog(g1, 1);
    manager.set_backlog(g2, 1);
    tick(600);
    model.stats_clear();
    tick(int'(window));
    foreach (base_port[p]) base_port[p] = model.n_port[p];
    base_g1 = model.id_count(g1);
    base_g2 = model.id_count(g2);
    $display("stuck_framer: baseline group %0d %0d, group %0d %0d decisions in %0d cycles", 40, base_g1, 41, base_g2, window);

    framers.mode[3] = STUCK;
    tick(100);
    rd_check(HOP_TOP, A_STALL_STATUS, 0, "STALL_STATUS before STALL_LIMIT cycles have passed");
    tick(1500);
    rd_check(HOP_TOP, A_STALL_STATUS, 32'h0008, "STALL_STATUS with the framer of port 3 stuck");
    wr(HOP_TOP, A_PORT_DISABLE, 32'h0008);
    wr(HOP_TOP, A_STALL_STATUS, 32'h0008);
    rd_check(HOP_TOP, A_STALL_STATUS, 0, "STALL_STATUS cleared with port 3 disabled");
    tick(400);
    model.stats_clear();
    tick(int'(window));
    $display("stuck_framer: port 3 disabled, group %0d %0d, group %0d %0d decisions", 40, model.id_count(g1), 41, model.id_count(g2));
    for (int p = 0; p < 16; p++)
      if (p != 3 && real'(model.n_port[p]) < 0.8 * real'(base_port[p]))
        fail($sformatf("port %0d: %0d decisions with port 3 disabled, against %0d prior", p, model.n_port[p], base_port[p]));
    if (real'(model.id_count(g1)) < 0.8 * real'(base_g1))
      fail($sformatf("group 40 (ports 3 and 7): %0d decisions with port 3 disabled, against %0d prior", model.id_count(g1), base_g1));
    if (real'(model.id_count(g2)) < 0.8 * real'(base_g2))
      fail($sformatf("group 41 (port 9): %0d decisions with port 3 disabled, against %0d prior", model.id_count(g2), base_g2));
    if (model.n_port[3] != 0) fail("unicast decisions on disabled port 3");

    framers.reset_port(3);
    framers.set_prompt(3);
    wr(HOP_TOP, A_PORT_DISABLE, 0);
    model.stats_clear();
    tick(int'(window));
    if (real'(model.n_port[3]) < 0.5 * real'(base_port[3]))
      fail($sformatf("port 3 after its framer reset and enable: %0d decisions, against %0d before the stall", model.n_port[3], base_port[3]));
    rd_check(HOP_TOP, A_STALL_STATUS, 0, "STALL_STATUS after port 3 came back");
    stall_limit_lowered(5);
    drain(20000, "stuck_framer");
    check_drop_counters("stuck_framer");
  endtask

  // Lanes: order, malformed events, two lanes into one slice, two
  // multicast decisions whose accounting only together passes DEBT_LIMIT,
  // and holds of groups whose debts reach the top of their range
  task automatic test_lanes();
    int h;
    int held;
    access_t list[$];
    longint t2;
    longint t3;
    longint lane_count[2];
    max_cycles = 150000;
    bring_up();
    enable(1);
    for (int p = 0; p < 16; p++) begin
      int q = p * 128 + 11 + p % 2;
      manager.gap[q] = 6;
      manager.set_backlog(q, 1);
    end
    for (int g = 0; g < 8; g++) begin
      manager.gap[MC_BASE + 50 + g] = 6;
      manager.set_backlog(MC_BASE + 50 + g, 1);
    end
    tick(500);

    for (int lane = 0; lane < 2; lane++) begin
      int q = 4 * 128 + 20 + lane;
      manager.add_script(lane, manager.event_word(q, 111), 0);
      for (int b = 0; b < 6; b++) manager.add_script(lane, manager.event_word(q, 100) | (32'd1 << (14 + b)), 0);
      manager.add_script(lane, manager.event_word(q, 0), 0);
      for (int v = 1; v < 8; v = v * 2) manager.add_script(lane, {1'b1, 3'(v), 8'(60 + lane), 6'd0, 14'd100}, 0);
      manager.add_script(lane, manager.event_word(q ^ 1, 100), 0);
      manager.add_script(lane, manager.event_word(MC_BASE + 61 - lane, 100), 0);
      manager.add_script(lane, manager.event_word(q, 222), 0);
    end
    // Queue indices at or above QUEUES_PER_PORT go to their slice's count
    if (QUEUES_PER_PORT < 128)
      for (int i = 0; i < 8; i++) begin
        int bad = 2 * i * 128 + QUEUES_PER_PORT + i;
        manager.add_script(bad % 2, manager.event_word(bad, 200), 0);
      end
    tick(400);
    if (model.top_drop != 24) fail($sformatf("bench: %0d malformed events counted, expected 24", model.top_drop));
    check_drop_counters("malformed events");
    wr(HOP_TOP, A_TOP_DROP, 0);
    rd_check(HOP_TOP, A_TOP_DROP, 0, "top DROP_COUNT after a write of zero");
    drain(10000, "malformed events");

    // Both lanes feeding slice 0 only
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++) manager.set_backlog(p * 128 + 32 + k, 1);
    tick(500);
    accept_log.delete();
    accept_log_on = 1;
    tick(1200);
    accept_log_on = 0;
    lane_count = '{0, 0};
    foreach (accept_log[i]) lane_count[accept_log[i] % 2]++;
    $display("lanes: slice 0 took %0d events from lane 0 and %0d from lane 1", lane_count[0], lane_count[1]);
    if (lane_count[0] + lane_count[1] < 100 ||
        real'(lane_count[0] > lane_count[1] ? lane_count[0] - lane_count[1] : lane_count[1] - lane_count[0]) >
        0.15 * real'(lane_count[0] + lane_count[1]))
      fail($sformatf("two lanes into one slice: %0d and %0d events, expected them to alternate", lane_count[0], lane_count[1]));
    drain(10000, "two lanes into one slice");

    // Port 11 full; two frames of group 90 wait, then go out together.
    // Meanwhile group 120 on port 13 is backlogged with frames of 16,383 bytes
    // against DEBT_LIMIT 32,766 and DEBT_REPAY 100. Its debt bound lets five
    // frames (81,915 bytes) go in the first walk visit, and a sixth only after
    // 164 visits. A debt that saturates at 32,767 bytes is released at the next
    // visit instead.
    h = MC_BASE + 90;
    held = MC_BASE + 120;
    list.push_back(sweep_item(slice_hop(2), A_DEBT_LIMIT, 10000));
    list.push_back(sweep_item(slice_hop(2), A_DEBT_REPAY + 12, 2000));
    list.push_back(sweep_item(slice_hop(3), A_DEBT_LIMIT, 32766));
    list.push_back(sweep_item(slice_hop(3), A_DEBT_REPAY + 4, 100));
    if (model.mem_hi[HOP_MCAST] != 0) list.push_back(sweep_item(HOP_MCAST, A_MEM_HI, 0));
    list.push_back(sweep_item(HOP_MCAST, A_MEM_ADDR, 'h100 | 90));
    list.push_back(sweep_item(HOP_MCAST, A_MEM_LO, 'h0800));
    list.push_back(sweep_item(HOP_MCAST, A_MEM_CMD, 1));
    list.push_back(sweep_item(HOP_MCAST, A_MEM_ADDR, 'h100 | 120));
    list.push_back(sweep_item(HOP_MCAST, A_MEM_LO, 'h2000));
    list.push_back(sweep_item(HOP_MCAST, A_MEM_CMD, 1));
    sweep_writes(list);
    watch_group(held, 5, cycle + 100000,
                "its backlog of 16,383-byte frames began, a sixth frame where DEBT_LIMIT 32,766 and DEBT_REPAY 100 allow five in the first 164 walk visits");
    manager.set_backlog(held, 1, 16383, 16383);
    framers.mode[11] = STUCK;
    manager.add_frames(11 * 128 + 2, '{400, 400, 400, 400, 400, 400, 400, 400});
    wait_decided(11 * 128 + 2, 8, 3000, "filling port 11");
    tick(100);
    manager.add_frames(h, '{8000, 8000});
    tick(400);
    if (model.id_count(h) != 0) fail("group 90 decided with port 11 full");
    framers.mode[11] = MANUAL;
    framers.manual[11] = 8;
    wait_decided(h, 2, 600, "two frames released together");
    t2 = model.last_dec[h];
    framers.set_prompt(11);

    // Group 120 has been held for more than one walk visit by now. DEBT_REPAY
    // releases it while group 90 waits for its third frame.
    while (cycle < watch_from[held] + 1200) tick(10);
    $display("lanes: group 120 took %0d frames of 16,383 bytes in %0d cycles, the last %0d cycles ago",
             model.id_count(held), cycle - watch_from[held], cycle - model.last_dec[held]);
    if (model.id_count(held) < 2)
      fail($sformatf("bench: group 120 took %0d frames of 16,383 bytes, too few to pass DEBT_LIMIT 32,766", model.id_count(held)));
    manager.set_backlog(held, 0);
    watch_end(held);
    list.delete();
    list.push_back(sweep_item(slice_hop(3), A_DEBT_REPAY + 4, 'h7FFF));
    list.push_back(sweep_item(slice_hop(3), A_DEBT_LIMIT, 'h7FFF));
    sweep_writes(list);

    manager.add_frame(h, 9000);
    wait_decided(h, 3, 6000, "third frame of group 90");
    t3 = model.last_dec[h];
    $display("lanes: group 90 third frame %0d cycles after the second", t3 - t2);
    if (t3 < t2 + 900)
      fail($sformatf("group 90 decided again %0d cycles after two 8000-byte frames: both lengths together pass DEBT_LIMIT 10000 and must hold it",
                     t3 - t2));
    if (t3 > t2 + 3 * 1024 + 400)
      fail($sformatf("group 90 held for %0d cycles, more than three walk visits of DEBT_REPAY 2000", t3 - t2));
    wr(slice_hop(2), A_DEBT_LIMIT, 'h7FFF);
    drain(10000, "lanes");
    sweep_debts();
    check_drop_counters("lanes");
  endtask

  // Class deficits per port, as the bench expects them
  int def_uc[16];
  int def_mc[16];

  function automatic int sat18(int v);
    if (v < -131072) return -131072;
    if (v > 131071) return 131071;
    return v;
  endfunction

  function automatic void def_clear(int p);
    def_uc[p] = 0;
    def_mc[p] = 0;
  endfunction

  // Holder of a contested port, unicast on a tie
  function automatic bit def_unicast_holds(int p);
    return def_uc[p] >= def_mc[p];
  endfunction

  function automatic void def_issue(int p, bit uc, int len);
    if (uc) def_uc[p] = sat18(def_uc[p] - len);
    else def_mc[p] = sat18(def_mc[p] - len);
    if (def_uc[p] < 0 && def_mc[p] < 0) begin
      def_uc[p] = sat18(def_uc[p] + int'(model.class_quantum[15:0]));
      def_mc[p] = sat18(def_mc[p] + int'(model.class_quantum[31:16]));
    end
  endfunction

  // A decision at contested port p that found the given free entries,
  // judged by the bench's deficits before the charges of its edge. Multicast
  // issues only where it holds the port and is charged there. Unicast is
  // charged where it holds the port, and where multicast holds it unicast is
  // not charged and must have found two free entries. Returns 1 when the
  // decision is charged.
  function automatic bit def_judge(int p, bit uc, int len, int free, longint at, string what);
    bit holds = uc == def_unicast_holds(p);
    if (!holds && !uc)
      fail($sformatf("%s: multicast decision at edge %0d at contested port %0d, which its deficits (unicast %0d, multicast %0d) give to unicast",
                     what, at, p, def_uc[p], def_mc[p]));
    if (!holds && uc && free < 2)
      fail($sformatf("%s: unicast decision at edge %0d at port %0d with %0d free entry, which its deficits (unicast %0d, multicast %0d) give to multicast, so that the last entry is the multicast head's",
                     what, at, p, free, def_uc[p], def_mc[p]));
    if (holds || !uc) def_issue(p, uc, len);
    return holds || !uc;
  endfunction

  // A logged decision at contested port p, the watched port of the log
  function automatic bit def_account(decision_t d, int p, string what);
    if (!d.mask[p]) return 0;
    return def_judge(p, d.lane != 4, d.len, d.free, d.cyc, what);
  endfunction

  // One credit at a time to port p with a unicast candidate and the
  // multicast head both waiting: each credit goes to the predicted class, at
  // most two edges after its return
  task automatic conflicts(int p, int group, int n, string what);
    model.watch_port = p;
    for (int k = 0; k < n; k++) begin
      longint c;
      longint uc_prior = model.n_port[p];
      longint mc_prior = model.id_count(group);
      bit uc_won;
      bit want_uc = def_unicast_holds(p);
      model.log_q.delete();
      model.log_on = 1;
      c = cycle;
      framers.manual[p] = 1;
      tick(1);
      while (model.n_port[p] == uc_prior && model.id_count(group) == mc_prior && cycle - c < 60) tick(1);
      tick(6);
      model.log_on = 0;
      if (model.n_port[p] == uc_prior && model.id_count(group) == mc_prior) begin
        fail($sformatf("%s: no decision for port %0d after a returned credit", what, p));
        return;
      end
      if (model.n_port[p] - uc_prior + model.id_count(group) - mc_prior != 1) begin
        fail($sformatf("%s: %0d decisions on one free entry of port %0d", what,
                       model.n_port[p] - uc_prior + model.id_count(group) - mc_prior, p));
        return;
      end
      uc_won = model.n_port[p] != uc_prior;
      if (uc_won != want_uc)
        fail($sformatf("%s: conflict %0d at port %0d went to %s with deficits unicast %0d and multicast %0d",
                       what, k, p, uc_won ? "unicast" : "multicast", def_uc[p], def_mc[p]));
      foreach (model.log_q[i]) begin
        if (!model.log_q[i].mask[p]) continue;
        if (model.log_q[i].cyc != c + 2 && model.log_q[i].cyc != c + 3)
          fail($sformatf("%s: credit returned at edge %0d used at edge %0d, expected within two edges", what, c + 1, model.log_q[i].cyc));
        if (model.log_q[i].free != 1)
          fail($sformatf("bench: conflict %0d decided with %0d free entries", k, model.log_q[i].free));
        if (uc_won == want_uc) void'(def_account(model.log_q[i], p, what));
      end
      tick(14);
    end
  endtask

  // Multicast head watch over the ports of one group's mask, for a run in
  // which unicast is backlogged at every port of the mask and nowhere else
  // and the group stays backlogged. Every port of the mask is then taken as
  // contested whenever the group's head is in the top, which it is once its
  // event is 15 cycles old, and the bench's deficits give each port to one
  // class. The unicast bytes charged at each port while one frame is the head
  // are held to the bound for multicast. At an edge with ENABLE, four cycles
  // since the last multicast decision and a free entry at every port of the
  // mask, the head must be decided when multicast holds every port, and a
  // port of the mask must take a decision in any case.
  function automatic void mc_head_start(int id, bit [15:0] mask);
    mc_head_id = id;
    mc_head_mask = mask;
    mc_head_bound = 2 * MAX_LEN;
    if (model.class_quantum[15:0] > model.class_quantum[31:16])
      mc_head_bound += longint'(model.class_quantum[15:0]) - longint'(model.class_quantum[31:16]);
    mc_head_count = 0;
    mc_head_uncharged = 0;
    mc_head_peak = 0;
    for (int p = 0; p < 16; p++) begin
      mc_head_charged[p] = 0;
      mc_head_seen[p] = model.bytes_uc_port[p];
    end
    mc_head_on = 1;
  endfunction

  // Runs on the decisions of an edge, before the credit count takes them, so
  // model.occ still gives the entries free for that edge
  function automatic void mc_head_edge();
    string what = $sformatf("group %0d head watch", mc_head_id - MC_BASE);
    bit mc_now = model.last_dec.exists(mc_head_id) && model.last_dec[mc_head_id] == cycle;
    bit head_in = model.pending_count(mc_head_id) > 0;
    bit may_go;
    bit all_free = 1;
    bit multicast_holds_all = 1;
    bit any = mc_now;
    int unicast_port = -1;
    int free[16];
    if (head_in) head_in = model.pending[mc_head_id][0].accepted + 15 <= cycle;
    may_go = !mc_now && model.enable && cycle - model.last_mc >= 4 && head_in;

    // Holders and free entries before the charges of this edge
    for (int p = 0; p < 16; p++) begin
      if (!mc_head_mask[p]) continue;
      free[p] = model.framer_depth - model.occ[p];
      if (free[p] < 1) all_free = 0;
      if (def_unicast_holds(p)) begin
        multicast_holds_all = 0;
        if (unicast_port < 0) unicast_port = p;
      end
    end
    if (mc_now && !multicast_holds_all)
      fail($sformatf("%s: multicast decision at edge %0d while its deficits give port %0d to unicast (unicast %0d, multicast %0d)",
                     what, cycle, unicast_port, def_uc[unicast_port], def_mc[unicast_port]));

    // Unicast decisions, then the multicast one
    for (int p = 0; p < 16; p++) begin
      int len = int'(model.bytes_uc_port[p] - mc_head_seen[p]);
      if (!mc_head_mask[p]) continue;
      mc_head_seen[p] = model.bytes_uc_port[p];
      if (len == 0) continue;
      any = 1;
      if (!head_in && !mc_now)
        fail($sformatf("bench: unicast decision at port %0d of the mask of group %0d while its head is not known to be in the top",
                       p, mc_head_id - MC_BASE));
      if (def_judge(p, 1, len, free[p], cycle, what)) begin
        mc_head_charged[p] += len;
        if (mc_head_charged[p] > mc_head_peak) mc_head_peak = mc_head_charged[p];
        if (mc_head_charged[p] > mc_head_bound)
          fail($sformatf("port %0d: %0d unicast bytes charged while one frame of group %0d was the multicast head, above the bound of %0d",
                         p, mc_head_charged[p], mc_head_id - MC_BASE, mc_head_bound));
      end else begin
        mc_head_uncharged++;
      end
    end
    if (mc_now) begin
      mc_head_count++;
      for (int p = 0; p < 16; p++) begin
        if (!mc_head_mask[p]) continue;
        def_issue(p, 0, int'(dec_mc_data[13:0]));
        mc_head_charged[p] = 0;
      end
    end

    // Edges at which the head may go
    if (may_go && all_free && multicast_holds_all) begin
      fail($sformatf("%s: every port of mask %04h had a free entry and multicast held each by its deficits %0d cycles after the last multicast decision, and the head was not decided",
                     what, mc_head_mask, cycle - model.last_mc));
    end else if (may_go && all_free && !any) begin
      fail($sformatf("%s: every port of mask %04h had a free entry %0d cycles after the last multicast decision, and none took a decision",
                     what, mc_head_mask, cycle - model.last_mc));
    end
  endfunction

  function automatic bit mask_full(bit [15:0] mask);
    for (int p = 0; p < 16; p++)
      if (mask[p] && model.occ[p] < model.framer_depth) return 0;
    return 1;
  endfunction

  // Group 70 on six ports against eight backlogged unicast queues at each,
  // at the reset FRAMER_DEPTH and CLASS_QUANTUM. The ports fill with unicast
  // before the group's first frame, so that no decision falls before its
  // head is known to be in the top, and then framers free one entry every
  // 90 to 220 cycles, which keeps the ports nearly full. The deficits are
  // those of the core reset, since no port of the mask was contested before.
  task automatic head_bound_run();
    int id = MC_BASE + 70;
    bit [15:0] mask = 16'h4929;
    int window = 3000;
    longint start;
    set_member(70, mask);
    enable(1);

    // Ports full of unicast
    for (int p = 0; p < 16; p++) begin
      if (!mask[p]) continue;
      framers.mode[p] = MANUAL;
      for (int k = 0; k < 8; k++) manager.set_backlog(p * 128 + k, 1, 60, 1500);
    end
    start = cycle;
    while (!mask_full(mask) && cycle - start < 2000) tick(10);
    if (!mask_full(mask)) fail($sformatf("bench: ports of mask %04h not full of unicast after %0d cycles", mask, cycle - start));
    tick(50);

    // Head in the top, then line-rate credits
    for (int p = 0; p < 16; p++) if (mask[p]) def_clear(p);
    mc_head_start(id, mask);
    manager.set_backlog(id, 1, 60, 1500);
    tick(100);
    for (int p = 0; p < 16; p++) if (mask[p]) framers.set_line(p, 90, 220);
    tick(window);
    mc_head_on = 0;
    $display("conflict: group 70 took %0d multicast decisions in %0d cycles, at most %0d unicast bytes charged at one port of its mask per head (bound %0d), %0d unicast decisions uncharged",
             mc_head_count, window, mc_head_peak, mc_head_bound, mc_head_uncharged);
    if (mc_head_count == 0)
      fail($sformatf("group 70: no multicast decision in %0d cycles with unicast backlogged at every port of its mask", window));

    manager.stop_all_backlog();
    for (int p = 0; p < 16; p++) if (mask[p]) framers.set_prompt(p);
    drain(20000, "multicast head against backlogged unicast");
  endtask

  task automatic test_conflict();
    int ga = MC_BASE + 60;
    int gb = MC_BASE + 62;
    int qa;
    int qb;
    longint start;
    longint bytes_a;
    longint bytes_b;
    real quantum_a;
    real quantum_b;
    longint visits[$];
    longint charged;
    longint uncharged;
    int bound;
    bit drr_failed = 0;
    max_cycles = 150000;
    bring_up();
    head_bound_run();
    wr(HOP_TOP, A_FRAMER_DEPTH, 4);
    wr(HOP_TOP, A_CLASS_QUANTUM, 32'h4000_4E20);
    set_member(60, 16'h0004);
    set_member(62, 16'h2040);
    enable(1);

    // Fresh port 2: the first conflict is a tie, which unicast wins. With
    // quanta of 20000 and 16384 bytes and frames of 5000 on both sides, the
    // tenth conflict follows a refill that a unicast charge started.
    framers.mode[2] = MANUAL;
    manager.set_backlog(2 * 128 + 4, 1, 5000, 5000);
    while (model.n_port[2] < 4) tick(10);
    tick(100);
    manager.set_backlog(ga, 1, 5000, 5000);
    tick(200);
    def_clear(2);
    conflicts(2, ga, 14, "fresh port 2");
    manager.stop_all_backlog();
    framers.set_prompt(2);
    drain(5000, "port 2 conflicts");

    // Port 6 while the multicast head waits for port 13. Unicast holds port
    // 6 for a charged run, after which multicast holds it. Unicast then takes
    // only the entries beyond one, uncharged, and with one entry freed every
    // 20 cycles port 6 often has a single free entry.
    framers.mode[13] = MANUAL;
    manager.add_frames(13 * 128 + 8, '{300, 300, 300, 300});
    wait_decided(13 * 128 + 8, 4, 3000, "filling port 13");
    tick(50);
    manager.set_backlog(gb, 1, 1500, 1500);
    tick(200);
    def_clear(6);
    model.watch_port = 6;
    model.log_q.delete();
    model.log_on = 1;
    framers.set_rate(6, 20);
    manager.set_backlog(6 * 128 + 10, 1, 1500, 1500);
    manager.set_backlog(6 * 128 + 12, 1, 1500, 1500);
    tick(2000);

    // Then its credits stop, and it keeps its last entry for the head
    framers.mode[6] = MANUAL;
    tick(20);
    model.log_on = 0;
    charged = 0;
    uncharged = 0;
    foreach (model.log_q[i]) begin
      if (!model.log_q[i].mask[6]) continue;
      if (model.log_q[i].lane == 4) fail("group 62 decided with port 13 full");
      else if (def_account(model.log_q[i], 6, "port 6 while the multicast head waits for port 13")) charged += model.log_q[i].len;
      else uncharged += model.log_q[i].len;
    end
    model.log_q.delete();
    $display("conflict: port 6 took %0d unicast bytes charged and %0d uncharged with the multicast head waiting, deficits then unicast %0d, multicast %0d",
             charged, uncharged, def_uc[6], def_mc[6]);
    if (charged == 0) fail("port 6 took no charged unicast decision while unicast held it against a waiting multicast head");
    if (uncharged == 0)
      fail("port 6 took no unicast decision on its entries beyond one while multicast held it for a head waiting for port 13");
    if (def_unicast_holds(6))
      fail($sformatf("port 6 deficits unicast %0d and multicast %0d after 2,000 cycles of a waiting multicast head, which still give it to unicast",
                     def_uc[6], def_mc[6]));
    bound = 2 * MAX_LEN + int'(model.class_quantum[15:0]) - int'(model.class_quantum[31:16]);
    if (charged > bound)
      fail($sformatf("port 6: %0d unicast bytes charged while one frame was the multicast head, above the bound of %0d", charged, bound));
    if (model.occ[6] != model.framer_depth - 1)
      fail($sformatf("port 6 holds %0d of %0d entries with unicast backlogged and multicast holding it, expected all but the last",
                     model.occ[6], model.framer_depth));

    // One credit at port 13: the head goes within two edges and takes the
    // last entry of port 6, charged
    begin
      longint c = cycle;
      longint mc_prior = model.id_count(gb);
      model.log_q.delete();
      model.log_on = 1;
      framers.manual[13] = 1;
      tick(1);
      while (model.id_count(gb) == mc_prior && cycle - c < 60) tick(1);
      tick(200);
      model.log_on = 0;
      if (model.id_count(gb) != mc_prior + 1)
        fail($sformatf("group 62 took %0d decisions after one credit at port 13", model.id_count(gb) - mc_prior));
      foreach (model.log_q[i]) begin
        if (!model.log_q[i].mask[6]) continue;
        if (model.log_q[i].lane == 4 && model.log_q[i].cyc != c + 2 && model.log_q[i].cyc != c + 3)
          fail($sformatf("port 13 credit returned at edge %0d used by the multicast head at edge %0d, expected within two edges",
                         c + 1, model.log_q[i].cyc));
        void'(def_account(model.log_q[i], 6, "port 6 after the multicast head went"));
      end
      model.log_q.delete();
    end
    if (model.occ[6] != model.framer_depth)
      fail($sformatf("bench: port 6 holds %0d of %0d entries before its conflicts", model.occ[6], model.framer_depth));
    $display("conflict: port 6 deficits before its conflicts: unicast %0d, multicast %0d", def_uc[6], def_mc[6]);
    framers.set_prompt(13);
    tick(100);
    conflicts(6, gb, 24, "port 6 after the multicast head waited");
    manager.stop_all_backlog();
    framers.set_prompt(6);
    drain(8000, "port 6 conflicts");

    // DRR on port 9: class 0 (16 KB) and class 1 (32 KB) queues under a port shaper
    qa = 9 * 128 + 20;
    qb = 9 * 128 + 22;
    wr(slice_hop(2), A_QUANTUM + 4, 512);
    set_queue_class(qb, 1);
    // At 40 bytes per cycle with no burst, frames of 600 bytes or more leave
    // 15 cycles between decisions, so a window of three refills in time and
    // both queues stay backlogged, as the bound requires
    wr(slice_hop(2), A_PORT_RATE + 4, 40 * 256);
    wr(slice_hop(2), A_PORT_BURST + 4, 0);
    model.port_track_start(9);
    manager.set_backlog(qa, 1, 600, 1500);
    manager.set_backlog(qb, 1, 600, 1500);
    tick(400);
    quantum_a = 64.0 * real'(model.quantum[2][model.queue_class[qa]] > 256 ? model.quantum[2][model.queue_class[qa]] : 256);
    quantum_b = 64.0 * real'(model.quantum[2][model.queue_class[qb]] > 256 ? model.quantum[2][model.queue_class[qb]] : 256);
    model.log_q.delete();
    model.log_on = 1;
    start = cycle;
    bytes_a = 0;
    bytes_b = 0;
    while (cycle - start < 4000) begin
      tick(50);
      foreach (model.log_q[i]) begin
        real total;
        if (model.log_q[i].id == qa) bytes_a += model.log_q[i].len;
        else if (model.log_q[i].id == qb) bytes_b += model.log_q[i].len;
        else continue;
        if (model.log_q[i].left == 0 && !drr_failed)
          fail($sformatf("bench: queue %0d ran out of announced frames, so the DRR bound does not apply", model.log_q[i].id));
        if (visits.size() == 0 || visits[visits.size() - 1] / 1000000 != (model.log_q[i].id == qa ? 1 : 2))
          visits.push_back((model.log_q[i].id == qa ? 1 : 2) * 1000000);
        visits[visits.size() - 1] += model.log_q[i].len;
        total = real'(bytes_a + bytes_b);
        if (!drr_failed &&
            (real_abs(real'(bytes_a) - total * quantum_a / (quantum_a + quantum_b)) >= quantum_a + 1500.0 ||
             real_abs(real'(bytes_b) - total * quantum_b / (quantum_a + quantum_b)) >= quantum_b + 1500.0)) begin
          string list = "";
          foreach (visits[v]) list = {list, $sformatf(" %s:%0d", visits[v] / 1000000 == 1 ? "A" : "B", visits[v] % 1000000)};
          fail($sformatf("DRR on port 9: %0d and %0d bytes for quanta of %0.0f and %0.0f, off their shares by more than a quantum and a frame (bytes per visit:%s)",
                         bytes_a, bytes_b, quantum_a, quantum_b, list));
          drr_failed = 1;
        end
      end
      model.log_q.delete();
    end
    model.log_on = 0;
    $display("conflict: DRR shares on port 9: %0d and %0d bytes (ratio %0.2f, quanta 1:2)", bytes_a, bytes_b,
             real'(bytes_b) / real'(bytes_a > 0 ? bytes_a : 1));
    wr(slice_hop(2), A_PORT_RATE + 4, 'hFFFF);
    drain(10000, "conflict");
    sweep_port_stop();
    sweep_drr(2000);
    check_drop_counters("conflict");
  endtask

  // Configuration registers of a slice with their reset values and used bits
  typedef struct {
    int addr;
    bit [31:0] reset_value;
    bit [31:0] mask;
    string name;
  } reg_t;

  function automatic void slice_registers(ref reg_t regs[$]);
    regs.push_back('{A_ONU_TICK, 4, 'hF, "ONU_TICK"});
    regs.push_back('{A_DEBT_LIMIT, 'h7FFF, 'h7FFF, "DEBT_LIMIT"});
    for (int c = 0; c < 4; c++) regs.push_back('{A_QUANTUM + 4 * c, 256, 'h3FF, $sformatf("QUANTUM[%0d]", c)});
    for (int p = 0; p < 4; p++) begin
      regs.push_back('{A_PORT_RATE + 4 * p, 'hFFFF, 'hFFFF, $sformatf("PORT_RATE[%0d]", p)});
      regs.push_back('{A_PORT_BURST + 4 * p, 'hFFFF, 'hFFFF, $sformatf("PORT_BURST[%0d]", p)});
      regs.push_back('{A_DEBT_REPAY + 4 * p, 'h7FFF, 'h7FFF, $sformatf("DEBT_REPAY[%0d]", p)});
    end
    for (int i = 0; i < 16; i++) begin
      regs.push_back('{A_PROFILE_INCR + 4 * i, 0, 'hFFFF, $sformatf("PROFILE_INCR[%0d]", i)});
      regs.push_back('{A_PROFILE_TOL + 4 * i, 'hFFFF, 'hFFFF, $sformatf("PROFILE_TOL[%0d]", i)});
    end
    regs.push_back('{A_MEM_LO, 0, 'hFFFF_FFFF, "MEM_DATA_LO"});
    regs.push_back('{A_MEM_HI, 0, 'hFFFF_FFFF, "MEM_DATA_HI"});
    regs.push_back('{A_MEM_ADDR, 0, 'h7FF, "MEM_ADDR"});
  endfunction

  task automatic slice_reset_values(int s);
    reg_t regs[$];
    access_t list[$];
    slice_registers(regs);
    foreach (regs[i])
      list.push_back(item(slice_hop(s), 2, regs[i].addr, 0, $sformatf("slice %0d %s reset value", s, regs[i].name),
                          RING_ST_DONE_OK, 1, regs[i].reset_value));
    ops.stream(list);
  endtask

  // Every register gets the complement of its reset value, and all are read
  // back once the last write, MEM_ADDR, has gone out. Its value differs from
  // every other one, so a write that reaches a second register shows too.
  task automatic slice_complements(int s);
    reg_t regs[$];
    access_t list[$];
    slice_registers(regs);
    foreach (regs[i])
      list.push_back(item(slice_hop(s), 1, regs[i].addr, ~regs[i].reset_value & regs[i].mask, regs[i].name,
                          RING_ST_DONE_OK, 0, 0, 0, 0));
    foreach (regs[i])
      list.push_back(item(slice_hop(s), 2, regs[i].addr, 0, $sformatf("slice %0d %s after a write of its complement", s, regs[i].name),
                          RING_ST_DONE_OK, 1, ~regs[i].reset_value & regs[i].mask));
    ops.stream(list);
  endtask

  // Registers and the ring protocol
  task automatic rw_items(ref access_t list[$], input int hop, input int addr, input bit [31:0] reset_value,
                          input bit [31:0] mask, input string name);
    list.push_back(item(hop, 2, addr, 0, {name, " reset value"}, RING_ST_DONE_OK, 1, reset_value));
    list.push_back(item(hop, 1, addr, 32'hFFFF_FFFF, name));
    list.push_back(item(hop, 2, addr, 0, {name, " after writing all ones"}, RING_ST_DONE_OK, 1, mask));
    list.push_back(item(hop, 1, addr, reset_value, name));
  endtask

  task automatic test_regs();
    bit [31:0] lo;
    bit [31:0] hi;
    bit [31:0] data;
    bit [7:0] status;
    bit [63:0] r;
    bit lost;
    int t;
    access_t list[$];
    int top_unmapped[2] = '{'h01C, 'h100};
    int slice_unmapped[2] = '{'h050, 'h110};
    int mcast_unmapped[2] = '{'h008, 'h080};
    int other_cmds[3] = '{0, 4, 15};
    int onu_index[2] = '{5, 200};
    int onu_profile[2] = '{9, 6};
    int h;
    max_cycles = 160000;
    bring_up();
    slice_reset_values(0);

    // Top registers
    rw_items(list, HOP_TOP, A_PORT_DISABLE, 0, 'hFFFF, "PORT_DISABLE");
    rw_items(list, HOP_TOP, A_FRAMER_DEPTH, 8, 'hF, "FRAMER_DEPTH");
    rw_items(list, HOP_TOP, A_STALL_LIMIT, 'hFFFF, 'hFFFF, "STALL_LIMIT");
    rw_items(list, HOP_TOP, A_CLASS_QUANTUM, 'h3FFF3FFF, 'hFFFFFFFF, "CLASS_QUANTUM");
    list.push_back(item(HOP_TOP, 2, A_CLASS_QUANTUM, 0, "CLASS_QUANTUM after writing its reset value back", RING_ST_DONE_OK, 1, 'h3FFF3FFF));
    list.push_back(item(HOP_TOP, 2, A_CTRL, 0, "CTRL reset value", RING_ST_DONE_OK, 1, 0));
    list.push_back(item(HOP_TOP, 2, A_STALL_STATUS, 0, "STALL_STATUS reset value", RING_ST_DONE_OK, 1, 0));
    list.push_back(item(HOP_TOP, 2, A_TOP_DROP, 0, "top DROP_COUNT reset value", RING_ST_DONE_OK, 1, 0));
    list.push_back(item(HOP_TOP, 1, A_STALL_STATUS, 'hFFFF, "STALL_STATUS"));
    list.push_back(item(HOP_TOP, 2, A_STALL_STATUS, 0, "STALL_STATUS after a write of ones", RING_ST_DONE_OK, 1, 0));
    ops.stream(list);
    list.delete();
    enable(1);
    sweep_queue_rings();
    enable(0);

    // A register of each kind, spread over the four slice copies
    rw_items(list, slice_hop(0), A_ONU_TICK, 4, 'hF, "ONU_TICK");
    rw_items(list, slice_hop(1), A_DEBT_LIMIT, 'h7FFF, 'h7FFF, "DEBT_LIMIT");
    rw_items(list, slice_hop(2), A_QUANTUM + 12, 256, 'h3FF, "QUANTUM[3]");
    rw_items(list, slice_hop(3), A_PORT_RATE + 8, 'hFFFF, 'hFFFF, "PORT_RATE[2]");
    rw_items(list, slice_hop(0), A_PORT_BURST + 4, 'hFFFF, 'hFFFF, "PORT_BURST[1]");
    rw_items(list, slice_hop(1), A_DEBT_REPAY + 0, 'h7FFF, 'h7FFF, "DEBT_REPAY[0]");
    rw_items(list, slice_hop(2), A_PROFILE_INCR + 4 * 7, 0, 'hFFFF, "PROFILE_INCR[7]");
    rw_items(list, slice_hop(3), A_PROFILE_TOL + 4 * 12, 'hFFFF, 'hFFFF, "PROFILE_TOL[12]");
    rw_items(list, slice_hop(0), A_MEM_ADDR, 0, 'h7FF, "slice MEM_ADDR");
    // Multicast partition
    rw_items(list, HOP_MCAST, A_QUANTUM + 8, 256, 'h3FF, "multicast QUANTUM[2]");
    rw_items(list, HOP_MCAST, A_MEM_ADDR, 0, 'h1FF, "multicast MEM_ADDR");
    // Registers of all 32 bits, so that every data byte of a frame reaches
    // each node, read back after ones and again after zeros
    rw_items(list, HOP_MCAST, A_MEM_LO, 0, 'hFFFF_FFFF, "multicast MEM_DATA_LO");
    list.push_back(item(HOP_MCAST, 2, A_MEM_LO, 0, "multicast MEM_DATA_LO after writing zeros", RING_ST_DONE_OK, 1, 0));
    rw_items(list, HOP_MCAST, A_MEM_HI, 0, 'hFFFF_FFFF, "multicast MEM_DATA_HI");
    list.push_back(item(HOP_MCAST, 2, A_MEM_HI, 0, "multicast MEM_DATA_HI after writing zeros", RING_ST_DONE_OK, 1, 0));
    for (int s = 0; s < 4; s++) begin
      rw_items(list, slice_hop(s), A_MEM_LO, 0, 'hFFFF_FFFF, $sformatf("slice %0d MEM_DATA_LO", s));
      list.push_back(item(slice_hop(s), 2, A_MEM_LO, 0, $sformatf("slice %0d MEM_DATA_LO after writing zeros", s), RING_ST_DONE_OK, 1, 0));
    end
    // Addresses outside the map
    foreach (top_unmapped[i]) begin
      list.push_back(item(HOP_TOP, 2, top_unmapped[i], 0, "read of an unmapped top address", RING_ST_DONE_ERR));
      list.push_back(item(HOP_TOP, 1, top_unmapped[i], 1, "write of an unmapped top address", RING_ST_DONE_ERR));
    end
    foreach (slice_unmapped[i]) begin
      list.push_back(item(slice_hop(1), 2, slice_unmapped[i], 0, "read of an unmapped slice address", RING_ST_DONE_ERR));
      list.push_back(item(slice_hop(1), 1, slice_unmapped[i], 1, "write of an unmapped slice address", RING_ST_DONE_ERR));
    end
    foreach (mcast_unmapped[i]) begin
      list.push_back(item(HOP_MCAST, 2, mcast_unmapped[i], 0, "read of an unmapped multicast address", RING_ST_DONE_ERR));
      list.push_back(item(HOP_MCAST, 1, mcast_unmapped[i], 1, "write of an unmapped multicast address", RING_ST_DONE_ERR));
    end
    ops.stream(list);
    list.delete();
    sweep_registers();

    // A read-only register
    expect_status(slice_hop(0), 1, A_STATUS, 0, RING_ST_DONE_ERR, "write of read-only STATUS");
    rd_check(slice_hop(0), A_STATUS, 1, "slice STATUS after a write (read-only)");

    // SRAM words: a queue index at or above 128 is refused
    wr(slice_hop(1), A_MEM_ADDR, 'h080);
    expect_status(slice_hop(1), 1, A_MEM_CMD, 1, RING_ST_DONE_ERR, "MEM_CMD write of queue index 128");
    expect_status(slice_hop(1), 1, A_MEM_CMD, 0, RING_ST_DONE_ERR, "MEM_CMD read of queue index 128");
    set_queue_class(1 * 512 + 2 * 128 + 37, 3);
    mem_read(slice_hop(1), {21'd0, 3'd2, 1'b0, 7'd37}, lo, hi);
    if (hi[28:27] != 3 || lo != 0 || hi[26:0] != 0)
      fail($sformatf("queue word after a class write reads %08h_%08h, expected class 3 and the rest zero", hi, lo));
    set_member(131, 16'hA5C3);
    mem_read(HOP_MCAST, 'h100 | 131, lo, hi);
    if (lo[15:0] != 16'hA5C3 || lo[31:16] != 0) fail($sformatf("member word reads %08h, expected mask A5C3", lo));
    // A class write with every other data bit set, on each port of slice 0,
    // and two ONU words read back after both are written
    h = slice_hop(0);
    list.push_back(item(h, 1, A_MEM_LO, 'hFFFF_FFFF, "MEM_DATA_LO", RING_ST_DONE_OK, 0, 0, 0, 0));
    list.push_back(item(h, 1, A_MEM_HI, 'hFFFF_FFFF, "MEM_DATA_HI", RING_ST_DONE_OK, 0, 0, 0, 0));
    for (int p = 0; p < 4; p++) begin
      list.push_back(item(h, 1, A_MEM_ADDR, {21'd0, 3'(p), 1'b0, 7'(20 + p)}, "MEM_ADDR", RING_ST_DONE_OK, 0, 0, 0, 0));
      list.push_back(item(h, 1, A_MEM_CMD, 1, "class write"));
    end
    for (int p = 0; p < 4; p++) begin
      string what = $sformatf("slice 0 port %0d queue word after a class write with all data bits set", p);
      list.push_back(item(h, 1, A_MEM_ADDR, {21'd0, 3'(p), 1'b0, 7'(20 + p)}, "MEM_ADDR", RING_ST_DONE_OK, 0, 0, 0, 0));
      list.push_back(item(h, 1, A_MEM_CMD, 0, "queue word read"));
      list.push_back(item(h, 2, A_MEM_LO, 0, {what, ", low word"}, RING_ST_DONE_OK, 1, 0));
      list.push_back(item(h, 2, A_MEM_HI, 0, {what, ", high word"}, RING_ST_DONE_OK, 1, 32'h1800_0000));
    end
    foreach (onu_index[i]) begin
      bit [3:0] profile = 4'(onu_profile[i]);
      list.push_back(item(h, 1, A_MEM_LO, {2'(profile), 30'd0}, "MEM_DATA_LO", RING_ST_DONE_OK, 0, 0, 0, 0));
      list.push_back(item(h, 1, A_MEM_HI, {30'd0, 2'(profile >> 2)}, "MEM_DATA_HI", RING_ST_DONE_OK, 0, 0, 0, 0));
      list.push_back(item(h, 1, A_MEM_ADDR, {21'd0, 3'd4, 8'(onu_index[i])}, "MEM_ADDR", RING_ST_DONE_OK, 0, 0, 0, 0));
      list.push_back(item(h, 1, A_MEM_CMD, 1, "ONU word write"));
    end
    foreach (onu_index[i]) begin
      bit [3:0] profile = 4'(onu_profile[i]);
      string what = $sformatf("slice 0 ONU %0d word", onu_index[i]);
      list.push_back(item(h, 1, A_MEM_ADDR, {21'd0, 3'd4, 8'(onu_index[i])}, "MEM_ADDR", RING_ST_DONE_OK, 0, 0, 0, 0));
      list.push_back(item(h, 1, A_MEM_CMD, 0, "ONU word read"));
      list.push_back(item(h, 2, A_MEM_LO, 0, {what, ", profile bits of the low word"}, RING_ST_DONE_OK, 1, {2'(profile), 30'd0}, 32'hC000_0000));
      list.push_back(item(h, 2, A_MEM_HI, 0, {what, ", high word"}, RING_ST_DONE_OK, 1, {30'd0, 2'(profile >> 2)}));
    end
    ops.stream(list);
    list.delete();
    // The last read left a TAT that the bench cannot know in MEM_DATA_LO, so
    // the mirror is set to a value that the next SRAM write will not skip
    model.mem_lo[h] = 'hFFFF_FFFF;
    model.mem_hi[h] = 'hFFFF_FFFF;
    rd_check(slice_hop(1), A_MEM_CMD, 0, "slice MEM_CMD after a write of one");
    rd_check(HOP_MCAST, A_MEM_CMD, 0, "multicast MEM_CMD after a write of one");
    sweep_onu_words();
    sweep_onu_high_words();

    // Frames that reach no node, and commands that no node takes
    t = ring.send(ring.frame(6, 1, A_CTRL, 1));
    ring.collect(t, r, lost);
    if (ring.status_of(r) != 0) fail($sformatf("frame with hop 6 came back with status %02h", ring.status_of(r)));
    foreach (other_cmds[i]) begin
      t = ring.send(ring.frame(0, other_cmds[i], A_CTRL, 1));
      ring.collect(t, r, lost);
    end
    rd_check(HOP_TOP, A_CTRL, 0, "CTRL after frames with other commands");

    // A strobe inside a frame starts a new one
    t = ring.send(ring.frame(0, 1, A_CTRL, 1), 4);
    rd_check(HOP_TOP, A_STALL_LIMIT, 'hFFFF, "read right after a cut-short frame");
    rd_check(HOP_TOP, A_CTRL, 0, "CTRL after a cut-short write");

    // The result stays readable until the next access
    t = ring.send(ring.frame(0, 3, 0, 0));
    ring.collect(t, r, lost);
    if (ring.status_of(r) != RING_ST_DONE_OK || ring.data_of(r) != 0)
      fail($sformatf("second fetch of a read answered %02h with %08h", ring.status_of(r), ring.data_of(r)));

    // Two requests back to back: the second is BUSY and ignored, or accepted and done
    begin
      int t1 = ring.send(ring.frame(1, 1, A_QUANTUM, 100));
      int t2 = ring.send(ring.frame(1, 1, A_QUANTUM, 200));
      bit [7:0] s2;
      ring.collect(t1, r, lost);
      ring.collect(t2, r, lost);
      s2 = ring.status_of(r);
      if (s2 != RING_ST_BUSY && s2 != RING_ST_ACCEPTED) fail($sformatf("second request answered %02h", s2));
      tick(200);
      rd_check(1, A_QUANTUM, s2 == RING_ST_BUSY ? 100 : 200, "QUANTUM[0] after two requests back to back");
      note($sformatf("second request back to back answered %02h", s2));
    end

    // Configuration and SRAM writes while traffic runs
    enable(1);
    for (int p = 0; p < 16; p++) manager.set_backlog(p * 128 + 50 + p % 2, 1);
    manager.set_backlog(MC_BASE + 7, 1);
    tick(300);
    wr(slice_hop(2), A_QUANTUM, 300);
    set_queue_class(2 * 512 + 50, 1);
    set_group_class(7, 3);
    tick(300);
    drain(10000, "regs");
    check_drop_counters("regs");
    slice_complements(0);
  endtask

  `include "hqs_tb_sweeps.svh"
  `include "hqs_tb_review.svh"

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("trace_id=%d", trace_id));
    run_name = test_name;
    random = new(seed);
    model = new();
    manager = new(model, random);
    framers = new(model, manager);
    ring = new();
    ring_drv = ring;
    ops = new(model, manager, framers, ring);
    ring.pin(0);
    $display("RUN %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bursts": test_bursts();
      "enq_vs_dec": test_enq_vs_dec();
      "onu_block": test_onu_block();
      "multicast": test_multicast();
      "holds": test_holds();
      "resets": test_resets();
      "stuck_framer": test_stuck_framer();
      "lanes": test_lanes();
      "conflict": test_conflict();
      "regs": test_regs();
      "age_wrap": test_age_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    tick(20);
    $display("run %s ended at cycle %0d", test_name, cycle);
    if (errors > 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // Backstop in simulated time in case the clocks stop
  initial begin
    #(1.0);
    #(600000.0 * period_ns);
    fail("watchdog: simulated time limit");
  end
endmodule
