// Receive side of a slice: slot stream to payload words, erasures and syndromes.
module fec_receive (
  input clk_core,
  input rst_core_n,
  input scan_en,

  // staging link
  input stg_next_valid,
  input [2:0] stg_next_port,
  input stg_rd_valid,
  input stg_rd_first,
  input stg_rd_last,
  input [63:0] stg_rd_data,
  input [2:0] stg_rd_port,
  input stg_rd_tail,
  input [31:0] stg_rd_time,
  input stg_rd_tail_end,
  input stg_rd_rebase,

  // settings
  input [3:0] set_burst_threshold,
  input [3:0] set_end_threshold,
  input set_use_hints,

  // buffer slots
  input free_valid,
  input [4:0] free_slot,
  output alloc,
  output [2:0] alloc_port,

  // payload words
  output pay_valid,
  output [4:0] pay_slot,
  output [4:0] pay_index,
  output [63:0] pay_data,

  // erasure positions
  output era_valid,
  output [4:0] era_slot,
  output [1:0] era_index,
  output [63:0] era_data,

  // codeword end
  output cw_valid,
  output [4:0] cw_slot,
  output [2:0] cw_port,
  output [255:0] cw_syndromes,
  output cw_zero,
  output [4:0] cw_erasures,
  output [4:0] cw_blocks,
  output cw_sop,
  output [31:0] cw_time,
  output cw_late,
  output cw_cut,
  output cw_tail_valid,
  output [4:0] cw_tail_slot,
  output cw_tail_eop
);

  // ======================================================================
  // INPUT REGISTERS
  // ======================================================================
  reg next_valid;
  reg [2:0] next_port;
  reg word_valid;
  reg word_first;
  reg word_last;
  reg [63:0] word_data;
  reg [2:0] word_port;
  reg word_tail;
  reg [31:0] word_time;
  reg word_tail_end;
  reg word_rebase;
  reg reset_n;                   // rst_core_n, registered once for its fan-out
  reg [3:0] burst_threshold;     // settings, held a cycle for their fan-out
  reg [3:0] end_threshold;

  always @(posedge clk_core) begin
    reset_n <= rst_core_n;
    if (!reset_n) begin
      next_valid <= 1'b0;
      word_valid <= 1'b0;
    end
    else begin
      next_valid <= stg_next_valid;
      word_valid <= stg_rd_valid;
    end
    next_port <= stg_next_port;
    burst_threshold <= set_burst_threshold;
    end_threshold <= set_end_threshold;
    word_first <= stg_rd_first;
    word_last <= stg_rd_last;
    word_data <= stg_rd_data;
    word_port <= stg_rd_port;
    word_tail <= stg_rd_tail;
    word_time <= stg_rd_time;
    word_tail_end <= stg_rd_tail_end;
    word_rebase <= stg_rd_rebase;
  end

  // SLOT INFORMATION
  // Valid with the first word, then held for the rest of the slot.
  //
  // After a time load inside the slot, the staging sends the first-word time
  // in the new era with the first word captured after the load, and holds it
  // to the slot's end. A delimiter takes that time once it starts at or after
  // that word, two words after it arrived.
  reg [4:0] index_count;
  reg [31:0] slot_time;
  reg rebase_seen;                  // the previous word carried the new era's time
  reg rebase_reached;

  wire [4:0] word_index = word_first ? 5'd0 : index_count;
  wire [31:0] time_now = (word_first | rebase_reached) ? word_time : slot_time;

  always @(posedge clk_core) begin
    if (word_valid) begin
      index_count <= word_index + 5'd1;
      slot_time <= time_now;
      rebase_seen <= word_rebase;
      rebase_reached <= ~word_first & (rebase_reached | rebase_seen);
    end
  end

  // ======================================================================
  // ANNOUNCED SLOTS
  // ======================================================================
  wire pending_valid;
  wire [2:0] pending_port;
  wire [2:0] arrived_port;

  fec_slot_queue u_slot_queue (
    .clk_core      (clk_core),
    .rst_core_n    (reset_n),
    .next_valid    (next_valid),
    .next_port     (next_port),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_port     (word_port),
    .pending_valid (pending_valid),
    .pending_port  (pending_port),
    .arrived_port  (arrived_port)
  );

  // ======================================================================
  // WORD TIMING
  // ======================================================================
  // Each word comes with its own flags: a tail word, and a word that ends a
  // tail.
  wire word_late = word_tail;
  wire tail_stop = word_tail_end;

  // A delimiter found at this word started two words back. Positions
  // follow time from the slot's first word, so its index is its offset.
  wire signed [6:0] delimiter_index = {2'b00, word_index} - 7'sd2;
  // The sum is taken in the aligner's cut stage.
  wire signed [12:0] offset_scaled = delimiter_index * 7'sd25;
  wire signed [12:0] offset_quanta = offset_scaled >>> 6;
  wire [31:0] stamp_base = time_now;

  // ======================================================================
  // DELIMITERS AND ALIGNMENT
  // ======================================================================
  wire [63:0] previous_word;
  wire [63:0] earlier_word;
  wire found;
  wire [5:0] found_offset;
  wire [65:0] block;
  wire end_found;

  fec_delimiter u_delimiter (
    .clk_core        (clk_core),
    .rst_core_n      (reset_n),
    .word_valid      (word_valid),
    .word_port       (word_port),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_tail_stop  (tail_stop),
    .word_data       (word_data),
    .next_valid      (next_valid),
    .next_port       (next_port),
    .pending_valid   (pending_valid),
    .pending_port    (pending_port),
    .burst_threshold (burst_threshold),
    .previous_word   (previous_word),
    .earlier_word    (earlier_word),
    .found           (found),
    .found_offset    (found_offset),
    .block           (block),
    .end_threshold   (end_threshold),
    .end_found       (end_found)
  );

  wire class_candidate;
  wire class_block;
  wire [2:0] class_port;
  wire [4:0] class_position;
  wire [4:0] class_slot;
  wire class_start;
  wire class_short;
  wire [4:0] class_short_blocks;
  wire [4:0] class_short_erasures;
  wire class_short_sop;
  wire [31:0] class_short_time;
  wire class_short_late;
  wire class_cut;
  wire [4:0] class_cut_blocks;
  wire class_cut_word;
  wire stage_word;
  wire stage_next_valid;
  wire [2:0] stage_next_port;
  wire class_next_valid;
  wire [2:0] class_next_port;
  wire class_word_valid;
  wire close_full;
  wire close_cut;
  wire [4:0] close_slot;
  wire [2:0] close_port;
  wire [4:0] close_erasures;
  wire [4:0] close_blocks;
  wire close_sop;
  wire [31:0] close_time;
  wire close_late;
  wire release_valid;
  wire [4:0] release_slot;
  wire release_eop;

  fec_aligner u_aligner (
    .clk_core             (clk_core),
    .rst_core_n           (reset_n),
    .word_valid           (word_valid),
    .word_port            (word_port),
    .word_tail_stop       (tail_stop),
    .word_late            (word_late),
    .word_stamp_base      (stamp_base),
    .word_stamp_offset    (offset_quanta),
    .word_data            (word_data),
    .previous_word        (previous_word),
    .earlier_word         (earlier_word),
    .next_valid           (pending_valid),
    .next_port            (pending_port),
    .found                (found),
    .found_offset         (found_offset),
    .block                (block),
    .end_found            (end_found),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .alloc                (alloc),
    .class_candidate      (class_candidate),
    .class_block          (class_block),
    .class_port           (class_port),
    .class_position       (class_position),
    .class_slot           (class_slot),
    .class_start          (class_start),
    .class_short          (class_short),
    .class_short_blocks   (class_short_blocks),
    .class_short_erasures (class_short_erasures),
    .class_short_sop      (class_short_sop),
    .class_short_time     (class_short_time),
    .class_short_late     (class_short_late),
    .class_cut            (class_cut),
    .class_cut_blocks     (class_cut_blocks),
    .class_cut_word       (class_cut_word),
    .stage_word           (stage_word),
    .stage_next_valid     (stage_next_valid),
    .stage_next_port      (stage_next_port),
    .class_next_valid     (class_next_valid),
    .class_next_port      (class_next_port),
    .class_word_valid     (class_word_valid),
    .era_valid            (era_valid),
    .era_slot             (era_slot),
    .era_index            (era_index),
    .era_data             (era_data),
    .close_full           (close_full),
    .close_cut            (close_cut),
    .close_slot           (close_slot),
    .close_port           (close_port),
    .close_erasures       (close_erasures),
    .close_blocks         (close_blocks),
    .close_sop            (close_sop),
    .close_time           (close_time),
    .close_late           (close_late),
    .tail_valid           (release_valid),
    .tail_slot            (release_slot),
    .tail_eop             (release_eop)
  );

  // close_port is loaded from the block's port in every cycle, so with alloc
  // it holds the port of the codeword that takes the slot.
  assign alloc_port = close_port;

  // ======================================================================
  // TRANSCODING
  // ======================================================================
  wire [255:0] recent_groups;
  wire [26:0] recent_residue;
  wire feed_valid;
  wire feed_clear;
  wire feed_extended;
  wire [255:0] feed_values;

  fec_transcoder u_transcoder (
    .clk_core           (clk_core),
    .rst_core_n         (reset_n),
    .block              (block),
    .class_candidate    (class_candidate),
    .class_block        (class_block),
    .class_position     (class_position),
    .class_slot         (class_slot),
    .class_start        (class_start),
    .class_short        (class_short),
    .class_short_blocks (class_short_blocks),
    .class_cut          (class_cut),
    .class_cut_word     (class_cut_word),
    .class_cut_blocks   (class_cut_blocks),
    .stage_word         (stage_word),
    .stage_next_valid   (stage_next_valid),
    .stage_next_port    (stage_next_port),
    .recent_groups      (recent_groups),
    .recent_residue     (recent_residue),
    .feed_valid         (feed_valid),
    .feed_clear         (feed_clear),
    .feed_extended      (feed_extended),
    .feed_values        (feed_values),
    .free_slot          (free_slot),
    .pay_valid          (pay_valid),
    .pay_slot           (pay_slot),
    .pay_index          (pay_index),
    .pay_data           (pay_data)
  );

  // ======================================================================
  // SYNDROMES
  // ======================================================================
  wire [255:0] accumulator_value;
  wire short_valid;
  wire [2:0] short_port;
  wire [4:0] short_slot;
  wire [255:0] short_syndromes;
  wire [4:0] short_erasures;
  wire [4:0] short_blocks;
  wire short_sop;
  wire [31:0] short_time;
  wire short_late;
  wire short_accept;
  wire short_release_valid;
  wire [4:0] short_release_slot;
  wire short_release_accept;

  fec_syndrome u_syndrome (
    .clk_core             (clk_core),
    .rst_core_n           (reset_n),
    .feed_valid           (feed_valid),
    .feed_clear           (feed_clear),
    .feed_extended        (feed_extended),
    .feed_values          (feed_values),
    .stage_word           (class_word_valid),
    .stage_port           (class_next_port),
    .stage_next_valid     (class_next_valid),
    .ahead_word           (stage_word),
    .ahead_next_valid     (stage_next_valid),
    .ahead_next_port      (stage_next_port),
    .slot_first           (word_valid & word_first),
    .pending_valid        (pending_valid),
    .pending_port         (pending_port),
    .arrived_port         (arrived_port),
    .close_full           (close_full),
    .close_cut            (close_cut),
    .close_slot           (close_slot),
    .close_port           (close_port),
    .close_erasures       (close_erasures),
    .close_blocks         (close_blocks),
    .close_sop            (close_sop),
    .close_time           (close_time),
    .close_late           (close_late),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_eop          (release_eop),
    .accumulator_value    (accumulator_value),
    .short_valid          (short_valid),
    .short_slot           (short_slot),
    .short_port           (short_port),
    .short_syndromes      (short_syndromes),
    .short_erasures       (short_erasures),
    .short_blocks         (short_blocks),
    .short_sop            (short_sop),
    .short_time           (short_time),
    .short_late           (short_late),
    .short_accept         (short_accept),
    .short_release_valid  (short_release_valid),
    .short_release_slot   (short_release_slot),
    .short_release_accept (short_release_accept),
    .cw_valid             (cw_valid),
    .cw_slot              (cw_slot),
    .cw_port              (cw_port),
    .cw_syndromes         (cw_syndromes),
    .cw_zero              (cw_zero),
    .cw_erasures          (cw_erasures),
    .cw_blocks            (cw_blocks),
    .cw_sop               (cw_sop),
    .cw_time              (cw_time),
    .cw_late              (cw_late),
    .cw_cut               (cw_cut),
    .cw_tail_valid        (cw_tail_valid),
    .cw_tail_slot         (cw_tail_slot),
    .cw_tail_eop          (cw_tail_eop)
  );

  fec_shortened u_shortened (
    .clk_core          (clk_core),
    .rst_core_n        (reset_n),
    .short_possible    (class_candidate & (class_position >= 5'd5)),
    .short_valid       (class_short),
    .short_port        (class_port),
    .short_slot        (class_slot),
    .short_blocks      (class_short_blocks),
    .short_erasures    (class_short_erasures),
    .short_sop         (class_short_sop),
    .short_time        (class_short_time),
    .short_late        (class_short_late),
    .recent_groups     (recent_groups),
    .recent_residue    (recent_residue),
    .accumulator_value (accumulator_value),
    .result_valid      (short_valid),
    .result_port       (short_port),
    .result_slot       (short_slot),
    .result_syndromes  (short_syndromes),
    .result_erasures   (short_erasures),
    .result_blocks     (short_blocks),
    .result_sop        (short_sop),
    .result_time       (short_time),
    .result_late       (short_late),
    .result_accept     (short_accept),
    .release_valid     (short_release_valid),
    .release_slot      (short_release_slot),
    .release_accept    (short_release_accept)
  );

endmodule
