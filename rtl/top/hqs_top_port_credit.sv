// Outstanding framer entries and stall detection of one port
module hqs_top_port_credit (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  framer_depth,
  input  logic        disabled,
  input  logic [15:0] stall_limit,
  input  logic [3:0]  credit_return,
  input  logic        unicast_issue,
  input  logic        multicast_issue,
  output logic        has_free,
  output logic        two_free,
  output logic        stall_detect
);

  logic [3:0] outstanding;

  // Free entries
  logic [4:0] free_entries;

  assign free_entries = {1'b0, framer_depth} - {1'b0, outstanding};
  assign has_free = ~free_entries[4] & (|free_entries[3:0]);
  assign two_free = ~free_entries[4] & (|free_entries[3:1]);

  // Count update
  // The returned credits come from the pins late in the cycle, so they only
  // pass the subtraction, and the issue count selects among precomputed sums.
  logic [4:0] after_return_wide;
  logic [3:0] after_return;
  logic [3:0] after_one;
  logic [3:0] after_two;
  logic [3:0] outstanding_next;

  assign after_return_wide = {1'b0, outstanding} - {1'b0, credit_return};
  assign after_return = after_return_wide[4] ? 4'd0 : after_return_wide[3:0];
  assign after_one = after_return + 4'd1;
  assign after_two = after_return + 4'd2;

  always_comb begin
    case ({unicast_issue, multicast_issue})
      2'b00: outstanding_next = after_return;
      2'b11: outstanding_next = after_two;
      default: outstanding_next = after_one;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || disabled) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Stall counter
  logic [15:0] stall_count;
  logic        stall_reached;

  assign stall_reached = stall_count >= stall_limit;
  assign stall_detect = (outstanding != 4'd0) & stall_reached;

  always_ff @(posedge clk) begin
    if (reset || outstanding == 4'd0 || credit_return != 4'd0) begin
      stall_count <= 16'd0;
    end else if (!stall_reached) begin
      stall_count <= stall_count + 16'd1;
    end
  end

endmodule
