// Register block of the slice.
// An access from the ring node is answered in the next cycle, except a write
// to MEM_CMD, which waits for a slot of the schedule and is answered once its
// SRAM access is done. While the SRAMs are being swept every access ends with
// an error. Configuration words sit behind their own clock gates.
module hqs_slice_regs
  import hqs_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  // ring node
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_done,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,
  // status and counters
  input  logic              sweep_done,
  input  logic              drop,
  // configuration
  output logic [3:0]        onu_tick,
  output logic [14:0]       debt_limit,
  output logic [3:0][9:0]   quantum,
  output logic [3:0][15:0]  port_rate,
  output logic [3:0][15:0]  port_burst,
  output logic [3:0][14:0]  debt_repay,
  output logic [15:0][15:0] profile_incr,
  output logic [15:0][15:0] profile_tol,
  output logic              shaper_change,
  // memory access through a slot
  output logic              mem_request,
  input  logic              mem_grant,
  output logic              mem_write,
  output logic [2:0]        mem_target,
  output logic [7:0]        mem_index,
  output logic [31:0]       mem_data_lo,
  output logic [31:0]       mem_data_hi,
  input  logic              mem_read_valid,
  input  logic [63:0]       mem_read_data,
  input  logic              mem_done
);

  localparam int W_STATUS = 0;
  localparam int W_DROP_COUNT = 1;
  localparam int W_ONU_TICK = 2;
  localparam int W_DEBT_LIMIT = 3;
  localparam int W_QUANTUM = 4;
  localparam int W_PORT_RATE = 8;
  localparam int W_PORT_BURST = 12;
  localparam int W_DEBT_REPAY = 16;
  localparam int W_PROFILE_INCR = 32;
  localparam int W_PROFILE_TOL = 48;
  localparam int W_MEM_ADDR = 64;
  localparam int W_MEM_DATA_LO = 65;
  localparam int W_MEM_DATA_HI = 66;
  localparam int W_MEM_CMD = 67;

  // Address decode
  logic [6:0] word;
  logic       in_map;
  logic       read_only;
  logic       mem_command;
  logic       mem_refused;
  logic       refused;
  logic       write_strobe;
  logic       mem_start;

  assign word = reg_addr[8:2];

  always_comb begin
    in_map = 1'b0;
    if (reg_addr[15:9] == 7'd0 && reg_addr[1:0] == 2'd0) begin
      in_map = (word < 7'd20) || (word >= 7'd32 && word < 7'd68);
    end
  end

  assign read_only = (word == 7'(W_STATUS));
  assign mem_command = (word == 7'(W_MEM_CMD));

  // MEM_ADDR names ONU words with memory 4 and queue words below 128 with 0 to 3
  assign mem_refused = (mem_target > 3'd4) || (mem_target != 3'd4 && mem_index[7]);

  assign refused = !sweep_done || !in_map || (reg_write && read_only) ||
                   (reg_write && mem_command && mem_refused);
  assign write_strobe = reg_req && reg_write && !refused;
  assign mem_start = write_strobe && mem_command;

  // Configuration words
  hqs_slice_cfg_word #(
    .WIDTH(4),
    .RESET_VALUE(4'd4)
  ) u_onu_tick (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(write_strobe && word == 7'(W_ONU_TICK)),
    .write_data(reg_wdata[3:0]),
    .value(onu_tick)
  );

  hqs_slice_cfg_word #(
    .WIDTH(15),
    .RESET_VALUE(15'h7FFF)
  ) u_debt_limit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(write_strobe && word == 7'(W_DEBT_LIMIT)),
    .write_data(reg_wdata[14:0]),
    .value(debt_limit)
  );

  for (genvar c = 0; c < 4; c++) begin : g_quantum
    hqs_slice_cfg_word #(
      .WIDTH(10),
      .RESET_VALUE(10'd256)
    ) u_word (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write(write_strobe && word == 7'(W_QUANTUM + c)),
      .write_data(reg_wdata[9:0]),
      .value(quantum[c])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    hqs_slice_cfg_word #(
      .WIDTH(16),
      .RESET_VALUE(16'hFFFF)
    ) u_rate (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write(write_strobe && word == 7'(W_PORT_RATE + p)),
      .write_data(reg_wdata[15:0]),
      .value(port_rate[p])
    );

    hqs_slice_cfg_word #(
      .WIDTH(16),
      .RESET_VALUE(16'hFFFF)
    ) u_burst (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write(write_strobe && word == 7'(W_PORT_BURST + p)),
      .write_data(reg_wdata[15:0]),
      .value(port_burst[p])
    );

    hqs_slice_cfg_word #(
      .WIDTH(15),
      .RESET_VALUE(15'h7FFF)
    ) u_repay (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write(write_strobe && word == 7'(W_DEBT_REPAY + p)),
      .write_data(reg_wdata[14:0]),
      .value(debt_repay[p])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_profile
    hqs_slice_cfg_word #(
      .WIDTH(16),
      .RESET_VALUE(16'h0000)
    ) u_incr (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write(write_strobe && word == 7'(W_PROFILE_INCR + i)),
      .write_data(reg_wdata[15:0]),
      .value(profile_incr[i])
    );

    hqs_slice_cfg_word #(
      .WIDTH(16),
      .RESET_VALUE(16'hFFFF)
    ) u_tol (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write(write_strobe && word == 7'(W_PROFILE_TOL + i)),
      .write_data(reg_wdata[15:0]),
      .value(profile_tol[i])
    );
  end

  // Shaper time base
  // A new tick or profile changes what the release stamps of blocked ONUs mean, so such a write
  // reopens every ONU. The pulse lasts four cycles, so that a slot that read the old words and
  // blocks its ONU after the write is reopened too.
  logic       shaper_write;
  logic [3:0] change_pulse;

  assign shaper_write = write_strobe && (word == 7'(W_ONU_TICK) ||
    (word >= 7'(W_PROFILE_INCR) && word < 7'(W_PROFILE_TOL + 16)));

  always_ff @(posedge clk) begin
    if (reset) begin
      change_pulse <= '0;
    end else begin
      change_pulse <= {change_pulse[2:0], shaper_write};
    end
  end

  assign shaper_change = |change_pulse;

  // Memory access registers
  logic [10:0] mem_addr;
  logic [15:0] drop_count;

  assign mem_target = mem_addr[10:8];
  assign mem_index = mem_addr[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_addr <= '0;
      mem_data_lo <= '0;
      mem_data_hi <= '0;
      mem_request <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      if (write_strobe && word == 7'(W_MEM_ADDR)) begin
        mem_addr <= reg_wdata[10:0];
      end
      if (mem_read_valid) begin
        mem_data_lo <= mem_read_data[31:0];
        mem_data_hi <= mem_read_data[63:32];
      end else begin
        if (write_strobe && word == 7'(W_MEM_DATA_LO)) begin
          mem_data_lo <= reg_wdata;
        end
        if (write_strobe && word == 7'(W_MEM_DATA_HI)) begin
          mem_data_hi <= reg_wdata;
        end
      end
      if (mem_start) begin
        mem_request <= 1'b1;
        mem_write <= reg_wdata[0];
      end else if (mem_grant) begin
        mem_request <= 1'b0;
      end
    end
  end

  // Drop counter
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= '0;
    end else if (write_strobe && word == 7'(W_DROP_COUNT)) begin
      drop_count <= '0;
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (word >= 7'(W_PROFILE_TOL) && word < 7'(W_PROFILE_TOL + 16)) begin
      read_value[15:0] = profile_tol[word[3:0]];
    end else if (word >= 7'(W_PROFILE_INCR) && word < 7'(W_PROFILE_INCR + 16)) begin
      read_value[15:0] = profile_incr[word[3:0]];
    end else if (word >= 7'(W_DEBT_REPAY) && word < 7'(W_DEBT_REPAY + 4)) begin
      read_value[14:0] = debt_repay[word[1:0]];
    end else if (word >= 7'(W_PORT_BURST) && word < 7'(W_PORT_BURST + 4)) begin
      read_value[15:0] = port_burst[word[1:0]];
    end else if (word >= 7'(W_PORT_RATE) && word < 7'(W_PORT_RATE + 4)) begin
      read_value[15:0] = port_rate[word[1:0]];
    end else if (word >= 7'(W_QUANTUM) && word < 7'(W_QUANTUM + 4)) begin
      read_value[9:0] = quantum[word[1:0]];
    end else begin
      case (word)
        7'(W_STATUS): read_value[0] = sweep_done;
        7'(W_DROP_COUNT): read_value[15:0] = drop_count;
        7'(W_ONU_TICK): read_value[3:0] = onu_tick;
        7'(W_DEBT_LIMIT): read_value[14:0] = debt_limit;
        7'(W_MEM_ADDR): read_value[10:0] = mem_addr;
        7'(W_MEM_DATA_LO): read_value = mem_data_lo;
        7'(W_MEM_DATA_HI): read_value = mem_data_hi;
        default: read_value = '0;
      endcase
    end
  end

  // Answer to the ring node
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= (reg_req && !mem_start) || mem_done;
      reg_error <= reg_req && refused;
      if (reg_req && !reg_write && !refused) begin
        reg_rdata <= read_value;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

endmodule
