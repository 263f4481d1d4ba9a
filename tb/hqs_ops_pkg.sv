`timescale 1ns/1ps
// Register and traffic operations shared by the bench's runs
package hqs_ops_pkg;
  import hqs_pkg::*;
  import hqs_model_pkg::*;
  import hqs_traffic_pkg::*;
  import hqs_ring_pkg::*;

  typedef struct {
    int hop;
    int cmd;
    int addr;
    bit [31:0] data;
    bit fetch;
    bit [7:0] want_status;
    bit check;
    bit [31:0] want;
    bit [31:0] mask;
    string what;
  } access_t;

  function automatic access_t item(int hop, int cmd, int addr, bit [31:0] data, string what = "",
                                   bit [7:0] want_status = RING_ST_DONE_OK, bit check = 0,
                                   bit [31:0] want = 0, bit [31:0] mask = 32'hFFFF_FFFF, bit fetch = 1);
    access_t a;
    a.hop = hop;
    a.cmd = cmd;
    a.addr = addr;
    a.data = data;
    a.fetch = fetch;
    a.want_status = want_status;
    a.check = check;
    a.want = want;
    a.mask = mask;
    a.what = what;
    return a;
  endfunction

  class bench_ops;
    hqs_ref model;
    buffer_manager manager;
    framer_bank framers;
    ring_driver ring;
    int ring_accepted = 0;

    function new(hqs_ref m, buffer_manager b, framer_bank f, ring_driver r);
      model = m;
      manager = b;
      framers = f;
      ring = r;
    endfunction

    // Helpers on clk

    task tick(int n = 1);
      repeat (n) @(clk_edge);
      #0.01;
    endtask

    task wait_decided(int id, longint count, int timeout, string what);
      longint start = cycle;
      while (model.id_count(id) < count) begin
        tick(1);
        if (cycle - start > timeout) begin
          fail($sformatf("%s: %0d of %0d decisions of id %0d after %0d cycles", what, model.id_count(id), count, id, timeout));
          return;
        end
      end
    endtask

    // Waits until every announced frame is decided and fetched and the framers are empty
    task drain(int timeout, string what);
      longint start = cycle;
      manager.stop_all_backlog();
      while (!(manager.idle() && model.pending_total == 0 && framers.empty())) begin
        tick(8);
        if (cycle - start > timeout) begin
          int shown = 0;
          foreach (model.pending[id]) begin
            if (model.pending[id].size() > 0 && shown < 6) begin
              note($sformatf("id %0d still has %0d frames announced and not decided", id, model.pending[id].size()));
              shown++;
            end
          end
          fail($sformatf("%s: traffic did not drain in %0d cycles (%0d frames undecided)", what, timeout, model.pending_total));
          return;
        end
      end
    endtask

    // Ring access: request, then fetch until the access ends

    task access(input int hop, input int cmd, input int addr, input bit [31:0] data,
                          output bit [7:0] status, output bit [31:0] rdata, input bit allow_busy = 0);
      int t_req;
      int t_fetch;
      bit [63:0] r;
      bit lost;
      int tries = 0;
      t_req = ring.send(ring.frame(hop, cmd, addr, data));
      ring.idle();
      t_fetch = ring.send(ring.frame(hop, 3, 0, 0));
      ring.collect(t_req, r, lost);
      rdata = 0;
      if (lost) begin
        status = 0;
        ring.collect(t_fetch, r, lost);
        return;
      end
      status = ring.status_of(r);
      if (status == RING_ST_BUSY) begin
        if (!allow_busy) fail($sformatf("ring: hop %0d address %03h answered BUSY with no access in flight", hop, addr));
        ring.collect(t_fetch, r, lost);
        return;
      end
      if (status != RING_ST_ACCEPTED) begin
        fail($sformatf("ring: hop %0d address %03h request answered %02h", hop, addr, status));
        ring.collect(t_fetch, r, lost);
        return;
      end
      ring_accepted++;
      ring.collect(t_fetch, r, lost);
      while (!lost && ring.status_of(r) == RING_ST_PENDING && tries < 400) begin
        tries++;
        t_fetch = ring.send(ring.frame(hop, 3, 0, 0));
        ring.collect(t_fetch, r, lost);
      end
      if (lost) begin
        status = 0;
        return;
      end
      status = ring.status_of(r);
      rdata = ring.data_of(r);
      if (status == RING_ST_PENDING) fail($sformatf("ring: hop %0d address %03h still pending after %0d fetches", hop, addr, tries));
      if (status == RING_ST_IDLE) fail($sformatf("ring: hop %0d fetch answered IDLE after an accepted request", hop));
      if (status == RING_ST_DONE_OK && cmd == 1 && rdata != 0)
        fail($sformatf("ring: hop %0d write result data %08h, expected zero", hop, rdata));
    endtask

    task write_status(input int hop, input int addr, input bit [31:0] data, output bit [7:0] status);
      bit [31:0] rdata;
      int generation = model.generation;
      model.cfg_begin(hop, addr, data);
      access(hop, 1, addr, data, status, rdata);
      if (model.generation == generation) begin
        if (status == RING_ST_DONE_OK) model.cfg_written(hop, addr, data);
        model.cfg_end(hop, addr, data, status == RING_ST_DONE_OK);
      end
    endtask

    task wr(int hop, int addr, bit [31:0] data);
      bit [7:0] status;
      write_status(hop, addr, data, status);
      if (status != RING_ST_DONE_OK)
        fail($sformatf("ring write hop %0d address %03h data %08h ended with %02h", hop, addr, data, status));
    endtask

    task rd(input int hop, input int addr, output bit [31:0] data);
      bit [7:0] status;
      access(hop, 2, addr, 0, status, data);
      if (status != RING_ST_DONE_OK)
        fail($sformatf("ring read hop %0d address %03h ended with %02h", hop, addr, status));
    endtask

    task rd_check(int hop, int addr, bit [31:0] want_value, string what);
      bit [31:0] data;
      rd(hop, addr, data);
      if (data !== want_value)
        fail($sformatf("%s: hop %0d address %03h read %08h, expected %08h", what, hop, addr, data, want_value));
    endtask

    task expect_status(int hop, int cmd, int addr, bit [31:0] data, bit [7:0] want, string what);
      bit [7:0] status;
      bit [31:0] rdata;
      access(hop, cmd, addr, data, status, rdata);
      if (status != want) fail($sformatf("%s: hop %0d address %03h ended with %02h, expected %02h", what, hop, addr, status, want));
    endtask

    task wr_slices(int addr, bit [31:0] data);
      for (int s = 0; s < 4; s++) wr(slice_hop(s), addr, data);
    endtask

    // SRAM words through MEM_ADDR, MEM_DATA_LO, MEM_DATA_HI and MEM_CMD
    task mem_write(int hop, bit [31:0] address, bit [31:0] lo, bit [31:0] hi);
      if (model.mem_addr[hop] != address) wr(hop, A_MEM_ADDR, address);
      if (model.mem_lo[hop] != lo) wr(hop, A_MEM_LO, lo);
      if (model.mem_hi[hop] != hi) wr(hop, A_MEM_HI, hi);
      wr(hop, A_MEM_CMD, 1);
    endtask

    task mem_read(input int hop, input bit [31:0] address, output bit [31:0] lo, output bit [31:0] hi);
      if (model.mem_addr[hop] != address) wr(hop, A_MEM_ADDR, address);
      wr(hop, A_MEM_CMD, 0);
      rd(hop, A_MEM_LO, lo);
      rd(hop, A_MEM_HI, hi);
      model.mem_lo[hop] = lo;
      model.mem_hi[hop] = hi;
    endtask

    task set_member(int g, bit [15:0] mask);
      mem_write(HOP_MCAST, 32'h100 | g, {16'd0, mask}, 0);
    endtask

    task set_group_class(int g, int c);
      mem_write(HOP_MCAST, g, 32'(c) << 17, 0);
    endtask

    task set_queue_class(int q, int c);
      mem_write(slice_hop(q / 512), {21'd0, 3'((q / 128) % 4), 1'b0, 7'(q % 128)}, 0, 32'(c) << 27);
    endtask

    task set_onu_profile(int s, int o, int profile);
      mem_write(slice_hop(s), {21'd0, 3'd4, 8'(o)}, {2'(profile), 30'd0}, {30'd0, 2'(profile >> 2)});
    endtask

    // Sends accesses back to back without waiting for each answer. A request
    // answered BUSY (the one before it still in flight) is done again on its
    // own afterwards. Items without a fetch are taken as done once accepted.
    task stream(access_t list[$]);
      int t_req[$];
      int t_fetch[$];
      int again[$];
      foreach (list[i]) begin
        t_req.push_back(ring.send(ring.frame(list[i].hop, list[i].cmd, list[i].addr, list[i].data)));
        ring.idle();
        t_fetch.push_back(list[i].fetch ? ring.send(ring.frame(list[i].hop, 3, 0, 0)) : -1);
      end
      foreach (list[i]) begin
        bit [63:0] r;
        bit lost;
        bit [7:0] status;
        bit [31:0] data;
        bit accepted;
        ring.collect(t_req[i], r, lost);
        accepted = !lost && ring.status_of(r) == RING_ST_ACCEPTED;
        if (!lost && !accepted && ring.status_of(r) != RING_ST_BUSY)
          fail($sformatf("ring: hop %0d address %03h request answered %02h", list[i].hop, list[i].addr, ring.status_of(r)));
        if (accepted) ring_accepted++;
        else again.push_back(i);
        if (t_fetch[i] < 0) begin
          if (accepted && list[i].cmd == 1) model.cfg_written(list[i].hop, list[i].addr, list[i].data);
          continue;
        end
        ring.collect(t_fetch[i], r, lost);
        if (!accepted) continue;
        // A later request may already have replaced the result, so an access
        // still pending here is done again on its own
        if (lost || ring.status_of(r) == RING_ST_PENDING) begin
          again.push_back(i);
          continue;
        end
        status = ring.status_of(r);
        data = ring.data_of(r);
        finish_item(list[i], status, data);
      end
      foreach (again[k]) begin
        bit [7:0] status;
        bit [31:0] data;
        access_t a = list[again[k]];
        access(a.hop, a.cmd, a.addr, a.data, status, data);
        finish_item(a, status, data);
      end
    endtask

    function void finish_item(access_t a, bit [7:0] status, bit [31:0] data);
      if (status != a.want_status)
        fail($sformatf("%s: hop %0d address %03h ended with %02h, expected %02h", a.what, a.hop, a.addr, status, a.want_status));
      if (status == RING_ST_DONE_OK && a.cmd == 1) model.cfg_written(a.hop, a.addr, a.data);
      if (a.check && status == RING_ST_DONE_OK && (data & a.mask) != a.want)
        fail($sformatf("%s: hop %0d address %03h read %08h, expected %08h", a.what, a.hop, a.addr, data & a.mask, a.want));
    endfunction

    // Member masks of many groups: MEM_DATA_LO once, then MEM_ADDR and MEM_CMD per group
    task set_members(int groups[$], bit [15:0] mask);
      access_t list[$];
      if (model.mem_lo[HOP_MCAST] != {16'd0, mask}) wr(HOP_MCAST, A_MEM_LO, {16'd0, mask});
      if (model.mem_hi[HOP_MCAST] != 0) wr(HOP_MCAST, A_MEM_HI, 0);
      foreach (groups[i]) begin
        list.push_back(item(HOP_MCAST, 1, A_MEM_ADDR, 32'h100 | groups[i], "MEM_ADDR", RING_ST_DONE_OK, 0, 0, 0, 0));
        list.push_back(item(HOP_MCAST, 1, A_MEM_CMD, 1, "MEM_CMD"));
      end
      stream(list);
    endtask

    // Member masks without fetches, for many groups at once. A MEM_CMD waits for
    // its SRAM slot, so it gets a longer gap than MEM_ADDR. The model follows
    // every request that was accepted, in order, so a BUSY answer is harmless,
    // and groups still without their mask are then written one by one.
    task write_members(int groups[$], bit [15:0] mask);
      int tickets[$];
      int busy = 0;
      if (model.mem_lo[HOP_MCAST] != {16'd0, mask}) wr(HOP_MCAST, A_MEM_LO, {16'd0, mask});
      if (model.mem_hi[HOP_MCAST] != 0) wr(HOP_MCAST, A_MEM_HI, 0);
      foreach (groups[i]) begin
        tickets.push_back(ring.send(ring.frame(HOP_MCAST, 1, A_MEM_ADDR, 32'h100 | groups[i])));
        ring.idle(3);
        tickets.push_back(ring.send(ring.frame(HOP_MCAST, 1, A_MEM_CMD, 1)));
        ring.idle(4);
      end
      foreach (tickets[i]) begin
        bit [63:0] r;
        bit lost;
        bit [7:0] status;
        int addr = i % 2 ? A_MEM_CMD : A_MEM_ADDR;
        ring.collect(tickets[i], r, lost);
        status = ring.status_of(r);
        if (lost || (status != RING_ST_ACCEPTED && status != RING_ST_BUSY)) begin
          fail($sformatf("ring: member mask stream, request to %03h answered %02h", addr, lost ? 8'h00 : status));
        end else if (status == RING_ST_BUSY) begin
          busy++;
        end else begin
          ring_accepted++;
          model.cfg_written(HOP_MCAST, addr, i % 2 ? 32'd1 : 32'h100 | groups[i / 2]);
        end
      end
      if (busy > 0) note($sformatf("member mask stream: %0d requests answered BUSY", busy));
      foreach (groups[i]) if (model.member[groups[i]] != mask) set_member(groups[i], mask);
    endtask

    // Reads STATUS of every partition until its sweep is done; reads end
    // with DONE_ERR until then
    task wait_sweep();
      int hops[$] = '{1, 2, 3, 4, 5};
      longint start = cycle;
      while (hops.size() > 0) begin
        int t_req[$];
        int t_fetch[$];
        int left[$];
        foreach (hops[i]) begin
          t_req.push_back(ring.send(ring.frame(hops[i], 2, A_STATUS, 0)));
          ring.idle();
          t_fetch.push_back(ring.send(ring.frame(hops[i], 3, 0, 0)));
        end
        foreach (hops[i]) begin
          bit [63:0] r;
          bit lost;
          bit [7:0] status;
          ring.collect(t_req[i], r, lost);
          if (ring.status_of(r) == RING_ST_ACCEPTED) ring_accepted++;
          else fail($sformatf("hop %0d: STATUS read answered %02h", hops[i], ring.status_of(r)));
          ring.collect(t_fetch[i], r, lost);
          while (!lost && ring.status_of(r) == RING_ST_PENDING) begin
            int t = ring.send(ring.frame(hops[i], 3, 0, 0));
            ring.collect(t, r, lost);
          end
          status = ring.status_of(r);
          if (status == RING_ST_DONE_OK) begin
            if (ring.data_of(r) !== 1) fail($sformatf("hop %0d: STATUS read %08h with DONE_OK, expected SWEEP_DONE", hops[i], ring.data_of(r)));
          end else if (status == RING_ST_DONE_ERR) begin
            left.push_back(hops[i]);
          end else begin
            fail($sformatf("hop %0d: STATUS read ended with %02h", hops[i], status));
          end
        end
        hops = left;
        if (cycle - start > 20000) begin
          fail("the SRAM sweep did not finish");
          return;
        end
        if (hops.size() > 0) tick(100);
      end
    endtask

    task enable(bit on);
      wr(HOP_TOP, A_CTRL, {31'd0, on});
    endtask

    // Drop counters against the model
    task check_drop_counters(string what);
      access_t list[$];
      list.push_back(item(HOP_TOP, 2, A_TOP_DROP, 0, {what, ": top DROP_COUNT"}, RING_ST_DONE_OK, 1, model.top_drop));
      for (int s = 0; s < 4; s++)
        list.push_back(item(slice_hop(s), 2, A_DROP, 0, {what, $sformatf(": slice %0d DROP_COUNT", s)}, RING_ST_DONE_OK, 1, model.slice_drop[s]));
      list.push_back(item(HOP_MCAST, 2, A_DROP, 0, {what, ": multicast DROP_COUNT"}, RING_ST_DONE_OK, 1, model.mc_drop));
      stream(list);
    endtask

    // Waits until id has had no decision for `quiet` cycles
    task wait_quiet(int id, int quiet, int timeout, string what);
      longint start = cycle;
      longint last_count = model.id_count(id);
      longint last_change = cycle;
      while (cycle - last_change < quiet) begin
        tick(10);
        if (model.id_count(id) != last_count) begin
          last_count = model.id_count(id);
          last_change = cycle;
        end
        if (cycle - start > timeout) begin
          fail($sformatf("%s: decisions did not stop", what));
          return;
        end
      end
    endtask

    task wait_fetched(int id, int timeout);
      longint start = cycle;
      while (manager.unfetched_count(id) > 0 && cycle - start < timeout) tick(1);
      if (manager.unfetched_count(id) > 0) fail($sformatf("id %0d: frames not fetched", id));
    endtask
  endclass

endpackage
