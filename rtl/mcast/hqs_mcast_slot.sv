// Four-cycle slot of the multicast partition. Each slot holds one decision (or one
// MEM_CMD access) and the batch of up to two enqueues that the enqueue stage gathered
// in the slot before. The group SRAM keeps deficit, quantum class and member mask, and
// the length SRAM keeps the two window fields of each group, whose head the pointer in
// the group state names, so a decision pops a frame without writing lengths. A command
// sits in the port registers during its phase and acts at the edge that ends it, so
// read data is seen in the next phase.
//
//   phase | group SRAM     | length SRAM                 | command formed from
//   ------+----------------+-----------------------------+-----------------------------
//     0   | decision read  | decision read               | group picked in phase 3
//     1   |                | second entry read           | batch taken at end of phase 0
//     2   |                | first entry write           | first entry
//     3   | decision write | second entry write          | deficit and word of phase 2
//
// The batch leaves the enqueue stage at the end of phase 0, with the decision, so its
// entries and the event taken at that same edge are older than the decision and not
// yet written. We merge their lengths into the decision read by field. An event taken
// at that edge into the first entry found its group empty, so it is never the decided
// group and is left out. The second entry reads only when its group already holds a
// frame, and when that frame is the first entry's it starts from the first entry's
// word, which is written after the read.
module hqs_mcast_slot
  import hqs_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // sweep
  input  logic                    sweep_write,
  input  logic [GROUP_BITS-1:0]   sweep_addr,
  input  logic                    sweep_done,

  // batch of the enqueue stage
  input  logic                    first_valid,
  input  logic [GROUP_BITS-1:0]   first_group,
  input  logic [LEN_BITS-1:0]     first_length,
  input  logic                    first_field,
  input  logic                    second_valid,
  input  logic [GROUP_BITS-1:0]   second_group,
  input  logic [LEN_BITS-1:0]     second_length,
  input  logic                    second_field,
  input  logic                    second_read,
  output logic                    batch_release,

  // group state
  output logic                    decide_try,
  output logic [GROUP_BITS-1:0]   slot_group,
  input  logic                    slot_held,
  input  logic [1:0]              slot_occupancy,
  input  logic                    slot_pointer,
  output logic [GROUP_BITS-1:0]   last_group,
  input  logic                    last_held,

  // find
  input  logic                    found,
  input  logic [GROUP_BITS-1:0]   found_group,

  // configuration
  input  logic [3:0][9:0]         quantum,
  input  logic                    mem_pending,
  input  logic                    mem_write,
  input  logic                    mem_member,
  input  logic [GROUP_BITS-1:0]   mem_group,
  input  logic [31:0]             mem_wdata,
  output logic                    mem_done,
  output logic [63:0]             mem_rdata,

  // candidate
  input  logic                    credit_return,
  output logic                    dec_load,
  output logic [MC_DEC_W-1:0]     dec_word
);

  // Group SRAM word: deficit and class where the group word shows them, mask above.
  localparam int MASK_LO = GW_CLASS_HI + 1;
  localparam int MASK_HI = MASK_LO + PORTS - 1;
  localparam int STORED_BITS = MASK_HI + 1;

  // slot phase
  logic [1:0] phase;
  logic       phase0;
  logic       phase1;
  logic       phase2;
  logic       phase3;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign phase0 = phase == 2'd0;
  assign phase1 = phase == 2'd1;
  assign phase2 = phase == 2'd2;
  assign phase3 = phase == 2'd3;

  // SRAM port registers
  logic                     group_enable;
  logic                     group_write;
  logic [GROUP_BITS-1:0]    group_addr;
  logic [STORED_BITS-1:0]   group_wdata;
  logic [63:0]              group_rdata;
  logic                     length_enable;
  logic                     length_write;
  logic [GROUP_BITS-1:0]    length_addr;
  logic [1:0][LEN_BITS-1:0] length_wdata;
  logic [31:0]              length_rdata;
  logic [1:0][LEN_BITS-1:0] length_read;

  hqs_sram_256x64 u_group_sram (
    .clk        (clk),
    .enable     (group_enable),
    .write      (group_write),
    .addr       (group_addr),
    .write_data ({{(64-STORED_BITS){1'b0}}, group_wdata}),
    .read_data  (group_rdata)
  );

  hqs_sram_256x32 u_length_sram (
    .clk        (clk),
    .enable     (length_enable),
    .write      (length_write),
    .addr       (length_addr),
    .write_data ({{(32-2*LEN_BITS){1'b0}}, length_wdata}),
    .read_data  (length_rdata)
  );

  assign length_read = length_rdata[2*LEN_BITS-1:0];

  // pick in phase 3
  logic                  credits_left;
  logic [1:0]            credits;
  logic                  stay;
  logic                  stay_now;
  logic                  pick_mem;
  logic                  pick_decision;
  logic [GROUP_BITS-1:0] pick_group;
  logic                  slot_decision;
  logic                  slot_mem;

  // A credit returned in phase 3 is counted by phase 0.
  assign credits_left = credits != 2'd0 || credit_return;
  assign stay_now = stay && !last_held;
  assign pick_mem = sweep_done && mem_pending && !slot_mem;
  assign pick_decision = sweep_done && !pick_mem && credits_left && (stay_now || found);

  always_comb begin
    if (pick_mem) begin
      pick_group = mem_group;
    end else if (stay_now) begin
      pick_group = last_group;
    end else begin
      pick_group = found_group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_decision <= 1'b0;
      slot_mem <= 1'b0;
    end else if (phase3) begin
      slot_decision <= pick_decision;
      slot_mem <= pick_mem;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_group <= '0;
    end else if (phase3 && (pick_decision || pick_mem)) begin
      slot_group <= pick_group;
    end
  end

  // decision in phase 0
  logic decide;
  logic decided;
  logic head_field;

  // A hold that arrived since the pick cancels the decision and the slot stays empty.
  assign decide_try = phase0 && slot_decision;
  assign decide = decide_try && !slot_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided <= 1'b0;
    end else if (phase0) begin
      decided <= decide;
    end
  end

  // The pointer flips with the decision, so we keep the one that the read belongs to.
  always_ff @(posedge clk) begin
    if (phase0) begin
      head_field <= slot_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_group <= '0;
    end else if (decide) begin
      last_group <= slot_group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'd2;
    end else if (credit_return && !decide) begin
      credits <= credits + 2'd1;
    end else if (decide && !credit_return) begin
      credits <= credits - 2'd1;
    end
  end

  // batch in its slot
  logic                  batch_first_valid;
  logic [GROUP_BITS-1:0] batch_first_group;
  logic [LEN_BITS-1:0]   batch_first_length;
  logic                  batch_first_field;
  logic                  batch_second_valid;
  logic [GROUP_BITS-1:0] batch_second_group;
  logic [LEN_BITS-1:0]   batch_second_length;
  logic                  batch_second_field;
  logic                  batch_second_read;
  logic                  batch_same_group;

  assign batch_release = phase0;

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_first_valid <= 1'b0;
      batch_second_valid <= 1'b0;
    end else if (phase0) begin
      batch_first_valid <= first_valid;
      batch_second_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase0) begin
      batch_first_group <= first_group;
      batch_first_length <= first_length;
      batch_first_field <= first_field;
      batch_second_group <= second_group;
      batch_second_length <= second_length;
      batch_second_field <= second_field;
      batch_second_read <= second_read;
      batch_same_group <= first_valid && first_group == second_group;
    end
  end

  // older enqueues into the decision read
  logic [1:0][LEN_BITS-1:0] merged_length;
  logic [1:0]               quantum_class;
  logic [3:0][9:0]          quantum_floor;

  always_comb begin
    merged_length = length_read;
    if (batch_first_valid && batch_first_group == slot_group) begin
      merged_length[batch_first_field] = batch_first_length;
    end
    if (batch_second_valid && batch_second_group == slot_group) begin
      merged_length[batch_second_field] = batch_second_length;
    end
    if (second_valid && second_group == slot_group) begin
      merged_length[second_field] = second_length;
    end
  end

  // Quanta below 256 units act as 256, so a visit always covers a maximum frame.
  for (genvar c = 0; c < 4; c++) begin : g_quantum
    assign quantum_floor[c] = quantum[c][9:8] == 2'b00 ? 10'd256 : quantum[c];
  end

  assign quantum_class = group_rdata[GW_CLASS_HI:GW_CLASS_LO];

  logic [DEFICIT_BITS-1:0] read_deficit;
  logic [1:0]              read_class;
  logic [PORTS-1:0]        read_mask;
  logic [LEN_BITS-1:0]     read_head;
  logic [LEN_BITS-1:0]     read_next;
  logic [9:0]              read_quantum;
  logic                    read_two;

  // The occupancy after this decision is one less than at the read.
  always_ff @(posedge clk) begin
    if (phase1) begin
      read_deficit <= group_rdata[GW_DEFICIT_HI:GW_DEFICIT_LO];
      read_class <= quantum_class;
      read_mask <= group_rdata[MASK_HI:MASK_LO];
      read_head <= merged_length[head_field];
      read_next <= merged_length[!head_field];
      read_quantum <= quantum_floor[quantum_class];
      read_two <= slot_occupancy != 2'd0;
    end
  end

  assign dec_load = phase1 && decided;
  assign dec_word = {group_rdata[MASK_HI:MASK_LO], slot_group, merged_length[head_field]};

  // deficit round robin in phase 2
  logic [DEFICIT_BITS-1:0] deficit_out;
  logic                    stay_out;
  logic [STORED_BITS-1:0]  update_word;
  logic                    update_write;

  hqs_mcast_drr u_drr (
    .deficit     (read_deficit),
    .head_length (read_head),
    .next_length (read_next),
    .quantum     (read_quantum),
    .two_frames  (read_two),
    .deficit_out (deficit_out),
    .stay        (stay_out)
  );

  // A MEM_CMD write changes only the quantum class or the member mask.
  always_comb begin
    update_word = {read_mask, read_class, read_deficit};
    if (slot_mem) begin
      if (mem_member) begin
        update_word[MASK_HI:MASK_LO] = mem_wdata[MW_MASK_HI:MW_MASK_LO];
      end else begin
        update_word[GW_CLASS_HI:GW_CLASS_LO] = mem_wdata[GW_CLASS_HI:GW_CLASS_LO];
      end
    end else begin
      update_word[GW_DEFICIT_HI:GW_DEFICIT_LO] = deficit_out;
    end
  end

  assign update_write = decided || (slot_mem && mem_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      stay <= 1'b0;
    end else if (phase2 && decided) begin
      stay <= stay_out;
    end
  end

  // second entry word in phase 2
  logic [1:0][LEN_BITS-1:0] second_base;
  logic [1:0][LEN_BITS-1:0] second_word;

  always_comb begin
    if (!batch_second_read) begin
      second_base = {2{batch_second_length}};
    end else if (batch_same_group) begin
      second_base = {2{batch_first_length}};
    end else begin
      second_base = length_read;
    end
    second_word = second_base;
    second_word[batch_second_field] = batch_second_length;
  end

  // port registers for the next phase
  always_ff @(posedge clk) begin
    if (reset) begin
      group_enable <= 1'b0;
      group_write <= 1'b0;
      length_enable <= 1'b0;
      length_write <= 1'b0;
    end else if (!sweep_done) begin
      group_enable <= sweep_write;
      group_write <= 1'b1;
      length_enable <= sweep_write;
      length_write <= 1'b1;
    end else begin
      unique case (phase)
        2'd3: begin
          group_enable <= pick_decision || pick_mem;
          group_write <= 1'b0;
          length_enable <= pick_decision || pick_mem;
          length_write <= 1'b0;
        end
        2'd0: begin
          group_enable <= 1'b0;
          length_enable <= second_valid && second_read;
          length_write <= 1'b0;
        end
        2'd1: begin
          group_enable <= 1'b0;
          length_enable <= batch_first_valid;
          length_write <= 1'b1;
        end
        default: begin
          group_enable <= update_write;
          group_write <= 1'b1;
          length_enable <= batch_second_valid;
          length_write <= 1'b1;
        end
      endcase
    end
  end

  // The group SRAM address is the picked group from phase 3 to the write of phase 3.
  always_ff @(posedge clk) begin
    if (!sweep_done) begin
      group_addr <= sweep_addr;
      group_wdata <= '0;
    end else begin
      if (phase3) begin
        group_addr <= pick_group;
      end
      if (phase2) begin
        group_wdata <= update_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!sweep_done) begin
      length_addr <= sweep_addr;
      length_wdata <= '0;
    end else begin
      unique case (phase)
        2'd3: begin
          length_addr <= pick_group;
        end
        2'd0: begin
          length_addr <= second_group;
        end
        2'd1: begin
          length_addr <= batch_first_group;
          length_wdata <= {2{batch_first_length}};
        end
        default: begin
          length_addr <= batch_second_group;
          length_wdata <= second_word;
        end
      endcase
    end
  end

  // MEM_CMD result
  // A read ends in phase 2, and a write with its SRAM write in phase 3. Both words are
  // put together in their documented layout from the two reads.
  assign mem_done = slot_mem && ((phase2 && !mem_write) || (phase3 && mem_write));

  always_comb begin
    mem_rdata = '0;
    if (mem_member) begin
      mem_rdata[MW_MASK_HI:MW_MASK_LO] = read_mask;
      mem_rdata[MW_HEAD_HI:MW_HEAD_LO] = read_head;
    end else begin
      mem_rdata[GW_DEFICIT_HI:GW_DEFICIT_LO] = read_deficit;
      mem_rdata[GW_CLASS_HI:GW_CLASS_LO] = read_class;
      mem_rdata[GW_NEXT_HI:GW_NEXT_LO] = read_next;
    end
  end

endmodule
