// Single-port SRAM, 256 x 64
module hqs_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  import hqs_pkg::*;

  logic gated_clk;

  // Clocked only in the cycles that access it
  hqs_sram_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .gated_clk(gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk(gated_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
