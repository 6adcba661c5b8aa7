`timescale 1ns/1ps

package gavial_fec_model_pkg;

  // CODE AND LINE CONSTANTS
  // RS(255,223) over GF(2^8) with x^8+x^4+x^3+x^2+1, 27 transcoded data blocks and four parity
  // blocks with sync headers 00, 11, 11, 00, after IEEE 802.3 Clause 76 (76.3.2.4, FEC encoding
  // process of the 10GBASE-PR PCS). Symbol order, bit order and the revised erasure rule are the
  // specification's, which differ from the standard in places.
  localparam int CODE_SYMBOLS = 255;
  localparam int DATA_SYMBOLS = 223;
  localparam int PARITY_SYMBOLS = 32;
  localparam int DATA_BLOCKS = 27;
  localparam int PARITY_BLOCKS = 4;
  localparam int TRANSCODED_BITS = 1755;
  localparam int TAIL_WORDS = 33;
  localparam bit [8:0] FIELD_POLYNOMIAL = 9'h11D;

  // Delimiters from the data detector of Clause 76 (76.3.2.5), b[0] in bit 0.
  localparam bit [65:0] BURST_DELIMITER = {64'h6BF8_D812_D858_E4AB, 2'b01};
  localparam bit [65:0] END_DELIMITER = {64'h4BE6_4B7E_9C52_2D06, 2'b01};

  localparam bit [1:0] HEADER_DATA = 2'b10;
  localparam bit [1:0] HEADER_CONTROL = 2'b01;
  localparam bit [1:0] HEADER_ERROR = 2'b00;

  // RANDOM SOURCE
  // The model keeps its own generator so that every simulator draws the same traffic for a seed.
  class fec_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      bit [63:0] value;
      value = next();
      if (high <= low) return low;
      return low + int'(value % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // GALOIS FIELD
  byte unsigned gf_exp[512];
  byte unsigned gf_log[256];
  byte unsigned generator[33];
  bit tables_ready = 0;

  function automatic byte unsigned gf_mul(byte unsigned a, byte unsigned b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  function automatic byte unsigned gf_div(byte unsigned a, byte unsigned b);
    if (a == 0) return 0;
    return gf_exp[int'(gf_log[a]) + 255 - int'(gf_log[b])];
  endfunction

  function automatic byte unsigned gf_alpha(int power);
    int reduced;
    reduced = power % 255;
    if (reduced < 0) reduced += 255;
    return gf_exp[reduced];
  endfunction

  function automatic void setup_tables();
    int value;
    if (tables_ready) return;
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = byte'(value);
      gf_exp[i + 255] = byte'(value);
      gf_log[value] = byte'(i);
      value = value << 1;
      if ((value & 256) != 0) value = value ^ int'(FIELD_POLYNOMIAL);
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = 0;

    // g(x) = prod (x - alpha^i), i = 0..31
    foreach (generator[i]) generator[i] = 0;
    generator[0] = 1;
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      for (int j = i + 1; j > 0; j--) generator[j] = generator[j - 1] ^ gf_mul(generator[j], gf_exp[i]);
      generator[0] = gf_mul(generator[0], gf_exp[i]);
    end
    tables_ready = 1;
  endfunction

  // CODEWORD SYMBOLS
  // value[k] is transmission index k; k = 0 is the coefficient of x^254.
  class fec_symbols;
    byte unsigned value[CODE_SYMBOLS];

    function void copy_from(fec_symbols other);
      foreach (value[k]) value[k] = other.value[k];
    endfunction
  endclass

  function automatic void rs_encode(fec_symbols word);
    byte unsigned remainder[PARITY_SYMBOLS];
    byte unsigned feedback;
    setup_tables();
    foreach (remainder[i]) remainder[i] = 0;
    for (int k = 0; k < DATA_SYMBOLS; k++) begin
      feedback = word.value[k] ^ remainder[PARITY_SYMBOLS - 1];
      for (int i = PARITY_SYMBOLS - 1; i > 0; i--) remainder[i] = remainder[i - 1] ^ gf_mul(feedback, generator[i]);
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int j = 0; j < PARITY_SYMBOLS; j++) word.value[DATA_SYMBOLS + j] = remainder[PARITY_SYMBOLS - 1 - j];
  endfunction

  // DECODER
  class rs_decoding;
    byte unsigned syndrome[PARITY_SYMBOLS];
    bit zero;                       // all syndromes zero, the codeword bypasses the engines
    bit uncorrectable;
    int erasures;                   // rho, as given to the solver
    int register_length;            // L of the key-equation solver
    int degree;                     // degree of the errata locator
    int roots;                      // Chien roots over all 255 positions
    int symbols;                    // nonzero error values
    byte unsigned error_value[CODE_SYMBOLS];
  endclass

  // Errors-and-erasures decoding: Berlekamp-Massey started from the erasure locator, Chien search
  // over every position and Forney's formula. The verdict is the specification's rule: correctable
  // exactly when 2*errors + erasures <= 32 and the root count equals the locator degree.
  function automatic rs_decoding rs_decode(fec_symbols received, int erasure[$]);
    rs_decoding result = new;
    byte unsigned locator[64];
    byte unsigned previous[64];
    byte unsigned updated[64];
    byte unsigned evaluator[PARITY_SYMBOLS];
    byte unsigned discrepancy;
    byte unsigned scale;
    byte unsigned sum;
    byte unsigned point;
    byte unsigned power;
    byte unsigned derivative;
    int length;
    int rho;
    int errors;

    setup_tables();
    foreach (result.error_value[k]) result.error_value[k] = 0;

    // syndromes S_i = r(alpha^i)
    result.zero = 1;
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      sum = 0;
      for (int k = 0; k < CODE_SYMBOLS; k++) sum = gf_mul(sum, gf_exp[i]) ^ received.value[k];
      result.syndrome[i] = sum;
      if (sum != 0) result.zero = 0;
    end
    rho = erasure.size();
    result.erasures = rho;
    if (result.zero) begin
      result.register_length = 0;
      result.degree = 0;
      return result;
    end

    // erasure locator, prod (1 + X_j x) with X_j = alpha^(254-k_j)
    foreach (locator[i]) locator[i] = 0;
    locator[0] = 1;
    foreach (erasure[n]) begin
      point = gf_alpha(254 - erasure[n]);
      for (int j = n + 1; j > 0; j--) locator[j] = locator[j] ^ gf_mul(locator[j - 1], point);
    end
    foreach (previous[i]) previous[i] = locator[i];
    length = rho;

    // key equation
    for (int r = rho + 1; r <= PARITY_SYMBOLS; r++) begin
      discrepancy = 0;
      for (int j = 0; j < r; j++) discrepancy = discrepancy ^ gf_mul(locator[j], result.syndrome[r - 1 - j]);
      if (discrepancy == 0) begin
        for (int i = 63; i > 0; i--) previous[i] = previous[i - 1];
        previous[0] = 0;
      end else begin
        updated[0] = locator[0];
        for (int i = 1; i < 64; i++) updated[i] = locator[i] ^ gf_mul(discrepancy, previous[i - 1]);
        if (2 * length <= r + rho - 1) begin
          scale = gf_div(1, discrepancy);
          foreach (previous[i]) previous[i] = gf_mul(scale, locator[i]);
          length = r - length + rho;
        end else begin
          for (int i = 63; i > 0; i--) previous[i] = previous[i - 1];
          previous[0] = 0;
        end
        foreach (locator[i]) locator[i] = updated[i];
      end
    end
    result.register_length = length;
    result.degree = 0;
    foreach (locator[i]) if (locator[i] != 0) result.degree = i;

    // evaluator S(x) * locator(x) mod x^32
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      sum = 0;
      for (int j = 0; j <= i; j++) sum = sum ^ gf_mul(locator[j], result.syndrome[i - j]);
      evaluator[i] = sum;
    end

    // Chien search and Forney: position k has X = alpha^(254-k), X^-1 = alpha^(k+1)
    result.roots = 0;
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      point = gf_alpha(k + 1);
      sum = 0;
      power = 1;
      derivative = 0;
      for (int j = 0; j <= result.degree; j++) begin
        sum = sum ^ gf_mul(locator[j], power);
        if (j % 2 == 1) derivative = derivative ^ gf_mul(locator[j], gf_div(power, point));
        power = gf_mul(power, point);
      end
      if (sum == 0) begin
        result.roots++;
        sum = 0;
        power = 1;
        for (int j = 0; j < PARITY_SYMBOLS; j++) begin
          sum = sum ^ gf_mul(evaluator[j], power);
          power = gf_mul(power, point);
        end
        if (derivative != 0) result.error_value[k] = gf_div(gf_mul(gf_alpha(254 - k), sum), derivative);
      end
    end

    errors = result.degree - rho;
    result.uncorrectable = (result.roots != result.degree) || (2 * errors + rho > PARITY_SYMBOLS);
    result.symbols = 0;
    if (result.uncorrectable) begin
      foreach (result.error_value[k]) result.error_value[k] = 0;
    end else begin
      foreach (result.error_value[k]) if (result.error_value[k] != 0) result.symbols++;
    end
    return result;
  endfunction

  function automatic bit rs_is_codeword(fec_symbols word);
    byte unsigned sum;
    setup_tables();
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      sum = 0;
      for (int k = 0; k < CODE_SYMBOLS; k++) sum = gf_mul(sum, gf_exp[i]) ^ word.value[k];
      if (sum != 0) return 0;
    end
    return 1;
  endfunction

  // BLOCKS AND PAYLOAD
  function automatic bit [64:0] transcode(bit [65:0] block);
    return block[65:1];
  endfunction

  function automatic bit header_invalid(bit [65:0] block);
    return block[0] == block[1];
  endfunction

  function automatic int erasure_symbol(int data_block);
    return (65 * data_block) / 8;
  endfunction

  // Payload symbols of k data blocks; the missing blocks and the 29 pad bits are zero.
  function automatic void payload_symbols(bit [65:0] block[$], int data_blocks, fec_symbols word);
    bit [1783:0] payload;
    payload = '0;
    for (int b = 0; b < data_blocks; b++) payload[65 * b +: 65] = transcode(block[b]);
    for (int k = 0; k < DATA_SYMBOLS; k++) word.value[k] = payload[8 * k +: 8];
  endfunction

  function automatic bit [65:0] parity_block(fec_symbols word, int q);
    bit [65:0] block;
    block[1:0] = (q == 0 || q == 3) ? 2'b00 : 2'b11;
    for (int s = 0; s < 8; s++) block[2 + 8 * s +: 8] = word.value[DATA_SYMBOLS + 8 * q + s];
    return block;
  endfunction

  function automatic byte unsigned parity_symbol(bit [65:0] block, int s);
    return block[2 + 8 * s +: 8];
  endfunction

  // GENERATED CODEWORD
  // block[] holds the line blocks in order: k data blocks, then four parity blocks.
  class fec_codeword;
    int data_blocks;
    bit [65:0] block[$];
    bit [65:0] original[$];
    fec_symbols sent;
    int injected_errors;            // symbols changed apart from erased ones
    int injected_erasures;          // data blocks given an invalid header

    function new();
      sent = new;
    endfunction

    // Encode k data blocks.
    function void encode(bit [65:0] data[$]);
      data_blocks = data.size();
      block = data;
      original = data;
      payload_symbols(block, data_blocks, sent);
      rs_encode(sent);
      for (int q = 0; q < PARITY_BLOCKS; q++) block.push_back(parity_block(sent, q));
      injected_errors = 0;
      injected_erasures = 0;
    endfunction

    // Line bits that carry bit m of codeword symbol k, or -1 where the bit is not sent.
    function int line_bit(int k, int m, output int block_index);
      int payload_bit;
      if (k >= DATA_SYMBOLS) begin
        block_index = data_blocks + (k - DATA_SYMBOLS) / 8;
        return 2 + 8 * ((k - DATA_SYMBOLS) % 8) + m;
      end
      payload_bit = 8 * k + m;
      block_index = payload_bit / 65;
      if (block_index >= data_blocks) return -1;
      return payload_bit % 65 + 1;
    endfunction

    // Symbols whose eight bits are all on the line.
    function bit symbol_on_line(int k);
      int index;
      return line_bit(k, 7, index) >= 0;
    endfunction

    function void flip_symbol(int k, byte unsigned mask);
      int index;
      int position;
      bit [65:0] value;
      for (int m = 0; m < 8; m++) begin
        if (mask[m]) begin
          position = line_bit(k, m, index);
          if (position >= 0) begin
            value = block[index];
            value[position] = !value[position];
            block[index] = value;
          end
        end
      end
    endfunction

    // Invalid header on data block b. Flipping b[1] changes the transcoded t[0] and so the erased
    // symbol; flipping b[0] leaves the payload as sent.
    function void break_header(int b, bit change_payload);
      bit [65:0] value;
      value = block[b];
      if (change_payload) value[1] = !value[1];
      else value[0] = !value[0];
      block[b] = value;
    endfunction

    // Bit of data symbol k that holds a block's transcoded header t[0], or -1.
    function int header_bit(int k);
      int b;
      if (k >= DATA_SYMBOLS) return -1;
      b = (8 * k + 7) / 65;
      if (65 * b >= 8 * k && 65 * b <= 8 * k + 7) return 65 * b - 8 * k;
      return -1;
    endfunction

    // e symbol errors and rho header erasures at random, distinct positions. Symbol errors leave
    // every t[0] bit alone, so that they never add a header hint and e and rho stay exact.
    function void inject(fec_random random, int errors, int erasures, int header_kind = 2, bit parity_too = 1);
      bit taken[CODE_SYMBOLS];
      bit erased_block[DATA_BLOCKS];
      byte unsigned mask;
      int b;
      int k;
      int guard;
      foreach (taken[i]) taken[i] = 0;
      foreach (erased_block[i]) erased_block[i] = 0;
      if (erasures > data_blocks) erasures = data_blocks;
      for (int n = 0; n < erasures; n++) begin
        do b = random.range(0, data_blocks - 1); while (erased_block[b]);
        erased_block[b] = 1;
        k = erasure_symbol(b);
        taken[k] = 1;
        break_header(b, header_kind == 2 ? random.chance(50) : header_kind == 1);
        if (random.chance(50)) begin
          mask = byte'(random.range(1, 255));
          mask[header_bit(k)] = 0;
          flip_symbol(k, mask);
        end
      end
      for (int n = 0; n < errors; n++) begin
        guard = 0;
        do begin
          k = random.range(0, CODE_SYMBOLS - 1);
          guard++;
        end while ((taken[k] || !symbol_on_line(k) || (!parity_too && k >= DATA_SYMBOLS)) && guard < 10000);
        taken[k] = 1;
        do begin
          mask = byte'(random.range(1, 255));
          if (header_bit(k) >= 0) mask[header_bit(k)] = 0;
        end while (mask == 0);
        flip_symbol(k, mask);
      end
      injected_errors += errors;
      injected_erasures += erasures;
    endfunction

    // Move the word towards the codeword c + g(x) x^j: s of the 33 symbols where they differ take
    // the other codeword's value, and rho data blocks whose erased symbol lies there get a header
    // error that leaves the payload as sent. With 2s + rho >= 34 the decoder lands on c + g(x) x^j.
    function void inject_miscorrection(fec_random random, int s, int erasures, output fec_symbols other);
      int first;
      int k;
      int candidate[$];
      bit taken[CODE_SYMBOLS];
      first = random.range(0, 186);
      other = new;
      other.copy_from(sent);
      for (int i = 0; i <= 32; i++) other.value[first + i] ^= generator[32 - i];
      foreach (taken[i]) taken[i] = 0;
      for (int b = 0; b < data_blocks; b++)
        if (erasure_symbol(b) >= first && erasure_symbol(b) <= first + 32) candidate.push_back(b);
      for (int n = 0; n < erasures && candidate.size() > 0; n++) begin
        int pick;
        int b;
        pick = random.range(0, candidate.size() - 1);
        b = candidate[pick];
        candidate.delete(pick);
        taken[erasure_symbol(b)] = 1;
        break_header(b, 0);
        injected_erasures++;
      end
      for (int n = 0; n < s; n++) begin
        do k = random.range(first, first + 32); while (taken[k]);
        taken[k] = 1;
        flip_symbol(k, generator[32 - (k - first)]);
        injected_errors++;
      end
    endfunction
  endclass

  // Random data block: data or control header, random payload.
  function automatic bit [65:0] random_block(fec_random random);
    bit [65:0] block;
    block[65:2] = random.next();
    block[1:0] = random.chance(80) ? HEADER_DATA : HEADER_CONTROL;
    return block;
  endfunction

  function automatic fec_codeword random_codeword(fec_random random, int data_blocks);
    fec_codeword codeword = new;
    bit [65:0] data[$];
    for (int b = 0; b < data_blocks; b++) data.push_back(random_block(random));
    codeword.encode(data);
    return codeword;
  endfunction

  function automatic bit [65:0] flip_bits(fec_random random, bit [65:0] value, int count);
    bit [65:0] mask;
    int position;
    mask = '0;
    for (int n = 0; n < count; n++) begin
      do position = random.range(0, 65); while (mask[position]);
      mask[position] = 1;
    end
    return value ^ mask;
  endfunction

  // LINE OF ONE PORT
  // Words in time order with the grant bit that goes with each.
  class fec_line;
    bit [63:0] word[$];
    bit grant[$];
    bit [191:0] pending;
    int pending_bits;
    bit grant_now;
    bit idle_grant;
    longint words_made;
    longint granted_words;
    longint grant_edge_word[$];
    bit grant_edge_value[$];
    int codewords_sent;
    int errored_sent;
    fec_random random;

    function new(fec_random source);
      random = source;
      pending = '0;
      pending_bits = 0;
      grant_now = 0;
      idle_grant = 0;
      words_made = 0;
      granted_words = 0;
      codewords_sent = 0;
      errored_sent = 0;
    endfunction

    function void add_bits(bit [65:0] bits, int count);
      bit [191:0] wide;
      wide = '0;
      for (int i = 0; i < count; i++) wide[i] = bits[i];
      pending = pending | (wide << pending_bits);
      pending_bits += count;
      while (pending_bits >= 64) begin
        if (grant_edge_word.size() > 0 && words_made >= grant_edge_word[0]) begin
          grant_now = grant_edge_value.pop_front();
          void'(grant_edge_word.pop_front());
        end
        word.push_back(pending[63:0]);
        grant.push_back(grant_now);
        if (grant_now) granted_words++;
        words_made++;
        pending = pending >> 64;
        pending_bits -= 64;
      end
    endfunction

    function void add_random_bits(int count);
      while (count > 0) begin
        int chunk;
        chunk = count > 64 ? 64 : count;
        add_bits({2'b00, random.next()}, chunk);
        count -= chunk;
      end
    endfunction

    // Fill the open word so that the next bit starts a word.
    function void finish_word();
      if (pending_bits > 0) add_random_bits(64 - pending_bits);
    endfunction

    function int bit_offset();
      return pending_bits;
    endfunction

    function void add_delimiter(int errors);
      add_bits(flip_bits(random, BURST_DELIMITER, errors), 66);
    endfunction

    function void add_end(int errors);
      add_bits(flip_bits(random, END_DELIMITER, errors), 66);
    endfunction

    function void add_codeword(fec_codeword codeword);
      foreach (codeword.block[b]) add_bits(codeword.block[b], 66);
      codewords_sent++;
      if (codeword.injected_errors + codeword.injected_erasures > 0) errored_sent++;
    endfunction

    // Idle words until the delimiter starts at the given bit of a word.
    function void lead_to_offset(int offset, int idle_words);
      finish_word();
      add_random_bits(64 * idle_words + offset);
    endfunction

    function void add_idle_words(int count);
      finish_word();
      add_random_bits(64 * count);
    endfunction

    function void set_grant(bit value);
      finish_word();
      grant_now = value;
    endfunction

    function int queued();
      return word.size();
    endfunction

    // The grant changes from the word after the one that holds the next bit.
    function void grant_after_next_bit(bit value);
      grant_edge_word.push_back(words_made + 1);
      grant_edge_value.push_back(value);
    endfunction

    function void clear();
      word.delete();
      grant.delete();
      pending = '0;
      pending_bits = 0;
      grant_edge_word.delete();
      grant_edge_value.delete();
    endfunction
  endclass

  // EXPECTED OUTPUT
  class fec_expected_block;
    bit [1:0] header;
    bit [63:0] data;
    bit sop;
    bit eop;
    bit stamp_known;
    longint stamp_low;              // MPCP counter at the burst delimiter's word, lowest
    longint stamp_high;             // and highest value the counter may hold then
    bit stamp_prior_known;          // the word met a time load's crossing, so the time before it
    longint stamp_prior_low;        // may still stand
    longint stamp_prior_high;
    longint stamp_cycle;            // capture cycle of the delimiter's word
    int codeword;                   // serial number within the port
    bit first;                      // first block of its codeword
    bit last;                       // last block of its codeword
    bit bypass;                     // all syndromes zero, so no engine is needed
    longint last_word_cycle;        // capture cycle of the word where the latency count starts
    longint end_word;               // that word's number among the port's captured words
    bit [63:0] raw_data;            // payload as received, as sent past the engines
    bit corrected;                  // the codeword's event as the model decides it
    int symbols;
    int erasures;                   // header hints that reach the decoder
  endclass

  class fec_event;
    bit corrected;
    int symbols;
    bit uncorrectable;
    bit late;
  endclass

  // RECEIVER OF ONE PORT
  // Follows the captured word stream of a port and decides every output block and counter event.
  class fec_receiver;
    int port;
    int burst_threshold;
    int end_threshold;
    bit use_hints;
    bit skip_engines;               // backlog limit 0: every errored codeword passes the engines by

    bit locked;
    bit [255:0] buffer;
    int fill;
    longint buffer_base;            // stream bit index of buffer[0]
    longint words_seen;
    longint info_base;
    bit word_tail[$];
    longint word_cycle[$];
    longint word_time_low[$];
    longint word_time_high[$];
    bit word_time_known[$];
    longint word_prior_low[$];
    longint word_prior_high[$];
    bit word_prior_known[$];

    bit burst_first;
    bit burst_stamp_known;
    longint burst_stamp_low;
    longint burst_stamp_high;
    bit burst_prior_known;
    longint burst_prior_low;
    longint burst_prior_high;
    longint burst_stamp_cycle;
    bit [65:0] open_block[$];
    longint open_last_bit;
    fec_expected_block held[$];
    bit held_valid;
    longint held_cycle;

    fec_expected_block expected[$];
    fec_event events[$];
    int codewords;
    longint corrected;
    longint corrected_symbols;
    longint uncorrectable;
    longint late;
    int miscorrections;
    int bursts;
    int cut_codewords;
    int shortened_codewords;

    function new(int port_number);
      port = port_number;
      burst_threshold = 6;
      end_threshold = 3;
      use_hints = 1;
      skip_engines = 0;
      codewords = 0;
      clear_counters();
      reset();
    endfunction

    function void clear_counters();
      corrected = 0;
      corrected_symbols = 0;
      uncorrectable = 0;
      late = 0;
      miscorrections = 0;
      bursts = 0;
      cut_codewords = 0;
      shortened_codewords = 0;
    endfunction

    function void reset();
      reset_state();
      expected.delete();
    endfunction

    // State after a reset of the core domain. Expected blocks stay until the bench drops them.
    function void reset_state();
      locked = 0;
      buffer = '0;
      fill = 0;
      buffer_base = 0;
      words_seen = 0;
      info_base = 0;
      word_tail.delete();
      word_cycle.delete();
      word_time_low.delete();
      word_time_high.delete();
      word_time_known.delete();
      word_prior_low.delete();
      word_prior_high.delete();
      word_prior_known.delete();
      open_block.delete();
      held.delete();
      held_valid = 0;
      events.delete();
    endfunction

    function int word_index(longint stream_bit);
      return int'(stream_bit / 64 - info_base);
    endfunction

    function void push_word(bit [63:0] data, bit tail, longint cycle, bit time_known, longint time_low, longint time_high,
                            bit prior_known = 0, longint prior_low = 0, longint prior_high = 0);
      bit [255:0] wide;
      word_tail.push_back(tail);
      word_cycle.push_back(cycle);
      word_time_low.push_back(time_low);
      word_time_high.push_back(time_high);
      word_time_known.push_back(time_known);
      word_prior_low.push_back(prior_low);
      word_prior_high.push_back(prior_high);
      word_prior_known.push_back(prior_known);
      words_seen++;
      wide = '0;
      wide[63:0] = data;
      buffer = buffer | (wide << fill);
      fill += 64;
      process();
      trim();
    endfunction

    function void trim();
      while (info_base < buffer_base / 64 - 4) begin
        void'(word_tail.pop_front());
        void'(word_cycle.pop_front());
        void'(word_time_low.pop_front());
        void'(word_time_high.pop_front());
        void'(word_time_known.pop_front());
        void'(word_prior_low.pop_front());
        void'(word_prior_high.pop_front());
        void'(word_prior_known.pop_front());
        info_base++;
      end
    endfunction

    function void drop(int count);
      buffer = buffer >> count;
      fill -= count;
      buffer_base += count;
    endfunction

    function void process();
      bit [65:0] block;
      int index;
      forever begin
        if (fill < 66) break;
        if (!locked) begin
          if ($countones(buffer[65:0] ^ BURST_DELIMITER) <= burst_threshold) begin
            locked = 1;
            burst_first = 1;
            bursts++;
            index = word_index(buffer_base);
            burst_stamp_known = word_time_known[index];
            burst_stamp_low = word_time_low[index];
            burst_stamp_high = word_time_high[index];
            burst_prior_known = word_prior_known[index];
            burst_prior_low = word_prior_low[index];
            burst_prior_high = word_prior_high[index];
            burst_stamp_cycle = word_cycle[index];
            drop(66);
          end else begin
            drop(1);
          end
        end else begin
          block = buffer[65:0];
          drop(66);
          take_block(block, buffer_base - 1);
        end
      end
    endfunction

    function bit is_end(bit [65:0] block);
      return $countones(block ^ END_DELIMITER) <= end_threshold;
    endfunction

    function void take_block(bit [65:0] block, longint last_bit);
      int received;
      received = open_block.size();
      if (held_valid) begin
        release_held(is_end(block));
        if (is_end(block)) begin
          locked = 0;
          return;
        end
      end else if (received >= PARITY_BLOCKS + 1 && is_end(block)) begin
        shortened_codewords++;
        finish(received - PARITY_BLOCKS, 0, last_bit);
        release_held(1);
        locked = 0;
        return;
      end
      open_block.push_back(block);
      open_last_bit = last_bit;
      if (open_block.size() == DATA_BLOCKS + PARITY_BLOCKS) finish(DATA_BLOCKS, 0, last_bit);
    endfunction

    // The tail of the port ended after its last captured word.
    function void tail_end();
      if (locked) begin
        if (held_valid) begin
          release_held(1);
        end else if (open_block.size() > 0) begin
          cut_codewords++;
          finish(open_block.size() > DATA_BLOCKS ? DATA_BLOCKS : open_block.size(), 1, 0);
          release_held(1);
        end
      end
      locked = 0;
      buffer = '0;
      buffer_base = words_seen * 64;
      fill = 0;
    endfunction

    function void release_held(bit eop);
      if (!held_valid) return;
      held[held.size() - 1].eop = eop;
      foreach (held[i]) expected.push_back(held[i]);
      held.delete();
      held_valid = 0;
    endfunction

    // Decide one codeword from the open blocks: k data blocks, then parity unless cut. The
    // latency count starts at the word holding end_bit, the end delimiter's last bit for a
    // shortened codeword, and at the last captured word for a cut one.
    function void finish(int data_blocks, bit cut, longint end_bit);
      fec_symbols received = new;
      rs_decoding decoding;
      int erasure[$];
      bit [1783:0] payload;
      bit [64:0] corrected_block;
      fec_event event_record = new;
      fec_expected_block expected_block;
      bit bad;
      bit is_late;
      longint last_cycle;
      int last_index;
      int end_index;

      last_index = cut ? word_tail.size() - 1 : word_index(open_last_bit);
      end_index = cut ? last_index : word_index(end_bit);
      is_late = cut ? 1'b1 : word_tail[last_index];
      last_cycle = word_cycle[end_index];

      if (!cut) begin
        payload_symbols(open_block, data_blocks, received);
        for (int j = 0; j < PARITY_SYMBOLS; j++)
          received.value[DATA_SYMBOLS + j] = parity_symbol(open_block[data_blocks + j / 8], j % 8);
        if (use_hints)
          for (int b = 0; b < data_blocks; b++)
            if (header_invalid(open_block[b])) erasure.push_back(erasure_symbol(b));
        decoding = rs_decode(received, erasure);
        bad = decoding.uncorrectable || (skip_engines && !decoding.zero);
      end else begin
        bad = 1;
      end

      payload = '0;
      for (int b = 0; b < data_blocks; b++) payload[65 * b +: 65] = transcode(open_block[b]);
      if (!bad)
        for (int k = 0; k < DATA_SYMBOLS; k++) payload[8 * k +: 8] = payload[8 * k +: 8] ^ decoding.error_value[k];

      for (int b = 0; b < data_blocks; b++) begin
        expected_block = new;
        corrected_block = payload[65 * b +: 65];
        expected_block.raw_data = open_block[b][65:2];
        if (bad) begin
          expected_block.header = HEADER_ERROR;
          expected_block.data = open_block[b][65:2];
        end else begin
          expected_block.header = corrected_block[0] ? HEADER_DATA : HEADER_CONTROL;
          expected_block.data = corrected_block[64:1];
        end
        expected_block.sop = burst_first && b == 0;
        expected_block.eop = 0;
        expected_block.stamp_known = burst_stamp_known;
        expected_block.stamp_low = burst_stamp_low;
        expected_block.stamp_high = burst_stamp_high;
        expected_block.stamp_prior_known = burst_prior_known;
        expected_block.stamp_prior_low = burst_prior_low;
        expected_block.stamp_prior_high = burst_prior_high;
        expected_block.stamp_cycle = burst_stamp_cycle;
        expected_block.codeword = codewords;
        expected_block.first = b == 0;
        expected_block.last = b == data_blocks - 1;
        expected_block.bypass = !cut && decoding.zero;
        expected_block.last_word_cycle = last_cycle;
        expected_block.end_word = info_base + end_index;
        expected_block.corrected = !bad && decoding.symbols > 0;
        expected_block.symbols = bad ? 0 : decoding.symbols;
        expected_block.erasures = erasure.size();
        held.push_back(expected_block);
      end
      held_valid = data_blocks > 0;
      if (data_blocks > 0) burst_first = 0;

      event_record.uncorrectable = bad;
      event_record.corrected = !bad && decoding.symbols > 0;
      event_record.symbols = bad ? 0 : decoding.symbols;
      event_record.late = is_late;
      events.push_back(event_record);
      if (event_record.corrected) begin
        corrected++;
        corrected_symbols += event_record.symbols;
      end
      if (bad) uncorrectable++;
      if (is_late) late++;
      codewords++;
      open_block.delete();
    endfunction
  endclass

endpackage
