`timescale 1ns/1ps

module gavial_fec_model_check;
  import gavial_fec_model_pkg::*;

  fec_random random;
  int failures;
  int checks;
  int miscorrected;
  int rejected;
  int zero_rejected;

  task automatic fail(string text);
    failures++;
    if (failures < 20) $display("MODEL CHECK FAIL %s", text);
  endtask

  // Symbols changed between two words.
  function automatic int distance(fec_symbols a, fec_symbols b, int first, int last);
    int count;
    count = 0;
    for (int k = first; k <= last; k++) if (a.value[k] != b.value[k]) count++;
    return count;
  endfunction

  // ROUND TRIP OF ONE CODEWORD
  // Encode, inject e errors and rho erasures, decode as the receiver does, and compare.
  task automatic round_trip(int data_blocks, int errors, int erasures, bit use_hints);
    fec_codeword codeword;
    fec_symbols received;
    fec_symbols repaired;
    rs_decoding decoding;
    int erasure[$];
    int load;
    int rho;
    int changed;

    codeword = random_codeword(random, data_blocks);
    codeword.inject(random, errors, erasures);
    received = new;
    payload_symbols(codeword.block, data_blocks, received);
    for (int j = 0; j < PARITY_SYMBOLS; j++)
      received.value[DATA_SYMBOLS + j] = parity_symbol(codeword.block[data_blocks + j / 8], j % 8);
    if (use_hints)
      for (int b = 0; b < data_blocks; b++)
        if (header_invalid(codeword.block[b])) erasure.push_back(erasure_symbol(b));
    decoding = rs_decode(received, erasure, data_blocks);
    repaired = new;
    repaired.copy_from(received);
    foreach (repaired.value[k]) repaired.value[k] ^= decoding.error_value[k];
    changed = distance(received, codeword.sent, 0, CODE_SYMBOLS - 1);

    // errors that the decoder sees: changed symbols outside the erased ones
    rho = erasure.size();
    load = 0;
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      bit erased;
      erased = 0;
      foreach (erasure[n]) if (erasure[n] == k) erased = 1;
      if (!erased && received.value[k] != codeword.sent.value[k]) load += 2;
    end
    load += rho;
    checks++;

    if (load <= 32) begin
      if (decoding.uncorrectable)
        fail($sformatf("k=%0d e=%0d rho=%0d hints=%0d: rejected within capability", data_blocks, errors, erasures, use_hints));
      else if (distance(repaired, codeword.sent, 0, CODE_SYMBOLS - 1) != 0)
        fail($sformatf("k=%0d e=%0d rho=%0d: wrong correction", data_blocks, errors, erasures));
      else if (decoding.symbols != changed)
        fail($sformatf("k=%0d e=%0d rho=%0d: %0d symbols reported, %0d changed", data_blocks, errors, erasures, decoding.symbols, changed));
    end else begin
      // beyond capability: a corrected word must be a codeword within the decoding radius
      if (decoding.uncorrectable) begin
        rejected++;
        if (decoding.symbols != 0) fail("uncorrectable with symbols");
      end else begin
        miscorrected++;
        if (!rs_is_codeword(repaired)) fail($sformatf("e=%0d rho=%0d: miscorrection is no codeword", errors, erasures));
        for (int k = 0; k < DATA_SYMBOLS; k++)
          if (!searched_symbol(k, data_blocks) && repaired.value[k] != 0)
            fail($sformatf("k=%0d e=%0d rho=%0d: correction at zero position %0d", data_blocks, errors, erasures, k));
        if (2 * (decoding.degree - rho) + rho > 32) fail("miscorrection beyond the radius");
        if (distance(repaired, codeword.sent, 0, CODE_SYMBOLS - 1) == 0) fail("beyond capability but decoded to the sent word");
      end
    end
  endtask

  // DELIBERATE MISCORRECTION
  // The decoder must land on the other codeword exactly when it lies within the decoding radius.
  // In a shortened codeword the other codeword may differ at zero positions, which the line can't
  // carry. The search never finds those roots, so such a word must come out uncorrectable.
  task automatic miscorrection(int s, int erasures, int data_blocks = DATA_BLOCKS, int first = -1);
    fec_codeword codeword;
    fec_symbols received;
    fec_symbols other;
    rs_decoding decoding;
    int erasure[$];
    int load;
    int apart;
    int unsearched;
    codeword = random_codeword(random, data_blocks);
    codeword.inject_miscorrection(random, s, erasures, other, first);
    received = new;
    payload_symbols(codeword.block, data_blocks, received);
    for (int j = 0; j < PARITY_SYMBOLS; j++)
      received.value[DATA_SYMBOLS + j] = parity_symbol(codeword.block[data_blocks + j / 8], j % 8);
    for (int b = 0; b < data_blocks; b++)
      if (header_invalid(codeword.block[b])) erasure.push_back(erasure_symbol(b));
    decoding = rs_decode(received, erasure, data_blocks);
    load = erasure.size();
    apart = 0;
    unsearched = 0;
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      bit erased;
      erased = 0;
      foreach (erasure[n]) if (erasure[n] == k) erased = 1;
      if (received.value[k] != other.value[k]) apart++;
      if (!erased && received.value[k] != other.value[k]) load += 2;
      if (!searched_symbol(k, data_blocks) && received.value[k] != other.value[k]) unsearched++;
    end
    checks++;
    if (load <= 32 && unsearched > 0) begin
      if (!decoding.uncorrectable) fail($sformatf("k=%0d s=%0d: corrected with %0d roots at zero positions", data_blocks, s, unsearched));
      else if (decoding.zero_roots != unsearched || !decoding.zero_root_verdict)
        fail($sformatf("k=%0d s=%0d: %0d zero roots, %0d expected", data_blocks, s, decoding.zero_roots, unsearched));
      else zero_rejected++;
    end else if (load <= 32) begin
      foreach (received.value[k]) received.value[k] ^= decoding.error_value[k];
      if (decoding.uncorrectable) fail($sformatf("miscorrection s=%0d rho=%0d rejected", s, erasure.size()));
      else if (distance(received, other, 0, CODE_SYMBOLS - 1) != 0) fail("miscorrection to a third word");
      else if (decoding.symbols != apart) fail($sformatf("miscorrection: %0d symbols, %0d apart", decoding.symbols, apart));
      else miscorrected++;
    end else if (!decoding.uncorrectable) begin
      foreach (received.value[k]) received.value[k] ^= decoding.error_value[k];
      if (!rs_is_codeword(received)) fail("decoded word is no codeword");
      for (int k = 0; k < DATA_SYMBOLS; k++)
        if (!searched_symbol(k, data_blocks) && received.value[k] != 0) fail($sformatf("k=%0d: correction at zero position %0d", data_blocks, k));
    end
  endtask

  // LOOPBACK OF ONE BURST
  // Line words into the receiver model, expected blocks against the sent data blocks.
  task automatic loopback(int offset, int delimiter_errors, int codewords, int last_blocks, int end_errors,
                          int errors, int erasures, bit expect_found, bit expect_end);
    fec_line line;
    fec_receiver receiver;
    fec_codeword sent[$];
    fec_codeword codeword;
    fec_expected_block block;
    int blocks;
    int index;
    int lead_words;
    longint cycle;

    line = new(random);
    receiver = new(0);
    line.set_grant(1);
    lead_words = random.range(0, 2);
    line.lead_to_offset(offset, lead_words);
    line.add_delimiter(delimiter_errors);
    for (int c = 0; c < codewords; c++) begin
      codeword = random_codeword(random, c == codewords - 1 ? last_blocks : DATA_BLOCKS);
      codeword.inject(random, errors, erasures);
      sent.push_back(codeword);
      line.add_codeword(codeword);
    end
    if (end_errors >= 0) line.add_end(end_errors);
    line.add_idle_words(2);
    line.set_grant(0);
    line.add_idle_words(TAIL_WORDS + 4);

    cycle = 0;
    index = 0;
    while (line.queued() > 0) begin
      bit tail;
      bit [63:0] data;
      bit grant;
      data = line.word.pop_front();
      grant = line.grant.pop_front();
      tail = !grant;
      if (grant || index < TAIL_WORDS) begin
        receiver.push_word(data, tail, cycle, 1, cycle, cycle);
        if (tail) begin
          index++;
          if (index == TAIL_WORDS) receiver.tail_end();
        end
      end
      cycle += 8;
    end

    checks++;
    if (!expect_found) begin
      if (receiver.expected.size() != 0) fail($sformatf("offset %0d errors %0d: delimiter accepted", offset, delimiter_errors));
      return;
    end
    blocks = 0;
    foreach (sent[c]) blocks += sent[c].data_blocks;
    if (!expect_end) begin
      // the burst runs on into idle words and is cut at the tail's end
      if (receiver.cut_codewords != 1) fail($sformatf("end errors %0d: %0d cut codewords", end_errors, receiver.cut_codewords));
      if (receiver.expected.size() < blocks) fail("cut burst lost blocks");
      else if (!receiver.expected[receiver.expected.size() - 1].eop) fail("cut burst without eop");
      else if (receiver.expected[receiver.expected.size() - 1].header != HEADER_ERROR) fail("cut codeword without error header");
      return;
    end
    if (receiver.expected.size() != blocks) begin
      fail($sformatf("offset %0d: %0d blocks expected, %0d sent", offset, receiver.expected.size(), blocks));
      return;
    end
    index = 0;
    foreach (sent[c]) begin
      for (int b = 0; b < sent[c].data_blocks; b++) begin
        block = receiver.expected[index];
        if (block.sop != (index == 0)) fail("sop misplaced");
        if (block.eop != (index == blocks - 1)) fail("eop misplaced");
        if (block.header != sent[c].original[b][1:0] || block.data != sent[c].original[b][65:2])
          fail($sformatf("offset %0d codeword %0d block %0d: %b %h, sent %b %h", offset, c, b, block.header, block.data,
                         sent[c].original[b][1:0], sent[c].original[b][65:2]));
        index++;
      end
    end
    if (receiver.expected[0].stamp_low != 8 * lead_words) fail($sformatf("offset %0d: stamp %0d", offset, receiver.expected[0].stamp_low));
  endtask

  initial begin
    failures = 0;
    checks = 0;
    miscorrected = 0;
    rejected = 0;
    zero_rejected = 0;
    random = new(7);
    setup_tables();

    // all error and erasure mixes within capability, full and shortened codewords
    for (int rho = 0; rho <= DATA_BLOCKS; rho++)
      for (int e = 0; 2 * e + rho <= 32; e++)
        for (int n = 0; n < 3; n++)
          round_trip(n == 0 ? DATA_BLOCKS : random.range(rho > 0 ? rho : 1, DATA_BLOCKS), e, rho, 1);

    // errors only, hints ignored
    for (int e = 0; e <= 16; e++) round_trip(DATA_BLOCKS, e, 0, 0);

    // beyond capability
    for (int n = 0; n < 400; n++) begin
      int rho;
      int e;
      rho = random.range(0, DATA_BLOCKS);
      e = (33 - rho + 1) / 2 + random.range(0, 3);
      round_trip(DATA_BLOCKS, e, rho, 1);
    end
    for (int n = 0; n < 200; n++) round_trip(DATA_BLOCKS, 17, 0, 1);
    for (int n = 0; n < 40; n++) miscorrection(17 + n % 4, 0);
    for (int n = 0; n < 40; n++) miscorrection(15 + n % 3, 4);

    // shortened codewords beyond capability, and miscorrections towards a word that differs at zero positions
    for (int n = 0; n < 200; n++) begin
      int k;
      int e;
      k = random.range(1, DATA_BLOCKS - 1);
      e = 17 + random.range(0, 3);
      round_trip(k, e, 0, 1);
    end
    for (int n = 0; n < 78; n++) miscorrection(17 + n % 4, 0, 1 + n / 3);
    // With s = 20 and at most three of the 33 symbols at zero positions the word lies within the
    // radius of the other codeword, at the start of the zero run or where it meets the parity.
    for (int k = 1; k < DATA_BLOCKS; k++)
      for (int overlap = 1; overlap <= 3; overlap++) begin
        if ((65 * k + 7) / 8 >= 33) miscorrection(20, 0, k, (65 * k + 7) / 8 - 33 + overlap);
        miscorrection(20, 0, k, DATA_SYMBOLS - overlap);
      end
    $display("model check: %0d decodings, beyond capability %0d rejected and %0d miscorrected, %0d rejected for roots at zero positions",
             checks, rejected, miscorrected, zero_rejected);
    if (zero_rejected == 0) fail("no shortened codeword rejected for a root at a zero position");

    // delimiter at every bit offset, with errors at and over the threshold
    for (int offset = 0; offset < 66; offset++) loopback(offset % 64, offset % 7, 2, DATA_BLOCKS, 0, 3, 2, 1, 1);
    loopback(5, 7, 1, DATA_BLOCKS, 0, 0, 0, 0, 1);
    for (int k = 1; k < DATA_BLOCKS; k++) loopback(k, 0, 2, k, random.range(0, 3), 2, 1, 1, 1);
    loopback(9, 0, 2, DATA_BLOCKS, 4, 0, 0, 1, 0);
    loopback(9, 0, 1, DATA_BLOCKS, -1, 0, 0, 1, 0);

    $display("model check: %0d checks, %0d failures", checks, failures);
    if (failures == 0) $display("MODEL CHECK PASS");
    $finish;
  end

endmodule
