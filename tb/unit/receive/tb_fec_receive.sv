
module tb_fec_receive;

  // STIMULUS FILES
  localparam integer MAX_WORDS = 16384;
  localparam integer MAX_RECORDS = 1024;
  localparam integer WORD_RATE = 9;
  localparam integer REQUEST_LATENCY = 6;
  localparam [31:0] TIME_ORIGIN = 32'h1000;
  localparam integer SHORT_LATENCY = 10;   // cycles from the end delimiter's last word

  reg [63:0] words [0:MAX_WORDS-1];
  reg [95:0] port_table [0:7];
  reg [2399:0] expect_table [0:MAX_RECORDS-1];
  integer record_count;
  integer port_base [0:7];
  integer port_length [0:7];
  integer port_close [0:7];

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #1 clk = ~clk;
  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  reg [7:0] stg_slot_ready;
  reg stg_rd_valid;
  reg stg_rd_first;
  reg stg_rd_last;
  reg [63:0] stg_rd_data;
  reg [2:0] stg_rd_port;
  reg [5:0] stg_rd_count;
  reg [5:0] stg_rd_close;
  reg [5:0] stg_rd_open;
  reg [31:0] stg_rd_time;
  reg [31:0] stg_rd_open_time;
  reg stg_rd_tail_end;
  wire stg_req_valid;
  wire [2:0] stg_req_port;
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
    .stg_req_valid       (stg_req_valid),
    .stg_req_port        (stg_req_port),
    .stg_slot_ready      (stg_slot_ready),
    .stg_rd_valid        (stg_rd_valid),
    .stg_rd_first        (stg_rd_first),
    .stg_rd_last         (stg_rd_last),
    .stg_rd_data         (stg_rd_data),
    .stg_rd_port         (stg_rd_port),
    .stg_rd_count        (stg_rd_count),
    .stg_rd_close        (stg_rd_close),
    .stg_rd_open         (stg_rd_open),
    .stg_rd_time         (stg_rd_time),
    .stg_rd_open_time    (stg_rd_open_time),
    .stg_rd_tail_end     (stg_rd_tail_end),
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
  integer arrived [0:7];         // words of the port that have arrived
  integer assigned [0:7];        // words given to slots
  integer ready_start [0:7][0:1];
  integer ready_count [0:7][0:1];
  integer ready_number [0:7];    // slots ready and not requested
  integer ready_since [0:7];
  integer requested [0:7];       // requests waiting to stream, per port
  integer drive_cycle [0:MAX_WORDS-1];

  integer request_port_queue [0:7];
  integer request_cycle_queue [0:7];
  integer request_number = 0;

  integer stream_port = -1;
  integer stream_start = 0;
  integer stream_count = 0;
  integer stream_index = 0;
  integer last_drive = -100;
  integer last_count = 0;
  integer swaps = 0;
  integer swap_misses = 0;
  integer outstanding = 0;
  integer slots_streamed = 0;

  integer p;
  integer n;
  integer word_number;
  integer deadline;
  reg any_waiting;

  always @(posedge clk) begin
    if (!rst_n) begin
      stg_slot_ready <= 8'd0;
      stg_rd_valid <= 1'b0;
    end
    else begin
      // arrivals and ready slots
      stg_slot_ready <= 8'd0;
      for (p = 0; p < 8; p = p + 1) begin
        if ((cycle % WORD_RATE) == p && arrived[p] < port_length[p])
          arrived[p] = arrived[p] + 1;
        if (ready_number[p] + requested[p] < 2 && assigned[p] < port_length[p]
            && (arrived[p] - assigned[p] >= 32 || arrived[p] == port_length[p])) begin
          n = ready_number[p] + requested[p];
          ready_start[p][n] = assigned[p];
          ready_count[p][n] = (arrived[p] - assigned[p] >= 32) ? 32 : arrived[p] - assigned[p];
          assigned[p] = assigned[p] + ready_count[p][n];
          if (ready_number[p] == 0)
            ready_since[p] = cycle;
          ready_number[p] = ready_number[p] + 1;
          stg_slot_ready[p] <= 1'b1;
        end
      end

      // requests
      if (stg_req_valid) begin
        if (ready_number[stg_req_port] == 0)
          fail("request without a ready slot");
        if (outstanding == 2)
          fail("third request before the first word");
        ready_number[stg_req_port] = ready_number[stg_req_port] - 1;
        requested[stg_req_port] = requested[stg_req_port] + 1;
        request_port_queue[request_number] = stg_req_port;
        request_cycle_queue[request_number] = cycle;
        request_number = request_number + 1;
        outstanding = outstanding + 1;
      end

      // stream
      stg_rd_valid <= 1'b0;
      stg_rd_first <= 1'b0;
      stg_rd_last <= 1'b0;
      if (stream_port >= 0) begin
        word_number = port_base[stream_port] + stream_start + stream_index;
        stg_rd_valid <= 1'b1;
        stg_rd_first <= stream_index == 0;
        stg_rd_last <= stream_index == stream_count - 1;
        stg_rd_data <= words[word_number];
        drive_cycle[word_number] = cycle;
        stream_index = stream_index + 1;
        if (stream_index == stream_count) begin
          last_drive = cycle;
          last_count = stream_count;
          stream_port = -1;
        end
      end
      // a one-word slot is followed by two idle cycles
      else if (request_number > 0 && cycle >= request_cycle_queue[0] + REQUEST_LATENCY - 2
               && cycle >= last_drive + (last_count == 1 ? 3 : 2)) begin
        p = request_port_queue[0];
        for (n = 0; n < request_number - 1; n = n + 1) begin
          request_port_queue[n] = request_port_queue[n + 1];
          request_cycle_queue[n] = request_cycle_queue[n + 1];
        end
        request_number = request_number - 1;
        // gap check: a slot ready in time should follow after one idle cycle
        if (slots_streamed > 0) begin
          if (cycle == last_drive + (last_count == 1 ? 3 : 2))
            swaps = swaps + 1;
          else begin
            deadline = last_drive + (last_count == 1 ? 3 : 2) - REQUEST_LATENCY - 2;
            any_waiting = 1'b0;
            for (n = 0; n < 8; n = n + 1)
              if ((ready_number[n] > 0 || n == p) && ready_since[n] <= deadline)
                any_waiting = 1'b1;
            if (any_waiting) begin
              swap_misses = swap_misses + 1;
              fail("slot ready in time but the swap took more than one idle cycle");
            end
          end
        end
        slots_streamed = slots_streamed + 1;
        outstanding = outstanding - 1;
        stream_port = p;
        stream_start = ready_start[p][0];
        stream_count = ready_count[p][0];
        ready_start[p][0] = ready_start[p][1];
        ready_count[p][0] = ready_count[p][1];
        requested[p] = requested[p] - 1;
        word_number = port_base[p] + stream_start;
        stg_rd_valid <= 1'b1;
        stg_rd_first <= 1'b1;
        stg_rd_last <= stream_count == 1;
        stg_rd_data <= words[word_number];
        stg_rd_port <= p[2:0];
        stg_rd_count <= stream_count[5:0];
        stg_rd_time <= TIME_ORIGIN + ((stream_start * 25) >> 6);
        stg_rd_open <= 6'd0;
        stg_rd_open_time <= 32'd0;
        if (port_close[p] < stream_start + stream_count)
          stg_rd_close <= {1'b1, (port_close[p] > stream_start) ? 5'(port_close[p] - stream_start) : 5'd0};
        else
          stg_rd_close <= 6'd0;
        stg_rd_tail_end <= stream_start + stream_count == port_length[p];
        drive_cycle[word_number] = cycle;
        stream_index = 1;
        if (stream_count == 1) begin
          last_drive = cycle;
          last_count = 1;
          stream_port = -1;
        end
      end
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
      port_base[p] = port_table[p][95:64];
      port_length[p] = port_table[p][63:32];
      port_close[p] = port_table[p][31:0];
      arrived[p] = 0;
      assigned[p] = 0;
      ready_number[p] = 0;
      requested[p] = 0;
      ready_since[p] = 0;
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
    $display("codewords %0d (shortened %0d, cut %0d), slots %0d, swaps %0d, swap misses %0d",
             checked, shortened, cut, slots_streamed, swaps, swap_misses);
    $display("latency: full codewords at most %0d cycles, shortened at most %0d cycles", latency_full, latency_short);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
