// Occupancy, head pointer and hold mask of every group, in flops.
// The occupancy counts the frames in a group's window (0 to 2), the head pointer
// names the field of the length word that holds the oldest frame, and the hold mask
// has one bit per slice. A group is eligible when it has a frame and no hold bit. A
// decision pops the head by flipping the pointer. An enqueue and a decision of one
// cycle on one group both apply, and each slice writes only its own hold bit.
module hqs_mcast_group_state
  import hqs_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // enqueue stage
  input  logic                         enq_take,
  input  logic [GROUP_BITS-1:0]        enq_group,
  output logic [1:0]                   enq_occupancy,
  output logic                         enq_pointer,

  // slot
  input  logic                         decide_try,
  input  logic [GROUP_BITS-1:0]        slot_group,
  output logic                         slot_held,
  output logic [1:0]                   slot_occupancy,
  output logic                         slot_pointer,
  input  logic [GROUP_BITS-1:0]        last_group,
  output logic                         last_held,

  // hold messages, one per slice
  input  logic [SLICES-1:0]            hold_valid,
  input  logic [SLICES*HOLD_W-1:0]     hold_data,

  output logic [GROUPS-1:0]            eligible
);

  logic [GROUPS-1:0][1:0]        occupancy;
  logic [GROUPS-1:0]             pointer;
  logic [GROUPS-1:0][SLICES-1:0] hold;
  logic [GROUPS-1:0]             held;

  // window occupancy and head pointer
  for (genvar g = 0; g < GROUPS; g++) begin : g_occupancy
    logic add;
    logic remove;

    // An enqueue into a full window is dropped by the enqueue stage.
    assign add = enq_take && enq_group == g && occupancy[g] != 2'd2;
    assign remove = decide_try && slot_group == g && !held[g];

    always_ff @(posedge clk) begin
      if (reset) begin
        occupancy[g] <= '0;
      end else if (add && !remove) begin
        occupancy[g] <= occupancy[g] + 2'd1;
      end else if (remove && !add) begin
        occupancy[g] <= occupancy[g] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pointer[g] <= 1'b0;
      end else if (remove) begin
        pointer[g] <= !pointer[g];
      end
    end
  end

  // hold bit per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                  message;
    logic                  set;
    logic [GROUP_BITS-1:0] group;

    assign message = hold_valid[s];
    assign set = hold_data[HOLD_W*s+GROUP_BITS];
    assign group = hold_data[HOLD_W*s +: GROUP_BITS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        if (reset) begin
          hold[g][s] <= 1'b0;
        end else if (message && group == g) begin
          hold[g][s] <= set;
        end
      end
    end
  end

  // eligible groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_eligible
    assign held[g] = |hold[g];
    assign eligible[g] = occupancy[g] != 2'd0 && !held[g];
  end

  // read ports
  assign enq_occupancy = occupancy[enq_group];
  assign enq_pointer = pointer[enq_group];
  assign slot_occupancy = occupancy[slot_group];
  assign slot_pointer = pointer[slot_group];
  assign slot_held = held[slot_group];
  assign last_held = held[last_group];

endmodule
