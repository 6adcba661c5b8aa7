`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PINS = 80;
  localparam int CHECK_BITS = 256;                // bits compared at each chain's end
  localparam real SHIFT_PERIOD = 10.0;

  logic clk;
  logic scan_en;
  logic [PINS-1:0] scan_in;
  wire [PINS-1:0] scan_out;

  // The level under test, with every clock on the shift clock and every other input left open.
  scan_level level (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN LIST
  // One line per chain: chain, index, clock, length, lockups, even or odd inversions, scan_in
  // and scan_out pin, then the chain's cells.
  int chain_pin[$];
  int chain_length[$];
  bit chain_inverts[$];
  string chain_clock[$];

  task automatic read_chains(string path, int offset);
    int file;
    string line;
    string clock_name;
    string parity;
    string in_pin;
    string out_pin;
    int index;
    int length;
    int lockups;
    int pin;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot read the chain list %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d %d %s %s %s", index, clock_name, length, lockups, parity, in_pin, out_pin) != 7)
        continue;
      if ($sscanf(in_pin, "scan_in[%d]", pin) != 1 || out_pin != $sformatf("scan_out[%0d]", pin)) begin
        $display("SCAN FAIL chain %0d runs from %s to %s", index, in_pin, out_pin);
        $finish;
      end
      if (parity != "even" && parity != "odd") begin
        $display("SCAN FAIL chain %0d has %s inversions", index, parity);
        $finish;
      end
      chain_pin.push_back(pin + offset);
      chain_length.push_back(length);
      chain_inverts.push_back(parity == "odd");
      chain_clock.push_back(clock_name);
    end
    $fclose(file);
  endtask

  // PATTERN
  // Each pin gets its own bit sequence, and bit n of it is driven in shift cycle n.
  bit [63:0] state[PINS];
  bit sent[PINS][$];

  function automatic bit next_bit(int pin);
    state[pin] = state[pin] ^ (state[pin] << 13);
    state[pin] = state[pin] ^ (state[pin] >> 7);
    state[pin] = state[pin] ^ (state[pin] << 17);
    return state[pin][63];
  endfunction

  // SHIFT
  initial begin
    clk = 0;
    forever #(SHIFT_PERIOD / 2.0) clk = ~clk;
  end

  // A list of chain files, separated by commas, each with the top pin of its chain 0 after
  // an @ when the level is a partition seen from the top.
  task automatic read_chain_lists(string lists);
    string entry;
    int start;
    int at;
    start = 0;
    for (int i = 0; i <= lists.len(); i++) begin
      if (i == lists.len() || lists[i] == ",") begin
        entry = lists.substr(start, i - 1);
        start = i + 1;
        at = -1;
        for (int j = 0; j < entry.len(); j++) if (entry[j] == "@") at = j;
        if (at < 0) read_chains(entry, 0);
        else read_chains(entry.substr(0, at - 1), entry.substr(at + 1, entry.len() - 1).atoi());
      end
    end
  endtask

  initial begin
    string lists;
    int longest;
    int cycles;
    int failures;
    int checked;
    int wrong[$];
    int pin;
    bit expected;
    if (!$value$plusargs("chains=%s", lists)) lists = "scan_chains.txt";
    read_chain_lists(lists);
    if (chain_pin.size() == 0) begin
      $display("SCAN FAIL no chains in %s", lists);
      $finish;
    end
    longest = 0;
    foreach (chain_length[c]) if (chain_length[c] > longest) longest = chain_length[c];
    cycles = longest + CHECK_BITS;
    foreach (state[p]) state[p] = 64'h2545_F491_4F6C_DD1D * 64'(p + 1);
    foreach (chain_pin[c]) wrong.push_back(0);
    failures = 0;
    checked = 0;
    scan_en = 1;
    scan_in = '0;

    // Inputs change at the falling edge and outputs are read just before it, so that bit n
    // leaves a chain of length L in the cycle before bit n + L goes in.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      foreach (chain_pin[c]) begin
        pin = chain_pin[c];
        if (n >= chain_length[c] && n < chain_length[c] + CHECK_BITS) begin
          expected = sent[pin][n - chain_length[c]] ^ chain_inverts[c];
          checked++;
          if (scan_out[pin] !== expected) begin
            wrong[c]++;
            failures++;
            if (wrong[c] <= 3)
              $display("SCAN mismatch chain at scan_out[%0d] (%s, %0d flops), shift %0d: %b, expected %b", pin,
                       chain_clock[c], chain_length[c], n, scan_out[pin], expected);
          end
        end
      end
      foreach (chain_pin[c]) begin
        pin = chain_pin[c];
        sent[pin].push_back(next_bit(pin));
        scan_in[pin] = sent[pin][n];
      end
    end

    foreach (chain_pin[c])
      if (wrong[c] > 0) $display("SCAN chain at scan_out[%0d]: %0d of %0d bits wrong", chain_pin[c], wrong[c], CHECK_BITS);
    $display("scan: %0d chains, %0d flops in the longest, %0d shift cycles, %0d bits checked", chain_pin.size(), longest,
             cycles, checked);
    if (failures > 0) $display("SCAN FAIL %0d bits wrong", failures);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
