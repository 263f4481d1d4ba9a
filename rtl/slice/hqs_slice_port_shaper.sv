// Token buckets of the four local ports, signed and in 1/256 byte.
// Each cycle adds PORT_RATE up to 256 x PORT_BURST, and a decision of the port
// or a multicast accounting event that names it takes 256 x L. An accounting
// charge waits a cycle when the port's own decision takes that cycle, so one
// charge at most is applied per cycle.
module hqs_slice_port_shaper
  import hqs_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0][15:0] port_rate,
  input  logic [3:0][15:0] port_burst,
  input  logic             send,
  input  logic [1:0]       send_port,
  input  logic [13:0]      send_length,
  input  logic             charge_valid,
  input  logic [3:0]       charge_mask,
  input  logic [13:0]      charge_length,
  output logic [3:0]       shaper_ok
);

  localparam logic [25:0] FLOOR = 26'h2000000;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [25:0] tokens;
    logic [26:0] threshold;
    logic        pending_valid;
    logic [13:0] pending_length;
    logic        decision;
    logic [13:0] charge;
    logic [26:0] charge_fine;
    logic [26:0] cap;
    logic [26:0] gained;
    logic [26:0] capped;
    logic        full;
    logic [26:0] next_tokens;

    assign decision = send && send_port == 2'(p);
    assign charge = decision ? send_length : (pending_valid ? pending_length : 14'd0);
    assign charge_fine = {5'd0, charge, 8'd0};
    assign cap = {3'd0, port_burst[p], 8'd0};

    // Gain up to the cap, then the charge
    assign gained = {tokens[25], tokens} + {11'd0, port_rate[p]} - charge_fine;
    assign capped = cap - charge_fine;
    assign full = $signed({tokens[25], tokens}) >= $signed(threshold);
    assign next_tokens = full ? capped : gained;

    always_ff @(posedge clk) begin
      if (reset) begin
        tokens <= '0;
        pending_valid <= 1'b0;
      end else begin
        // saturate at -2^25
        if (next_tokens[26] && !next_tokens[25]) begin
          tokens <= FLOOR;
        end else begin
          tokens <= next_tokens[25:0];
        end
        if (charge_valid && charge_mask[p]) begin
          pending_valid <= 1'b1;
        end else if (!decision) begin
          pending_valid <= 1'b0;
        end
      end
      if (charge_valid && charge_mask[p]) begin
        pending_length <= charge_length;
      end
      threshold <= cap - {11'd0, port_rate[p]};
    end

    assign shaper_ok[p] = !tokens[25];
  end

endmodule
