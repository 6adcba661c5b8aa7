// Event queue of one slice in front of the error counters.
module fec_event_queue (
  input clk,
  input rst_n,
  input push,
  input [11:0] push_event,          // {port[2:0], corrected, symbols[5:0], uncorrectable, late}
  input pop,
  output head_valid,
  output reg [11:0] head_event
);

  // Eight events: a slice ends at most eight codewords in a port rotation, and
  // a burst of eight from every slice is served in 192 cycles. An event that
  // finds the queue full is not counted.
  reg [11:0] entries [0:7];
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;

  wire full = count[3];
  wire store = push & ~full;

  // pop comes late from the choice, so both counts are ready before it
  wire [3:0] count_kept = count + {3'd0, store};
  wire [3:0] count_popped = count_kept - 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end
    else begin
      if (store)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= pop ? count_popped : count_kept;
    end
  end

  always @(posedge clk) begin
    if (store)
      entries[write_pointer] <= push_event;
  end

  // HEAD REGISTER
  // The head is kept in its own register, so that the counters' choice starts
  // from a flop. The entry behind it is read ahead, and pop, which comes late
  // from the choice, only selects between the two. An event stored into an
  // empty queue goes straight to the head.
  wire [2:0] second_pointer = read_pointer + 3'd1;
  wire [11:0] second_event = entries[second_pointer];
  wire store_second = store & (count == 4'd1);
  wire store_head = store & (count == 4'd0);

  always @(posedge clk) begin
    if (pop)
      head_event <= store_second ? push_event : second_event;
    else if (store_head)
      head_event <= push_event;
  end

  assign head_valid = count != 4'd0;

endmodule
