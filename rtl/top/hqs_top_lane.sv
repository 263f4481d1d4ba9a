// One enqueue lane: event check, two-entry input buffer and registered ready
module hqs_top_lane
  import hqs_pkg::*;
#(
  parameter logic LANE = 1'b0
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        enable,
  input  logic                        enq_valid,
  output logic                        enq_ready,
  input  logic [31:0]                 enq_data,
  output logic                        head_valid,
  output logic                        head_multicast,
  output logic [EV_ID_HI-EV_ID_LO:0]  head_id,
  output logic [LEN_BITS-1:0]         head_length,
  input  logic                        head_pop,
  output logic                        drop
);

  localparam int ID_W = EV_ID_HI - EV_ID_LO + 1;
  localparam int ENTRY_W = 2 + ID_W + LEN_BITS;

  // Event check
  // Every event that is taken enters the buffer with its check result, and a
  // malformed one is dropped at the head. The check then feeds one entry bit
  // only, and the buffer push stays a single gate after the pins.
  logic reserved_set;
  logic length_zero;
  logic group_high_set;
  logic wrong_lane;
  logic malformed;
  logic push;

  assign reserved_set = |enq_data[EV_RSVD_HI:EV_RSVD_LO];
  assign length_zero = ~|enq_data[LEN_BITS-1:0];
  assign group_high_set = enq_data[EV_MC] & (|enq_data[EV_ID_HI:EV_ID_LO+GROUP_BITS]);
  assign wrong_lane = enq_data[EV_ID_LO] != LANE;
  assign malformed = reserved_set | length_zero | group_high_set | wrong_lane;
  assign push = enq_valid & enq_ready;

  // Input buffer
  logic               entry_valid;
  logic [ENTRY_W-1:0] head_entry;
  logic               head_malformed;
  logic               discard;
  logic               full_next;

  hqs_top_buffer #(
    .WIDTH(ENTRY_W)
  ) u_buffer (
    .clk(clk),
    .reset(reset),
    .push(push),
    .push_data({malformed, enq_data[EV_MC], enq_data[EV_ID_HI:EV_ID_LO], enq_data[LEN_BITS-1:0]}),
    .pop(head_pop | discard),
    .head_valid(entry_valid),
    .head_data(head_entry),
    .full_next(full_next)
  );

  assign head_malformed = head_entry[ENTRY_W-1];
  assign discard = entry_valid & head_malformed;
  assign head_valid = entry_valid & ~head_malformed;
  assign head_multicast = head_entry[ENTRY_W-2];
  assign head_id = head_entry[LEN_BITS +: ID_W];
  assign head_length = head_entry[LEN_BITS-1:0];

  // Ready and drop
  // The synchronized reset is 1 in the cycle before the edge at which the
  // buffer takes its reset value, so the pin is gated with it and no event is
  // taken at that edge.
  logic ready_q;

  assign enq_ready = ready_q & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      drop <= 1'b0;
    end else begin
      ready_q <= enable & ~full_next;
      drop <= discard;
    end
  end

endmodule
