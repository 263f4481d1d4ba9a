  // Directed cases on the multicast slot, the ONU state and the reset sweep

  // Queue of ONU o in slice s, first of its two queues, plus lane offset
  function automatic int onu_queue(int s, int o, int odd);
    return (4 * s + o / 64) * 128 + 2 * (o % 64) + odd;
  endfunction

  // A second event of a group that holds one frame, taken at every distance
  // from the decision of that frame and in every phase of the four-cycle
  // slot. The event is written to the field after the head that it saw when
  // it was counted, so the frame after the pop must carry its length.
  task automatic review_group_enqueue_at_pop();
    int g = MC_BASE + 37;
    int lane = 1;
    for (int phase = 0; phase < 4; phase++) begin
      for (int gap = 0; gap < 11; gap++) begin
        longint prior = model.id_count(g);
        tick(1);
        while (cycle % 4 != phase) tick(1);
        manager.add_script(lane, manager.event_word(g, 100 + 4 * gap + phase), 0, cycle + 1);
        manager.add_script(lane, manager.event_word(g, 1200 + 4 * gap + phase), 0, cycle + 1 + gap);
        wait_decided(g, prior + 2, 200, $sformatf("group frame behind its head by %0d cycles, slot phase %0d", gap, phase));
        tick(40);
        if (model.id_count(g) != prior + 2)
          fail($sformatf("group with two frames decided %0d times (gap %0d, phase %0d)", model.id_count(g) - prior, gap, phase));
        wait_fetched(g, 500);
      end
    end
  endtask

  // A lone group with one frame is decided once: the pop reaches the
  // eligibility before the find of the next slot
  task automatic review_lone_group_once();
    int g = MC_BASE + 90;
    for (int phase = 0; phase < 4; phase++) begin
      longint prior = model.id_count(g);
      tick(1);
      while (cycle % 4 != phase) tick(1);
      manager.add_script(0, manager.event_word(g, 500 + phase), 0, cycle + 1);
      wait_decided(g, prior + 1, 100, $sformatf("lone group, slot phase %0d", phase));
      tick(60);
      if (model.id_count(g) != prior + 1)
        fail($sformatf("lone group with one frame decided %0d times (phase %0d)", model.id_count(g) - prior, phase));
      wait_fetched(g, 300);
    end
  endtask

  // A blocked ONU whose tolerance is raised so that it conforms at once must
  // become eligible within 2^ONU_TICK + 16 cycles of the write
  task automatic review_release_after_tolerance();
    int s = 1;
    int h = slice_hop(s);
    int prof = 6;
    int o = 10;
    int q = onu_queue(s, o, 0);
    int tick_bits = 6;
    longint written;
    longint prior = model.id_count(q);
    wr(h, A_ONU_TICK, tick_bits);
    wr(h, A_PROFILE_INCR + 4 * prof, 1024);
    wr(h, A_PROFILE_TOL + 4 * prof, 0);
    set_onu_profile(s, o, prof);
    // 1,000 bytes at 4 cycles a byte: the second frame waits 4,000 cycles,
    // and its release stamp is clamped 31 ticks (1,984 cycles) ahead
    manager.add_frames(q, '{1000, 1000});
    wait_decided(q, prior + 1, 100, "first frame of a shaped ONU");
    tick(60);
    if (model.id_count(q) != prior + 1) fail("second frame of an ONU with 4,000 cycles to wait was decided at once");
    wr(h, A_PROFILE_TOL + 4 * prof, 'h8000);
    written = cycle;
    while (model.id_count(q) < prior + 2 && cycle - written < 3000) tick(1);
    note($sformatf("ONU released %0d cycles after its tolerance write ended", model.last_dec[q] - written));
    if (model.id_count(q) < prior + 2)
      fail("ONU still blocked 3,000 cycles after its tolerance was raised");
    else if (model.last_dec[q] - written > (1 << tick_bits) + 16 + 16)
      fail($sformatf("ONU that conforms after a PROFILE_TOL write decided %0d cycles after the write, above 2^ONU_TICK + 16 = %0d and 16 cycles of pipeline",
                     model.last_dec[q] - written, (1 << tick_bits) + 16));
    wr(h, A_PROFILE_INCR + 4 * prof, 0);
    wr(h, A_PROFILE_TOL + 4 * prof, 'hFFFF);
    wr(h, A_ONU_TICK, 4);
    set_onu_profile(s, o, 0);
    wait_fetched(q, 500);
  endtask

  // The slowest profile that keeps the limit: 16,383 x 16,384 stays below
  // 2^28, so the TAT stays less than a quarter of the wrap ahead and the next
  // frame is held back
  task automatic review_profile_at_limit();
    int s = 1;
    int h = slice_hop(s);
    int prof = 7;
    int o = 75;
    int q = onu_queue(s, o, 0);
    longint prior = model.id_count(q);
    wr(h, A_PROFILE_INCR + 4 * prof, 16384);
    wr(h, A_PROFILE_TOL + 4 * prof, 0);
    set_onu_profile(s, o, prof);
    manager.add_frames(q, '{16383, 16383});
    wait_decided(q, prior + 1, 100, "first frame at the profile limit");
    tick(600);
    if (model.id_count(q) != prior + 1)
      fail("profile at the limit (INCR 16,384, TOL 0): second 16,383-byte frame decided within 600 cycles");
    // A profile write through MEM_CMD sets the TAT to the present time and opens the ONU
    wr(h, A_PROFILE_INCR + 4 * prof, 0);
    wr(h, A_PROFILE_TOL + 4 * prof, 'hFFFF);
    set_onu_profile(s, o, 0);
    wait_decided(q, prior + 2, 200, "frame after the profile write");
    wait_fetched(q, 500);
  endtask

  // Holds: a group passes a debt limit of 0 with its first frame. Its second
  // windowed frame may still go before the hold arrives, and nothing more
  // goes until the walk releases it
  task automatic review_held_group();
    int g = 44;
    int id = MC_BASE + g;
    int p = 9;
    int s = p / 4;
    longint prior = model.id_count(id);
    longint after_two;
    set_member(g, 16'(1 << p));
    wr(slice_hop(s), A_DEBT_REPAY + 4 * (p % 4), 0);
    wr(slice_hop(s), A_DEBT_LIMIT, 0);
    manager.add_frames(id, '{700, 800});
    wait_decided(id, prior + 2, 200, "two windowed frames of a group that passes its debt limit");
    wait_fetched(id, 500);
    after_two = model.id_count(id);
    manager.add_frame(id, 900);
    tick(1200);
    if (model.id_count(id) != after_two)
      fail("held group decided while no walk could release it");
    review_group_views(g, 16'(1 << p), 900);
    wr(slice_hop(s), A_DEBT_REPAY + 4 * (p % 4), 'h7FFF);
    wait_decided(id, after_two + 1, 1300, "held group after its debt can be repaid");
    wr(slice_hop(s), A_DEBT_LIMIT, 'h7FFF);
    wait_fetched(id, 500);
  endtask

  // MEM_CMD views of a group that holds one frame that cannot be decided
  task automatic review_group_views(int g, bit [15:0] mask, int head);
    bit [31:0] lo;
    bit [31:0] hi;
    mem_read(HOP_MCAST, 32'h100 | g, lo, hi);
    if (lo[15:0] != mask || lo[29:16] != 14'(head) || lo[31:30] != 0 || hi != 0)
      fail($sformatf("member word of group %0d with one frame of %0d bytes read %08h_%08h", g, head, hi, lo));
    mem_read(HOP_MCAST, g, lo, hi);
    // With one frame in the window the next length is not defined
    if (lo[18:17] != 0 || hi[31:1] != 0)
      fail($sformatf("group word of group %0d read %08h_%08h, expected class 0", g, hi, lo));
  endtask

  // Events taken while the partitions still clear their SRAMs wait in the
  // partitions' FIFOs and are decided with their lengths after the sweep
  task automatic review_enqueue_in_sweep();
    int ids[4] = '{0 * 128 + 12, 9 * 128 + 33, MC_BASE + 52, MC_BASE + 53};
    int lens[4] = '{111, 222, 333, 444};
    longint ends;
    longint prior[4];
    manager.stop_all_backlog();
    drain(20000, "before a reset with enqueues in the sweep");
    enable(1);
    tick(20);
    @(negedge clk);
    core_pin(0);
    tick(40);
    @(negedge clk);
    core_pin(1);
    ends = core_end_edge;
    while (cycle <= ends) tick(1);
    foreach (ids[i]) prior[i] = model.id_count(ids[i]);
    enable(1);
    foreach (ids[i]) manager.add_frame(ids[i], lens[i]);
    tick(20);
    if (cycle >= ends + 256) fail("enqueue in the sweep: CTRL.ENABLE took effect only after the sweep");
    foreach (ids[i]) begin
      if (!model.pending.exists(ids[i]) || model.pending[ids[i]].size() == 0) begin
        if (model.id_count(ids[i]) == prior[i]) fail($sformatf("enqueue in the sweep: id %0d not taken within 20 cycles of ENABLE", ids[i]));
      end else if (model.pending[ids[i]][0].accepted >= ends + 256) begin
        fail($sformatf("enqueue in the sweep: id %0d taken at cycle %0d, after the sweep", ids[i], model.pending[ids[i]][0].accepted));
      end
    end
    foreach (ids[i]) wait_decided(ids[i], prior[i] + 1, 600, "event taken during the SRAM sweep");
    foreach (ids[i])
      if (model.last_dec[ids[i]] < ends + 256)
        fail($sformatf("enqueue in the sweep: id %0d decided at cycle %0d, before the sweep ended", ids[i], model.last_dec[ids[i]]));
  endtask

  // Age bits across the wrap of the fine time. Runs alone (+test=age_wrap),
  // because it needs more than four quarters of the wrap (2^20 cycles each).
  // Every ONU stays unshaped (INCR 0), so each frame must be decided within
  // the latency bound. A batch of frames is decided around the first quarter
  // boundary of each slice's counter, and the same batch is sent again 2.5
  // quarters later and 3 quarters and 2 cycles later.
  localparam int QUARTER = 1 << 20;

  typedef struct {
    longint at;
    int lane;
    int q;
  } wrap_event_t;

  // Events go into each lane's script in time order, since a lane's script
  // is a FIFO
  task automatic wrap_batch(int m_base, longint start[4], ref int ids[$]);
    wrap_event_t events[$];
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 8; j++) begin
        wrap_event_t e;
        int o = (j % 4) * 64 + m_base + j / 4;
        e.lane = s / 2;
        e.q = onu_queue(s, o, e.lane);
        e.at = start[s] + 2 * j;
        events.push_back(e);
        ids.push_back(e.q);
      end
    end
    events.sort() with (item.at);
    foreach (events[i]) manager.add_script(events[i].lane, manager.event_word(events[i].q, 64), 0, events[i].at);
  endtask

  task automatic wrap_run_to(longint target);
    // The idle stretches run on a clock ten times faster, so that the run
    // fits the bench's limit of simulated time. The design counts cycles only.
    real normal = period_ns;
    if (cycle + 50 < target) begin
      period_ns = normal / 10.0;
      while (cycle + 50 < target) tick(1);
      period_ns = normal;
    end
    while (cycle < target) tick(1);
  endtask

  task automatic wrap_check(ref int ids[$], input string what, input bit [21:0] written[int], input longint last_event);
    int late = 0;
    while (cycle < last_event + 100) tick(1);
    foreach (ids[i]) begin
      int q = ids[i];
      string at = "";
      if (written.exists(q)) at = $sformatf(", its TAT written at counter %0d (quarter %0d, cycle %0d of it)", written[q], written[q] / QUARTER, written[q] % QUARTER);
      if (model.id_count(q) < 2) begin
        late++;
        note($sformatf("%s: ONU %0d of slice %0d (queue %0d) not decided 100 cycles after its event%s",
                       what, (q % 512) / 128 * 64 + (q % 128) / 2, q / 512, q, at));
      end
    end
    foreach (ids[i]) wait_decided(ids[i], 2, 2000, {what, ": frame of an unshaped ONU"});
    if (late > 0) fail($sformatf("%s: %0d unshaped ONUs were blocked", what, late));
  endtask

  function automatic longint wrap_last(longint start[4]);
    longint last = 0;
    foreach (start[s]) if (start[s] + 16 > last) last = start[s] + 16;
    return last;
  endfunction

  task automatic test_age_wrap();
    longint delay[4];
    longint start[4];
    int batch_x[$];
    int batch_y[$];
    bit [21:0] written[int];
    max_cycles = 4500000;
    bring_up();
    enable(1);

    // Enqueue to the shaper's third cycle, in each slice's counter. A frame
    // of an ONU with INCR 0 leaves TAT equal to that cycle's time.
    for (int s = 0; s < 4; s++) begin
      int q = onu_queue(s, 0, 0);
      bit [31:0] lo;
      bit [31:0] hi;
      manager.add_frame(q, 100);
      wait_decided(q, 1, 100, "calibration frame");
      mem_read(slice_hop(s), {21'd0, 3'd4, 8'd0}, lo, hi);
      delay[s] = longint'(lo[29:8]) - (model.last_dec[q] - model.lat_last);
      note($sformatf("slice %0d: counter at the shaper is the enqueue cycle plus %0d", s, delay[s]));
    end
    wait_fetched(onu_queue(3, 0, 0), 500);

    // Batch X from 8 cycles before the first quarter boundary, batch Y after it
    for (int s = 0; s < 4; s++) start[s] = QUARTER - 8 - delay[s] + s % 2;
    wrap_run_to(start[0] - 200);
    wrap_batch(2, start, batch_x);
    for (int s = 0; s < 4; s++) start[s] = start[s] + 40;
    wrap_batch(10, start, batch_y);
    tick(200);
    foreach (batch_x[i]) wait_decided(batch_x[i], 1, 100, "batch at the quarter boundary");
    foreach (batch_y[i]) wait_decided(batch_y[i], 1, 100, "batch after the quarter boundary");
    foreach (batch_x[i]) begin
      int q = batch_x[i];
      int o = (q % 512) / 128 * 64 + (q % 128) / 2;
      bit [31:0] lo;
      bit [31:0] hi;
      mem_read(slice_hop(q / 512), {21'd0, 3'd4, 8'(o)}, lo, hi);
      written[q] = lo[29:8];
      note($sformatf("slice %0d ONU %0d: TAT written at counter %0d, quarter boundary %0d", q / 512, o, written[q],
                     longint'(written[q]) - QUARTER));
    end

    // Batch Y again 2.5 quarters later: the age is 2 and TAT - now reads as
    // 1.5 quarters, which is behind in the range [-3Q, Q)
    for (int s = 0; s < 4; s++) start[s] = start[s] + 5 * QUARTER / 2;
    wrap_run_to(start[0] - 200);
    wrap_batch(10, start, batch_y);
    batch_y = batch_y[0:31];
    wrap_check(batch_y, "2.5 quarters after the TAT write", written, wrap_last(start));

    // Batch X again 3 quarters and 2 cycles later, each frame with the same
    // lane timing and slot phase as before
    for (int s = 0; s < 4; s++) start[s] = QUARTER - 8 - delay[s] + s % 2 + 3 * QUARTER + 2;
    wrap_run_to(start[0] - 200);
    wrap_batch(2, start, batch_x);
    batch_x = batch_x[0:31];
    wrap_check(batch_x, "3 quarters and 2 cycles after the TAT write", written, wrap_last(start));
    drain(5000, "age wrap");
  endtask
