// Enqueue stage of the multicast partition, with its four-entry input FIFO.
// We take events from the FIFO head, or straight from the input register when the
// FIFO is empty, into a batch of two entries that the slot writes in the next slot.
// The first entry takes only an enqueue into an empty group, which is a blind write,
// and the second takes any event, so a batch holds at most one read-modify-write.
// The window check reads the occupancy before any decision of the same cycle, and an
// event that finds two frames is dropped and counted.
module hqs_mcast_enqueue
  import hqs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  sweep_done,

  // input register
  input  logic                  in_valid,
  input  logic [MC_ENQ_W-1:0]   in_data,

  // group state
  output logic                  take,
  output logic [GROUP_BITS-1:0] take_group,
  input  logic [1:0]            take_occupancy,
  input  logic                  take_pointer,

  // batch, read by the slot
  input  logic                  batch_release,
  output logic                  first_valid,
  output logic [GROUP_BITS-1:0] first_group,
  output logic [LEN_BITS-1:0]   first_length,
  output logic                  first_field,
  output logic                  second_valid,
  output logic [GROUP_BITS-1:0] second_group,
  output logic [LEN_BITS-1:0]   second_length,
  output logic                  second_field,
  output logic                  second_read,

  output logic                  dropped
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][MC_ENQ_W-1:0] entry;
  logic [1:0]                     write_ptr;
  logic [1:0]                     read_ptr;
  logic [2:0]                     count;
  logic                           from_fifo;
  logic                           head_valid;
  logic [MC_ENQ_W-1:0]            head;
  logic                           push;
  logic                           pop;
  logic                           accept;
  logic                           empty_group;
  logic                           to_first;
  logic                           to_second;

  // head of the FIFO
  assign from_fifo = count != 3'd0;
  assign head_valid = from_fifo || in_valid;
  assign head = from_fifo ? entry[read_ptr] : in_data;

  // A filled second entry closes the batch, so the take never waits for the occupancy.
  assign take = sweep_done && head_valid && (!second_valid || batch_release);
  assign take_group = head[LEN_BITS +: GROUP_BITS];
  assign accept = take && take_occupancy != 2'd2;
  assign dropped = take && take_occupancy == 2'd2;

  assign empty_group = take_occupancy == 2'd0;
  assign to_first = accept && empty_group && (!first_valid || batch_release);
  assign to_second = accept && !to_first;

  // FIFO
  assign push = in_valid && !(take && !from_fifo);
  assign pop = take && from_fifo;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // batch entries
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (to_first) begin
        first_valid <= 1'b1;
      end else if (batch_release) begin
        first_valid <= 1'b0;
      end
      if (to_second) begin
        second_valid <= 1'b1;
      end else if (batch_release) begin
        second_valid <= 1'b0;
      end
    end
  end

  // The frame goes to field (head + occupancy) mod 2 of the length word.
  always_ff @(posedge clk) begin
    if (to_first) begin
      first_group <= take_group;
      first_length <= head[LEN_BITS-1:0];
      first_field <= take_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (to_second) begin
      second_group <= take_group;
      second_length <= head[LEN_BITS-1:0];
      second_field <= take_pointer ^ take_occupancy[0];
      second_read <= !empty_group;
    end
  end

endmodule
