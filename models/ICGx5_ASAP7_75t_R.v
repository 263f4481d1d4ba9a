// Simulation model of the kit cell ICGx5_ASAP7_75t_R, for our own testbenches
// It differs from ICGx1_ASAP7_75t_R only in drive strength.
module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
