// Running syndromes of the current port and their store in the syndrome SRAM.
module fec_syndrome (
  input clk_core,
  input rst_core_n,

  // syndrome feed
  input feed_valid,
  input feed_clear,
  input feed_extended,
  input [255:0] feed_values,

  // this stage's word, or the next slot's port in an idle cycle
  input stage_word,
  input [2:0] stage_port,
  input stage_next_valid,

  // the same one stage ahead
  input ahead_word,
  input ahead_next_valid,
  input [2:0] ahead_next_port,

  // announced slots at the input register
  input slot_first,
  input pending_valid,
  input [2:0] pending_port,
  input [2:0] arrived_port,

  // codeword close
  input close_full,
  input close_cut,
  input [4:0] close_slot,
  input [2:0] close_port,
  input [4:0] close_erasures,
  input [4:0] close_blocks,
  input close_sop,
  input [31:0] close_time,
  input close_late,

  // eop release
  input release_valid,
  input [4:0] release_slot,
  input release_eop,

  // shortened codewords
  output [255:0] accumulator_value,
  input short_valid,
  input [4:0] short_slot,
  input [2:0] short_port,
  input [255:0] short_syndromes,
  input [4:0] short_erasures,
  input [4:0] short_blocks,
  input short_sop,
  input [31:0] short_time,
  input short_late,
  output short_accept,
  input short_release_valid,
  input [4:0] short_release_slot,
  output short_release_accept,

  // codeword end
  output reg cw_valid,
  output reg [4:0] cw_slot,
  output reg [2:0] cw_port,
  output reg [255:0] cw_syndromes,
  output reg cw_zero,
  output reg [4:0] cw_erasures,
  output reg [4:0] cw_blocks,
  output reg cw_sop,
  output reg [31:0] cw_time,
  output reg cw_late,
  output reg cw_cut,
  output reg cw_tail_valid,
  output reg [4:0] cw_tail_slot,
  output reg cw_tail_eop
);

  // ACCUMULATOR
  reg [255:0] accumulator;
  reg [2:0] accumulator_port;
  wire [255:0] step_result;

  fec_syndrome_step u_step (
    .syndromes         (feed_clear ? 256'd0 : accumulator),
    .multiplier_select (feed_extended ? 5'b00010 : 5'b00001),
    .values            (feed_values),
    .next_syndromes    (step_result)
  );

  assign accumulator_value = accumulator;

  // PREFETCH
  // The port of the next slot is read once it is known, unless that slot
  // follows one of its own port and keeps the accumulator. The SRAM is free
  // except in a swap, and the landing register must be empty when the read
  // lands, or be emptied by a swap in that cycle.
  //
  // A read that lands in the swap writing back the port it read got the word
  // from before that write-back. The landing register then takes the
  // accumulator, which holds the port's final syndromes.
  reg fetch_done;               // the pending port has been read
  reg fetch_busy;
  reg [2:0] fetch_port;
  reg landing_valid;
  reg [2:0] landing_port;
  reg [255:0] landing;
  wire [255:0] read_data;

  wire landing_ready = landing_valid & (landing_port == stage_port);
  wire swap = ~stage_word & stage_next_valid & (stage_port != accumulator_port) & landing_ready;

  wire held_valid = landing_valid | fetch_busy;
  wire [2:0] held_port = fetch_busy ? fetch_port : landing_port;
  wire swap_coming = ~ahead_word & ahead_next_valid & (ahead_next_port != accumulator_port) & held_valid & (ahead_next_port == held_port);
  wire fetch_want = pending_valid & ~fetch_done & (pending_port != arrived_port);
  wire fetch_issue = fetch_want & ~swap & (~held_valid | swap_coming) & ((pending_port != accumulator_port) | swap_coming);
  wire forward = fetch_busy & swap & (fetch_port == accumulator_port);

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      fetch_done <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_port <= 3'd0;
      landing_valid <= 1'b0;
      landing_port <= 3'd0;
      accumulator_port <= 3'd0;
    end
    else begin
      if (slot_first)
        fetch_done <= 1'b0;
      else if (fetch_issue)
        fetch_done <= 1'b1;
      fetch_busy <= fetch_issue;
      if (fetch_issue)
        fetch_port <= pending_port;
      if (fetch_busy) begin
        landing_valid <= 1'b1;
        landing_port <= fetch_port;
      end
      else if (swap) begin
        landing_valid <= 1'b0;
      end
      if (swap)
        accumulator_port <= stage_port;
    end
  end

  always @(posedge clk_core) begin
    if (fetch_busy)
      landing <= forward ? accumulator : read_data;
    if (swap)
      accumulator <= landing;
    else if (feed_valid)
      accumulator <= step_result;
  end

  fec_ram_64x256 u_ram (
    .clk        (clk_core),
    .enable     (swap | fetch_issue),
    .write      (swap),
    .address    (swap ? {accumulator_port, 3'b000} : {pending_port, 3'b000}),
    .write_data (accumulator),
    .read_data  (read_data)
  );

  // CODEWORD END
  wire stream_close = close_full | close_cut;
  assign short_accept = short_valid & ~stream_close;
  assign short_release_accept = short_release_valid & ~release_valid;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      cw_valid <= 1'b0;
      cw_tail_valid <= 1'b0;
    end
    else begin
      cw_valid <= stream_close | short_valid;
      cw_tail_valid <= release_valid | short_release_valid;
    end
    if (stream_close) begin
      cw_slot <= close_slot;
      cw_port <= close_port;
      cw_syndromes <= step_result;
      cw_zero <= close_full & (step_result == 256'd0);
      cw_erasures <= close_erasures;
      cw_blocks <= close_blocks;
      cw_sop <= close_sop;
      cw_time <= close_time;
      cw_late <= close_late;
      cw_cut <= close_cut;
    end
    else begin
      cw_slot <= short_slot;
      cw_port <= short_port;
      cw_syndromes <= short_syndromes;
      cw_zero <= short_syndromes == 256'd0;
      cw_erasures <= short_erasures;
      cw_blocks <= short_blocks;
      cw_sop <= short_sop;
      cw_time <= short_time;
      cw_late <= short_late;
      cw_cut <= 1'b0;
    end
    cw_tail_slot <= release_valid ? release_slot : short_release_slot;
    cw_tail_eop <= release_valid ? release_eop : 1'b1;
  end

endmodule
