// Occupancy and head index of the 256 queues of the slice.
// A queue's window is a ring of three length fields in its queue word, and
// these flops say how many are in use and which one is the head. An enqueue
// adds one, a decision removes the head. Each port's eligible vector (backlogged
// and on an open ONU) feeds the port select, and a registered summary per port
// already accounts for the decision and the block of the current cycle.
// The queues are clocked in banks of sixteen, each through a clock gate that
// opens in the cycles that can change one of its queues.
module hqs_slice_queue_state
  import hqs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  // enqueue stage
  input  logic [1:0]            stage_port,
  input  logic [6:0]            stage_queue,
  input  logic                  stage_increment,
  output logic [1:0]            stage_occupancy,
  output logic [1:0]            stage_head,
  // slot read
  input  logic [1:0]            read_port,
  input  logic [6:0]            read_queue,
  output logic [1:0]            read_occupancy,
  output logic [1:0]            read_head,
  // decision
  input  logic                  dequeue_valid,
  input  logic [1:0]            dequeue_port,
  input  logic [6:0]            dequeue_queue,
  // ONU blocking
  input  logic [255:0]          blocked,
  input  logic                  block_set_valid,
  input  logic [7:0]            block_set_onu,
  // eligibility
  output logic [3:0][127:0]     eligible,
  output logic [3:0]            port_any
);

  logic [3:0][127:0][1:0] occupancy;
  logic [3:0][127:0][1:0] head;
  logic [511:0]           increment_select;
  logic [511:0]           dequeue_select;
  logic [255:0]           block_select;
  logic [3:0][127:0]      eligible_next;

  // One-hot decodes
  assign increment_select = stage_increment ? (512'(1) << {stage_port, stage_queue}) : '0;
  assign dequeue_select = dequeue_valid ? (512'(1) << {dequeue_port, dequeue_queue}) : '0;
  assign block_select = block_set_valid ? (256'(1) << block_set_onu) : '0;

  // Bank clocks, for the queues below QUEUES_PER_PORT
  localparam int BANK_QUEUES = 16;
  localparam int BANKS = (QUEUES_PER_PORT + BANK_QUEUES - 1) / BANK_QUEUES;

  logic [3:0][BANKS-1:0] bank_clk;

  for (genvar p = 0; p < 4; p++) begin : g_port_bank
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic enable;

      assign enable = reset ||
                      (stage_increment && stage_port == 2'(p) && stage_queue[6:4] == 3'(b)) ||
                      (dequeue_valid && dequeue_port == 2'(p) && dequeue_queue[6:4] == 3'(b));

      hqs_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(bank_clk[p][b])
      );
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar q = 0; q < 128; q++) begin : g_queue
      localparam int ENTRY = 128 * p + q;
      localparam int ONU = 64 * p + q / 2;

      if (q < QUEUES_PER_PORT) begin : g_used
        logic [1:0] count;
        logic [1:0] first;
        logic       increment;
        logic       dequeue;

        assign increment = increment_select[ENTRY] && count != 2'd3;
        assign dequeue = dequeue_select[ENTRY] && count != 2'd0;

        always_ff @(posedge bank_clk[p][q/BANK_QUEUES]) begin
          if (reset) begin
            count <= '0;
            first <= '0;
          end else begin
            count <= count + 2'(increment) - 2'(dequeue);
            if (dequeue) begin
              first <= (first == 2'd2) ? 2'd0 : first + 2'd1;
            end
          end
        end

        assign occupancy[p][q] = count;
        assign head[p][q] = first;
        assign eligible[p][q] = count != 2'd0 && !blocked[ONU];
        assign eligible_next[p][q] = count != 2'd0 && !(dequeue && count == 2'd1) &&
                                     !blocked[ONU] && !block_select[ONU];
      end else begin : g_unused
        assign occupancy[p][q] = 2'd0;
        assign head[p][q] = 2'd0;
        assign eligible[p][q] = 1'b0;
        assign eligible_next[p][q] = 1'b0;
      end
    end
  end

  // Backlog summary per port
  always_ff @(posedge clk) begin
    if (reset) begin
      port_any <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        port_any[p] <= |eligible_next[p];
      end
    end
  end

  // Lookups
  assign stage_occupancy = occupancy[stage_port][stage_queue];
  assign stage_head = head[stage_port][stage_queue];
  assign read_occupancy = occupancy[read_port][read_queue];
  assign read_head = head[read_port][read_queue];

endmodule
