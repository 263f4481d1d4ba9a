`timescale 1ns/1ps
// Register ring driver: sends eight-byte frames and checks what comes back
package hqs_ring_pkg;
  import hqs_pkg::*;
  import hqs_model_pkg::*;

  // Posedge of ring_clk, after rcycle has counted it
  event ring_edge;

  typedef struct {
    int ticket;
    int len;
    longint start;
    bit [63:0] bytes;
  } sent_t;

  function automatic bit [7:0] byte_of(bit [63:0] b, int i);
    return b[8*i +: 8];
  endfunction

  class ring_driver;
    // Ring posedges so far. A byte driven at the falling edge after posedge n
    // enters the top's node at posedge n+1 and is back at the falling edge
    // after posedge n+7.
    longint rcycle = 0;
    bit [8:0] tx_bytes[$];
    sent_t tx_frames[$];
    sent_t in_flight[$];
    int ticket_next = 0;
    bit [63:0] result[int];
    bit lost[int];
    bit pin_low = 0;
    longint quiet_from = -1;
    bit rx_active = 0;
    int rx_count = 0;
    bit [63:0] rx_bytes = 0;

    function void finish_rx();
      sent_t s = in_flight.pop_front();
      bit [7:0] b0 = byte_of(s.bytes, 0);
      bit [7:0] r0 = byte_of(rx_bytes, 0);
      int hop = int'(b0[7:4]);
      int cmd = int'(b0[3:0]);
      bit acts = hop <= 5 && s.len == 8 && (cmd == 1 || cmd == 2 || cmd == 3);
      bit [7:0] st = byte_of(rx_bytes, 7);
      rx_active = 0;
      if (rx_count != s.len)
        fail($sformatf("ring: frame of %0d bytes came back with %0d", s.len, rx_count));
      if (r0[3:0] != b0[3:0] || r0[7:4] != 4'(hop - 6))
        fail($sformatf("ring: byte 0 sent %02h came back %02h, expected the hop less six", b0, r0));
      for (int i = 1; i < rx_count && i < 8; i++) begin
        if (acts && i >= 3 && (cmd == 3 || i == 7)) continue;
        if (byte_of(rx_bytes, i) != byte_of(s.bytes, i))
          fail($sformatf("ring: byte %0d of frame %016h came back as %02h", i, s.bytes, byte_of(rx_bytes, i)));
      end
      if (acts && cmd != 3 && st != RING_ST_ACCEPTED && st != RING_ST_BUSY)
        fail($sformatf("ring: request %016h answered with status %02h", s.bytes, st));
      if (acts && cmd == 3 && st != RING_ST_DONE_OK && st != RING_ST_DONE_ERR && st != RING_ST_PENDING && st != RING_ST_IDLE)
        fail($sformatf("ring: fetch %016h answered with status %02h", s.bytes, st));
      result[s.ticket] = rx_bytes;
    endfunction

    // ring_out_* as driven at the last posedge
    function void rx_sample(logic strobe, logic [7:0] data);
      if (pin_low) begin
        if (quiet_from >= 0 && rcycle >= quiet_from && strobe !== 1'b0)
          fail("ring: strobe out not low while the ring is in reset");
        return;
      end
      // A pulse shorter than the reset's own delay ends before the reset acts,
      // and bytes that were in the ring may still leave until then
      if (rcycle < quiet_from) return;
      if (strobe !== 1'b0 && strobe !== 1'b1) begin
        fail("ring: ring_out_strobe is unknown");
        return;
      end
      if (strobe) begin
        if (rx_active) finish_rx();
        if (in_flight.size() == 0) begin
          fail("ring: strobe out with no frame sent");
        end else begin
          if (rcycle != in_flight[0].start + 7)
            fail($sformatf("ring: frame came back after %0d cycles, not 7", rcycle - in_flight[0].start));
          rx_active = 1;
          rx_count = 0;
          rx_bytes = 0;
        end
      end
      if (rx_active) begin
        rx_bytes[8*rx_count +: 8] = data;
        rx_count++;
        if (rx_count == in_flight[0].len) finish_rx();
      end
    endfunction

    // {strobe, data} for ring_in_* at the next posedge
    function bit [8:0] tx_next();
      bit [8:0] b;
      sent_t s;
      if (tx_bytes.size() == 0 || pin_low) return 0;
      b = tx_bytes.pop_front();
      if (b[8]) begin
        s = tx_frames.pop_front();
        s.start = rcycle;
        in_flight.push_back(s);
      end
      return b;
    endfunction

    // Queues a frame of len bytes; returns its ticket
    function int send(bit [63:0] bytes, int len = 8);
      sent_t s;
      s.ticket = ticket_next++;
      s.len = len;
      s.bytes = bytes;
      s.start = -1;
      for (int i = 0; i < len; i++) tx_bytes.push_back({i == 0, bytes[8*i +: 8]});
      tx_frames.push_back(s);
      return s.ticket;
    endfunction

    // Idle bytes on the ring: a fetch sent three cycles after the end of its
    // request finds a register access done
    function void idle(int n = 3);
      for (int i = 0; i < n; i++) tx_bytes.push_back(0);
    endfunction

    function bit [63:0] frame(int hop, int cmd, int addr, bit [31:0] data);
      bit [63:0] f = 0;
      f[7:0] = {4'(hop), 4'(cmd)};
      f[15:8] = addr[15:8];
      f[23:16] = addr[7:0];
      f[31:24] = data[31:24];
      f[39:32] = data[23:16];
      f[47:40] = data[15:8];
      f[55:48] = data[7:0];
      return f;
    endfunction

    function bit [31:0] data_of(bit [63:0] f);
      return {f[31:24], f[39:32], f[47:40], f[55:48]};
    endfunction

    function bit [7:0] status_of(bit [63:0] f);
      return f[63:56];
    endfunction

    task edge_wait();
      @(ring_edge);
      #0.1;
    endtask

    task collect(input int ticket, output bit [63:0] bytes, output bit was_lost);
      while (!result.exists(ticket) && !lost.exists(ticket)) edge_wait();
      was_lost = lost.exists(ticket);
      bytes = was_lost ? 64'd0 : result[ticket];
      if (result.exists(ticket)) result.delete(ticket);
      if (lost.exists(ticket)) lost.delete(ticket);
    endtask

    task wait_idle();
      while (tx_bytes.size() > 0) edge_wait();
    endtask

    // Returns just after posedge n, so that the next frame queued has its
    // byte 0 driven at the falling edge after posedge n
    task wait_slot(longint n);
      wait_idle();
      while (rcycle < n) edge_wait();
    endtask

    // Ring reset pin: the ring is quiet from the third edge after it falls
    function void pin(bit level);
      if (!level) begin
        pin_low = 1;
        quiet_from = rcycle + 3;
        foreach (in_flight[i]) lost[in_flight[i].ticket] = 1;
        foreach (tx_frames[i]) lost[tx_frames[i].ticket] = 1;
        in_flight.delete();
        tx_frames.delete();
        tx_bytes.delete();
        rx_active = 0;
      end else begin
        pin_low = 0;
      end
    endfunction
  endclass

  ring_driver ring_drv;

endpackage
