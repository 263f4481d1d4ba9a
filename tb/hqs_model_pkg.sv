`timescale 1ns/1ps
// Reference model and scoreboard of the scheduler as seen at its pins
package hqs_model_pkg;
  import hqs_pkg::*;

  localparam int NUM_IDS = 2048 + 256;
  localparam int MC_BASE = 2048;
  localparam int MAX_LEN = 16383;

  // Register addresses
  localparam int A_CTRL = 'h000;
  localparam int A_PORT_DISABLE = 'h004;
  localparam int A_FRAMER_DEPTH = 'h008;
  localparam int A_STALL_LIMIT = 'h00C;
  localparam int A_STALL_STATUS = 'h010;
  localparam int A_CLASS_QUANTUM = 'h014;
  localparam int A_TOP_DROP = 'h018;
  localparam int A_STATUS = 'h000;
  localparam int A_DROP = 'h004;
  localparam int A_ONU_TICK = 'h008;
  localparam int A_DEBT_LIMIT = 'h00C;
  localparam int A_QUANTUM = 'h010;
  localparam int A_PORT_RATE = 'h020;
  localparam int A_PORT_BURST = 'h030;
  localparam int A_DEBT_REPAY = 'h040;
  localparam int A_PROFILE_INCR = 'h080;
  localparam int A_PROFILE_TOL = 'h0C0;
  localparam int A_MEM_ADDR = 'h100;
  localparam int A_MEM_LO = 'h104;
  localparam int A_MEM_HI = 'h108;
  localparam int A_MEM_CMD = 'h10C;

  // Ring hops of the partitions
  localparam int HOP_TOP = 0;
  localparam int HOP_MCAST = 3;

  function automatic int slice_hop(int s);
    case (s)
      0: return 1;
      1: return 2;
      2: return 5;
      default: return 4;
    endcase
  endfunction

  function automatic int hop_slice(int h);
    case (h)
      1: return 0;
      2: return 1;
      5: return 2;
      4: return 3;
      default: return -1;
    endcase
  endfunction

  // Run-wide state shared by the bench; clk_edge follows each count of cycle
  longint cycle = 0;
  event clk_edge;
  int trace_id = -1;
  int errors = 0;
  bit keep_going = 0;
  string run_name = "";

  function automatic void fail(string what);
    errors++;
    $display("ERROR %s cycle %0d (%0t): %s", run_name, cycle, $realtime, what);
    if (!keep_going || errors >= 40) begin
      $display("BENCH FAIL");
      $error("%s", what);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("NOTE  cycle %0d: %s", cycle, what);
  endfunction

  function automatic int popcount16(bit [15:0] v);
    int n = 0;
    for (int i = 0; i < 16; i++) n += v[i];
    return n;
  endfunction

  // Small deterministic generator, the same in every simulator
  class rng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ seed;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0];
    endfunction

    function int range(int lo, int hi);
      bit [31:0] span = hi - lo + 1;
      return lo + int'(next() % span);
    endfunction
  endclass

  typedef struct {
    int id;
    int len;
    int serial;
    longint accepted;
  } frame_t;

  typedef struct {
    longint cyc;
    int id;
    int len;
    int lane;
    bit [15:0] mask;
    int serial;
    int free;
    int left;
  } decision_t;

  class hqs_ref;
    // Announced frames not yet decided, per queue or group
    frame_t pending[int][$];
    int pending_total;

    // Configuration mirror
    bit enable;
    bit enable_trans;
    bit [15:0] port_disable;
    bit [15:0] disable_old;
    bit [15:0] disable_new;
    bit disable_trans;
    int framer_depth;
    bit [31:0] class_quantum;
    bit [15:0] member[256];
    int debt_limit[4];
    int quantum[4][4];
    int port_rate[16];
    int port_burst[16];
    int debt_repay[16];
    int profile_incr[4][16];
    int profile_tol[4][16];
    int onu_profile[4][256];
    int queue_class[2048];
    bit [31:0] mem_addr[6];
    bit [31:0] mem_lo[6];
    bit [31:0] mem_hi[6];

    // Counters behind DROP_COUNT
    int top_drop;
    int slice_drop[4];
    int mc_drop;

    // Core reset state
    bit in_reset;
    int generation;

    // Lane sequence numbers
    int uc_seq[4];
    int mc_seq;
    bit uc_seq_known[4];
    bit mc_seq_known;

    // Outstanding entries as the top counts them
    int occ[16];
    int dec_now[16];
    int dec_mc_now[16];

    // Pacing
    longint last_mc;
    longint lane_hist[int][$];
    longint port_hist[int][$];
    longint last_lane[4];
    int lane_back_to_back;

    // Statistics
    longint n_lane[4];
    longint n_port[16];
    longint n_mc;
    longint bytes_uc_port[16];
    longint n_id[int];
    longint bytes_id[int];
    longint last_dec[int];
    int lat_max_uc;
    int lat_max_mc;
    int lat_last;
    bit log_on;
    int watch_port;
    decision_t log_q[$];

    // ONU shaper trackers, key slice*256 + onu
    real onu_cum[int];
    real onu_min[int];
    real onu_tat[int];
    bit onu_hold[4];
    // Latest decision after an ONU conformed with a frame ready
    real onu_late_max[4];
    int onu_late_onu[4];
    // Port shaper trackers
    bit port_check[16];
    real port_cum[16];
    real port_min[16];
    int port_maxlen[16];
    int shaper_jitter;
    // Debt trackers, key (slice*256 + group)*4 + local port
    longint debt_t0[4];
    longint debt_cum[int];
    int debt_recent[int][$];
    bit debt_hold[4];

    function new();
      reset_config();
      shaper_jitter = 48;
      pending_total = 0;
      in_reset = 0;
      generation = 0;
      mc_seq = 0;
      mc_seq_known = 0;
      last_mc = -100;
      lane_back_to_back = 0;
      lat_max_uc = 0;
      lat_max_mc = 0;
      lat_last = 0;
      log_on = 0;
      watch_port = 0;
      n_mc = 0;
      for (int l = 0; l < 4; l++) begin
        uc_seq[l] = 0;
        uc_seq_known[l] = 0;
        last_lane[l] = -100;
        n_lane[l] = 0;
      end
      for (int p = 0; p < 16; p++) begin
        occ[p] = 0;
        dec_now[p] = 0;
        dec_mc_now[p] = 0;
        n_port[p] = 0;
        bytes_uc_port[p] = 0;
        port_cum[p] = 0.0;
        port_min[p] = 0.0;
        port_maxlen[p] = 0;
      end
    endfunction

    function void reset_config();
      enable = 0;
      enable_trans = 0;
      port_disable = 0;
      disable_old = 0;
      disable_new = 0;
      disable_trans = 0;
      framer_depth = 8;
      class_quantum = 32'h3FFF3FFF;
      foreach (member[g]) member[g] = 0;
      foreach (queue_class[q]) queue_class[q] = 0;
      for (int s = 0; s < 4; s++) begin
        debt_limit[s] = 'h7FFF;
        debt_t0[s] = cycle;
        for (int c = 0; c < 4; c++) quantum[s][c] = 256;
        for (int i = 0; i < 16; i++) begin
          profile_incr[s][i] = 0;
          profile_tol[s][i] = 'hFFFF;
        end
        for (int o = 0; o < 256; o++) onu_profile[s][o] = 0;
        onu_hold[s] = 0;
        debt_hold[s] = 0;
      end
      for (int p = 0; p < 16; p++) begin
        port_rate[p] = 'hFFFF;
        port_burst[p] = 'hFFFF;
        debt_repay[p] = 'h7FFF;
        port_check[p] = 0;
        port_check_resume[p] = 0;
      end
      for (int h = 0; h < 6; h++) begin
        mem_addr[h] = 0;
        mem_lo[h] = 0;
        mem_hi[h] = 0;
      end
      top_drop = 0;
      foreach (slice_drop[s]) slice_drop[s] = 0;
      mc_drop = 0;
      onu_cum.delete();
      onu_min.delete();
      onu_tat.delete();
      debt_cum.delete();
      debt_recent.delete();
    endfunction

    // Core reset acting at the current edge: the design loses every frame
    function void core_reset_act();
      generation++;
      reset_config();
      pending.delete();
      pending_total = 0;
      for (int l = 0; l < 4; l++) begin
        uc_seq[l] = 0;
        uc_seq_known[l] = 1;
        lane_hist[l].delete();
      end
      mc_seq = 0;
      mc_seq_known = 1;
      for (int p = 0; p < 16; p++) begin
        occ[p] = 0;
        port_hist[p].delete();
      end
      last_mc = -100;
      in_reset = 1;
    endfunction

    // Enqueue side

    function bit malformed(int lane, bit [31:0] d);
      bit mc = d[31];
      bit [10:0] idf = d[30:20];
      if (d[19:14] != 0) return 1;
      if (d[13:0] == 0) return 1;
      if (mc && idf[10:8] != 0) return 1;
      if (idf[0] != lane[0]) return 1;
      return 0;
    endfunction

    function int event_id(bit [31:0] d);
      if (d[31]) return MC_BASE + int'(d[27:20]);
      return int'(d[30:20]);
    endfunction

    // Returns 1 when the event joins a window and must be decided
    function bit accept(int lane, bit [31:0] d, bit expect_drop, int serial);
      int id;
      frame_t f;
      if (malformed(lane, d)) begin
        if (top_drop < 'hFFFF) top_drop++;
        return 0;
      end
      id = event_id(d);
      if (!d[31] && int'(d[26:20]) >= QUEUES_PER_PORT) begin
        if (slice_drop[d[30:29]] < 'hFFFF) slice_drop[d[30:29]]++;
        return 0;
      end
      if (expect_drop) begin
        if (d[31]) begin
          if (mc_drop < 'hFFFF) mc_drop++;
        end else begin
          if (slice_drop[d[30:29]] < 'hFFFF) slice_drop[d[30:29]]++;
        end
        return 0;
      end
      f.id = id;
      f.len = int'(d[13:0]);
      f.serial = serial;
      f.accepted = cycle;
      pending[id].push_back(f);
      pending_total++;
      if (id == trace_id) $display("TRACE cycle %0d: id %0d accepted on lane %0d, length %0d, %0d undecided", cycle, id, lane, f.len, pending[id].size());
      return 1;
    endfunction

    function int pending_count(int id);
      if (!pending.exists(id)) return 0;
      return pending[id].size();
    endfunction

    // Decision side

    function bit port_disabled_now(int p);
      if (disable_trans) return disable_new[p] && disable_old[p];
      return port_disable[p];
    endfunction

    function void count_decision(int id, int len, longint lat, bit mc);
      if (!n_id.exists(id)) begin
        n_id[id] = 0;
        bytes_id[id] = 0;
      end
      n_id[id]++;
      bytes_id[id] += len;
      last_dec[id] = cycle;
      lat_last = int'(lat);
      if (mc) begin
        if (lat > lat_max_mc) lat_max_mc = int'(lat);
      end else begin
        if (lat > lat_max_uc) lat_max_uc = int'(lat);
      end
    endfunction

    function bit take_head(int id, int len, output frame_t f, input string what);
      if (!pending.exists(id) || pending[id].size() == 0) begin
        fail($sformatf("%s: decision of length %0d with no frame announced and undecided", what, len));
        return 0;
      end
      f = pending[id][0];
      if (id == trace_id) $display("TRACE cycle %0d: id %0d decided length %0d", cycle, id, len);
      if (f.len != len) begin
        string seen = "";
        for (int i = 0; i < pending[id].size() && i < 4; i++) seen = {seen, $sformatf(" %0d", pending[id][i].len)};
        fail($sformatf("%s: decided length %0d, next announced lengths are%s", what, len, seen));
      end
      void'(pending[id].pop_front());
      pending_total--;
      return 1;
    endfunction

    function void check_enabled(string what);
      if (in_reset) fail($sformatf("%s driven while the core is in reset", what));
      else if (!enable && !enable_trans) fail($sformatf("%s driven while CTRL.ENABLE is 0", what));
    endfunction

    function void lane_pacing(int lane);
      lane_hist[lane].push_back(cycle);
      if (lane_hist[lane].size() > 33) void'(lane_hist[lane].pop_front());
      if (lane_hist[lane].size() == 33 && cycle - lane_hist[lane][0] < 48)
        fail($sformatf("unicast lane %0d: 33 decisions within %0d cycles, more than the slots and candidate entries allow",
                       lane, cycle - lane_hist[lane][0]));
      if (cycle - last_lane[lane] < 2) lane_back_to_back++;
      last_lane[lane] = cycle;
    endfunction

    // Candidates leave a slice at most once every six cycles per port and the
    // top holds two per port, so k+1 decisions of a port span 6(k-3) cycles
    function void port_pacing(int p);
      port_hist[p].push_back(cycle);
      if (port_hist[p].size() > 25) void'(port_hist[p].pop_front());
      for (int k = 6; k <= 24; k += 18) begin
        int n = port_hist[p].size();
        if (n > k && cycle - port_hist[p][n - 1 - k] < 6 * (k - 3))
          fail($sformatf("port %0d: %0d unicast decisions within %0d cycles, above one turn in three",
                         p, k + 1, cycle - port_hist[p][n - 1 - k]));
      end
    endfunction

    // ONU bound: at most 256 T / INCR + 256 TOL / INCR + 16383 bytes in any T cycles
    // ONU {local port, index[6:1]}: with 64 queues per port, queues 2k and
    // 2k + 1 share ONU k, and ONU words 32 to 63 of a port serve no queue
    // (their profiles are kept in onu_profile but no decision reads them)
    function void onu_track(int s, int lp, int idx, int len, longint ready);
      int o = lp * 64 + idx / 2;
      int prof = onu_profile[s][o];
      int incr = profile_incr[s][prof];
      int key = s * 256 + o;
      real rate;
      real burst;
      real f;
      real conforms;
      real late;
      if (incr == 0 || onu_hold[s]) return;
      rate = 256.0 / real'(incr);
      burst = 256.0 * real'(profile_tol[s][prof]) / real'(incr) + 16383.0;
      if (!onu_cum.exists(key)) begin
        onu_cum[key] = 0.0;
        onu_min[key] = 1.0e30;
        onu_tat[key] = -1.0e30;
      end
      // The theoretical arrival time, in cycles, as the pins show it
      if (onu_tat[key] > real'(cycle) + real'(profile_tol[s][prof]) + real'(shaper_jitter))
        fail($sformatf("slice %0d ONU %0d decided %0.0f cycles before it conforms (INCR %0d, TOL %0d)",
                       s, o, onu_tat[key] - real'(cycle) - real'(profile_tol[s][prof]), incr, profile_tol[s][prof]));
      // How long after it conformed, with this frame ready, the ONU was decided
      conforms = onu_tat[key] - real'(profile_tol[s][prof]);
      late = real'(cycle) - (conforms > real'(ready) ? conforms : real'(ready));
      if (late > onu_late_max[s]) begin
        onu_late_max[s] = late;
        onu_late_onu[s] = o;
      end
      onu_tat[key] = (onu_tat[key] > real'(cycle) ? onu_tat[key] : real'(cycle)) + real'(len) * real'(incr) / 256.0;
      f = onu_cum[key] - rate * real'(cycle);
      if (f < onu_min[key]) onu_min[key] = f;
      onu_cum[key] += real'(len);
      if (onu_cum[key] - rate * real'(cycle) - onu_min[key] > rate * real'(1 + shaper_jitter) + burst)
        fail($sformatf("slice %0d ONU %0d (profile %0d, INCR %0d, TOL %0d) exceeds its byte bound by %0.0f bytes",
                       s, o, prof, incr, profile_tol[s][prof],
                       onu_cum[key] - rate * real'(cycle) - onu_min[key] - rate * real'(1 + shaper_jitter) - burst));
    endfunction

    function void onu_reset_slice(int s);
      for (int o = 0; o < 256; o++) begin
        if (onu_cum.exists(s * 256 + o)) begin
          onu_cum.delete(s * 256 + o);
          onu_min.delete(s * 256 + o);
          onu_tat.delete(s * 256 + o);
        end
      end
    endfunction

    // Port shaper bound: PORT_BURST plus one frame plus PORT_RATE per cycle
    function void port_track(int p, int len);
      real rate;
      real f;
      real slack;
      if (!port_check[p]) return;
      if (len > port_maxlen[p]) port_maxlen[p] = len;
      rate = real'(port_rate[p]) / 256.0;
      f = port_cum[p] - rate * real'(cycle);
      if (f < port_min[p]) port_min[p] = f;
      port_cum[p] += real'(len);
      slack = real'(port_burst[p]) + 2.0 * real'(port_maxlen[p]) + rate * real'(1 + shaper_jitter);
      if (port_cum[p] - rate * real'(cycle) - port_min[p] > slack)
        fail($sformatf("port %0d exceeds its shaper (PORT_RATE %0d, PORT_BURST %0d) by %0.0f bytes",
                       p, port_rate[p], port_burst[p], port_cum[p] - rate * real'(cycle) - port_min[p] - slack));
    endfunction

    function void port_track_start(int p);
      port_check[p] = 1;
      port_cum[p] = 0.0;
      port_min[p] = 1.0e30;
      port_maxlen[p] = 0;
    endfunction

    // Debt bound: a group is held once a debt passes DEBT_LIMIT, and the walk repays
    // DEBT_REPAY once every 1024 cycles. A debt is at most DEBT_LIMIT plus the
    // frames that passed it, of which three may be decided before the hold
    // reaches the multicast partition. Debts count 4-byte units, a frame is
    // charged its length rounded up and a visit repays DEBT_REPAY rounded down,
    // so the bound takes both settings in whole units.
    function void debt_track(int g, bit [15:0] mask, int len);
      for (int p = 0; p < 16; p++) begin
        int s = p / 4;
        int key = (s * 256 + g) * 4 + p % 4;
        longint bound;
        longint recent = 0;
        if (!mask[p]) continue;
        debt_recent[key].push_back(len);
        if (debt_recent[key].size() > 3) void'(debt_recent[key].pop_front());
        if (debt_limit[s] >= 'h7FFF || debt_hold[s]) continue;
        if (!debt_cum.exists(key)) debt_cum[key] = 0;
        debt_cum[key] += len;
        foreach (debt_recent[key][i]) recent += debt_recent[key][i];
        bound = 4 * longint'(debt_limit[s] / 4) + 4 * longint'(debt_repay[p] / 4) * ((cycle - debt_t0[s]) / 1024 + 1) + recent;
        if (debt_cum[key] > bound)
          fail($sformatf("group %0d decided %0d bytes on port %0d since the debt settings changed, above the hold bound %0d",
                         g, debt_cum[key], p, bound));
      end
    endfunction

    function void debt_reset_slice(int s);
      debt_t0[s] = cycle;
      for (int g = 0; g < 256; g++)
        for (int lp = 0; lp < 4; lp++)
          if (debt_cum.exists((s * 256 + g) * 4 + lp)) debt_cum.delete((s * 256 + g) * 4 + lp);
    endfunction

    // Unicast decision on lane S at this edge; returns the queue id
    function int uc_decision(int lane, bit [31:0] d, output int serial);
      int len = int'(d[13:0]);
      int idx = int'(d[20:14]);
      int p = int'(d[24:21]);
      int seq = int'(d[31:25]);
      int id = p * 128 + idx;
      frame_t f;
      string what = $sformatf("unicast lane %0d, port %0d queue %0d", lane, p, idx);
      serial = -1;
      check_enabled(what);
      if (p / 4 != lane) fail($sformatf("%s: port not served by this lane", what));
      if (uc_seq_known[lane] && seq != uc_seq[lane])
        fail($sformatf("%s: sequence number %0d, expected %0d", what, seq, uc_seq[lane]));
      uc_seq[lane] = (seq + 1) % 128;
      uc_seq_known[lane] = 1;
      if (port_disabled_now(p)) fail($sformatf("%s: port is disabled", what));
      lane_pacing(lane);
      port_pacing(p);
      dec_now[p]++;
      if (take_head(id, len, f, what)) begin
        serial = f.serial;
        count_decision(id, len, cycle - f.accepted, 0);
      end
      n_lane[lane]++;
      n_port[p]++;
      bytes_uc_port[p] += len;
      onu_track(lane, p % 4, idx, len, f.accepted + 15);
      port_track(p, len);
      if (log_on) log_q.push_back('{cycle, id, len, lane, 16'(1 << p), serial, framer_depth - occ[p], pending_count(id)});
      return id;
    endfunction

    // Multicast decision at this edge; returns the group id
    function int mc_decision(bit [39:0] d, output int serial);
      int len = int'(d[13:0]);
      int g = int'(d[21:14]);
      bit [15:0] mask = d[37:22];
      int seq = int'(d[39:38]);
      int id = MC_BASE + g;
      bit [15:0] want_new = member[g] & ~(disable_trans ? disable_new : port_disable);
      bit [15:0] want_old = member[g] & ~disable_old;
      frame_t f;
      string what = $sformatf("multicast group %0d", g);
      serial = -1;
      check_enabled(what);
      if (mc_seq_known && seq != mc_seq)
        fail($sformatf("%s: sequence number %0d, expected %0d", what, seq, mc_seq));
      mc_seq = (seq + 1) % 4;
      mc_seq_known = 1;
      if (cycle - last_mc < 4)
        fail($sformatf("%s: decided %0d cycles after the previous multicast decision", what, cycle - last_mc));
      last_mc = cycle;
      if (mask != want_new && !(disable_trans && mask == want_old))
        fail($sformatf("%s: mask %04h, expected member mask %04h without disabled ports %04h (%04h)",
                       what, mask, member[g], port_disable, want_new));
      for (int p = 0; p < 16; p++) begin
        if (!mask[p]) continue;
        dec_now[p]++;
        dec_mc_now[p]++;
        port_track(p, len);
      end
      if (take_head(id, len, f, what)) begin
        serial = f.serial;
        count_decision(id, len, cycle - f.accepted, 1);
      end
      n_mc++;
      debt_track(g, mask, len);
      if (log_on) log_q.push_back('{cycle, id, len, 4, mask, serial, framer_depth - occ[watch_port], pending_count(id)});
      return id;
    endfunction

    // Credit accounting at this edge, after the decisions of the edge were
    // seen. The count drops at the edge at which a return is sampled, so a
    // decision at the next edge may already use it.
    function void credit_edge(bit [63:0] ret);
      for (int p = 0; p < 16; p++) begin
        int r = int'(ret[4*p +: 4]);
        int next;
        // Two decisions at one edge only as a unicast and a multicast one at a
        // port that multicast holds, which takes two free entries
        if (dec_now[p] > 1 && (dec_now[p] != 2 || dec_mc_now[p] != 1))
          fail($sformatf("port %0d: %0d decisions at one edge, %0d of them multicast, where the resolution allows one of each class",
                         p, dec_now[p], dec_mc_now[p]));
        if (dec_now[p] == 2 && occ[p] + 2 > framer_depth)
          fail($sformatf("port %0d: a unicast and a multicast decision at one edge with %0d of %0d entries outstanding, where unicast at a port that multicast holds needs two free entries",
                         p, occ[p], framer_depth));
        if (dec_now[p] > 0 && occ[p] + dec_now[p] > framer_depth)
          fail($sformatf("port %0d: %0d decisions with %0d of %0d entries outstanding",
                         p, dec_now[p], occ[p], framer_depth));
        if (port_disable[p]) begin
          occ[p] = 0;
        end else begin
          next = occ[p] - r;
          if (next < 0) next = 0;
          occ[p] = next + dec_now[p];
        end
        dec_now[p] = 0;
        dec_mc_now[p] = 0;
      end
    endfunction

    // Ring configuration: called once the access ended with DONE_OK
    function void cfg_written(int hop, int addr, bit [31:0] data);
      int s = hop_slice(hop);
      if (hop == HOP_TOP) begin
        case (addr)
          A_CTRL: enable = data[0];
          A_PORT_DISABLE: port_disable = data[15:0];
          A_FRAMER_DEPTH: framer_depth = int'(data[3:0]);
          A_CLASS_QUANTUM: class_quantum = data;
          A_TOP_DROP: top_drop = 0;
          default: ;
        endcase
        return;
      end
      if (addr == A_MEM_ADDR) mem_addr[hop] = data;
      if (addr == A_MEM_LO) mem_lo[hop] = data;
      if (addr == A_MEM_HI) mem_hi[hop] = data;
      if (hop == HOP_MCAST) begin
        if (addr == A_DROP) mc_drop = 0;
        if (addr == A_MEM_CMD && data[0]) begin
          int g = int'(mem_addr[hop][7:0]);
          if (mem_addr[hop][8]) member[g] = mem_lo[hop][15:0];
        end
        return;
      end
      if (s < 0) return;
      case (addr)
        A_DROP: slice_drop[s] = 0;
        A_DEBT_LIMIT: begin
          debt_limit[s] = int'(data[14:0]);
          debt_reset_slice(s);
        end
        default: ;
      endcase
      if (addr >= A_QUANTUM && addr < A_QUANTUM + 16) quantum[s][(addr - A_QUANTUM) / 4] = int'(data[9:0]);
      if (addr >= A_PORT_RATE && addr < A_PORT_RATE + 16) port_rate[s * 4 + (addr - A_PORT_RATE) / 4] = int'(data[15:0]);
      if (addr >= A_PORT_BURST && addr < A_PORT_BURST + 16) port_burst[s * 4 + (addr - A_PORT_BURST) / 4] = int'(data[15:0]);
      if (addr >= A_DEBT_REPAY && addr < A_DEBT_REPAY + 16) begin
        debt_repay[s * 4 + (addr - A_DEBT_REPAY) / 4] = int'(data[14:0]);
        debt_reset_slice(s);
      end
      if (addr >= A_PROFILE_INCR && addr < A_PROFILE_INCR + 64) begin
        profile_incr[s][(addr - A_PROFILE_INCR) / 4] = int'(data[15:0]);
        onu_reset_slice(s);
      end
      if (addr >= A_PROFILE_TOL && addr < A_PROFILE_TOL + 64) begin
        profile_tol[s][(addr - A_PROFILE_TOL) / 4] = int'(data[15:0]);
        onu_reset_slice(s);
      end
      if (addr == A_MEM_CMD && data[0]) begin
        int mem = int'(mem_addr[hop][10:8]);
        int index = int'(mem_addr[hop][7:0]);
        if (mem < 4 && index < 128) queue_class[s * 512 + mem * 128 + index] = int'(mem_hi[hop][28:27]);
        if (mem == 4) begin
          onu_profile[s][index] = int'({mem_hi[hop][1:0], mem_lo[hop][31:30]});
          onu_reset_slice(s);
        end
      end
    endfunction

    // Writes whose effect may show before the access reports its end
    // A shaped port is not judged while its shaper settings change
    bit port_check_resume[16];

    // A shaper or debt setting may take effect at any edge while its write is
    // in flight, so the slice's ONUs or debts are not judged until it ends
    function bit onu_setting(int hop, int addr, bit [31:0] data);
      if (addr >= A_PROFILE_INCR && addr < A_PROFILE_TOL + 64) return 1;
      return addr == A_MEM_CMD && data[0] && mem_addr[hop][10:8] == 4;
    endfunction

    function bit debt_setting(int addr);
      return addr == A_DEBT_LIMIT || (addr >= A_DEBT_REPAY && addr < A_DEBT_REPAY + 16);
    endfunction

    function void cfg_begin(int hop, int addr, bit [31:0] data);
      int s = hop_slice(hop);
      if (s >= 0 && onu_setting(hop, addr, data)) onu_hold[s] = 1;
      if (s >= 0 && debt_setting(addr)) debt_hold[s] = 1;
      if (s >= 0 && addr >= A_PORT_RATE && addr < A_PORT_BURST + 16) begin
        int p = s * 4 + (addr - A_PORT_RATE) % 16 / 4;
        port_check_resume[p] = port_check[p] | port_check_resume[p];
        port_check[p] = 0;
      end
      if (hop != HOP_TOP) return;
      if (addr == A_CTRL && data[0] != enable) enable_trans = 1;
      if (addr == A_PORT_DISABLE) begin
        disable_old = port_disable;
        disable_new = data[15:0];
        port_disable = port_disable | data[15:0];
        disable_trans = 1;
      end
    endfunction

    function void cfg_end(int hop, int addr, bit [31:0] data, bit ok);
      int s = hop_slice(hop);
      if (s >= 0 && onu_hold[s] && onu_setting(hop, addr, data)) begin
        onu_hold[s] = 0;
        onu_reset_slice(s);
      end
      if (s >= 0 && debt_hold[s] && debt_setting(addr)) begin
        debt_hold[s] = 0;
        debt_reset_slice(s);
      end
      if (s >= 0 && addr >= A_PORT_RATE && addr < A_PORT_BURST + 16) begin
        int p = s * 4 + (addr - A_PORT_RATE) % 16 / 4;
        if (port_check_resume[p]) port_track_start(p);
        port_check_resume[p] = 0;
      end
      if (hop != HOP_TOP) return;
      if (addr == A_CTRL) enable_trans = 0;
      if (addr == A_PORT_DISABLE && disable_trans) begin
        disable_trans = 0;
        port_disable = ok ? disable_new : disable_old;
        disable_old = port_disable;
        disable_new = port_disable;
      end
    endfunction

    function void stats_clear();
      for (int l = 0; l < 4; l++) n_lane[l] = 0;
      for (int s = 0; s < 4; s++) onu_late_max[s] = 0.0;
      for (int p = 0; p < 16; p++) begin
        n_port[p] = 0;
        bytes_uc_port[p] = 0;
      end
      n_mc = 0;
      n_id.delete();
      bytes_id.delete();
    endfunction

    function longint id_count(int id);
      if (!n_id.exists(id)) return 0;
      return n_id[id];
    endfunction

    function longint id_bytes(int id);
      if (!bytes_id.exists(id)) return 0;
      return bytes_id[id];
    endfunction
  endclass

endpackage
