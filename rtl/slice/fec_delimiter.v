// Burst delimiter correlators at 64 bit offsets and the end delimiter check.
module fec_delimiter (
  input clk_core,
  input rst_core_n,
  input word_valid,                 // input register stage
  input [2:0] word_port,
  input word_first,
  input word_last,
  input word_tail_stop,             // the port's tail ended with this word
  input [63:0] word_data,
  input next_valid,                 // announcement, registered
  input [2:0] next_port,
  input pending_valid,              // next slot's port, once requested
  input [2:0] pending_port,
  input [3:0] burst_threshold,
  output reg [63:0] previous_word,  // the port's word before word_data
  output reg [63:0] earlier_word,   // and the one before that
  output reg found,                 // delimiter in the window ending at the aligner's word
  output reg [5:0] found_offset,
  input [65:0] block,               // aligned block, checked for the end delimiter
  input [3:0] end_threshold,
  output end_found
);

`include "fec_defs.vh"

  // POPCOUNT
  function [3:0] popcount11;
    input [10:0] bits;
    integer n;
    reg [3:0] total;
    begin
      total = 4'd0;
      for (n = 0; n < 11; n = n + 1)
        total = total + {3'd0, bits[n]};
      popcount11 = total;
    end
  endfunction

  function [4:0] popcount17;
    input [16:0] bits;
    integer n;
    reg [4:0] total;
    begin
      total = 5'd0;
      for (n = 0; n < 17; n = n + 1)
        total = total + {4'd0, bits[n]};
      popcount17 = total;
    end
  endfunction

  // PORT HISTORY
  reg [127:0] history [0:7];        // {last word, word before}
  reg [1:0] history_count [0:7];    // words seen since reset, up to two
  reg [2:0] history_port;

  // SLOT AFTER THE PENDING ONE
  // A copy of the slot queue's second entry. After a one-word slot the
  // pending port moves on only in the idle cycle, too late for that cycle's
  // window, so the following port's history is loaded with the word itself.
  reg following_valid;
  reg [2:0] following_port;

  wire first_arrives = word_valid & word_first;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      following_valid <= 1'b0;
      following_port <= 3'd0;
    end
    else if (pending_valid & ~first_arrives) begin
      if (next_valid) begin
        following_valid <= 1'b1;
        following_port <= next_port;
      end
    end
    else if (following_valid) begin
      following_valid <= next_valid;
      following_port <= next_port;
    end
  end

  wire current_done = ~word_valid | word_last;
  wire [2:0] stream_port = word_valid ? word_port : history_port;
  wire load_next = pending_valid & current_done & (pending_port != stream_port);
  wire load_early = first_arrives & word_last & following_valid & (following_port != word_port);
  // In a slot's first word the pending port is that slot's own, so only the
  // following port can be loaded then, and the read port needs no more.
  wire [2:0] load_port = first_arrives ? following_port : pending_port;
  wire [127:0] next_history = history[load_port];

  always @(posedge clk_core) begin
    if (word_valid)
      history[word_port] <= {word_data, previous_word};
    if (load_early | load_next) begin
      previous_word <= next_history[127:64];
      earlier_word <= next_history[63:0];
    end
    else if (word_valid) begin
      previous_word <= word_data;
      earlier_word <= previous_word;
    end
  end

  integer port;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      history_port <= 3'd0;
      for (port = 0; port < 8; port = port + 1)
        history_count[port] <= 2'd0;
    end
    else begin
      if (load_early | load_next)
        history_port <= load_port;
      else if (word_valid)
        history_port <= word_port;
      // Words before a tail's end are not the neighbours of the next
      // captured word, so the port's window starts again after it.
      if (word_valid & word_tail_stop)
        history_count[word_port] <= 2'd0;
      else if (word_valid & (history_count[word_port] != 2'd2))
        history_count[word_port] <= history_count[word_port] + 2'd1;
    end
  end

  // CORRELATOR STAGE A
  // The window ending at the next word is counted one word early, from the
  // port's last two words; only the first bit of the next word is left over.
  // Six partial counts per offset keep this stage to an 11-bit popcount.
  wire [127:0] window = word_valid ? {word_data, previous_word} : {previous_word, earlier_word};
  reg [3:0] count [0:63][0:5];

  genvar offset;
  generate
    for (offset = 0; offset < 64; offset = offset + 1) begin : g_offset
      wire [65:0] difference;
      if (offset < 63) begin : g_inside
        assign difference = window[offset +: 66] ^ FEC_BURST_DELIMITER;
      end
      else begin : g_edge
        assign difference = {1'b0, window[127:63] ^ FEC_BURST_DELIMITER[64:0]};
      end
      always @(posedge clk_core) begin
        count[offset][0] <= popcount11(difference[10:0]);
        count[offset][1] <= popcount11(difference[21:11]);
        count[offset][2] <= popcount11(difference[32:22]);
        count[offset][3] <= popcount11(difference[43:33]);
        count[offset][4] <= popcount11(difference[54:44]);
        count[offset][5] <= popcount11(difference[65:55]);
      end
    end
  endgenerate

  // CORRELATOR STAGE B
  wire edge_bit = word_data[0] ^ FEC_BURST_DELIMITER[65];
  reg [63:0] below;
  reg [6:0] distance;
  integer index;
  always @(*) begin
    for (index = 0; index < 64; index = index + 1) begin
      distance = (({3'b000, count[index][0]} + {3'b000, count[index][1]}) + ({3'b000, count[index][2]} + {3'b000, count[index][3]})) + ({3'b000, count[index][4]} + {3'b000, count[index][5]});
      if (index == 63)
        distance = distance + {6'd0, edge_bit};
      below[index] = distance <= {3'b000, burst_threshold};
    end
  end

  // Lowest offset found, by a prefix of the lower offsets.
  reg [63:0] lower;
  reg [63:0] lowest_only;
  reg [5:0] lowest;
  integer bit_index;
  always @(*) begin
    lower[0] = 1'b0;
    for (index = 1; index < 64; index = index + 1)
      lower[index] = lower[index - 1] | below[index - 1];
    lowest_only = below & ~lower;
    for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
      lowest[bit_index] = 1'b0;
      for (index = 0; index < 64; index = index + 1)
        if (index[bit_index])
          lowest[bit_index] = lowest[bit_index] | lowest_only[index];
    end
  end

  // A port's first two words after reset or a tail's end have no full
  // window behind them.
  always @(posedge clk_core) begin
    if (!rst_core_n)
      found <= 1'b0;
    else
      found <= word_valid & (history_count[word_port] == 2'd2) & (|below);
    found_offset <= lowest;
  end

  // END DELIMITER
  wire [65:0] end_difference = block ^ FEC_END_DELIMITER;
  wire [6:0] end_distance = ({2'b00, popcount17(end_difference[16:0])} + {2'b00, popcount17({1'b0, end_difference[32:17]})}) + ({2'b00, popcount17(end_difference[49:33])} + {2'b00, popcount17({1'b0, end_difference[65:50]})});
  assign end_found = end_distance <= {3'b000, end_threshold};

endmodule
