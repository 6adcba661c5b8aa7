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
  input [9:0] time_low,             // {era, time[7:0]}
  input [7:0] era_low,              // two low bits of each era's time, by era
  input write_hold,                 // table is busy or the fill slot is still being read
  input write_grant,
  output write_request,
  output [1:0] write_bank,
  output [3:0] write_row,           // {slot, word[4:2]}
  output [63:0] write_data,         // word granted in the previous cycle
  output fill_slot,
  output [5:0] fill_count,         // position of the next write
  input read_slot,                  // word that the stream reads, a cycle after its issue
  input [4:0] read_index,
  input [4:0] read_next,            // the position after it
  output reg read_tail,             // a cycle later: the word is a tail word
  output reg read_tail_end,         // and the next position follows a tail end
  output reg read_era_step,         // and it was captured in the era after the word before it
  input accept,                     // freeze the oldest ready slot for the stream
  output accept_valid,
  output accept_slot,
  output [5:0] accept_count,
  output accept_last_end,           // a tail ends with the slot's last word
  output [9:0] accept_time,
  output [1:0] accept_time_era,     // era of that time
  output [1:0] accept_time_age,
  output accept_era_step,           // the first word's era follows the port's word before it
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
  reg [3:0] intake_time;            // capture era and time, low bits

  // The time is taken with the word so that the stamps keep the pin cycle.
  always @(posedge clk_intake) begin
    intake_data <= phy_data;
    intake_time <= {time_low[9:8], time_low[1:0]};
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

  // WORD TIMES
  // Counts the line-rate word times (32 in 268 cycles) that pass between two
  // captured words. The count restarts half a word time into the cycle of
  // each word, so a word on the line-rate pace lands between two steps and
  // the count is exact. It runs on the free clock and stops once saturated.
  reg [8:0] pace;
  reg [5:0] pace_slots;

  wire [9:0] pace_sum = {1'b0, pace} + 10'd32;
  wire pace_step = pace_sum >= 10'd268;
  wire [5:0] slots_now = pace_slots + {5'd0, pace_step};
  wire [4:0] skipped = slots_now[5] ? 5'd31 : ((slots_now == 6'd0) ? 5'd0 : slots_now[4:0] - 5'd1);

  always @(posedge clk_intake) begin
    if (!rst_core_n) begin
      pace <= 9'd134;
      pace_slots <= 6'd32;
    end
    else if (take) begin
      pace <= 9'd134;
      pace_slots <= 6'd0;
    end
    else if (!pace_slots[5]) begin
      pace <= pace_step ? pace_sum[8:0] - 9'd268 : pace_sum[8:0];
      pace_slots <= slots_now;
    end
  end

  // WRITE QUEUE
  // Three entries, each loaded from the intake under its own clock gate, so
  // that a word never moves before it is written to its bank. A head
  // waits at most 16 cycles for its bank (seven other ports served in turn,
  // each with a read in between), and a port's words are at least 8 cycles
  // apart, so at most two words queue behind a waiting head.
  wire [191:0] entry_data;
  wire [38:0] entry_flags;          // per entry {era[1:0], skipped[4:0], reopen, time[1:0], tail_last, first_grant, tail}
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
      reg [12:0] flags;

      fec_clock_gate u_gate (
        .clk(clk_core),
        .enable(store & (write_pointer == entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= intake_data;
        flags <= {intake_time[3:2], skipped, reopen_word, intake_time[1:0], tail_full, first_grant, ~grant_held};
      end

      assign entry_data[64 * entry +: 64] = data;
      assign entry_flags[13 * entry +: 13] = flags;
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
  wire [12:0] head_flags = read_pointer[1] ? entry_flags[38:26] : (read_pointer[0] ? entry_flags[25:13] : entry_flags[12:0]);

  assign overflow = take & full;

  wire head_tail = head_flags[0];
  wire head_first_grant = head_flags[1];
  wire head_tail_last = head_flags[2];
  wire head_reopen = head_flags[5];
  wire [4:0] head_skipped = head_flags[10:6];
  wire [1:0] head_era = head_flags[12:11];
  wire head_entry_end = read_pointer[1] ? entry_end[2] : (read_pointer[0] ? entry_end[1] : entry_end[0]);

  // A word is aged in the time of its own era, also when it was captured
  // before a time load and is written after it.
  wire [1:0] head_age = era_low[2 * head_era +: 2] - head_flags[4:3];

  // The head is followed by a tail end: its own, one queued behind it, or one
  // in this cycle when it is the only word queued.
  wire head_end = head_tail_last | head_entry_end | (tail_stop & (queued == 2'd1));

  // SLOT TABLE
  // Every position of a slot keeps two flags, whether it is a tail word and
  // whether a tail ends with it, so that a slot takes any number of closes
  // and opens. Positions follow time from the slot's first word, whose time
  // the slot keeps, with whether that word's era follows the port's word
  // before it and the positions of the next two era steps.
  reg fill;
  reg [5:0] count [0:1];
  reg [1:0] ready;                  // offered to the stream, pulsed once
  reg [1:0] frozen;
  reg [1:0] sealed;
  reg [1:0] held;                   // holds the port's last word, whose tail end is not yet known
  reg [1:0] tail_end;               // holds a tail end
  reg [1:0] last_end;               // a tail ends with its last word
  reg [1:0] opened;                 // holds a new grant's first word
  reg [9:0] slot_time [0:1];        // first word's capture era, and the time at its write
  reg [1:0] time_era [0:1];         // era of the time at the write
  reg [1:0] time_age [0:1];
  reg [1:0] first_step;             // the first word's era follows the port's word before it
  wire [31:0] tail_word [0:1];      // per position: a tail word
  wire [31:0] after_end [0:1];      // per position: a tail ended with the position before
  reg [4:0] step_first [0:1];       // positions of the first two era steps after the first word, 0 for none
  reg [4:0] step_second [0:1];
  reg [10:0] read_steps;            // the steps of the slot last taken, {first word, first, second}

  wire other = ~fill;
  wire [5:0] words = count[fill];
  wire fill_closed = words[5] | sealed[fill] | frozen[fill];
  wire other_waiting = ready[other] & ~frozen[other];
  wire other_free = frozen[other] | (count[other] == 6'd0);

  // A new grant's first word seals the slot when the other slot is free,
  // unless it is the first one in a slot that starts in a tail. Otherwise
  // the slot takes it at the line-rate word time at which it arrived,
  // counted from the slot's first word, and each position skipped ends a
  // tail. The word times that the words in between skipped are owed until
  // then. One that would land past the slot's end seals it. A ready slot
  // takes no more words.
  reg [5:0] owed;

  // The count and the owed times are added ahead of the head's own skipped
  // times, which come late through the queue's read multiplexer.
  wire catch_up = head_first_grant & (words != 6'd0);
  wire [6:0] lag = {1'b0, owed} + {2'b00, head_skipped};
  wire [6:0] owed_position = {1'b0, words} + {1'b0, owed};
  wire [6:0] target_sum = catch_up ? owed_position + {2'b00, head_skipped} : {1'b0, words};
  wire past_end = target_sum[6] | target_sum[5];
  wire [5:0] target = past_end ? 6'd32 : target_sum[5:0];
  wire conflict = (words != 6'd0) & (ready[fill]
    | (head_first_grant & other_free & (opened[fill] | ~tail_word[fill][0]))
    | past_end);

  wire table_free = ~accept & ~write_hold;

  // The write request and its position are registered so that the banks'
  // arbitration and the flag writes start from flops. A port is therefore
  // not asked again in the cycle after a write or after its slot was frozen,
  // when the registered view is one step old; its words are at least eight
  // cycles apart, so nothing is lost. Between a request and its grant the
  // head, the count and the fill slot stay as they were, so the registered
  // position is the grant's.
  reg request_q;
  reg [4:0] position_q;
  reg catch_up_q;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      request_q <= 1'b0;
    else
      request_q <= head_valid & ~fill_closed & ~conflict & table_free & ~write_grant;
    position_q <= target[4:0];
    catch_up_q <= catch_up;
  end

  assign write_request = request_q & ~accept;
  wire seal_word = head_valid & ~fill_closed & conflict & table_free & ~write_grant;
  wire switch_fill = fill_closed & other_free & ~accept;

  // TAIL ENDS
  // A tail end goes to the slot that holds the port's last word, which is
  // not offered while it is held: with that word's write, as a queued end,
  // or straight to its flags when nothing is queued. A reopen word ends the
  // tail with the word before it, in its own slot or in the slot that it
  // seals or follows.
  wire reopen_after = head_reopen & (words != 6'd0);
  wire end_other = write_grant & head_reopen & (words == 6'd0) & held[other];

  wire end_last_0 = (end_other & fill) | (stop_direct & held[0]) | (seal_word & head_reopen & ~fill);
  wire end_last_1 = (end_other & ~fill) | (stop_direct & held[1]) | (seal_word & head_reopen & fill);

  // OFFER
  // A slot is offered once it is sealed, full or holds a tail end, and its
  // last word's tail end is known. The fill slot waits until the other slot
  // is taken or empty, so that the older one goes first and a port never
  // sends two ready pulses at once.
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
      held <= 2'b00;
      tail_end <= 2'b00;
      last_end <= 2'b00;
      opened <= 2'b00;
      owed <= 6'd0;
    end
    else begin
      if (write_grant) begin
        count[fill] <= {1'b0, position_q} + 6'd1;
        if (head_first_grant | (words == 6'd0))
          owed <= 6'd0;
        else
          owed <= (lag[6] | lag[5]) ? 6'd32 : lag[5:0];
        if (head_first_grant)
          opened[fill] <= 1'b1;
        if (head_end | reopen_after)
          tail_end[fill] <= 1'b1;
        last_end[fill] <= head_end;
        held[fill] <= ~head_end;
        held[other] <= 1'b0;
      end

      if (end_last_0) begin
        tail_end[0] <= 1'b1;
        last_end[0] <= 1'b1;
      end
      if (end_last_1) begin
        tail_end[1] <= 1'b1;
        last_end[1] <= 1'b1;
      end
      if (stop_direct & held[0])
        held[0] <= 1'b0;
      if (stop_direct & held[1])
        held[1] <= 1'b0;

      if (offer_fill)
        ready[fill] <= 1'b1;
      if (offer_other)
        ready[other] <= 1'b1;

      // The word that seals the slot is the port's next word, so the slot's
      // last word gets no later tail end.
      if (seal_word) begin
        sealed[fill] <= 1'b1;
        held[fill] <= 1'b0;
      end

      if (accept & accept_valid)
        frozen[accept_slot] <= 1'b1;

      if (switch_fill) begin
        fill <= other;
        count[other] <= 6'd0;
        ready[other] <= 1'b0;
        frozen[other] <= 1'b0;
        sealed[other] <= 1'b0;
        held[other] <= 1'b0;
        tail_end[other] <= 1'b0;
        last_end[other] <= 1'b0;
        opened[other] <= 1'b0;
        owed <= 6'd0;
      end
    end
  end

  // WORD FLAGS
  // One decoder per port serves both slots. A write sets the flags at its
  // position and, for a new grant's first word that catches up, at the
  // positions it skips. A position keeps whether the position before it
  // ends a tail, so that a tail end is written with the next word, and the
  // end at a slot's last word is kept with the slot. No reset: the stream
  // reads only positions below a slot's count, and every one of them is
  // written first. A refilled slot is written only behind the read, skipped
  // positions included.
  wire write_0 = write_grant & ~fill;
  wire write_1 = write_grant & fill;

  // Era of the port's last word written. A word whose capture era differs
  // from it marks an era step at its position.
  reg [1:0] written_era;
  wire head_step = head_era != written_era;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      written_era <= 2'd0;
    else if (write_grant)
      written_era <= head_era;
  end

  // A new grant's first word that catches up always follows a tail end. A
  // tail word can follow one too, when a grant opened and closed with no
  // word in between, so the slot's own end is taken as well.
  wire end_before = last_end[fill] | head_reopen | catch_up_q;

  genvar position;
  generate
    for (position = 0; position < 32; position = position + 1) begin : g_position
      wire here = position_q == position;
      wire skip = catch_up_q & (words[4:0] <= position) & (position_q > position);
      wire written = here | skip;
      reg tail_0;
      reg tail_1;
      reg after_0;
      reg after_1;

      always @(posedge clk_core) begin
        if (write_0 & written) begin
          tail_0 <= here & head_tail;
          after_0 <= skip | end_before;
        end
        if (write_1 & written) begin
          tail_1 <= here & head_tail;
          after_1 <= skip | end_before;
        end
      end

      assign tail_word[0][position] = tail_0;
      assign tail_word[1][position] = tail_1;
      assign after_end[0][position] = after_0;
      assign after_end[1][position] = after_1;
    end
  endgenerate

  // The flags read are registered here, so that the group's choice of port
  // takes a cycle of its own.
  always @(posedge clk_core) begin
    read_tail <= tail_word[read_slot][read_index];
    read_tail_end <= after_end[read_slot][read_next];
    read_era_step <= (read_index == 5'd0) ? read_steps[10] : ((read_index == read_steps[9:5]) | (read_index == read_steps[4:0]));
  end

  // The time needs no reset. It is not enabled by the bank's grant, which
  // arrives late, but follows the head while the slot is empty, and so holds
  // the values of the first write when it comes. A slot is never offered
  // while it is empty.
  //
  // An era step is recorded a cycle after its write, at least two cycles
  // before the slot can be taken. A slot can be refilled while it is
  // streamed, so the stream reads the steps from a copy taken with the slot.
  // A port's slot is taken at the earliest in the cycle after its last read
  // is issued, whose flags are read in that cycle.
  reg step_write;
  reg step_slot;
  reg [4:0] step_position;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      step_write <= 1'b0;
    else
      step_write <= write_grant & head_step & (words != 6'd0);
    step_slot <= fill;
    step_position <= position_q;
  end

  always @(posedge clk_core) begin
    if (words == 6'd0) begin
      slot_time[fill] <= {head_era, time_low[7:0]};
      time_era[fill] <= time_low[9:8];
      time_age[fill] <= head_age;
      first_step[fill] <= head_step;
      step_first[fill] <= 5'd0;
      step_second[fill] <= 5'd0;
    end
    if (step_write & (step_first[step_slot] == 5'd0))
      step_first[step_slot] <= step_position;
    else if (step_write & (step_second[step_slot] == 5'd0))
      step_second[step_slot] <= step_position;
    if (accept & accept_valid)
      read_steps <= {first_step[accept_slot], step_first[accept_slot], step_second[accept_slot]};
  end

  assign write_bank = position_q[1:0];
  assign write_row = {fill, position_q[4:2]};
  assign write_data = written_data;
  assign fill_slot = fill;
  assign fill_count = target;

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
      kick <= write_grant | seal_word | stop_direct;
  end

  assign busy = grant_held | grant_last | tail_open | head_valid | kick;

  // REQUEST
  // A port offers one slot at a time, the older one first.
  assign accept_valid = other_waiting | (ready[fill] & ~frozen[fill]);
  assign accept_slot = other_waiting ? other : fill;
  assign accept_count = count[accept_slot];
  assign accept_last_end = last_end[accept_slot];
  assign accept_time = slot_time[accept_slot];
  assign accept_time_era = time_era[accept_slot];
  assign accept_time_age = time_age[accept_slot];
  assign accept_era_step = first_step[accept_slot];

endmodule
