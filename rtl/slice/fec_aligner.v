// Block alignment, burst state and erasure hints of the slice's ports.
module fec_aligner (
  input clk_core,
  input rst_core_n,

  // input register stage
  input word_valid,
  input [2:0] word_port,
  input word_tail_stop,         // the port's tail ended with this word
  input word_late,              // word lies in the grant's tail
  input [31:0] word_stamp_base,     // MPCP time of the word two back is
  input [12:0] word_stamp_offset,   // base plus offset, in 16 ns quanta
  input [63:0] word_data,
  input [63:0] previous_word,
  input [63:0] earlier_word,
  input next_valid,             // port of the next slot, for idle cycles
  input [2:0] next_port,

  // correlators
  input found,
  input [5:0] found_offset,
  output reg [65:0] block,
  input end_found,

  // buffer slots
  input free_valid,
  input [4:0] free_slot,
  output reg alloc,

  // classified block, to the transcoder and the shortened-codeword unit
  output class_candidate,       // block at a codeword position, before the end check
  output class_block,           // data or parity block of an open codeword
  output [2:0] class_port,
  output [4:0] class_position,
  output [4:0] class_slot,
  output class_start,
  output class_short,           // end delimiter after a shortened codeword
  output [4:0] class_short_blocks,
  output [4:0] class_short_erasures,
  output class_short_sop,
  output [31:0] class_short_time,
  output class_short_late,
  output class_cut,             // tail ended inside a codeword
  output [4:0] class_cut_blocks,
  output class_cut_word,        // its last payload word is still to be written
  output stage_word,            // this stage's word and idle-cycle port
  output stage_next_valid,
  output [2:0] stage_next_port,
  output reg class_next_valid,
  output reg [2:0] class_next_port,
  output reg class_word_valid,

  // erasure positions
  output reg era_valid,
  output [4:0] era_slot,
  output reg [1:0] era_index,
  output reg [63:0] era_data,

  // codeword close, one stage ahead of the syndrome result
  output reg close_full,
  output reg close_cut,
  output [4:0] close_slot,
  output reg [2:0] close_port,
  output reg [4:0] close_erasures,
  output reg [4:0] close_blocks,
  output reg close_sop,
  output reg [31:0] close_time,
  output reg close_late,

  // eop release
  output reg tail_valid,
  output [4:0] tail_slot,
  output reg tail_eop
);

  // ======================================================================
  // CUT STAGE
  // ======================================================================
  reg cut_valid;
  reg [2:0] cut_port;
  reg cut_tail_stop;
  reg cut_late;
  reg [31:0] cut_stamp_base;
  reg [12:0] cut_stamp_offset;
  reg [191:0] cut_window;
  reg cut_next_valid;
  reg [2:0] cut_next_port;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      cut_valid <= 1'b0;
      cut_next_valid <= 1'b0;
    end
    else begin
      cut_valid <= word_valid;
      cut_next_valid <= next_valid;
    end
    cut_port <= word_valid ? word_port : next_port;
    cut_tail_stop <= word_tail_stop;
    cut_late <= word_late;
    cut_stamp_base <= word_stamp_base;
    cut_stamp_offset <= word_stamp_offset;
    cut_window <= {word_data, previous_word, earlier_word};
    cut_next_port <= next_port;
  end

  // Port state: lock and the window bit where the next block starts (63..129).
  reg lock [0:7];
  reg [7:0] pointer [0:7];
  reg aligner_lock;
  reg [7:0] aligner_pointer;
  reg [2:0] aligner_port;

  wire unlock;                 // end delimiter accepted in the next stage
  wire [2:0] unlock_port;

  wire locking = cut_valid & ~aligner_lock & found;
  wire [7:0] start = aligner_lock ? aligner_pointer : {2'b00, found_offset} + 8'd66;
  wire cutting = cut_valid & (aligner_lock | found) & (start <= 8'd126);
  wire [6:0] shift = start[6:0] - 7'd63;
  wire [128:0] upper_window = cut_window[191:63];
  wire [128:0] shifted = upper_window >> shift[5:0];
  wire [7:0] pointer_after = cutting ? start + 8'd2 : start - 8'd64;
  wire lock_after = (aligner_lock | locking) & ~cut_tail_stop & ~(unlock & (unlock_port == aligner_port));
  wire [7:0] aligner_pointer_next = cut_valid ? pointer_after : aligner_pointer;
  wire aligner_lock_next = cut_valid ? lock_after : aligner_lock & ~(unlock & (unlock_port == aligner_port));
  wire aligner_swap = ~cut_valid & cut_next_valid & (cut_next_port != aligner_port);

  integer port;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (port = 0; port < 8; port = port + 1)
        lock[port] <= 1'b0;
      aligner_lock <= 1'b0;
      aligner_port <= 3'd0;
    end
    else begin
      if (unlock)
        lock[unlock_port] <= 1'b0;
      if (aligner_swap) begin
        lock[aligner_port] <= aligner_lock_next;
        aligner_lock <= lock[cut_next_port] & ~(unlock & (unlock_port == cut_next_port));
        aligner_port <= cut_next_port;
      end
      else begin
        aligner_lock <= aligner_lock_next;
      end
    end
  end

  always @(posedge clk_core) begin
    if (aligner_swap) begin
      pointer[aligner_port] <= aligner_pointer_next;
      aligner_pointer <= pointer[cut_next_port];
    end
    else begin
      aligner_pointer <= aligner_pointer_next;
    end
  end

  // ======================================================================
  // BLOCK STAGE
  // ======================================================================
  reg block_word;               // a word passed, with or without a block
  reg block_valid;
  reg block_lock;               // delimiter found, the burst starts
  reg [2:0] block_port;
  reg block_tail_stop;
  reg block_late;
  reg [31:0] block_stamp;
  reg block_next_valid;
  reg [2:0] block_next_port;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      block_word <= 1'b0;
      block_valid <= 1'b0;
      block_lock <= 1'b0;
      block_next_valid <= 1'b0;
    end
    else begin
      block_word <= cut_valid;
      block_valid <= cutting;
      block_lock <= locking;
      block_next_valid <= cut_next_valid;
    end
    block <= shifted[65:0];
    block_port <= cut_port;
    block_tail_stop <= cut_tail_stop;
    block_late <= cut_late;
    block_stamp <= cut_stamp_base + {{19{cut_stamp_offset[12]}}, cut_stamp_offset};
    block_next_port <= cut_next_port;
  end

  // Burst state of a port, packed for the port array.
  localparam integer STATE_WIDTH = 118;
  reg [STATE_WIDTH-1:0] burst_state [0:7];
  reg [STATE_WIDTH-1:0] state;
  reg [2:0] state_port;

  wire state_mode = state[0];                   // 1: in a burst
  wire [4:0] state_position = state[5:1];       // next block, 31 between codewords
  wire state_sop = state[6];                    // next codeword starts the burst
  wire [31:0] state_stamp = state[38:7];
  wire [4:0] state_slot = state[43:39];
  wire state_codeword_sop = state[44];
  wire [4:0] state_count = state[49:45];
  wire [55:0] state_entries = state[105:50];    // pending erasure positions
  wire state_tail_pending = state[106];
  wire [4:0] state_tail_slot = state[111:107];
  wire [3:0] state_hints = state[115:112];      // hints of the last four blocks
  wire state_last_late = state[116];
  wire state_dropped = state[117];              // the open codeword found no free slot

  reg mode_next;
  reg [4:0] position_next;
  reg sop_next;
  reg [31:0] stamp_next;
  reg [4:0] slot_next;
  reg codeword_sop_next;
  reg [4:0] count_next;
  reg [55:0] entries_next;
  reg tail_pending_next;
  reg [4:0] tail_slot_next;
  reg [3:0] hints_next;
  reg last_late_next;
  reg dropped_next;

  reg [4:0] position;
  reg data_block;
  reg parity_block;
  reg start_codeword;
  reg short_close;
  reg full_close;
  reg cut_close;
  reg [4:0] cut_blocks;
  reg end_accepted;
  reg release_valid;
  reg release_eop;
  reg [4:0] release_slot;
  reg defer_valid;
  reg [4:0] defer_slot;
  reg release_fresh;            // slot_now is that of a codeword started here
  reg defer_fresh;
  reg entry_write;
  reg [63:0] entry_data;
  reg [1:0] entry_index;
  reg close_write;
  reg [4:0] short_erasures;
  reg hint;
  reg [7:0] entry;
  reg [10:0] entry_product;
  reg [4:0] entry_base;
  reg candidate;
  integer entry_slot;

  reg deferred_valid;           // second eop release of a cycle, sent a cycle late
  reg [4:0] deferred_slot;

  wire [4:0] slot_now = alloc ? free_slot : state_slot;
  wire header_invalid = (block[1:0] == 2'b00) | (block[1:0] == 2'b11);

  always @(*) begin
    mode_next = state_mode;
    position_next = state_position;
    sop_next = state_sop;
    stamp_next = state_stamp;
    slot_next = slot_now;
    codeword_sop_next = state_codeword_sop;
    count_next = state_count;
    entries_next = state_entries;
    tail_pending_next = state_tail_pending;
    tail_slot_next = state_tail_slot;
    hints_next = state_hints;
    last_late_next = state_last_late;
    dropped_next = state_dropped;

    data_block = 1'b0;
    parity_block = 1'b0;
    start_codeword = 1'b0;
    short_close = 1'b0;
    full_close = 1'b0;
    cut_close = 1'b0;
    cut_blocks = 5'd0;
    end_accepted = 1'b0;
    release_valid = 1'b0;
    release_eop = 1'b0;
    release_slot = state_tail_slot;
    defer_valid = 1'b0;
    defer_slot = 5'd0;
    release_fresh = 1'b0;
    defer_fresh = 1'b0;
    entry_write = 1'b0;
    entry_index = 2'd0;
    close_write = 1'b0;
    short_erasures = 5'd0;
    hint = 1'b0;

    // lock
    if (block_word & block_lock) begin
      mode_next = 1'b1;
      position_next = 5'd31;
      sop_next = 1'b1;
      stamp_next = block_stamp;
    end

    // block, by position alone
    // Positions, payload and erasure entries do not wait for the end delimiter
    // check, which only gates counts, state and valid bits.
    candidate = block_valid & mode_next;
    position = (position_next == 5'd31) ? 5'd0 : position_next;
    entry_base = (position_next == 5'd31) ? 5'd0 : count_next;
    entry_product = {position, 6'd0} + {6'd0, position};
    entry = entry_product[10:3];
    hint = candidate & (position <= 5'd26) & header_invalid;
    entry_data = {entry, entries_next};
    // Entries are written through constant selects. A variable part-select
    // write becomes a shift by a negative amount in a netlist reading, which
    // a simulator may take as out of range and clear.
    for (entry_slot = 0; entry_slot < 7; entry_slot = entry_slot + 1)
      if (hint & (entry_base[2:0] == entry_slot))
        entries_next[8 * entry_slot +: 8] = entry;

    // block
    if (candidate) begin
      if (position_next == 5'd31) begin
        release_valid = tail_pending_next;
        release_eop = end_found;
        tail_pending_next = 1'b0;
        if (end_found) begin
          end_accepted = 1'b1;
          mode_next = 1'b0;
        end
        else begin
          start_codeword = 1'b1;
          codeword_sop_next = sop_next;
          sop_next = 1'b0;
          count_next = 5'd0;
          hints_next = 4'd0;
          // With no free buffer slot the codeword is not stored. Its blocks
          // still advance the position, but nothing is written or closed, so
          // no slot of another codeword is overwritten.
          dropped_next = ~free_valid;
        end
      end

      if (!end_accepted) begin
        if (end_found & (position >= 5'd5)) begin
          short_close = ~dropped_next;
          end_accepted = 1'b1;
          mode_next = 1'b0;
          short_erasures = count_next - hints_next[0] - hints_next[1] - hints_next[2] - hints_next[3];
          close_write = (count_next[2:0] != 3'd0) & ~dropped_next;
        end
        else if (position <= 5'd26) begin
          data_block = 1'b1;
          if (hint) begin
            if (count_next[2:0] == 3'd7) begin
              entry_write = ~dropped_next;
              entry_index = count_next[4:3];
            end
            count_next = count_next + 5'd1;
          end
          hints_next = {hints_next[2:0], hint};
          position_next = position + 5'd1;
        end
        else begin
          parity_block = 1'b1;
          hints_next = {hints_next[2:0], 1'b0};
          if (position == 5'd30) begin
            full_close = ~dropped_next;
            close_write = (count_next[2:0] != 3'd0) & ~dropped_next;
            tail_pending_next = ~dropped_next;
            tail_slot_next = slot_now;
            position_next = 5'd31;
          end
          else begin
            position_next = position + 5'd1;
          end
        end
      end
      last_late_next = block_late;
    end

    // tail end
    if (block_word & block_tail_stop & mode_next) begin
      if ((position_next != 5'd31) & ~dropped_next) begin
        cut_close = 1'b1;
        cut_blocks = (position_next > 5'd27) ? 5'd27 : position_next;
        close_write = count_next[2:0] != 3'd0;
        if (release_valid) begin
          defer_valid = 1'b1;
          defer_slot = slot_now;
          defer_fresh = start_codeword;
        end
        else begin
          release_valid = 1'b1;
          release_eop = 1'b1;
          release_slot = slot_now;
          release_fresh = start_codeword;
        end
      end
      else if (tail_pending_next) begin
        release_valid = 1'b1;
        release_eop = 1'b1;
        release_slot = tail_slot_next;
      end
      tail_pending_next = 1'b0;
      mode_next = 1'b0;
    end
  end

  assign unlock = block_valid & end_accepted;
  assign unlock_port = block_port;

  wire [STATE_WIDTH-1:0] state_next = {dropped_next, last_late_next, hints_next, tail_slot_next, tail_pending_next, entries_next, count_next, codeword_sop_next, slot_next, stamp_next, sop_next, position_next, mode_next};
  wire state_swap = ~block_word & block_next_valid & (block_next_port != state_port);

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (port = 0; port < 8; port = port + 1)
        burst_state[port] <= {STATE_WIDTH{1'b0}};
      state <= {STATE_WIDTH{1'b0}};
      state_port <= 3'd0;
    end
    else if (state_swap) begin
      burst_state[state_port] <= state_next;
      state <= burst_state[block_next_port];
      state_port <= block_next_port;
    end
    else begin
      state <= state_next;
    end
  end

  // CLASSIFIED BLOCK
  assign class_candidate = candidate;
  assign class_block = block_valid & (data_block | parity_block) & ~dropped_next;
  assign class_port = block_port;
  assign class_position = position;
  assign class_slot = slot_now;
  assign class_start = start_codeword;
  assign class_short = short_close;
  assign class_short_blocks = position - 5'd4;
  assign class_short_erasures = short_erasures;
  assign class_short_sop = state_codeword_sop;
  assign class_short_time = state_stamp;
  assign class_short_late = state_last_late;
  assign class_cut = cut_close;
  assign class_cut_blocks = cut_blocks;
  assign class_cut_word = cut_close & (position_next <= 5'd27);
  assign stage_word = block_word;
  assign stage_next_valid = block_next_valid;
  assign stage_next_port = block_next_port;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      class_next_valid <= 1'b0;
      class_word_valid <= 1'b0;
    end
    else begin
      class_next_valid <= block_next_valid;
      class_word_valid <= block_word;
    end
    class_next_port <= block_word ? block_port : block_next_port;
  end

  // ======================================================================
  // OUTPUT REGISTERS
  // ======================================================================
  // A codeword that starts in the word where the tail ends is cut at once,
  // before its slot is allocated in the next cycle. Its close, erasure and
  // release slots are then taken from free_slot in the allocation cycle.
  reg [4:0] era_slot_held;
  reg [4:0] close_slot_held;
  reg [4:0] tail_slot_held;
  reg tail_fresh;
  reg deferred_fresh;

  assign era_slot = alloc ? free_slot : era_slot_held;
  assign close_slot = alloc ? free_slot : close_slot_held;
  assign tail_slot = tail_fresh ? free_slot : tail_slot_held;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      alloc <= 1'b0;
      era_valid <= 1'b0;
      close_full <= 1'b0;
      close_cut <= 1'b0;
      tail_valid <= 1'b0;
      tail_fresh <= 1'b0;
      deferred_valid <= 1'b0;
      deferred_fresh <= 1'b0;
    end
    else begin
      alloc <= start_codeword & free_valid;
      era_valid <= entry_write | close_write;
      close_full <= full_close;
      close_cut <= cut_close;
      tail_valid <= release_valid | deferred_valid;
      tail_fresh <= release_valid & release_fresh;
      deferred_valid <= defer_valid;
      deferred_fresh <= defer_fresh;
    end
    era_slot_held <= slot_now;
    era_index <= entry_write ? entry_index : count_next[4:3];
    era_data <= entry_write ? entry_data : {8'd0, entries_next};
    close_slot_held <= slot_now;
    close_port <= block_port;
    close_erasures <= count_next;
    close_blocks <= full_close ? 5'd27 : cut_blocks;
    close_sop <= codeword_sop_next;
    // A burst cut in the word of its lock has its stamp only in stamp_next.
    close_time <= stamp_next;
    close_late <= full_close ? block_late : 1'b1;
    tail_slot_held <= release_valid ? release_slot : (deferred_fresh ? free_slot : deferred_slot);
    tail_eop <= release_valid ? release_eop : 1'b1;
    deferred_slot <= defer_slot;
  end

endmodule
