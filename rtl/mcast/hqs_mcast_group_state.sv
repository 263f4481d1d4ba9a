// Occupancy, head pointer and hold mask of every group, in flops.
// The occupancy counts the frames in a group's window (0 to 2), the head pointer
// names the field of the length word that holds the oldest frame, and the hold mask
// has one bit per slice. A group is eligible when it has a frame and no hold bit. A
// decision pops the head by flipping the pointer. An enqueue and a decision of one
// cycle on one group both apply, and each slice writes only its own hold bit.
// The groups are clocked in banks of eight, each through a clock gate that opens
// in the cycles that can change one of its groups.
module hqs_mcast_group_state
  import hqs_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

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

  // Bank clocks
  localparam int BANK_GROUPS = 8;
  localparam int BANKS = GROUPS / BANK_GROUPS;
  localparam int BANK_BITS = GROUP_BITS - 3;

  logic [BANKS-1:0] bank_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SLICES-1:0] message;
    logic              enable;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign message[s] = hold_valid[s] &&
                          hold_data[HOLD_W*s+3 +: BANK_BITS] == BANK_BITS'(b);
    end

    assign enable = reset || |message ||
                    (enq_take && enq_group[GROUP_BITS-1:3] == BANK_BITS'(b)) ||
                    (decide_try && slot_group[GROUP_BITS-1:3] == BANK_BITS'(b));

    hqs_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(bank_clk[b])
    );
  end

  // window occupancy and head pointer
  for (genvar g = 0; g < GROUPS; g++) begin : g_occupancy
    logic add;
    logic remove;

    // An enqueue into a full window is dropped by the enqueue stage.
    assign add = enq_take && enq_group == g && occupancy[g] != 2'd2;
    assign remove = decide_try && slot_group == g && !held[g];

    always_ff @(posedge bank_clk[g/BANK_GROUPS]) begin
      if (reset) begin
        occupancy[g] <= '0;
      end else if (add && !remove) begin
        occupancy[g] <= occupancy[g] + 2'd1;
      end else if (remove && !add) begin
        occupancy[g] <= occupancy[g] - 2'd1;
      end
    end

    always_ff @(posedge bank_clk[g/BANK_GROUPS]) begin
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
      always_ff @(posedge bank_clk[g/BANK_GROUPS]) begin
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
