// Candidate buffers, unicast/multicast resolution and the decision lanes.
// At a port that has a unicast head candidate and is in the multicast head's effective
// mask, the class with the larger deficit holds the port, unicast on a tie. Unicast issues
// at a port that multicast holds only while two or more entries are free, so the head's
// entry stays, and such an issue is not charged. The multicast head goes out when it holds
// every such port of its mask and each port of the mask has a free framer entry. Each
// slice lane takes one unicast head round-robin among the ports that can issue. Unicast
// issues at a port that it holds are charged, so every port of the mask turns to
// multicast after a bounded run.
module hqs_top_resolve
  import hqs_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,

  // Configuration
  input  logic                                     enable,
  input  logic [PORTS-1:0]                         port_disable,
  input  logic [3:0]                               framer_depth,
  input  logic [15:0]                              stall_limit,
  input  logic [15:0]                              unicast_quantum,
  input  logic [15:0]                              multicast_quantum,
  output logic [PORTS-1:0]                         stall_detect,

  // Framer credits
  input  logic [4*PORTS-1:0]                       credit_ret,

  // Candidates
  input  logic [SLICES-1:0]                        slice_dec_valid,
  input  logic [SLICES-1:0][SLICE_DEC_W-1:0]       slice_dec_data,
  output logic [SLICES-1:0][PORTS_PER_SLICE-1:0]   slice_dec_credit,
  input  logic                                     mcast_dec_valid,
  input  logic [MC_DEC_W-1:0]                      mcast_dec_data,
  output logic                                     mcast_dec_credit,

  // Decision lanes
  output logic [SLICES-1:0]                        unicast_valid,
  output logic [SLICES-1:0][UC_LANE_W-1:0]         unicast_data,
  output logic                                     multicast_valid,
  output logic [MC_LANE_W-1:0]                     multicast_data,

  // Accounting events
  output logic                                     acct_valid,
  output logic [SLICES-1:0][ACCT_W-1:0]            acct_data
);

  localparam int CANDIDATE_W = QUEUE_INDEX_BITS + LEN_BITS;

  // Per-port state
  logic [PORTS-1:0]                       unicast_head_valid;
  logic [PORTS-1:0][QUEUE_INDEX_BITS-1:0] unicast_head_index;
  logic [PORTS-1:0][LEN_BITS-1:0]         unicast_head_length;
  logic [PORTS-1:0]                       has_free;
  logic [PORTS-1:0]                       two_free;
  logic [PORTS-1:0]                       unicast_wins;
  logic [PORTS-1:0]                       unicast_issue;
  logic [PORTS-1:0]                       multicast_issue;
  logic [PORTS-1:0]                       unicast_charge;
  logic [PORTS-1:0]                       multicast_charge;

  // Multicast head
  logic                    multicast_head_valid;
  logic [MC_DEC_W-1:0]     multicast_head;
  logic [PORTS-1:0]        multicast_head_mask;
  logic [GROUP_BITS-1:0]   multicast_head_group;
  logic [LEN_BITS-1:0]     multicast_head_length;
  logic                    multicast_go;

  assign multicast_head_mask = multicast_head[MC_DEC_W-1 -: PORTS];
  assign multicast_head_group = multicast_head[LEN_BITS +: GROUP_BITS];
  assign multicast_head_length = multicast_head[LEN_BITS-1:0];

  hqs_top_buffer #(
    .WIDTH(MC_DEC_W)
  ) u_multicast_candidate (
    .clk(clk),
    .reset(reset),
    .push(mcast_dec_valid),
    .push_data(mcast_dec_data),
    .pop(multicast_go),
    .head_valid(multicast_head_valid),
    .head_data(multicast_head),
    .full_next()
  );

  // Ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int SLICE = p / PORTS_PER_SLICE;
    localparam int LOCAL = p % PORTS_PER_SLICE;

    logic [CANDIDATE_W-1:0] head;

    hqs_top_buffer #(
      .WIDTH(CANDIDATE_W)
    ) u_candidate (
      .clk(clk),
      .reset(reset),
      .push(slice_dec_valid[SLICE] && (slice_dec_data[SLICE][SLICE_DEC_W-1 -: 2] == 2'(LOCAL))),
      .push_data(slice_dec_data[SLICE][CANDIDATE_W-1:0]),
      .pop(unicast_issue[p]),
      .head_valid(unicast_head_valid[p]),
      .head_data(head),
      .full_next()
    );

    assign unicast_head_index[p] = head[LEN_BITS +: QUEUE_INDEX_BITS];
    assign unicast_head_length[p] = head[LEN_BITS-1:0];

    hqs_top_port_credit u_credit (
      .clk(clk),
      .reset(reset),
      .framer_depth(framer_depth),
      .disabled(port_disable[p]),
      .stall_limit(stall_limit),
      .credit_return(credit_ret[4*p +: 4]),
      .unicast_issue(unicast_issue[p]),
      .multicast_issue(multicast_issue[p]),
      .has_free(has_free[p]),
      .two_free(two_free[p]),
      .stall_detect(stall_detect[p])
    );

    hqs_top_deficit u_deficit (
      .clk(clk),
      .reset(reset),
      .unicast_length(unicast_head_length[p]),
      .multicast_length(multicast_head_length),
      .unicast_quantum(unicast_quantum),
      .multicast_quantum(multicast_quantum),
      .unicast_charge(unicast_charge[p]),
      .multicast_charge(multicast_charge[p]),
      .unicast_wins(unicast_wins[p])
    );
  end

  // Per-port terms
  // A port is contested when both classes want it, and its deficits give it to
  // one class. Unicast at a port that multicast holds leaves the last free
  // entry to the multicast head.
  logic [PORTS-1:0] effective;
  logic [PORTS-1:0] contested;
  logic [PORTS-1:0] multicast_holds;
  logic [PORTS-1:0] multicast_port_ok;
  logic [PORTS-1:0] unicast_ready;
  logic [1:0]       spacing;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      effective[p] = multicast_head_valid & multicast_head_mask[p] & ~port_disable[p];
      contested[p] = unicast_head_valid[p] & effective[p];
      multicast_holds[p] = contested[p] & ~unicast_wins[p];
      multicast_port_ok[p] = ~effective[p] | (has_free[p] & ~(contested[p] & unicast_wins[p]));
      unicast_ready[p] = enable & unicast_head_valid[p] & ~port_disable[p] & (multicast_holds[p] ? two_free[p] : has_free[p]);
    end
  end

  // Multicast decision
  // A decision is followed by at least three idle cycles, so the accounting
  // events also reach each slice at least four cycles apart, as its debt
  // schedule of one access every four cycles needs.
  assign multicast_go = enable & multicast_head_valid & (spacing == 2'd0) & (&multicast_port_ok);

  // Lane picks
  // A unicast pick at a port of the multicast mask leaves an entry for the
  // multicast decision, so the picks do not wait for it.
  function automatic logic [PORTS_PER_SLICE-1:0] round_robin(
    input logic [PORTS_PER_SLICE-1:0] request,
    input logic [1:0]                 last
  );
    logic [1:0] port;
    logic       found;
    round_robin = '0;
    found = 1'b0;
    for (int step = 1; step <= PORTS_PER_SLICE; step++) begin
      port = last + 2'(step);
      if (request[port] && !found) begin
        round_robin[port] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  logic [SLICES-1:0][1:0]                 last_port;
  logic [SLICES-1:0][PORTS_PER_SLICE-1:0] grant;
  logic [SLICES-1:0]                      lane_go;
  logic [SLICES-1:0][1:0]                 grant_port;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      grant[s] = round_robin(unicast_ready[4*s +: 4], last_port[s]);
      lane_go[s] = |grant[s];
      grant_port[s] = {grant[s][3] | grant[s][2], grant[s][3] | grant[s][1]};
    end
  end

  // Issues and charges
  // Only the class that holds a contested port is charged there, so one charge
  // at most comes in a cycle.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      unicast_issue[p] = grant[p / PORTS_PER_SLICE][p % PORTS_PER_SLICE];
      multicast_issue[p] = multicast_go & effective[p];
      unicast_charge[p] = unicast_issue[p] & contested[p] & unicast_wins[p];
      multicast_charge[p] = multicast_go & contested[p];
    end
  end

  // Unicast lane words
  logic [SLICES-1:0][QUEUE_INDEX_BITS-1:0] lane_index;
  logic [SLICES-1:0][LEN_BITS-1:0]         lane_length;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lane_index[s] = '0;
      lane_length[s] = '0;
      for (int l = 0; l < PORTS_PER_SLICE; l++) begin
        if (grant[s][l]) begin
          lane_index[s] = lane_index[s] | unicast_head_index[4*s + l];
          lane_length[s] = lane_length[s] | unicast_head_length[4*s + l];
        end
      end
    end
  end

  // Lane registers
  logic [SLICES-1:0][6:0] unicast_seq;
  logic [1:0]             multicast_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      unicast_valid <= '0;
      unicast_seq <= '0;
      last_port <= '0;
      multicast_valid <= 1'b0;
      multicast_seq <= '0;
      spacing <= '0;
    end else begin
      unicast_valid <= lane_go;
      for (int s = 0; s < SLICES; s++) begin
        if (lane_go[s]) begin
          unicast_seq[s] <= unicast_seq[s] + 7'd1;
          last_port[s] <= grant_port[s];
        end
      end
      multicast_valid <= multicast_go;
      if (multicast_go) begin
        multicast_seq <= multicast_seq + 2'd1;
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  // Decision words {seq, port, index, length} and {seq, mask, group, length}
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      unicast_data[s] <= {unicast_seq[s] & {7{lane_go[s]}}, 2'(s) & {2{lane_go[s]}}, grant_port[s], lane_index[s], lane_length[s]};
    end
    if (reset) begin
      multicast_data <= '0;
    end else if (multicast_go) begin
      multicast_data <= {multicast_seq, effective, multicast_head_group, multicast_head_length};
    end
  end

  // Candidate credits back to the partitions
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_dec_credit <= '0;
      mcast_dec_credit <= 1'b0;
    end else begin
      slice_dec_credit <= grant;
      mcast_dec_credit <= multicast_go;
    end
  end

  // Accounting events {group, local mask, length}
  logic [PORTS-1:0]      acct_mask;
  logic [GROUP_BITS-1:0] acct_group;
  logic [LEN_BITS-1:0]   acct_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      acct_valid <= 1'b0;
    end else begin
      acct_valid <= multicast_valid;
    end
    if (multicast_valid) begin
      acct_mask <= multicast_data[MC_LANE_W-3 -: PORTS];
      acct_group <= multicast_data[LEN_BITS +: GROUP_BITS];
      acct_length <= multicast_data[LEN_BITS-1:0];
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      acct_data[s] = {acct_group, acct_mask[4*s +: 4], acct_length};
    end
  end

endmodule
