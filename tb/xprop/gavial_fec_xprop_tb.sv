`timescale 1ns/1ps

module gavial_fec_xprop_tb;

  localparam int PORTS = 32;
  localparam int SLICES = 4;
  localparam int LINE_WORDS = 32;
  localparam int LINE_CYCLES = 268;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int REF_RESET_CYCLES = 8;
  localparam int CORE_CHECK_CYCLES = 1500;
  localparam int RING_CHECK_CYCLES = 120;
  localparam int RING_FRAMES = 5;
  localparam int GRANT_WORDS = 60;                // words of each port's grant after the release
  localparam real CORE_PERIOD = 0.7407;
  localparam real RING_PERIOD = 10.0;
  localparam real REF_PERIOD = 6.4;
  localparam bit [65:0] BURST_DELIMITER = {64'h6BF8_D812_D858_E4AB, 2'b01};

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

  // PARTITION LINKS
  // The probe names the partitions' own control outputs, in the RTL's or the netlist's
  // instance names.
  wire [3:0] evt_valid;
  wire [3:0] next_valid;
  wire [3:0] read_valid;
  wire [3:0] read_first;
  wire [3:0] read_last;
  wire [31:0] slot_ready;

  gavial_fec_xprop_probe probe (
    .evt_valid(evt_valid),
    .next_valid(next_valid),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_last(read_last),
    .slot_ready(slot_ready)
  );

  // CLOCKS
  initial begin
    clk_core = 0;
    #0.13;
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = 1;
      #(CORE_PERIOD / 2.0) clk_core = 0;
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

  // FAILURES
  int failures;
  int checks;
  int idle_parts;

  function automatic void unknown(string name, string value, string domain, longint cycle);
    failures++;
    if (failures <= 20) $display("XPROP unknown %s = %s, %s cycle %0d after release", name, value, domain, cycle);
  endfunction

  // CORE DOMAIN CHECKS
  // Sampled at the falling edge, half a cycle from any change of a register.
  bit core_checking;
  longint core_cycle;
  int blocks[SLICES];
  int events[SLICES];

  always @(negedge clk_core) begin
    if (core_checking) begin
      core_cycle++;
      checks++;
      if ($isunknown(mac_valid)) unknown("mac_valid", $sformatf("%b", mac_valid), "core", core_cycle);
      if ($isunknown(mac_sop)) unknown("mac_sop", $sformatf("%b", mac_sop), "core", core_cycle);
      if ($isunknown(mac_eop)) unknown("mac_eop", $sformatf("%b", mac_eop), "core", core_cycle);
      for (int s = 0; s < SLICES; s++) begin
        if (mac_valid[s] === 1'b1) blocks[s]++;
        if (evt_valid[s] === 1'b1) events[s]++;
        if (mac_valid[s] === 1'b1 && $isunknown({mac_port[5 * s +: 5], mac_header[2 * s +: 2]}))
          unknown($sformatf("mac_port and mac_header of stream %0d", s),
                  $sformatf("%b %b", mac_port[5 * s +: 5], mac_header[2 * s +: 2]), "core", core_cycle);
      end
      if ($isunknown(evt_valid)) unknown("slice evt_valid", $sformatf("%b", evt_valid), "core", core_cycle);
      if ($isunknown(next_valid)) unknown("staging stg_next_valid", $sformatf("%b", next_valid), "core", core_cycle);
      if ($isunknown(read_valid)) unknown("staging stg_rd_valid", $sformatf("%b", read_valid), "core", core_cycle);
      if ($isunknown(read_first)) unknown("staging stg_rd_first", $sformatf("%b", read_first), "core", core_cycle);
      if ($isunknown(read_last)) unknown("staging stg_rd_last", $sformatf("%b", read_last), "core", core_cycle);
      if ($isunknown(slot_ready)) unknown("staging stg_slot_ready", $sformatf("%b", slot_ready), "core", core_cycle);
    end
  end

  // RING DOMAIN CHECKS
  bit ring_checking;
  longint ring_cycle;
  int frames;

  always @(negedge clk_ring) begin
    if (ring_checking) begin
      ring_cycle++;
      checks++;
      if (ring_out_valid === 1'b1) frames++;
      if ($isunknown({ring_out_valid, ring_out_ack, ring_out_write}))
        unknown("ring_out_valid, ack and write", $sformatf("%b", {ring_out_valid, ring_out_ack, ring_out_write}), "ring",
                ring_cycle);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_addr))
        unknown("ring_out_addr", $sformatf("%b", ring_out_addr), "ring", ring_cycle);
    end
  end

  // PHY TRAFFIC
  // Line-rate words on every port with a burst delimiter early in each grant, so that the
  // slices lock, cut codewords and send them out with error headers when the tail ends.
  bit traffic_on;
  int pace[PORTS];
  int words_sent[PORTS];
  bit [63:0] state[PORTS];

  function automatic bit [63:0] next_word(int p);
    state[p] = state[p] ^ (state[p] << 13);
    state[p] = state[p] ^ (state[p] >> 7);
    state[p] = state[p] ^ (state[p] << 17);
    return state[p];
  endfunction

  always @(posedge clk_core) begin
    if (traffic_on) begin
      for (int p = 0; p < PORTS; p++) begin
        bit [63:0] word;
        pace[p] += LINE_WORDS;
        phy_valid[p] <= 1'b0;
        if (pace[p] >= LINE_CYCLES) begin
          pace[p] -= LINE_CYCLES;
          word = next_word(p);
          if (words_sent[p] == 2) word = BURST_DELIMITER[63:0];
          if (words_sent[p] == 3) word[1:0] = BURST_DELIMITER[65:64];
          phy_valid[p] <= 1'b1;
          phy_grant[p] <= words_sent[p] < GRANT_WORDS;
          phy_data[64 * p +: 64] <= word;
          words_sent[p]++;
        end
      end
    end
  end

  // RING FRAMES
  task automatic ring_read(bit [15:0] address);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_write <= 1'b0;
    ring_in_ack <= 1'b0;
    ring_in_addr <= address;
    ring_in_data <= 32'h0;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    for (int waited = 0; waited < 100 && ring_out_valid !== 1'b1; waited++) @(posedge clk_ring);
    if (ring_out_valid !== 1'b1) $display("xprop: ring frame %h did not return", address);
    @(posedge clk_ring);
  endtask

  // RESETS
  // Each reset is asserted just after an edge of its own clock and held for exactly its
  // minimum length, with all three clocks running.
  task automatic core_reset();
    @(posedge clk_core);
    #0.001 rst_core_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.001 rst_core_n = 1;
    core_checking = 1;
  endtask

  task automatic ring_reset();
    @(posedge clk_ring);
    #0.001 rst_ring_n = 0;
    repeat (RING_RESET_CYCLES) @(posedge clk_ring);
    #0.001 rst_ring_n = 1;
    ring_checking = 1;
  endtask

  task automatic ref_reset();
    @(posedge clk_ref);
    #0.001 rst_ref_n = 0;
    repeat (REF_RESET_CYCLES) @(posedge clk_ref);
    #0.001 rst_ref_n = 1;
  endtask

  // MAIN
  initial begin
    failures = 0;
    checks = 0;
    idle_parts = 0;
    core_checking = 0;
    ring_checking = 0;
    core_cycle = 0;
    ring_cycle = 0;
    foreach (blocks[s]) blocks[s] = 0;
    foreach (events[s]) events[s] = 0;
    frames = 0;
    traffic_on = 0;
    foreach (pace[p]) begin
      pace[p] = (p * 37) % LINE_CYCLES;
      words_sent[p] = 0;
      state[p] = 64'h9E37_79B9_7F4A_7C15 + 64'(p);
    end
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
    rst_core_n = 1;
    rst_ring_n = 1;
    rst_ref_n = 1;

    // The run means something only if the registers start unknown.
    repeat (4) @(posedge clk_ring);
    if (!$isunknown(mac_valid) || !$isunknown(ring_out_valid)) begin
      $display("XPROP FAIL outputs known before any reset, so the run did not start from an unknown state");
      $finish;
    end

    fork
      core_reset();
      ring_reset();
      ref_reset();
    join

    // traffic, a time load and ring reads while the checks run
    repeat (9) @(posedge clk_core);
    traffic_on = 1;
    @(posedge clk_ref);
    tref_load <= 1;
    tref_time <= 32'h0001_0000;
    @(posedge clk_ref);
    tref_load <= 0;
    // a port takes transfers from the ninth cycle of its clock after the release
    repeat (8) @(posedge clk_ring);
    ring_read(16'h4001);
    ring_read(16'h1000);
    ring_read(16'h0100);
    ring_read(16'h0008);
    ring_read(16'h7011);
    wait (core_cycle >= CORE_CHECK_CYCLES && ring_cycle >= RING_CHECK_CYCLES);

    // Known outputs mean little if nothing moved, so every stream, slice and frame must have been used.
    $display("xprop: %0d core and %0d ring cycles after release, %0d ring frames back", core_cycle, ring_cycle, frames);
    for (int s = 0; s < SLICES; s++) begin
      $display("xprop: stream %0d sent %0d blocks and %0d events", s, blocks[s], events[s]);
      if (blocks[s] == 0 || events[s] == 0) idle_parts++;
    end
    if (frames != RING_FRAMES) idle_parts++;
    $display("xprop: %0d checks, %0d unknown", checks, failures);
    if (failures > 0) $display("XPROP FAIL %0d unknown control values", failures);
    else if (idle_parts > 0) $display("XPROP FAIL %0d streams or the ring carried no traffic", idle_parts);
    else $display("XPROP PASS");
    $finish;
  end

endmodule
