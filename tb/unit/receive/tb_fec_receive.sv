
module tb_fec_receive;

  // STIMULUS FILES
  localparam integer MAX_WORDS = 16384;
  localparam integer MAX_RECORDS = 1024;
  localparam integer WORD_RATE = 9;
  localparam [31:0] TIME_ORIGIN = 32'h1000;
  localparam [31:0] TIME_LOAD_STEP = 32'h3000_0000;   // new era's times, ahead of the old
  localparam integer SHORT_LATENCY = 10;   // cycles from the end delimiter's last word

  reg [63:0] words [0:MAX_WORDS-1];
  reg [127:0] port_table [0:7];
  reg [2399:0] expect_table [0:MAX_RECORDS-1];
  integer record_count;
  integer port_base [0:7];
  integer port_length [0:7];
  integer port_close [0:7];
  integer port_load [0:7];       // first word of the port in the new era

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #1 clk = ~clk;
  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  reg stg_next_valid;
  reg [2:0] stg_next_port;
  reg stg_rd_valid;
  reg stg_rd_first;
  reg stg_rd_last;
  reg [63:0] stg_rd_data;
  reg [2:0] stg_rd_port;
  reg stg_rd_tail;
  reg [31:0] stg_rd_time;
  reg stg_rd_tail_end;
  reg stg_rd_rebase;
  wire free_valid;
  wire [3:0] free_slot;
  wire alloc;
  wire pay_valid;
  wire [3:0] pay_slot;
  wire [4:0] pay_index;
  wire [63:0] pay_data;
  wire era_valid;
  wire [3:0] era_slot;
  wire [1:0] era_index;
  wire [63:0] era_data;
  wire cw_valid;
  wire [3:0] cw_slot;
  wire [2:0] cw_port;
  wire [255:0] cw_syndromes;
  wire cw_zero;
  wire [4:0] cw_erasures;
  wire [4:0] cw_blocks;
  wire cw_sop;
  wire [31:0] cw_time;
  wire cw_late;
  wire cw_cut;
  wire cw_tail_valid;
  wire [3:0] cw_tail_slot;
  wire cw_tail_eop;

  fec_receive dut (
    .clk_core            (clk),
    .rst_core_n          (rst_n),
    .scan_en             (1'b0),
    .stg_next_valid      (stg_next_valid),
    .stg_next_port       (stg_next_port),
    .stg_rd_valid        (stg_rd_valid),
    .stg_rd_first        (stg_rd_first),
    .stg_rd_last         (stg_rd_last),
    .stg_rd_data         (stg_rd_data),
    .stg_rd_port         (stg_rd_port),
    .stg_rd_tail         (stg_rd_tail),
    .stg_rd_time         (stg_rd_time),
    .stg_rd_tail_end     (stg_rd_tail_end),
    .stg_rd_rebase       (stg_rd_rebase),
    .set_burst_threshold (4'd6),
    .set_end_threshold   (4'd3),
    .set_use_hints       (1'b1),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .alloc               (alloc),
    .pay_valid           (pay_valid),
    .pay_slot            (pay_slot),
    .pay_index           (pay_index),
    .pay_data            (pay_data),
    .era_valid           (era_valid),
    .era_slot            (era_slot),
    .era_index           (era_index),
    .era_data            (era_data),
    .cw_valid            (cw_valid),
    .cw_slot             (cw_slot),
    .cw_port             (cw_port),
    .cw_syndromes        (cw_syndromes),
    .cw_zero             (cw_zero),
    .cw_erasures         (cw_erasures),
    .cw_blocks           (cw_blocks),
    .cw_sop              (cw_sop),
    .cw_time             (cw_time),
    .cw_late             (cw_late),
    .cw_cut              (cw_cut),
    .cw_tail_valid       (cw_tail_valid),
    .cw_tail_slot        (cw_tail_slot),
    .cw_tail_eop         (cw_tail_eop)
  );

  integer errors = 0;
  reg verbose = 1'b0;
  task automatic fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  // ======================================================================
  // STAGING MODEL
  // ======================================================================
  // The model follows the staging's chooser and read pipeline. A slot is
  // picked in round-robin order when no picked slot waits and no read is due
  // after the present cycle, taken in the next cycle, and read from the cycle
  // after the take. The announcement is at the pins in the cycle after the
  // take, and each word four cycles after its read.
  localparam integer READ_DELAY = 4;

  integer arrived [0:7];         // words of the port that have arrived
  integer assigned [0:7];        // words given to slots
  integer ready_start [0:7][0:1];
  integer ready_count [0:7][0:1];
  integer ready_number [0:7];    // slots ready and not taken
  integer taken [0:7];           // slots taken and not yet read to the end
  integer drive_cycle [0:MAX_WORDS-1];
  reg immediate;                 // every word has arrived from the start

  reg chosen_valid = 1'b0;
  integer chosen_port = 0;
  integer last_chosen = 7;
  reg pending_valid = 1'b0;
  integer pending_port = 0;
  integer pending_start = 0;
  integer pending_count = 0;
  reg stream_active = 1'b0;
  reg stream_idle = 1'b1;
  integer stream_port = 0;
  integer stream_start = 0;
  integer stream_count = 0;
  integer stream_index = 0;

  // read pipeline: {first, last, port, slot start, slot count, word number}
  reg line_valid [0:READ_DELAY-2];
  reg line_first [0:READ_DELAY-2];
  reg line_last [0:READ_DELAY-2];
  integer line_port [0:READ_DELAY-2];
  integer line_start [0:READ_DELAY-2];
  integer line_count [0:READ_DELAY-2];
  integer line_word [0:READ_DELAY-2];

  integer last_drive = -100;
  integer swaps = 0;
  integer slots_streamed = 0;
  integer short_slots = 0;
  integer forwards = 0;

  always @(posedge clk)
    if (dut.u_syndrome.forward)
      forwards = forwards + 1;

  integer p;
  integer n;
  integer k;
  integer word_number;
  reg start;
  reg issue;
  reg issue_first;
  reg issue_last;
  reg slot_ends;
  integer issue_port;
  integer issue_start;
  integer issue_count;
  integer issue_index;
  integer pick;

  always @(posedge clk) begin
    if (!rst_n) begin
      stg_next_valid <= 1'b0;
      stg_rd_valid <= 1'b0;
      for (k = 0; k < READ_DELAY - 1; k = k + 1)
        line_valid[k] = 1'b0;
    end
    else begin
      // arrivals and ready slots
      for (p = 0; p < 8; p = p + 1) begin
        if (immediate)
          arrived[p] = port_length[p];
        else if ((cycle % WORD_RATE) == p && arrived[p] < port_length[p])
          arrived[p] = arrived[p] + 1;
        if (ready_number[p] + taken[p] < 2 && assigned[p] < port_length[p]
            && (arrived[p] - assigned[p] >= 32 || arrived[p] == port_length[p])) begin
          n = ready_number[p];
          ready_start[p][n] = assigned[p];
          ready_count[p][n] = (arrived[p] - assigned[p] >= 32) ? 32 : arrived[p] - assigned[p];
          assigned[p] = assigned[p] + ready_count[p][n];
          ready_number[p] = ready_number[p] + 1;
        end
      end

      // read issue
      start = stream_idle && pending_valid;
      issue = start || stream_active;
      if (start) begin
        issue_port = pending_port;
        issue_start = pending_start;
        issue_count = pending_count;
        issue_index = 0;
      end
      else begin
        issue_port = stream_port;
        issue_start = stream_start;
        issue_count = stream_count;
        issue_index = stream_index;
      end
      issue_first = issue_index == 0;
      issue_last = issue_index == issue_count - 1;

      // pick and take
      slot_ends = pending_valid ? (stream_idle && pending_count == 1) : !(stream_active && stream_index != stream_count - 1);
      pick = -1;
      if (!chosen_valid && slot_ends)
        for (n = 8; n >= 1; n = n - 1)
          if (ready_number[(last_chosen + n) % 8] > 0)
            pick = (last_chosen + n) % 8;
      stg_next_valid <= chosen_valid;
      stg_next_port <= chosen_port[2:0];
      if (chosen_valid) begin
        p = chosen_port;
        pending_port = p;
        pending_start = ready_start[p][0];
        pending_count = ready_count[p][0];
        ready_start[p][0] = ready_start[p][1];
        ready_count[p][0] = ready_count[p][1];
        ready_number[p] = ready_number[p] - 1;
        taken[p] = taken[p] + 1;
      end
      pending_valid = chosen_valid || (pending_valid && !start);
      chosen_valid = pick >= 0;
      if (pick >= 0) begin
        chosen_port = pick;
        last_chosen = pick;
      end

      // stream registers
      if (start) begin
        stream_port = issue_port;
        stream_start = issue_start;
        stream_count = issue_count;
      end
      stream_index = issue ? issue_index + 1 : stream_index;
      stream_active = issue && !issue_last;
      stream_idle = !issue;
      if (issue && issue_last)
        taken[issue_port] = taken[issue_port] - 1;

      // pins
      stg_rd_valid <= 1'b0;
      stg_rd_first <= 1'b0;
      stg_rd_last <= 1'b0;
      stg_rd_rebase <= 1'b0;
      if (line_valid[READ_DELAY - 2]) begin
        p = line_port[READ_DELAY - 2];
        word_number = line_word[READ_DELAY - 2];
        stg_rd_valid <= 1'b1;
        stg_rd_first <= line_first[READ_DELAY - 2];
        stg_rd_last <= line_last[READ_DELAY - 2];
        stg_rd_data <= words[word_number];
        stg_rd_port <= p[2:0];
        stg_rd_tail <= word_number - port_base[p] >= port_close[p];
        stg_rd_tail_end <= word_number - port_base[p] + 1 == port_length[p];
        drive_cycle[word_number] = cycle;
        if (line_first[READ_DELAY - 2]) begin
          if (slots_streamed > 0 && cycle == last_drive + 2)
            swaps = swaps + 1;
          slots_streamed = slots_streamed + 1;
          if (line_count[READ_DELAY - 2] < 5)
            short_slots = short_slots + 1;
          stg_rd_time <= TIME_ORIGIN + ((line_start[READ_DELAY - 2] * 25) >> 6)
                         + ((line_start[READ_DELAY - 2] >= port_load[p]) ? TIME_LOAD_STEP : 32'd0);
        end
        // The staging sends the first-word time in the new era with the
        // slot's first word of that era, and holds it to the slot's end.
        else if (word_number - port_base[p] == port_load[p]) begin
          stg_rd_rebase <= 1'b1;
          stg_rd_time <= TIME_ORIGIN + ((line_start[READ_DELAY - 2] * 25) >> 6) + TIME_LOAD_STEP;
        end
        if (line_last[READ_DELAY - 2])
          last_drive = cycle;
      end
      for (k = READ_DELAY - 2; k > 0; k = k - 1) begin
        line_valid[k] = line_valid[k - 1];
        line_first[k] = line_first[k - 1];
        line_last[k] = line_last[k - 1];
        line_port[k] = line_port[k - 1];
        line_start[k] = line_start[k - 1];
        line_count[k] = line_count[k - 1];
        line_word[k] = line_word[k - 1];
      end
      line_valid[0] = issue;
      line_first[0] = issue_first;
      line_last[0] = issue_last;
      line_port[0] = issue_port;
      line_start[0] = issue_start;
      line_count[0] = issue_count;
      line_word[0] = port_base[issue_port] + issue_start + issue_index;
    end
  end

  // ======================================================================
  // BACK-END MODEL
  // ======================================================================
  reg [63:0] buffer [0:15][0:31];
  reg [63:0] erasure_list [0:15][0:3];
  integer free_list [0:15];
  integer free_number;
  integer slot_record [0:15];    // record checked in that slot, -1 when free
  reg slot_closed [0:15];
  reg slot_released [0:15];
  integer slot_check_cycle [0:15];

  reg free_valid_q = 1'b1;
  reg [3:0] free_slot_q = 4'd0;
  assign free_valid = free_valid_q;
  assign free_slot = free_slot_q;

  integer next_record [0:7];     // next expected record of each port
  integer record_port [0:MAX_RECORDS-1];
  reg record_seen [0:MAX_RECORDS-1];
  integer checked = 0;
  integer shortened = 0;
  integer cut = 0;
  integer latency_full = 0;
  integer latency_short = 0;
  integer latency;
  integer r;
  integer s;
  integer j;
  integer limit;
  reg [2399:0] expected;
  reg [63:0] want;
  reg [63:0] mask;
  reg [7:0] position;

  task automatic release_slot(input integer slot);
    begin
      free_list[free_number] = slot;
      free_number = free_number + 1;
      slot_record[slot] = -1;
      slot_closed[slot] = 1'b0;
      slot_released[slot] = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (alloc) begin
        if (free_number == 0)
          fail("alloc with no free slot");
        for (n = 0; n < free_number - 1; n = n + 1)
          free_list[n] = free_list[n + 1];
        free_number = free_number - 1;
      end
      if (pay_valid)
        buffer[pay_slot][pay_index] = pay_data;
      if (era_valid)
        erasure_list[era_slot][era_index] = era_data;

      if (cw_valid) begin
        p = cw_port;
        r = -1;
        for (n = 0; n < record_count; n = n + 1)
          if (r < 0 && record_port[n] == p && !record_seen[n])
            r = n;
        if (r < 0) begin
          fail("codeword with no expected record");
        end
        else begin
          record_seen[r] = 1'b1;
          expected = expect_table[r];
          checked = checked + 1;
          latency = cycle - drive_cycle[port_base[p] + expected[15:3]] - 2;
          if (verbose)
            $display("cycle %0d: port %0d slot %0d kind %0d blocks %0d/%0d sop %0d cut %0d latency %0d last word %0d",
                     cycle, p, cw_slot, expected[17:16], cw_blocks, expected[22:18], cw_sop, cw_cut, latency, expected[15:3]);
          if (expected[17:16] == 2'd0) begin
            if (latency > latency_full)
              latency_full = latency;
            if (latency > 4)
              fail("codeword end later than four cycles after its last word");
          end
          if (expected[17:16] == 2'd1) begin
            shortened = shortened + 1;
            if (latency > latency_short)
              latency_short = latency;
            if (latency > SHORT_LATENCY)
              fail("shortened codeword end later than its limit after the end delimiter");
          end
          if (expected[17:16] == 2'd2)
            cut = cut + 1;
          if (cw_cut != (expected[17:16] == 2'd2))
            fail("cut flag");
          if (cw_blocks != expected[22:18])
            fail("block count");
          if (expected[17:16] != 2'd2) begin
            if (cw_syndromes != expected[319:64])
              fail("syndromes");
            if (cw_zero != expected[63])
              fail("zero flag");
            if (cw_erasures != expected[27:23])
              fail("erasure count");
          end
          if (cw_sop != expected[28])
            fail("start of burst");
          if (cw_sop && (cw_time > expected[60:29] + 1 || cw_time + 1 < expected[60:29]))
            fail("burst stamp more than one quantum off");
          if (cw_late != expected[61])
            fail("late flag");
          if (slot_record[cw_slot] != -1)
            fail("codeword slot already closed");
          slot_record[cw_slot] = r;
          slot_closed[cw_slot] = 1'b1;
          slot_check_cycle[cw_slot] = cycle + 4;
        end
      end

      if (cw_tail_valid) begin
        s = cw_tail_slot;
        if (!slot_closed[s] || slot_released[s])
          fail("eop release for a slot with no closed codeword");
        else begin
          slot_released[s] = 1'b1;
          expected = expect_table[slot_record[s]];
          if (cw_tail_eop != expected[62])
            fail("eop release flag");
        end
      end

      // payload and erasure list, a few cycles after the close
      for (s = 0; s < 16; s = s + 1) begin
        if (slot_closed[s] && slot_released[s] && cycle >= slot_check_cycle[s]) begin
          expected = expect_table[slot_record[s]];
          limit = (expected[17:16] == 2'd0) ? 27 : expected[22:18];
          for (j = 0; j <= limit; j = j + 1) begin
            want = expected[320 + 64 * j +: 64];
            if (buffer[s][j] !== want) begin
              $display("  slot %0d word %0d got %h want %h", s, j, buffer[s][j], want);
              fail("payload word");
            end
          end
          for (j = 0; j < expected[27:23]; j = j + 1) begin
            position = erasure_list[s][j / 8][8 * (j % 8) +: 8];
            if (position !== expected[2112 + 8 * j +: 8])
              fail("erasure position");
          end
          release_slot(s);
        end
      end
      free_valid_q <= free_number > 0;
      free_slot_q <= free_list[0][3:0];
    end
  end

  // Block trace of one port for debugging (+trace=PORT).
  integer trace_port = -1;
  always @(posedge clk) begin
    if (trace_port >= 0 && dut.u_aligner.cut_valid && dut.u_aligner.cut_port == trace_port)
      $display("trace cycle %0d cut pointer %0d lock %0d found %0d start %0d cutting %0d aport %0d data %h",
               cycle, dut.u_aligner.aligner_pointer, dut.u_aligner.aligner_lock, dut.found, dut.u_aligner.start,
               dut.u_aligner.cutting, dut.u_aligner.aligner_port, dut.u_aligner.cut_window[191:128]);
  end
  always @(posedge clk) begin
    if (trace_port >= 0 && dut.u_aligner.block_valid && dut.u_aligner.block_port == trace_port)
      $display("trace cycle %0d port %0d mode %0d position %0d header %b end %0d lock %0d",
               cycle, trace_port, dut.u_aligner.mode_next, dut.u_aligner.position, dut.block[1:0],
               dut.end_found, dut.u_aligner.block_lock);
  end

  // ======================================================================
  // RUN
  // ======================================================================
  reg [1023:0] path;
  integer timeout;
  initial begin
    verbose = $test$plusargs("verbose");
    immediate = $test$plusargs("immediate");
    if (!$value$plusargs("trace=%d", trace_port))
      trace_port = -1;
    if (!$value$plusargs("vectors=%s", path))
      path = "build/unit_receive";
    $readmemh({path, "/words.hex"}, words);
    $readmemh({path, "/ports.hex"}, port_table);
    for (n = 0; n < MAX_RECORDS; n = n + 1)
      expect_table[n] = {2400{1'b1}};
    $readmemh({path, "/expect.hex"}, expect_table);
    record_count = 0;
    while (record_count < MAX_RECORDS && expect_table[record_count] !== {2400{1'b1}})
      record_count = record_count + 1;
    for (p = 0; p < 8; p = p + 1) begin
      port_base[p] = port_table[p][127:96];
      port_length[p] = port_table[p][95:64];
      port_close[p] = port_table[p][63:32];
      port_load[p] = port_table[p][31:0];
      arrived[p] = 0;
      assigned[p] = 0;
      ready_number[p] = 0;
      taken[p] = 0;
    end
    for (n = 0; n < record_count; n = n + 1) begin
      record_port[n] = expect_table[n][2:0];
      record_seen[n] = 1'b0;
    end
    free_number = 16;
    for (n = 0; n < 16; n = n + 1) begin
      free_list[n] = n;
      slot_record[n] = -1;
      slot_closed[n] = 1'b0;
      slot_released[n] = 1'b0;
    end
    $display("%0d codewords expected", record_count);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    timeout = 0;
    while (checked < record_count && timeout < 200000) begin
      @(posedge clk);
      timeout = timeout + 1;
    end
    repeat (50) @(posedge clk);

    for (n = 0; n < record_count; n = n + 1)
      if (!record_seen[n])
        fail("expected codeword never closed");
    $display("codewords %0d (shortened %0d, cut %0d), slots %0d (%0d of 1 to 4 words), one-cycle swaps %0d, syndrome reads bypassed %0d",
             checked, shortened, cut, slots_streamed, short_slots, swaps, forwards);
    $display("latency: full codewords at most %0d cycles, shortened at most %0d cycles", latency_full, latency_short);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
