// Slice partition of four local ports, each with QUEUES_PER_PORT queues on
// their ONUs.
// Enqueues enter the window of their queue in the cycle after the input
// register. Every second cycle a slot picks a port, finds its next eligible
// queue from the DRR pointer, reads the queue and ONU words, checks the ONU
// shaper and the deficit over two cycles and sends one candidate to the top.
// Multicast accounting events charge the port shapers and the group debts, which
// hold and release groups in the multicast partition.
module hqs_slice
  import hqs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic [PART_CHAINS-1:0]  scan_in,
  output logic [PART_CHAINS-1:0]  scan_out,
  input  logic                    enq_valid,
  input  logic [SLICE_ENQ_W-1:0]  enq_data,
  output logic                    enq_credit,
  output logic                    dec_valid,
  output logic [SLICE_DEC_W-1:0]  dec_data,
  input  logic [3:0]              dec_credit,
  input  logic                    acct_valid,
  input  logic [ACCT_W-1:0]       acct_data,
  output logic                    hold_valid,
  output logic [HOLD_W-1:0]       hold_data,
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_strobe,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_strobe
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic ring_reset;

  hqs_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .reset(core_reset)
  );

  hqs_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .reset(ring_reset)
  );

  // Register ring
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  hqs_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_data(ring_in_data),
    .ring_in_strobe(ring_in_strobe),
    .ring_out_data(ring_out_data),
    .ring_out_strobe(ring_out_strobe),
    .clk(clk),
    .core_reset(core_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // Register block
  logic              sweep_active;
  logic              sweep_done;
  logic [7:0]        sweep_addr;
  logic              drop;
  logic [3:0]        onu_tick;
  logic [14:0]       debt_limit;
  logic [3:0][9:0]   quantum;
  logic [3:0][15:0]  port_rate;
  logic [3:0][15:0]  port_burst;
  logic [3:0][14:0]  debt_repay;
  logic [15:0][15:0] profile_incr;
  logic [15:0][15:0] profile_tol;
  logic              mem_request;
  logic              mem_grant;
  logic              mem_write;
  logic [2:0]        mem_target;
  logic [7:0]        mem_index;
  logic [31:0]       mem_data_lo;
  logic [31:0]       mem_data_hi;
  logic              mem_read_valid;
  logic [63:0]       mem_read_data;
  logic              mem_done;

  logic shaper_change;

  hqs_slice_regs u_regs (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .sweep_done(sweep_done),
    .drop(drop),
    .onu_tick(onu_tick),
    .debt_limit(debt_limit),
    .quantum(quantum),
    .port_rate(port_rate),
    .port_burst(port_burst),
    .debt_repay(debt_repay),
    .profile_incr(profile_incr),
    .profile_tol(profile_tol),
    .shaper_change(shaper_change),
    .mem_request(mem_request),
    .mem_grant(mem_grant),
    .mem_write(mem_write),
    .mem_target(mem_target),
    .mem_index(mem_index),
    .mem_data_lo(mem_data_lo),
    .mem_data_hi(mem_data_hi),
    .mem_read_valid(mem_read_valid),
    .mem_read_data(mem_read_data),
    .mem_done(mem_done)
  );

  hqs_slice_sweep u_sweep (
    .clk(clk),
    .reset(core_reset),
    .sweep_active(sweep_active),
    .sweep_done(sweep_done),
    .sweep_addr(sweep_addr)
  );

  // Time
  logic [21:0] cycle_count;
  logic        quarter;
  logic [5:0]  coarse_now;
  logic [5:0]  coarse_next;

  hqs_slice_timebase u_timebase (
    .clk(clk),
    .reset(core_reset),
    .onu_tick(onu_tick),
    .cycle_count(cycle_count),
    .quarter(quarter),
    .coarse_now(coarse_now),
    .coarse_next(coarse_next)
  );

  // Enqueue path
  logic [1:0]  stage_port;
  logic [6:0]  stage_queue;
  logic        stage_increment;
  logic [1:0]  stage_occupancy;
  logic [1:0]  stage_head;
  logic        stage_blocked;
  logic        length_valid;
  logic [1:0]  length_port;
  logic [6:0]  length_queue;
  logic [1:0]  length_field;
  logic [13:0] length_value;
  logic        length_done;
  logic        length_new;
  logic        previous_valid;
  logic [1:0]  previous_port;
  logic [6:0]  previous_queue;
  logic        fast_valid;
  logic [1:0]  fast_port;
  logic        block_set_valid;
  logic [7:0]  block_set_onu;

  hqs_slice_enqueue u_enqueue (
    .clk(clk),
    .reset(core_reset),
    .sweep_done(sweep_done),
    .enq_valid(enq_valid),
    .enq_data(enq_data),
    .enq_credit(enq_credit),
    .stage_port(stage_port),
    .stage_queue(stage_queue),
    .stage_increment(stage_increment),
    .stage_occupancy(stage_occupancy),
    .stage_head(stage_head),
    .stage_blocked(stage_blocked),
    .block_set_valid(block_set_valid),
    .block_set_onu(block_set_onu),
    .drop(drop),
    .write_valid(length_valid),
    .write_port(length_port),
    .write_queue(length_queue),
    .write_field(length_field),
    .write_length(length_value),
    .write_done(length_done),
    .write_new(length_new),
    .previous_valid(previous_valid),
    .previous_port(previous_port),
    .previous_queue(previous_queue),
    .fast_valid(fast_valid),
    .fast_port(fast_port)
  );

  // Queue and ONU state
  logic [1:0]        s2_occupancy;
  logic [1:0]        s2_head;
  logic              s2_age_expired;
  logic [255:0]      blocked;
  logic [3:0][127:0] eligible;
  logic [3:0]        port_any;
  logic              send;
  logic [1:0]        send_port;
  logic [6:0]        send_queue;
  logic [13:0]       send_length;
  logic              s2_valid;
  logic              s2_mem;
  logic [1:0]        s2_port;
  logic [6:0]        s2_queue;
  logic              stamp_valid;
  logic [7:0]        stamp_onu;
  logic [5:0]        stamp_value;
  logic              open_valid;
  logic [7:0]        open_onu;

  hqs_slice_queue_state u_queue_state (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .stage_port(stage_port),
    .stage_queue(stage_queue),
    .stage_increment(stage_increment),
    .stage_occupancy(stage_occupancy),
    .stage_head(stage_head),
    .read_port(s2_port),
    .read_queue(s2_queue),
    .read_occupancy(s2_occupancy),
    .read_head(s2_head),
    .dequeue_valid(send),
    .dequeue_port(send_port),
    .dequeue_queue(send_queue),
    .blocked(blocked),
    .block_set_valid(block_set_valid),
    .block_set_onu(block_set_onu),
    .eligible(eligible),
    .port_any(port_any)
  );

  hqs_slice_onu_state u_onu_state (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .coarse_now(coarse_now),
    .quarter(quarter),
    .block_set_valid(block_set_valid),
    .block_set_onu(block_set_onu),
    .stamp_valid(stamp_valid),
    .stamp_onu(stamp_onu),
    .stamp_value(stamp_value),
    .refresh_valid(send),
    .refresh_onu({send_port, send_queue[6:1]}),
    .open_valid(open_valid),
    .open_onu(open_onu),
    .reopen_all(shaper_change),
    .age_onu({s2_port, s2_queue[6:1]}),
    .age_expired(s2_age_expired),
    .blocked_onu({stage_port, stage_queue[6:1]}),
    .blocked_lookup(stage_blocked),
    .blocked(blocked)
  );

  // Port select and queue find
  logic [3:0]   shaper_ok;
  logic [3:0]   credit_ok;
  logic [6:0]   pointer_value;
  logic         s1_valid;
  logic         s1_mem;
  logic [1:0]   s1_port;
  logic [127:0] s1_vector;
  logic [127:0] s1_vector_above;
  logic         find_valid;
  logic [6:0]   find_queue;

  hqs_slice_port_select u_port_select (
    .clk(clk),
    .reset(core_reset),
    .sweep_done(sweep_done),
    .port_any(port_any),
    .fast_valid(fast_valid),
    .fast_port(fast_port),
    .shaper_ok(shaper_ok),
    .credit_ok(credit_ok),
    .eligible(eligible),
    .mem_request(mem_request),
    .mem_onu(mem_target == 3'd4),
    .mem_onu_port(mem_index[7:6]),
    .mem_grant(mem_grant),
    .pointer_update(send),
    .pointer_port(send_port),
    .pointer_value(pointer_value),
    .s1_valid(s1_valid),
    .s1_mem(s1_mem),
    .s1_port(s1_port),
    .s1_vector(s1_vector),
    .s1_vector_above(s1_vector_above)
  );

  hqs_slice_find u_find (
    .clk(clk),
    .reset(core_reset),
    .s1_valid(s1_valid),
    .s1_mem(s1_mem),
    .s1_port(s1_port),
    .s1_vector(s1_vector),
    .s1_vector_above(s1_vector_above),
    .find_valid(find_valid),
    .find_queue(find_queue),
    .s2_valid(s2_valid),
    .s2_mem(s2_mem),
    .s2_port(s2_port),
    .s2_queue(s2_queue)
  );

  // SRAMs
  logic [3:0][63:0] queue_read_data;
  logic [33:0]      onu_read_data;
  logic [16:0]      writeback_deficit;
  logic             class_write_valid;
  logic [1:0]       class_value;
  logic             onu_write_valid;
  logic [7:0]       onu_write_addr;
  logic [33:0]      onu_write_data;

  hqs_slice_queue_memory u_queue_memory (
    .clk(clk),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .find_valid(find_valid),
    .find_port(s1_port),
    .find_queue(find_queue),
    .mem_read_valid(s1_mem && mem_target[2] == 1'b0),
    .mem_target(mem_target),
    .mem_index(mem_index),
    .read_data(queue_read_data),
    .writeback_valid(send),
    .writeback_port(send_port),
    .writeback_queue(send_queue),
    .writeback_deficit(writeback_deficit),
    .class_write_valid(class_write_valid),
    .class_value(class_value),
    .length_valid(length_valid),
    .length_port(length_port),
    .length_queue(length_queue),
    .length_field(length_field),
    .length_value(length_value),
    .length_done(length_done)
  );

  hqs_slice_onu_memory u_onu_memory (
    .clk(clk),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .find_valid(find_valid),
    .find_port(s1_port),
    .find_queue(find_queue),
    .mem_read_valid(s1_mem && mem_target == 3'd4),
    .mem_index(mem_index),
    .write_valid(onu_write_valid),
    .write_addr(onu_write_addr),
    .write_data(onu_write_data),
    .read_data(onu_read_data)
  );

  // Decision pipeline
  hqs_slice_decide u_decide (
    .clk(clk),
    .reset(core_reset),
    .s2_valid(s2_valid),
    .s2_mem(s2_mem),
    .s2_port(s2_port),
    .s2_queue(s2_queue),
    .queue_read_data(queue_read_data),
    .onu_read_data(onu_read_data),
    .s2_occupancy(s2_occupancy),
    .s2_head(s2_head),
    .s2_age_expired(s2_age_expired),
    .stage_increment(stage_increment),
    .stage_port(stage_port),
    .stage_queue(stage_queue),
    .write_new(length_new),
    .write_port(length_port),
    .write_queue(length_queue),
    .previous_valid(previous_valid),
    .previous_port(previous_port),
    .previous_queue(previous_queue),
    .quantum(quantum),
    .profile_incr(profile_incr),
    .profile_tol(profile_tol),
    .onu_tick(onu_tick),
    .cycle_count(cycle_count),
    .coarse_next(coarse_next),
    .mem_write(mem_write),
    .mem_target(mem_target),
    .mem_index(mem_index),
    .mem_data_lo(mem_data_lo),
    .mem_data_hi(mem_data_hi),
    .mem_read_valid(mem_read_valid),
    .mem_read_data(mem_read_data),
    .class_write_valid(class_write_valid),
    .class_value(class_value),
    .mem_done(mem_done),
    .send(send),
    .send_port(send_port),
    .send_queue(send_queue),
    .send_length(send_length),
    .writeback_deficit(writeback_deficit),
    .pointer_value(pointer_value),
    .block_set_valid(block_set_valid),
    .block_set_onu(block_set_onu),
    .stamp_valid(stamp_valid),
    .stamp_onu(stamp_onu),
    .stamp_value(stamp_value),
    .onu_write_valid(onu_write_valid),
    .onu_write_addr(onu_write_addr),
    .onu_write_data(onu_write_data),
    .open_valid(open_valid),
    .open_onu(open_onu)
  );

  // Candidates and port shapers
  logic        charge_valid;
  logic [3:0]  charge_mask;
  logic [13:0] charge_length;

  hqs_slice_candidate u_candidate (
    .clk(clk),
    .reset(core_reset),
    .send(send),
    .send_port(send_port),
    .send_queue(send_queue),
    .send_length(send_length),
    .dec_credit(dec_credit),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .credit_ok(credit_ok)
  );

  hqs_slice_port_shaper u_port_shaper (
    .clk(clk),
    .reset(core_reset),
    .port_rate(port_rate),
    .port_burst(port_burst),
    .send(send),
    .send_port(send_port),
    .send_length(send_length),
    .charge_valid(charge_valid),
    .charge_mask(charge_mask),
    .charge_length(charge_length),
    .shaper_ok(shaper_ok)
  );

  // Multicast debt
  hqs_slice_debt u_debt (
    .clk(clk),
    .reset(core_reset),
    .sweep_active(sweep_active),
    .sweep_done(sweep_done),
    .sweep_addr(sweep_addr),
    .debt_limit(debt_limit),
    .debt_repay(debt_repay),
    .acct_valid(acct_valid),
    .acct_data(acct_data),
    .hold_valid(hold_valid),
    .hold_data(hold_data),
    .charge_valid(charge_valid),
    .charge_mask(charge_mask),
    .charge_length(charge_length)
  );

endmodule
