// Clock gate of an SRAM port, sized for the macro's 25 fF clock pin
module hqs_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  import hqs_pkg::*;

  // The gate stays shut in the shift mode as well, since no scan chain passes
  // through the memory.
  ICGx5_ASAP7_75t_R u_cell (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(1'b0),
    .CLK(clk)
  );

endmodule
