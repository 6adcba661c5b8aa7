`timescale 1ns/1ps

module gavial_fec_tb;
  import gavial_fec_model_pkg::*;

  localparam int PORTS = 32;
  localparam int SLICES = 4;
  localparam int LINE_WORDS = 32;                 // words per port in LINE_CYCLES
  localparam int LINE_CYCLES = 268;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int REF_RESET_CYCLES = 8;
  localparam int RELEASE_CYCLES = 8;              // release reaches every port within this
  localparam int TAIL_TIMEOUT = 300;
  localparam int RING_TIMEOUT = 400;
  localparam real RING_PERIOD = 10.0;
  localparam real REF_PERIOD = 6.4;

  // DUT PORTS
  logic clk_core;
  logic clk_ring;
  logic clk_ref;
  logic rst_core_n;
  logic rst_ring_n;
  logic rst_ref_n;
  logic [31:0] phy_valid;
  logic [31:0] phy_grant;
  logic [2047:0] phy_data;
  wire [3:0] mac_valid;
  wire [3:0] mac_sop;
  wire [3:0] mac_eop;
  wire [19:0] mac_port;
  wire [7:0] mac_header;
  wire [255:0] mac_data;
  wire [127:0] mac_time;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_ack;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  logic tref_load;
  logic [31:0] tref_time;
  logic scan_en;
  logic [79:0] scan_in;
  wire [79:0] scan_out;

  gavial_fec dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .clk_ref(clk_ref),
    .rst_ref_n(rst_ref_n),
    .phy_valid(phy_valid),
    .phy_grant(phy_grant),
    .phy_data(phy_data),
    .mac_valid(mac_valid),
    .mac_sop(mac_sop),
    .mac_eop(mac_eop),
    .mac_port(mac_port),
    .mac_header(mac_header),
    .mac_data(mac_data),
    .mac_time(mac_time),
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
    .tref_load(tref_load),
    .tref_time(tref_time),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  int seed;
  real core_period;
  longint core_cycle;
  int failures;
  fec_random random;
  fec_line line[PORTS];
  fec_receiver receiver[PORTS];

  // PHY pacing and the staging's capture rule as seen from the pins
  int pace[PORTS];
  bit pace_on[PORTS];
  bit grant_level[PORTS];
  bit tail_active[PORTS];
  int tail_count[PORTS];
  longint tail_start[PORTS];
  bit port_enabled[PORTS];
  longint captured[PORTS];
  int reopen_in_tail;
  bit refill_on;
  bit hush[PORTS];                                // no idle words once the line is empty
  bit grant_lead[PORTS];                          // the grant rises before the word that opens it
  bit grant_fall[PORTS];                          // the grant falls in a cycle with no word
  bit grant_pulse[PORTS];                         // one cycle of grant with no word
  int pulse_after[PORTS];                         // tail words before that cycle, -1 outside a tail
  bit pulse_at_word[PORTS];                       // the pulse comes just ahead of a word, else at once

  // core reset bookkeeping, in cycles of clk_core
  bit core_accepting;
  longint quiet_until;                            // no PHY word sampled before this cycle
  longint blackout_from;
  longint blackout_to;
  longint flush_at;

  // MPCP time truth
  bit time_known;
  longint time_base;
  real time_loaded_at;                            // edge at which the counter holds time_base
  real time_settled_at;
  bit prior_time_known;                           // the counter before the latest load
  longint prior_time_base;
  real prior_loaded_at;
  bit crossing_stamps;                            // stamps judged from the end of a load's crossing
  longint load_cycles[$];                         // first capture cycle with each load in force
  real core_edge_at;

  // figures and statistics
  int mixed_codewords;
  int delivered_codewords;
  bit codeword_damaged[PORTS];
  longint latency_max;
  longint latency_min;
  longint bypass_latency_max;
  longint stamp_error_max;
  longint stamp_error_min;
  int stamps_checked;
  int crossing_old;                               // stamps of words in a load's crossing, old time
  int crossing_new;
  int load_stamps[$];                             // stamps of words within a slot after a crossing
  int load_stamps_off[$];
  bit pair_slots_on;                              // capture cycles kept to find each delimiter's slot
  longint pair_word_cycle[PORTS][$];              // capture cycle of each word from the run's start
  int pair_word_index[PORTS][longint];            // and the word's index by its capture cycle
  int pair_loads[$];                              // index in load_cycles of each pair's first load
  int pair_before[$];                             // stamps in slots across both loads of a pair, by
  int pair_between[$];                            // where the delimiter word was at the pins
  int pair_after[$];
  int pair_off[$];
  int ring_accesses;
  longint counter_offset[PORTS][4];
  bit counter_offset_known[PORTS];
  bit ring_busy;
  bit ring_blackout;
  bit ring_checks_on;
  bit mac_checks_on;

  // codewords sent past the engines by the backlog limit
  bit skips_allowed;
  bit skips_fail;                                 // each one fails, and the model's counts still follow it
  bit codeword_skipped[PORTS];
  int skipped_codewords[SLICES];

  // latency of a codeword behind one of its port that went through the engine
  localparam int LATENCY_LIMIT = 81;
  localparam int ENGINE_CHAIN = 78;               // last word to first block through an idle engine
  localparam int BACKLOG_DEFAULT = 4;             // reset value and ceiling with one engine
  bit pair_checks_on;
  int previous_codeword[PORTS];
  int previous_chain[PORTS];
  longint previous_first_cycle[PORTS];
  longint previous_end_word[PORTS];
  longint previous_last_cycle[PORTS];
  int pairs_checked;
  longint pair_latency_max;

  // first block of a codeword behind the last block of the one ahead of it on its port
  bit follow_checks_on;
  int follow_pairs[PORTS][$];                     // codewords whose follow bound a run checks
  int follow_checked;
  int follow_missed;
  longint follow_excess_max;
  longint stream_firsts[SLICES];                  // first blocks sent so far
  longint stream_last_block[SLICES];              // cycle of the latest last block
  longint firsts_since_last[SLICES][$];           // cycles of first blocks since then
  int ahead_codeword[PORTS];                      // the port's latest codeword that has left
  longint ahead_last[PORTS];
  longint ahead_firsts[PORTS];
  int ahead_wait[PORTS];
  int first_codeword[PORTS];                      // the port's latest codeword that has started
  longint first_cycle[PORTS];
  longint first_count[PORTS];
  longint first_end_word[PORTS];
  longint port_block[PORTS];                      // cycle of the port's latest block

  // FAILURES
  // The first ten of each kind are printed, and callers ask quiet() before they format a message.
  localparam int OTHER = 0;
  localparam int BLOCK = 1;
  localparam int STAMP = 2;
  int failures_of[3];

  function automatic void fail(string text, int kind = OTHER);
    failures++;
    failures_of[kind]++;
    if (failures == 1) $display("BENCH FAIL first mismatch at cycle %0d: %s", core_cycle, text);
    else if (failures_of[kind] <= 10) $display("MISMATCH cycle %0d: %s", core_cycle, text);
  endfunction

  function automatic bit quiet(int kind);
    if (failures_of[kind] < 10) return 0;
    failures++;
    failures_of[kind]++;
    return 1;
  endfunction

  // CLOCKS
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.7407;
    #0.13;
    forever begin
      #(core_period / 2.0) clk_core = 1;
      #(core_period - core_period / 2.0) clk_core = 0;
    end
  end

  initial begin
    clk_ring = 0;
    #1.7;
    forever begin
      #(RING_PERIOD / 2.0) clk_ring = 1;
      #(RING_PERIOD / 2.0) clk_ring = 0;
    end
  end

  initial begin
    clk_ref = 0;
    #3.1;
    forever begin
      #(REF_PERIOD / 2.0) clk_ref = 1;
      #(REF_PERIOD / 2.0) clk_ref = 0;
    end
  end

  // MPCP TIME TRUTH
  // The counter takes two steps every five clk_ref cycles from the edge at which it holds the
  // loaded value. Where in the five cycles the steps fall is not fixed, so at any time the
  // counter holds one of two neighbouring values, and both are taken as the truth.
  function automatic void counter_range(longint base, real loaded_at, real at, output longint low, output longint high);
    longint cycles;
    cycles = longint'($floor((at - loaded_at) / REF_PERIOD));
    if (cycles < 0) cycles = 0;
    low = base + (2 * cycles) / 5;
    high = base + (2 * cycles + 4) / 5;
  endfunction

  function automatic void true_time(real at, output longint low, output longint high);
    counter_range(time_base, time_loaded_at, at, low, high);
  endfunction

  // Distance of a 32-bit time from a range of counter values, 0 inside it.
  function automatic longint time_error(bit [31:0] value, longint low, longint high);
    int below;
    int above;
    below = int'(value - 32'(low));
    above = int'(value - 32'(high));
    if (below < 0) return below;
    if (above > 0) return above;
    return 0;
  endfunction

  function automatic bit stamp_trusted(real at);
    return time_known && at >= time_settled_at;
  endfunction

  // LOAD CROSSING
  // The counter holds tref_time from the second clk_ref edge after tref_load. Its held copy takes the
  // value by the next clk_ref edge (6.4 ns), the core takes the copy within three core cycles, and
  // the registers on the way to the staging's intake add about four more. The time sent four core
  // cycles ahead makes up for those registers while the counter counts, but not for a load, so a
  // word at the pins about 12 ns after that edge may still be stamped from the counter before the
  // load. The bench allows three clk_ref cycles (19.2 ns, 26 core cycles). A word at the pins before
  // that edge must carry the old time, and one after the three cycles the new time.
  localparam real LOAD_CROSSING = 3 * REF_PERIOD;

  // Counter values for a word at the pins at the given time. Runs without crossing_stamps trust no
  // stamp for 250 ns after a load.
  function automatic void word_times(real at, output bit known, output longint low, output longint high,
                                     output bit prior_known, output longint prior_low, output longint prior_high);
    prior_known = 0;
    prior_low = 0;
    prior_high = 0;
    if (!crossing_stamps) begin
      known = stamp_trusted(at);
      true_time(at, low, high);
    end else if (at < time_loaded_at) begin
      known = prior_time_known;
      counter_range(prior_time_base, prior_loaded_at, at, low, high);
    end else begin
      known = time_known;
      true_time(at, low, high);
      if (at < time_loaded_at + LOAD_CROSSING && prior_time_known) begin
        prior_known = 1;
        counter_range(prior_time_base, prior_loaded_at, at, prior_low, prior_high);
      end
    end
  endfunction

  // The counter holds the value from the second clk_ref edge after the cycle with tref_load.
  task automatic load_time(bit [31:0] value);
    @(posedge clk_ref);
    tref_load <= 1;
    tref_time <= value;
    @(posedge clk_ref);
    tref_load <= 0;
    prior_time_known = time_known;
    prior_time_base = time_base;
    prior_loaded_at = time_loaded_at;
    time_known = 1;
    time_base = value;
    time_loaded_at = $realtime + REF_PERIOD;
    load_cycles.push_back(core_cycle + longint'($ceil((time_loaded_at - core_edge_at) / core_period)));
    load_stamps.push_back(0);
    load_stamps_off.push_back(0);
    // Without crossing_stamps a slot stamped before the load may hold the delimiter, so stamps
    // trust the new time only once a whole slot (32 words, about 200 ns) has passed.
    time_settled_at = time_loaded_at + 250.0;
  endtask

  // PHY DRIVER AND CAPTURE MODEL
  function automatic void capture(int p, bit [63:0] data, bit tail, real at);
    bit known;
    longint low;
    longint high;
    bit prior_known;
    longint prior_low;
    longint prior_high;
    captured[p]++;
    if (pair_slots_on) begin
      pair_word_index[p][core_cycle + 1] = pair_word_cycle[p].size();
      pair_word_cycle[p].push_back(core_cycle + 1);
    end
    word_times(at, known, low, high, prior_known, prior_low, prior_high);
    receiver[p].push_word(data, tail, core_cycle + 1, known, low, high, prior_known, prior_low, prior_high);
  endfunction

  // The staging's rule for one port, for the values sampled at the next edge.
  function automatic void stage(int p, bit valid, bit [63:0] data, bit grant, real at);
    longint cycle;
    cycle = core_cycle + 1;
    if (!core_accepting) begin
      grant_level[p] = grant;
      tail_active[p] = 0;
      return;
    end
    if (tail_active[p] && cycle - tail_start[p] >= TAIL_TIMEOUT) begin
      tail_active[p] = 0;
      receiver[p].tail_end();
    end
    if (grant) begin
      // a grant that opens inside a tail ends the tail, and with it the burst
      if (tail_active[p]) begin
        reopen_in_tail++;
        receiver[p].tail_end();
      end
      tail_active[p] = 0;
      if (valid && port_enabled[p]) capture(p, data, 0, at);
    end else begin
      if (grant_level[p]) begin
        tail_active[p] = 1;
        tail_count[p] = 0;
        tail_start[p] = cycle;
      end
      if (valid && tail_active[p]) begin
        if (port_enabled[p]) capture(p, data, 1, at);
        tail_count[p]++;
        if (tail_count[p] == TAIL_WORDS) begin
          tail_active[p] = 0;
          receiver[p].tail_end();
        end
      end
    end
    grant_level[p] = grant;
  endfunction

  logic [31:0] next_valid;
  logic [31:0] next_grant;
  logic [2047:0] next_data;

  function automatic void drive_phy();
    bit send;
    bit grant;
    bit [63:0] data;
    real at;
    at = $realtime + core_period;
    for (int p = 0; p < PORTS; p++) begin
      send = 0;
      if (pace_on[p]) begin
        pace[p] += LINE_WORDS;
        if (pace[p] >= LINE_CYCLES) begin
          pace[p] -= LINE_CYCLES;
          send = core_cycle + 1 >= quiet_until;
        end
      end
      if (refill_on && line[p].queued() < 6) refill(p);
      // A burst's last bits may still wait for the rest of their word, so the word is finished
      // with idle bits before the line runs dry. Otherwise a random word would cut in.
      if (line[p].queued() == 0 && line[p].bit_offset() > 0) line[p].finish_word();
      if (hush[p] && line[p].queued() == 0) send = 0;
      grant = grant_level[p];
      if (grant_lead[p] && line[p].queued() > 0 && line[p].grant[0]) grant = 1;
      if (grant_fall[p] && !send) grant = 0;
      // A pulse ahead of a word waits for the cycle before the one in which the pacing sends.
      if (grant_pulse[p] && !send && (pulse_after[p] < 0 || (tail_active[p] && tail_count[p] >= pulse_after[p]))
          && (!pulse_at_word[p] || (pace_on[p] && pace[p] + LINE_WORDS >= LINE_CYCLES && line[p].queued() > 0))) begin
        grant = 1;
        grant_pulse[p] = 0;
      end
      if (send) begin
        if (line[p].queued() > 0) begin
          data = line[p].word.pop_front();
          grant = line[p].grant.pop_front();
        end else begin
          data = random.next();
          grant = line[p].idle_grant;
        end
        next_data[64 * p +: 64] = data;
      end
      next_valid[p] = send;
      next_grant[p] = grant;
      stage(p, send, data, grant, at);
    end
    phy_valid <= next_valid;
    phy_grant <= next_grant;
    phy_data <= next_data;
  endfunction

  // MAC MONITOR
  // Two codewords that end in one slot reach the slice one word a cycle apart, so the second one's
  // latency is the first one's plus the distance of their first blocks at mac_* less that of their
  // end words. A first codeword through the engine takes at least ENGINE_CHAIN, and one more cycle
  // for each further word of eight erasures that the engine reads back. The second one's first
  // block must also follow the first one's last block within two cycles.
  function automatic void check_pair(int port, fec_expected_block expected);
    longint latency;
    if (previous_codeword[port] == expected.codeword - 1 && previous_chain[port] > 0 && expected.bypass
        && previous_end_word[port] / LINE_WORDS == expected.end_word / LINE_WORDS) begin
      latency = previous_chain[port] + (core_cycle - previous_first_cycle[port]) - (expected.end_word - previous_end_word[port]);
      pairs_checked++;
      $display("port %0d codeword %0d: %0d words behind one through the engine, at least %0d cycles", port,
               expected.codeword, expected.end_word - previous_end_word[port], latency);
      if (latency > pair_latency_max) pair_latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("port %0d codeword %0d: at least %0d cycles to its first block, %0d words behind codeword %0d of the engine",
                       port, expected.codeword, latency, expected.end_word - previous_end_word[port], expected.codeword - 1));
      // With no other codeword on the slice nothing cuts in, and only a one-block codeword waits for
      // the event gap behind the last block ahead.
      if (core_cycle - previous_last_cycle[port] > (expected.last ? 4 : 2))
        fail($sformatf("port %0d codeword %0d: first block %0d cycles after the last block of the one ahead", port,
                       expected.codeword, core_cycle - previous_last_cycle[port]));
    end
    previous_codeword[port] = expected.codeword;
    previous_chain[port] = expected.bypass ? 0 : ENGINE_CHAIN + (expected.erasures > 0 ? (expected.erasures - 1) / 8 : 0);
    previous_first_cycle[port] = core_cycle;
    previous_end_word[port] = expected.end_word;
  endfunction

  // FOLLOW BOUND
  // Checked for the codewords C that a run lists, each behind a codeword P of its port whose end
  // delimiter came D words before C's in the same slot. All cycles are those of the MAC pins.
  // * When C's verdict is known while P still has blocks to send, C's first block comes at most
  //   L + 2 + K + W, and two cycles more when C has one block, where L is P's last block, K the
  //   number of first blocks of other codewords in between and W the wait of P's last block for
  //   the event gap.
  // * Otherwise C leaves as P did after its own verdict. Rebuilds are served in arrival order, six
  //   cycles each (Gavial-FEC interface, MAC streams: about 84 cycles with no rebuild ahead, 114
  //   behind five), so C's verdict comes at most max(6, D) cycles after P's, and its first block
  //   at most F + max(6, D) + 1 + J, and three cycles more when C has one block, where F is P's
  //   first block and J the number of first blocks of other codewords in between. The one cycle
  //   lets C's record be released a cycle behind another codeword's.
  // The pins do not show which case holds, so C is held to the larger bound. W counts the cycles
  // that carried no first block, from the one after P's block before the last (for a one-block P,
  // after the stream's previous last block) up to the third after that previous last block. A
  // one-block C is also allowed four cycles after the stream's last block before it, plus the first
  // blocks that left from the fourth on.
  function automatic void check_follow(int s, int port, fec_expected_block expected);
    longint follow;
    longint own;
    longint gap;
    longint bound;
    longint late_cut_ins;
    longint distance;
    if (ahead_codeword[port] != expected.codeword - 1 || first_codeword[port] != expected.codeword - 1) begin
      fail($sformatf("port %0d codeword %0d: no codeword of its port ahead of it to follow", port, expected.codeword));
      return;
    end
    follow = ahead_last[port] + 2 + (stream_firsts[s] - ahead_firsts[port]) + ahead_wait[port] + (expected.last ? 2 : 0);
    distance = expected.end_word - first_end_word[port];
    own = first_cycle[port] + (distance > 6 ? distance : 6) + 1 + (stream_firsts[s] - first_count[port]) + (expected.last ? 3 : 0);
    gap = 0;
    if (expected.last) begin
      late_cut_ins = 0;
      for (int i = 0; i < firsts_since_last[s].size(); i++) if (firsts_since_last[s][i] >= stream_last_block[s] + 4) late_cut_ins++;
      gap = stream_last_block[s] + 4 + late_cut_ins;
    end
    bound = follow > own ? follow : own;
    if (gap > bound) bound = gap;
    follow_checked++;
    if (core_cycle - bound > follow_excess_max) follow_excess_max = core_cycle - bound;
    if (core_cycle > bound) begin
      follow_missed++;
      if (!quiet(OTHER))
        fail($sformatf("port %0d codeword %0d: first block %0d cycles after the last block ahead (%0d cut in, gap wait %0d) and %0d after its first, bounds %0d and %0d",
                       port, expected.codeword, core_cycle - ahead_last[port], stream_firsts[s] - ahead_firsts[port],
                       ahead_wait[port], core_cycle - first_cycle[port], follow - ahead_last[port], own - first_cycle[port]));
    end
  endfunction

  function automatic void follow_block(int s, int port, fec_expected_block expected);
    int wait_cycles;
    longint from;
    longint to;
    bit taken;
    if (expected.first) begin
      if (follow_checks_on && follow_pairs[port].size() > 0 && follow_pairs[port][0] == expected.codeword) begin
        void'(follow_pairs[port].pop_front());
        check_follow(s, port, expected);
      end
      stream_firsts[s]++;
      first_codeword[port] = expected.codeword;
      first_cycle[port] = core_cycle;
      first_count[port] = stream_firsts[s];
      first_end_word[port] = expected.end_word;
      if (!expected.last) firsts_since_last[s].push_back(core_cycle);
    end
    if (expected.last) begin
      from = expected.first || port_block[port] < stream_last_block[s] ? stream_last_block[s] + 1 : port_block[port] + 1;
      to = stream_last_block[s] + 3 < core_cycle - 1 ? stream_last_block[s] + 3 : core_cycle - 1;
      wait_cycles = 0;
      for (longint cycle = from; cycle <= to; cycle++) begin
        taken = 0;
        for (int i = 0; i < firsts_since_last[s].size(); i++) if (firsts_since_last[s][i] == cycle) taken = 1;
        if (!taken) wait_cycles++;
      end
      ahead_codeword[port] = expected.codeword;
      ahead_last[port] = core_cycle;
      ahead_firsts[port] = stream_firsts[s];
      ahead_wait[port] = wait_cycles;
      stream_last_block[s] = core_cycle;
      firsts_since_last[s].delete();
    end
    port_block[port] = core_cycle;
  endfunction

  // A stamp of a word at the pins in the slot's time after a load's crossing, or in the crossing.
  function automatic void count_load_stamp(fec_expected_block expected, longint error, bit prior);
    int latest;
    latest = -1;
    foreach (load_cycles[i]) if (load_cycles[i] <= expected.stamp_cycle) latest = i;
    if (latest < 0) return;
    if (expected.stamp_prior_known) begin
      if (prior) crossing_old++;
      else crossing_new++;
    end else if (expected.stamp_cycle < load_cycles[latest] + LINE_CYCLES) begin
      load_stamps[latest]++;
      if (error > 1 || error < -1) load_stamps_off[latest]++;
    end
  endfunction

  // A stamp whose delimiter word lies in a slot that lived across both loads of a pair. In a grant
  // that opens with the run's first captured word and stays open, word n lies in slot n / 32, since
  // every slot fills to 32 words. The read of a slot's last word is not seen at the pins, so only
  // slots whose first word was at the pins before the first load took effect and whose last word
  // came after the second load's crossing are counted, which is fewer than lived across both.
  function automatic void count_pair_stamp(int port, fec_expected_block expected, longint error);
    int index;
    int first;
    int last;
    int a;
    longint crossing_cycles;
    if (!pair_word_index[port].exists(expected.stamp_cycle)) return;
    index = pair_word_index[port][expected.stamp_cycle];
    first = index - index % LINE_WORDS;
    last = first + LINE_WORDS - 1;
    if (last >= pair_word_cycle[port].size()) return;
    crossing_cycles = longint'($ceil(LOAD_CROSSING / core_period));
    foreach (pair_loads[j]) begin
      a = pair_loads[j];
      if (a + 1 >= load_cycles.size()) continue;
      if (pair_word_cycle[port][first] < load_cycles[a] && pair_word_cycle[port][last] >= load_cycles[a + 1] + crossing_cycles) begin
        if (expected.stamp_cycle < load_cycles[a]) pair_before[j]++;
        else if (expected.stamp_cycle < load_cycles[a + 1]) pair_between[j]++;
        else pair_after[j]++;
        if (error > 1 || error < -1) pair_off[j]++;
      end
    end
  endfunction

  function automatic void check_stream(int s);
    fec_expected_block expected;
    bit [4:0] port;
    bit [1:0] header;
    bit [63:0] data;
    bit [31:0] stamp;
    longint error;
    longint prior_error;
    bit prior;
    longint latency;
    port = mac_port[5 * s +: 5];
    header = mac_header[2 * s +: 2];
    data = mac_data[64 * s +: 64];
    stamp = mac_time[32 * s +: 32];
    if (core_cycle >= blackout_from && core_cycle <= blackout_to) begin
      if (!quiet(BLOCK)) fail($sformatf("stream %0d valid during core reset", s), BLOCK);
      return;
    end
    if ($isunknown({port, mac_sop[s], mac_eop[s], header})) begin
      fail($sformatf("stream %0d: unknown control bits", s));
      return;
    end
    if (port[4:3] != s[1:0] && !quiet(BLOCK)) fail($sformatf("stream %0d carries port %0d", s, port), BLOCK);
    if (receiver[port].expected.size() == 0) begin
      if (!quiet(BLOCK)) fail($sformatf("port %0d: unexpected block header %b data %h sop %b eop %b", port, header, data, mac_sop[s], mac_eop[s]), BLOCK);
      return;
    end
    drop_lost(s, port, header, data);
    expected = receiver[port].expected.pop_front();
    if (expected.first) begin
      codeword_damaged[port] = 0;
      codeword_skipped[port] = 0;
      if (pair_checks_on) check_pair(port, expected);
    end
    // A codeword sent past the engines keeps its payload and takes error headers. The first
    // block shows which way it went, and the model's counts move with it.
    if (expected.first && (skips_allowed || skips_fail) && header === HEADER_ERROR && expected.header !== HEADER_ERROR
        && data === expected.raw_data) begin
      codeword_skipped[port] = 1;
      skipped_codewords[s]++;
      if (expected.corrected) receiver[port].corrected--;
      receiver[port].corrected_symbols -= expected.symbols;
      receiver[port].uncorrectable++;
      if (skips_fail && !quiet(OTHER))
        fail($sformatf("port %0d codeword %0d sent past the engine, %0d symbols to correct", port, expected.codeword,
                       expected.symbols));
    end
    if (codeword_skipped[port]) begin
      expected.header = HEADER_ERROR;
      expected.data = expected.raw_data;
    end
    if (header !== expected.header || data !== expected.data || mac_sop[s] !== expected.sop || mac_eop[s] !== expected.eop) begin
      codeword_damaged[port] = 1;
      if (!quiet(BLOCK)) fail($sformatf("port %0d codeword %0d: header %b data %h sop %b eop %b, expected %b %h %b %b", port,
                     expected.codeword, header, data, mac_sop[s], mac_eop[s], expected.header, expected.data,
                     expected.sop, expected.eop), BLOCK);
    end
    // A stamp is judged only on a block that both sides mark as a burst's first, because a
    // missing or extra mac_sop is already a block mismatch.
    if (mac_sop[s] && expected.sop && expected.stamp_known) begin
      error = time_error(stamp, expected.stamp_low, expected.stamp_high);
      prior = 0;
      if (expected.stamp_prior_known) begin
        prior_error = time_error(stamp, expected.stamp_prior_low, expected.stamp_prior_high);
        if ((error > 1 || error < -1) && prior_error <= 1 && prior_error >= -1) begin
          error = prior_error;
          prior = 1;
        end
      end
      stamps_checked++;
      if (crossing_stamps) count_load_stamp(expected, error, prior);
      if (pair_slots_on) count_pair_stamp(port, expected, error);
      if (error > stamp_error_max) stamp_error_max = error;
      if (error < stamp_error_min) stamp_error_min = error;
      if (error > 1 || error < -1) begin
        codeword_damaged[port] = 1;
        if (!quiet(STAMP)) fail($sformatf("port %0d: mac_time %h, counter %h to %h at the delimiter (its word at the pins in cycle %0d)",
                                          port, stamp, 32'(expected.stamp_low), 32'(expected.stamp_high),
                                          expected.stamp_cycle), STAMP);
      end
    end
    if (mac_sop[s] !== 1'b1 && stamp !== 0 && !quiet(STAMP))
      fail($sformatf("port %0d: mac_time %0d on a block without mac_sop", port, stamp), STAMP);
    if (expected.first) begin
      latency = core_cycle - 1 - expected.last_word_cycle;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (expected.bypass && latency > bypass_latency_max) bypass_latency_max = latency;
    end
    follow_block(s, port, expected);
    if (expected.last) previous_last_cycle[port] = core_cycle;
    if (expected.last && !codeword_damaged[port]) delivered_codewords++;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_at = $realtime;
    if (mac_checks_on) begin
      for (int s = 0; s < SLICES; s++) begin
        if (mac_valid[s] === 1'b1) check_stream(s);
        else if (mac_valid[s] !== 1'b0 && core_accepting && !quiet(BLOCK)) fail($sformatf("mac_valid[%0d] unknown", s), BLOCK);
      end
    end
    if (core_cycle == flush_at) foreach (receiver[p]) receiver[p].expected.delete();
    drive_phy();
  end

  // REGISTER RING
  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] result,
                             output bit acknowledged, input bit sent_ack = 0);
    int waited;
    ring_busy = 1;
    @(posedge clk_ring);
    ring_in_valid <= 1;
    ring_in_write <= write;
    ring_in_ack <= sent_ack;
    ring_in_addr <= address;
    ring_in_data <= data;
    @(posedge clk_ring);
    ring_in_valid <= 0;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
      @(posedge clk_ring);
      waited++;
    end
    ring_accesses++;
    result = ring_out_data;
    acknowledged = ring_out_ack;
    if (waited >= RING_TIMEOUT) fail($sformatf("ring frame %h did not return", address));
    else if (ring_out_addr !== address || ring_out_write !== write)
      fail($sformatf("ring frame %h returned as %h write %b", address, ring_out_addr, ring_out_write));
    else if (write && ring_out_data !== data) fail($sformatf("ring write %h returned data %h", address, ring_out_data));
    @(posedge clk_ring);
    ring_busy = 0;
  endtask

  task automatic ring_read(bit [15:0] address, output bit [31:0] value);
    bit acknowledged;
    ring_access(0, address, 0, value, acknowledged);
    if (acknowledged !== 1'b1) fail($sformatf("ring read %h not acknowledged", address));
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] value);
    bit [31:0] result;
    bit acknowledged;
    ring_access(1, address, value, result, acknowledged);
    if (acknowledged !== 1'b1) fail($sformatf("ring write %h not acknowledged", address));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value);
    bit [31:0] result;
    ring_read(address, result);
    if (result !== value) fail($sformatf("register %h reads %h, expected %h", address, result, value));
  endtask

  // A frame that comes back without a request is an error.
  always @(posedge clk_ring) begin
    if (ring_checks_on && ring_out_valid === 1'b1 && !ring_busy) fail("ring frame returned with none sent");
    if (ring_blackout && ring_out_valid === 1'b1) fail("ring output valid during ring reset");
  end

  function automatic bit [15:0] slice_register(int s, int index);
    return 16'(((4 + s) << 12) | index);
  endfunction

  function automatic bit [15:0] counter_register(int p, int counter, int half);
    return 16'((p << 3) | (counter << 1) | half);
  endfunction

  // SETTINGS
  task automatic set_slice(int s, int index, int value);
    ring_write(slice_register(s, index), value);
    for (int p = 8 * s; p < 8 * s + 8; p++) begin
      case (index)
        0: receiver[p].use_hints = value[0];
        1: receiver[p].burst_threshold = value & 15;
        2: receiver[p].end_threshold = value & 15;
        3: receiver[p].skip_engines = (value & 15) == 0;
        default: ;
      endcase
    end
  endtask

  function automatic void default_settings();
    foreach (receiver[p]) begin
      receiver[p].use_hints = 1;
      receiver[p].burst_threshold = 6;
      receiver[p].end_threshold = 3;
      receiver[p].skip_engines = 0;
    end
  endfunction

  // COUNTERS
  function automatic longint model_counter(int p, int counter);
    case (counter)
      0: return receiver[p].corrected;
      1: return receiver[p].corrected_symbols;
      2: return receiver[p].uncorrectable;
      default: return receiver[p].late;
    endcase
  endfunction

  task automatic read_counter(int p, int counter, bit both_halves, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    ring_read(counter_register(p, counter, 0), low);
    high = 0;
    if (both_halves) ring_read(counter_register(p, counter, 1), high);
    value = {high, low};
  endtask

  // Counters of the given ports against the model; a core reset leaves an offset read afterwards.
  task automatic check_counters(int ports[$], bit both_halves);
    longint value;
    longint expected;
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      if (!counter_offset_known[p]) begin
        $display("note: counters of port %0d not checked, no reading after the last core reset", p);
        continue;
      end
      for (int counter = 0; counter < 4; counter++) begin
        read_counter(p, counter, both_halves, value);
        expected = counter_offset[p][counter] + model_counter(p, counter);
        if (!both_halves) value = {expected[63:32], value[31:0]};
        if (value != expected) fail($sformatf("port %0d counter %0d reads %0d, expected %0d", p, counter, value, expected));
      end
    end
  endtask

  task automatic take_counter_offsets(int ports[$]);
    longint value;
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      for (int counter = 0; counter < 4; counter++) begin
        read_counter(p, counter, 1, value);
        counter_offset[p][counter] = value - model_counter(p, counter);
      end
      counter_offset_known[p] = 1;
    end
  endtask

  // RESETS
  // Each reset is asserted just after an edge of its own clock and held for exactly the given
  // number of cycles. The first access after it is sampled in cycle RELEASE_CYCLES + 1.
  task automatic core_edge();
    @(posedge clk_core);
    #0.001;
  endtask

  task automatic core_reset(int cycles);
    core_edge();
    rst_core_n = 0;
    core_accepting = 0;
    blackout_from = core_cycle + RELEASE_CYCLES + 1;
    blackout_to = 64'h7FFF_FFFF_FFFF_FFFF;
    flush_at = core_cycle + RELEASE_CYCLES;
    foreach (receiver[p]) begin
      receiver[p].reset_state();
      counter_offset_known[p] = 0;
      tail_active[p] = 0;
    end
    repeat (cycles) core_edge();
    rst_core_n = 1;
    blackout_to = core_cycle;
    quiet_until = core_cycle + RELEASE_CYCLES + 1;
    core_accepting = 1;
  endtask

  task automatic ring_reset(int cycles);
    @(posedge clk_ring);
    #0.001;
    rst_ring_n = 0;
    repeat (RELEASE_CYCLES) @(posedge clk_ring);
    ring_blackout = 1;
    repeat (cycles - RELEASE_CYCLES) @(posedge clk_ring);
    #0.001;
    ring_blackout = 0;
    rst_ring_n = 1;
    default_settings();
    repeat (RELEASE_CYCLES - 1) @(posedge clk_ring);
  endtask

  task automatic ref_reset(int cycles);
    @(posedge clk_ref);
    #0.001;
    rst_ref_n = 0;
    time_known = 0;
    repeat (cycles) @(posedge clk_ref);
    #0.001;
    rst_ref_n = 1;
    repeat (RELEASE_CYCLES - 1) @(posedge clk_ref);
  endtask

  task automatic all_resets();
    fork
      core_reset(CORE_RESET_CYCLES);
      ring_reset(RING_RESET_CYCLES);
      ref_reset(REF_RESET_CYCLES);
    join
  endtask

  // TRAFFIC
  localparam int CLEAN = 0;
  localparam int MIXED = 1;
  localparam int LIGHT = 2;
  localparam int SPARSE = 3;                      // the mixed errors on every third codeword of a port
  localparam int ERRORED = 4;                     // correctable errors in every codeword

  // One engine takes an errored codeword every 34 cycles, while eight ports can end codewords
  // in the same few cycles, and short codewords end faster than line rate. With six waiting,
  // the backlog limit sends codewords past the engine in an order that the model cannot know,
  // so runs that gather codeword ends use SPARSE. Its errored codewords are those whose port
  // and serial number add up to a multiple of three, which leaves at most three of any eight
  // ports in step errored.
  function automatic void apply_profile(fec_codeword codeword, int profile, int p);
    int roll;
    int rho;
    int errors;
    if (profile == SPARSE) profile = (p + line[p].codewords_sent) % 3 == 0 ? MIXED : CLEAN;
    case (profile)
      MIXED: begin
        // Seven codewords in every hundred are clean, evenly spaced, which is the errored share
        // that one engine is specified to hold at line rate. Above it the backlog limit may send
        // codewords past the engine in an order that the model cannot know.
        mixed_codewords++;
        if ((7 * mixed_codewords) / 100 != (7 * (mixed_codewords - 1)) / 100) roll = 0;
        else roll = random.range(3, 99);
        if (roll < 3) begin
          errors = 0;
          rho = 0;
        end else if (roll < 63) begin
          errors = random.range(1, 8);
          rho = random.range(0, 2);
        end else if (roll < 83) begin
          rho = random.range(3, 15);
          errors = random.range(0, (32 - rho) / 2);
        end else if (roll < 95) begin
          rho = random.range(0, 12);
          errors = (32 - rho) / 2;
        end else begin
          rho = random.range(0, 3);
          errors = random.range(17, 19);
        end
        codeword.inject(random, errors, rho > codeword.data_blocks ? codeword.data_blocks : rho);
      end
      LIGHT: begin
        errors = random.range(1, 4);
        rho = random.range(0, 2);
        codeword.inject(random, errors, rho);
      end
      ERRORED: begin
        roll = random.range(0, 99);
        if (roll < 60) begin
          errors = random.range(1, 8);
          rho = random.range(0, 2);
        end else if (roll < 80) begin
          rho = random.range(3, 15);
          errors = random.range(1, (32 - rho) / 2);
        end else begin
          rho = random.range(0, 12);
          errors = (32 - rho) / 2;
        end
        codeword.inject(random, errors, rho > codeword.data_blocks ? codeword.data_blocks : rho);
      end
      default: ;
    endcase
  endfunction

  function automatic void add_burst(int p, int offset, int lead_words, int codewords, int last_blocks, int profile,
                                    int delimiter_errors = 0, int end_errors = 0);
    fec_codeword codeword;
    line[p].lead_to_offset(offset, lead_words);
    line[p].add_delimiter(delimiter_errors);
    for (int c = 0; c < codewords; c++) begin
      codeword = random_codeword(random, c == codewords - 1 ? last_blocks : DATA_BLOCKS);
      apply_profile(codeword, profile, p);
      line[p].add_codeword(codeword);
    end
    if (end_errors >= 0) line[p].add_end(end_errors);
  endfunction

  // Grant window with a tail that runs out before the next grant.
  function automatic void close_grant(int p, int gap_words);
    line[p].set_grant(0);
    line[p].add_idle_words(TAIL_WORDS + gap_words);
  endfunction

  // Work waiting to be drawn in tests that generate as they go.
  int refill_target[PORTS];
  bit refill_done[PORTS];
  int refill_profile;

  function automatic void refill(int p);
    int offset;
    int lead_words;
    int codewords;
    int last_blocks;
    if (refill_done[p]) return;
    if (line[p].words_made >= refill_target[p]) begin
      line[p].add_idle_words(1);
      close_grant(p, 4);
      refill_done[p] = 1;
      return;
    end
    offset = random.range(0, 63);
    lead_words = random.range(0, 1);
    // Shorter bursts that mostly end shortened bring the errored codewords faster than one
    // engine takes them.
    if (refill_profile == ERRORED) begin
      codewords = random.range(2, 4);
      last_blocks = random.chance(80) ? random.range(1, 26) : DATA_BLOCKS;
    end else begin
      codewords = random.range(4, 10);
      last_blocks = random.chance(30) ? random.range(1, 26) : DATA_BLOCKS;
    end
    add_burst(p, offset, lead_words, codewords, last_blocks, refill_profile);
    line[p].add_random_bits(random.range(0, 40));
  endfunction

  function automatic bit lines_empty();
    foreach (line[p]) if (line[p].queued() > 0) return 0;
    return 1;
  endfunction

  function automatic int expected_left();
    int count;
    count = 0;
    foreach (receiver[p]) count += receiver[p].expected.size() + receiver[p].held.size();
    return count;
  endfunction

  // Wait for every line to be sent and every expected block to leave.
  task automatic drain(int limit_cycles);
    longint start;
    start = core_cycle;
    while (!lines_empty() && core_cycle - start < limit_cycles) @(posedge clk_core);
    repeat (TAIL_WORDS * 9 + 40) @(posedge clk_core);
    while (expected_left() > 0 && core_cycle - start < limit_cycles) @(posedge clk_core);
    // Blocks that never left are dropped once reported, so that the next phase of a run is
    // not compared against an earlier burst.
    if (expected_left() > 0) begin
      foreach (receiver[p])
        if (receiver[p].expected.size() + receiver[p].held.size() > 0) begin
          fail($sformatf("port %0d: %0d expected blocks never left (codeword %0d next)", p,
                         receiver[p].expected.size() + receiver[p].held.size(),
                         receiver[p].expected.size() > 0 ? receiver[p].expected[0].codeword : -1));
          receiver[p].expected.delete();
          receiver[p].held.delete();
          receiver[p].held_valid = 0;
        end
    end
    repeat (200) @(posedge clk_core);
  endtask

  function automatic void all_pacing(bit on);
    foreach (pace_on[p]) pace_on[p] = on;
  endfunction

  function automatic void open_all_grants();
    foreach (line[p]) line[p].set_grant(1);
  endfunction

  // RUNS

  function automatic int slot_position(int p, int closes);
    return int'((line[p].granted_words + longint'(TAIL_WORDS) * closes) % LINE_WORDS);
  endfunction

  // Idle words in the grant until the port's next captured word is at the given slot position.
  function automatic void pad_to_slot(int p, int closes, int position);
    line[p].finish_word();
    while (slot_position(p, closes) != position) line[p].add_random_bits(64);
  endfunction

  function automatic bit [31:0] all_ports_mask();
    return 32'hFFFF_FFFF;
  endfunction

  task automatic check_overflow();
    expect_register(16'h1001, 32'h0);
  endtask

  task automatic check_all_counters(bit both_halves);
    int ports[$];
    for (int p = 0; p < PORTS; p++) ports.push_back(p);
    check_counters(ports, both_halves);
  endtask

  // SUSTAINED: all ports at line rate, nearly every codeword errored
  task automatic test_sustained();
    longint start;
    longint traffic_cycles;
    bit [31:0] value;
    int latency_register;
    int gap_register;
    int sent;
    int errored;
    int check_ports[$];
    foreach (line[p]) begin
      line[p].set_grant(1);
      refill_target[p] = 990;
      refill_done[p] = 0;
    end
    refill_on = 1;
    all_pacing(1);
    start = core_cycle;
    while (!lines_empty() || !refill_finished()) @(posedge clk_core);
    traffic_cycles = core_cycle - start;
    refill_on = 0;
    drain(20000);

    check_overflow();
    latency_register = 0;
    gap_register = 0;
    for (int s = 0; s < SLICES; s++) begin
      ring_read(slice_register(s, 'h011), value);
      if (value > latency_register) latency_register = value;
      ring_read(slice_register(s, 'h010), value);
      if (value > gap_register) gap_register = value;
    end
    check_all_counters(0);
    check_ports = '{0, 13, 22, 31};
    check_counters(check_ports, 1);

    sent = 0;
    errored = 0;
    foreach (line[p]) begin
      sent += line[p].codewords_sent;
      errored += line[p].errored_sent;
    end
    $display("traffic %0d cycles, %0d codewords sent, %0d errored", traffic_cycles, sent, errored);
    if (traffic_cycles < 8000) fail($sformatf("only %0d cycles of traffic", traffic_cycles));
    if (errored * 100 < sent * 93) fail($sformatf("only %0d of %0d codewords errored", errored, sent));
    // Codewords that wait for an engine may exceed the register by any amount, so the upper
    // bound holds only for those that bypass the engines.
    if (latency_max < latency_register + 1 || bypass_latency_max > latency_register + 1 + 2 * LINE_CYCLES + 64)
      fail($sformatf("slice latency %0d does not fit PHY to MAC latency %0d (%0d without an engine)", latency_register,
                     latency_max, bypass_latency_max));

    // LATENCY TARGET
    // The slices' figure leaves out codewords that waited for an engine and those behind them on
    // their port, so it must meet the target here.
    if (latency_register > LATENCY_LIMIT)
      fail($sformatf("slice latency %0d above the target of %0d cycles", latency_register, LATENCY_LIMIT));
    $display("FIGURE latency_cycles %0d", latency_register);
    $display("FIGURE slot_gap_cycles %0d", gap_register);
    $display("FIGURE line_rate_pct %0d", sent > 0 ? (100 * delivered_codewords) / sent : 0);
  endtask

  function automatic bit refill_finished();
    foreach (refill_done[p]) if (!refill_done[p]) return 0;
    return 1;
  endfunction

  // IDLE: words toggle with every grant closed
  task automatic test_idle();
    all_pacing(1);
    repeat (6000) @(posedge clk_core);
    foreach (receiver[p]) if (receiver[p].bursts > 0) fail("idle traffic started a burst in the model");
    all_pacing(0);
    check_overflow();
    check_all_counters(0);
  endtask

  // DELIMITERS: every bit offset, thresholds, damaged and missing end delimiters
  task automatic test_delimiters();
    int closes[PORTS];
    int offset;
    int last_blocks;
    fec_codeword codeword;
    foreach (closes[p]) closes[p] = 0;

    // every offset, burst delimiter errors up to the threshold and one over it
    open_all_grants();
    foreach (line[p]) begin
      add_burst(p, p, random.range(0, 2), 1, DATA_BLOCKS, SPARSE, p % 7, p % 4);
      add_burst(p, 32 + p, 1, 1, random.range(1, DATA_BLOCKS), SPARSE, p % 4 == 3 ? 7 : (p + 3) % 7, 3 - p % 4);
      if (p < 2) begin
        line[p].lead_to_offset(p, 1);
        line[p].add_random_bits(64);
        line[p].add_delimiter(0);
        codeword = random_codeword(random, DATA_BLOCKS);
        line[p].add_codeword(codeword);
        line[p].add_end(0);
      end
      line[p].add_idle_words(1);
    end

    // burst ends: damaged end delimiter, none, codeword from the last in-grant bit, accepted with errors
    foreach (line[p]) begin
      case (p / 8)
        0: add_burst(p, random.range(0, 63), 0, 2, DATA_BLOCKS, SPARSE, 0, 4);
        1: add_burst(p, random.range(0, 63), 0, 1 + p % 2, DATA_BLOCKS - p % 3, SPARSE, 0, -1);
        2: begin
          line[p].lead_to_offset(61 + p % 3, 1);
          line[p].add_delimiter(p % 3);
          line[p].grant_after_next_bit(0);
          codeword = random_codeword(random, DATA_BLOCKS);
          apply_profile(codeword, SPARSE, p);
          line[p].add_codeword(codeword);
          line[p].add_end(p % 4);
        end
        default: begin
          offset = random.range(0, 63);
          last_blocks = random.range(1, 26);
          add_burst(p, offset, 0, 1, last_blocks, SPARSE, 0, 3);
        end
      endcase
      line[p].add_idle_words(1);
      close_grant(p, 4);
      closes[p]++;
    end

    // the next burst is found
    foreach (line[p]) begin
      line[p].set_grant(1);
      offset = random.range(0, 63);
      last_blocks = random.range(1, DATA_BLOCKS);
      add_burst(p, offset, 1, 2, last_blocks, SPARSE);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    all_pacing(1);
    drain(20000);

    // thresholds from the ring: slice 2 tighter, slice 3 exact
    set_slice(2, 1, 2);
    set_slice(2, 2, 1);
    set_slice(3, 1, 0);
    set_slice(3, 2, 0);
    for (int p = 16; p < 32; p++) begin
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), 0, 1, DATA_BLOCKS, SPARSE, p < 24 ? 3 : 1, 0);
      offset = random.range(0, 63);
      last_blocks = random.range(1, DATA_BLOCKS);
      add_burst(p, offset, 1, 1, last_blocks, SPARSE, p < 24 ? 2 : 0, p < 24 ? 1 : 0);
      add_burst(p, random.range(0, 63), 1, 1, DATA_BLOCKS, SPARSE, 0, p < 24 ? 2 : 1);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    drain(20000);
    for (int s = 2; s < 4; s++) begin
      set_slice(s, 1, 6);
      set_slice(s, 2, 3);
    end

    // bit offset 0, seven errors ignored and six of them accepted
    // The errors move along the delimiter, so that over the eight ports of a slice and the two
    // rounds every one of its 66 bits is wrong in a delimiter that must be ignored.
    foreach (line[p]) begin
      line[p].set_grant(1);
      for (int round = 0; round < 2; round++) begin
        bit [65:0] errors;
        int first;
        first = 7 * (8 * round + p % 8);
        errors = '0;
        for (int i = 0; i < 7; i++) errors[(first + i) % 66] = 1;
        line[p].lead_to_offset(0, 1);
        line[p].add_bits(BURST_DELIMITER ^ errors, 66);
        line[p].add_random_bits(64 * 3);
        errors[(first + 6) % 66] = 0;
        line[p].lead_to_offset(0, 1);
        line[p].add_bits(BURST_DELIMITER ^ errors, 66);
        codeword = random_codeword(random, DATA_BLOCKS);
        apply_profile(codeword, SPARSE, p);
        line[p].add_codeword(codeword);
        line[p].add_end(0);
      end
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    drain(20000);
    check_all_counters(0);
  endtask

  // SHORTENED LAST CODEWORDS, codeword ends close together, short slots
  task automatic test_shortened_eob();
    int closes[PORTS];
    int offset;
    int lead_words;
    int end_errors;
    int length;
    foreach (closes[p]) closes[p] = 0;
    open_all_grants();
    foreach (line[p]) begin
      offset = random.range(0, 63);
      lead_words = random.range(0, 1);
      end_errors = random.range(0, 3);
      add_burst(p, offset, lead_words, 2, 1 + p % 26, SPARSE, 0, end_errors);
      offset = random.range(0, 63);
      end_errors = random.range(0, 3);
      add_burst(p, offset, 0, 1, 26 - p % 26, SPARSE, 0, end_errors);
      line[p].add_idle_words(1);
    end
    all_pacing(1);
    drain(20000);

    // ports 0 to 3 and 8 to 15 in step: codeword ends on several ports within a few cycles
    // Every codeword of ports 0 to 3 is errored, so that four wait at once, below the limit.
    for (int p = 1; p < 4; p++) pace[p] = pace[0];
    for (int p = 9; p < 16; p++) pace[p] = pace[8];
    for (int p = 0; p < 16; p++) begin
      if (p >= 4 && p < 8) continue;
      line[p].finish_word();
      add_burst(p, 5, 0, 3, p % 2 ? 9 : DATA_BLOCKS, p < 4 ? LIGHT : SPARSE, 0, 0);
      add_burst(p, 17, 0, 1, 1, SPARSE, 0, 0);
      line[p].add_idle_words(1);
    end

    // a codeword whose last bit ends a slot, so the end delimiter lies in the next slot
    for (int p = 16; p < 20; p++) begin
      int lead;
      line[p].finish_word();
      length = 66 + 2046 * 2 - (p % 2) * 66 * 5;
      lead = ((slot_position(p, 0) * 64 + length + 2047) / 2048) * 2048 - slot_position(p, 0) * 64 - length;
      add_burst(p, lead % 64, lead / 64, 2, p % 2 ? 22 : DATA_BLOCKS, SPARSE, 0, 0);
      line[p].add_idle_words(1);
    end

    // short slots on pairs of ports: grant closes after word 0 of a slot and reopens soon after
    for (int p = 4; p < 8; p++) begin
      add_burst(p, random.range(0, 63), 0, 1, 7, SPARSE, 0, 0);
      pad_to_slot(p, closes[p], 1);
      close_grant(p, p % 2 + 1);
      closes[p]++;
      line[p].set_grant(1);
      add_burst(p, 0, 0, 1, 3, SPARSE, 0, 0);
    end

    // several bursts of one shortened codeword back to back: two codeword ends in one slot
    for (int p = 20; p < 32; p++) begin
      for (int n = 0; n < 4; n++) add_burst(p, random.range(0, 63), 0, 1, 1 + (n + p) % 3, n % 2 ? CLEAN : SPARSE, 0, 0);
      line[p].add_idle_words(1);
    end
    foreach (line[p]) close_grant(p, 4);
    drain(20000);

    // the opening bursts again on every port at once, every slice paced and cut like slice 0
    // The first three rounds move the pacing on each time, which takes slices 0 and 2 to all 16
    // buffer slots and slice 1 to 15. The fourth repeats the second one's pacing with light errors
    // in every port's last codeword, which then takes buffer slot 14 of slices 1 and 2 and leaves
    // through the engine, so that the slot's symbol count reaches the counters.
    for (int round = 0; round < 4; round++) begin
      foreach (line[p]) begin
        pace[p] = ((p % 8) * 37 + (round < 3 ? round : 1) * 89) % LINE_CYCLES;
        line[p].set_grant(1);
        add_burst(p, random.range(0, 63), random.range(0, 1), 2, 1 + p % 8, SPARSE, 0, random.range(0, 3));
        add_burst(p, random.range(0, 63), 0, 1, 26 - p % 8, round < 3 ? SPARSE : LIGHT, 0, random.range(0, 3));
        line[p].add_idle_words(1);
        close_grant(p, 4);
      end
      drain(20000);
    end
    check_overflow();
    check_all_counters(0);
  endtask

  // Twenty erased blocks and six symbol errors, all of them changed symbols (2e + rho = 32), with
  // the last error in the given lane of the search, so that lane writes the 26th correction.
  function automatic fec_codeword lane_codeword(int lane);
    fec_codeword codeword;
    int symbols[6];
    codeword = random_codeword(random, DATA_BLOCKS);
    for (int b = 0; b < 20; b++) codeword.break_header(b, 1);
    symbols = '{165, 175, 185, 195, 205, 208 + lane};
    foreach (symbols[i]) begin
      byte unsigned mask;
      do begin
        mask = byte'(random.range(1, 255));
        if (codeword.header_bit(symbols[i]) >= 0) mask[codeword.header_bit(symbols[i])] = 0;
      end while (mask == 0);
      codeword.flip_symbol(symbols[i], mask);
    end
    codeword.injected_errors = 6;
    codeword.injected_erasures = 20;
    return codeword;
  endfunction

  // EXTREMES: 2e + rho at 32 and just over, adjacent and parity headers, hints off, backlog limit 0
  task automatic test_extremes();
    fec_codeword codeword;
    int rho;
    int errors;
    int combination;
    bit [65:0] value;
    // Half the ports of each slice at a time, since every codeword here needs the engine.
    open_all_grants();
    for (int half = 0; half < 2; half++) begin
      foreach (line[p]) begin
        if ((p % 8) / 4 != half) continue;
        line[p].lead_to_offset(random.range(0, 63), 0);
        line[p].add_delimiter(0);
        for (int c = 0; c < 4; c++) begin
          codeword = random_codeword(random, DATA_BLOCKS);
          combination = (4 * p + c) % 22;
          if (combination <= 13) begin
            rho = 2 * combination;
            errors = (32 - rho) / 2;
          end else case (combination)
            14: begin rho = 27; errors = 2; end
            15: begin rho = 27; errors = 3; end
            16: begin rho = 1; errors = 16; end
            17: begin rho = 3; errors = 15; end
            18: begin rho = 27; errors = 0; end
            19: begin rho = 0; errors = 17; end
            20: begin rho = 25; errors = 4; end
            default: begin rho = 13; errors = 10; end
          endcase
          codeword.inject(random, errors, rho, 2);
          // parity headers that look valid give no hints
          if (c == 1) begin
            value = codeword.block[DATA_BLOCKS];
            value[1:0] = 2'b01;
            codeword.block[DATA_BLOCKS] = value;
            value = codeword.block[DATA_BLOCKS + 2];
            value[1:0] = 2'b10;
            codeword.block[DATA_BLOCKS + 2] = value;
          end
          line[p].add_codeword(codeword);
        end
        line[p].add_codeword(lane_codeword(p % 8));
        // adjacent bad headers, every second block from 4 to 11 of one type and the rest of the other
        codeword = random_codeword(random, 20);
        for (int b = 4; b < 12; b++) codeword.break_header(b, b % 2);
        codeword.inject(random, 10, 0);
        line[p].add_codeword(codeword);
        line[p].add_end(0);
        line[p].add_idle_words(1);
        close_grant(p, 4);
      end
      all_pacing(1);
      drain(20000);
    end

    // errors only: hints ignored on every slice
    for (int s = 0; s < SLICES; s++) set_slice(s, 0, 0);
    for (int half = 0; half < 2; half++) begin
      foreach (line[p]) begin
        if ((p % 8) / 4 != half) continue;
        line[p].set_grant(1);
        line[p].lead_to_offset(random.range(0, 63), 0);
        line[p].add_delimiter(0);
        for (int c = 0; c < 3; c++) begin
          codeword = random_codeword(random, DATA_BLOCKS);
          codeword.inject(random, c == 0 ? 0 : 4, c == 0 ? 10 : (c == 1 ? 20 : 8), 1);
          line[p].add_codeword(codeword);
        end
        line[p].add_end(0);
        line[p].add_idle_words(1);
        close_grant(p, 4);
      end
      drain(20000);
    end
    for (int s = 0; s < SLICES; s++) set_slice(s, 0, 1);

    // backlog limit 0 on slice 1: every errored codeword passes the engines by
    set_slice(1, 3, 0);
    for (int p = 0; p < 16; p++) begin
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), 0, 4, DATA_BLOCKS, p < 8 ? SPARSE : (p % 2 ? MIXED : LIGHT), 0, 0);
      add_burst(p, random.range(0, 63), 0, 1, 13, CLEAN, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    drain(20000);
    set_slice(1, 3, BACKLOG_DEFAULT);
    check_all_counters(0);
  endtask

  // MISCORRECT: t + 1 errors and more, deliberate miscorrections
  task automatic test_miscorrect();
    fec_codeword codeword;
    fec_symbols other;
    int kind;
    int rho;
    open_all_grants();
    foreach (line[p]) begin
      for (int burst = 0; burst < 2; burst++) begin
        line[p].lead_to_offset(random.range(0, 63), burst);
        line[p].add_delimiter(0);
        for (int c = 0; c < 3; c++) begin
          kind = (p + burst * 3 + c) % 5;
          codeword = random_codeword(random, burst == 1 && c == 2 ? random.range(20, 26) : DATA_BLOCKS);
          case (kind)
            0: codeword.inject(random, 17, 0);
            1: codeword.inject_miscorrection(random, 17 + p % 3, 0, other);
            2: codeword.inject_miscorrection(random, 15 + p % 2, 4, other);
            3: begin
              rho = random.range(0, 20);
              codeword.inject(random, (34 - rho) / 2 + random.range(0, 3), rho);
            end
            default: codeword.inject(random, random.range(1, 16), 0);
          endcase
          line[p].add_codeword(codeword);
        end
        line[p].add_end(0);
      end
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    all_pacing(1);
    drain(20000);
    check_all_counters(0);
    overload(2000);
  endtask

  // OVERLOAD
  // Every port at line rate with every codeword errored, so that the engines fall behind and
  // the output buffers fill. Codewords then pass the engines at the backlog limit or when the
  // buffer has fewer than two free slots. A slot the buffer never frees shows up here as a
  // dropped codeword.
  task automatic overload(int words);
    foreach (line[p]) begin
      line[p].set_grant(1);
      refill_target[p] = int'(line[p].words_made) + words;
      refill_done[p] = 0;
    end
    refill_profile = ERRORED;
    skips_allowed = 1;
    refill_on = 1;
    all_pacing(1);
    while (!lines_empty() || !refill_finished()) @(posedge clk_core);
    refill_on = 0;
    drain(20000);
    skips_allowed = 0;
    check_overflow();
    check_all_counters(0);
  endtask

  // GRANTS: close and quick reopen at full load, late and cut codewords
  task automatic test_grants();
    int closes[PORTS];
    int offset;
    int lead_words;
    int codewords;
    int last_blocks;
    fec_codeword codeword;
    foreach (closes[p]) closes[p] = 0;
    open_all_grants();
    foreach (line[p]) begin
      case (p % 8)
        3: begin
          // close after word 0, 31 and 30 of a slot, reopen one to three words after the tail
          for (int n = 0; n < 3; n++) begin
            offset = random.range(0, 63);
            last_blocks = random.range(1, DATA_BLOCKS);
            add_burst(p, offset, 0, 2, last_blocks, MIXED, 0, 0);
            pad_to_slot(p, closes[p], (LINE_WORDS + 1 - n) % LINE_WORDS);
            close_grant(p, 1 + n);
            closes[p]++;
            line[p].set_grant(1);
          end
          add_burst(p, 0, 0, 2, DATA_BLOCKS, MIXED, 0, 0);
        end
        7: begin
          // the grant closes inside a codeword that completes in the tail: late
          add_burst(p, random.range(0, 63), 0, 1, DATA_BLOCKS, LIGHT, 0, -1);
          line[p].grant_after_next_bit(0);
          codeword = random_codeword(random, DATA_BLOCKS);
          codeword.inject(random, 3, 1);
          line[p].add_codeword(codeword);
          line[p].add_end(0);
        end
        5: begin
          // the grant closes with two codewords to go: the second is cut at the tail's end
          add_burst(p, random.range(0, 63), 0, 1, DATA_BLOCKS, LIGHT, 0, -1);
          line[p].grant_after_next_bit(0);
          for (int c = 0; c < 2; c++) begin
            codeword = random_codeword(random, DATA_BLOCKS);
            line[p].add_codeword(codeword);
          end
          line[p].add_end(0);
        end
        default: begin
          for (int n = 0; n < 3; n++) begin
            offset = random.range(0, 63);
            lead_words = random.range(0, 1);
            codewords = random.range(3, 6);
            last_blocks = random.range(1, DATA_BLOCKS);
            add_burst(p, offset, lead_words, codewords, last_blocks, MIXED, 0, 0);
          end
        end
      endcase
      line[p].add_idle_words(1);
      close_grant(p, 4);
      closes[p]++;
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), 0, 2, DATA_BLOCKS, LIGHT, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    all_pacing(1);
    drain(25000);

    // bursts that end with a late codeword on every port
    // Late and timely codewords of different ports then wait in the output stage together.
    foreach (line[p]) begin
      line[p].set_grant(1);
      for (int n = 0; n < 3; n++) begin
        add_burst(p, random.range(0, 63), 0, 1, DATA_BLOCKS, SPARSE, 0, -1);
        line[p].grant_after_next_bit(0);
        codeword = random_codeword(random, DATA_BLOCKS);
        apply_profile(codeword, SPARSE, p);
        line[p].add_codeword(codeword);
        line[p].add_end(0);
        line[p].add_idle_words(1);
        close_grant(p, 1 + n);
        line[p].set_grant(1);
      end
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    drain(25000);
    grant_edges();

    // GRANTS REOPENED INSIDE A TAIL
    // Every port starts from an empty slot. In the first two rounds a tail runs over a slot
    // boundary and the next grant opens four words into the new slot, so that slot holds tail
    // words and then the new grant's words. Each round takes three slots, so the two rounds do
    // that in both slots of the table. In the last rounds a slot holds several closes and
    // opens. Only two ports of a group take part at a time, so that the stream has taken the
    // port's other slot well before a new grant can seal one.
    for (int round = 0; round < 2; round++) begin
      foreach (line[p]) reopen_grant(p, LINE_WORDS - 2, 6);
      drain(25000);
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      foreach (line[p]) begin
        if (p % 4 != quarter) continue;
        // The short grant carries no burst. Its first word ends the tail in the next slot,
        // which the slice then reads as ending with that slot's last word.
        line[p].set_grant(1);
        line[p].add_idle_words(2);
        line[p].set_grant(0);
        line[p].add_idle_words(3);
        line[p].set_grant(1);
        line[p].add_idle_words(2);
        close_grant(p, 4);
        reopen_grant(p, LINE_WORDS + 20, 3);
      end
      drain(25000);
    end
    check_overflow();
    check_all_counters(0);
  endtask

  // GRANT EDGES
  // Each round starts every port in an empty slot with one of three shapes, and the grant rises in
  // the cycle after the port's last word, ahead of the word that opens it.
  // * timeout: a burst with no end delimiter, a tail of fewer than 33 words and silence, so the
  //   tail ends by the timeout, in half the rounds with its last word at the end of a slot
  // * reopen: the same burst, then a grant that reopens inside the tail, twice, the first time in
  //   half the rounds right after a slot's last word
  // * refill: a whole tail that ends at word 28 to 30 of a slot and a burst right behind it, whose
  //   grant fills that slot and closes one to three words into the next, so the closing slot waits
  //   behind a ready one
  // The last rounds put the ports of each slice in step, so that their ready slots queue for the
  // stream and are taken while the next words wait to be written.
  localparam int EDGE_ROUNDS = 9;

  function automatic int edge_words(int p, longint start);
    line[p].finish_word();
    return int'(line[p].words_made - start);
  endfunction

  function automatic void edge_timeout(int p, bit slot_end);
    longint start;
    int words;
    start = line[p].words_made;
    line[p].set_grant(1);
    add_burst(p, random.range(0, 63), 0, 1, random.range(1, DATA_BLOCKS), SPARSE, 0, -1);
    words = edge_words(p, start);
    line[p].set_grant(0);
    line[p].add_idle_words(slot_end ? LINE_WORDS - words % LINE_WORDS : random.range(1, 24));
    hush[p] = 1;
  endfunction

  // The first burst is a whole codeword, so the reopen never falls in the slot in which the grant
  // opened. The reopen word may seal the slot that holds the tail, and the tail then ends with
  // that slot's last word. The lengths may come from
  // a generator of their own, so that ports in step reopen together.
  function automatic void edge_reopen(int p, bit slot_end, int reopens = 2, fec_random draw = null);
    longint start;
    int words;
    if (draw == null) draw = random;
    start = line[p].words_made;
    line[p].set_grant(1);
    add_burst(p, draw.range(0, 63), 0, 1, DATA_BLOCKS, SPARSE, 0, -1);
    for (int n = 0; n < reopens; n++) begin
      words = edge_words(p, start);
      line[p].set_grant(0);
      line[p].add_idle_words(slot_end && n == 0 ? LINE_WORDS - words % LINE_WORDS : draw.range(1, 24));
      line[p].set_grant(1);
      add_burst(p, draw.range(0, 63), 0, 2, draw.range(1, DATA_BLOCKS), SPARSE, 0, n == reopens - 1 ? 0 : -1);
    end
    line[p].add_idle_words(1);
    close_grant(p, 4);
  endfunction

  // The refill runs three times: the second time a slot later, so that the closing slot is each
  // one of the port's pair once, and the third time with a burst left open and the tail's last
  // word at the slot's end.
  function automatic void edge_refill(int p);
    longint start;
    int words;
    int position;
    for (int n = 0; n < 3; n++) begin
      start = line[p].words_made;
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), 0, 1, random.range(1, DATA_BLOCKS), SPARSE, 0, n == 2 ? -1 : 0);
      words = edge_words(p, start);
      position = n == 2 ? LINE_WORDS - 1 : random.range(28, 30);
      line[p].add_idle_words((position - words % LINE_WORDS + LINE_WORDS) % LINE_WORDS + (n == 1 ? LINE_WORDS : 0));
      close_grant(p, 0);
      line[p].set_grant(1);
      line[p].grant_edge_word.push_back(line[p].words_made + LINE_WORDS - 1 - position + random.range(1, 3));
      line[p].grant_edge_value.push_back(0);
      add_burst(p, random.range(0, 63), 0, 1, random.range(1, 20), SPARSE, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
      line[p].add_idle_words(TAIL_WORDS * 2);
    end
  endfunction

  task automatic grant_edges();
    foreach (grant_lead[p]) grant_lead[p] = 1;
    for (int round = 0; round < EDGE_ROUNDS; round++) begin
      foreach (line[p]) begin
        case ((p + round) % 3)
          0: edge_timeout(p, (p / 3 + round) % 2 == 0);
          1: edge_reopen(p, (p / 3 + round) % 2 == 0);
          default: edge_refill(p);
        endcase
      end
      drain(25000);
      foreach (hush[p]) hush[p] = 0;
    end

    // the ports of each slice in step, so that their slots wait for the stream in turn
    foreach (pace[p]) pace[p] = pace[p - p % 8];
    for (int round = 0; round < 8; round++) begin
      longint lengths;
      lengths = random.next();
      foreach (line[p]) begin
        fec_random draw;
        draw = new(lengths);
        if (round % 2 == 0) edge_refill(p);
        else edge_reopen(p, 0, 4, draw);
      end
      drain(25000);
    end
    foreach (grant_lead[p]) grant_lead[p] = 0;
  endtask

  // A grant of the given length, a tail of the given number of words, and a grant that opens
  // inside that tail and closes right after its burst delimiter, so that its codeword and end
  // delimiter arrive in the new tail.
  function automatic void reopen_grant(int p, int grant_words, int tail_words);
    line[p].set_grant(1);
    line[p].add_idle_words(grant_words);
    line[p].set_grant(0);
    line[p].add_idle_words(tail_words);
    line[p].set_grant(1);
    line[p].lead_to_offset(random.range(0, 63), 0);
    line[p].add_delimiter(0);
    line[p].grant_after_next_bit(0);
    line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
    line[p].add_end(0);
    line[p].add_idle_words(TAIL_WORDS + 4);
  endfunction

  // RING AND COUNTERS: register map, counters read while they count, clears, port enable, overflow
  task automatic test_ring_counters();
    bit [31:0] value;
    bit [31:0] previous;
    bit acknowledged;
    int ports[$];
    int unowned[$];
    int defaults[5];

    // register map
    defaults = '{1, 6, 3, BACKLOG_DEFAULT, 0};
    for (int s = 0; s < SLICES; s++)
      for (int index = 0; index < 5; index++) expect_register(slice_register(s, index), defaults[index]);
    expect_register(16'h1000, all_ports_mask());
    check_overflow();
    unowned = '{16'h0101, 16'h0FFF, 16'h1002, 16'h2000, 16'h3000, 16'h4005, 16'h7012, 16'h8000};
    foreach (unowned[i]) begin
      ring_access(0, unowned[i], 32'h1234_5678, value, acknowledged);
      if (acknowledged !== 1'b0 || value !== 32'h1234_5678) fail($sformatf("unowned %h: ack %b data %h", unowned[i], acknowledged, value));
    end
    ring_write(slice_register(2, 4), 32'hA5C3_0F96);
    expect_register(slice_register(2, 4), 32'hA5C3_0F96);
    ring_write(slice_register(2, 4), 0);

    // every settings bit written to 1 and to 0, then the defaults again
    for (int s = 0; s < SLICES; s++)
      for (int index = 0; index < 4; index++) begin
        ring_write(slice_register(s, index), 32'hFFFF_FFFF);
        expect_register(slice_register(s, index), index == 0 ? 1 : 15);
        ring_write(slice_register(s, index), 0);
        expect_register(slice_register(s, index), 0);
        ring_write(slice_register(s, index), defaults[index]);
      end
    read_time_register();

    // frames already acknowledged pass every node untouched
    ring_access(1, slice_register(2, 4), 32'h5A5A_0FF0, value, acknowledged, 1);
    if (acknowledged !== 1'b1 || value !== 32'h5A5A_0FF0) fail($sformatf("acknowledged write: ack %b data %h", acknowledged, value));
    expect_register(slice_register(2, 4), 0);
    ring_access(0, 16'h0100, 32'h0BAD_F00D, value, acknowledged, 1);
    if (acknowledged !== 1'b1 || value !== 32'h0BAD_F00D) fail($sformatf("acknowledged time read: ack %b data %h", acknowledged, value));
    ring_access(0, 16'h1000, 32'h0BAD_F00D, value, acknowledged, 1);
    if (acknowledged !== 1'b1 || value !== 32'h0BAD_F00D) fail($sformatf("acknowledged mask read: ack %b data %h", acknowledged, value));

    // bursts of short codewords on one port of each slice, in step, and on a second port of slice 0
    ports = '{0, 1, 9, 18, 27};
    for (int i = 1; i < ports.size(); i++) pace[ports[i]] = pace[0];
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      line[p].set_grant(1);
      // an errored codeword with the engines' latency, then a clean one right behind it
      for (int n = 0; n < 24; n++) add_burst(p, 3 + n % 5, 0, 1, 1 + n % 2, n % 2 ? CLEAN : LIGHT, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end

    // port 5 disabled: its burst is ignored
    ring_write(16'h1000, ~32'h20);
    port_enabled[5] = 0;
    line[5].set_grant(1);
    add_burst(5, 11, 0, 1, DATA_BLOCKS, LIGHT, 0, 0);
    line[5].add_idle_words(2);
    all_pacing(1);

    // counters of port 0 read while they count: never back, never ahead of the model
    previous = 0;
    while (!lines_empty()) begin
      ring_read(counter_register(0, 0, 0), value);
      if (value < previous) fail($sformatf("corrected codewords of port 0 went back from %0d to %0d", previous, value));
      if (value > receiver[0].corrected) fail($sformatf("corrected codewords of port 0 at %0d, model %0d", value, receiver[0].corrected));
      previous = value;
      ring_read(counter_register(0, 1, 1), value);
      if (value != 0) fail("snapshot of a small counter is not 0");
    end
    drain(20000);
    check_counters(ports, 1);

    // port 5 back on
    ring_write(16'h1000, all_ports_mask());
    port_enabled[5] = 1;
    line[5].set_grant(1);
    add_burst(5, 11, 0, 1, DATA_BLOCKS, LIGHT, 0, 0);
    line[5].add_idle_words(1);
    close_grant(5, 4);
    drain(20000);

    // a write to either half clears the whole counter
    ring_write(counter_register(0, 1, 1), 32'hFFFF_FFFF);
    ring_write(counter_register(9, 2, 0), 0);
    counter_offset[0][1] = -receiver[0].corrected_symbols;
    counter_offset[9][2] = -receiver[9].uncorrectable;
    check_counters(ports, 1);

    // overflow: the ports of slice 3 driven in every cycle overrun their write queues
    for (int p = 24; p < 32; p++) begin
      line[p].set_grant(1);
      line[p].add_idle_words(100);
    end
    for (int n = 0; n < 80; n++) begin
      core_edge();
      for (int p = 24; p < 32; p++) begin
        pace[p] = LINE_CYCLES;
        pace_on[p] = 1;
      end
    end
    for (int p = 24; p < 32; p++) begin
      pace[p] = 0;
      line[p].set_grant(0);
      line[p].add_idle_words(TAIL_WORDS + 2);
    end
    repeat (400) core_edge();
    expect_register(16'h1001, 32'hFF00_0000);
    ring_write(16'h1001, 32'hFF00_0000);
    check_overflow();
    drain(20000);
    ports = '{0, 1, 5, 9, 18, 27, 31};
    check_counters(ports, 0);

    // one corrected codeword on slice 2 alone, its counters read first
    // Nothing else wakes the counter unit, so its event must not wait for the read.
    line[20].set_grant(1);
    add_burst(20, 9, 0, 1, DATA_BLOCKS, LIGHT, 0, 0);
    line[20].add_idle_words(1);
    close_grant(20, 4);
    drain(20000);
    ports = '{20};
    check_counters(ports, 1);

    // status figures cleared by a write
    for (int s = 0; s < SLICES; s++) begin
      ring_write(slice_register(s, 'h010), 0);
      ring_write(slice_register(s, 'h011), 0);
      expect_register(slice_register(s, 'h010), 0);
      expect_register(slice_register(s, 'h011), 0);
    end

    // slot gap of two ports whose slots fill two words apart
    // Both grants stay open and the lines never end, so every slot is full. Port 1's slot is ready
    // in its banks two words after port 0's, long before port 0's slot has been read, so the gap
    // counts and must be exactly one idle cycle. The ports run for some 18 slots, so that a port
    // whose slots are offered at the wrong word count drifts out of that case.
    for (int s = 0; s < SLICES; s++) begin
      int p;
      p = 8 * s;
      pace[p + 1] = pace[p];
      line[p + 1].add_idle_words(2);
      for (int q = p; q < p + 2; q++) begin
        line[q].idle_grant = 1;
        line[q].set_grant(1);
        add_burst(q, 5, 0, 4, DATA_BLOCKS, CLEAN, 0, 0);
      end
    end
    drain(20000);
    repeat (3000) core_edge();
    for (int s = 0; s < SLICES; s++) begin
      ring_read(slice_register(s, 'h010), value);
      if (value != 1) fail($sformatf("slice %0d slot gap reads %0d with two ports two words apart", s, value));
      ring_read(slice_register(s, 'h011), value);
      if (value < 9 || value > LATENCY_LIMIT) fail($sformatf("slice %0d latency reads %0d after codewords that bypass the engines", s, value));
    end

    // one codeword with errors and no erasure on each slice alone, through the engine's whole chain
    for (int s = 0; s < SLICES; s++) ring_write(slice_register(s, 'h011), 0);
    for (int s = 0; s < SLICES; s++) begin
      fec_codeword codeword;
      int p;
      p = 8 * s;
      line[p].lead_to_offset(9, 0);
      line[p].add_delimiter(0);
      codeword = random_codeword(random, DATA_BLOCKS);
      codeword.inject(random, 4, 0);
      line[p].add_codeword(codeword);
      line[p].add_end(0);
    end
    drain(20000);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(slice_register(s, 'h011), value);
      if (value < ENGINE_CHAIN || value > LATENCY_LIMIT) fail($sformatf("slice %0d latency reads %0d after one codeword through an idle engine", s, value));
    end
    for (int s = 0; s < SLICES; s++)
      for (int q = 8 * s; q < 8 * s + 2; q++) begin
        line[q].idle_grant = 0;
        close_grant(q, 4);
      end
    drain(20000);
  endtask

  // MPCP: stamps at many word positions, across the wrap, after a reload
  task automatic test_mpcp();
    int bursts_before;
    int bursts_now;
    int offset;
    int lead_words;
    int last_blocks;
    open_all_grants();
    foreach (line[p]) begin
      for (int n = 0; n < 3; n++) begin
        offset = random.range(0, 63);
        lead_words = random.range(0, 12);
        last_blocks = random.range(1, DATA_BLOCKS);
        add_burst(p, offset, lead_words, 1, last_blocks, SPARSE, 0, 0);
      end
      line[p].add_idle_words(1);
    end
    all_pacing(1);
    drain(20000);

    load_time(32'hFFFF_FFD0);
    repeat (400) @(posedge clk_core);
    foreach (line[p]) begin
      for (int n = 0; n < 3; n++) begin
        offset = random.range(0, 63);
        lead_words = random.range(0, 12);
        last_blocks = random.range(1, DATA_BLOCKS);
        add_burst(p, offset, lead_words, 1, last_blocks, SPARSE, 0, 0);
      end
      line[p].add_idle_words(1);
    end
    repeat (1500) @(posedge clk_core);
    read_time_register();

    // A load in traffic, once half the ports have taken a delimiter that may still wait in
    // an unread slot. Those stamps must keep the time from before the load.
    bursts_before = 0;
    foreach (receiver[p]) bursts_before += receiver[p].bursts;
    foreach (line[p]) begin
      offset = random.range(0, 63);
      lead_words = random.range(0, 5);
      last_blocks = random.range(1, DATA_BLOCKS);
      add_burst(p, offset, lead_words, 1, last_blocks, SPARSE, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
      line[p].set_grant(1);
      offset = random.range(0, 63);
      lead_words = random.range(0, 3);
      last_blocks = random.range(1, DATA_BLOCKS);
      add_burst(p, offset, lead_words, 1, last_blocks, SPARSE, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    do begin
      @(posedge clk_core);
      bursts_now = 0;
      foreach (receiver[p]) bursts_now += receiver[p].bursts;
    end while (bursts_now < bursts_before + PORTS / 2);
    load_time(32'h1234_5678);
    drain(20000);
    if (stamps_checked < 4 * PORTS) fail($sformatf("only %0d stamps checked", stamps_checked));
  endtask

  // RESETS: each domain alone in traffic, then all together, each at its minimum length
  function automatic void restart_traffic(int quiet_ports[$]);
    bit quiet;
    foreach (line[p]) begin
      quiet = 0;
      foreach (quiet_ports[i]) if (quiet_ports[i] == p) quiet = 1;
      line[p].clear();
      line[p].set_grant(1);
      if (!quiet) begin
        add_burst(p, 0, 0, 2, random.range(1, DATA_BLOCKS), SPARSE, 0, 0);
        add_burst(p, random.range(0, 63), 0, 2, DATA_BLOCKS, SPARSE, 0, 0);
      end else begin
        line[p].add_idle_words(4);
      end
      // the first word after the release is forced out on every port
      pace[p] = LINE_CYCLES;
    end
  endfunction

  task automatic test_resets();
    int check_ports[$];
    int none[$];
    bit [31:0] value;
    check_ports = '{2, 29};
    // grants stay open through every reset, so that no tail is cut short by one
    open_all_grants();
    foreach (line[p]) line[p].idle_grant = 1;
    foreach (line[p]) begin
      add_burst(p, random.range(0, 63), 0, 6, DATA_BLOCKS, MIXED, 0, 0);
      add_burst(p, random.range(0, 63), 0, 6, DATA_BLOCKS, MIXED, 0, 0);
    end
    all_pacing(1);

    // core alone
    repeat (1500) @(posedge clk_core);
    core_reset_and_restart(check_ports);
    take_counter_offsets(check_ports);
    foreach (check_ports[i]) begin
      add_burst(check_ports[i], 7, 0, 2, DATA_BLOCKS, MIXED, 0, 0);
    end
    repeat (800) @(posedge clk_core);

    // ring alone, with a setting away from its default
    set_slice(0, 1, 4);
    ring_reset(RING_RESET_CYCLES);
    expect_register(slice_register(0, 1), 6);
    repeat (600) @(posedge clk_core);

    // reference alone
    ref_reset(REF_RESET_CYCLES);
    load_time(32'h5000_0000);
    read_time_register();
    repeat (600) @(posedge clk_core);

    // all together, each with its first access
    set_slice(3, 2, 1);
    fork
      core_reset_and_restart(check_ports);
      begin
        ring_reset(RING_RESET_CYCLES);
        expect_register(slice_register(3, 2), 3);
      end
      begin
        ref_reset(REF_RESET_CYCLES);
        load_time(32'h6000_0000);
      end
    join
    read_time_register();
    take_counter_offsets(check_ports);
    foreach (check_ports[i]) begin
      add_burst(check_ports[i], 7, 0, 2, DATA_BLOCKS, MIXED, 0, 0);
    end
    repeat (600) @(posedge clk_core);
    foreach (line[p]) begin
      line[p].idle_grant = 0;
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    drain(20000);

    // SETTINGS HELD THROUGH A LONG RING RESET
    // The reset above left every settings toggle high, and one write takes it low again. A ring
    // reset then clears the settings without a toggle, so the core keeps the written threshold
    // until the node announces the defaults after the release. A delimiter with four errors,
    // sent and found while the ring is held in reset, must be ignored.
    for (int s = 0; s < SLICES; s++) set_slice(s, 1, 2);
    fork
      ring_reset(200);
      begin
        repeat (10) @(posedge clk_ring);
        for (int s = 0; s < SLICES; s++) begin
          int p;
          p = 8 * s + 4;
          line[p].set_grant(1);
          add_burst(p, random.range(0, 63), 0, 1, DATA_BLOCKS, LIGHT, 4, 0);
          add_burst(p, random.range(0, 63), 1, 1, DATA_BLOCKS, LIGHT, 2, 0);
          line[p].add_idle_words(1);
          close_grant(p, 4);
        end
      end
    join
    for (int s = 0; s < SLICES; s++) expect_register(slice_register(s, 1), 6);
    drain(20000);
    check_counters(check_ports, 1);
    check_overflow();
  endtask

  // The time register between the truth when the frame left and when it came back.
  task automatic read_time_register();
    bit [31:0] value;
    longint low;
    longint high;
    longint unused;
    repeat (100) @(posedge clk_core);
    true_time($realtime, low, unused);
    ring_read(16'h0100, value);
    true_time($realtime, unused, high);
    if (time_error(value, low, high) < -1 || time_error(value, low, high) > 1)
      fail($sformatf("MPCP time reads %0d, counter from %0d to %0d", value, 32'(low), 32'(high)));
  endtask

  task automatic core_reset_and_restart(int quiet_ports[$]);
    core_reset(CORE_RESET_CYCLES);
    restart_traffic(quiet_ports);
  endtask

  // RESET IN EVERY CYCLE OF A SETTING'S CROSSING into clk_core (slice 3, the last node before the exit)
  task automatic crossing_burst(int p, int delimiter_errors);
    line[p].set_grant(1);
    add_burst(p, random.range(0, 63), 0, 1, 1, LIGHT, delimiter_errors, 0);
    line[p].add_idle_words(1);
    close_grant(p, 2);
    while (line[p].queued() > 0) @(posedge clk_core);
    repeat (200) @(posedge clk_core);
  endtask

  task automatic test_reset_crossing();
    longint sent_at;
    longint trip;
    int ring_trip;
    int threshold;
    int register_value;
    bit [31:0] value;
    bit acknowledged;
    int p;
    p = 24;
    pace_on[p] = 1;

    // round trip of a write to slice 3, in core cycles
    sent_at = core_cycle;
    set_slice(3, 1, 2);
    trip = core_cycle - sent_at;
    set_slice(3, 1, 6);
    $display("slice 3 write round trip %0d core cycles", trip);

    // core reset starting in each cycle of the last 60 of the frame's trip and a few after
    threshold = 6;
    for (int offset = trip - 60; offset <= trip + 4; offset++) begin
      threshold = threshold == 6 ? 2 : 6;
      fork
        ring_access(1, slice_register(3, 1), threshold, value, acknowledged);
        begin
          while (!ring_busy) @(posedge clk_core);
          repeat (offset > 0 ? offset : 0) @(posedge clk_core);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      receiver[p].burst_threshold = threshold;
      crossing_burst(p, 3);
    end

    // ring reset starting in each ring cycle of the frame's trip: the setting must come back to default
    ring_trip = int'(real'(trip) * core_period / RING_PERIOD) + 1;
    for (int offset = 0; offset <= ring_trip + 2; offset++) begin
      fork
        begin
          ring_busy = 1;
          @(posedge clk_ring);
          ring_in_valid <= 1;
          ring_in_write <= 1;
          ring_in_ack <= 0;
          ring_in_addr <= slice_register(3, 1);
          ring_in_data <= 2;
          @(posedge clk_ring);
          ring_in_valid <= 0;
          repeat (ring_trip + 16) @(posedge clk_ring);
          ring_busy = 0;
        end
        begin
          @(posedge clk_ring);
          repeat (offset) @(posedge clk_ring);
          ring_reset(RING_RESET_CYCLES);
        end
      join
      ring_read(slice_register(3, 1), value);
      if (value != 6) fail($sformatf("burst threshold reads %0d after a ring reset", value));
      receiver[p].burst_threshold = 6;
      crossing_burst(p, 3);
    end
    drain(5000);
  endtask

  // RUNS BEYOND THE TWELVE
  // The design file takes twelve runs, so these stand in the sign-off configuration's extra bench,
  // or as listed misses while the RTL fails them.

  // Local port 1 of every slice: a grant of one word right after a whole tail, so that a slot
  // holds two closes while the other ports keep the slice busy. The interface loses no word at line
  // rate, so the overflow flags must stay 0.
  task automatic test_short_grants();
    open_all_grants();
    foreach (line[p]) begin
      for (int n = 0; n < 3; n++) begin
        if (p % 8 == 1) begin
          add_burst(p, random.range(0, 63), 0, 2, DATA_BLOCKS, SPARSE, 0, 0);
          line[p].add_idle_words(1);
          close_grant(p, 0);
          line[p].set_grant(1);
          line[p].add_idle_words(1);
          close_grant(p, 2);
          line[p].set_grant(1);
        end else begin
          add_burst(p, random.range(0, 63), random.range(0, 1), random.range(3, 6), DATA_BLOCKS, SPARSE, 0, 0);
        end
      end
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    all_pacing(1);
    drain(25000);
    check_overflow();
    check_all_counters(0);
  endtask

  // SLOT GAP FIGURE: a gap counts only when the next slot was ready in its banks before the last
  // word of the slot ahead was read. One port alone never gives such a gap, and two ports in step
  // with full slots give one in every rotation, of exactly one idle cycle.
  task automatic test_in_step_gap();
    bit [31:0] value;

    // one port alone on each slice: its next slot is never ready before a last word, so no gap counts
    for (int s = 0; s < SLICES; s++) begin
      int p;
      p = 8 * s + 5;
      line[p].idle_grant = 1;
      line[p].set_grant(1);
      add_burst(p, 5, 0, 4, DATA_BLOCKS, CLEAN, 0, 0);
    end
    all_pacing(1);
    drain(20000);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(slice_register(s, 'h010), value);
      if (value != 0) fail($sformatf("slice %0d slot gap reads %0d with one port alone", s, value));
    end

    // The tail after a close ends a few words into a new slot, while the full slot before it may
    // still stream, so that gap may count. The figure is cleared after it.
    for (int s = 0; s < SLICES; s++) begin
      line[8 * s + 5].idle_grant = 0;
      close_grant(8 * s + 5, 4);
    end
    drain(20000);
    for (int s = 0; s < SLICES; s++) ring_write(slice_register(s, 'h010), 0);

    // two ports in step
    for (int s = 0; s < SLICES; s++) begin
      int p;
      p = 8 * s + 6;
      pace[p + 1] = pace[p];
      for (int q = p; q < p + 2; q++) begin
        line[q].idle_grant = 1;
        line[q].set_grant(1);
        add_burst(q, 5, 0, 4, DATA_BLOCKS, CLEAN, 0, 0);
      end
    end
    all_pacing(1);
    drain(20000);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(slice_register(s, 'h010), value);
      if (value != 1) fail($sformatf("slice %0d slot gap reads %0d with two ports in step", s, value));
    end
    foreach (line[p]) begin
      line[p].idle_grant = 0;
      close_grant(p, 4);
    end
    drain(20000);
  endtask

  // LATENCY ORDER: a short clean codeword right behind an errored one of its port
  // Each round gives one port of every slice an errored full codeword and a shortened clean one
  // behind it, both ending in the same slot, while every port's grant stays open so that every
  // slot is full. The clean codeword must wait for all blocks of the first one.
  task automatic test_latency_order();
    fec_codeword codeword;
    bit [31:0] value;
    int ports[SLICES];
    int blocks[SLICES];
    longint next_word;
    longint start_bit;
    longint first_end;
    longint second_end;
    int offset;
    int lead_words;
    int erasures;
    int erasure_steps[6];
    erasure_steps = '{0, 4, 8, 12, 20, 27};
    foreach (line[p]) begin
      line[p].idle_grant = 1;
      line[p].set_grant(1);
    end
    all_pacing(1);
    pair_checks_on = 1;
    repeat (2 * LINE_CYCLES) core_edge();

    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < SLICES; s++) ring_write(slice_register(s, 'h011), 0);
      for (int s = 0; s < SLICES; s++) begin
        int p;
        p = 8 * s + round;
        ports[s] = p;
        // every length from 1 to 24 once, spread over the erasure counts
        blocks[s] = 1 + (7 * (4 * round + s)) % 24;
        offset = (17 * (4 * round + s)) % 64;

        // lead words that put the first codeword's last word at the start of a slot
        line[p].finish_word();
        next_word = captured[p] + line[p].queued();
        lead_words = int'((2 * LINE_WORDS - (next_word + (offset + 66 + 2045) / 64) % LINE_WORDS) % LINE_WORDS);
        start_bit = (next_word + lead_words) * 64 + offset;
        first_end = (start_bit + 66 + 2045) / 64;
        second_end = (start_bit + 66 + 2046 + 66 * (blocks[s] + PARITY_BLOCKS) + 65) / 64;
        if (first_end / LINE_WORDS != second_end / LINE_WORDS)
          fail($sformatf("port %0d: codewords end in words %0d and %0d, not in one slot", p, first_end, second_end));

        line[p].lead_to_offset(offset, lead_words);
        line[p].add_delimiter(0);
        erasures = erasure_steps[round];
        codeword = random_codeword(random, DATA_BLOCKS);
        codeword.inject(random, erasures > 24 ? 2 : 4, erasures);
        line[p].add_codeword(codeword);
        codeword = random_codeword(random, blocks[s]);
        line[p].add_codeword(codeword);
        line[p].add_end(0);
      end
      drain(20000);

      // the status word reaches the ring node every 128 cycles
      repeat (300) core_edge();
      for (int s = 0; s < SLICES; s++) begin
        ring_read(slice_register(s, 'h011), value);
        $display("slice %0d port %0d: %0d erasures, then %0d blocks, latency register %0d", s, ports[s],
                 erasure_steps[round], blocks[s], value);
        if (value < ENGINE_CHAIN || value > LATENCY_LIMIT)
          fail($sformatf("slice %0d latency reads %0d after an errored codeword and a clean one of %0d blocks on port %0d",
                         s, value, blocks[s], ports[s]));
      end
    end

    pair_checks_on = 0;
    foreach (line[p]) begin
      line[p].idle_grant = 0;
      close_grant(p, 4);
    end
    drain(20000);
    $display("codeword pairs %0d, latency of the second at least %0d cycles", pairs_checked, pair_latency_max);
    if (pairs_checked != 4 * 6) fail($sformatf("%0d codeword pairs checked, 24 sent", pairs_checked));
    check_overflow();
    check_all_counters(0);
  endtask

  // GRANT REOPEN: a grant that closes and reopens inside its tail in the slot in which it opened
  // The reopen word may seal the slot or follow the tail in it. The new grant carries a burst and
  // closes the given number of words after the one with the codeword's first bit, so the rest of
  // the codeword and the end delimiter come in the new tail and the codeword must leave whole.
  // In round A the first grant has no burst. A port in step beside each one fills a slot that is
  // ready with the reopen word, so the stream takes the next slot only after the delimiter has
  // been found there. In round B the first grant has a few blocks of a codeword, which the reopen
  // must cut. Two ports of every slice take part in a round.
  function automatic void reopen_with_burst(int p, int grant_words);
    fec_codeword codeword;
    line[p].set_grant(1);
    line[p].lead_to_offset(random.range(0, 63), 0);
    line[p].add_delimiter(0);
    line[p].grant_edge_word.push_back(line[p].words_made + 1 + grant_words);
    line[p].grant_edge_value.push_back(0);
    codeword = random_codeword(random, DATA_BLOCKS);
    apply_profile(codeword, LIGHT, p);
    line[p].add_codeword(codeword);
    line[p].add_end(0);
    line[p].add_idle_words(TAIL_WORDS + 4);
  endfunction

  // A burst of one codeword whose grant closes one to four blocks before the codeword's end, a
  // tail of the given number of words, and a new grant with a burst whose delimiter starts in the
  // reopen word or the next. The old burst's bits after the reopen are not sent.
  function automatic void reopen_after(int p, int tail_words, int lead);
    fec_codeword codeword;
    longint close_word;
    int blocks;
    line[p].set_grant(1);
    line[p].lead_to_offset(random.range(0, 63), 0);
    line[p].add_delimiter(0);
    codeword = random_codeword(random, random.range(1, DATA_BLOCKS));
    apply_profile(codeword, LIGHT, p);
    blocks = codeword.block.size() - random.range(1, 4);
    for (int b = 0; b < codeword.block.size(); b++) begin
      if (b == blocks) begin
        line[p].grant_after_next_bit(0);
        close_word = line[p].words_made + 1;
      end
      line[p].add_bits(codeword.block[b], 66);
    end
    line[p].add_end(0);
    line[p].finish_word();
    if (line[p].words_made < close_word + tail_words) line[p].add_idle_words(close_word + tail_words - line[p].words_made);
    end_line_at(p, close_word + tail_words);
    line[p].set_grant(1);
    add_burst(p, random.range(0, 63), lead, 1, random.range(1, DATA_BLOCKS), LIGHT, 0, 0);
    line[p].add_idle_words(1);
    close_grant(p, 4);
  endfunction

  task automatic test_grant_reopen();
    string name;
    string list;
    int ports[$];
    int earlier_failures;
    int earlier_kinds[3];
    all_pacing(1);
    for (int round = 0; round < 2; round++) begin
      name = round == 0 ? "A" : "B";
      ports.delete();
      list = "";
      foreach (line[p]) begin
        if (p % 4 != 2 * round) continue;
        ports.push_back(p);
        list = {list, $sformatf(" %0d", p)};
        if (round == 0) begin
          // the neighbour's first slot becomes ready with word 32, the reopen word of port p
          pace[p + 1] = pace[p];
          line[p + 1].set_grant(1);
          line[p + 1].add_idle_words(LINE_WORDS + 8);
          close_grant(p + 1, 4);
          line[p].add_idle_words(LINE_WORDS - 5);
          line[p].set_grant(1);
          line[p].add_idle_words(2);
          line[p].set_grant(0);
          line[p].add_idle_words(3);
          reopen_with_burst(p, 2);
        end else begin
          line[p].set_grant(1);
          line[p].lead_to_offset(random.range(0, 63), 0);
          line[p].add_delimiter(0);
          line[p].add_random_bits(66 * random.range(3, 6));
          line[p].set_grant(0);
          line[p].add_idle_words(random.range(2, 6));
          reopen_with_burst(p, 0);
        end
      end
      // each round prints its own first ten mismatches of each kind
      earlier_failures = failures;
      earlier_kinds = failures_of;
      foreach (failures_of[kind]) failures_of[kind] = 0;
      if (round == 0)
        $display("round A at cycle %0d, ports%s: a grant of 2 words, a tail of 3, then a burst on a grant of 4 or 5 words, beside a full slot of the next port",
                 core_cycle, list);
      else
        $display("round B at cycle %0d, ports%s: 3 to 6 blocks of a codeword, a tail of 2 to 6 words, then a burst on a grant of 2 or 3 words",
                 core_cycle, list);
      drain(25000);
      check_overflow();
      check_counters(ports, 0);
      $display("round %s: %0d mismatches (%0d blocks, %0d stamps, %0d others)", name, failures - earlier_failures,
               failures_of[BLOCK], failures_of[STAMP], failures_of[OTHER]);
      foreach (failures_of[kind]) failures_of[kind] += earlier_kinds[kind];
    end

    // Round C, in four parts on local ports 1 and 5 of every slice: a burst whose grant closes one
    // to four blocks before the end of its codeword, and a grant that reopens 1 to 32 words later
    // with a new burst whose delimiter starts in the reopen word or the next. Where the old burst
    // has not ended in the tail, the reopen cuts its codeword.
    for (int part = 0; part < 4; part++) begin
      ports.delete();
      list = "";
      foreach (line[p]) begin
        if (p % 4 != 1) continue;
        ports.push_back(p);
        list = {list, $sformatf(" %0d", p)};
        reopen_after(p, 1 + 8 * part + p / 4, (p / 4 + part) % 2);
      end
      begin_part($sformatf("round C%0d, ports%s: reopen %0d to %0d words after the close", part, list, 1 + 8 * part,
                           8 + 8 * part));
      drain(6000);
      check_overflow();
      check_counters(ports, 0);
      end_part($sformatf("round C%0d", part));
    end
  endtask

  // TAIL ENDS
  // Helpers of the runs on tail ends and grants that reopen in a tail.

  // Drop the queued words of a port beyond the given count of words made, so that the line stops there.
  function automatic void end_line_at(int p, longint words);
    line[p].finish_word();
    while (line[p].words_made > words && line[p].queued() > 0) begin
      void'(line[p].word.pop_back());
      void'(line[p].grant.pop_back());
      line[p].words_made--;
    end
  endfunction

  function automatic bit ports_sent(int ports[$]);
    foreach (ports[i]) if (line[ports[i]].queued() > 0) return 0;
    return 1;
  endfunction

  // Each part of a run prints its own first ten mismatches of each kind and its count at the end.
  int part_failures;
  int part_kinds[3];

  function automatic void begin_part(string text);
    part_failures = failures;
    part_kinds = failures_of;
    foreach (failures_of[kind]) failures_of[kind] = 0;
    $display("%s, from cycle %0d", text, core_cycle);
  endfunction

  function automatic void end_part(string name);
    $display("%s: %0d mismatches (%0d blocks, %0d stamps, %0d others)", name, failures - part_failures,
             failures_of[BLOCK], failures_of[STAMP], failures_of[OTHER]);
    foreach (failures_of[kind]) failures_of[kind] += part_kinds[kind];
  endfunction

  // The model's cut codewords of each port since the mark. A run that is built to cut codewords
  // checks this, so that a mistake in its timing cannot leave the case out unseen.
  int cut_mark[PORTS];

  function automatic void mark_cuts();
    foreach (receiver[p]) cut_mark[p] = receiver[p].cut_codewords;
  endfunction

  function automatic void expect_cuts(int ports[$], int cuts);
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      if (receiver[p].cut_codewords - cut_mark[p] != cuts)
        fail($sformatf("port %0d: the model cut %0d codewords, the run is built for %0d", p,
                       receiver[p].cut_codewords - cut_mark[p], cuts));
    end
  endfunction

  // TAIL DELIMITER: a burst delimiter whose last bit is in a tail's last captured word
  // Such a delimiter makes an empty burst at most, and the next grant's burst must be found
  // afresh. First on every port the tail ends with its 33rd word, the delimiter starting in word
  // 32 (word 31 at bit 63 on port 2). Then the tails end by the timeout: the PHY stops right
  // after the delimiter, which starts in the last in-grant word or in a tail word. On local ports
  // 4 to 7 the port is disabled after the delimiter and sends the rest of the burst while its
  // tail runs out, and is enabled again before the next grant.
  task automatic test_tail_delimiter();
    int offset;
    int words;
    int disabled[$];
    bit [31:0] mask;
    longint started;

    begin_part("33rd word: every port, a delimiter ending in the tail's last word, then a grant with a burst");
    open_all_grants();
    foreach (line[p]) begin
      if (p % 2 == 0) add_burst(p, random.range(0, 63), 0, 1, random.range(1, DATA_BLOCKS), SPARSE, 0, 0);
      line[p].add_idle_words(1);
      line[p].set_grant(0);
      if (p == 2) begin
        line[p].add_idle_words(TAIL_WORDS - 3);
        line[p].add_random_bits(63);
      end else begin
        offset = p == 0 ? 0 : (p == 1 ? 62 : random.range(0, 62));
        line[p].add_idle_words(TAIL_WORDS - 2);
        line[p].add_random_bits(offset);
      end
      line[p].add_delimiter(0);
      line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
      line[p].add_end(0);
      line[p].add_idle_words(4);
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), random.range(0, 1), 2, random.range(1, DATA_BLOCKS), CLEAN, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    all_pacing(1);
    drain(20000);
    check_overflow();
    check_all_counters(0);
    end_part("33rd word");

    // timeout ends, every port in step so that the disabled ports close together
    begin_part("timeout: 1 to 6 tail words on local ports 0 to 3, 1 to 3 and a disable on local ports 4 to 7");
    foreach (pace[p]) pace[p] = pace[0];
    mask = all_ports_mask();
    foreach (line[p]) begin
      longint start;
      start = line[p].words_made;
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), 0, 1, random.range(1, DATA_BLOCKS), SPARSE, 0, 0);
      line[p].add_idle_words(start + 40 - line[p].words_made);
      words = p % 8 < 4 ? 1 + (p / 8 + 4 * (p % 4)) % 6 : 1 + p % 3;
      offset = random.range(0, 62);
      if (words == 1) begin
        line[p].lead_to_offset(offset, 0);
        line[p].grant_after_next_bit(0);
      end else begin
        line[p].set_grant(0);
        line[p].add_idle_words(words - 2);
        line[p].add_random_bits(offset);
      end
      line[p].add_delimiter(0);
      line[p].finish_word();
      hush[p] = 1;
      if (p % 8 >= 4) begin
        disabled.push_back(p);
        mask[p] = 0;
      end
    end
    started = core_cycle;
    while (!ports_sent(disabled) && core_cycle - started < 2000) core_edge();
    ring_write(16'h1000, mask);
    $display("ports 4 to 7 of every slice disabled %0d cycles after the close of port 4", core_cycle - tail_start[4]);
    foreach (disabled[i]) begin
      int p;
      p = disabled[i];
      port_enabled[p] = 0;
      if (!tail_active[p])
        fail($sformatf("port %0d: tail over before the port was disabled, %0d cycles after the close", p,
                       core_cycle - tail_start[p]));
      hush[p] = 0;
      line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
      line[p].add_end(0);
    end
    repeat (TAIL_TIMEOUT + 20) core_edge();
    ring_write(16'h1000, all_ports_mask());
    foreach (line[p]) begin
      if (tail_active[p]) fail($sformatf("port %0d: tail still open, not ended by the timeout", p));
      port_enabled[p] = 1;
      hush[p] = 0;
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), random.range(0, 1), 2, random.range(1, DATA_BLOCKS), CLEAN, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    drain(20000);
    check_overflow();
    check_all_counters(0);
    end_part("timeout");
  endtask

  // ONE WORD SLOT: a port's slot ends with a burst delimiter, and the slot just before its next
  // slot has one word
  // Three ports of each slice run in step from fresh slots, counted in words w from the start.
  // * local port x: grant from w = 33 on, full slots that are ready at w = 65, 97, ...
  // * local port x + 1: a grant of 32 words from w = 32 and a whole tail, whose 33rd word at w = 96
  //   is alone in its slot
  // * local port x + 2: grant from w = d on, with a burst delimiter in the last two words of its
  //   second slot, whose next slot is ready at w = 96 + d
  // The stream takes the full slot of port x + 1 at w = 96, then that of port x, then the one-word
  // slot and then port x + 2's, in the round-robin order, when d lies in the right few words. The
  // runs sweep d from 3 to 10 over the four slices and two rounds (x = 0, then x = 3).
  task automatic test_one_word_slot();
    fec_codeword codeword;
    int ports[$];
    int lead;
    int bursts_before[PORTS];
    foreach (receiver[p]) bursts_before[p] = receiver[p].bursts;
    for (int round = 0; round < 2; round++) begin
      begin_part($sformatf("round %0d: local ports %0d to %0d, port %0d with d = %0d to %0d over slices 0 to 3", round + 1,
                           3 * round, 3 * round + 2, 3 * round + 2, 3 + SLICES * round, 6 + SLICES * round));
      ports.delete();
      for (int s = 0; s < SLICES; s++) begin
        int x;
        x = 8 * s + 3 * round;
        lead = 3 + SLICES * round + s;
        for (int q = x; q < x + 3; q++) begin
          pace[q] = pace[x];
          ports.push_back(q);
        end
        line[x].add_idle_words(33);
        line[x].idle_grant = 1;
        line[x].set_grant(1);
        line[x + 1].add_idle_words(32);
        line[x + 1].set_grant(1);
        line[x + 1].add_idle_words(32);
        close_grant(x + 1, 8);
        line[x + 2].add_idle_words(lead);
        line[x + 2].idle_grant = 1;
        line[x + 2].set_grant(1);
        line[x + 2].add_idle_words(LINE_WORDS + 30);
        line[x + 2].add_random_bits(s + round == 0 ? 0 : (s == 3 && round == 1 ? 62 : random.range(0, 62)));
        line[x + 2].add_delimiter(0);
        codeword = random_codeword(random, DATA_BLOCKS);
        apply_profile(codeword, LIGHT, x + 2);
        line[x + 2].add_codeword(codeword);
        line[x + 2].add_codeword(random_codeword(random, random.range(1, DATA_BLOCKS)));
        line[x + 2].add_end(0);
        add_burst(x + 2, random.range(0, 63), 1, 1, random.range(1, DATA_BLOCKS), CLEAN, 0, 0);
        line[x + 2].add_idle_words(1);
      end
      all_pacing(1);
      while (!lines_empty()) core_edge();
      foreach (ports[i]) begin
        if (line[ports[i]].idle_grant) begin
          line[ports[i]].idle_grant = 0;
          close_grant(ports[i], 4);
        end
      end
      drain(20000);
      foreach (ports[i]) begin
        int p;
        p = ports[i];
        if (p % 8 == 2 + 3 * round && receiver[p].bursts - bursts_before[p] != 2)
          fail($sformatf("port %0d: the model found %0d bursts, 2 sent", p, receiver[p].bursts - bursts_before[p]));
      end
      check_counters(ports, 0);
      end_part($sformatf("round %0d", round + 1));
    end
    check_overflow();
    check_all_counters(0);
  endtask

  // CUT STAMP: a one-block burst cut in the word of its lock
  // The burst delimiter starts at bit 0 to 60 of the tail's third-last captured word, so that the
  // block behind it ends in the last one. On even ports the tail ends with its 33rd word, on odd
  // ports the PHY stops there and the tail ends by the timeout. Three ports in four send a burst in
  // the grant first, so a stale stamp is that burst's, and the fourth has had no burst. Every grant
  // has 40 to 47 words, which keeps the delimiter out of the last two words of a slot.
  task automatic test_cut_stamp();
    int words;
    int offset;
    int ports[$];
    longint started;
    // the time is settled before the first delimiter, so that every stamp is judged
    longint base[PORTS];
    repeat (400) core_edge();
    foreach (line[p]) base[p] = line[p].words_made;
    open_all_grants();
    mark_cuts();
    foreach (line[p]) begin
      ports.push_back(p);
      if (p % 4 != 3) add_burst(p, random.range(0, 63), 0, 1, random.range(1, DATA_BLOCKS), SPARSE, 0, 0);
      line[p].add_idle_words(base[p] + 40 + p % 8 - line[p].words_made);
      offset = p < 2 ? 60 * p : random.range(0, 60);
      words = p % 2 == 0 ? TAIL_WORDS : 3 + (p / 2) % 8;
      line[p].set_grant(0);
      line[p].add_idle_words(words - 3);
      line[p].add_random_bits(offset);
      line[p].add_delimiter(0);
      line[p].add_bits(random_block(random), 66);
      if (p % 2 == 0) begin
        line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
        line[p].add_end(0);
      end else begin
        line[p].finish_word();
        hush[p] = 1;
      end
    end
    all_pacing(1);
    started = core_cycle;
    while (!lines_empty() && core_cycle - started < 20000) core_edge();
    repeat (TAIL_TIMEOUT + 20) core_edge();
    expect_cuts(ports, 1);

    // the next grant's burst
    foreach (line[p]) begin
      hush[p] = 0;
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), random.range(0, 1), 1, random.range(1, DATA_BLOCKS), CLEAN, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    drain(20000);
    check_overflow();
    check_all_counters(0);
  endtask

  // TAIL CYCLE 299: a tail word in the last cycle of the timeout
  // The grant closes inside a burst's second codeword. After 1 to 29 tail words the PHY pauses,
  // sends the next word exactly 299 cycles after the close (the close cycle counting as 0) and goes
  // on at line rate outside any grant with the rest of the codeword and its end delimiter. The
  // tail ends with the word of cycle 299, so the codeword is cut there, and the next grant's burst
  // is found afresh. Two ports of every slice, one after the other in each slice.
  task automatic test_tail_cycle_299();
    int ports[$];
    int pause_after[$];
    int step[PORTS];
    int done;
    longint started;
    fec_codeword codeword;
    ports = '{0, 9, 18, 27, 4, 13, 22, 31};
    repeat (400) core_edge();
    mark_cuts();
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      pause_after.push_back(1 + 4 * i);
      step[p] = 0;
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), random.range(0, 1), 1, DATA_BLOCKS, SPARSE, 0, -1);
      line[p].grant_after_next_bit(0);
      codeword = random_codeword(random, DATA_BLOCKS);
      apply_profile(codeword, LIGHT, p);
      line[p].add_codeword(codeword);
      line[p].add_end(0);
      line[p].add_idle_words(4);
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), random.range(0, 1), 1, random.range(1, DATA_BLOCKS), CLEAN, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    all_pacing(1);

    // The word goes out from the pacing one cycle after it is set up, and is sampled one cycle
    // later, so it is set up 297 cycles after the close.
    done = 0;
    started = core_cycle;
    while (done < ports.size() && core_cycle - started < 20000) begin
      core_edge();
      foreach (ports[i]) begin
        int p;
        p = ports[i];
        if (step[p] == 0 && tail_active[p] && tail_count[p] >= pause_after[i]) begin
          if (tail_count[p] != pause_after[i]) fail($sformatf("port %0d: %0d tail words before the pause", p, tail_count[p]));
          pace_on[p] = 0;
          step[p] = 1;
        end else if (step[p] == 1 && core_cycle == tail_start[p] + TAIL_TIMEOUT - 3) begin
          pace[p] = LINE_CYCLES - LINE_WORDS;
          pace_on[p] = 1;
          step[p] = 2;
        end else if (step[p] == 1 && core_cycle > tail_start[p] + TAIL_TIMEOUT - 3) begin
          fail($sformatf("port %0d: word of cycle 299 missed", p));
          step[p] = 3;
          done++;
        end else if (step[p] == 2 && core_cycle == tail_start[p] + TAIL_TIMEOUT - 1) begin
          // the word is staged for cycle 299, and the tail has run out for cycle 300
          if (tail_count[p] != pause_after[i] + 1 || tail_active[p])
            fail($sformatf("port %0d: %0d tail words, tail open %b after cycle 299", p, tail_count[p], tail_active[p]));
          step[p] = 3;
          done++;
        end
      end
    end
    if (done < ports.size()) fail($sformatf("%0d ports never reached cycle 299 of their tail", ports.size() - done));
    drain(20000);
    expect_cuts(ports, 1);
    check_overflow();
    check_all_counters(0);
  endtask

  // TIMEOUT WRITE: a tail's last word still queued for its bank when the tail runs out
  // As in TAIL CYCLE 299, but the word after the pause comes 1 to 4 cycles before cycle 299, one
  // gap a round, and nothing follows it in the tail. The word reaches its bank in about the cycle
  // in which the timeout ends the tail, so the end must go with that word's write. The codeword
  // is cut with the word.
  task automatic test_timeout_write();
    int ports[$];
    int pause_after[$];
    int step[PORTS];
    int done;
    longint started;
    fec_codeword codeword;
    ports = '{0, 9, 18, 27, 4, 13, 22, 31};
    for (int early = 1; early <= 4; early++) begin
      begin_part($sformatf("round %0d: the last tail word %0d cycles before cycle 299", early, early));
      repeat (400) core_edge();
      mark_cuts();
      pause_after.delete();
      foreach (ports[i]) begin
        int p;
        p = ports[i];
        pause_after.push_back(1 + 4 * i);
        step[p] = 0;
        line[p].set_grant(1);
        add_burst(p, random.range(0, 63), random.range(0, 1), 1, DATA_BLOCKS, SPARSE, 0, -1);
        line[p].grant_after_next_bit(0);
        codeword = random_codeword(random, DATA_BLOCKS);
        apply_profile(codeword, LIGHT, p);
        line[p].add_codeword(codeword);
        line[p].add_end(0);
        line[p].add_idle_words(4);
        line[p].set_grant(1);
        add_burst(p, random.range(0, 63), random.range(0, 1), 1, random.range(1, DATA_BLOCKS), CLEAN, 0, 0);
        line[p].add_idle_words(1);
        close_grant(p, 4);
      end
      all_pacing(1);

      done = 0;
      started = core_cycle;
      while (done < ports.size() && core_cycle - started < 20000) begin
        core_edge();
        foreach (ports[i]) begin
          int p;
          p = ports[i];
          if (step[p] == 0 && tail_active[p] && tail_count[p] >= pause_after[i]) begin
            if (tail_count[p] != pause_after[i]) fail($sformatf("port %0d: %0d tail words before the pause", p, tail_count[p]));
            pace_on[p] = 0;
            step[p] = 1;
          end else if (step[p] == 1 && core_cycle == tail_start[p] + TAIL_TIMEOUT - 3 - early) begin
            pace[p] = LINE_CYCLES - LINE_WORDS;
            pace_on[p] = 1;
            step[p] = 2;
          end else if (step[p] == 1 && core_cycle > tail_start[p] + TAIL_TIMEOUT - 3 - early) begin
            fail($sformatf("port %0d: word of cycle %0d missed", p, TAIL_TIMEOUT - 1 - early));
            step[p] = 3;
            done++;
          end else if (step[p] == 2 && core_cycle == tail_start[p] + TAIL_TIMEOUT - 1) begin
            if (tail_count[p] != pause_after[i] + 1 || tail_active[p])
              fail($sformatf("port %0d: %0d tail words, tail open %b after cycle 299", p, tail_count[p], tail_active[p]));
            step[p] = 3;
            done++;
          end
        end
      end
      if (done < ports.size()) fail($sformatf("%0d ports never reached cycle 299 of their tail", ports.size() - done));
      drain(20000);
      expect_cuts(ports, 1);
      end_part($sformatf("round %0d", early));
    end
    check_overflow();
    check_all_counters(0);
  endtask

  // TIMEOUT END: a tail that ends by the timeout in a slot that already holds a tail's end
  // One port of a slice is tested while three ports beside it keep their grants open, in step, so
  // that their full slots are ready a word before the tested port's slot and the stream takes that
  // slot only some hundred cycles later. Until then the slot keeps taking the port's words.
  // * whole tail: 64 words of grant, a 33-word tail whose last word is word 0 of a slot, and a
  //   new grant right behind it whose burst is one shortened codeword
  // * reopen: 42 words of grant, 3 tail words, and a grant that reopens with such a burst
  // The new grant closes 3 or 4 words after it opened, inside the codeword. Then 1 or 2 tail
  // words come, or none, so that the grant falls in a cycle without a word. The PHY pauses and
  // the tail ends by the timeout, which must cut the codeword. 450 to 550 cycles after the last
  // word the next grant opens with a burst.
  localparam int REOPEN_GRANT = 42;

  function automatic void timeout_setup(int p, bit reopen, int lead, int grant_words, int tail_words);
    longint open_word;
    fec_codeword codeword;
    if (reopen) line[p].add_idle_words(LINE_WORDS * 2 - (REOPEN_GRANT + 3) + 1);
    else line[p].add_idle_words(1);
    open_word = line[p].words_made;
    line[p].set_grant(1);
    add_burst(p, random.range(0, 63), 0, 1, reopen ? 8 : DATA_BLOCKS, CLEAN, 0, 0);
    line[p].add_idle_words(open_word + (reopen ? REOPEN_GRANT : 2 * LINE_WORDS) - line[p].words_made);
    line[p].set_grant(0);
    line[p].add_idle_words(reopen ? 3 : TAIL_WORDS);
    open_word = line[p].words_made;
    line[p].set_grant(1);
    line[p].grant_edge_word.push_back(open_word + grant_words);
    line[p].grant_edge_value.push_back(0);
    line[p].lead_to_offset(random.range(0, 60), lead);
    line[p].add_delimiter(0);
    codeword = random_codeword(random, random.range(1, 3));
    line[p].add_codeword(codeword);
    line[p].add_end(0);
    end_line_at(p, open_word + grant_words + tail_words);
    hush[p] = 1;
    $display("port %0d: %s, %0d data blocks, delimiter in word %0d of %0d grant words, %0d tail words", p,
             reopen ? "reopen" : "whole tail", codeword.data_blocks, lead + 1, grant_words, tail_words);
  endfunction

  task automatic test_timeout_end();
    int tested[$];
    int neighbours[$];
    int step[PORTS];
    int done;
    int wait_cycles[PORTS];
    longint last_word[PORTS];
    longint started;
    mark_cuts();
    for (int round = 0; round < 2; round++) begin
      begin_part($sformatf("round %0d: local port %0d of every slice beside ports %0d to %0d", round + 1,
                           round == 0 ? 7 : 3, round == 0 ? 4 : 0, round == 0 ? 6 : 2));
      tested.delete();
      neighbours.delete();
      for (int s = 0; s < SLICES; s++) begin
        int p;
        int kind;
        p = 8 * s + (round == 0 ? 7 : 3);
        tested.push_back(p);
        for (int q = p - 3; q < p; q++) begin
          neighbours.push_back(q);
          pace[q] = pace[p];
          line[q].idle_grant = 1;
          line[q].set_grant(1);
          add_burst(q, random.range(0, 63), 0, 1, DATA_BLOCKS, CLEAN, 0, 0);
        end
        // whole tail with 1 or 2 tail words, reopen with none, whole tail with none
        // The grant and tail words hold at least three words from the delimiter's word on, so that
        // a block follows the delimiter.
        kind = (s + round) % 4;
        case (kind)
          0: timeout_setup(p, 0, round, 3, 1);
          1: timeout_setup(p, 0, 1 - round, 4, 2);
          2: timeout_setup(p, 1, round, 3 + round, 0);
          default: timeout_setup(p, 0, 0, 3 + round, 0);
        endcase
        step[p] = 0;
        wait_cycles[p] = random.range(450, 550);
      end
      all_pacing(1);

      // the grant falls in the first cycle after the last word, the next grant after the pause
      done = 0;
      started = core_cycle;
      while (done < tested.size() && core_cycle - started < 20000) begin
        core_edge();
        foreach (tested[i]) begin
          int p;
          p = tested[i];
          if (step[p] == 0 && line[p].queued() == 0) begin
            grant_fall[p] = 1;
            last_word[p] = core_cycle;
            step[p] = 1;
          end else if (step[p] == 1 && core_cycle - last_word[p] >= wait_cycles[p]) begin
            if (tail_active[p]) fail($sformatf("port %0d: tail still open %0d cycles after the last word", p, wait_cycles[p]));
            grant_fall[p] = 0;
            hush[p] = 0;
            line[p].set_grant(1);
            add_burst(p, random.range(0, 63), random.range(0, 1), 1, random.range(1, DATA_BLOCKS), CLEAN, 0, 0);
            line[p].add_idle_words(1);
            close_grant(p, 4);
            step[p] = 2;
            done++;
          end
        end
      end
      if (done < tested.size()) fail($sformatf("%0d tested ports never sent their last word", tested.size() - done));
      foreach (neighbours[i]) begin
        line[neighbours[i]].idle_grant = 0;
        close_grant(neighbours[i], 4);
      end
      drain(20000);
      expect_cuts(tested, 1);
      check_counters(tested, 0);
      end_part($sformatf("round %0d", round + 1));
    end
    check_overflow();
    check_all_counters(0);
  endtask

  // SILENT END: tails that end with no word of their own, from an empty slot on every port
  // * late: a shortened codeword whose last blocks and end delimiter come in the tail, up to three
  //   idle tail words and silence. The timeout then ends a tail whose close lies inside the slot,
  //   and the codeword is late. Each round takes one slot, so two rounds use both slots of a port.
  // * reopen: a grant of one or two whole slots, a tail in the next slot and a grant that reopens
  //   with a burst, falls in a cycle with no word after a few words and is followed by silence. The
  //   timeout ends that grant's tail in a slot that starts in a tail, and cuts the codeword. In the
  //   first round the tail and the reopened grant have 16 words each, so that the grant's last word
  //   is index 31 of that slot, one more than such a slot takes. The other rounds stay inside the
  //   slot, after one and after two whole slots, which puts it in each slot of the pair once.
  // * pulse: a grant closes inside a codeword, and after one or two tail words the grant is up for
  //   one cycle with no word, just ahead of the next tail word. That ends the tail and cuts the
  //   codeword, and the rest of the burst comes in a new tail.
  function automatic void late_then_silence(int p);
    fec_codeword codeword;
    int blocks;
    line[p].set_grant(1);
    line[p].lead_to_offset(random.range(0, 63), random.range(0, 1));
    line[p].add_delimiter(0);
    codeword = random_codeword(random, random.range(4, 10));
    apply_profile(codeword, LIGHT, p);
    blocks = codeword.block.size() - random.range(1, 3);
    for (int b = 0; b < codeword.block.size(); b++) begin
      if (b == blocks) line[p].grant_after_next_bit(0);
      line[p].add_bits(codeword.block[b], 66);
    end
    line[p].add_end(0);
    line[p].add_idle_words(random.range(0, 3));
    hush[p] = 1;
  endfunction

  function automatic void reopen_then_silence(int p, int grant_words, int tail_words, int open_words);
    longint open_word;
    line[p].set_grant(1);
    line[p].add_idle_words(grant_words);
    line[p].set_grant(0);
    line[p].add_idle_words(tail_words);
    open_word = line[p].words_made;
    line[p].set_grant(1);
    line[p].lead_to_offset(random.range(0, 60), 0);
    line[p].add_delimiter(0);
    line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
    line[p].add_end(0);
    end_line_at(p, open_word + open_words);
    hush[p] = 1;
  endfunction

  function automatic void pulse_in_tail(int p);
    fec_codeword codeword;
    int blocks;
    line[p].set_grant(1);
    line[p].lead_to_offset(random.range(0, 63), random.range(0, 1));
    line[p].add_delimiter(0);
    codeword = random_codeword(random, random.range(6, 12));
    apply_profile(codeword, LIGHT, p);
    // at least three blocks after the grant's last word, so that the codeword is open at the pulse
    blocks = codeword.block.size() - random.range(3, 6);
    for (int b = 0; b < codeword.block.size(); b++) begin
      if (b == blocks) line[p].grant_after_next_bit(0);
      line[p].add_bits(codeword.block[b], 66);
    end
    line[p].add_end(0);
    line[p].add_idle_words(TAIL_WORDS + 4);
    pulse_after[p] = random.range(1, 2);
    pulse_at_word[p] = 1;
    grant_pulse[p] = 1;
  endfunction

  task automatic test_silent_end();
    int ports[$];
    int tail_words;
    longint started;
    foreach (line[p]) ports.push_back(p);
    repeat (400) core_edge();
    all_pacing(1);

    mark_cuts();
    for (int round = 0; round < 2; round++) begin
      begin_part($sformatf("late round %0d: a late shortened codeword, then silence", round + 1));
      foreach (line[p]) late_then_silence(p);
      drain(20000);
      foreach (hush[p]) hush[p] = 0;
      end_part($sformatf("late round %0d", round + 1));
    end
    expect_cuts(ports, 0);

    for (int round = 0; round < 3; round++) begin
      begin_part($sformatf("reopen round %0d: %s", round + 1,
                           round == 0 ? "a tail of 16 words and 16 reopened grant words after one slot"
                                      : $sformatf("a reopened grant inside the slot after %0d whole slots", round)));
      mark_cuts();
      foreach (line[p]) begin
        tail_words = random.range(1, 20);
        if (round == 0) reopen_then_silence(p, LINE_WORDS, 16, 16);
        else reopen_then_silence(p, LINE_WORDS * round, tail_words, random.range(3, LINE_WORDS - 1 - tail_words));
      end
      started = core_cycle;
      while (!lines_empty() && core_cycle - started < 20000) begin
        core_edge();
        foreach (line[p]) if (line[p].queued() == 0) grant_fall[p] = 1;
      end
      drain(20000);
      foreach (line[p]) begin
        grant_fall[p] = 0;
        hush[p] = 0;
      end
      expect_cuts(ports, 1);
      end_part($sformatf("reopen round %0d", round + 1));
    end

    for (int round = 0; round < 2; round++) begin
      begin_part($sformatf("pulse round %0d: one cycle of grant with no word after one or two tail words", round + 1));
      mark_cuts();
      foreach (line[p]) pulse_in_tail(p);
      drain(20000);
      foreach (line[p]) begin
        if (grant_pulse[p]) fail($sformatf("port %0d: no cycle for the pulse", p));
        grant_pulse[p] = 0;
      end
      expect_cuts(ports, 1);
      end_part($sformatf("pulse round %0d", round + 1));
    end

    // a last burst, found afresh
    foreach (line[p]) begin
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), random.range(0, 1), 1, random.range(1, DATA_BLOCKS), CLEAN, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    drain(20000);
    check_overflow();
    check_all_counters(0);
  endtask

  // QUEUED END: a tail ends with no word of its own while the port's last word still waits for
  // its bank
  // The eight ports of a slice run in step with equal word counts, so that their words go to the
  // same bank in the same cycles, and one port of each slice is a cycle ahead of the others, which
  // then wait for the bank behind it in turn.
  // * timeout: as in TIMEOUT WRITE the grant closes inside a burst's second codeword, the PHY
  //   pauses after a few tail words and sends one more word a cycle before cycle 299, so that the
  //   word is still queued when the timeout ends the tail. The number of tail words puts the last
  //   word into queue entry 0, 1 and 2 over three rounds, counted in captured words since the
  //   run's start (the queue's count where no core reset came before), and the three rounds run
  //   twice with another port ahead.
  // * pulse: a grant that reopens for one or two words with a burst delimiter in its first, falls,
  //   is up for one more cycle with no word and falls again. That ends the tail while the reopened
  //   grant's last word may still wait for its bank. With one word the round starts with a grant
  //   of one cycle with no word, so that the tail ahead of the reopen starts a slot, and the rest
  //   of the burst comes in a new tail. With two words the grant ahead fills one or two slots and
  //   one or two words more, one or two tail words follow, the slot ahead of the reopen is still
  //   waiting for the stream, and the PHY is silent after the pulse. Those rounds take two and
  //   three slots in turn, so that the reopen falls in each slot of a port's pair.
  function automatic void pulse_after_reopen(int p, int grant_words, int tail_words, int open_words, int offset,
                                             output longint last_word);
    if (grant_words > 0) begin
      line[p].set_grant(1);
      line[p].add_idle_words(grant_words);
    end
    line[p].set_grant(0);
    line[p].add_idle_words(tail_words);
    line[p].set_grant(1);
    last_word = line[p].words_made + open_words;
    if (open_words == 1) begin
      line[p].grant_edge_word.push_back(last_word);
      line[p].grant_edge_value.push_back(0);
    end
    // the offset is at most 62, so that two words hold the whole delimiter
    line[p].lead_to_offset(offset, 0);
    line[p].add_delimiter(0);
    if (open_words == 1) begin
      line[p].add_codeword(random_codeword(random, 4));
      line[p].add_end(0);
    end
    line[p].set_grant(0);
    hush[p] = 1;
  endfunction

  task automatic test_queued_end();
    int ports[$];
    int early[PORTS];
    int pause_after[PORTS];
    int step[PORTS];
    int done;
    int offset;
    int grant_words;
    int ahead;
    int entry;
    longint started;
    fec_codeword codeword;
    foreach (line[p]) ports.push_back(p);
    repeat (400) core_edge();
    all_pacing(1);
    for (int round = 0; round < 6; round++) begin
      ahead = round < 3 ? 0 : 4;
      entry = round % 3;
      begin_part($sformatf("timeout round %0d: the last tail word in queue entry %0d, local port %0d a cycle ahead",
                           round + 1, entry, ahead));
      mark_cuts();
      foreach (pace[p]) pace[p] = pace[p - p % 8];
      offset = random.range(0, 63);
      foreach (line[p]) begin
        line[p].set_grant(1);
        line[p].lead_to_offset(offset, 1);
        line[p].add_delimiter(0);
        codeword = random_codeword(random, DATA_BLOCKS);
        apply_profile(codeword, SPARSE, p);
        line[p].add_codeword(codeword);
        line[p].grant_after_next_bit(0);
        line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
        line[p].add_end(0);
        line[p].add_idle_words(4);
        // the last word is the queue's word captured + grant words + pause_after, counted from 0
        grant_words = 0;
        while (line[p].grant[grant_words]) grant_words++;
        pause_after[p] = 1 + ((entry - int'((captured[p] + grant_words + 1) % 3)) % 3 + 3) % 3;
        early[p] = p % 8 == ahead ? 2 : 1;
        step[p] = 0;
      end

      done = 0;
      started = core_cycle;
      while (done < PORTS && core_cycle - started < 20000) begin
        core_edge();
        foreach (line[p]) begin
          if (step[p] == 0 && tail_active[p] && tail_count[p] >= pause_after[p]) begin
            if (tail_count[p] != pause_after[p]) fail($sformatf("port %0d: %0d tail words before the pause", p, tail_count[p]));
            pace_on[p] = 0;
            step[p] = 1;
          end else if (step[p] == 1 && core_cycle == tail_start[p] + TAIL_TIMEOUT - 3 - early[p]) begin
            pace[p] = LINE_CYCLES - LINE_WORDS;
            pace_on[p] = 1;
            step[p] = 2;
          end else if (step[p] == 1 && core_cycle > tail_start[p] + TAIL_TIMEOUT - 3 - early[p]) begin
            fail($sformatf("port %0d: word of cycle %0d missed", p, TAIL_TIMEOUT - 1 - early[p]));
            step[p] = 3;
            done++;
          end else if (step[p] == 2 && core_cycle == tail_start[p] + TAIL_TIMEOUT - 1) begin
            if (tail_count[p] != pause_after[p] + 1 || tail_active[p])
              fail($sformatf("port %0d: %0d tail words, tail open %b after cycle 299", p, tail_count[p], tail_active[p]));
            step[p] = 3;
            done++;
          end
        end
      end
      if (done < PORTS) fail($sformatf("%0d ports never reached cycle 299 of their tail", PORTS - done));
      drain(20000);
      expect_cuts(ports, 1);
      end_part($sformatf("timeout round %0d", round + 1));
    end

    for (int round = 0; round < 6; round++) begin
      longint sent_last[PORTS];
      int tail_words;
      int open_words;
      ahead = round == 1 || round >= 4 ? 4 : 0;
      open_words = round < 2 ? 1 : 2;
      grant_words = round < 2 ? 0 : LINE_WORDS * (1 + round % 2) + random.range(1, 2);
      tail_words = round < 2 ? random.range(1, 20) : random.range(1, 2);
      begin_part($sformatf("pulse round %0d: a grant of %0d words, %0d tail words, %0d reopened, local port %0d ahead",
                           round + 1, grant_words, tail_words, open_words, ahead));
      mark_cuts();
      foreach (pace[p]) pace[p] = p % 8 == ahead ? LINE_WORDS : 0;
      offset = random.range(0, 62);
      foreach (line[p]) begin
        pulse_after_reopen(p, grant_words, tail_words, open_words, offset, sent_last[p]);
        if (grant_words == 0) begin
          grant_fall[p] = 1;
          pulse_after[p] = -1;
          pulse_at_word[p] = 0;
          grant_pulse[p] = 1;
        end
        step[p] = 0;
      end
      done = 0;
      started = core_cycle;
      while (done < PORTS && core_cycle - started < 20000) begin
        core_edge();
        foreach (line[p])
          if (step[p] == 0 && line[p].words_made - line[p].queued() >= sent_last[p]) begin
            grant_fall[p] = 1;
            pulse_after[p] = 0;
            pulse_at_word[p] = 0;
            grant_pulse[p] = 1;
            step[p] = 1;
            done++;
          end
      end
      if (done < PORTS) fail($sformatf("%0d ports never sent their reopened grant", PORTS - done));
      drain(20000);
      foreach (line[p]) begin
        if (grant_pulse[p]) fail($sformatf("port %0d: no cycle for the pulse", p));
        grant_pulse[p] = 0;
        grant_fall[p] = 0;
        hush[p] = 0;
      end
      expect_cuts(ports, 0);
      end_part($sformatf("pulse round %0d", round + 1));
    end

    // a last burst, found afresh
    foreach (line[p]) begin
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), random.range(0, 1), 1, random.range(1, DATA_BLOCKS), CLEAN, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    drain(20000);
    check_overflow();
    check_all_counters(0);
  endtask

  // BACKLOG: every codeword errored on every port, with the default backlog limit
  // One engine falls behind, and the limit sends codewords past it with error headers. Which ones
  // depends on timing that the model does not follow, so each codeword may leave either way.
  task automatic test_backlog();
    longint start;
    longint traffic_cycles;
    bit [31:0] value;
    int sent;
    int errored;
    int skipped;
    foreach (line[p]) begin
      line[p].set_grant(1);
      refill_target[p] = 2000;
      refill_done[p] = 0;
    end
    refill_profile = ERRORED;
    skips_allowed = 1;
    refill_on = 1;
    all_pacing(1);
    start = core_cycle;
    while (!lines_empty() || !refill_finished()) @(posedge clk_core);
    traffic_cycles = core_cycle - start;
    refill_on = 0;
    drain(20000);

    check_overflow();
    check_all_counters(0);
    sent = 0;
    errored = 0;
    foreach (line[p]) begin
      sent += line[p].codewords_sent;
      errored += line[p].errored_sent;
    end
    skipped = 0;
    for (int s = 0; s < SLICES; s++) begin
      ring_read(slice_register(s, 3), value);
      $display("slice %0d: backlog limit %0d, %0d codewords past the engine", s, value, skipped_codewords[s]);
      if (value != BACKLOG_DEFAULT) fail($sformatf("slice %0d backlog limit reads %0d, not its reset value", s, value));
      skipped += skipped_codewords[s];
    end
    $display("traffic %0d cycles, %0d codewords sent, %0d errored, %0d past the engine", traffic_cycles, sent, errored,
             skipped);
    if (traffic_cycles < 60 * LINE_CYCLES) fail($sformatf("only %0d cycles of traffic", traffic_cycles));
    if (errored != sent) fail($sformatf("only %0d of %0d codewords errored", errored, sent));
    for (int s = 0; s < SLICES; s++)
      if (skipped_codewords[s] == 0) fail($sformatf("slice %0d sent no codeword past the engine, the load never reached the limit", s));
  endtask

  // CUT ORDER: a burst that ends in a shortened codeword, and a second burst right behind it
  // whose first codeword is cut when the tail ends one to four blocks into it. The grant closes
  // so that the tail's 33rd word holds the last bit of the cut codeword's last whole block. The
  // shortened codeword's blocks must leave ahead of the cut one. Two ports of every slice take
  // part in a round, every port twice.
  function automatic void cut_behind_shortened(int p, int blocks, int gap_bits, int cut_blocks, bit errored);
    fec_codeword codeword;
    longint start_bit;
    longint last_bit;
    line[p].set_grant(1);
    line[p].lead_to_offset(random.range(0, 63), random.range(0, 1));
    start_bit = line[p].words_made * 64 + line[p].bit_offset();
    last_bit = start_bit + 66 + 2046 + 66 * (blocks + PARITY_BLOCKS) + 66 + gap_bits + 66 + 66 * cut_blocks - 1;
    line[p].grant_edge_word.push_back(last_bit / 64 - TAIL_WORDS + 1);
    line[p].grant_edge_value.push_back(0);
    line[p].add_delimiter(0);
    line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
    codeword = random_codeword(random, blocks);
    if (errored) codeword.inject(random, random.range(1, 4), random.range(0, blocks < 2 ? blocks : 2));
    line[p].add_codeword(codeword);
    line[p].add_end(0);
    line[p].add_random_bits(gap_bits);
    line[p].add_delimiter(0);
    line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
    line[p].add_idle_words(2);
  endfunction

  task automatic test_cut_order();
    int blocks;
    int cut_blocks;
    int cuts;
    int earlier_failures;
    all_pacing(1);
    for (int round = 0; round < 8; round++) begin
      earlier_failures = failures;
      foreach (line[p]) begin
        if (p % 4 != round % 4) continue;
        blocks = 1 + (11 * (8 * (round / 4) + p / 4) + 5 * round) % 26;
        cut_blocks = 1 + (p / 4 + round) % 4;
        cut_behind_shortened(p, blocks, random.range(0, 130), cut_blocks, (p / 4 + round) % 2 == 1);
      end
      drain(20000);
      $display("round %0d, ports %0d, %0d, ... %0d: %0d mismatches", round, round % 4, round % 4 + 4, round % 4 + 28,
               failures - earlier_failures);
    end

    // every round cut exactly one codeword on each of its ports
    cuts = 0;
    foreach (receiver[p]) cuts += receiver[p].cut_codewords;
    if (cuts != 2 * PORTS) fail($sformatf("%0d codewords cut, %0d planned", cuts, 2 * PORTS));
    check_overflow();
    check_all_counters(0);
  endtask

  // CUT ORDER, WIDE: the bursts of cut_order on half the ports of every slice at once, then in six
  // rounds with clean codewords on all eight, so that up to eight shortened codewords of a slice
  // wait for their rebuilds together while their ports' cut codewords are recorded, and the
  // buffer slots they take reach the upper half of the eighteen.
  task automatic test_cut_order_wide();
    int blocks;
    int cuts;
    int cut_before;
    int earlier_failures;
    cut_before = 0;
    foreach (receiver[p]) cut_before += receiver[p].cut_codewords;
    all_pacing(1);
    for (int round = 0; round < 12; round++) begin
      earlier_failures = failures;
      foreach (line[p]) begin
        if (round < 6 && p % 2 != round % 2) continue;
        blocks = 1 + (7 * p + 5 * round) % 20;
        cut_behind_shortened(p, blocks, random.range(0, 130), 1 + (p + round) % 4, round < 6 && (p + round / 2) % 2 == 1);
      end
      drain(20000);
      $display("wide round %0d: %0d mismatches", round, failures - earlier_failures);
    end

    // every round cut exactly one codeword on each of its ports
    cuts = -cut_before;
    foreach (receiver[p]) cuts += receiver[p].cut_codewords;
    if (cuts != 9 * PORTS) fail($sformatf("%0d codewords cut, %0d planned", cuts, 9 * PORTS));
    check_overflow();
    check_all_counters(0);
  endtask

  // OTHER PORT HOLD: a decided codeword of one port is not held behind the rebuild of another's
  // Run from reset, since the buffer slots below follow from the stream order that the reset
  // leaves. The eight ports of every slice open their grants in step. Each sends a clean full
  // codeword F alone in its burst, from slot 2 to word 64, and a burst with one shortened codeword
  // S that lies in reception across slot 3 and the short slot that its tail ends. The Fs take
  // buffer slots 0 to 7, local port 0's S slot 8, and each later S the slot of the F ahead of it.
  // Local port 7 first sends a clean codeword of four blocks in slot 3, so that its S of eight
  // blocks finds slots 0 to 8 taken and is placed in slot 9. The short slots stream in port order:
  // * local ports 0 to 3: S has two errors, so that it then waits for the engine, and ports 0 to 2
  //   follow it with a codeword cut after one block, which take slots 6, 7 and 10
  // * local port 4: P (its S, in slot 3) ends, then on slices 0 and 1 a shortened codeword C of two
  //   blocks, which is placed in slot 11
  // * local ports 5 to 7: S ends in a short slot of one word, and on slices 2 and 3 port 7 follows
  //   it with a codeword cut after one block, which is placed in slot 11
  // Rebuilds are served in arrival order, so the codeword in slot 11 has its verdict while port 7's
  // S waits for its rebuild. On slices 0 and 1, C must then follow P within the follow bound, and
  // on slices 2 and 3 the cut codeword must wait for port 7's S.
  task automatic test_other_port_hold();
    int q;
    longint base;
    longint end_bit;
    longint cut_bit;
    fec_codeword codeword;
    int checked_before;
    bit same;
    checked_before = follow_checked;
    drain(20000);
    all_pacing(1);
    follow_checks_on = 1;
    foreach (pace[p]) pace[p] = ((p / 8) * 67) % LINE_CYCLES;
    foreach (line[p]) begin
      q = p % 8;
      line[p].set_grant(1);
      line[p].finish_word();
      base = line[p].words_made;

      // the tail ends with S's end delimiter, C's first block or C's end delimiter
      end_bit = 3 * LINE_WORDS * 64 + 8 + 6 * q;
      same = p / 8 >= 2;
      cut_bit = q < 3 || (same && q == 7) ? end_bit + 66 + 66 : q == 4 && !same ? end_bit + 528 : end_bit;
      line[p].grant_edge_word.push_back(base + cut_bit / 64 - TAIL_WORDS + 1);
      line[p].grant_edge_value.push_back(0);

      // F, its last bit in word 64
      line[p].lead_to_offset((64 * 64 + 20 - 2112 + 1) % 64, (64 * 64 + 20 - 2112 + 1) / 64);
      line[p].add_delimiter(0);
      line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
      line[p].add_end(0);
      if (q == 7) begin
        line[p].add_random_bits(int'(70 * 64 - burst_bit(p, base)));
        line[p].add_delimiter(0);
        line[p].add_codeword(random_codeword(random, 4));
        line[p].add_end(0);
      end

      // S
      codeword = random_codeword(random, q == 7 ? 8 : 1);
      if (q < 4) codeword.inject(random, 2, 0);
      line[p].add_random_bits(int'(end_bit + 1 - 66 * (q == 7 ? 14 : 7) - burst_bit(p, base)));
      line[p].add_delimiter(0);
      line[p].add_codeword(codeword);
      line[p].add_end(0);
      if (q < 3 || (same && q == 7)) begin
        line[p].add_delimiter(0);
        line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
      end
      if (q == 4 && !same) begin
        line[p].add_delimiter(0);
        line[p].add_codeword(random_codeword(random, 2));
        line[p].add_end(0);
        follow_pairs[p].push_back(receiver[p].codewords + 2);
      end
      line[p].add_idle_words(2);
    end
    drain(20000);
    follow_checks_on = 0;

    $display("follow bound checked on %0d codewords, %0d over it, the latest first block %0d cycles from its bound",
             follow_checked - checked_before, follow_missed, follow_excess_max);
    if (follow_checked - checked_before != 2)
      fail($sformatf("follow bound checked on %0d codewords, 2 planned", follow_checked - checked_before));
    check_overflow();
    check_all_counters(0);
  endtask

  function automatic longint burst_bit(int p, longint base);
    return (line[p].words_made - base) * 64 + line[p].bit_offset();
  endfunction

  // REBUILD LOAD: eight end delimiters of shortened codewords on one slice within a few cycles
  // The eight ports of every slice run in step. Each round every port opens a grant in an empty
  // slot and sends a clean full codeword and a clean shortened one whose end delimiter has its
  // last bit in word 96, 97 or 98 counted from the grant's first word. The grant closes so that
  // the tail's 33rd word is that word, so the end delimiter lies in a slot of one to three words. The eight short slots are
  // ready while the full slots ahead of them stream, and then follow each other with one idle
  // cycle.
  localparam int SHORT_SLOT_WORD = 3 * LINE_WORDS;

  function automatic void end_in_short_slot(int p, int position, int blocks);
    longint base;
    longint end_word;
    longint start_bit;
    int length;
    line[p].set_grant(1);
    line[p].finish_word();
    base = line[p].words_made;
    end_word = SHORT_SLOT_WORD + position;
    length = 66 + 2046 + 66 * (blocks + PARITY_BLOCKS) + 66;
    start_bit = end_word * 64 + random.range(0, 63) - (length - 1);
    line[p].grant_edge_word.push_back(base + end_word - TAIL_WORDS + 1);
    line[p].grant_edge_value.push_back(0);
    line[p].lead_to_offset(int'(start_bit % 64), int'(start_bit / 64));
    line[p].add_delimiter(0);
    line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
    line[p].add_codeword(random_codeword(random, blocks));
    line[p].add_end(0);
    line[p].add_idle_words(4);
  endfunction

  task automatic test_rebuild_load();
    int earlier_failures;
    int shortened;
    int shortened_before[PORTS];
    int cut_before[PORTS];
    foreach (receiver[p]) begin
      shortened_before[p] = receiver[p].shortened_codewords;
      cut_before[p] = receiver[p].cut_codewords;
    end
    foreach (pace[p]) pace[p] = pace[p - p % 8];
    all_pacing(1);
    for (int round = 0; round < 6; round++) begin
      earlier_failures = failures;
      foreach (line[p]) end_in_short_slot(p, (round + p / 8) % 3, 1 + (3 * (p % 8) + 5 * round + p / 8) % 26);
      drain(20000);
      $display("round %0d, short slots of %0d, %0d, %0d and %0d words: %0d mismatches", round, round % 3 + 1,
               (round + 1) % 3 + 1, (round + 2) % 3 + 1, round % 3 + 1, failures - earlier_failures);
    end

    // every round ended one shortened codeword on each port, and none of them was cut
    shortened = 0;
    foreach (receiver[p]) begin
      shortened += receiver[p].shortened_codewords - shortened_before[p];
      if (receiver[p].cut_codewords != cut_before[p])
        fail($sformatf("port %0d: the model cut %0d codewords", p, receiver[p].cut_codewords - cut_before[p]));
    end
    if (shortened != 6 * PORTS) fail($sformatf("%0d shortened codewords, %0d planned", shortened, 6 * PORTS));
    check_overflow();
    check_all_counters(0);
  endtask

  // REOPEN LATE TAIL: a grant that reopens inside a tail, in the slot where the burst ended
  // Local ports 0 to 3 of every slice keep their grants open in step, so that their full slots are
  // ready a word ahead of those of ports 4 to 7 and the stream takes the tested slots only some
  // hundred cycles later. Each of ports 4 to 7 then sends, over and over:
  // * G1: a grant that opens with a new slot and fills two or three slots and four to seven words of
  //   the next slot X, with a burst whose shortened last codeword and end delimiter end in X
  // * none, one or two tail words, and a grant G2 of one to three words that reopens in that tail
  // * silence of 320 cycles or more, until the busy ports' next slot starts, so the tail of G2 ends
  //   by the timeout with no word of its own
  // The reopen word reaches X while the slot ahead still waits for the stream, so X takes G2's words
  // and later the end by the timeout. The words of X in G1 stay in-grant words, and the codeword
  // that ended there is not late.
  localparam int REOPEN_ROUNDS = 6;
  localparam int REOPEN_PAUSE = 320;

  // G1, its tail and G2, with the codeword ends placed in words of X
  function automatic void reopen_round(int p, int round, output int tail_words, output int grant_words);
    fec_codeword codeword;
    longint base;
    longint end_bit;
    longint start_bit;
    int local_port;
    int slots;
    int words;
    int blocks;
    int end_word;
    local_port = p % 8 - 4;
    slots = 2 + (round + local_port + p / 8) % 2;
    words = 4 + (round + 2 * local_port + p / 8) % 4;
    tail_words = (round + local_port + 2 * (p / 8)) % 3;
    grant_words = 1 + (2 * round + local_port + p / 8) % 3;
    blocks = 18 + (5 * round + 3 * local_port + p / 8) % 9;
    end_word = words - 1 - (round + local_port) % 2;

    // the end delimiter's last bit in word end_word of X, the codeword's in the word before at most
    line[p].finish_word();
    base = line[p].words_made;
    end_bit = (LINE_WORDS * slots + end_word) * 64 + random.range(0, 63);
    start_bit = end_bit + 1 - (66 + (slots - 1) * 2046 + 66 * (blocks + PARITY_BLOCKS) + 66);
    line[p].set_grant(1);
    line[p].lead_to_offset(int'(start_bit % 64), int'(start_bit / 64));
    line[p].add_delimiter(0);
    for (int c = 0; c < slots - 1; c++) begin
      codeword = random_codeword(random, DATA_BLOCKS);
      apply_profile(codeword, SPARSE, p);
      line[p].add_codeword(codeword);
    end
    codeword = random_codeword(random, blocks);
    if (round % 3 == 1) apply_profile(codeword, LIGHT, p);
    line[p].add_codeword(codeword);
    line[p].add_end(0);
    line[p].finish_word();
    line[p].add_idle_words(int'(base + LINE_WORDS * slots + words - line[p].words_made));
    if (line[p].words_made != base + LINE_WORDS * slots + words)
      fail($sformatf("port %0d: G1 of %0d words, %0d planned", p, line[p].words_made - base, LINE_WORDS * slots + words));

    line[p].set_grant(0);
    line[p].add_idle_words(tail_words);
    line[p].set_grant(1);
    line[p].add_idle_words(grant_words);
    line[p].set_grant(0);
    $display("port %0d round %0d: %0d slots and %0d words of X, codeword of %0d blocks and end delimiter in word %0d, %0d tail words, G2 of %0d",
             p, round, slots, words, blocks, end_word, tail_words, grant_words);
  endfunction

  task automatic test_reopen_late_tail();
    int tested[$];
    int step[PORTS];
    int round[PORTS];
    int tail_words[PORTS];
    int grant_words[PORTS];
    longint last_word[PORTS];
    longint busy_base[SLICES];
    int late_before[PORTS];
    int shortened_before[PORTS];
    int cut_before[PORTS];
    int done;
    longint started;

    begin_part("busy local ports 0 to 3, grants reopened in the tail of ports 4 to 7");
    foreach (line[p]) begin
      pace[p] = pace[p - p % 8];
      if (p % 8 < 4) begin
        line[p].idle_grant = 1;
        line[p].set_grant(1);
      end else begin
        tested.push_back(p);
        hush[p] = 1;
        grant_fall[p] = 1;
        step[p] = 0;
        round[p] = 0;
        last_word[p] = core_cycle - REOPEN_PAUSE;
        late_before[p] = receiver[p].late;
        shortened_before[p] = receiver[p].shortened_codewords;
        cut_before[p] = receiver[p].cut_codewords;
      end
    end
    for (int s = 0; s < SLICES; s++) busy_base[s] = captured[8 * s];
    all_pacing(1);

    // G1 opens with the busy ports' second word of a slot. The grant falls in the cycles with no
    // word from G1's last word on, rises with G2's first word and falls again after G2.
    done = 0;
    started = core_cycle;
    while (done < tested.size() && core_cycle - started < 40000) begin
      core_edge();
      foreach (tested[i]) begin
        int p;
        p = tested[i];
        case (step[p])
          0: if (core_cycle - last_word[p] >= REOPEN_PAUSE && (captured[p - p % 8] - busy_base[p / 8]) % LINE_WORDS == 1) begin
            reopen_round(p, round[p], tail_words[p], grant_words[p]);
            hush[p] = 0;
            grant_fall[p] = 0;
            step[p] = 1;
          end
          1: if (line[p].queued() == tail_words[p] + grant_words[p]) begin
            grant_fall[p] = 1;
            step[p] = 2;
          end
          2: if (line[p].queued() == grant_words[p] - 1) begin
            grant_fall[p] = 0;
            step[p] = 3;
          end
          default: ;
        endcase
        if (step[p] == 3 && line[p].queued() == 0) begin
          grant_fall[p] = 1;
          hush[p] = 1;
          last_word[p] = core_cycle;
          round[p]++;
          step[p] = round[p] == REOPEN_ROUNDS ? 4 : 0;
          if (step[p] == 4) done++;
        end
      end
    end
    if (done < tested.size()) fail($sformatf("%0d tested ports did not finish their rounds", tested.size() - done));
    repeat (TAIL_TIMEOUT + 20) core_edge();
    foreach (line[p]) begin
      if (p % 8 < 4) begin
        line[p].idle_grant = 0;
        close_grant(p, 4);
      end else begin
        if (tail_active[p]) fail($sformatf("port %0d: tail still open after the timeout", p));
        hush[p] = 0;
        grant_fall[p] = 0;
      end
    end
    drain(20000);

    // every round ended one shortened codeword in time on each tested port
    foreach (tested[i]) begin
      int p;
      p = tested[i];
      if (receiver[p].late != late_before[p] || receiver[p].cut_codewords != cut_before[p]
          || receiver[p].shortened_codewords - shortened_before[p] != REOPEN_ROUNDS)
        fail($sformatf("port %0d: the model ended %0d late, %0d cut and %0d shortened codewords, the run is built for 0, 0 and %0d",
                       p, receiver[p].late - late_before[p], receiver[p].cut_codewords - cut_before[p],
                       receiver[p].shortened_codewords - shortened_before[p], REOPEN_ROUNDS));
    end
    check_overflow();
    check_all_counters(0);
    end_part("reopen_late_tail");
  endtask

  // REOPEN TWICE: a grant that reopens inside its tail, closes and reopens again inside the new tail
  // Local ports 0 to 3 of every slice keep their grants open with bursts, which keeps the stream
  // busy. Ports 4 to 7 repeat three grants. G1 fills two or three slots and 4 to 7 words more, and
  // its burst ends in the grant. G2 reopens after 0 to 2 tail words and takes 1 to 24 words. G3
  // opens 9 to 120 cycles after G2's close with no tail word in between, carries the next burst
  // and is the next round's G1. The slot that took G2's first word then takes G3's open while
  // the slot ahead of it may still wait for the stream, and no word may be dropped.
  localparam int TWICE_ROUNDS = 10;

  function automatic void twice_burst(int p, bit light, output int grant_words);
    fec_codeword codeword;
    longint base;
    longint end_bit;
    longint start_bit;
    int slots;
    int blocks;
    slots = random.range(2, 3);
    grant_words = LINE_WORDS * slots + random.range(4, 7);
    blocks = random.range(1, DATA_BLOCKS);

    // the end delimiter's last bit in one of the grant's last two words
    line[p].finish_word();
    base = line[p].words_made;
    end_bit = longint'(grant_words - 1 - random.range(0, 1)) * 64 + random.range(0, 63);
    start_bit = end_bit + 1 - (66 + (slots - 1) * 2046 + 66 * (blocks + PARITY_BLOCKS) + 66);
    line[p].set_grant(1);
    line[p].lead_to_offset(int'(start_bit % 64), int'(start_bit / 64));
    line[p].add_delimiter(0);
    for (int c = 0; c < slots - 1; c++) begin
      codeword = random_codeword(random, DATA_BLOCKS);
      apply_profile(codeword, SPARSE, p);
      line[p].add_codeword(codeword);
    end
    codeword = random_codeword(random, blocks);
    apply_profile(codeword, light ? LIGHT : SPARSE, p);
    line[p].add_codeword(codeword);
    line[p].add_end(0);
    line[p].finish_word();
    line[p].add_idle_words(int'(base + grant_words - line[p].words_made));
  endfunction

  task automatic test_reopen_twice();
    int tested[$];
    int step[PORTS];
    int round[PORTS];
    int first_words[PORTS];
    int tail_words[PORTS];
    int reopen_words[PORTS];
    string shape[PORTS];
    int queued_at_open[PORTS];
    longint open_at[PORTS];
    int bursts_before[PORTS];
    int late_before[PORTS];
    int cut_before[PORTS];
    int gap;
    int gap_min;
    int gap_max;
    int done;
    longint started;
    bit [31:0] flags;

    begin_part("busy local ports 0 to 3, grants reopened twice on ports 4 to 7");
    refill_profile = SPARSE;
    foreach (line[p]) begin
      if (p % 8 < 4) begin
        line[p].set_grant(1);
        refill_target[p] = int'(line[p].words_made) + 1000000;
        refill_done[p] = 0;
      end else begin
        tested.push_back(p);
        refill_done[p] = 1;
        hush[p] = 1;
        step[p] = 0;
        round[p] = 0;
        open_at[p] = core_cycle;
        bursts_before[p] = receiver[p].bursts;
        late_before[p] = receiver[p].late;
        cut_before[p] = receiver[p].cut_codewords;
      end
    end
    refill_on = 1;
    all_pacing(1);

    // The grant falls in the cycle after G1's last word and after G2's last word, and rises with
    // the first word of G2 and of G3.
    done = 0;
    gap_min = TAIL_TIMEOUT;
    gap_max = 0;
    started = core_cycle;
    while (done < tested.size() && core_cycle - started < 60000) begin
      core_edge();
      foreach (tested[i]) begin
        int p;
        p = tested[i];
        case (step[p])
          0: if (core_cycle >= open_at[p]) begin
            twice_burst(p, round[p] % 3 == 1, first_words[p]);
            if (round[p] == TWICE_ROUNDS) begin
              line[p].add_idle_words(1);
              close_grant(p, 4);
            end else begin
              tail_words[p] = random.range(0, 2);
              reopen_words[p] = random.range(1, 24);
              line[p].set_grant(0);
              line[p].add_idle_words(tail_words[p]);
              line[p].set_grant(1);
              line[p].add_idle_words(reopen_words[p]);
            end
            queued_at_open[p] = line[p].queued();
            grant_fall[p] = 0;
            step[p] = 1;
          end
          1: if (line[p].queued() < queued_at_open[p]) begin
            if (round[p] > 0) begin
              gap = int'(core_cycle + 1 - tail_start[p]);
              $display("%s, G3 %0d cycles after its close", shape[p], gap);
              if (gap < gap_min) gap_min = gap;
              if (gap > gap_max) gap_max = gap;
              if (tail_count[p] != 0 || gap < 9 || gap > 120)
                fail($sformatf("port %0d round %0d: G3 after %0d tail words and %0d cycles, the run is built for none and 9 to 120",
                               p, round[p] - 1, tail_count[p], gap));
            end
            if (round[p] == TWICE_ROUNDS) begin
              step[p] = 5;
              done++;
            end else begin
              step[p] = 2;
            end
          end
          2: if (line[p].queued() == tail_words[p] + reopen_words[p]) begin
            grant_fall[p] = 1;
            step[p] = 3;
          end
          3: if (line[p].queued() == reopen_words[p] - 1) begin
            if (tail_count[p] != tail_words[p])
              fail($sformatf("port %0d round %0d: G2 after %0d tail words, %0d planned", p, round[p], tail_count[p],
                             tail_words[p]));
            grant_fall[p] = 0;
            step[p] = 4;
          end
          4: if (line[p].queued() == 0) begin
            grant_fall[p] = 1;
            open_at[p] = core_cycle + random.range(9, 112);
            shape[p] = $sformatf("port %0d round %0d: G1 of %0d words, %0d tail words, G2 of %0d words", p, round[p],
                                 first_words[p], tail_words[p], reopen_words[p]);
            round[p]++;
            step[p] = 0;
          end
          default: ;
        endcase
      end
    end
    if (done < tested.size()) fail($sformatf("%0d tested ports did not finish their rounds", tested.size() - done));
    foreach (line[p]) if (p % 8 < 4) refill_target[p] = 0;
    drain(20000);
    refill_on = 0;
    refill_profile = MIXED;
    foreach (tested[i]) begin
      hush[tested[i]] = 0;
      grant_fall[tested[i]] = 0;
    end
    $display("G3 opened %0d to %0d cycles after the close of G2", gap_min, gap_max);

    // every burst found and ended by its end delimiter in the grant
    foreach (tested[i]) begin
      int p;
      p = tested[i];
      if (receiver[p].bursts - bursts_before[p] != TWICE_ROUNDS + 1 || receiver[p].late != late_before[p]
          || receiver[p].cut_codewords != cut_before[p])
        fail($sformatf("port %0d: the model found %0d bursts and ended %0d late and %0d cut codewords, the run is built for %0d, 0 and 0",
                       p, receiver[p].bursts - bursts_before[p], receiver[p].late - late_before[p],
                       receiver[p].cut_codewords - cut_before[p], TWICE_ROUNDS + 1));
    end
    ring_read(16'h1001, flags);
    if (flags != 0) fail($sformatf("overflow flags %h: words dropped on %0d ports", flags, $countones(flags)));
    check_all_counters(0);
    end_part("reopen_twice");
  endtask

  // REUSED SLOT: a slot refilled over the flags of a reopen
  // Each port first fills a slot with a grant of 32 words, so that the next slot starts with 26
  // tail words, and the grant reopens there for three words from position 26. The first of them
  // ends the tail, so position 26 follows a tail end, and positions 24 and 25 hold tail words.
  // After silence the port fills the first slot again and 26 words of the second, all in a grant,
  // with a full codeword whose last block ends in position 24 and whose end delimiter ends in
  // position 25. A flag of the first use left at a position up to 25 marks a tail word or ends the
  // burst early and cuts the codeword.
  localparam int REUSE_TAIL_WORDS = 26;
  localparam int REUSE_OPEN_WORDS = 3;
  localparam int REUSE_LAST_POSITION = 25;

  function automatic void reopen_in_second_slot(int p);
    line[p].set_grant(1);
    line[p].add_idle_words(LINE_WORDS);
    line[p].set_grant(0);
    line[p].add_idle_words(REUSE_TAIL_WORDS);
    line[p].set_grant(1);
    line[p].add_idle_words(REUSE_OPEN_WORDS);
    hush[p] = 1;
  endfunction

  function automatic void refill_to_position(int p);
    longint base;
    longint end_bit;
    longint start_bit;
    fec_codeword codeword;
    line[p].set_grant(1);
    line[p].finish_word();
    base = line[p].words_made;

    // the end delimiter ends at bit 2 to 63 of the last word, the codeword one block earlier
    end_bit = longint'(LINE_WORDS + REUSE_LAST_POSITION) * 64 + random.range(2, 63);
    start_bit = end_bit + 1 - (66 + 2046 + 66);
    line[p].lead_to_offset(int'(start_bit % 64), int'(start_bit / 64));
    line[p].add_delimiter(0);
    codeword = random_codeword(random, DATA_BLOCKS);
    apply_profile(codeword, LIGHT, p);
    line[p].add_codeword(codeword);
    line[p].add_end(0);
    line[p].finish_word();
    if (line[p].words_made != base + LINE_WORDS + REUSE_LAST_POSITION + 1)
      fail($sformatf("port %0d: %0d words sent, %0d planned", p, line[p].words_made - base,
                     LINE_WORDS + REUSE_LAST_POSITION + 1));
    hush[p] = 1;
  endfunction

  // Run the lines out with silence behind them, the grant falling once a line is empty.
  task automatic run_to_silence();
    longint started;
    started = core_cycle;
    while (!lines_empty() && core_cycle - started < 20000) begin
      core_edge();
      foreach (line[p]) if (line[p].queued() == 0) grant_fall[p] = 1;
    end
    drain(20000);
    foreach (line[p]) begin
      grant_fall[p] = 0;
      hush[p] = 0;
    end
  endtask

  task automatic test_reused_slot();
    int ports[$];
    int reopens_before;
    int bursts_before[PORTS];
    foreach (line[p]) ports.push_back(p);
    repeat (400) core_edge();
    all_pacing(1);

    begin_part($sformatf("first use: %0d grant words, %0d tail words, a reopen of %0d words", LINE_WORDS,
                         REUSE_TAIL_WORDS, REUSE_OPEN_WORDS));
    reopens_before = reopen_in_tail;
    foreach (line[p]) reopen_in_second_slot(p);
    run_to_silence();
    if (reopen_in_tail - reopens_before != PORTS)
      fail($sformatf("%0d grants reopened in a tail, the run is built for %0d", reopen_in_tail - reopens_before, PORTS));
    end_part("first use");

    begin_part($sformatf("refill: a full codeword ending in position %0d of the second slot", REUSE_LAST_POSITION - 1));
    mark_cuts();
    foreach (receiver[p]) bursts_before[p] = receiver[p].bursts;
    foreach (line[p]) refill_to_position(p);
    run_to_silence();
    expect_cuts(ports, 0);
    foreach (receiver[p])
      if (receiver[p].bursts - bursts_before[p] != 1)
        fail($sformatf("port %0d: the model found %0d bursts, 1 sent", p, receiver[p].bursts - bursts_before[p]));
    check_overflow();
    check_all_counters(0);
    end_part("refill");
  endtask

  // SECOND OPEN: two grants opened in a slot that starts in a tail
  // Each port fills a slot with a grant of 32 words, so that the next slot starts with two tail
  // words. A grant G2 reopens there with a shortened codeword of one or two blocks and its end
  // delimiter, closes, and after two more tail words a grant G3 reopens for 24 words. G3's first
  // word is the second new grant of the slot, so it must seal the slot. A slot that keeps taking
  // G3's words is not offered before it is full, about 150 cycles later. Only local ports 3 and 7
  // run, so that the full slots ahead are taken by the stream before G3 opens, and the other slot
  // is free for the seal. The two rounds put G2 in each slot of a port's pair once.
  localparam int SECOND_OPEN_ROUNDS = 2;
  localparam int SECOND_OPEN_GAP_WORDS = 2;
  localparam int SECOND_OPEN_WORDS = 24;

  // G3's first word comes three word times (26 cycles) after G2's end word, and a shortened
  // codeword takes at most 114 cycles from a ready slot to the MAC pins behind five rebuilds.
  localparam int SECOND_OPEN_LATENCY = 26 + 114;

  function automatic void open_twice_in_tail(int p);
    line[p].set_grant(1);
    line[p].add_idle_words(LINE_WORDS);
    line[p].set_grant(0);
    line[p].add_idle_words(SECOND_OPEN_GAP_WORDS);
    line[p].set_grant(1);
    add_burst(p, random.range(0, 63), 0, 1, random.range(1, 2), CLEAN, 0, 0);
    line[p].set_grant(0);
    line[p].add_idle_words(SECOND_OPEN_GAP_WORDS);
    line[p].set_grant(1);
    line[p].add_idle_words(SECOND_OPEN_WORDS);
    hush[p] = 1;
  endfunction

  task automatic test_second_open();
    int ports[$];
    int reopens_before;
    int bursts_before[PORTS];
    longint latency_before;
    foreach (line[p]) if (p % 4 == 3) ports.push_back(p);
    repeat (400) core_edge();
    all_pacing(1);

    for (int round = 0; round < SECOND_OPEN_ROUNDS; round++) begin
      begin_part($sformatf("round %0d: G2 after %0d tail words, G3 after %0d more", round + 1, SECOND_OPEN_GAP_WORDS,
                           SECOND_OPEN_GAP_WORDS));
      mark_cuts();
      reopens_before = reopen_in_tail;
      foreach (receiver[p]) bursts_before[p] = receiver[p].bursts;
      latency_before = latency_max;
      latency_max = 0;
      foreach (ports[i]) open_twice_in_tail(ports[i]);
      run_to_silence();
      $display("round %0d: latency at most %0d cycles", round + 1, latency_max);
      if (latency_max > SECOND_OPEN_LATENCY)
        fail($sformatf("round %0d: a codeword left %0d cycles after its end word, the bound is %0d", round + 1,
                       latency_max, SECOND_OPEN_LATENCY));
      if (latency_before > latency_max) latency_max = latency_before;
      if (reopen_in_tail - reopens_before != 2 * ports.size())
        fail($sformatf("%0d grants reopened in a tail, the run is built for %0d", reopen_in_tail - reopens_before,
                       2 * ports.size()));
      expect_cuts(ports, 0);
      foreach (ports[i])
        if (receiver[ports[i]].bursts - bursts_before[ports[i]] != 1)
          fail($sformatf("port %0d: the model found %0d bursts, 1 sent", ports[i],
                         receiver[ports[i]].bursts - bursts_before[ports[i]]));
      end_part($sformatf("round %0d", round + 1));
    end
    check_overflow();
    check_all_counters(0);
  endtask

  // START ORDER HOLD: two shortened codewords of every port in one short slot, and sixteen rebuilds
  // The eight ports of every slice run in step, each from a new slot. In slots 1 and 2 a grant
  // carries a burst that ends in a shortened codeword P of one to three data blocks, whose first
  // block lies in slot 2. The grant closes with word 0 of slot 3, and P's last bits and its end
  // delimiter come in the first two or three words of slot 3, which are tail words. The next word
  // reopens the grant for one word, with a burst delimiter in it, and the tail words after its
  // close hold a shortened codeword C of one or two data blocks and its end
  // delimiter. The PHY then falls silent, and the tail ends by the timeout after the slot's last
  // word, so the eight third slots of a slice reach it back to back and sixteen end delimiters
  // arrive within about a hundred cycles. Every C is checked against the follow bound. In the last
  // four rounds one port of every slice sends instead a clean full codeword that ends in its third
  // slot, so that it ends while the rebuilds run with nothing of its port ahead, and the latency
  // figure of every round must stay within 81 cycles.
  localparam int HOLD_ROUNDS = 12;
  localparam int HOLD_PLAIN_ROUNDS = 8;

  function automatic void hold_slots(int p, int round);
    longint base;
    longint end_bit;
    longint start_bit;
    int local_port;
    int tail_words;
    int first_blocks;
    int second_blocks;
    int full;
    int words;
    int length;
    int offset;
    local_port = p % 8;
    tail_words = 2 + (round + local_port + p / 8) % 2;
    first_blocks = 1 + (round + 2 * local_port + p / 8) % 3;
    second_blocks = (round + local_port + 3 * (p / 8)) % 3 == 0 ? 2 : 1;
    full = (round + local_port) % 2;
    words = tail_words + 8 + second_blocks - 1;
    if (words < 10) words = 10;
    if (words < 12 && (round + local_port + p / 8) % 3 == 1) words++;
    length = 66 + 66 * (second_blocks + PARITY_BLOCKS) + 66;
    offset = random.range(0, (words - tail_words) * 64 - length > 63 ? 63 : (words - tail_words) * 64 - length);

    // the grant's words, the tail of slot 3 from word 0, the reopen word and its close
    line[p].finish_word();
    base = line[p].words_made;
    line[p].set_grant(1);
    line[p].grant_edge_word.push_back(base + 2 * LINE_WORDS);
    line[p].grant_edge_value.push_back(0);
    line[p].grant_edge_word.push_back(base + 2 * LINE_WORDS + tail_words);
    line[p].grant_edge_value.push_back(1);
    line[p].grant_edge_word.push_back(base + 2 * LINE_WORDS + tail_words + 1);
    line[p].grant_edge_value.push_back(0);

    // P's end delimiter ends in the last tail word before the reopen, P itself in slot 3
    end_bit = (2 * LINE_WORDS + tail_words - 1) * 64 + random.range(2, 63);
    start_bit = end_bit + 1 - (66 + full * 2046 + 66 * (first_blocks + PARITY_BLOCKS) + 66);
    line[p].lead_to_offset(int'(start_bit % 64), int'(start_bit / 64));
    line[p].add_delimiter(0);
    if (full) line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
    line[p].add_codeword(random_codeword(random, first_blocks));
    line[p].add_end(0);
    line[p].finish_word();
    if (line[p].words_made != base + 2 * LINE_WORDS + tail_words)
      fail($sformatf("port %0d: P ends in word %0d, %0d planned", p, line[p].words_made - base - 1, 2 * LINE_WORDS + tail_words - 1));

    // C from the reopen word on
    line[p].add_random_bits(offset);
    line[p].add_delimiter(0);
    line[p].add_codeword(random_codeword(random, second_blocks));
    line[p].add_end(0);
    line[p].finish_word();
    line[p].add_idle_words(int'(base + 2 * LINE_WORDS + words - line[p].words_made));
    if (line[p].words_made != base + 2 * LINE_WORDS + words)
      fail($sformatf("port %0d: slot 3 of %0d words, %0d planned", p, line[p].words_made - base - 2 * LINE_WORDS, words));
    hush[p] = 1;
    follow_pairs[p].push_back(receiver[p].codewords + full + 1);
    $display("port %0d round %0d: P of %0d blocks behind %0d full, %0d tail words, C of %0d blocks, slot 3 of %0d words",
             p, round, first_blocks, full, tail_words, second_blocks, words);
  endfunction

  // A clean full codeword, alone in its burst, whose last bits and end delimiter come in the first
  // two or three words of slot 3 as P's do, so that its slot streams among the third slots.
  function automatic void hold_full(int p, int round);
    longint base;
    longint end_bit;
    longint start_bit;
    int tail_words;
    int words;
    tail_words = 2 + round % 2;
    words = 10 + round % 3;
    line[p].finish_word();
    base = line[p].words_made;
    line[p].set_grant(1);
    line[p].grant_edge_word.push_back(base + 2 * LINE_WORDS);
    line[p].grant_edge_value.push_back(0);
    end_bit = (2 * LINE_WORDS + tail_words - 1) * 64 + random.range(2, 63);
    start_bit = end_bit + 1 - (66 + 2046 + 66);
    line[p].lead_to_offset(int'(start_bit % 64), int'(start_bit / 64));
    line[p].add_delimiter(0);
    line[p].add_codeword(random_codeword(random, DATA_BLOCKS));
    line[p].add_end(0);
    line[p].finish_word();
    line[p].add_idle_words(int'(base + 2 * LINE_WORDS + words - line[p].words_made));
    hush[p] = 1;
    $display("port %0d round %0d: a full codeword ending in tail word %0d of slot 3, slot 3 of %0d words", p, round,
             tail_words - 1, words);
  endfunction

  task automatic test_start_order_hold();
    bit [31:0] value;
    int shortened_before[PORTS];
    int cut_before[PORTS];
    int planned[PORTS];
    int pairs;
    pairs = 0;
    foreach (receiver[p]) begin
      shortened_before[p] = receiver[p].shortened_codewords;
      cut_before[p] = receiver[p].cut_codewords;
      planned[p] = 0;
    end
    foreach (pace[p]) pace[p] = pace[p - p % 8];
    all_pacing(1);
    follow_checks_on = 1;
    for (int round = 0; round < HOLD_ROUNDS; round++) begin
      int full_port[SLICES];
      begin_part($sformatf("round %0d", round));
      for (int s = 0; s < SLICES; s++) ring_write(slice_register(s, 'h011), 0);
      for (int s = 0; s < SLICES; s++) full_port[s] = round < HOLD_PLAIN_ROUNDS ? -1 : 8 * s + (2 * round + s) % 8;
      foreach (line[p]) begin
        if (p == full_port[p / 8]) hold_full(p, round);
        else begin
          hold_slots(p, round);
          planned[p] += 2;
          pairs++;
        end
      end
      drain(20000);
      foreach (hush[p]) hush[p] = 0;

      // the status word reaches the ring node every 128 cycles
      repeat (300) core_edge();
      for (int s = 0; s < SLICES; s++) begin
        ring_read(slice_register(s, 'h011), value);
        $display("round %0d slice %0d: latency figure %0d", round, s, value);
        if (value > LATENCY_LIMIT) fail($sformatf("slice %0d latency reads %0d, above %0d", s, value, LATENCY_LIMIT));
      end
      end_part($sformatf("round %0d", round));
    end
    follow_checks_on = 0;

    begin_part("final checks");
    foreach (receiver[p])
      if (receiver[p].shortened_codewords - shortened_before[p] != planned[p] || receiver[p].cut_codewords != cut_before[p])
        fail($sformatf("port %0d: the model ended %0d shortened and %0d cut codewords, %0d and 0 planned", p,
                       receiver[p].shortened_codewords - shortened_before[p], receiver[p].cut_codewords - cut_before[p],
                       planned[p]));
    $display("follow bound checked on %0d codewords, %0d over it, the latest first block %0d cycles from its bound",
             follow_checked, follow_missed, follow_excess_max);
    if (follow_checked != pairs) fail($sformatf("follow bound checked on %0d codewords, %0d planned", follow_checked, pairs));
    check_overflow();
    check_all_counters(0);
    end_part("final checks");
  endtask

  // BURST OVERLOAD
  // Every port sends one grant of bursts back to back with no gap, each burst one codeword with 1 to
  // 3 symbol errors. The backlog limit and the shedding must absorb the load by skips. Each
  // codeword may leave corrected or past the engine, as in the backlog run, but every burst must
  // leave all its blocks with mac_sop and mac_eop, and none may be lost.
  task automatic burst_overload(int bursts, bit mixed_lengths);
    fec_codeword codeword;
    longint start;
    longint traffic_cycles;
    longint value;
    longint shortfall;
    int blocks;
    int full[PORTS];
    int full_total;
    int skipped;
    open_all_grants();
    foreach (line[p]) begin
      full[p] = 0;
      line[p].lead_to_offset(random.range(0, 63), random.range(0, 3));
      for (int n = 0; n < bursts; n++) begin
        blocks = 1;
        if (mixed_lengths) blocks = random.chance(10) ? DATA_BLOCKS : random.range(1, DATA_BLOCKS - 1);
        if (blocks == DATA_BLOCKS) full[p]++;
        line[p].add_delimiter(0);
        codeword = random_codeword(random, blocks);
        codeword.inject(random, random.range(1, 3), 0);
        line[p].add_codeword(codeword);
        line[p].add_end(0);
      end
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    skips_allowed = 1;
    all_pacing(1);
    start = core_cycle;
    while (!lines_empty()) @(posedge clk_core);
    traffic_cycles = core_cycle - start;
    drain(20000);
    skips_allowed = 0;

    check_overflow();

    // counters
    // With one-block bursts a counter here may only read below the model's count, and counter_rate
    // compares the same traffic exactly. No codeword here is late, so counter 3 must stay at 0.
    // With longer bursts every counter must match.
    if (mixed_lengths) check_all_counters(0);
    else begin
      shortfall = 0;
      foreach (receiver[p])
        for (int counter = 0; counter < 4; counter++) begin
          read_counter(p, counter, 0, value);
          if (value > model_counter(p, counter))
            fail($sformatf("port %0d counter %0d reads %0d, above the model's %0d", p, counter, value, model_counter(p, counter)));
          else shortfall += model_counter(p, counter) - value;
        end
      $display("counters below the model's counts by %0d in all", shortfall);
    end

    foreach (receiver[p])
      if (receiver[p].codewords != bursts || receiver[p].shortened_codewords != bursts - full[p]
          || receiver[p].cut_codewords != 0)
        fail($sformatf("port %0d: the model ended %0d codewords, %0d shortened and %0d cut, for %0d bursts with %0d full codewords",
                       p, receiver[p].codewords, receiver[p].shortened_codewords, receiver[p].cut_codewords, bursts, full[p]));
    skipped = 0;
    for (int s = 0; s < SLICES; s++) begin
      $display("slice %0d: %0d codewords past the engine", s, skipped_codewords[s]);
      skipped += skipped_codewords[s];
      if (skipped_codewords[s] == 0) fail($sformatf("slice %0d sent no codeword past the engine, the load never reached the limit", s));
    end
    full_total = 0;
    foreach (full[p]) full_total += full[p];
    $display("traffic %0d cycles, %0d bursts, %0d of them full codewords, %0d past the engine", traffic_cycles,
             PORTS * bursts, full_total, skipped);
  endtask

  // SHORT OVERLOAD: every burst one shortened codeword of one data block
  // Each burst is seven blocks on the line (delimiter, data block, four parity blocks, end
  // delimiter), about one errored codeword end every eight cycles on each slice against one engine
  // that takes one every 33.
  localparam int SHORT_BURSTS = 60;

  task automatic test_short_overload();
    burst_overload(SHORT_BURSTS, 0);
  endtask

  // MIXED OVERLOAD: bursts of 1 to 27 data blocks, one in ten a full codeword
  // About 21 words a burst, so each slice ends an errored codeword about every 23 cycles, and the
  // stream's backlog holds started codewords with many blocks left beside the waiting ones.
  localparam int MIXED_BURSTS = 100;

  task automatic test_mixed_overload();
    burst_overload(MIXED_BURSTS, 1);
  endtask

  // FOLLOW SLOTS: clean one-block bursts behind an errored one of their port, below the backlog limit
  // Every port sends one grant of bursts back to back with no gap, each one shortened codeword of
  // one data block, and one burst in five (then one in six) carries 1 to 3 symbol errors, at a
  // random phase per port. A slice ends an errored codeword about every 38 cycles (45), under the
  // engine's turn of 33, so the waiting count stays below the limit. The clean codewords behind an
  // errored one of their port start before its verdict and wait for it in buffer slots.
  localparam int FOLLOW_BURSTS = 200;
  localparam int FOLLOW_WAIT = 2000;              // cycles after the last word for the last block
  longint follow_shortfall;                       // counters below the model's counts, earlier patterns

  // LOST CODEWORDS
  // A codeword that finds no free buffer slot never leaves. A first block that matches a later
  // codeword of its port counts the codewords ahead of it as lost and drops them, so that the
  // port's later blocks are still compared one by one.
  bit loss_checks_on;
  int lost_codewords[SLICES];

  // A lost codeword sends no event. Where skips fail, the runs compare every counter exactly, so
  // the loss is taken out of the model's counts and fails only once.
  function automatic void uncount_lost(int port, fec_expected_block first);
    if (!skips_fail) return;
    if (first.corrected) receiver[port].corrected--;
    receiver[port].corrected_symbols -= first.symbols;
    if (first.header == HEADER_ERROR) receiver[port].uncorrectable--;
  endfunction

  function automatic void drop_lost(int s, int port, bit [1:0] header, bit [63:0] data);
    int next;
    if (!loss_checks_on) return;
    next = 0;
    if (data !== receiver[port].expected[0].data && data !== receiver[port].expected[0].raw_data)
      for (int i = 1; i < receiver[port].expected.size() && next == 0; i++)
        if (receiver[port].expected[i].first
            && (data === receiver[port].expected[i].data || data === receiver[port].expected[i].raw_data)) next = i;
    for (int i = 0; i < next; i++)
      if (receiver[port].expected[i].first) begin
        lost_codewords[s]++;
        uncount_lost(port, receiver[port].expected[i]);
        if (!quiet(OTHER)) fail($sformatf("port %0d codeword %0d lost, codeword %0d leaves in its place", port,
                                          receiver[port].expected[i].codeword, receiver[port].expected[next].codeword));
      end
    repeat (next) void'(receiver[port].expected.pop_front());

    // The backlog limit sends only errored codewords past the engines.
    if (receiver[port].expected[0].first && receiver[port].expected[0].bypass && header === HEADER_ERROR
        && !quiet(OTHER))
      fail($sformatf("port %0d codeword %0d needs no decoding and leaves with error headers", port,
                     receiver[port].expected[0].codeword));
  endfunction

  // The ports listed send the pattern, and the others stay idle. A strict pattern fails on every
  // codeword sent past the engine and compares every counter exactly.
  task automatic follow_pattern(string name, int period, int bursts, int ports[$], bit strict);
    fec_codeword codeword;
    int phase;
    int codeword_mark[PORTS];
    int errored[PORTS];
    int skip_mark[SLICES];
    longint start;
    longint value;
    longint shortfall;
    int lost;
    int skipped;

    begin_part($sformatf("%s, errors in one burst in %0d", name, period));
    foreach (lost_codewords[s]) lost_codewords[s] = 0;
    skip_mark = skipped_codewords;
    foreach (errored[p]) errored[p] = 0;
    foreach (ports[i]) begin
      int p;
      p = ports[i];
      line[p].set_grant(1);
      codeword_mark[p] = receiver[p].codewords;
      phase = random.range(0, period - 1);
      line[p].lead_to_offset(random.range(0, 63), random.range(0, 3));
      for (int n = 0; n < bursts; n++) begin
        line[p].add_delimiter(0);
        codeword = random_codeword(random, 1);
        if ((n + phase) % period == 0) begin
          codeword.inject(random, random.range(1, 3), 0);
          errored[p]++;
        end
        line[p].add_codeword(codeword);
        line[p].add_end(0);
      end
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    skips_allowed = !strict;
    skips_fail = strict;
    loss_checks_on = 1;
    all_pacing(1);
    start = core_cycle;
    while (!lines_empty()) @(posedge clk_core);
    $display("traffic %0d cycles, %0d bursts", core_cycle - start, ports.size() * bursts);

    // codewords at the end that never left
    start = core_cycle;
    while (expected_left() > 0 && core_cycle - start < FOLLOW_WAIT) @(posedge clk_core);
    foreach (receiver[p]) begin
      foreach (receiver[p].expected[i])
        if (receiver[p].expected[i].first) begin
          lost_codewords[p / 8]++;
          uncount_lost(p, receiver[p].expected[i]);
          if (!quiet(OTHER)) fail($sformatf("port %0d codeword %0d lost, nothing behind it", p, receiver[p].expected[i].codeword));
        end
      receiver[p].expected.delete();
    end
    drain(20000);
    skips_allowed = 0;
    skips_fail = 0;
    loss_checks_on = 0;

    check_overflow();

    // counters
    // counter_rate compares the counters exactly, so without strict a counter may only read below
    // the model's count.
    shortfall = 0;
    if (strict) check_all_counters(0);
    else begin
      shortfall = -follow_shortfall;
      foreach (receiver[p])
        for (int counter = 0; counter < 4; counter++) begin
          read_counter(p, counter, 0, value);
          if (value > model_counter(p, counter))
            fail($sformatf("port %0d counter %0d reads %0d, above the model's %0d", p, counter, value, model_counter(p, counter)));
          else shortfall += model_counter(p, counter) - value;
        end
      follow_shortfall += shortfall;
    end

    foreach (ports[i])
      if (receiver[ports[i]].codewords - codeword_mark[ports[i]] != bursts || receiver[ports[i]].cut_codewords != 0)
        fail($sformatf("port %0d: the model ended %0d codewords and cut %0d for %0d bursts", ports[i],
                       receiver[ports[i]].codewords - codeword_mark[ports[i]], receiver[ports[i]].cut_codewords, bursts));
    lost = 0;
    skipped = 0;
    for (int s = 0; s < SLICES; s++) begin
      $display("slice %0d: %0d codewords lost, %0d past the engine", s, lost_codewords[s], skipped_codewords[s] - skip_mark[s]);
      lost += lost_codewords[s];
      skipped += skipped_codewords[s] - skip_mark[s];
    end
    $display("%0d codewords lost and %0d past the engine of %0d, %0d errored, counters below the model's counts by %0d in all",
             lost, skipped, ports.size() * bursts, errored.sum(), shortfall);
    end_part($sformatf("%s, one in %0d", name, period));
  endtask

  function automatic void all_ports(output int ports[$]);
    ports.delete();
    foreach (line[p]) ports.push_back(p);
  endfunction

  task automatic test_follow_slots();
    int ports[$];
    all_ports(ports);
    follow_pattern("follow_slots", 5, FOLLOW_BURSTS, ports, 0);
    follow_pattern("follow_slots", 6, FOLLOW_BURSTS, ports, 0);
  endtask

  // FOLLOW CORRECTED: the traffic of follow_slots, in which no codeword may go past the engine
  // The waiting count is not seen at the pins, and in this traffic it stays below the backlog
  // limit, so every codeword sent past the engine fails, as does every lost one.
  task automatic test_follow_corrected();
    int ports[$];
    all_ports(ports);
    follow_pattern("follow_corrected", 5, FOLLOW_BURSTS, ports, 1);
    follow_pattern("follow_corrected", 6, FOLLOW_BURSTS, ports, 1);
  endtask

  // ERRORED LEADER: one port of every slice, one-block bursts back to back, one in five errored
  // One grant of 83 bursts (about 600 words) on a local port drawn for each slice, the other ports
  // idle. An errored codeword near a slot's start has three clean codewords of its port close
  // behind it long before its verdict, while the engine is idle and the buffer nearly empty. Every
  // errored codeword must leave corrected, none past the engine, and none may be lost.
  localparam int LEADER_BURSTS = 83;

  task automatic test_errored_leader();
    int ports[$];
    for (int s = 0; s < SLICES; s++) ports.push_back(8 * s + random.range(0, 7));
    $display("ports %0d, %0d, %0d and %0d", ports[0], ports[1], ports[2], ports[3]);
    follow_pattern("errored_leader", 5, LEADER_BURSTS, ports, 1);
  endtask

  // TIME LOADS
  // Runs in which stamps are judged from the end of each load's crossing on.

  // One burst of one clean shortened codeword, right behind what the line holds.
  function automatic void add_short_burst(int p, int blocks);
    line[p].add_delimiter(0);
    line[p].add_codeword(random_codeword(random, blocks));
    line[p].add_end(0);
  endfunction

  // A grant of exactly the given words from the next word, with bursts of 1 to 3 blocks back to
  // back from a random bit of its first word, each burst whole inside the grant.
  function automatic int grant_with_bursts(int p, int words);
    longint end_bit;
    int blocks;
    int bursts;
    line[p].set_grant(1);
    end_bit = (line[p].words_made + words) * 64;
    line[p].lead_to_offset(random.range(0, 63), 0);
    bursts = 0;
    forever begin
      blocks = random.range(1, 3);
      if (line[p].words_made * 64 + line[p].bit_offset() + (blocks + 6) * 66 > end_bit) break;
      add_short_burst(p, blocks);
      bursts++;
    end
    line[p].finish_word();
    while (line[p].words_made * 64 < end_bit) line[p].add_random_bits(64);
    return bursts;
  endfunction

  // Stamps checked after each load of a run. Every load must have met delimiters at the pins within
  // a slot's time after its crossing, one for each port. A stamp counts for the latest load before its
  // word, so where the next load comes within a slot's time the load needs that share of the ports.
  function automatic void report_loads(int first);
    longint span;
    int needed;
    for (int i = first; i < load_cycles.size(); i++) begin
      span = LINE_CYCLES;
      if (i + 1 < load_cycles.size() && load_cycles[i + 1] - load_cycles[i] < span) span = load_cycles[i + 1] - load_cycles[i];
      needed = int'(PORTS * span / LINE_CYCLES);
      if (span < LINE_CYCLES)
        $display("load %0d in force from cycle %0d: %0d stamps of delimiters before the next load %0d cycles later, %0d off",
                 i - first + 1, load_cycles[i], load_stamps[i], span, load_stamps_off[i]);
      else
        $display("load %0d in force from cycle %0d: %0d stamps of delimiters within a slot's time after its crossing, %0d off",
                 i - first + 1, load_cycles[i], load_stamps[i], load_stamps_off[i]);
      if (load_stamps[i] < needed)
        fail($sformatf("load %0d: only %0d stamps within a slot's time after its crossing, %0d needed", i - first + 1,
                       load_stamps[i], needed));
    end
    $display("delimiters at the pins in a crossing: %0d stamped with the time before the load, %0d with the new one",
             crossing_old, crossing_new);
  endfunction

  // LOAD IN SLOT: four time loads while every port sends bursts back to back
  // Every grant opens with the port's first captured word and holds one-codeword bursts of 1 to 3
  // clean data blocks back to back, about 5,000 cycles. Port p's grant opens p words after port 0's,
  // so the ports' slots start at 32 different word times, and a load at any time falls inside the
  // slots of most ports. The counter is loaded about every 1,000 cycles at a random point, the
  // second time near the wrap. A delimiter at the pins after a load's crossing must be stamped in
  // the new time, whichever slot holds it.
  localparam int LOAD_SLOT_WORDS = 600;
  localparam int LOAD_SLOT_LOADS = 4;
  localparam int LOAD_SLOT_SPACING = 1000;

  task automatic test_load_in_slot();
    int first_load;
    int bursts;
    longint start;
    longint load_at;
    bit [31:0] value;
    repeat (400) core_edge();
    crossing_stamps = 1;
    loss_checks_on = 1;
    first_load = load_cycles.size();
    bursts = 0;
    foreach (line[p]) begin
      line[p].add_idle_words(p);
      bursts += grant_with_bursts(p, LOAD_SLOT_WORDS);
      close_grant(p, 4);
    end
    all_pacing(1);
    start = core_cycle;
    for (int n = 0; n < LOAD_SLOT_LOADS; n++) begin
      load_at = start + (n + 1) * LOAD_SLOT_SPACING + random.range(0, LINE_CYCLES);
      while (core_cycle < load_at) @(posedge clk_core);
      value = n == 1 ? 32'hFFFF_FFF0 + 32'(random.range(0, 15)) : 32'(random.next());
      load_time(value);
      $display("tref_time %h in force from cycle %0d", value, load_cycles[load_cycles.size() - 1]);
    end
    drain(20000);
    loss_checks_on = 0;
    crossing_stamps = 0;
    $display("%0d bursts", bursts);
    report_loads(first_load);
    foreach (receiver[p])
      if (receiver[p].cut_codewords != 0) fail($sformatf("port %0d: the model cut %0d codewords", p, receiver[p].cut_codewords));
    check_overflow();
    check_all_counters(0);
  endtask

  // LOAD IN TAIL: a time load in a slot that starts in a tail, and a new grant opened in that slot
  // All ports run in step from empty slots, four rounds. A grant G1 with bursts fills one slot and
  // part of the next, and its tail fills that slot, so that the third slot starts with a tail word:
  // word 20 of the tail on even local ports, whose grant reopens in the tail 10 word times later, and
  // word 27 on odd ones, whose tail runs out with its 33rd word while the PHY goes on at line rate,
  // and whose grant opens 4 word times later, also at position 10. The counter is loaded once 0 to 2
  // words of the third slot have been at the pins. The load is in force at most 26 cycles later
  // and its crossing ends 26 cycles after that, while the new grant's burst delimiter, in its first
  // or second word, comes at least 67 cycles after the run asks for the load. Its stamp must be in the new time.
  localparam int TAIL_LOAD_ROUNDS = 4;
  localparam int TAIL_LOAD_POSITION = 10;         // the new grant's first word in the third slot
  localparam int TAIL_LOAD_REOPEN_FROM = 20;      // tail word at the third slot's start, reopen in the tail
  localparam int TAIL_LOAD_FULL_FROM = 27;        // the same where the tail runs out

  function automatic int tail_load_round(int p);
    int from;
    int bursts;
    from = p % 2 == 0 ? TAIL_LOAD_REOPEN_FROM : TAIL_LOAD_FULL_FROM;
    bursts = grant_with_bursts(p, 2 * LINE_WORDS - from);
    line[p].set_grant(0);
    line[p].add_idle_words(from + TAIL_LOAD_POSITION);
    line[p].set_grant(1);
    line[p].lead_to_offset(random.range(0, 63), random.range(0, 1));
    add_short_burst(p, random.range(1, 3));
    add_short_burst(p, random.range(1, 3));
    line[p].add_idle_words(1);
    close_grant(p, 4);
    return bursts + 2;
  endfunction

  task automatic test_load_in_tail();
    int ports[$];
    int first_load;
    int reopens_before;
    int bursts[PORTS];
    int bursts_before[PORTS];
    longint base;
    int lead;
    bit [31:0] value;
    all_ports(ports);
    repeat (400) core_edge();
    crossing_stamps = 1;
    loss_checks_on = 1;
    first_load = load_cycles.size();
    foreach (pace[p]) pace[p] = pace[0];
    all_pacing(1);
    for (int round = 0; round < TAIL_LOAD_ROUNDS; round++) begin
      begin_part($sformatf("round %0d", round + 1));
      mark_cuts();
      reopens_before = reopen_in_tail;
      foreach (receiver[p]) bursts_before[p] = receiver[p].bursts;
      base = captured[0];
      foreach (line[p]) bursts[p] = tail_load_round(p);
      lead = random.range(0, 2);
      while (captured[0] < base + 2 * LINE_WORDS + lead + 1) @(posedge clk_core);
      value = round == 0 ? 32'hFFFF_FFFB : 32'(random.next());
      load_time(value);
      $display("round %0d: tref_time %h in force from cycle %0d, word %0d of the third slot at the pins", round + 1, value,
               load_cycles[load_cycles.size() - 1], lead);
      drain(20000);
      if (reopen_in_tail - reopens_before != PORTS / 2)
        fail($sformatf("%0d grants reopened in a tail, the run is built for %0d", reopen_in_tail - reopens_before, PORTS / 2));
      expect_cuts(ports, 0);
      foreach (receiver[p])
        if (receiver[p].bursts - bursts_before[p] != bursts[p])
          fail($sformatf("port %0d: the model found %0d bursts, %0d sent", p, receiver[p].bursts - bursts_before[p], bursts[p]));
      end_part($sformatf("round %0d", round + 1));
    end
    loss_checks_on = 0;
    crossing_stamps = 0;
    report_loads(first_load);
    if (crossing_old + crossing_new > 0)
      fail($sformatf("%0d delimiters at the pins in a crossing, the run is built for none", crossing_old + crossing_new));
    check_overflow();
    check_all_counters(0);
  endtask

  // LOAD PAIRS: two time loads in the life of one slot, four pairs while every port sends bursts
  // The traffic of load_in_slot, one grant on every port from its first captured word with
  // one-codeword bursts of 1 to 3 clean data blocks back to back, port p's grant p words after
  // port 0's, for about 7,000 cycles. The counter is loaded in four pairs about 1,500 cycles apart,
  // the second load of a pair 7 to 28 clk_ref cycles (60 to 242 core cycles) after the first, so
  // that both loads fall in the life of many ports' slots, from the capture of the first word to
  // the read of the last. Every stamp is judged as in load_in_slot: a delimiter at the pins before
  // the first load must carry the old time, one between the crossings the first load's time and
  // one after the second crossing the second's, whichever slot holds it. The run prints, for each
  // pair, the stamps judged in slots that lived across both loads, and fails when there are none.
  localparam int LOAD_PAIR_WORDS = 840;
  localparam int LOAD_PAIRS = 4;
  localparam int LOAD_PAIR_SPACING = 1500;
  localparam int LOAD_PAIR_GAP_MIN = 60;          // core cycles from a pair's first load to its second
  localparam int LOAD_PAIR_GAP_MAX = 250;

  task automatic test_load_pairs();
    int first_load;
    int bursts;
    int gap_edges;
    int across;
    int total;
    longint start;
    longint load_at;
    bit [31:0] value;
    bit [31:0] second_value;
    repeat (400) core_edge();
    crossing_stamps = 1;
    pair_slots_on = 1;
    loss_checks_on = 1;
    first_load = load_cycles.size();
    bursts = 0;
    foreach (line[p]) begin
      line[p].add_idle_words(p);
      bursts += grant_with_bursts(p, LOAD_PAIR_WORDS);
      close_grant(p, 4);
    end
    all_pacing(1);
    start = core_cycle;
    for (int n = 0; n < LOAD_PAIRS; n++) begin
      load_at = start + (n + 1) * LOAD_PAIR_SPACING + random.range(0, LINE_CYCLES);
      while (core_cycle < load_at) @(posedge clk_core);
      pair_loads.push_back(load_cycles.size());
      pair_before.push_back(0);
      pair_between.push_back(0);
      pair_after.push_back(0);
      pair_off.push_back(0);
      value = 32'(random.next());
      second_value = 32'(random.next());
      gap_edges = random.range(int'($ceil(LOAD_PAIR_GAP_MIN * core_period / REF_PERIOD)),
                               int'($floor(LOAD_PAIR_GAP_MAX * core_period / REF_PERIOD)));
      load_time(value);
      // load_time returns at the clk_ref edge after the one at which it sets tref_load, and the next
      // one sets it at the edge after its call, so the two are gap_edges edges apart.
      repeat (gap_edges - 2) @(posedge clk_ref);
      load_time(second_value);
      $display("pair %0d: tref_time %h in force from cycle %0d, %h from cycle %0d, %0d clk_ref cycles later", n + 1,
               value, load_cycles[load_cycles.size() - 2], second_value, load_cycles[load_cycles.size() - 1], gap_edges);
    end
    drain(20000);
    loss_checks_on = 0;
    crossing_stamps = 0;
    pair_slots_on = 0;
    $display("%0d bursts", bursts);
    report_loads(first_load);
    total = 0;
    foreach (pair_loads[j]) begin
      across = pair_before[j] + pair_between[j] + pair_after[j];
      total += across;
      $display("pair %0d, loads %0d and %0d %0d cycles apart: %0d stamps in slots that lived across both (delimiter word before the first load %0d, between the loads %0d, after the second %0d), %0d off",
               j + 1, pair_loads[j] - first_load + 1, pair_loads[j] - first_load + 2,
               load_cycles[pair_loads[j] + 1] - load_cycles[pair_loads[j]], across, pair_before[j], pair_between[j],
               pair_after[j], pair_off[j]);
    end
    if (total == 0) fail("no stamp judged in a slot that lived across both loads of a pair");
    foreach (receiver[p])
      if (receiver[p].cut_codewords != 0) fail($sformatf("port %0d: the model cut %0d codewords", p, receiver[p].cut_codewords));
    check_overflow();
    check_all_counters(0);
  endtask

  // COUNTER RATE: the traffic of short_overload, with every counter read against the model
  // Each slice ends a codeword about every 7.5 cycles, so the four slices bring an event about
  // every 1.9 cycles, each with one to three counter operations. Every event must be counted, so
  // once the blocks have left and the events have drained every counter must read the model's
  // count, with the codewords sent past the engine moved to counter 2.
  localparam int COUNTER_BURSTS = 60;

  task automatic test_counter_rate();
    longint value;
    longint expected;
    longint below[4];
    int wrong[4];
    burst_overload(COUNTER_BURSTS, 0);
    foreach (below[counter]) begin
      below[counter] = 0;
      wrong[counter] = 0;
    end
    foreach (receiver[p])
      for (int counter = 0; counter < 4; counter++) begin
        read_counter(p, counter, 0, value);
        expected = model_counter(p, counter);
        if (value != expected) begin
          wrong[counter]++;
          below[counter] += expected - value;
          fail($sformatf("port %0d counter %0d reads %0d, the codewords that left give %0d", p, counter, value, expected));
        end
      end
    for (int counter = 0; counter < 4; counter++)
      $display("counter %0d: %0d ports wrong, %0d below the model's counts in all", counter, wrong[counter], below[counter]);
  endtask

  // RING MASK RESET: two mask writes, which leave the mask's toggle where a ring reset puts it,
  // then a ring reset of 8 to 11 cycles. Every port must be enabled again and decode its burst.
  task automatic write_port_mask(bit [31:0] mask);
    ring_write(16'h1000, mask);
    foreach (port_enabled[p]) port_enabled[p] = mask[p];
  endtask

  task automatic test_ring_mask_reset();
    int earlier_failures;
    all_pacing(1);
    for (int length = RING_RESET_CYCLES; length < RING_RESET_CYCLES + 4; length++) begin
      earlier_failures = failures;
      write_port_mask(32'h0000_FFFF);
      write_port_mask(32'h00FF_FFFF);
      ring_reset(length);
      foreach (port_enabled[p]) port_enabled[p] = 1;
      expect_register(16'h1000, all_ports_mask());
      repeat (100) core_edge();
      foreach (line[p]) begin
        line[p].set_grant(1);
        add_burst(p, random.range(0, 63), random.range(0, 1), 2, random.range(1, DATA_BLOCKS), SPARSE, 0, 0);
        line[p].add_idle_words(1);
        close_grant(p, 4);
      end
      drain(6000);
      check_overflow();
      $display("ring reset of %0d cycles after two mask writes: %0d mismatches", length, failures - earlier_failures);
    end
    check_all_counters(0);
  endtask

  // RING FLAGS RESET: overflow flags set by overdriven ports, then a ring reset of 8 to 11 cycles
  // once the traffic has ended. The flags must read 0 right after the reset and stay 0. Each round
  // overdrives a few ports of every slice in every cycle for 80 cycles, so that their write
  // queues overrun, and clears what is left after the check. Each reset length is used in two
  // rounds in a row, which leave the core's flag toggle in both states.
  task automatic test_ring_flags_reset();
    bit [31:0] driven[4];
    bit [31:0] value;
    int earlier_failures;
    int length;
    driven = '{32'h080C_0620, 32'h0301_8040, 32'h4020_1003, 32'h1480_2108};
    all_pacing(1);
    for (int round = 0; round < 8; round++) begin
      earlier_failures = failures;
      length = RING_RESET_CYCLES + round / 2;
      foreach (line[p]) begin
        if (!driven[round % 4][p]) continue;
        line[p].set_grant(1);
        line[p].add_idle_words(100);
      end
      for (int n = 0; n < 80; n++) begin
        core_edge();
        foreach (pace[p]) if (driven[round % 4][p]) pace[p] = LINE_CYCLES;
      end
      foreach (line[p]) begin
        if (!driven[round % 4][p]) continue;
        pace[p] = 0;
        line[p].set_grant(0);
        line[p].add_idle_words(TAIL_WORDS + 2);
      end
      drain(20000);

      // the flags must show overflow, and on overdriven ports only
      ring_read(16'h1001, value);
      if (value == 0 || (value & ~driven[round % 4]) != 0)
        fail($sformatf("overflow flags read %h after overdriving ports %h", value, driven[round % 4]));
      ring_reset(length);
      ring_read(16'h1001, value);
      if (value != 0) fail($sformatf("overflow flags read %h after a ring reset of %0d cycles", value, length));
      repeat (400) core_edge();
      ring_read(16'h1001, value);
      if (value != 0) fail($sformatf("overflow flags read %h 400 cycles after a ring reset", value));
      ring_write(16'h1001, 32'hFFFF_FFFF);
      check_overflow();
      $display("round %0d, ports %h overdriven, ring reset of %0d cycles: %0d mismatches", round, driven[round % 4],
               length, failures - earlier_failures);
    end
  endtask

  // RANDOM START: resets at their minimum length from whatever state the design woke in
  task automatic test_random_start();
    int offset;
    int lead_words;
    int last_blocks;
    open_all_grants();
    foreach (line[p]) begin
      offset = random.range(0, 63);
      lead_words = random.range(0, 3);
      last_blocks = random.range(1, DATA_BLOCKS);
      add_burst(p, offset, lead_words, 3, last_blocks, SPARSE, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    all_pacing(1);
    drain(20000);
    check_overflow();
    check_all_counters(1);
  endtask

  task automatic run_test();
    case (test_name)
      "sustained": test_sustained();
      // Sign-off runs carry the directed runs on after their own stimulus, since the
      // sign-off takes at most twelve runs.
      "idle": begin
        test_idle();
        test_silent_end();
        test_queued_end();
        test_start_order_hold();
      end
      "delimiters": begin
        test_delimiters();
        test_one_word_slot();
      end
      "shortened_eob": begin
        test_shortened_eob();
        test_rebuild_load();
      end
      "extremes": begin
        test_extremes();
        test_tail_cycle_299();
        test_timeout_write();
        test_timeout_end();
      end
      "miscorrect": begin
        test_miscorrect();
        test_cut_order();
        test_cut_order_wide();
      end
      "grants": begin
        test_grants();
        test_reopen_late_tail();
      end
      "ring_counters": begin
        test_ring_counters();
        test_cut_stamp();
      end
      "mpcp": begin
        test_mpcp();
        test_grant_reopen();
      end
      "resets": begin
        test_resets();
        test_ring_mask_reset();
        test_ring_flags_reset();
      end
      "reset_crossing": begin
        test_reset_crossing();
        test_tail_delimiter();
      end
      "random_start": test_random_start();
      "short_grants": test_short_grants();
      "in_step_gap": test_in_step_gap();
      "latency_order": test_latency_order();
      "grant_reopen": test_grant_reopen();
      "tail_delimiter": test_tail_delimiter();
      "one_word_slot": test_one_word_slot();
      "cut_stamp": test_cut_stamp();
      "tail_cycle_299": test_tail_cycle_299();
      "timeout_end": test_timeout_end();
      "timeout_write": test_timeout_write();
      "backlog": test_backlog();
      "cut_order": test_cut_order();
      "cut_order_wide": test_cut_order_wide();
      "other_port_hold": test_other_port_hold();
      "rebuild_load": test_rebuild_load();
      "reopen_late_tail": test_reopen_late_tail();
      "reopen_twice": test_reopen_twice();
      "reused_slot": test_reused_slot();
      "second_open": test_second_open();
      "load_in_slot": test_load_in_slot();
      "load_in_tail": test_load_in_tail();
      "load_pairs": test_load_pairs();
      "start_order_hold": test_start_order_hold();
      "short_overload": test_short_overload();
      "mixed_overload": test_mixed_overload();
      "follow_slots": test_follow_slots();
      "follow_corrected": test_follow_corrected();
      "errored_leader": test_errored_leader();
      "counter_rate": test_counter_rate();
      "ring_mask_reset": test_ring_mask_reset();
      "ring_flags_reset": test_ring_flags_reset();
      "silent_end": test_silent_end();
      "queued_end": test_queued_end();
      // the run of shortened_eob, whose name has the same length, with every slice paced like
      // slice 0, which fills the buffer slots of every slice in the opening bursts
      "opening_alike": begin
        foreach (pace[p]) pace[p] = ((p % 8) * 37) % LINE_CYCLES;
        test_shortened_eob();
      end
      default: fail($sformatf("no test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    failures = 0;
    foreach (failures_of[kind]) failures_of[kind] = 0;
    core_cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    foreach (line[p]) begin
      line[p] = new(random);
      receiver[p] = new(p);
      pace[p] = (p * 37) % LINE_CYCLES;
      pace_on[p] = 0;
      grant_level[p] = 0;
      tail_active[p] = 0;
      tail_count[p] = 0;
      tail_start[p] = 0;
      port_enabled[p] = 1;
      hush[p] = 0;
      grant_lead[p] = 0;
      grant_fall[p] = 0;
      grant_pulse[p] = 0;
      pulse_after[p] = 0;
      pulse_at_word[p] = 0;
      captured[p] = 0;
      codeword_damaged[p] = 0;
      codeword_skipped[p] = 0;
      previous_codeword[p] = -2;
      previous_chain[p] = 0;
      previous_last_cycle[p] = 0;
      ahead_codeword[p] = -2;
      ahead_last[p] = 0;
      ahead_firsts[p] = 0;
      ahead_wait[p] = 0;
      first_codeword[p] = -2;
      first_cycle[p] = 0;
      first_count[p] = 0;
      first_end_word[p] = 0;
      port_block[p] = 0;
      counter_offset_known[p] = 1;
      refill_target[p] = 0;
      refill_done[p] = 1;
      for (int counter = 0; counter < 4; counter++) counter_offset[p][counter] = 0;
    end
    reopen_in_tail = 0;
    refill_on = 0;
    refill_profile = MIXED;
    skips_allowed = 0;
    skips_fail = 0;
    pair_checks_on = 0;
    pairs_checked = 0;
    pair_latency_max = 0;
    foreach (skipped_codewords[s]) skipped_codewords[s] = 0;
    follow_checks_on = 0;
    follow_checked = 0;
    follow_missed = 0;
    follow_excess_max = -1000;
    foreach (stream_firsts[s]) begin
      stream_firsts[s] = 0;
      stream_last_block[s] = -100;
    end
    core_accepting = 0;
    quiet_until = 0;
    blackout_from = 64'h7FFF_FFFF_FFFF_FFFF;
    blackout_to = 0;
    flush_at = -1;
    time_known = 0;
    time_base = 0;
    time_loaded_at = 0;
    time_settled_at = 0;
    prior_time_known = 0;
    prior_time_base = 0;
    prior_loaded_at = 0;
    crossing_stamps = 0;
    pair_slots_on = 0;
    core_edge_at = 0;
    mixed_codewords = 0;
    delivered_codewords = 0;
    latency_max = 0;
    latency_min = 64'h7FFF_FFFF_FFFF_FFFF;
    bypass_latency_max = 0;
    stamp_error_max = -100;
    stamp_error_min = 100;
    stamps_checked = 0;
    crossing_old = 0;
    crossing_new = 0;
    ring_accesses = 0;
    ring_busy = 0;
    ring_blackout = 0;
    ring_checks_on = 0;
    mac_checks_on = 0;
    next_valid = '0;
    next_grant = '0;
    next_data = '0;
    phy_valid = '0;
    phy_grant = '0;
    phy_data = '0;
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_ack = 0;
    ring_in_addr = '0;
    ring_in_data = '0;
    tref_load = 0;
    tref_time = '0;
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_ring_n = 0;
    rst_ref_n = 0;

    if (test_name == "random_start") begin
      // the design runs from the state it woke in, then all resets at their minimum length
      rst_core_n = 1;
      rst_ring_n = 1;
      rst_ref_n = 1;
      repeat (4) @(posedge clk_ring);
      all_resets();
      repeat (2) @(posedge clk_ring);
    end else begin
      // power-up: all three resets, each longer than its minimum
      #100.0;
      rst_core_n = 1;
      rst_ring_n = 1;
      rst_ref_n = 1;
      repeat (RELEASE_CYCLES + 2) @(posedge clk_ring);
    end
    core_accepting = 1;
    mac_checks_on = 1;
    ring_checks_on = 1;
    foreach (counter_offset_known[p]) counter_offset_known[p] = 1;
    load_time(32'h0001_0000);
    run_test();
    finish_run();
  end

  // WATCHDOG
  initial begin
    string name;
    longint limit_ns;
    if (!$value$plusargs("test=%s", name)) name = "sustained";
    limit_ns = name == "sustained" || name == "backlog" ? 200000 : 150000;
    #(limit_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", limit_ns));
    $display("BENCH FAIL watchdog in test %s", name);
    $finish;
  end

  task automatic finish_run();
    int zero_root_rejects;
    $display("stamps checked %0d, off the counter by %0d to %0d quanta", stamps_checked, stamp_error_min, stamp_error_max);
    $display("codewords delivered %0d, latency PHY to MAC %0d to %0d cycles (%0d without an engine), ring accesses %0d",
             delivered_codewords, latency_min, latency_max, bypass_latency_max, ring_accesses);
    if (reopen_in_tail > 0) $display("note: %0d grants reopened within a tail", reopen_in_tail);
    zero_root_rejects = 0;
    foreach (receiver[p]) zero_root_rejects += receiver[p].zero_root_rejects;
    $display("shortened codewords uncorrectable for a root at a zero position: %0d", zero_root_rejects);
    if (failures > 0) $display("BENCH FAIL %0d mismatches in test %s (%0d blocks, %0d stamps, %0d others)", failures,
                               test_name, failures_of[BLOCK], failures_of[STAMP], failures_of[OTHER]);
    else $display("BENCH PASS");
    $finish;
  endtask

endmodule
