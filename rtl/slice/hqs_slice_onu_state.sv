// Blocked bits, release stamps and TAT ages of the 256 ONUs of the slice.
// A decision that leaves an ONU out of conformance blocks it with a stamp in
// coarse time. A calendar scan checks 16 ONUs a cycle and opens each one whose
// stamp has been reached, that is (coarse_now - stamp) mod 64 < 32. The age
// counts the quarters of the fine-time wrap since the ONU's TAT was written.
// From two quarters on the TAT is behind whatever its value, which leaves a
// quarter of slack for the cycles between the time sample and the age clear.
// The ONUs are clocked in banks of eight, each through a clock gate that opens
// in the cycles that can change one of its ONUs.
module hqs_slice_onu_state
  import hqs_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [5:0]   coarse_now,
  input  logic         quarter,
  // block at the decision, stamp one cycle later
  input  logic         block_set_valid,
  input  logic [7:0]   block_set_onu,
  input  logic         stamp_valid,
  input  logic [7:0]   stamp_onu,
  input  logic [5:0]   stamp_value,
  // TAT written by a decision
  input  logic         refresh_valid,
  input  logic [7:0]   refresh_onu,
  // ONU word written through MEM_CMD
  input  logic         open_valid,
  input  logic [7:0]   open_onu,
  // a new tick or profile reopens every ONU
  input  logic         reopen_all,
  // lookups
  input  logic [7:0]   age_onu,
  output logic         age_expired,
  input  logic [7:0]   blocked_onu,
  output logic         blocked_lookup,
  output logic [255:0] blocked
);

  logic [255:0][5:0] stamp;
  logic [255:0][1:0] age;

  // Calendar scan, stage A
  logic [3:0]       scan_group;
  logic [3:0]       check_group;
  logic [15:0]      check_blocked;
  logic [15:0][5:0] check_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_group <= '0;
      check_blocked <= '0;
    end else begin
      scan_group <= scan_group + 4'd1;
      check_blocked <= blocked[16*scan_group +: 16];
    end
    check_group <= scan_group;
    check_stamp <= stamp[16*scan_group +: 16];
  end

  // Calendar scan, stage B
  // A block set in one of the last two cycles may still be paired with the
  // previous stamp in stage A, so it is kept from opening here.
  logic       recent_valid [2];
  logic [7:0] recent_onu [2];
  logic [15:0] release_hit;
  logic [255:0] release_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
    end else begin
      recent_valid[0] <= block_set_valid;
      recent_valid[1] <= recent_valid[0];
    end
    recent_onu[0] <= block_set_onu;
    recent_onu[1] <= recent_onu[0];
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [5:0] elapsed;
      logic       recent;
      elapsed = coarse_now - check_stamp[i];
      recent = (recent_valid[0] && recent_onu[0] == {check_group, 4'(i)}) ||
               (recent_valid[1] && recent_onu[1] == {check_group, 4'(i)});
      release_hit[i] = check_blocked[i] && !elapsed[5] && !recent;
    end
  end

  assign release_select = 256'(release_hit) << {check_group, 4'd0};

  // Per-ONU state
  logic [255:0] set_select;
  logic [255:0] stamp_select;
  logic [255:0] refresh_select;
  logic [255:0] open_select;

  assign set_select = block_set_valid ? (256'(1) << block_set_onu) : '0;
  assign stamp_select = stamp_valid ? (256'(1) << stamp_onu) : '0;
  assign refresh_select = refresh_valid ? (256'(1) << refresh_onu) : '0;
  assign open_select = open_valid ? (256'(1) << open_onu) : '0;

  // Bank clocks, for the banks that hold used ONUs
  localparam int BANK_ONUS = 8;

  logic [255/BANK_ONUS:0] bank_clk;

  for (genvar b = 0; b < 256 / BANK_ONUS; b++) begin : g_bank
    if ((b * BANK_ONUS) % 64 < QUEUES_PER_PORT / 2) begin : g_used
      logic enable;

      assign enable = reset || quarter || reopen_all ||
                      (block_set_valid && block_set_onu[7:3] == 5'(b)) ||
                      (stamp_valid && stamp_onu[7:3] == 5'(b)) ||
                      (refresh_valid && refresh_onu[7:3] == 5'(b)) ||
                      (open_valid && open_onu[7:3] == 5'(b)) ||
                      (check_group == 4'(b / 2) && |release_hit[BANK_ONUS*(b%2) +: BANK_ONUS]);

      hqs_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(bank_clk[b])
      );
    end else begin : g_unused
      assign bank_clk[b] = 1'b0;
    end
  end

  // ONUs whose queues are all at or above QUEUES_PER_PORT are never used
  for (genvar o = 0; o < 256; o++) begin : g_onu
    if (o % 64 < QUEUES_PER_PORT / 2) begin : g_used
      logic       closed;
      logic [1:0] quarters;
      logic [5:0] release_stamp;

      always_ff @(posedge bank_clk[o/BANK_ONUS]) begin
        if (reset) begin
          closed <= 1'b0;
          quarters <= 2'd3;
        end else begin
          if (set_select[o]) begin
            closed <= 1'b1;
          end else if (release_select[o] || open_select[o] || reopen_all) begin
            closed <= 1'b0;
          end
          if (refresh_select[o] || open_select[o]) begin
            quarters <= 2'd0;
          end else if (quarter && quarters != 2'd3) begin
            quarters <= quarters + 2'd1;
          end
        end
        if (stamp_select[o]) begin
          release_stamp <= stamp_value;
        end
      end

      assign blocked[o] = closed;
      assign age[o] = quarters;
      assign stamp[o] = release_stamp;
    end else begin : g_unused
      assign blocked[o] = 1'b0;
      assign age[o] = 2'd3;
      assign stamp[o] = 6'd0;
    end
  end

  // Lookups
  assign age_expired = age[age_onu][1];
  assign blocked_lookup = blocked[blocked_onu];

endmodule
