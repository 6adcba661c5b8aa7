  // LATE CODEWORDS

  // Random idle bits, a burst delimiter and the given codewords, placed so that the last bit of
  // the last codeword is bit last_bit of the first word to come at slot position `position`.
  // The grant closes with that word when late is set, and with the word after it otherwise.
  // Slot positions are exact on a port's first burst after power-up only.
  function automatic void burst_at_boundary(int p, int closes, fec_codeword codewords[$], int position, int last_bit,
                                            bit late);
    int length;
    int words;
    longint last_word;
    line[p].finish_word();
    length = 66;
    foreach (codewords[i]) length += 66 * codewords[i].block.size();
    words = (position - slot_position(p, closes) + LINE_WORDS) % LINE_WORDS;
    while (64 * words + last_bit + 1 < length + 64) words += LINE_WORDS;
    last_word = line[p].words_made + words;
    line[p].grant_edge_word.push_back(late ? last_word : last_word + 1);
    line[p].grant_edge_value.push_back(0);
    line[p].add_random_bits(64 * words + last_bit + 1 - length);
    line[p].add_delimiter(0);
    foreach (codewords[i]) line[p].add_codeword(codewords[i]);
    line[p].add_end(0);
  endfunction

  localparam int CLEAN_VERDICT = 0;
  localparam int CORRECTED_VERDICT = 1;
  localparam int UNCORRECTABLE_VERDICT = 2;
  localparam int SHORTENED_VERDICT = 3;

  function automatic fec_codeword verdict_codeword(int verdict, int p);
    fec_codeword codeword;
    codeword = random_codeword(random, verdict == SHORTENED_VERDICT ? 1 + p % 26 : DATA_BLOCKS);
    case (verdict)
      CORRECTED_VERDICT, SHORTENED_VERDICT: codeword.inject(random, random.range(1, 6), random.range(1, 3));
      UNCORRECTABLE_VERDICT: codeword.inject(random, 17, 0);
      default: ;
    endcase
    return codeword;
  endfunction

  task automatic test_late_codewords();
    int closes[PORTS];
    int late_planned[PORTS];
    fec_codeword codewords[$];
    fec_codeword codeword;
    bit late;
    int verdict;
    int close_block;
    foreach (closes[p]) closes[p] = 0;
    foreach (late_planned[p]) late_planned[p] = 0;
    open_all_grants();

    // at a slot boundary on every port
    // The last codeword's last bit is the first or the last bit of the slot's first word, which is
    // the first tail word (late), or of the word before it, which is the last one in the grant.
    foreach (line[p]) begin
      late = p % 2 == 0;
      codewords.delete();
      codeword = random_codeword(random, DATA_BLOCKS);
      apply_profile(codeword, SPARSE, p);
      codewords.push_back(codeword);
      codewords.push_back(verdict_codeword((p / 4) % 4, p));
      burst_at_boundary(p, closes[p], codewords, late ? 0 : LINE_WORDS - 1, p % 4 < 2 ? 0 : 63, late);
      close_grant(p, 2);
      closes[p]++;
      late_planned[p] += late;
    end
    all_pacing(1);
    drain(20000);
    foreach (receiver[p])
      if (receiver[p].late != late_planned[p])
        fail($sformatf("port %0d: model has %0d late codewords at the slot boundary, %0d planned", p,
                       receiver[p].late, late_planned[p]));

    // within a slot, cut, and in-time bursts behind each
    foreach (line[p]) begin
      line[p].set_grant(1);
      if (p % 4 == 1) begin
        // the grant closes with two codewords to go, and the second is cut at the tail's end
        add_burst(p, random.range(0, 63), 0, 1, DATA_BLOCKS, SPARSE, 0, -1);
        line[p].grant_after_next_bit(0);
        for (int c = 0; c < 2; c++) begin
          codeword = random_codeword(random, DATA_BLOCKS);
          if (c == 0) apply_profile(codeword, SPARSE, p);
          line[p].add_codeword(codeword);
        end
        line[p].add_end(0);
        late_planned[p] += 2;
      end else begin
        // the grant closes inside the last codeword, before any of its blocks
        add_burst(p, random.range(0, 63), random.range(0, 1), random.range(1, 3), DATA_BLOCKS, SPARSE, 0, -1);
        case (p % 8)
          0: verdict = CLEAN_VERDICT;
          3: verdict = UNCORRECTABLE_VERDICT;
          7: verdict = SHORTENED_VERDICT;
          default: verdict = CORRECTED_VERDICT;
        endcase
        codeword = verdict_codeword(verdict, p + 7);
        close_block = random.range(0, codeword.block.size() - 1);
        foreach (codeword.block[b]) begin
          if (b == close_block) line[p].grant_after_next_bit(0);
          line[p].add_bits(codeword.block[b], 66);
        end
        line[p].add_end(0);
        late_planned[p]++;
      end
      line[p].add_idle_words(1);
      close_grant(p, 1 + p % 3);
      closes[p]++;
      line[p].set_grant(1);
      add_burst(p, random.range(0, 63), 0, 2, random.range(1, DATA_BLOCKS), SPARSE, 0, 0);
      line[p].add_idle_words(1);
      close_grant(p, 4);
      closes[p]++;
    end
    drain(25000);
    foreach (receiver[p])
      if (receiver[p].late != late_planned[p])
        fail($sformatf("port %0d: model has %0d late codewords, %0d planned", p, receiver[p].late, late_planned[p]));
    check_overflow();
    check_all_counters(0);
  endtask
