// Multicast partition. Groups are scheduled by deficit round robin over the eligible
// groups (backlogged and not held by any slice), one decision and up to two enqueues
// per four-cycle slot. Every port on clk is registered here in both directions.
module hqs_mcast
  import hqs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     scan_en,
  input  logic [PART_CHAINS-1:0]   scan_in,
  output logic [PART_CHAINS-1:0]   scan_out,
  input  logic                     enq_valid,
  input  logic [MC_ENQ_W-1:0]      enq_data,
  output logic                     enq_credit,
  output logic                     dec_valid,
  output logic [MC_DEC_W-1:0]      dec_data,
  input  logic                     dec_credit,
  input  logic [SLICES-1:0]        hold_valid,
  input  logic [SLICES*HOLD_W-1:0] hold_data,
  input  logic [7:0]               ring_in_data,
  input  logic                     ring_in_strobe,
  output logic [7:0]               ring_out_data,
  output logic                     ring_out_strobe
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic ring_reset;

  hqs_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .reset       (core_reset)
  );

  hqs_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .reset       (ring_reset)
  );

  // register ring
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  hqs_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .clk             (clk),
    .core_reset      (core_reset),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  // input registers
  logic                     in_valid;
  logic [MC_ENQ_W-1:0]      in_data;
  logic                     credit_return;
  logic [SLICES-1:0]        hold_in_valid;
  logic [SLICES*HOLD_W-1:0] hold_in_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
      credit_return <= 1'b0;
      hold_in_valid <= '0;
    end else begin
      in_valid <= enq_valid;
      credit_return <= dec_credit;
      hold_in_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= enq_data;
    hold_in_data <= hold_data;
  end

  // sweep
  logic                  sweep_write;
  logic [GROUP_BITS-1:0] sweep_addr;
  logic                  sweep_done;

  hqs_mcast_sweep u_sweep (
    .clk         (clk),
    .reset       (core_reset),
    .sweep_write (sweep_write),
    .sweep_addr  (sweep_addr),
    .sweep_done  (sweep_done)
  );

  // register block
  logic                  dropped;
  logic [3:0][9:0]       quantum;
  logic                  mem_pending;
  logic                  mem_write;
  logic                  mem_member;
  logic [GROUP_BITS-1:0] mem_group;
  logic [31:0]           mem_wdata;
  logic                  mem_done;
  logic [63:0]           mem_rdata;

  hqs_mcast_regs u_regs (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .sweep_done  (sweep_done),
    .dropped     (dropped),
    .quantum     (quantum),
    .mem_pending (mem_pending),
    .mem_write   (mem_write),
    .mem_member  (mem_member),
    .mem_group   (mem_group),
    .mem_wdata   (mem_wdata),
    .mem_done    (mem_done),
    .mem_rdata   (mem_rdata)
  );

  // enqueue
  logic                  take;
  logic [GROUP_BITS-1:0] take_group;
  logic [1:0]            take_occupancy;
  logic                  take_pointer;
  logic                  batch_release;
  logic                  first_valid;
  logic [GROUP_BITS-1:0] first_group;
  logic [LEN_BITS-1:0]   first_length;
  logic                  first_field;
  logic                  second_valid;
  logic [GROUP_BITS-1:0] second_group;
  logic [LEN_BITS-1:0]   second_length;
  logic                  second_field;
  logic                  second_read;

  hqs_mcast_enqueue u_enqueue (
    .clk            (clk),
    .reset          (core_reset),
    .sweep_done     (sweep_done),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .take           (take),
    .take_group     (take_group),
    .take_occupancy (take_occupancy),
    .take_pointer   (take_pointer),
    .batch_release  (batch_release),
    .first_valid    (first_valid),
    .first_group    (first_group),
    .first_length   (first_length),
    .first_field    (first_field),
    .second_valid   (second_valid),
    .second_group   (second_group),
    .second_length  (second_length),
    .second_field   (second_field),
    .second_read    (second_read),
    .dropped        (dropped)
  );

  // group state
  logic                  decide_try;
  logic [GROUP_BITS-1:0] slot_group;
  logic                  slot_held;
  logic [1:0]            slot_occupancy;
  logic                  slot_pointer;
  logic [GROUP_BITS-1:0] last_group;
  logic                  last_held;
  logic [GROUPS-1:0]     eligible;

  hqs_mcast_group_state u_group_state (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .enq_take       (take),
    .enq_group      (take_group),
    .enq_occupancy  (take_occupancy),
    .enq_pointer    (take_pointer),
    .decide_try     (decide_try),
    .slot_group     (slot_group),
    .slot_held      (slot_held),
    .slot_occupancy (slot_occupancy),
    .slot_pointer   (slot_pointer),
    .last_group     (last_group),
    .last_held      (last_held),
    .hold_valid     (hold_in_valid),
    .hold_data      (hold_in_data),
    .eligible       (eligible)
  );

  // find
  logic                  found;
  logic [GROUP_BITS-1:0] found_group;

  hqs_mcast_find u_find (
    .clk         (clk),
    .eligible    (eligible),
    .last_group  (last_group),
    .found       (found),
    .found_group (found_group)
  );

  // slot
  logic                dec_load;
  logic [MC_DEC_W-1:0] dec_word;

  hqs_mcast_slot u_slot (
    .clk            (clk),
    .reset          (core_reset),
    .sweep_write    (sweep_write),
    .sweep_addr     (sweep_addr),
    .sweep_done     (sweep_done),
    .first_valid    (first_valid),
    .first_group    (first_group),
    .first_length   (first_length),
    .first_field    (first_field),
    .second_valid   (second_valid),
    .second_group   (second_group),
    .second_length  (second_length),
    .second_field   (second_field),
    .second_read    (second_read),
    .batch_release  (batch_release),
    .decide_try     (decide_try),
    .slot_group     (slot_group),
    .slot_held      (slot_held),
    .slot_occupancy (slot_occupancy),
    .slot_pointer   (slot_pointer),
    .last_group     (last_group),
    .last_held      (last_held),
    .found          (found),
    .found_group    (found_group),
    .quantum        (quantum),
    .mem_pending    (mem_pending),
    .mem_write      (mem_write),
    .mem_member     (mem_member),
    .mem_group      (mem_group),
    .mem_wdata      (mem_wdata),
    .mem_done       (mem_done),
    .mem_rdata      (mem_rdata),
    .credit_return  (credit_return),
    .dec_load       (dec_load),
    .dec_word       (dec_word)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enq_credit <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      enq_credit <= take;
      dec_valid <= dec_load;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_load) begin
      dec_data <= dec_word;
    end
  end

endmodule
