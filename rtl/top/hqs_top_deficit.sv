// Unicast and multicast class deficits of one port
// A charge subtracts the head length of its class, and when both deficits are
// then negative each gains its class quantum. Only the class that holds the
// port is charged, so at most one charge comes in a cycle. Both outcomes are computed
// from the registers, so the late charge only picks one.
module hqs_top_deficit
  import hqs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [LEN_BITS-1:0]  unicast_length,
  input  logic [LEN_BITS-1:0]  multicast_length,
  input  logic [15:0]          unicast_quantum,
  input  logic [15:0]          multicast_quantum,
  input  logic                 unicast_charge,
  input  logic                 multicast_charge,
  output logic                 unicast_wins
);

  localparam int W = CLASS_DEFICIT_BITS;
  localparam logic signed [W-1:0] MINIMUM = {1'b1, {(W-1){1'b0}}};

  logic signed [W-1:0] unicast_deficit;
  logic signed [W-1:0] multicast_deficit;

  assign unicast_wins = unicast_deficit >= multicast_deficit;

  // Charged values, saturating at the negative end
  // The positive end is never reached, because a quantum below 2^16 is only
  // added to a negative deficit.
  logic signed [W:0]   unicast_wide;
  logic signed [W:0]   multicast_wide;
  logic                unicast_floor;
  logic                multicast_floor;
  logic signed [W-1:0] unicast_charged;
  logic signed [W-1:0] multicast_charged;

  assign unicast_wide = {unicast_deficit[W-1], unicast_deficit} - (W+1)'(unicast_length);
  assign multicast_wide = {multicast_deficit[W-1], multicast_deficit} - (W+1)'(multicast_length);
  assign unicast_floor = unicast_wide[W] != unicast_wide[W-1];
  assign multicast_floor = multicast_wide[W] != multicast_wide[W-1];
  assign unicast_charged = unicast_floor ? MINIMUM : unicast_wide[W-1:0];
  assign multicast_charged = multicast_floor ? MINIMUM : multicast_wide[W-1:0];

  // Refilled values
  // A charged value that saturated refills to MINIMUM + quantum, which is the
  // quantum with the sign bit set. Otherwise the charge and the refill form one
  // sum, so no carry chain waits for another.
  logic signed [W-1:0] unicast_refilled;
  logic signed [W-1:0] unicast_charged_refilled;
  logic signed [W-1:0] multicast_refilled;
  logic signed [W-1:0] multicast_charged_refilled;

  assign unicast_refilled = unicast_deficit + W'(unicast_quantum);
  assign multicast_refilled = multicast_deficit + W'(multicast_quantum);
  assign unicast_charged_refilled = unicast_floor ? {1'b1, (W-1)'(unicast_quantum)}
                                                  : unicast_deficit - W'(unicast_length) + W'(unicast_quantum);
  assign multicast_charged_refilled = multicast_floor ? {1'b1, (W-1)'(multicast_quantum)}
                                                      : multicast_deficit - W'(multicast_length) + W'(multicast_quantum);

  // Refill conditions per outcome
  logic refill_unicast_only;
  logic refill_multicast_only;

  assign refill_unicast_only = unicast_charged[W-1] & multicast_deficit[W-1];
  assign refill_multicast_only = unicast_deficit[W-1] & multicast_charged[W-1];

  // Outcomes
  logic signed [W-1:0] unicast_only_u;
  logic signed [W-1:0] unicast_only_m;
  logic signed [W-1:0] multicast_only_u;
  logic signed [W-1:0] multicast_only_m;

  assign unicast_only_u = refill_unicast_only ? unicast_charged_refilled : unicast_charged;
  assign unicast_only_m = refill_unicast_only ? multicast_refilled : multicast_deficit;
  assign multicast_only_u = refill_multicast_only ? unicast_refilled : unicast_deficit;
  assign multicast_only_m = refill_multicast_only ? multicast_charged_refilled : multicast_charged;

  always_ff @(posedge clk) begin
    if (reset) begin
      unicast_deficit <= '0;
      multicast_deficit <= '0;
    end else begin
      if (unicast_charge) begin
        unicast_deficit <= unicast_only_u;
        multicast_deficit <= unicast_only_m;
      end else if (multicast_charge) begin
        unicast_deficit <= multicast_only_u;
        multicast_deficit <= multicast_only_m;
      end
    end
  end

endmodule
