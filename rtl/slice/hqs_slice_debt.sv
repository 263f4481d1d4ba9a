// Multicast debt of the local ports, one word per group in a single-port SRAM
// that runs a fixed frame of accounting read, accounting write, walk read and
// walk write. Accounting adds the length to each member's debt, charges its port
// shaper and holds the group when a debt passes DEBT_LIMIT. The walk repays
// DEBT_REPAY on one group a frame and releases it once every debt is back at or
// below the limit. Debts count 4-byte units, so that the largest limit and the
// frames decided before its hold takes effect fit in 15 bits.
module hqs_slice_debt
  import hqs_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              sweep_active,
  input  logic              sweep_done,
  input  logic [7:0]        sweep_addr,
  input  logic [14:0]       debt_limit,
  input  logic [3:0][14:0]  debt_repay,
  // partition ports
  input  logic              acct_valid,
  input  logic [ACCT_W-1:0] acct_data,
  output logic              hold_valid,
  output logic [HOLD_W-1:0] hold_data,
  // port shaper charge
  output logic              charge_valid,
  output logic [3:0]        charge_mask,
  output logic [13:0]       charge_length
);

  // Input register
  logic              in_valid;
  logic [ACCT_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= acct_valid;
    end
    in_data <= acct_data;
  end

  // Frame phase
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else if (sweep_done) begin
      phase <= phase + 2'd1;
    end
  end

  // Accounting FIFO
  // Events arriving during the sweep are not kept, because the debt words are
  // being cleared.
  logic [ACCT_W-1:0] fifo [2];
  logic [1:0]        count;
  logic              push;
  logic              pop;

  assign push = in_valid && sweep_done;
  assign pop = sweep_done && phase == 2'd0 && count != 2'd0;

  logic [1:0] kept;
  logic       fits;

  assign kept = count - 2'(pop);
  assign fits = push && kept != 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= kept + 2'(fits);
    end
    if (pop) begin
      fifo[0] <= fifo[1];
    end
    if (fits && kept == 2'd0) begin
      fifo[0] <= in_data;
    end
    if (fits && kept == 2'd1) begin
      fifo[1] <= in_data;
    end
  end

  // Event being accounted
  logic [7:0]       event_group;
  logic [3:0]       event_mask;
  logic [13:0]      event_length;
  logic             account;
  logic [3:0][15:0] hold_threshold;
  logic [3:0][15:0] release_threshold;
  logic             limit_saturated;

  assign event_group = fifo[0][25:18];
  assign event_mask = fifo[0][17:14];
  assign event_length = fifo[0][13:0];

  // Debt units
  // A charge is rounded up to whole units and a repayment down, so the debt
  // never falls below the bytes decided. A whole unit above the limit in bytes
  // is the same as a unit above the limit's whole units.
  logic [12:0]      limit_units;
  logic [12:0]      event_units;
  logic [12:0]      charge_units;
  logic [3:0][12:0] repay_units;

  assign limit_units = debt_limit[14:2];
  assign event_units = 13'((15'(event_length) + 15'd3) >> 2);
  assign charge_units = 13'((15'(charge_length) + 15'd3) >> 2);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      repay_units[p] = debt_repay[p][14:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      account <= 1'b0;
      charge_valid <= 1'b0;
    end else begin
      account <= pop;
      charge_valid <= pop;
    end
    charge_mask <= event_mask;
    charge_length <= event_length;
    // debt + add > limit exactly when debt > limit - add
    for (int p = 0; p < 4; p++) begin
      hold_threshold[p] <= {3'd0, limit_units} - (event_mask[p] ? {3'd0, event_units} : 16'd0);
      release_threshold[p] <= {3'd0, limit_units} + {3'd0, repay_units[p]};
    end
    limit_saturated <= debt_limit == 15'h7FFF;
  end

  logic [7:0] account_group;

  always_ff @(posedge clk) begin
    if (pop) begin
      account_group <= event_group;
    end
  end

  // Walk pointer
  logic [7:0] walk_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_group <= '0;
    end else if (sweep_done && phase == 2'd3) begin
      walk_group <= walk_group + 8'd1;
    end
  end

  // Debt arithmetic on the read data
  logic [63:0]      read_data;
  logic [3:0][14:0] debt;
  logic             held;
  logic [3:0][14:0] charged;
  logic [3:0]       over;
  logic             hold;
  logic [3:0][14:0] repaid;
  logic [3:0]       settled;
  logic             release_group;

  assign held = read_data[DW_HELD];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [15:0] total;
      logic [15:0] remaining;
      debt[p] = read_data[DEBT_BITS*p +: DEBT_BITS];

      total = {1'b0, debt[p]} + (charge_mask[p] ? {3'd0, charge_units} : 16'd0);
      charged[p] = total[15] ? 15'h7FFF : total[14:0];
      over[p] = !limit_saturated && ({1'b0, debt[p]} > hold_threshold[p] || hold_threshold[p][15]);

      remaining = {1'b0, debt[p]} - {3'd0, repay_units[p]};
      repaid[p] = remaining[15] ? 15'd0 : remaining[14:0];
      settled[p] = {1'b0, debt[p]} <= release_threshold[p];
    end
  end

  assign hold = account && !held && (over != 4'd0);
  assign release_group = held && (settled == 4'hF);

  // SRAM port
  logic        enable;
  logic        write;
  logic [7:0]  addr;
  logic [63:0] write_data;

  always_comb begin
    enable = 1'b0;
    write = 1'b0;
    addr = walk_group;
    write_data = '0;
    if (sweep_active) begin
      enable = 1'b1;
      write = 1'b1;
      addr = sweep_addr;
    end else if (sweep_done) begin
      case (phase)
        2'd0: begin
          enable = pop;
          addr = event_group;
        end
        2'd1: begin
          enable = account;
          write = 1'b1;
          addr = account_group;
          write_data = {3'd0, held || hold, charged[3], charged[2], charged[1], charged[0]};
        end
        2'd2: begin
          enable = 1'b1;
        end
        default: begin
          enable = 1'b1;
          write = 1'b1;
          write_data = {3'd0, held && !release_group, repaid[3], repaid[2], repaid[1], repaid[0]};
        end
      endcase
    end
  end

  hqs_sram_256x64 u_sram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .write_data(write_data),
    .read_data(read_data)
  );

  // Hold and release messages
  // They come from phases 1 and 3 only, so they never meet and the output
  // register is all the queue they need.
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_data <= '0;
    end else if (sweep_done && phase == 2'd1 && hold) begin
      hold_valid <= 1'b1;
      hold_data <= {1'b1, account_group};
    end else if (sweep_done && phase == 2'd3 && release_group) begin
      hold_valid <= 1'b1;
      hold_data <= {1'b0, walk_group};
    end else begin
      hold_valid <= 1'b0;
    end
  end

endmodule
