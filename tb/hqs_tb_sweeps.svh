  // Sweeps over every queue, ONU and port shaper of the four slices

  // Register accesses in rounds

  // The frames of each hop go out in order, one frame of every hop that has
  // some left in each round, back to back. Two frames to one hop are at least
  // five ring cycles apart, one more than a MEM_CMD of the multicast
  // partition needs for its slot, so its last access has ended before the
  // next one arrives. An access with a fetch
  // sends it in the hop's next round. Writes without a fetch count as done
  // once accepted, and the last access of each hop is fetched at the end.
  task automatic ring_rounds(access_t list[$]);
    int frames[int][$];
    int hops[$];
    int request_ticket[$];
    int fetch_ticket[$];
    bit last_fetched[int];
    bit [31:0] address[int];
    bit onu_written[int];
    longint position = 0;
    longint frame_end[int];
    foreach (list[i]) begin
      int h = list[i].hop;
      if (!frames.exists(h)) begin
        hops.push_back(h);
        address[h] = h < 6 ? model.mem_addr[h] : 0;
        onu_written[h] = 0;
        frame_end[h] = -100;
      end
      frames[h].push_back(2 * i);
      if (list[i].fetch) frames[h].push_back(2 * i + 1);
      last_fetched[h] = list[i].fetch;
      // The model's MEM_ADDR follows the writes only as they end, so an ONU
      // word written in this round holds the slice's ONU checks here
      if (list[i].cmd == 1 && list[i].addr == A_MEM_ADDR) address[h] = list[i].data;
      if (list[i].cmd == 1 && list[i].addr == A_MEM_CMD && list[i].data[0] && address[h][10:8] == 4 && hop_slice(h) >= 0) begin
        model.onu_hold[hop_slice(h)] = 1;
        onu_written[h] = 1;
      end
      if (list[i].cmd == 1) model.cfg_begin(h, list[i].addr, list[i].data);
      request_ticket.push_back(-1);
      fetch_ticket.push_back(-1);
    end
    forever begin
      int sent = 0;
      foreach (hops[h]) begin
        int f;
        if (frames[hops[h]].size() == 0) continue;
        if (position - frame_end[hops[h]] < 5) begin
          ring.idle(5 - int'(position - frame_end[hops[h]]));
          position = frame_end[hops[h]] + 5;
        end
        f = frames[hops[h]].pop_front();
        if (f % 2 == 0) request_ticket[f / 2] = ring.send(ring.frame(list[f / 2].hop, list[f / 2].cmd, list[f / 2].addr, list[f / 2].data));
        else fetch_ticket[f / 2] = ring.send(ring.frame(list[f / 2].hop, 3, 0, 0));
        position += 8;
        frame_end[hops[h]] = position;
        sent++;
      end
      if (sent == 0) break;
    end
    foreach (list[i]) begin
      bit [63:0] r;
      bit lost;
      ring.collect(request_ticket[i], r, lost);
      if (lost || ring.status_of(r) != RING_ST_ACCEPTED) begin
        fail($sformatf("ring: %s, hop %0d address %03h, request answered %02h in a round of accesses",
                       list[i].what, list[i].hop, list[i].addr, lost ? 8'h00 : ring.status_of(r)));
        return;
      end
      ops.ring_accepted++;
      if (!list[i].fetch) begin
        if (list[i].cmd == 1) model.cfg_written(list[i].hop, list[i].addr, list[i].data);
        continue;
      end
      ring.collect(fetch_ticket[i], r, lost);
      if (lost || ring.status_of(r) == RING_ST_PENDING) begin
        fail($sformatf("ring: %s, hop %0d address %03h, still pending a round after its request",
                       list[i].what, list[i].hop, list[i].addr));
        return;
      end
      ops.finish_item(list[i], ring.status_of(r), ring.data_of(r));
    end
    foreach (hops[h]) begin
      bit [63:0] r;
      bit lost;
      int t;
      if (last_fetched[hops[h]]) continue;
      do begin
        t = ring.send(ring.frame(hops[h], 3, 0, 0));
        ring.collect(t, r, lost);
      end while (!lost && ring.status_of(r) == RING_ST_PENDING);
      if (lost || ring.status_of(r) != RING_ST_DONE_OK)
        fail($sformatf("ring: last access of a round to hop %0d ended with %02h", hops[h], ring.status_of(r)));
    end
    foreach (list[i]) if (list[i].cmd == 1) model.cfg_end(list[i].hop, list[i].addr, list[i].data, 1);
    foreach (hops[h])
      if (onu_written[hops[h]]) begin
        model.onu_hold[hop_slice(hops[h])] = 0;
        model.onu_reset_slice(hop_slice(hops[h]));
      end
  endtask

  // Configuration writes in rounds
  task automatic sweep_writes(access_t list[$]);
    ring_rounds(list);
  endtask

  function automatic access_t sweep_item(int hop, int addr, bit [31:0] data);
    return item(hop, 1, addr, data, "sweep write", RING_ST_DONE_OK, 0, 0, 0, 0);
  endfunction

  // Quantum class of a queue: MEM_ADDR, MEM_DATA_HI and MEM_CMD, in order on its hop
  function automatic void sweep_class_items(ref access_t list[$], input int q, input int c);
    int hop = slice_hop(q / 512);
    list.push_back(sweep_item(hop, A_MEM_ADDR, {21'd0, 3'((q / 128) % 4), 1'b0, 7'(q % 128)}));
    list.push_back(sweep_item(hop, A_MEM_HI, 32'(c) << 27));
    list.push_back(sweep_item(hop, A_MEM_CMD, 1));
  endfunction

  // Decision log

  // Checkers fed from the model's log once a cycle
  bit sweep_onu_on = 0;
  bit sweep_late_on = 0;
  bit sweep_turns_on = 0;
  bit sweep_drr_on = 0;

  task automatic sweep_tick(int n = 1);
    repeat (n) begin
      tick(1);
      sweep_poll();
    end
  endtask

  function automatic void sweep_poll();
    foreach (model.log_q[i]) begin
      if (model.log_q[i].lane == 4) continue;
      if (sweep_onu_on) onu_decision(model.log_q[i]);
      if (sweep_turns_on) turns_decision(model.log_q[i]);
      if (sweep_drr_on) drr_decision(model.log_q[i]);
    end
    model.log_q.delete();
    if (sweep_onu_on) onu_watch();
  endfunction

  // Every queue

  // Lengths cover every bit of the field: mostly short frames, one in
  // sixteen above 8 KB
  function automatic int sweep_length();
    if (random.range(0, 15) == 0) return random.range(8192, 16383);
    return random.range(1, 600);
  endfunction

  // Three frames of each queue go out back to back on its lane, so that the
  // window holds two or three at the first decisions, and a fourth follows
  // the first fetch, so that the head index wraps. The two lanes work on
  // different slices at a time.
  task automatic sweep_queues();
    longint start = cycle;
    int ids[$];
    for (int k = 0; k < QUEUES_PER_PORT / 2; k++)
      for (int lp = 0; lp < 4; lp++)
        for (int i = 0; i < 4; i++)
          for (int lane = 0; lane < 2; lane++) begin
            int q = (4 * ((i + 2 * lane) % 4) + lp) * 128 + 2 * k + lane;
            for (int f = 0; f < 3; f++) manager.add_script(lane, manager.event_word(q, sweep_length()), 0);
            manager.add_frame(q, sweep_length());
            ids.push_back(q);
          end
    drain(20000, "every queue");
    foreach (ids[i]) begin
      if (model.pending_count(ids[i]) != 0) fail($sformatf("queue %0d: frames left undecided", ids[i]));
    end
    $display("sweep: four frames through each of %0d queues in %0d cycles", ids.size(), cycle - start);
  endtask

  // ONU shaper

  // Every used ONU of every slice on profile 0, with these settings per slice
  int onu_incr[4] = '{256, 288, 240, 272};
  int onu_tol[4] = '{200, 176, 232, 216};
  int onu_tick[4] = '{6, 6, 6, 6};

  // Theoretical arrival time in cycles from the decisions at the pins, per
  // slice * 256 + ONU, and the arrival of the head frame of each queue
  real onu_tat[1024];
  longint head_seen[2048];
  int onu_late_worst[4];
  int onu_late_allow[4];
  bit onu_overdue[1024];

  function automatic int onu_of(int id);
    return (id / 512) * 256 + ((id / 128) % 4) * 64 + (id % 128) / 2;
  endfunction

  function automatic real onu_conform(int key);
    return onu_tat[key] - real'(model.profile_tol[key / 256][model.onu_profile[key / 256][key % 256]]);
  endfunction

  function automatic void onu_start();
    foreach (onu_tat[k]) onu_tat[k] = -1.0e9;
    foreach (head_seen[q]) head_seen[q] = -1;
    foreach (onu_overdue[k]) onu_overdue[k] = 0;
    foreach (onu_late_worst[s]) onu_late_worst[s] = 0;
    model.log_q.delete();
    model.log_on = 1;
    sweep_onu_on = 1;
  endfunction

  // A decision of a queue whose ONU conformed from some cycle on, and whose
  // frame was announced by then, may come at most the allowance later
  function automatic void onu_decision(decision_t d);
    int key = onu_of(d.id);
    int s = key / 256;
    int incr = model.profile_incr[s][model.onu_profile[s][key % 256]];
    real due = onu_conform(key);
    // The TAT here is dated by the pins, where each decision shows a nearly
    // fixed number of cycles after it was taken, since the framers free their
    // entries promptly. So a decision more than 16 cycles before the ONU
    // conforms was taken while the ONU did not conform.
    if (real'(d.cyc) < due - 16.0)
      fail($sformatf("slice %0d ONU %0d: queue %0d decided %0.0f cycles before its ONU conforms (INCR %0d)",
                     s, key % 256, d.id % 128, due - real'(d.cyc), incr));
    if (head_seen[d.id] >= 0 && real'(head_seen[d.id]) > due) due = real'(head_seen[d.id]);
    if (sweep_late_on && head_seen[d.id] >= 0) begin
      int late = int'(real'(d.cyc) - due);
      if (late > onu_late_worst[s]) onu_late_worst[s] = late;
      if (late > onu_late_allow[s])
        fail($sformatf("slice %0d ONU %0d: queue %0d decided %0d cycles after its ONU conformed with a frame waiting, beyond %0d",
                       s, key % 256, d.id % 128, late, onu_late_allow[s]));
    end
    if (onu_tat[key] < real'(d.cyc)) onu_tat[key] = real'(d.cyc);
    onu_tat[key] += real'(d.len) * real'(incr) / 256.0;
    head_seen[d.id] = -1;
  endfunction

  // Head frames as they arrive, and ONUs that stay blocked past the
  // allowance; every eighth cycle, so an arrival may be dated up to seven
  // cycles late, which only shortens the delay measured
  function automatic void onu_watch();
    if (cycle % 8 != 0) return;
    for (int id = 0; id < 2048; id++) begin
      int key;
      real due;
      if (id % 128 >= QUEUES_PER_PORT || !model.pending.exists(id) || model.pending[id].size() == 0) continue;
      if (head_seen[id] < 0) head_seen[id] = model.pending[id][0].accepted;
      if (!sweep_late_on) continue;
      key = onu_of(id);
      due = onu_conform(key);
      if (real'(head_seen[id]) > due) due = real'(head_seen[id]);
      if (!onu_overdue[key] && real'(cycle) > due + real'(onu_late_allow[key / 256])) begin
        onu_overdue[key] = 1;
        fail($sformatf("slice %0d ONU %0d: queue %0d not decided %0d cycles after its ONU conformed with a frame waiting",
                       key / 256, key % 256, id % 128, onu_late_allow[key / 256]));
      end
    end
  endfunction

  // Port turns while one port of each slice has only blocked ONUs

  int turn_count[16];
  longint turn_from;
  longint turn_to;
  longint long_first[16];
  longint long_last[16];
  int long_count[16];
  int long_length[4];

  function automatic void turns_decision(decision_t d);
    int p = d.id / 128;
    // Once its long frame has gone, the ONU gets a short frame on each queue
    if (d.len == long_length[p / 4]) begin
      if (long_first[p] < 0) long_first[p] = d.cyc;
      long_last[p] = d.cyc;
      long_count[p]++;
      manager.add_frame(d.id, 64);
      manager.add_frame(d.id ^ 1, 64);
    end
    if (d.cyc >= turn_from && d.cyc < turn_to) turn_count[p]++;
  endfunction

  // In each round one local port of every slice gets one long frame on each
  // of its 32 ONUs, while the other three ports stay backlogged with short
  // frames on open ONUs (one queue each, of both parities, so that both lanes
  // carry the load). Once every long frame has gone, each of the port's ONUs
  // is blocked with a frame waiting on both its queues, so the port is not
  // eligible, and the other three take every turn of the slice. The three
  // ports then need two events a cycle over the four slices, all that the
  // lanes carry, so nothing else may be announced during the count.
  task automatic sweep_onu_turns(int blocked);
    longint released = 0;
    // The long frame of each slice leaves its ONUs blocked for the same time
    for (int s = 0; s < 4; s++) long_length[s] = (blocked + onu_tol[s]) * 256 / onu_incr[s] + 1;
    sweep_turns_on = 1;
    for (int lone = 0; lone < 4; lone++) begin
      longint start = cycle;
      longint first = -1;
      longint last = -1;
      turn_from = 1 << 40;
      turn_to = 1 << 40;
      foreach (long_first[p]) begin
        long_first[p] = -1;
        long_last[p] = -1;
        long_count[p] = 0;
        turn_count[p] = 0;
      end
      for (int p = 0; p < 16; p++)
        for (int k = 0; k < QUEUES_PER_PORT / 2; k++) begin
          int q = p * 128 + 2 * k + k % 2;
          manager.limit[q] = 1;
          manager.set_backlog(q, p % 4 != lone, 64, 64);
          if (p % 4 == lone) manager.add_frame(q ^ 1, long_length[p / 4]);
        end
      while (cycle - start < 3000) begin
        bit all_sent = 1;
        for (int p = lone; p < 16; p += 4)
          if (long_count[p] < QUEUES_PER_PORT / 2) all_sent = 0;
        if (all_sent) break;
        sweep_tick(1);
      end
      for (int p = lone; p < 16; p += 4) begin
        if (long_count[p] < QUEUES_PER_PORT / 2) begin
          fail($sformatf("ONU turns: %0d of %0d long frames of port %0d decided", long_count[p], QUEUES_PER_PORT / 2, p));
          return;
        end
        if (first < 0 || long_first[p] < first) first = long_first[p];
        if (long_last[p] > last) last = long_last[p];
      end
      // After the ramp of the first round, and once the ONUs blocked in the
      // round before are open again
      turn_from = last + 30;
      if (lone == 0 && turn_from < start + 700) turn_from = start + 700;
      if (turn_from < released) turn_from = released;
      turn_to = first + blocked - 100;
      if (turn_to - turn_from < 300) begin
        fail($sformatf("bench: ONU turns round %0d leaves a window of %0d cycles", lone, turn_to - turn_from));
        return;
      end
      while (cycle <= turn_to) sweep_tick(1);
      for (int p = 0; p < 16; p++) begin
        real share = real'(turn_count[p]) * 6.0 / real'(turn_to - turn_from);
        if (p % 4 == lone && turn_count[p] != 0)
          fail($sformatf("ONU turns: port %0d decided %0d frames while every ONU with a frame waiting was blocked", p, turn_count[p]));
        if (p % 4 != lone && share < 0.9)
          fail($sformatf("ONU turns: port %0d took %0d decisions in %0d cycles, %0.0f%% of one in six, with port %0d blocked",
                         p, turn_count[p], turn_to - turn_from, 100.0 * share, p - p % 4 + lone));
      end
      $display("sweep: port %0d of each slice blocked, %0d cycles: slice 0 ports %0d %0d %0d %0d decisions", lone,
               turn_to - turn_from, turn_count[0], turn_count[1], turn_count[2], turn_count[3]);
      released = last + blocked + (1 << onu_tick[0]) + 150;
    end
    sweep_turns_on = 0;
    manager.stop_all_backlog();
    for (int q = 0; q < 2048; q++) manager.limit[q] = 3;
  endtask

  // Every ONU backlogged on one of its queues with frames of a few hundred
  // cycles of shaping each, so a port is lightly loaded and a conforming ONU
  // is decided soon after its release
  task automatic sweep_onu_release(int settle, int window);
    for (int p = 0; p < 16; p++)
      for (int k = 0; k < QUEUES_PER_PORT / 2; k++)
        manager.set_backlog(p * 128 + 2 * k + k % 2, 1, 600, 1400);
    sweep_tick(settle);
    foreach (onu_overdue[k]) onu_overdue[k] = 0;
    sweep_late_on = 1;
    sweep_tick(window);
    sweep_late_on = 0;
    $display("sweep: ONU release, latest decision after conformance %0d %0d %0d %0d cycles (allowed %0d %0d %0d %0d)",
             onu_late_worst[0], onu_late_worst[1], onu_late_worst[2], onu_late_worst[3],
             onu_late_allow[0], onu_late_allow[1], onu_late_allow[2], onu_late_allow[3]);
    manager.stop_all_backlog();
  endtask

  task automatic sweep_onus();
    access_t list[$];
    for (int s = 0; s < 4; s++) begin
      list.push_back(sweep_item(slice_hop(s), A_ONU_TICK, onu_tick[s]));
      list.push_back(sweep_item(slice_hop(s), A_PROFILE_TOL, onu_tol[s]));
      list.push_back(sweep_item(slice_hop(s), A_PROFILE_INCR, onu_incr[s]));
      onu_late_allow[s] = (1 << onu_tick[s]) + 16 + 64;
    end
    sweep_writes(list);
    onu_start();
    sweep_onu_turns(1300);
    sweep_onu_release(1000, 2500);
    sweep_onu_on = 0;
    model.log_on = 0;
    list.delete();
    for (int s = 0; s < 4; s++) begin
      list.push_back(sweep_item(slice_hop(s), A_PROFILE_INCR, 0));
      list.push_back(sweep_item(slice_hop(s), A_PROFILE_TOL, 'hFFFF));
      list.push_back(sweep_item(slice_hop(s), A_ONU_TICK, 4));
    end
    sweep_writes(list);
    drain(20000, "ONU sweep");
  endtask

  // Port shapers and deficit round robin

  // Two queues per port on different lanes, each port shaped to a rate of
  // its own, so that the windows stay full and every visit can be predicted
  int drr_queue[16][2];
  int drr_deficit[2048];
  bit drr_seen[2048];
  int drr_expect[16];
  int drr_judged;
  int drr_open;
  longint drr_bytes[16];
  longint drr_from;
  longint drr_to;
  int drr_rate[16];
  int drr_burst[16];
  int drr_quanta[4] = '{'h0C3, 'h12D, 'h16A, 'h255};

  function automatic int drr_quantum(int id);
    int c = model.quantum[id / 512][model.queue_class[id]];
    return 64 * (c > 256 ? c : 256);
  endfunction

  // The pointer stays while the next frame was in the window at the visit
  // and the deficit covers it, and otherwise moves to the other queue. The
  // visit reads the queue word a few cycles before the decision shows at the
  // pins, and an announced frame takes some cycles to reach the window, so a
  // next frame announced in the last 40 cycles leaves both outcomes open.
  function automatic void drr_decision(decision_t d);
    int p = d.id / 128;
    int other = d.id == drr_queue[p][0] ? drr_queue[p][1] : drr_queue[p][0];
    bit other_in = drr_seen[other];
    if (d.id != drr_queue[p][0] && d.id != drr_queue[p][1]) begin
      fail($sformatf("DRR sweep: queue %0d of port %0d decided, which has no frames in this phase", d.id % 128, p));
      return;
    end
    if (drr_expect[p] >= 0 && drr_expect[p] != d.id)
      fail($sformatf("DRR on port %0d: queue %0d decided where queue %0d was due (deficits %0d and %0d, quanta %0d and %0d)",
                     p, d.id % 128, drr_expect[p] % 128, drr_deficit[drr_queue[p][0]], drr_deficit[drr_queue[p][1]],
                     drr_quantum(drr_queue[p][0]), drr_quantum(drr_queue[p][1])));
    if (d.cyc >= drr_from && d.cyc < drr_to) drr_bytes[p] += d.len;
    if (drr_deficit[d.id] < d.len) drr_deficit[d.id] += drr_quantum(d.id);
    drr_deficit[d.id] -= d.len;
    drr_seen[d.id] = 1;
    drr_expect[p] = other;
    if (model.pending.exists(d.id) && model.pending[d.id].size() > 0) begin
      frame_t next = model.pending[d.id][0];
      if (drr_deficit[d.id] >= next.len) begin
        if (next.accepted <= d.cyc - 40) drr_expect[p] = d.id;
        else if (next.accepted < d.cyc) drr_expect[p] = -1;
      end
    end
    // Until the other queue has been decided once, it may not be backlogged
    // yet, unless its oldest frame was announced 40 cycles before
    if (!other_in && model.pending.exists(other) && model.pending[other].size() > 0)
      other_in = model.pending[other][0].accepted <= d.cyc - 40;
    if (!other_in) drr_expect[p] = -1;
    if (drr_expect[p] < 0) drr_open++;
    else drr_judged++;
  endfunction

  // With PORT_RATE and PORT_BURST both 0 the token count stays at zero, so
  // the port is eligible for exactly one frame, after which the count is
  // negative for good
  task automatic sweep_port_stop();
    access_t list[$];
    longint prior[16];
    for (int lp = 0; lp < 4; lp++)
      for (int s = 0; s < 4; s++) begin
        list.push_back(sweep_item(slice_hop(s), A_PORT_RATE + 4 * lp, 0));
        list.push_back(sweep_item(slice_hop(s), A_PORT_BURST + 4 * lp, 0));
      end
    sweep_writes(list);
    for (int p = 0; p < 16; p++) begin
      int q = p * 128 + 62 + p % 2;
      prior[p] = model.id_count(q);
      manager.add_frames(q, '{1, 1, 1});
    end
    tick(400);
    for (int p = 0; p < 16; p++) begin
      int q = p * 128 + 62 + p % 2;
      if (model.id_count(q) != prior[p] + 1)
        fail($sformatf("port %0d with PORT_RATE 0 and PORT_BURST 0 decided %0d one-byte frames, expected one",
                       p, model.id_count(q) - prior[p]));
    end
  endtask

  task automatic sweep_drr(int window);
    access_t list[$];
    for (int p = 0; p < 16; p++) begin
      drr_queue[p][0] = p * 128 + 2 * ((5 * p) % 32);
      drr_queue[p][1] = p * 128 + 2 * ((5 * p + 17) % 32) + 1;
      drr_rate[p] = 'h7800 + (p * 'h0B3D) % 'h4000;
      drr_burst[p] = 1000 + (p * 'h1A7) % 2000;
    end

    // Rates, bursts, quanta and classes; the last frames of the stop check go on the new rates
    for (int lp = 0; lp < 4; lp++)
      for (int s = 0; s < 4; s++) begin
        list.push_back(sweep_item(slice_hop(s), A_PORT_RATE + 4 * lp, drr_rate[4 * s + lp]));
        list.push_back(sweep_item(slice_hop(s), A_PORT_BURST + 4 * lp, drr_burst[4 * s + lp]));
      end
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < 4; s++) list.push_back(sweep_item(slice_hop(s), A_QUANTUM + 4 * c, drr_quanta[(c + s) % 4]));
    for (int s = 0; s < 4; s++) begin
      sweep_class_items(list, drr_queue[4 * s][1], 1);
      sweep_class_items(list, drr_queue[4 * s + 1][0], 2);
      sweep_class_items(list, drr_queue[4 * s + 2][1], 3);
    end
    sweep_writes(list);
    drain(4000, "one-byte frames");

    foreach (drr_deficit[q]) begin
      drr_deficit[q] = 0;
      drr_seen[q] = 0;
    end
    foreach (drr_expect[p]) begin
      drr_expect[p] = -1;
      drr_bytes[p] = 0;
      model.port_track_start(p);
    end
    drr_judged = 0;
    drr_open = 0;
    drr_from = cycle + 300;
    drr_to = cycle + 300 + window;
    model.log_q.delete();
    model.log_on = 1;
    sweep_drr_on = 1;

    // Three frames of each queue back to back, then the queues stay backlogged
    for (int i = 0; i < 16; i++)
      for (int lane = 0; lane < 2; lane++) begin
        int p = (i + 8 * lane) % 16;
        for (int f = 0; f < 3; f++) manager.add_script(lane, manager.event_word(drr_queue[p][lane], random.range(4000, 9000)), 0);
      end
    for (int p = 0; p < 16; p++) begin
      manager.set_backlog(drr_queue[p][0], 1, 4000, 9000);
      manager.set_backlog(drr_queue[p][1], 1, 4000, 9000);
    end
    while (cycle < drr_to) sweep_tick(1);
    sweep_drr_on = 0;
    model.log_on = 0;
    manager.stop_all_backlog();

    $display("sweep: DRR on 16 ports, %0d decisions predicted, %0d left open", drr_judged, drr_open);
    if (drr_judged < 20 * drr_open) fail($sformatf("bench: DRR sweep left %0d of %0d decisions open", drr_open, drr_judged + drr_open));
    for (int p = 0; p < 16; p++) begin
      real want = real'(drr_rate[p]) / 256.0 * real'(window) - real'(drr_burst[p]) - 2.0 * 9000.0;
      if (real'(drr_bytes[p]) < 0.97 * want)
        fail($sformatf("port %0d sent %0d bytes in %0d cycles at PORT_RATE %04h, below its rate", p, drr_bytes[p], window, drr_rate[p]));
    end
    drain(10000, "DRR sweep");
  endtask

  // Registers

  // A profile written to one ONU word of each slice reads back through
  // MEM_CMD, with the TAT set to the present time, a whole cycle, and nothing
  // above bit 33
  task automatic sweep_onu_words();
    access_t list[$];
    int onu[4] = '{5, 76, 147, 218};
    int profile[4] = '{9, 6, 10, 5};
    for (int s = 0; s < 4; s++) begin
      int h = slice_hop(s);
      list.push_back(sweep_item(h, A_MEM_ADDR, {21'd0, 3'd4, 8'(onu[s])}));
      list.push_back(sweep_item(h, A_MEM_LO, {2'(profile[s]), 30'd0}));
      list.push_back(sweep_item(h, A_MEM_HI, 32'(profile[s] >> 2)));
      list.push_back(sweep_item(h, A_MEM_CMD, 1));
      list.push_back(sweep_item(h, A_MEM_CMD, 0));
    end
    sweep_writes(list);
    list.delete();
    for (int s = 0; s < 4; s++) begin
      int h = slice_hop(s);
      string what = $sformatf("slice %0d ONU word %0d after a profile write", s, onu[s]);
      list.push_back(item(h, 2, A_MEM_LO, 0, {what, ", low half (profile, TAT in whole cycles)"}, RING_ST_DONE_OK, 1,
                          {2'(profile[s]), 30'd0}, 32'hC000_00FF));
      list.push_back(item(h, 2, A_MEM_HI, 0, {what, ", high half"}, RING_ST_DONE_OK, 1, 32'(profile[s] >> 2)));
      // MEM_DATA now holds the word read, so the next SRAM write sends both halves
      model.mem_lo[h] = 32'hFFFF_FFFF;
      model.mem_hi[h] = 32'hFFFF_FFFF;
    end
    ops.stream(list);
  endtask

  // ONU words beyond the queue range

  // A write without a fetch, or a read with one
  typedef struct {
    int addr;
    bit [31:0] data;
    bit fetch;
  } word_access_t;

  // The requests go to one hop back to back, each with the idle cycles that
  // its access needs, so every one must be accepted
  task automatic onu_word_stream(int h, word_access_t list[$], output bit [31:0] results[$]);
    int request[$];
    int fetch[$];
    // The ONU words written here hold the slice's ONU checks until the stream ends
    model.onu_hold[hop_slice(h)] = 1;
    foreach (list[i]) begin
      request.push_back(ring.send(ring.frame(h, list[i].fetch ? 2 : 1, list[i].addr, list[i].data)));
      ring.idle(list[i].addr == A_MEM_CMD ? 5 : 3);
      fetch.push_back(list[i].fetch ? ring.send(ring.frame(h, 3, 0, 0)) : -1);
    end
    results.delete();
    foreach (list[i]) begin
      bit [63:0] r;
      bit lost;
      ring.collect(request[i], r, lost);
      if (lost || ring.status_of(r) != RING_ST_ACCEPTED) begin
        fail($sformatf("bench: ONU word stream to hop %0d, request to %03h answered %02h", h, list[i].addr, lost ? 8'h00 : ring.status_of(r)));
        return;
      end
      ops.ring_accepted++;
      if (!list[i].fetch) begin
        model.cfg_written(h, list[i].addr, list[i].data);
        continue;
      end
      ring.collect(fetch[i], r, lost);
      while (!lost && ring.status_of(r) == RING_ST_PENDING) begin
        int t = ring.send(ring.frame(h, 3, 0, 0));
        ring.collect(t, r, lost);
      end
      if (lost || ring.status_of(r) != RING_ST_DONE_OK) begin
        fail($sformatf("ONU word stream to hop %0d: read of %03h ended with %02h", h, list[i].addr, lost ? 8'h00 : ring.status_of(r)));
        return;
      end
      results.push_back(ring.data_of(r));
    end
    model.onu_hold[hop_slice(h)] = 0;
    model.onu_reset_slice(hop_slice(h));
  endtask

  function automatic word_access_t word_access(int addr, bit [31:0] data, bit fetch = 0);
    word_access_t a;
    a.addr = addr;
    a.data = data;
    a.fetch = fetch;
    return a;
  endfunction

  // ONU words 32 to 63 of local port 3 in slice 1 serve no queue at 64
  // queues per port, but the ring writes and reads them like the others. Each
  // pair of words takes one of the 16 profiles through MEM_CMD, and all 32 are
  // read back once the last is written: the profile, the TAT in whole cycles,
  // nothing above bit 33, and TATs rising in the order of the writes, since a
  // write sets the TAT to the present time and no decision touches these words.
  task automatic sweep_onu_high_words();
    int s = 1;
    int lp = 3;
    int h = slice_hop(s);
    word_access_t list[$];
    bit [31:0] results[$];
    bit [21:0] last_tat = 0;
    for (int k = 0; k < 32; k++) begin
      bit [3:0] profile = 4'(k / 2);
      if (k % 2 == 0) list.push_back(word_access(A_MEM_LO, {profile[1:0], 30'd0}));
      if (k % 8 == 0) list.push_back(word_access(A_MEM_HI, {30'd0, profile[3:2]}));
      list.push_back(word_access(A_MEM_ADDR, {21'd0, 3'd4, 8'(64 * lp + 32 + k)}));
      list.push_back(word_access(A_MEM_CMD, 1));
    end
    onu_word_stream(h, list, results);
    list.delete();
    for (int k = 0; k < 32; k++) begin
      list.push_back(word_access(A_MEM_ADDR, {21'd0, 3'd4, 8'(64 * lp + 32 + k)}));
      list.push_back(word_access(A_MEM_CMD, 0));
      list.push_back(word_access(A_MEM_LO, 0, 1));
      list.push_back(word_access(A_MEM_HI, 0, 1));
    end
    onu_word_stream(h, list, results);
    if (results.size() != 64) return;
    for (int k = 0; k < 32; k++) begin
      bit [3:0] profile = 4'(k / 2);
      bit [31:0] lo = results[2 * k];
      bit [31:0] hi = results[2 * k + 1];
      string what = $sformatf("slice %0d ONU word %0d (local port %0d, ONU %0d) read back", s, 64 * lp + 32 + k, lp, 32 + k);
      if (lo[31:30] != profile[1:0] || lo[7:0] != 0 || hi != {30'd0, profile[3:2]})
        fail($sformatf("%s as %08h_%08h, expected profile %0d, the TAT in whole cycles and nothing above bit 33", what, hi, lo, profile));
      if (lo[29:8] <= last_tat)
        fail($sformatf("%s with TAT at cycle %0d, not after %0d (the word written before it, or the sweep's zero)", what, lo[29:8], last_tat));
      last_tat = lo[29:8];
    end
    // MEM_DATA now holds the last word read, so the next SRAM write sends both halves
    model.mem_lo[h] = 32'hFFFF_FFFF;
    model.mem_hi[h] = 32'hFFFF_FFFF;
  endtask

  // Register reads in rounds: a request to every hop that still has reads,
  // then a fetch to each, so that the ring carries two frames per read
  task automatic sweep_reads(access_t list[$]);
    int left[int][$];
    int hops[$];
    foreach (list[i]) begin
      if (!left.exists(list[i].hop)) hops.push_back(list[i].hop);
      left[list[i].hop].push_back(i);
    end
    forever begin
      int sent[$];
      int requests[$];
      int fetches[$];
      foreach (hops[h])
        if (left[hops[h]].size() > 0) sent.push_back(left[hops[h]].pop_front());
      if (sent.size() == 0) break;
      foreach (sent[j]) requests.push_back(ring.send(ring.frame(list[sent[j]].hop, 2, list[sent[j]].addr, 0)));
      foreach (sent[j]) fetches.push_back(ring.send(ring.frame(list[sent[j]].hop, 3, 0, 0)));
      foreach (sent[j]) begin
        access_t a = list[sent[j]];
        bit [63:0] r;
        bit lost;
        bit [7:0] status;
        bit [31:0] data;
        ring.collect(requests[j], r, lost);
        if (lost || ring.status_of(r) != RING_ST_ACCEPTED) begin
          // Answered BUSY or lost: read on its own
          ring.collect(fetches[j], r, lost);
          ops.access(a.hop, 2, a.addr, 0, status, data, 1);
        end else begin
          ops.ring_accepted++;
          ring.collect(fetches[j], r, lost);
          while (!lost && ring.status_of(r) == RING_ST_PENDING) begin
            int t = ring.send(ring.frame(a.hop, 3, 0, 0));
            ring.collect(t, r, lost);
          end
          status = lost ? 8'd0 : ring.status_of(r);
          data = ring.data_of(r);
        end
        ops.finish_item(a, status, data);
      end
    end
  endtask

  // Reset values of every slice register, read after each slice has taken
  // writes to other registers, each register in one slice, in turn. Then
  // every profile register of another slice takes a value that differs from
  // its reset value in all bits but one, and reads it back.
  task automatic sweep_registers();
    access_t list[$];
    int n = 0;
    for (int i = 0; i < 16; i++) begin
      list.push_back(item(slice_hop((i + 1) % 4), 2, A_PROFILE_INCR + 4 * i, 0, $sformatf("PROFILE_INCR[%0d] reset value", i),
                          RING_ST_DONE_OK, 1, 0));
      list.push_back(item(slice_hop(i % 4), 2, A_PROFILE_TOL + 4 * i, 0, $sformatf("PROFILE_TOL[%0d] reset value", i),
                          RING_ST_DONE_OK, 1, 'hFFFF));
    end
    for (int i = 0; i < 4; i++) begin
      list.push_back(item(slice_hop(n++ % 4), 2, A_QUANTUM + 4 * i, 0, $sformatf("QUANTUM[%0d] reset value", i), RING_ST_DONE_OK, 1, 256));
      list.push_back(item(slice_hop(n++ % 4), 2, A_PORT_RATE + 4 * i, 0, $sformatf("PORT_RATE[%0d] reset value", i), RING_ST_DONE_OK, 1, 'hFFFF));
      list.push_back(item(slice_hop(n++ % 4), 2, A_PORT_BURST + 4 * i, 0, $sformatf("PORT_BURST[%0d] reset value", i), RING_ST_DONE_OK, 1, 'hFFFF));
      list.push_back(item(slice_hop(n++ % 4), 2, A_DEBT_REPAY + 4 * i, 0, $sformatf("DEBT_REPAY[%0d] reset value", i), RING_ST_DONE_OK, 1, 'h7FFF));
    end
    list.push_back(item(slice_hop(n++ % 4), 2, A_ONU_TICK, 0, "ONU_TICK reset value", RING_ST_DONE_OK, 1, 4));
    list.push_back(item(slice_hop(n++ % 4), 2, A_DEBT_LIMIT, 0, "DEBT_LIMIT reset value", RING_ST_DONE_OK, 1, 'h7FFF));
    sweep_reads(list);

    list.delete();
    for (int i = 0; i < 16; i++) begin
      list.push_back(sweep_item(slice_hop((i + 3) % 4), A_PROFILE_INCR + 4 * i, 16'hFFFF ^ (16'h1 << i)));
      list.push_back(sweep_item(slice_hop((i + 2) % 4), A_PROFILE_TOL + 4 * i, 16'h1 << i));
    end
    sweep_writes(list);
    list.delete();
    for (int i = 0; i < 16; i++) begin
      list.push_back(item(slice_hop((i + 3) % 4), 2, A_PROFILE_INCR + 4 * i, 0, $sformatf("PROFILE_INCR[%0d] after a write", i),
                          RING_ST_DONE_OK, 1, 16'hFFFF ^ (16'h1 << i)));
      list.push_back(item(slice_hop((i + 2) % 4), 2, A_PROFILE_TOL + 4 * i, 0, $sformatf("PROFILE_TOL[%0d] after a write", i),
                          RING_ST_DONE_OK, 1, 16'h1 << i));
    end
    sweep_reads(list);

    // Profiles back to unshaped
    list.delete();
    for (int i = 0; i < 16; i++) list.push_back(sweep_item(slice_hop((i + 3) % 4), A_PROFILE_INCR + 4 * i, 0));
    sweep_writes(list);
  endtask

  // Group debts at their limit

  // Groups 230 and 231 have every port as a member, DEBT_LIMIT is 32,766 in
  // every slice (8,191 units of 4 bytes) and DEBT_REPAY 3 repays no whole
  // unit. Group 230 takes frames of 16,383 and 16,380 bytes, which leave every
  // debt at exactly 8,191 units, so its third frame goes too. That frame, the
  // largest, takes the debts to 12,287 units and holds the group for good,
  // while a debt that saturates at 32,767 bytes is released at the next walk
  // visit. Group 231 takes 16,383 and 16,381 bytes, 8,192 units, which hold it
  // although 32,764 bytes would not pass the limit.
  task automatic debt_frames(int g, int lengths[$], int last);
    int id = MC_BASE + g;
    longint prior = model.id_count(id);
    foreach (lengths[i]) begin
      manager.add_frame(id, lengths[i]);
      wait_decided(id, prior + i + 1, 100, $sformatf("frame %0d of group %0d with every debt at most DEBT_LIMIT", i + 1, g));
      // Room for the accounting and a hold to come back
      tick(60);
    end
    manager.add_frame(id, last);
  endtask

  task automatic sweep_debts();
    access_t list[$];
    longint window_end;
    for (int lp = 0; lp < 4; lp++)
      for (int s = 0; s < 4; s++) list.push_back(sweep_item(slice_hop(s), A_DEBT_REPAY + 4 * lp, 3));
    for (int s = 0; s < 4; s++) list.push_back(sweep_item(slice_hop(s), A_DEBT_LIMIT, 32766));
    list.push_back(sweep_item(HOP_MCAST, A_MEM_LO, 'hFFFF));
    list.push_back(sweep_item(HOP_MCAST, A_MEM_HI, 0));
    for (int g = 230; g < 232; g++) begin
      list.push_back(sweep_item(HOP_MCAST, A_MEM_ADDR, 'h100 | g));
      list.push_back(sweep_item(HOP_MCAST, A_MEM_CMD, 1));
    end
    sweep_writes(list);

    // Both held for one walk visit and the cycles for a release to show
    debt_frames(230, '{16383, 16380, 16383}, 16383);
    window_end = cycle + 1200;
    watch_group(MC_BASE + 230, 0, window_end,
                "its fourth frame was announced, with debts of 12,287 units over DEBT_LIMIT 32,766 (8,191 units) and DEBT_REPAY 3, which repays nothing");
    debt_frames(231, '{16383, 16381}, 100);
    watch_group(MC_BASE + 231, 0, window_end,
                "its third frame was announced, with debts of 8,192 units over DEBT_LIMIT 32,766 (8,191 units) and DEBT_REPAY 3, which repays nothing");
    while (cycle <= window_end) tick(10);
    watch_end(MC_BASE + 230);
    watch_end(MC_BASE + 231);

    // DEBT_REPAY at its reset value releases both groups at their next visit.
    // DEBT_LIMIT 0x7FFF alone would not, since 12,287 units stay above the
    // 8,191 that it allows.
    list.delete();
    for (int lp = 0; lp < 4; lp++)
      for (int s = 0; s < 4; s++) list.push_back(sweep_item(slice_hop(s), A_DEBT_REPAY + 4 * lp, 'h7FFF));
    sweep_writes(list);
    drain(3000, "groups held at DEBT_LIMIT");
  endtask

  // Groups against their own decisions

  // Every group gets a frame and a second one `behind` cycles later, at one
  // phase of the four-cycle multicast slot. Taken over behind = 1 to 4, this
  // brings the second frame to the partition in each cycle around the
  // decision of the first, one of which is the cycle of the decision itself.
  // Pairs start 12 cycles apart, so each finds the partition idle.
  task automatic sweep_group_pairs();
    for (int behind = 1; behind <= 4; behind++) begin
      longint start = cycle + 16 - cycle % 4;
      longint prior[256];
      for (int g = 0; g < 256; g++) begin
        longint t = start + 12 * g;
        prior[g] = model.id_count(MC_BASE + g);
        manager.add_script(g % 2, manager.event_word(MC_BASE + g, random.range(64, 1518)), 0, t);
        manager.add_script(g % 2, manager.event_word(MC_BASE + g, random.range(64, 1518)), 0, t + behind);
      end
      drain(12 * 256 + 2000, $sformatf("group pairs %0d cycles apart", behind));
      for (int g = 0; g < 256; g++)
        if (model.id_count(MC_BASE + g) != prior[g] + 2)
          fail($sformatf("group %0d: %0d of two frames decided, the second taken %0d cycles behind the first",
                         g, model.id_count(MC_BASE + g) - prior[g], behind));
    end
  endtask

  // Port turns

  // With every slice idle and its last decision on port x, frames for the
  // other three ports taken on consecutive edges must be decided in
  // round-robin order from x: the first is eligible no later than the others
  // and comes first after x, and so on. The trials start at both slot phases.
  task automatic sweep_port_turns();
    for (int x = 0; x < 4; x++)
      for (int phase = 0; phase < 2; phase++) begin
        longint t;
        int order[4][$];
        for (int s = 0; s < 4; s++)
          manager.add_script(s % 2, manager.event_word((4 * s + x) * 128 + 2 * (x + 4 * phase) + s % 2, random.range(64, 1518)), 0);
        drain(2000, "port turns, last port");
        model.log_q.delete();
        model.log_on = 1;
        t = cycle + 4 + phase;
        for (int s = 0; s < 4; s++)
          for (int k = 1; k < 4; k++) begin
            int p = 4 * s + (x + k) % 4;
            manager.add_script(s % 2, manager.event_word(p * 128 + 2 * (8 + 4 * x + 2 * phase + k) + s % 2, random.range(64, 1518)), 0, t);
          end
        drain(2000, "port turns");
        model.log_on = 0;
        foreach (model.log_q[i])
          if (model.log_q[i].lane < 4) order[model.log_q[i].lane].push_back(model.log_q[i].id / 128 % 4);
        model.log_q.delete();
        for (int s = 0; s < 4; s++)
          if (order[s].size() != 3 || order[s][0] != (x + 1) % 4 || order[s][1] != (x + 2) % 4 || order[s][2] != (x + 3) % 4)
            fail($sformatf("slice %0d: after local port %0d, frames of the other three ports taken on consecutive edges were decided on local ports %p, expected %0d %0d %0d",
                           s, x, order[s], (x + 1) % 4, (x + 2) % 4, (x + 3) % 4));
      end
  endtask

  // A decision that blocks the last open ONU of its port, for every ONU

  // Profile 0, which every ONU has after the reset, blocks an ONU for four
  // cycles after each 64-byte frame, and a tick of one cycle opens it again
  // soon. In each trial, local port x of a slice, after a decision of x - 1,
  // gets two frames on one ONU and ports x + 1 and x + 2 one frame each, taken
  // on consecutive edges from an edge at which a lone frame meets its slot at
  // once. So x, x + 1 and x + 2 take three slots in a row. The first decision
  // of x blocks its ONU, so the next slot has no eligible port and the round
  // robin stays after x + 2. Frames of x + 3 and x + 1, taken six and seven
  // edges after the first, become eligible at the slot after that one, and x
  // + 3 goes first. The trials go on until every used ONU of every port has
  // had one, on its even queue in slices 0 and 2 and on its odd queue in
  // slices 1 and 3 (each slice works on one lane).
  task automatic sweep_port_block();
    access_t list[$];
    int prompt_parity[4];
    int used[4][4];
    int last_port[4];
    int trials = 0;
    bit done = 0;

    // Slot phase: a lone frame taken at an edge of one parity waits a cycle
    // longer for its slot than one taken at the other
    for (int s = 0; s < 4; s++) begin
      int latency[2];
      for (int parity = 0; parity < 2; parity++) begin
        int q = (4 * s + 3) * 128 + 40 + s % 2;
        longint t = cycle + 4 + (cycle + 4 + parity) % 2;
        longint prior = model.id_count(q);
        manager.add_script(s % 2, manager.event_word(q, 64), 0, t);
        wait_decided(q, prior + 1, 200, "slot phase");
        latency[(model.last_dec[q] - model.lat_last) % 2] = model.lat_last;
        drain(500, "slot phase");
      end
      if (latency[0] == latency[1]) fail($sformatf("bench: slice %0d shows no slot phase (latency %0d at both parities)", s, latency[0]));
      prompt_parity[s] = latency[1] < latency[0];
      last_port[s] = 3;
    end
    for (int s = 0; s < 4; s++) begin
      list.push_back(sweep_item(slice_hop(s), A_ONU_TICK, 0));
      list.push_back(sweep_item(slice_hop(s), A_PROFILE_TOL, 0));
      list.push_back(sweep_item(slice_hop(s), A_PROFILE_INCR, 16));
    end
    sweep_writes(list);

    foreach (used[s, x]) used[s][x] = 0;
    model.log_q.delete();
    model.log_on = 1;
    while (!done && trials < 200) begin
      int xs[4];
      int ids[4][5];
      int seen[4][$];
      longint next_free[2];
      trials++;
      next_free = '{cycle + 2, cycle + 2};
      for (int s = 0; s < 4; s++) begin
        int lane = s % 2;
        int x = (last_port[s] + 1) % 4;
        int k = used[s][x] % 32;
        longint e = next_free[lane];
        used[s][x]++;
        xs[s] = x;
        ids[s][0] = (4 * s + x) * 128 + 2 * k + lane;
        ids[s][1] = (4 * s + (x + 1) % 4) * 128 + 22 + lane;
        ids[s][2] = (4 * s + (x + 2) % 4) * 128 + 24 + lane;
        ids[s][3] = (4 * s + (x + 3) % 4) * 128 + 26 + lane;
        ids[s][4] = (4 * s + (x + 1) % 4) * 128 + 28 + lane;
        // Slices 0 and 2 share lane 0, slices 1 and 3 lane 1
        if (e % 2 != prompt_parity[s]) e++;
        next_free[lane] = e + 9;
        manager.add_script(lane, manager.event_word(ids[s][0], 64), 0, e);
        manager.add_script(lane, manager.event_word(ids[s][0], 64), 0, e);
        manager.add_script(lane, manager.event_word(ids[s][1], 64), 0, e);
        manager.add_script(lane, manager.event_word(ids[s][2], 64), 0, e);
        manager.add_script(lane, manager.event_word(ids[s][3], 64), 0, e + 7);
        manager.add_script(lane, manager.event_word(ids[s][4], 64), 0, e + 7);
      end
      drain(1000, "blocked ONU turns");
      tick(10);
      foreach (model.log_q[i]) begin
        int s = model.log_q[i].lane;
        if (s == 4) continue;
        last_port[s] = model.log_q[i].id / 128 % 4;
        seen[s].push_back(model.log_q[i].id);
      end
      model.log_q.delete();
      for (int s = 0; s < 4; s++) begin
        int x = xs[s];
        bit good = seen[s].size() == 6;
        for (int i = 0; i < 4 && good; i++) if (seen[s][i] != ids[s][i]) good = 0;
        if (good && seen[s][4] != ids[s][4] && seen[s][5] != ids[s][4]) good = 0;
        if (!good) begin
          string list_text = "";
          foreach (seen[s][i]) list_text = {list_text, $sformatf(" %0d/%0d", seen[s][i] / 128 % 4, seen[s][i] % 128)};
          fail($sformatf("slice %0d: local port %0d with two frames on ONU %0d, then ports %0d, %0d, %0d and %0d: decided (port/queue)%s, expected the order %0d %0d %0d %0d with the second frame of %0d after its ONU opens",
                         s, x, onu_of(ids[s][0]) % 256, (x + 1) % 4, (x + 2) % 4, (x + 3) % 4, (x + 1) % 4, list_text,
                         x, (x + 1) % 4, (x + 2) % 4, (x + 3) % 4, x));
        end
      end
      done = 1;
      foreach (used[s, x]) if (used[s][x] < 32) done = 0;
    end
    model.log_on = 0;
    $display("sweep: blocked ONU turns, %0d trials", trials);
    if (!done) fail("bench: blocked ONU turns did not reach every ONU");
    list.delete();
    for (int s = 0; s < 4; s++) begin
      list.push_back(sweep_item(slice_hop(s), A_PROFILE_INCR, 0));
      list.push_back(sweep_item(slice_hop(s), A_PROFILE_TOL, 'hFFFF));
      list.push_back(sweep_item(slice_hop(s), A_ONU_TICK, 4));
    end
    sweep_writes(list);
  endtask

  // ONUs at the end of the queue range

  // With 64 queues per port, queues 2k and 2k + 1 share ONU k of their port,
  // and ONU words 32 to 63 of a port serve no queue. In each slice, ONU 31 of
  // local port 2 goes to profile 1, which allows one 64-byte frame per 4,096
  // cycles, and so do eight of the port's words 32 to 63 (each word in one
  // slice). Every queue of the port has one 64-byte frame announced at a
  // time, so the pointer moves on after each decision. Queues 62 and 63 then
  // take one frame between them (the model checks their shared TAT), and every
  // other queue, on an open ONU, is decided at the port's pace. Events to queue
  // indices 64 and 127 are dropped and counted.
  task automatic sweep_onu_edge(int window);
    access_t list[$];
    longint prior[4][64];
    for (int s = 0; s < 4; s++) begin
      int h = slice_hop(s);
      list.push_back(sweep_item(h, A_PORT_RATE + 8, 'hFFFF));
      list.push_back(sweep_item(h, A_PORT_BURST + 8, 'hFFFF));
      list.push_back(sweep_item(h, A_PROFILE_INCR + 4, 'h4000));
      list.push_back(sweep_item(h, A_PROFILE_TOL + 4, 0));
      list.push_back(sweep_item(h, A_MEM_LO, 32'h4000_0000));
      list.push_back(sweep_item(h, A_MEM_HI, 0));
      list.push_back(sweep_item(h, A_MEM_ADDR, {21'd0, 3'd4, 8'(128 + 31)}));
      list.push_back(sweep_item(h, A_MEM_CMD, 1));
      for (int o = 32 + 8 * s; o < 40 + 8 * s; o++) begin
        list.push_back(sweep_item(h, A_MEM_ADDR, {21'd0, 3'd4, 8'(128 + o)}));
        list.push_back(sweep_item(h, A_MEM_CMD, 1));
      end
    end
    sweep_writes(list);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 64; i++) begin
        int q = (4 * s + 2) * 128 + i;
        prior[s][i] = model.id_count(q);
        manager.limit[q] = 1;
        manager.set_backlog(q, 1, 64, 64);
      end
    for (int s = 0; s < 4; s++) begin
      manager.add_script(0, manager.event_word((4 * s + 2) * 128 + 64, 100), 0);
      manager.add_script(1, manager.event_word((4 * s + 2) * 128 + 127, 100), 0);
    end
    tick(window);
    manager.stop_all_backlog();
    for (int q = 0; q < 2048; q++) manager.limit[q] = 3;
    for (int s = 0; s < 4; s++) begin
      int p = 4 * s + 2;
      longint shared = model.id_count(p * 128 + 62) - prior[s][62] + model.id_count(p * 128 + 63) - prior[s][63];
      if (shared != 1)
        fail($sformatf("port %0d: queues 62 and 63 on ONU 31, one 64-byte frame per 4096 cycles, decided %0d frames in %0d cycles",
                       p, shared, window));
      for (int i = 0; i < 62; i++)
        if (model.id_count(p * 128 + i) - prior[s][i] < 2)
          fail($sformatf("port %0d queue %0d on open ONU %0d decided %0d frames in %0d cycles with the port backlogged",
                         p, i, i / 2, model.id_count(p * 128 + i) - prior[s][i], window));
    end
    // ONU 31 open again, so that its frames drain
    list.delete();
    for (int s = 0; s < 4; s++) begin
      int h = slice_hop(s);
      list.push_back(sweep_item(h, A_PROFILE_INCR + 4, 0));
      list.push_back(sweep_item(h, A_MEM_LO, 0));
      list.push_back(sweep_item(h, A_MEM_ADDR, {21'd0, 3'd4, 8'(128 + 31)}));
      list.push_back(sweep_item(h, A_MEM_CMD, 1));
    end
    sweep_writes(list);
    drain(20000, "ONUs at the end of the queue range");
  endtask

  // Window rings after a core reset

  // Every queue index of local port 0 takes one frame after the reset, 16 in
  // each slice (indices 16s to 16s + 15 in slice s), and its word then holds
  // that length in bits 13:0, where the ring starts, with the other two fields
  // and the deficit zero (the queue emptied)
  task automatic sweep_queue_rings();
    access_t list[$];
    int lengths[64];
    for (int i = 0; i < 64; i++) begin
      lengths[i] = 1 + (i * 2731 + 97) % 16383;
      manager.add_frame((i / 16) * 512 + i, lengths[i]);
    end
    drain(4000, "one frame on every queue index of local port 0");
    for (int k = 0; k < 16; k++)
      for (int s = 0; s < 4; s++) begin
        int i = 16 * s + k;
        string what = $sformatf("slice %0d local port 0 queue %0d after its first frame since the reset, low word", s, i);
        list.push_back(item(slice_hop(s), 1, A_MEM_ADDR, {21'd0, 3'd0, 1'b0, 7'(i)}, "MEM_ADDR", RING_ST_DONE_OK, 0, 0, 0, 0));
        list.push_back(item(slice_hop(s), 1, A_MEM_CMD, 0, "queue word read", RING_ST_DONE_OK, 0, 0, 0, 0));
        list.push_back(item(slice_hop(s), 2, A_MEM_LO, 0, what, RING_ST_DONE_OK, 1, 32'(lengths[i])));
      end
    // MEM_DATA and MEM_ADDR back to their reset values for the register checks
    for (int s = 0; s < 4; s++) begin
      list.push_back(item(slice_hop(s), 1, A_MEM_LO, 0, "MEM_DATA_LO", RING_ST_DONE_OK, 0, 0, 0, 0));
      list.push_back(item(slice_hop(s), 1, A_MEM_HI, 0, "MEM_DATA_HI", RING_ST_DONE_OK, 0, 0, 0, 0));
      list.push_back(item(slice_hop(s), 1, A_MEM_ADDR, 0, "MEM_ADDR", RING_ST_DONE_OK, 0, 0, 0, 0));
    end
    ring_rounds(list);
  endtask
