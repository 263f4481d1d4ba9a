`timescale 1ns/1ps
// Buffer manager and framer models around the scheduler
package hqs_traffic_pkg;
  import hqs_model_pkg::*;

  typedef struct {
    bit [31:0] data;
    bit expect_drop;
    longint not_before;
  } script_t;

  // Announces frames on the two lanes and keeps the window contract: at most
  // three frames of a queue and two of a group announced and not fetched.
  class buffer_manager;
    hqs_ref model;
    rng random;

    // Frames waiting to be announced, per queue or group
    int source[int][$];
    bit backlog[NUM_IDS];
    int len_min[NUM_IDS];
    int len_max[NUM_IDS];
    int limit[NUM_IDS];
    int gap[NUM_IDS];
    longint hold_until[NUM_IDS];
    int gap_list[$];
    // Announced and not fetched, in announcement order
    frame_t unfetched[int][$];
    bit listed[NUM_IDS];
    // Ready ids per lane and target (slices 0 to 3, multicast 4)
    int ready_ids[int][$];
    int rr[2];
    bit paused;

    // Lane registers
    bit lane_valid[2];
    bit [31:0] lane_data[2];
    bit lane_script[2];
    bit lane_expect_drop[2];
    int lane_id[2];
    int lane_target[2];
    script_t script[int][$];
    int serial_next;

    function new(hqs_ref m, rng r);
      model = m;
      random = r;
      for (int id = 0; id < NUM_IDS; id++) begin
        limit[id] = id < MC_BASE ? 3 : 2;
        len_min[id] = 64;
        len_max[id] = 1518;
        backlog[id] = 0;
        gap[id] = 0;
        hold_until[id] = 0;
        listed[id] = 0;
      end
      rr = '{0, 0};
      lane_valid = '{0, 0};
      lane_data = '{0, 0};
      lane_script = '{0, 0};
      lane_expect_drop = '{0, 0};
      lane_id = '{0, 0};
      lane_target = '{0, 0};
      paused = 0;
      serial_next = 0;
      for (int k = 0; k < 10; k++) ready_ids[k] = {};
      script[0] = {};
      script[1] = {};
    endfunction

    function int id_lane(int id);
      return id < MC_BASE ? id % 2 : (id - MC_BASE) % 2;
    endfunction

    function int id_target(int id);
      return id < MC_BASE ? id / 512 : 4;
    endfunction

    function bit eligible(int id);
      if (hold_until[id] > cycle) return 0;
      if (unfetched.exists(id) && unfetched[id].size() >= limit[id]) return 0;
      if (source.exists(id) && source[id].size() > 0) return 1;
      return backlog[id];
    endfunction

    function void relist(int id);
      if (listed[id] || !eligible(id)) return;
      ready_ids[id_lane(id) * 5 + id_target(id)].push_back(id);
      listed[id] = 1;
    endfunction

    // Frames with given lengths, announced once the window allows
    function void add_frames(int id, int lens[$]);
      foreach (lens[i]) source[id].push_back(lens[i]);
      relist(id);
      if (id == trace_id) $display("TRACE cycle %0d: id %0d %0d frames to announce, listed %0d, eligible %0d, list %0d", cycle, id, source[id].size(), listed[id], eligible(id), ready_ids[id_lane(id) * 5 + id_target(id)].size());
    endfunction

    function void add_frame(int id, int len);
      source[id].push_back(len);
      relist(id);
    endfunction

    function void set_backlog(int id, bit on, int lo = 64, int hi = 1518);
      backlog[id] = on;
      len_min[id] = lo;
      len_max[id] = hi;
      relist(id);
    endfunction

    function void stop_all_backlog();
      for (int id = 0; id < NUM_IDS; id++) backlog[id] = 0;
    endfunction

    function void add_script(int lane, bit [31:0] data, bit expect_drop, longint not_before = 0);
      script_t e;
      e.data = data;
      e.expect_drop = expect_drop;
      e.not_before = not_before;
      script[lane].push_back(e);
    endfunction

    function int unfetched_count(int id);
      if (!unfetched.exists(id)) return 0;
      return unfetched[id].size();
    endfunction

    function bit idle();
      if (lane_valid[0] || lane_valid[1]) return 0;
      if (script[0].size() > 0 || script[1].size() > 0) return 0;
      foreach (source[id]) if (source[id].size() > 0) return 0;
      for (int id = 0; id < NUM_IDS; id++) if (backlog[id]) return 0;
      return 1;
    endfunction

    function bit [31:0] event_word(int id, int len);
      if (id < MC_BASE) return {1'b0, 11'(id), 6'd0, 14'(len)};
      return {1'b1, 3'd0, 8'(id - MC_BASE), 6'd0, 14'(len)};
    endfunction

    // Event moved at this edge on a lane
    function void accepted(int lane);
      bit [31:0] d = lane_data[lane];
      int serial = serial_next++;
      bit joins = model.accept(lane, d, lane_expect_drop[lane], serial);
      frame_t f;
      if (joins) begin
        f.id = model.event_id(d);
        f.len = int'(d[13:0]);
        f.serial = serial;
        f.accepted = cycle;
        unfetched[f.id].push_back(f);
      end
      if (lane_script[lane]) void'(script[lane].pop_front());
      else begin
        listed[lane_id[lane]] = 0;
        relist(lane_id[lane]);
      end
      lane_valid[lane] = 0;
    endfunction

    function void fetched(int id, int serial);
      if (!unfetched.exists(id)) return;
      for (int i = 0; i < unfetched[id].size(); i++) begin
        if (unfetched[id][i].serial == serial) begin
          if (id == trace_id) $display("TRACE cycle %0d: id %0d fetched length %0d", cycle, id, unfetched[id][i].len);
          unfetched[id].delete(i);
          if (gap[id] > 0) begin
            hold_until[id] = cycle + random.range(0, gap[id]);
            gap_list.push_back(id);
          end
          relist(id);
          return;
        end
      end
    endfunction

    function int pick_id(int lane, int avoid);
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 5; k++) begin
          int t = (rr[lane] + k) % 5;
          int key = lane * 5 + t;
          if (pass == 0 && t == avoid) continue;
          while (ready_ids[key].size() > 0) begin
            int id = ready_ids[key].pop_front();
            listed[id] = 0;
            if (eligible(id)) begin
              rr[lane] = (t + 1) % 5;
              return id;
            end
          end
        end
      end
      return -1;
    endfunction

    // Chooses what each lane drives for the next edge
    function void drive();
      int avoid = -1;
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_valid[lane]) begin
          avoid = lane_target[lane];
          continue;
        end
        if (script[lane].size() > 0) begin
          if (script[lane][0].not_before <= cycle + 1) begin
            lane_valid[lane] = 1;
            lane_script[lane] = 1;
            lane_data[lane] = script[lane][0].data;
            lane_expect_drop[lane] = script[lane][0].expect_drop;
            lane_target[lane] = lane_data[lane][31] ? 4 : int'(lane_data[lane][30:29]);
          end
          continue;
        end
        if (paused) continue;
        begin
          int id = pick_id(lane, avoid);
          int len;
          if (id < 0) continue;
          if (source.exists(id) && source[id].size() > 0) len = source[id].pop_front();
          else len = random.range(len_min[id], len_max[id]);
          lane_valid[lane] = 1;
          lane_script[lane] = 0;
          lane_expect_drop[lane] = 0;
          lane_id[lane] = id;
          lane_target[lane] = id_target(id);
          lane_data[lane] = event_word(id, len);
          avoid = lane_target[lane];
        end
      end
    endfunction

    // Ids whose gap has ended are listed again
    function void release_gaps();
      int keep[$];
      foreach (gap_list[i]) begin
        int id = gap_list[i];
        if (hold_until[id] <= cycle) begin
          hold_until[id] = 0;
          relist(id);
        end else begin
          keep.push_back(id);
        end
      end
      gap_list = keep;
    endfunction

    // Lanes go quiet while the core is in reset; frames stay as they are
    function void drop_lanes();
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_valid[lane] && !lane_script[lane]) begin
          source[lane_id[lane]].push_front(int'(lane_data[lane][13:0]));
          listed[lane_id[lane]] = 0;
        end
        lane_valid[lane] = 0;
      end
      script[0].delete();
      script[1].delete();
    endfunction

    // After a core reset: clear the windows and announce every frame not seen
    // fetched again, in its original order, ahead of newer frames
    function int restart();
      int again = 0;
      drop_lanes();
      foreach (unfetched[id]) begin
        for (int i = unfetched[id].size() - 1; i >= 0; i--) begin
          source[id].push_front(unfetched[id][i].len);
          again++;
        end
        unfetched[id].delete();
      end
      for (int k = 0; k < 10; k++) ready_ids[k].delete();
      for (int id = 0; id < NUM_IDS; id++) begin
        listed[id] = 0;
        relist(id);
      end
      return again;
    endfunction
  endclass

  typedef struct {
    int id;
    int serial;
    longint arrived;
    bit fetched;
  } entry_t;

  localparam int PROMPT = 0;
  localparam int RATE = 1;
  localparam int STUCK = 2;
  localparam int MANUAL = 3;
  localparam int LINE = 4;

  // One framer per port: a FIFO of FRAMER_DEPTH decision entries. Frames are
  // fetched from the buffer manager a few cycles after their entry arrives,
  // and the entry is freed (a credit) when the frame has gone out.
  class framer_bank;
    hqs_ref model;
    buffer_manager manager;
    entry_t fifo[int][$];
    int mode[16];
    int hold[16];
    int interval[16];
    longint next_free[16];
    int manual[16];
    int line_min[16];
    int line_max[16];
    int fetch_delay;
    int group_left[int];
    int group_id[int];
    entry_t no_port[$];

    function new(hqs_ref m, buffer_manager b);
      model = m;
      manager = b;
      fetch_delay = 2;
      for (int p = 0; p < 16; p++) begin
        fifo[p] = {};
        mode[p] = PROMPT;
        hold[p] = 4;
        interval[p] = 8;
        next_free[p] = 0;
        manual[p] = 0;
      end
    endfunction

    function void set_prompt(int p, int h = 4);
      mode[p] = PROMPT;
      hold[p] = h;
    endfunction

    function void set_rate(int p, int every);
      mode[p] = RATE;
      interval[p] = every;
      next_free[p] = cycle + every;
    endfunction

    // Line rate: one entry freed every line_min to line_max cycles
    function void set_line(int p, int lo, int hi);
      mode[p] = LINE;
      line_min[p] = lo;
      line_max[p] = hi;
      next_free[p] = cycle + manager.random.range(lo, hi);
    endfunction

    function int size(int p);
      return fifo[p].size();
    endfunction

    function bit empty();
      for (int p = 0; p < 16; p++) if (fifo[p].size() > 0) return 0;
      return no_port.size() == 0 && group_left.num() == 0;
    endfunction

    function void push_uc(int p, int id, int serial);
      entry_t e;
      e.id = id;
      e.serial = serial;
      e.arrived = cycle;
      e.fetched = 0;
      if (fifo[p].size() >= model.framer_depth)
        fail($sformatf("framer of port %0d overflows: %0d entries held, FRAMER_DEPTH %0d", p, fifo[p].size(), model.framer_depth));
      fifo[p].push_back(e);
    endfunction

    function void push_mc(bit [15:0] mask, int id, int serial);
      entry_t e;
      e.id = id;
      e.serial = serial;
      e.arrived = cycle;
      e.fetched = 0;
      if (mask == 0) begin
        no_port.push_back(e);
        return;
      end
      group_left[serial] = popcount16(mask);
      group_id[serial] = id;
      for (int p = 0; p < 16; p++) begin
        if (!mask[p]) continue;
        if (fifo[p].size() >= model.framer_depth)
          fail($sformatf("framer of port %0d overflows on a multicast entry: %0d held, FRAMER_DEPTH %0d",
                         p, fifo[p].size(), model.framer_depth));
        fifo[p].push_back(e);
      end
    endfunction

    function void fetch_one(entry_t e);
      if (e.serial < 0) return;
      if (e.id < MC_BASE) begin
        manager.fetched(e.id, e.serial);
        return;
      end
      if (!group_left.exists(e.serial)) begin
        manager.fetched(e.id, e.serial);
        return;
      end
      group_left[e.serial]--;
      if (group_left[e.serial] == 0) begin
        group_left.delete(e.serial);
        group_id.delete(e.serial);
        manager.fetched(e.id, e.serial);
      end
    endfunction

    // Discards every entry, as a framer reset does; frames not yet fetched are
    // fetched now so that the buffer manager window moves on
    function void reset_port(int p);
      for (int i = 0; i < fifo[p].size(); i++) if (!fifo[p][i].fetched) fetch_one(fifo[p][i]);
      fifo[p].delete();
      manual[p] = 0;
    endfunction

    // Fetches and frees entries; returns credit_ret for the next edge
    function bit [63:0] tick();
      bit [63:0] ret = 0;
      while (no_port.size() > 0 && no_port[0].arrived + fetch_delay <= cycle) begin
        fetch_one(no_port[0]);
        void'(no_port.pop_front());
      end
      for (int p = 0; p < 16; p++) begin
        int n = 0;
        for (int i = 0; i < fifo[p].size(); i++) begin
          if (!fifo[p][i].fetched && fifo[p][i].arrived + fetch_delay <= cycle) begin
            fifo[p][i].fetched = 1;
            fetch_one(fifo[p][i]);
          end
        end
        case (mode[p])
          PROMPT: begin
            while (n < 15 && fifo[p].size() > 0 && fifo[p][0].fetched && fifo[p][0].arrived + hold[p] <= cycle) begin
              void'(fifo[p].pop_front());
              n++;
            end
          end
          RATE: begin
            if (cycle >= next_free[p] && fifo[p].size() > 0 && fifo[p][0].fetched) begin
              void'(fifo[p].pop_front());
              n = 1;
              next_free[p] = cycle + interval[p];
            end
          end
          LINE: begin
            if (cycle >= next_free[p] && fifo[p].size() > 0 && fifo[p][0].fetched) begin
              void'(fifo[p].pop_front());
              n = 1;
              next_free[p] = cycle + manager.random.range(line_min[p], line_max[p]);
            end
          end
          MANUAL: begin
            while (n < manual[p] && n < 15 && fifo[p].size() > 0) begin
              void'(fifo[p].pop_front());
              n++;
            end
            manual[p] = 0;
          end
          default: ;
        endcase
        ret[4*p +: 4] = 4'(n);
      end
      return ret;
    endfunction
  endclass

endpackage
