// Transcoding gearbox from 66-bit blocks to payload words and syndrome groups.
module fec_transcoder (
  input clk_core,
  input rst_core_n,

  // classified block
  input [65:0] block,
  input class_candidate,
  input class_block,
  input [4:0] class_position,
  input [4:0] class_slot,
  input class_start,
  input class_short,
  input [4:0] class_short_blocks,
  input class_cut,
  input class_cut_word,
  input [4:0] class_cut_blocks,
  input stage_word,
  input stage_next_valid,
  input [2:0] stage_next_port,

  // port history for a shortened codeword
  output [255:0] recent_groups,  // last four groups fed, oldest in bits 63:0
  output [26:0] recent_residue,

  // syndrome feed
  output reg feed_valid,
  output reg feed_clear,
  output reg feed_extended,      // fifteen-symbol step of the first parity block
  output reg [255:0] feed_values,

  // payload words
  input [4:0] free_slot,
  output reg pay_valid,
  output reg [4:0] pay_slot,
  output reg [4:0] pay_index,
  output reg [63:0] pay_data
);

  // PORT STATE
  reg [26:0] residue;            // transcoded bits not yet in a word
  reg [255:0] ring;
  reg [2:0] state_port;
  reg [282:0] port_state [0:7];

  // GEARBOX
  wire [64:0] transcoded = {block[65:2], block[1]};
  wire [26:0] residue_in = class_start ? 27'd0 : residue;
  wire [127:0] packed_bits = ({63'd0, transcoded} << class_position) | {101'd0, residue_in};
  // Selections follow the position only. After an end delimiter the port
  // searches again, so a residue or group taken in from it is never used.
  wire data_position = class_position <= 5'd26;
  wire data_block = class_block & data_position;
  wire [63:0] group = data_position ? packed_bits[63:0] : block[65:2];
  wire [26:0] residue_next = (class_candidate & data_position) ? packed_bits[90:64] : residue;
  wire [255:0] ring_next = class_candidate ? {group, ring[255:64]} : ring;

  assign recent_groups = ring;
  assign recent_residue = residue;

  // Low k bits of the oldest group hold the shortened codeword's last data bits.
  wire [63:0] short_mask = ~({64{1'b1}} << class_short_blocks);
  wire [63:0] short_word = ring[63:0] & short_mask;

  wire state_swap = ~stage_word & stage_next_valid & (stage_next_port != state_port);

  always @(posedge clk_core) begin
    if (state_swap) begin
      port_state[state_port] <= {residue_next, ring_next};
      residue <= port_state[stage_next_port][282:256];
      ring <= port_state[stage_next_port][255:0];
    end
    else begin
      residue <= residue_next;
      ring <= ring_next;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      state_port <= 3'd0;
    else if (state_swap)
      state_port <= stage_next_port;
  end

  // SYNDROME FEED
  // The group's values are taken here, so that the syndrome stage only scales
  // and adds.
  wire [255:0] values;

  fec_syndrome_evaluate u_evaluate (
    .group     (group),
    .remainder ((class_position == 5'd27) ? residue : 27'd0),
    .values    (values)
  );

  always @(posedge clk_core) begin
    if (!rst_core_n)
      feed_valid <= 1'b0;
    else
      feed_valid <= class_block;
    feed_clear <= class_start;
    feed_extended <= class_position == 5'd27;
    feed_values <= values;
  end

  // PAYLOAD WORDS
  // The last word of a shortened or cut codeword follows a cycle later, when
  // the port searches again or the slot's idle cycle leaves the port free.
  reg word_valid;
  reg word_new;
  reg [4:0] word_slot;
  reg [4:0] word_index;
  reg [63:0] word_data;
  reg held_valid;
  reg held_fresh;                // its codeword started a cycle ago and takes free_slot now
  reg held_short;
  reg [4:0] held_slot;
  reg [4:0] held_index;
  reg [63:0] held_short_word;
  reg [26:0] held_cut_word;

  wire word_27 = class_position == 5'd27;
  wire cut_word = class_cut & class_cut_word;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      word_valid <= 1'b0;
      held_valid <= 1'b0;
    end
    else begin
      word_valid <= (class_block & (data_position | word_27)) | held_valid;
      held_valid <= class_short | cut_word;
    end
    word_new <= class_start;
    word_slot <= held_valid ? (held_fresh ? free_slot : held_slot) : class_slot;
    if (held_valid) begin
      word_index <= held_index;
      word_data <= held_short ? held_short_word : {37'd0, held_cut_word};
    end
    else if (data_position) begin
      word_index <= class_position;
      word_data <= packed_bits[63:0];
    end
    else begin
      word_index <= 5'd27;
      word_data <= {37'd0, residue};
    end
    held_fresh <= class_start;
    held_short <= class_short;
    held_slot <= class_slot;
    held_index <= class_short ? class_short_blocks : class_cut_blocks;
    held_short_word <= short_word;
    held_cut_word <= residue_next;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      pay_valid <= 1'b0;
    else
      pay_valid <= word_valid;
    pay_slot <= word_new ? free_slot : word_slot;
    pay_index <= word_index;
    pay_data <= word_data;
  end

endmodule
