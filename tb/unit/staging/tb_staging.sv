// Self-checking testbench of the staging partition.
module tb_staging;

  localparam integer PORTS = 32;
  localparam integer TAIL_WORDS = 33;
  localparam integer TAIL_CYCLES = 300;
  localparam integer LOAD_PAIRS = 12;

  // CLOCKS AND RESETS
  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;
  integer cycle = 0;

  always #5 clk_core = ~clk_core;
  always #67 clk_ring = ~clk_ring;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // DEVICE
  reg [31:0] phy_valid = 32'd0;
  reg [31:0] phy_grant = 32'd0;
  reg [2047:0] phy_data = 2048'd0;
  reg [31:0] mpcp_time = 32'd0;
  wire [31:0] stg_slot_ready;
  wire [3:0] stg_next_valid;
  wire [11:0] stg_next_port;
  wire [3:0] stg_rd_valid;
  wire [3:0] stg_rd_first;
  wire [3:0] stg_rd_last;
  wire [255:0] stg_rd_data;
  wire [11:0] stg_rd_port;
  wire [3:0] stg_rd_tail;
  wire [127:0] stg_rd_time;
  wire [3:0] stg_rd_tail_end;
  wire [3:0] stg_rd_rebase;
  reg ring_in_valid = 1'b0;
  reg ring_in_write = 1'b0;
  reg ring_in_ack = 1'b0;
  reg [15:0] ring_in_addr = 16'd0;
  reg [31:0] ring_in_data = 32'd0;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [11:0] scan_out;

  fec_staging dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .phy_valid(phy_valid),
    .phy_grant(phy_grant),
    .phy_data(phy_data),
    .mpcp_time(mpcp_time),
    .stg_slot_ready(stg_slot_ready),
    .stg_next_valid(stg_next_valid),
    .stg_next_port(stg_next_port),
    .stg_rd_valid(stg_rd_valid),
    .stg_rd_first(stg_rd_first),
    .stg_rd_last(stg_rd_last),
    .stg_rd_data(stg_rd_data),
    .stg_rd_port(stg_rd_port),
    .stg_rd_tail(stg_rd_tail),
    .stg_rd_time(stg_rd_time),
    .stg_rd_tail_end(stg_rd_tail_end),
    .stg_rd_rebase(stg_rd_rebase),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // ERRORS
  integer errors = 0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // MPCP TIME
  // One 16 ns quantum is 21.6 cycles of 740.7 ps.
  integer time_phase = 0;
  reg time_load_pending = 1'b0;
  reg [31:0] time_load_value = 32'd0;

  always @(posedge clk_core) begin
    time_phase = time_phase + 10;
    if (time_load_pending) begin
      time_load_pending = 1'b0;
      mpcp_time <= time_load_value;
    end
    else if (time_phase >= 216) begin
      mpcp_time <= mpcp_time + 32'd1;
    end
    if (time_phase >= 216)
      time_phase = time_phase - 216;
  end

  // PHY STIMULUS
  // Each port sends 32 words per 268 cycles; the phase of each port differs.
  integer line_phase [0:PORTS-1];
  reg [31:0] sequence_number [0:PORTS-1];
  reg [31:0] grant_plan;            // grant value for the next cycle, set by the scenario
  reg [31:0] silent;                // ports whose PHY sends nothing
  reg [31:0] enabled_model;         // enable mask as the reference model sees it
  reg [31:0] lossy;                 // ports whose words may be lost on purpose

  initial begin
    for (integer port = 0; port < PORTS; port = port + 1) begin
      line_phase[port] = $urandom % 268;
      sequence_number[port] = 32'd0;
    end
    grant_plan = 32'd0;
    silent = 32'd0;
    enabled_model = 32'hffff_ffff;
    lossy = 32'd0;
  end

  // REFERENCE INTAKE
  // Words the staging must take, in order, with their flags and capture time.
  typedef struct packed {
    logic [63:0] data;
    logic tail;
    logic first_tail;
    logic first_grant;
    logic tail_last;
    logic timeout_last;
    logic reopen_last;
    logic reopen;
    logic [31:0] era;
    logic [31:0] previous_era;      // era of the port's word captured before it
    logic [31:0] time_value;
    logic [31:0] cycle_value;
  } expected_word_t;

  expected_word_t expected [PORTS][$];
  reg model_grant_last [0:PORTS-1];
  reg model_grant_taken [0:PORTS-1];
  reg model_reopened [0:PORTS-1];
  reg model_tail_open [0:PORTS-1];
  integer model_tail_words [0:PORTS-1];
  integer model_tail_cycles [0:PORTS-1];
  // the staging's time registers lag the pins by two cycles
  reg [31:0] time_sampled = 32'd0;
  reg [31:0] time_previous = 32'd0;
  // A step other than 0 or 1 is a time load. It starts the next era, whose
  // times lie a fixed distance from those of every era before, since all
  // eras count on together. era_offset holds each era's distance from era 0.
  integer era_count = 0;
  logic [31:0] era_offset [$] = '{32'd0};
  integer model_last_era [0:PORTS-1];
  integer captured_words = 0;

  initial begin
    for (integer port = 0; port < PORTS; port = port + 1) begin
      model_grant_last[port] = 1'b0;
      model_grant_taken[port] = 1'b0;
      model_reopened[port] = 1'b0;
      model_tail_open[port] = 1'b0;
      model_tail_words[port] = 0;
      model_tail_cycles[port] = 0;
      model_last_era[port] = 0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (integer port = 0; port < PORTS; port = port + 1) begin
        logic grant;
        logic valid;
        logic in_tail;
        logic take;
        logic reopen_running;
        integer tail_count;
        integer cycle_count;
        expected_word_t word;
        grant = phy_grant[port];
        valid = phy_valid[port];
        in_tail = !grant && (model_grant_last[port] || model_tail_open[port]);
        take = valid && enabled_model[port] && (grant || in_tail);
        tail_count = model_grant_last[port] ? 0 : model_tail_words[port];
        cycle_count = model_grant_last[port] ? 0 : model_tail_cycles[port];
        // a grant that rises while the tail runs ends the tail at its first word
        reopen_running = grant && ((!model_grant_last[port] && model_tail_open[port]) || (model_grant_last[port] && model_reopened[port]));
        // A reopen ends the tail with no word of its own, so the end goes to
        // the port's last word even when the grant closes again before a word.
        if (grant && !model_grant_last[port] && model_tail_open[port] && expected[port].size() != 0) begin
          word = expected[port][expected[port].size() - 1];
          word.reopen_last = 1'b1;
          expected[port][expected[port].size() - 1] = word;
        end
        if (take) begin
          word.data = phy_data[64 * port +: 64];
          word.tail = !grant;
          word.first_tail = !grant && tail_count == 0;
          word.first_grant = grant && !(model_grant_last[port] && model_grant_taken[port]);
          word.tail_last = !grant && (tail_count == TAIL_WORDS - 1 || cycle_count == TAIL_CYCLES - 1);
          word.timeout_last = 1'b0;
          word.reopen_last = 1'b0;
          word.reopen = word.first_grant && reopen_running;
          word.era = era_count;
          word.previous_era = model_last_era[port];
          word.time_value = time_sampled;
          word.cycle_value = 32'(cycle);
          expected[port].push_back(word);
          model_last_era[port] = era_count;
          captured_words = captured_words + 1;
        end
        if (in_tail && !(take && !grant) && cycle_count == TAIL_CYCLES - 1 && expected[port].size() != 0) begin
          word = expected[port][expected[port].size() - 1];
          word.timeout_last = 1'b1;
          expected[port][expected[port].size() - 1] = word;
        end
        model_grant_taken[port] = grant && ((model_grant_last[port] && model_grant_taken[port]) || take);
        model_reopened[port] = reopen_running && !take;
        model_tail_open[port] = in_tail && !(take && !grant && tail_count == TAIL_WORDS - 1) && cycle_count != TAIL_CYCLES - 1;
        model_tail_words[port] = tail_count + ((take && !grant) ? 1 : 0);
        model_tail_cycles[port] = cycle_count + 1;
        model_grant_last[port] = grant;
      end
    end
    if (time_previous != time_sampled && time_previous != time_sampled + 32'd1) begin
      era_offset.push_back(era_offset[era_count] + time_previous - time_sampled);
      era_count = era_count + 1;
    end
    time_sampled = time_previous;
    time_previous = mpcp_time;
  end

  // Drive the next cycle's PHY inputs after the reference has sampled them.
  always @(posedge clk_core) begin
    for (integer port = 0; port < PORTS; port = port + 1) begin
      logic valid;
      valid = 1'b0;
      line_phase[port] = line_phase[port] + 32;
      if (line_phase[port] >= 268) begin
        line_phase[port] = line_phase[port] - 268;
        valid = !silent[port];
      end
      phy_valid[port] <= valid;
      if (valid) begin
        phy_data[64 * port +: 64] <= {8'hA5, port[7:0], 16'd0, sequence_number[port]};
        sequence_number[port] = sequence_number[port] + 32'd1;
      end
      else begin
        phy_data[64 * port +: 64] <= {8'h5A, port[7:0], 48'd0};
      end
    end
    phy_grant <= grant_plan;
  end

  // SLICE MODELS
  // Each model counts the ready pulses of its ports, keeps the announcements
  // and checks the stream against them: every slot is announced four cycles
  // ahead of its first word, and a slot whose port sent its ready pulse at
  // least four cycles before the previous slot's last word follows after one
  // idle cycle.
  integer credit [PORTS];
  integer ready_cycles [PORTS][$];
  reg [3:0] stream_released = 4'd0;  // the next slot follows a held stream
  integer latency_checks = 0;       // slots that were not ready in time
  integer gap_checks = 0;
  integer short_gap_checks = 0;     // of them after a slot of fewer than six words
  integer slots_delivered = 0;
  integer short_slots = 0;
  integer tail_end_slots = 0;
  integer open_slots = 0;
  integer close_slots = 0;
  integer sealed_slots = 0;
  integer reopen_slots = 0;
  integer skipped_positions = 0;  // line-rate positions skipped ahead of a later new grant
  integer held_reopens = 0;         // full slots given the end of a reopen in the next slot
  integer sealed_reopens = 0;       // slots sealed by a reopen word and given its end
  integer held_timeouts = 0;        // full slots that took a timeout with no word after them
  integer words_delivered = 0;

  // TIME CASES
  // Slots are counted in every case that they meet, once each. A slot's life
  // runs from the capture of the port's word before its first word to the
  // read of its last word.
  localparam integer STEADY = 0;       // no load in the slot's life
  localparam integer FIRST_STEP = 1;   // the first word's era follows the port's word before it
  localparam integer ONE_STEP = 2;     // one era step after the first word
  localparam integer TWO_STEPS = 3;    // two era steps after the first word
  localparam integer THREE_LOADS = 4;  // three loads in the slot's life
  localparam integer LATE_LOAD = 5;    // a load after the last word's capture
  localparam integer TIME_CASES = 6;
  integer case_slots [0:TIME_CASES-1] = '{default: 0};
  integer case_words [0:TIME_CASES-1] = '{default: 0};
  integer timed_slots = 0;
  integer timed_words = 0;
  integer rebase_words = 0;         // words sent with stg_rd_rebase
  integer moved_bases = 0;          // words whose base is in another era than the first word's
  integer exempt_slots = 0;         // slots beyond the interface's bounds
  integer exempt_words = 0;

  task automatic count_case(input integer which, input integer words);
    begin
      case_slots[which] = case_slots[which] + 1;
      case_words[which] = case_words[which] + words;
    end
  endtask

  initial begin
    for (integer port = 0; port < PORTS; port = port + 1)
      credit[port] = 0;
  end

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_slice
      // input flops of the slice
      reg in_valid = 1'b0;
      reg in_first = 1'b0;
      reg in_last = 1'b0;
      reg [63:0] in_data;
      reg [2:0] in_port;
      reg in_tail;
      reg [31:0] in_time;
      reg in_tail_end;
      reg in_rebase;
      reg [7:0] in_ready = 8'd0;
      reg in_next_valid = 1'b0;
      reg [2:0] in_next_port;

      integer announced_cycles [$];   // announcements without a first word yet, oldest first
      integer announced_ports [$];
      integer due;
      logic ready_in_time;
      integer last_word_cycle = -10;
      integer previous_count = 0;
      integer first_word_cycle = 0;
      integer word_index = 0;
      integer slot_port = 0;
      reg in_slot = 1'b0;
      expected_word_t slot_words [$];
      reg [5:0] slot_count;
      reg previous_end;
      // eras of the slot, and what each word carried against what it should
      integer prior_era;                // era of the port's word before the first word
      integer first_era;
      logic [31:0] first_time;
      integer position_era [0:31];
      integer word_era;
      integer era_step;
      integer era_steps;
      integer widest_step;
      integer base_era;
      integer loads_in_life;
      logic rebase_due;
      logic [31:0] seen_time [$];
      logic [31:0] want_time [$];
      integer want_base_era [$];
      logic seen_rebase [$];
      logic want_rebase [$];
      // line-rate position of the next word, as the staging counts it
      integer owed_times;
      integer next_position;
      integer skipped_times;
      logic [31:0] previous_capture;

      always @(posedge clk_core) begin
        in_valid <= stg_rd_valid[group];
        in_first <= stg_rd_first[group];
        in_last <= stg_rd_last[group];
        in_data <= stg_rd_data[64 * group +: 64];
        in_port <= stg_rd_port[3 * group +: 3];
        in_tail <= stg_rd_tail[group];
        in_time <= stg_rd_time[32 * group +: 32];
        in_tail_end <= stg_rd_tail_end[group];
        in_rebase <= stg_rd_rebase[group];
        in_ready <= rst_core_n ? stg_slot_ready[8 * group +: 8] : 8'd0;
        in_next_valid <= rst_core_n ? stg_next_valid[group] : 1'b0;
        in_next_port <= stg_next_port[3 * group +: 3];
      end

      // ready pulses, announcements and stream checks on the registered inputs
      always @(posedge clk_core) begin
        for (integer local_port = 0; local_port < 8; local_port = local_port + 1) begin
          if (in_ready[local_port]) begin
            credit[8 * group + local_port] = credit[8 * group + local_port] + 1;
            ready_cycles[8 * group + local_port].push_back(cycle);
            if (credit[8 * group + local_port] > 2)
              fail($sformatf("port %0d has more than two ready slots", 8 * group + local_port));
          end
        end
        if (in_next_valid) begin
          announced_cycles.push_back(cycle);
          announced_ports.push_back(in_next_port);
          if (announced_cycles.size() > 2)
            fail($sformatf("group %0d: three announced slots without a first word", group));
          if (credit[8 * group + in_next_port] == 0)
            fail($sformatf("group %0d: port %0d announced without a ready slot", group, in_next_port));
        end

        if (in_valid) begin
          if (in_first) begin
            if (in_slot)
              fail($sformatf("group %0d: first word inside a slot", group));
            // The first word comes four cycles after its announcement, and
            // one idle cycle after the previous slot's last word when any
            // slot was ready four cycles before that word.
            if (announced_cycles.size() == 0) begin
              fail($sformatf("group %0d: slot without an announcement", group));
            end
            else begin
              if (cycle != announced_cycles[0] + 4 || in_port != announced_ports[0])
                fail($sformatf("group %0d: first word of port %0d at cycle %0d, announced for port %0d at %0d",
                               group, in_port, cycle, announced_ports[0], announced_cycles[0]));
              ready_in_time = 1'b0;
              for (integer local_port = 0; local_port < 8; local_port = local_port + 1)
                if (ready_cycles[8 * group + local_port].size() != 0 && ready_cycles[8 * group + local_port][0] <= last_word_cycle - 4)
                  ready_in_time = 1'b1;
              if (stream_released[group]) begin
                stream_released[group] = 1'b0;
              end
              else if (ready_in_time) begin
                gap_checks = gap_checks + 1;
                if (previous_count < 6)
                  short_gap_checks = short_gap_checks + 1;
                if (cycle != last_word_cycle + 2)
                  fail($sformatf("group %0d: first word at cycle %0d, a slot was ready in time for %0d",
                                 group, cycle, last_word_cycle + 2));
              end
              else begin
                latency_checks = latency_checks + 1;
                if (cycle < last_word_cycle + 2)
                  fail($sformatf("group %0d: first word at cycle %0d without an idle cycle", group, cycle));
              end
              void'(announced_cycles.pop_front());
              void'(announced_ports.pop_front());
              if (credit[8 * group + in_port] == 0)
                fail($sformatf("port %0d: slot without a ready pulse", 8 * group + in_port));
              else begin
                credit[8 * group + in_port] = credit[8 * group + in_port] - 1;
                void'(ready_cycles[8 * group + in_port].pop_front());
              end
            end
            in_slot = 1'b1;
            word_index = 0;
            slot_port = 8 * group + in_port;
            previous_end = 1'b0;
            owed_times = 0;
            first_word_cycle = cycle;
            slot_words.delete();
            prior_era = era_count;
            first_era = era_count;
            first_time = in_time;
            era_steps = 0;
            widest_step = 0;
            seen_time.delete();
            want_time.delete();
            want_base_era.delete();
            seen_rebase.delete();
            want_rebase.delete();
          end
          if (!in_slot) begin
            fail($sformatf("group %0d: word outside a slot", group));
          end
          else begin
            word_era = (word_index == 0 || word_index > 32) ? first_era : position_era[word_index - 1];
            if (cycle - first_word_cycle != word_index)
              fail($sformatf("group %0d: stream not one word a cycle", group));
            if (8 * group + in_port != slot_port)
              fail($sformatf("group %0d: port changed inside a slot", group));
            // A later new grant's first word in a slot takes the line-rate
            // position at which it came, and the positions skipped ahead of it
            // follow a tail end and end a tail each.
            if (in_tail_end && !in_tail && previous_end && expected[slot_port].size() != 0
                && expected[slot_port][0].first_grant && expected[slot_port][0].data != in_data) begin
              skipped_positions = skipped_positions + 1;
            end
            else if (expected[slot_port].size() == 0) begin
              if (!lossy[slot_port])
                fail($sformatf("port %0d: unexpected word %h", slot_port, in_data));
            end
            else begin
              expected_word_t want;
              want = expected[slot_port].pop_front();
              while (lossy[slot_port] && want.data != in_data && expected[slot_port].size() != 0)
                want = expected[slot_port].pop_front();
              if (want.data != in_data)
                fail($sformatf("port %0d: word %h, expected %h", slot_port, in_data, want.data));
              else if (!lossy[slot_port] && (in_tail != want.tail
                       || in_tail_end != (want.tail_last | want.timeout_last | want.reopen_last)))
                fail($sformatf("port %0d: word %0d of the slot with tail %0b and tail end %0b, expected %0b and %0b", slot_port,
                               word_index, in_tail, in_tail_end, want.tail, want.tail_last | want.timeout_last | want.reopen_last));
              // Positions follow time from the slot's first word. A word
              // takes the next position, and a new grant's first word also
              // the word times that it and the words since the last such
              // word skipped.
              if (slot_words.size() == 0) begin
                next_position = 0;
                owed_times = 0;
              end
              else begin
                skipped_times = skipped_since(previous_capture, want.cycle_value);
                if (want.first_grant) begin
                  next_position = next_position + owed_times + skipped_times;
                  owed_times = 0;
                end
                else begin
                  owed_times = (owed_times + skipped_times > 32) ? 32 : owed_times + skipped_times;
                end
              end
              if (want.data == in_data && !lossy[slot_port] && word_index != next_position)
                fail($sformatf("port %0d: word %h at position %0d, expected %0d", slot_port, in_data, word_index, next_position));
              if (word_index == 0) begin
                prior_era = want.previous_era;
                first_era = want.era;
                first_time = want.time_value;
              end
              word_era = want.era;
              next_position = word_index + 1;
              previous_capture = want.cycle_value;
              slot_words.push_back(want);
            end
            // Every word carries the first-word time in the era of the
            // position two back, the first two words in the era of the port's
            // word before the slot, and the rebase flag where its era follows
            // the position before it. A skipped position holds no word, so it
            // keeps the era of the word before it.
            if (word_index < 32) begin
              era_step = word_era - ((word_index == 0) ? prior_era : position_era[word_index - 1]);
              rebase_due = era_step > 0;
              if (era_step > widest_step)
                widest_step = era_step;
              if (word_index != 0 && rebase_due)
                era_steps = era_steps + 1;
              base_era = (word_index < 2) ? prior_era : position_era[word_index - 2];
              position_era[word_index] = word_era;
              seen_time.push_back(in_time);
              want_time.push_back(first_time + era_offset[base_era] - era_offset[first_era]);
              want_base_era.push_back(base_era);
              seen_rebase.push_back(in_rebase);
              want_rebase.push_back(rebase_due);
            end
            previous_end = in_tail_end;
            words_delivered = words_delivered + 1;
            word_index = word_index + 1;
          end
          if (in_last) begin
            in_slot = 1'b0;
            last_word_cycle = cycle;
            previous_count = word_index;
            slots_delivered = slots_delivered + 1;
            slot_count = word_index[5:0];
            if (word_index > 32)
              fail($sformatf("port %0d: slot of %0d words", slot_port, word_index));
            if (!lossy[slot_port]) begin
              check_slot(slot_port, slot_words, slot_count);

              // The staging keeps four eras, so times and rebase flags are
              // checked only in slots with at most three loads in their life,
              // two era steps after the first word and one load between two
              // words of the port. The others are counted. Loads are counted
              // up to the last word's arrival here, a few cycles after its
              // read, so a slot may be exempted for a load it never saw.
              loads_in_life = era_count - prior_era;
              if (loads_in_life > 3 || era_steps > 2 || widest_step > 1) begin
                exempt_slots = exempt_slots + 1;
                exempt_words = exempt_words + seen_time.size();
              end
              else begin
                for (integer index = 0; index < seen_time.size(); index = index + 1) begin
                  if (seen_rebase[index] != want_rebase[index])
                    fail($sformatf("port %0d: word %0d of the slot with rebase %0b, expected %0b",
                                   slot_port, index, seen_rebase[index], want_rebase[index]));
                  if (seen_time[index] != want_time[index])
                    fail($sformatf("port %0d: word %0d of the slot with time %h, expected %h in era %0d (first word %h in era %0d)",
                                   slot_port, index, seen_time[index], want_time[index], want_base_era[index], first_time, first_era));
                  if (want_rebase[index])
                    rebase_words = rebase_words + 1;
                  if (want_base_era[index] != first_era)
                    moved_bases = moved_bases + 1;
                end
                timed_slots = timed_slots + 1;
                timed_words = timed_words + seen_time.size();
                if (loads_in_life == 0)
                  count_case(STEADY, seen_time.size());
                if (position_era[0] > prior_era)
                  count_case(FIRST_STEP, seen_time.size());
                if (era_steps == 1)
                  count_case(ONE_STEP, seen_time.size());
                if (era_steps == 2)
                  count_case(TWO_STEPS, seen_time.size());
                if (loads_in_life == 3)
                  count_case(THREE_LOADS, seen_time.size());
                if (era_count > position_era[seen_time.size() - 1])
                  count_case(LATE_LOAD, seen_time.size());
              end
            end
          end
        end
      end
    end
  endgenerate

  // QUEUE OCCUPANCY
  // largest number of words waiting at a port while every stream runs
  integer most_queued = 0;

  genvar monitor_group;
  genvar monitor_port;
  generate
    for (monitor_group = 0; monitor_group < 4; monitor_group = monitor_group + 1) begin : g_monitor
      for (monitor_port = 0; monitor_port < 8; monitor_port = monitor_port + 1) begin : g_port
        always @(posedge clk_core)
          if (!lossy[8 * monitor_group + monitor_port] && 32'(dut.g_group[monitor_group].u_group.g_port[monitor_port].u_port.queued) > most_queued)
            most_queued = 32'(dut.g_group[monitor_group].u_group.g_port[monitor_port].u_port.queued);
      end
    end
  endgenerate

  // WORD TIMES
  // The staging counts the line-rate word times (32 in 268 cycles) between
  // two captured words from half a word time into the first, up to 32. The
  // times past the first one are skipped positions.
  function automatic integer skipped_since(input [31:0] previous_capture, input [31:0] capture);
    integer times;
    begin
      times = (134 + 32 * 32'(capture - previous_capture)) / 268;
      if (times > 32)
        times = 32;
      return (times == 0) ? 0 : times - 1;
    end
  endfunction

  // SLOT CHECK
  // Every word's tail and tail-end flags are checked as it arrives. A tail
  // end belongs to the slot that holds the word it follows: the tail's last
  // word, the last word before a timeout, or the last word before a reopen,
  // also when the reopen word seals that slot or follows it full.
  task automatic check_slot(input integer port, input expected_word_t words [$], input [5:0] count);
    logic open_valid;
    integer open_index;
    logic has_reopen;
    logic has_end;
    logic has_close;
    logic has_finish;
    begin
      open_valid = 1'b0;
      open_index = 0;
      has_reopen = 1'b0;
      has_end = 1'b0;
      has_close = 1'b0;
      has_finish = 1'b0;
      for (integer index = 0; index < words.size(); index = index + 1) begin
        if (words[index].first_grant && !open_valid) begin
          open_index = index;
          open_valid = 1'b1;
        end
        if (words[index].reopen)
          has_reopen = 1'b1;
        if (words[index].tail_last || words[index].timeout_last || words[index].reopen_last)
          has_end = 1'b1;
        if (index != 0 && words[index].tail && words[index].first_tail)
          has_close = 1'b1;
        if (words[index].tail_last || words[index].timeout_last)
          has_finish = 1'b1;
      end
      if (words.size() != 0 && words[words.size() - 1].reopen_last) begin
        if (count == 6'd32)
          held_reopens = held_reopens + 1;
        else if (expected[port].size() != 0 && expected[port][0].reopen)
          sealed_reopens = sealed_reopens + 1;
      end
      if (count == 6'd32 && words[31].timeout_last && !words[31].tail_last)
        held_timeouts = held_timeouts + 1;
      if (has_reopen) begin
        reopen_slots = reopen_slots + 1;
        $display("port %0d: tail ended by a new grant at index %0d", port, open_index);
      end
      if (count != 6'd32)
        short_slots = short_slots + 1;
      if (has_end)
        tail_end_slots = tail_end_slots + 1;
      if (open_valid && open_index != 0)
        open_slots = open_slots + 1;
      if (has_close)
        close_slots = close_slots + 1;
      // a sealed slot is short, and the new grant that sealed it starts the next slot
      if (count != 6'd32 && !has_finish && expected[port].size() != 0 && expected[port][0].first_grant)
        sealed_slots = sealed_slots + 1;
    end
  endtask

  // RING HOST
  task automatic ring_access(input logic write, input [15:0] address, input [31:0] data, output [31:0] read_data, output logic ack);
    integer wait_cycles;
    begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_write = write;
      ring_in_ack = 1'b0;
      ring_in_addr = address;
      ring_in_data = data;
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      wait_cycles = 0;
      while (!ring_out_valid && wait_cycles < 20) begin
        @(negedge clk_ring);
        wait_cycles = wait_cycles + 1;
      end
      if (!ring_out_valid)
        fail("ring frame did not return");
      if (ring_out_addr != address || ring_out_write != write)
        fail("ring frame changed on its way");
      read_data = ring_out_data;
      ack = ring_out_ack;
    end
  endtask

  task automatic ring_expect(input logic write, input [15:0] address, input [31:0] data, input logic want_ack, input [31:0] want_data);
    logic [31:0] read_data;
    logic ack;
    begin
      ring_access(write, address, data, read_data, ack);
      if (ack != want_ack)
        fail($sformatf("ring %h: ack %0b", address, ack));
      if (!write && want_ack && read_data != want_data)
        fail($sformatf("ring %h: read %h, expected %h", address, read_data, want_data));
    end
  endtask

  // SCENARIO
  // A group's stream is held by keeping its chooser from picking, so that
  // ready slots wait as they do at full load.
  task automatic hold_stream(input integer group, input logic hold);
    begin
      case ({group[1:0], hold})
        3'b001: force dut.g_group[0].u_group.choose = 1'b0;
        3'b011: force dut.g_group[1].u_group.choose = 1'b0;
        3'b101: force dut.g_group[2].u_group.choose = 1'b0;
        3'b111: force dut.g_group[3].u_group.choose = 1'b0;
        3'b000: begin release dut.g_group[0].u_group.choose; stream_released[0] = 1'b1; end
        3'b010: begin release dut.g_group[1].u_group.choose; stream_released[1] = 1'b1; end
        3'b100: begin release dut.g_group[2].u_group.choose; stream_released[2] = 1'b1; end
        3'b110: begin release dut.g_group[3].u_group.choose; stream_released[3] = 1'b1; end
      endcase
    end
  endtask

  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic set_grant(input integer port, input logic value);
    grant_plan[port] = value;
  endtask

  task automatic load_time(input [31:0] value);
    begin
      time_load_value = value;
      time_load_pending = 1'b1;
    end
  endtask

  initial begin
    logic [31:0] read_data;
    logic ack;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    wait_cycles(20);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_cycles(20);

    // registers after reset and frames the staging does not own
    ring_expect(1'b0, 16'h1000, 32'd0, 1'b1, 32'hffff_ffff);
    ring_expect(1'b0, 16'h1001, 32'd0, 1'b1, 32'd0);
    ring_expect(1'b0, 16'h1002, 32'd0, 1'b0, 32'd0);
    ring_expect(1'b0, 16'h4000, 32'd0, 1'b0, 32'd0);

    // port 6 alone: close, reopen inside the tail, close again while group 0's
    // stream is held, so that one slot holds two closes and an open
    set_grant(6, 1'b1);
    wait_cycles(400);
    hold_stream(0, 1'b1);
    set_grant(6, 1'b0);
    wait_cycles(3 * 9);
    set_grant(6, 1'b1);
    wait_cycles(3 * 9);
    set_grant(6, 1'b0);
    wait_cycles(100);
    hold_stream(0, 1'b0);

    // port 7: a short grant closes and reopens inside its tail, so that the
    // reopen word is the second open of the port's first grant
    set_grant(7, 1'b1);
    wait_cycles(4 * 9);
    set_grant(7, 1'b0);
    wait_cycles(4 * 9);
    set_grant(7, 1'b1);
    wait_cycles(4 * 9);
    set_grant(7, 1'b0);
    wait_cycles(400 - 3 * 4 * 9);

    // full load on all ports
    grant_plan = 32'hffff_ffff;
    wait_cycles(1200);

    // a time load while slice 0 holds its ready slots: they keep the old time
    hold_stream(0, 1'b1);
    wait_cycles(20);
    load_time(mpcp_time + 32'h0123_4000);
    wait_cycles(20);
    hold_stream(0, 1'b0);
    wait_cycles(300);

    // port 0: the grant closes after word 0 of a slot and reopens soon after the tail
    while ((sequence_number[0] % 32) != 1)
      @(posedge clk_core);
    set_grant(0, 1'b0);
    // port 4: the grant closes at a slot boundary
    while ((sequence_number[4] % 32) != 0)
      @(posedge clk_core);
    set_grant(4, 1'b0);
    // port 1: the grant reopens inside the tail
    set_grant(1, 1'b0);
    wait_cycles(10 * 9);
    set_grant(1, 1'b1);
    while (model_tail_open[0] || model_tail_open[4])
      @(posedge clk_core);
    wait_cycles(20);
    set_grant(0, 1'b1);
    set_grant(4, 1'b1);
    wait_cycles(600);

    // port 2: short grants after complete tails
    repeat (3) begin
      set_grant(2, 1'b0);
      wait_cycles(60 * 9);
      set_grant(2, 1'b1);
      wait_cycles(5 * 9);
    end
    wait_cycles(600);

    // port 2: one-word grants right after complete tails, so that a slot that
    // starts in a tail sees the tail end, an open and a close
    repeat (3) begin
      set_grant(2, 1'b0);
      wait_cycles(20);
      while (model_tail_open[2])
        @(posedge clk_core);
      set_grant(2, 1'b1);
      wait_cycles(9);
      set_grant(2, 1'b0);
      wait_cycles(20);
      while (model_tail_open[2])
        @(posedge clk_core);
      wait_cycles(30);
      set_grant(2, 1'b1);
      wait_cycles(300);
    end
    wait_cycles(300);

    // port 9: the grant falls right after the word that fills a slot and rises
    // before the next word, which starts the next slot as a reopen
    begin
      integer sent;
      integer waited;
      waited = 0;
      while (!(dut.g_group[1].u_group.g_port[1].u_port.words == 6'd31 && dut.g_group[1].u_group.g_port[1].u_port.queued == 2'd0)
             && waited < 2000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (waited == 2000)
        fail("port 9: no slot reached 31 words with an empty queue");
      sent = sequence_number[9];
      while (sequence_number[9] == sent)
        @(posedge clk_core);
      wait_cycles(1);
      set_grant(9, 1'b0);
      wait_cycles(2);
      set_grant(9, 1'b1);
      wait_cycles(600);
    end

    // port 10: the PHY goes quiet right after the word that fills a slot, and
    // the grant closes, so the tail ends by its timeout with no word after it
    begin
      integer sent;
      integer waited;
      waited = 0;
      while (!(dut.g_group[1].u_group.g_port[2].u_port.words == 6'd31 && dut.g_group[1].u_group.g_port[2].u_port.queued == 2'd0)
             && waited < 2000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (waited == 2000)
        fail("port 10: no slot reached 31 words with an empty queue");
      sent = sequence_number[10];
      while (sequence_number[10] == sent)
        @(posedge clk_core);
      silent[10] = 1'b1;
      wait_cycles(1);
      set_grant(10, 1'b0);
      wait_cycles(500);
      silent[10] = 1'b0;
      set_grant(10, 1'b1);
      wait_cycles(600);
    end

    // port 3: the PHY goes quiet when the grant closes, so the tail times out
    set_grant(3, 1'b0);
    silent[3] = 1'b1;
    wait_cycles(500);
    silent[3] = 1'b0;
    set_grant(3, 1'b1);
    wait_cycles(600);

    // port 5: disabled while idle, granted while disabled, then enabled again
    set_grant(5, 1'b0);
    wait_cycles(400);
    ring_expect(1'b1, 16'h1000, 32'hffff_ffdf, 1'b1, 32'd0);
    ring_expect(1'b0, 16'h1000, 32'd0, 1'b1, 32'hffff_ffdf);
    wait_cycles(100);
    enabled_model[5] = 1'b0;
    set_grant(5, 1'b1);
    wait_cycles(400);
    set_grant(5, 1'b0);
    wait_cycles(400);
    enabled_model[5] = 1'b1;
    ring_expect(1'b1, 16'h1000, 32'hffff_ffff, 1'b1, 32'd0);
    wait_cycles(100);
    set_grant(5, 1'b1);
    wait_cycles(1200);

    // close every grant and let the tails drain
    grant_plan = 32'd0;
    wait_cycles(1500);
    for (integer port = 0; port < PORTS; port = port + 1) begin
      if (expected[port].size() != 0)
        fail($sformatf("port %0d: %0d words never delivered", port, expected[port].size()));
    end
    ring_expect(1'b0, 16'h1001, 32'd0, 1'b1, 32'd0);

    // all ports in phase from word 0 of a slot, so that a group's eight ports
    // want the same bank in the same cycle, the write queues' worst case
    for (integer port = 0; port < PORTS; port = port + 1)
      line_phase[port] = 0;
    grant_plan = 32'hffff_ffff;
    wait_cycles(2500);
    grant_plan = 32'd0;
    wait_cycles(1500);
    for (integer port = 0; port < PORTS; port = port + 1) begin
      if (expected[port].size() != 0)
        fail($sformatf("port %0d: %0d words never delivered after the in-phase run", port, expected[port].size()));
    end
    ring_expect(1'b0, 16'h1001, 32'd0, 1'b1, 32'd0);

    // pairs of time loads 60 to 250 cycles apart under full load, so that
    // slots take two loads in their fill, and some a load just before their
    // first word. The grants rise at random cycles over one slot's fill, so
    // that the ports' slots start at different times.
    begin
      integer grant_delay [PORTS];
      for (integer port = 0; port < PORTS; port = port + 1) begin
        line_phase[port] = $urandom % 268;
        grant_delay[port] = $urandom % 268;
      end
      for (integer delay = 0; delay < 268; delay = delay + 1) begin
        for (integer port = 0; port < PORTS; port = port + 1)
          if (grant_delay[port] == delay)
            set_grant(port, 1'b1);
        wait_cycles(1);
      end
    end
    wait_cycles(600);
    for (integer pair = 0; pair < LOAD_PAIRS; pair = pair + 1) begin
      load_time($urandom);
      wait_cycles(60 + $urandom % 191);
      load_time($urandom);
      // Every other pair is followed closely by the next, so that some slots
      // take three loads in their life and a few more than the staging keeps.
      wait_cycles((pair % 2 == 0) ? 100 + $urandom % 150 : 400 + $urandom % 400);
    end
    grant_plan = 32'd0;
    wait_cycles(1500);
    for (integer port = 0; port < PORTS; port = port + 1) begin
      if (expected[port].size() != 0)
        fail($sformatf("port %0d: %0d words never delivered after the load pairs", port, expected[port].size()));
    end

    // overflow: slice 3's stream is held while its ports run
    lossy[31:24] = 8'hff;
    hold_stream(3, 1'b1);
    grant_plan[31:24] = 8'hff;
    wait_cycles(1500);
    grant_plan = 32'd0;
    wait_cycles(50);
    hold_stream(3, 1'b0);
    wait_cycles(1500);
    ring_expect(1'b0, 16'h1001, 32'd0, 1'b1, 32'hff00_0000);
    ring_expect(1'b1, 16'h1001, 32'h0f00_0000, 1'b1, 32'd0);
    ring_expect(1'b0, 16'h1001, 32'd0, 1'b1, 32'hf000_0000);
    ring_expect(1'b1, 16'h1001, 32'hffff_ffff, 1'b1, 32'd0);
    ring_expect(1'b0, 16'h1001, 32'd0, 1'b1, 32'd0);

    // coverage of the cases above
    if (latency_checks == 0)
      fail("no latency measured");
    if (gap_checks == 0 || short_gap_checks == 0)
      fail("no slot gap measured");
    if (short_slots == 0 || tail_end_slots == 0 || open_slots == 0 || close_slots == 0 || sealed_slots == 0 || reopen_slots == 0
        || held_reopens == 0 || sealed_reopens == 0 || held_timeouts == 0)
      fail("a slot case was not reached");
    for (integer which = 0; which < TIME_CASES; which = which + 1)
      if (case_slots[which] == 0 || case_words[which] == 0)
        fail($sformatf("time case %0d was not reached", which));
    $display("captured %0d words, delivered %0d words in %0d slots", captured_words, words_delivered, slots_delivered);
    $display("reopened tails %0d, most words queued at a port %0d, full slots given a reopen's tail end %0d, a timeout's %0d, sealed slots given a reopen's %0d",
             reopen_slots, most_queued, held_reopens, held_timeouts, sealed_reopens);
    $display("short slots %0d, sealed %0d, skipped positions %0d, tail ends %0d, opens %0d, closes %0d, late slots %0d, gap checks %0d (%0d after a short slot)",
             short_slots, sealed_slots, skipped_positions, tail_end_slots, open_slots, close_slots, latency_checks, gap_checks, short_gap_checks);
    $display("times checked in %0d slots and %0d words, %0d words with a rebase, %0d with a base in another era than the first word's",
             timed_slots, timed_words, rebase_words, moved_bases);
    $display("no load in the life %0d slots (%0d words), first word after a load %0d (%0d), one step after the first word %0d (%0d), two steps %0d (%0d)",
             case_slots[STEADY], case_words[STEADY], case_slots[FIRST_STEP], case_words[FIRST_STEP],
             case_slots[ONE_STEP], case_words[ONE_STEP], case_slots[TWO_STEPS], case_words[TWO_STEPS]);
    $display("three loads in the life %0d slots (%0d words), a load after the last capture %0d (%0d), beyond the bounds and not checked %0d (%0d)",
             case_slots[THREE_LOADS], case_words[THREE_LOADS], case_slots[LATE_LOAD], case_words[LATE_LOAD], exempt_slots, exempt_words);
    if (errors != 0)
      $fatal(1, "tb_staging FAILED with %0d errors", errors);
    $display("tb_staging PASSED");
    $finish;
  end

endmodule
