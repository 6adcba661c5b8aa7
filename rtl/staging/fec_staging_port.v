// Intake, write queue and two-slot table of one PHY port.
module fec_staging_port (
  input clk_core,
  input clk_intake,                 // ungated clk_core for the pin registers
  input rst_core_n,
  input scan_en,
  input phy_valid,
  input phy_grant,
  input [63:0] phy_data,
  input port_enable,
  input [8:0] time_low,             // {era, time[7:0]}
  input write_hold,                 // table is busy or the fill slot is still being read
  input write_grant,
  output write_request,
  output [1:0] write_bank,
  output [3:0] write_row,           // {slot, word[4:2]}
  output [63:0] write_data,         // word granted in the previous cycle
  output fill_slot,
  output [5:0] fill_count,
  input accept,                     // freeze the oldest ready slot for the stream
  output accept_valid,
  output accept_slot,
  output [5:0] accept_count,
  output [5:0] accept_close,
  output [5:0] accept_open,
  output [8:0] accept_time,
  output [1:0] accept_time_age,
  output [8:0] accept_open_time,
  output [1:0] accept_open_age,
  output accept_tail_end,
  output slot_ready,
  output overflow,
  output busy                       // keeps the group's clock running
);

`include "fec_defs.vh"

  // A tail that receives no words ends this many cycles after the grant closed
  // (33 words at line rate take 277 cycles).
  localparam [8:0] TAIL_CYCLES = 9'd300;
  localparam [5:0] TAIL_WORDS = FEC_TAIL_WORDS[5:0];

  // INTAKE
  // Valid and grant are registered on the free clock, and the logic below runs
  // from these copies a cycle after the pins. The word is registered as well.
  // Taking it straight into the queue would save 66 flops a port, but the entry
  // gates would then need the write pointer and the queue's room in the pin
  // cycle, which is a deep path. The intake's load window also covers a tail
  // that opens a cycle later.
  //
  // The word and its time are taken every cycle, with no enable, so each PHY
  // pin meets only a flop's D pin. An enable from valid and grant left the
  // pins' paths 13 ps inside their setup budget and the top's hold repair no
  // room. A word is used only when its held valid and grant say so.
  reg valid_held;
  reg grant_held;
  reg grant_last;
  reg tail_open;

  always @(posedge clk_intake) begin
    if (!rst_core_n) begin
      valid_held <= 1'b0;
      grant_held <= 1'b0;
    end
    else begin
      valid_held <= phy_valid;
      grant_held <= phy_grant;
    end
  end

  reg [63:0] intake_data;
  reg [1:0] intake_time;            // capture time, low bits

  // The time is taken with the word so that the stamps keep the pin cycle.
  always @(posedge clk_intake) begin
    intake_data <= phy_data;
    intake_time <= time_low[1:0];
  end

  // TAIL AND GRANT TRACKING
  reg grant_taken;                  // a word of the open grant was taken
  reg reopened;                     // the open grant began inside a tail
  reg [5:0] tail_words;
  reg [8:0] tail_cycles;

  wire in_tail = ~grant_held & (grant_last | tail_open);
  wire take = valid_held & port_enable & (grant_held | grant_last | tail_open);
  wire take_tail = take & ~grant_held;
  wire [5:0] tail_count = grant_last ? 6'd0 : tail_words;
  wire [8:0] cycle_count = grant_last ? 9'd0 : tail_cycles;
  wire last_cycle = cycle_count == TAIL_CYCLES - 9'd1;
  wire tail_full = take_tail & ((tail_count == TAIL_WORDS - 6'd1) | last_cycle);
  wire tail_expired = in_tail & ~take_tail & last_cycle;
  wire first_grant = take & grant_held & ~(grant_last & grant_taken);
  wire first_tail = take_tail & (tail_count == 6'd0);
  wire reopen_running = (grant_held & ~grant_last & tail_open) | (grant_held & grant_last & reopened);
  wire reopen_word = first_grant & reopen_running;

  // A tail that ends with no word of its own: by the timeout, or by a reopen
  // whose grant closes again before its first word, which would otherwise
  // carry the end.
  wire tail_stop = tail_expired | (grant_last & ~grant_held & reopened);

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      grant_last <= 1'b0;
      grant_taken <= 1'b0;
      reopened <= 1'b0;
      tail_open <= 1'b0;
      tail_words <= 6'd0;
      tail_cycles <= 9'd0;
    end
    else begin
      grant_last <= grant_held;
      grant_taken <= grant_held & ((grant_last & grant_taken) | take);
      reopened <= reopen_running & ~take;
      tail_open <= in_tail & ~tail_full & ~tail_expired;
      tail_words <= tail_count + {5'd0, take_tail};
      tail_cycles <= cycle_count + 9'd1;
    end
  end

  // WRITE QUEUE
  // Three entries, each loaded from the intake under its own clock gate, so
  // that a word never moves before it is written to its bank. A head
  // waits at most 16 cycles for its bank (seven other ports served in turn,
  // each with a read in between), and a port's words are at least 8 cycles
  // apart, so at most two words queue behind a waiting head.
  wire [191:0] entry_data;
  wire [20:0] entry_flags;          // per entry {reopen, time[1:0], tail_last, first_grant, first_tail, tail}
  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [1:0] queued;

  wire full = queued == 2'd3;
  wire store = take & ~full;

  genvar entry;
  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : g_entry
      wire entry_clk;
      reg [63:0] data;
      reg [6:0] flags;

      fec_clock_gate u_gate (
        .clk(clk_core),
        .enable(store & (write_pointer == entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= intake_data;
        flags <= {reopen_word, intake_time, tail_full, first_grant, first_tail, ~grant_held};
      end

      assign entry_data[64 * entry +: 64] = data;
      assign entry_flags[7 * entry +: 7] = flags;
    end
  endgenerate

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queued <= 2'd0;
    end
    else begin
      if (store)
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      if (write_grant)
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      queued <= queued + {1'b0, store} - {1'b0, write_grant};
    end
  end

  wire head_valid = queued != 2'd0;

  // QUEUED TAIL ENDS
  // A tail end with no word of its own follows the newest queued word, so it
  // is kept with that entry and taken with its write. With the queue empty it
  // goes straight to the slot that holds the port's last word.
  reg [2:0] entry_end;
  wire [1:0] newest = (write_pointer == 2'd0) ? 2'd2 : write_pointer - 2'd1;
  wire [2:0] end_store = {3{store}} & {write_pointer == 2'd2, write_pointer == 2'd1, write_pointer == 2'd0};
  wire [2:0] end_mark = {3{tail_stop & head_valid}} & {newest == 2'd2, newest == 2'd1, newest == 2'd0};
  wire stop_direct = tail_stop & ~head_valid;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      entry_end <= 3'b000;
    else
      entry_end <= (entry_end & ~end_store) | end_mark;
  end

  // The bank takes a word in the cycle after its write was granted. The entry
  // keeps it for that cycle, since a full queue takes no new word.
  reg [1:0] data_pointer;

  always @(posedge clk_core) begin
    data_pointer <= read_pointer;
  end

  wire [63:0] written_data = data_pointer[1] ? entry_data[191:128] : (data_pointer[0] ? entry_data[127:64] : entry_data[63:0]);
  wire [6:0] head_flags = read_pointer[1] ? entry_flags[20:14] : (read_pointer[0] ? entry_flags[13:7] : entry_flags[6:0]);

  assign overflow = take & full;

  wire head_tail = head_flags[0];
  wire head_first_tail = head_flags[1];
  wire head_first_grant = head_flags[2];
  wire head_tail_last = head_flags[3];
  wire head_reopen = head_flags[6];
  wire head_entry_end = read_pointer[1] ? entry_end[2] : (read_pointer[0] ? entry_end[1] : entry_end[0]);
  wire [1:0] head_age = time_low[1:0] - head_flags[5:4];

  // The head is followed by a tail end: its own, one queued behind it, or one
  // in this cycle when it is the only word queued.
  wire head_end = head_tail_last | head_entry_end | (tail_stop & (queued == 2'd1));

  // SLOT TABLE
  reg fill;
  reg [5:0] count [0:1];
  reg [1:0] ready;                  // offered to the stream, pulsed once
  reg [1:0] frozen;
  reg [1:0] sealed;
  reg [1:0] close_valid;
  reg [4:0] close_index [0:1];
  reg [1:0] open_valid;
  reg [4:0] open_index [0:1];
  reg [1:0] tail_end;
  reg [1:0] held;                   // holds the port's last word, whose tail end is not yet known
  reg [1:0] two_grants;             // does not start in a tail and holds words before and after an open
  reg [1:0] late_end;               // two_grants slot: a later tail ended with its last word
  reg [8:0] slot_time [0:1];        // era and low bits of the time at the write
  reg [1:0] time_age [0:1];
  reg [8:0] open_time [0:1];
  reg [1:0] open_age [0:1];

  wire other = ~fill;
  wire [5:0] words = count[fill];
  wire fill_closed = words[5] | sealed[fill] | frozen[fill];
  wire other_waiting = ready[other] & ~frozen[other];
  wire other_free = frozen[other] | (count[other] == 6'd0);

  // A slot records one close and one open. A second one of either, or a tail
  // after the slot's tail ended, seals the slot and starts the next.
  //
  // A slot that starts in a tail holds a close at index 0 that only marks the
  // tail's words. Once that tail has ended and a new grant has opened, the
  // words before the open index are known to be tail words, so a close of the
  // new grant moves the close index instead of sealing.
  //
  // The slice reads a tail end at the word before a nonzero open index in
  // every slot, and the tail end flag as a later end at the slot's last word.
  // A slot that starts in a tail records that later end by moving its close
  // past its last word, so it takes the new grant's words only up to index
  // 30. A slot that does not start in a tail keeps its close, since a move
  // would turn its first words into tail words, and sets late_end instead.
  // A new grant's first word seals such a slot when the other slot is free,
  // and else the slot takes the grant's words and is sealed once the other
  // slot is free. An offered slot takes no more words.
  wire fill_leading = close_valid[fill] & (close_index[fill] == 5'd0);
  wire close_movable = fill_leading & open_valid[fill] & tail_end[fill];
  wire conflict = (words != 6'd0) & (ready[fill]
    | (head_first_tail & (close_valid[fill] | tail_end[fill]) & ~close_movable)
    | (head_first_grant & (open_valid[fill] | (~fill_leading & other_free)))
    | (~head_tail & (words == 6'd31) & (head_first_grant | (open_valid[fill] & (open_index[fill] != 5'd0)))));

  wire table_free = ~accept & ~write_hold;

  // The write request is registered so that the banks' arbitration starts
  // from flops. A port is therefore not asked again in the cycle after a
  // write or after its slot was frozen, when the registered view is one step
  // old; its words are at least eight cycles apart, so nothing is lost.
  reg request_q;
  reg [1:0] bank_q;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      request_q <= 1'b0;
    else
      request_q <= head_valid & ~fill_closed & ~conflict & table_free & ~write_grant;
    bank_q <= words[1:0];
  end

  assign write_request = request_q & ~accept;
  wire seal_word = head_valid & ~fill_closed & conflict & table_free;
  wire seal = seal_word | (~fill_closed & table_free & two_grants[fill] & other_free);
  wire switch_fill = fill_closed & other_free & ~accept;

  // TAIL ENDS
  // A tail end goes to the slot that holds the port's last word, which is
  // not offered while it is held. The slot's close moves past its last word
  // when the slot already ends a tail at its open index. A reopen word ends
  // the tail with the word before it: at the open index of its own slot, or
  // in the slot that it seals or that it follows when full.
  wire movable_0 = (close_valid[0] & (close_index[0] == 5'd0) & open_valid[0] & tail_end[0]) | two_grants[0];
  wire movable_1 = (close_valid[1] & (close_index[1] == 5'd0) & open_valid[1] & tail_end[1]) | two_grants[1];
  wire movable_other = fill ? movable_0 : movable_1;
  wire movable_fill = fill ? movable_1 : movable_0;
  wire two_grants_other = fill ? two_grants[0] : two_grants[1];
  wire end_other = write_grant & head_reopen & (words == 6'd0) & held[other];
  wire move_after = head_end & ~head_tail & (close_movable | (head_first_grant & (words != 6'd0) & fill_leading));
  wire late_after = head_end & ~head_tail & (two_grants[fill] | (head_first_grant & (words != 6'd0) & ~fill_leading));

  // OFFER
  // A slot is offered once it is sealed, full or ends a tail, and its last
  // word's tail end is known. The fill slot waits until the other slot is
  // taken or empty, so that the older one goes first and a port never sends
  // two ready pulses at once.
  wire settled_0 = (count[0] != 6'd0) & ~held[0] & ~ready[0] & ~frozen[0] & (sealed[0] | tail_end[0] | count[0][5]);
  wire settled_1 = (count[1] != 6'd0) & ~held[1] & ~ready[1] & ~frozen[1] & (sealed[1] | tail_end[1] | count[1][5]);
  wire offer_other = fill ? settled_0 : settled_1;
  wire offer_fill = (fill ? settled_1 : settled_0) & other_free & ~head_valid;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      fill <= 1'b0;
      count[0] <= 6'd0;
      count[1] <= 6'd0;
      ready <= 2'b00;
      frozen <= 2'b00;
      sealed <= 2'b00;
      close_valid <= 2'b00;
      open_valid <= 2'b00;
      tail_end <= 2'b00;
      held <= 2'b00;
      two_grants <= 2'b00;
      late_end <= 2'b00;
    end
    else begin
      if (write_grant) begin
        count[fill] <= words + 6'd1;
        if ((head_tail & (head_first_tail | (words == 6'd0))) | move_after)
          close_valid[fill] <= 1'b1;
        if (head_first_grant & (words != 6'd0) & ~fill_leading)
          two_grants[fill] <= 1'b1;
        if (head_first_grant)
          open_valid[fill] <= 1'b1;
        if (late_after)
          late_end[fill] <= 1'b1;
        if (head_end | (head_reopen & (words != 6'd0)))
          tail_end[fill] <= 1'b1;
        else if (head_first_tail & close_movable)
          tail_end[fill] <= 1'b0;
        held[fill] <= ~head_end;
        held[other] <= 1'b0;
      end

      if (end_other & ~movable_other)
        tail_end[other] <= 1'b1;
      if (end_other & movable_other & ~two_grants_other)
        close_valid[other] <= 1'b1;
      if (end_other & two_grants_other)
        late_end[other] <= 1'b1;

      if (stop_direct & held[0]) begin
        held[0] <= 1'b0;
        if (~movable_0)
          tail_end[0] <= 1'b1;
        else if (two_grants[0])
          late_end[0] <= 1'b1;
        else
          close_valid[0] <= 1'b1;
      end
      if (stop_direct & held[1]) begin
        held[1] <= 1'b0;
        if (~movable_1)
          tail_end[1] <= 1'b1;
        else if (two_grants[1])
          late_end[1] <= 1'b1;
        else
          close_valid[1] <= 1'b1;
      end

      if (offer_fill)
        ready[fill] <= 1'b1;
      if (offer_other)
        ready[other] <= 1'b1;
      if (seal)
        sealed[fill] <= 1'b1;

      // The word that seals the slot is the port's next word, so the slot's
      // last word gets no later tail end. A reopen word ends the tail here.
      if (seal_word) begin
        held[fill] <= 1'b0;
        if (head_reopen & two_grants[fill])
          late_end[fill] <= 1'b1;
        else if (head_reopen & movable_fill)
          close_valid[fill] <= 1'b1;
        else if (head_reopen)
          tail_end[fill] <= 1'b1;
      end

      if (accept & accept_valid)
        frozen[accept_slot] <= 1'b1;

      if (switch_fill) begin
        fill <= other;
        count[other] <= 6'd0;
        ready[other] <= 1'b0;
        frozen[other] <= 1'b0;
        sealed[other] <= 1'b0;
        close_valid[other] <= 1'b0;
        open_valid[other] <= 1'b0;
        tail_end[other] <= 1'b0;
        held[other] <= 1'b0;
        two_grants[other] <= 1'b0;
        late_end[other] <= 1'b0;
      end
    end
  end

  // Indices and times need no reset, their valid flags cover them.
  //
  // The times are not enabled by the bank's grant, which arrives late. They
  // follow the head while it waits for its bank, as long as the slot is empty
  // or has no open yet, and so hold the values of the write when it comes. A
  // slot is never offered while it is empty, and an open time only with its
  // valid flag, so the values in between are never used.
  wire open_waiting = head_valid & head_first_grant & ~open_valid[fill];

  always @(posedge clk_core) begin
    if (words == 6'd0) begin
      slot_time[fill] <= time_low;
      time_age[fill] <= head_age;
    end
    if (open_waiting) begin
      open_index[fill] <= words[4:0];
      open_time[fill] <= time_low;
      open_age[fill] <= head_age;
    end
    if (write_grant & head_tail & (head_first_tail | (words == 6'd0)))
      close_index[fill] <= words[4:0];
    if (write_grant & move_after)
      close_index[fill] <= words[4:0] + 5'd1;
    if (end_other & movable_other & ~two_grants_other)
      close_index[other] <= count[other][4:0];
    if (seal_word & head_reopen & movable_fill & ~two_grants[fill])
      close_index[fill] <= words[4:0];
    if (stop_direct & held[0] & movable_0 & ~two_grants[0])
      close_index[0] <= count[0][4:0];
    if (stop_direct & held[1] & movable_1 & ~two_grants[1])
      close_index[1] <= count[1][4:0];
  end

  assign write_bank = bank_q;
  assign write_row = {fill, words[4:2]};
  assign write_data = written_data;
  assign fill_slot = fill;
  assign fill_count = words;

  assign slot_ready = offer_fill | offer_other;

  // A fill slot can close, the other slot become free or a slot be offered
  // only by a write, a seal, a tail end or an accepted request, so the cycle
  // after one of them is enough to let the switch or the offer take place.
  // An accepted request keeps the group's stream busy in that cycle anyway.
  reg kick;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      kick <= 1'b0;
    else
      kick <= write_grant | seal | stop_direct;
  end

  assign busy = grant_held | grant_last | tail_open | head_valid | kick;

  // REQUEST
  // A port offers one slot at a time, the older one first. The slice ends a
  // tail at the word before a nonzero open index by itself, so the flag sent
  // marks only a tail end at the slot's last word. A slot that starts in a
  // tail and has its close still at index 0 ended that tail before its open.
  wire [1:0] lead_open = close_valid & open_valid & {close_index[1] == 5'd0, close_index[0] == 5'd0};
  wire [1:0] last_end = (two_grants & late_end) | (~two_grants & tail_end & ~lead_open);
  assign accept_valid = other_waiting | (ready[fill] & ~frozen[fill]);
  assign accept_slot = other_waiting ? other : fill;
  assign accept_count = count[accept_slot];
  assign accept_close = {close_valid[accept_slot], close_index[accept_slot]};
  assign accept_open = {open_valid[accept_slot], open_index[accept_slot]};
  assign accept_time = slot_time[accept_slot];
  assign accept_time_age = time_age[accept_slot];
  assign accept_open_time = open_time[accept_slot];
  assign accept_open_age = open_age[accept_slot];
  assign accept_tail_end = last_end[accept_slot];

endmodule
