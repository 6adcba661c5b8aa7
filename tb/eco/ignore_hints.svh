  // IGNORED ERASURE HINTS

  // A full codeword whose verdict depends on the hints. With `needed` set it has 20 hints on
  // changed symbols and 4 errors, correctable only with the hints (2e + rho = 28, 24 errors
  // without them). Otherwise it has 9 hints on unchanged symbols and 13 errors, correctable only
  // without them (2e + rho = 35).
  function automatic fec_codeword hint_codeword(bit needed);
    fec_codeword codeword;
    bit taken[CODE_SYMBOLS];
    byte unsigned mask;
    int hints;
    int errors;
    int b;
    int k;
    codeword = random_codeword(random, DATA_BLOCKS);
    foreach (taken[i]) taken[i] = 0;
    hints = needed ? 20 : 9;
    errors = needed ? 4 : 13;
    for (int n = 0; n < hints; n++) begin
      do b = random.range(0, DATA_BLOCKS - 1); while (taken[erasure_symbol(b)]);
      taken[erasure_symbol(b)] = 1;
      codeword.break_header(b, needed);
    end
    for (int n = 0; n < errors; n++) begin
      do k = random.range(0, CODE_SYMBOLS - 1); while (taken[k] || !codeword.symbol_on_line(k));
      taken[k] = 1;
      do begin
        mask = byte'(random.range(1, 255));
        if (codeword.header_bit(k) >= 0) mask[codeword.header_bit(k)] = 0;
      end while (mask == 0);
      codeword.flip_symbol(k, mask);
    end
    codeword.injected_errors = errors;
    codeword.injected_erasures = hints;
    return codeword;
  endfunction

  // Up to four errors and four hints: the same verdict, payload and symbol count either way.
  function automatic fec_codeword filler_codeword();
    fec_codeword codeword;
    codeword = random_codeword(random, DATA_BLOCKS);
    codeword.inject(random, random.range(1, 4), random.range(1, 4));
    return codeword;
  endfunction

  bit hint_feeding;
  int hint_ports[$];

  // Keeps the bursts of the hint ports going with filler codewords while hint_feeding is set.
  task automatic feed_hint_ports();
    while (hint_feeding) begin
      @(posedge clk_core);
      foreach (hint_ports[i])
        if (line[hint_ports[i]].queued() < 4) line[hint_ports[i]].add_codeword(filler_codeword());
    end
  endtask

  task automatic start_feeding();
    hint_feeding = 1;
    fork
      feed_hint_ports();
    join_none
  endtask

  task automatic stop_feeding();
    hint_feeding = 0;
    @(posedge clk_core);
  endtask

  // A codeword that needs the hints and one that fails with them on every hint port, queued
  // behind the filler. With `write` set, the given value goes to register 0x004 of slice 1 at
  // once, while both are on their way: they end after the frame has returned and must take the
  // new value. The next change waits until both have left the MAC stream.
  task automatic hint_round(bit write, bit [31:0] value);
    longint last_word[PORTS];
    longint ended[PORTS];
    int serial[PORTS];
    longint returned;
    bit waiting;
    foreach (hint_ports[i]) begin
      int p;
      p = hint_ports[i];
      line[p].add_codeword(hint_codeword(1));
      last_word[p] = line[p].words_made + (line[p].bit_offset() > 0);
      line[p].add_codeword(hint_codeword(0));
      ended[p] = -1;
      serial[p] = -1;
    end
    returned = core_cycle;
    fork
      if (write) begin
        set_slice(1, 4, value);
        returned = core_cycle;
      end
      do begin
        @(posedge clk_core);
        waiting = 0;
        foreach (hint_ports[i]) begin
          int p;
          p = hint_ports[i];
          if (ended[p] < 0 && line[p].words_made - line[p].queued() >= last_word[p]) begin
            ended[p] = core_cycle;
            serial[p] = receiver[p].codewords;
          end
          if (ended[p] < 0 || receiver[p].held.size() > 0 && receiver[p].held[0].codeword <= serial[p] ||
              receiver[p].expected.size() > 0 && receiver[p].expected[0].codeword <= serial[p])
            waiting = 1;
        end
      end while (waiting && core_cycle - returned < 5000);
    join
    foreach (hint_ports[i]) begin
      int p;
      p = hint_ports[i];
      if (ended[p] <= returned) fail($sformatf("port %0d: codeword needing hints ended at cycle %0d, before the write returned at %0d",
                                              p, ended[p], returned));
    end
    if (waiting) fail("codewords with hints did not leave within 5,000 cycles");
  endtask

  task automatic test_ignore_hints();
    hint_ports = '{9, 11, 12, 14, 17, 19, 20, 22};
    foreach (hint_ports[i]) begin
      int p;
      p = hint_ports[i];
      line[p].idle_grant = 1;
      line[p].set_grant(1);
      line[p].lead_to_offset(random.range(0, 63), 0);
      line[p].add_delimiter(0);
      pace_on[p] = 1;
    end
    start_feeding();

    // slice 1 changes the bit in traffic, slice 2 keeps it at 0
    hint_round(0, 0);
    hint_round(1, 32'h0000_0001);
    hint_round(1, 32'hFFFF_FFFE);
    expect_register(slice_register(1, 4), 32'hFFFF_FFFE);
    hint_round(1, 32'h8000_0001);

    // a ring reset alone clears the bit
    ring_reset(RING_RESET_CYCLES);
    expect_register(slice_register(1, 4), 0);
    hint_round(0, 0);
    hint_round(1, 32'h0000_0001);

    // counters with the bursts ended
    stop_feeding();
    foreach (hint_ports[i]) begin
      int p;
      p = hint_ports[i];
      line[p].add_end(0);
      line[p].add_idle_words(1);
    end
    drain(20000);
    check_counters(hint_ports, 1);

    // a core reset alone keeps the bit, and the core takes it up right after the release
    foreach (hint_ports[i]) begin
      int p;
      p = hint_ports[i];
      line[p].lead_to_offset(random.range(0, 63), 0);
      line[p].add_delimiter(0);
    end
    start_feeding();
    hint_round(0, 0);
    stop_feeding();
    core_reset(CORE_RESET_CYCLES);
    foreach (hint_ports[i]) begin
      int p;
      p = hint_ports[i];
      line[p].clear();
      line[p].lead_to_offset(random.range(0, 63), 0);
      line[p].add_delimiter(0);
      pace[p] = LINE_CYCLES;
    end
    start_feeding();
    hint_round(0, 0);
    hint_round(1, 32'h0000_0000);

    stop_feeding();
    foreach (hint_ports[i]) begin
      int p;
      p = hint_ports[i];
      line[p].add_end(0);
      line[p].idle_grant = 0;
      line[p].add_idle_words(1);
      close_grant(p, 4);
    end
    drain(20000);
    check_overflow();
  endtask
