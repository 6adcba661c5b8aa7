// Self-checking testbench of the top level's own logic.
module tb_top;

  // CLOCKS AND RESETS
  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg clk_ref = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_ring_n = 1'b1;
  reg rst_ref_n = 1'b1;
  integer cycle = 0;

  always #5 clk_core = ~clk_core;
  always #67 clk_ring = ~clk_ring;
  always #43.2 clk_ref = ~clk_ref;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // DEVICE
  reg tref_load = 1'b0;
  reg [31:0] tref_time = 32'd0;
  reg ring_in_valid = 1'b0;
  reg ring_in_write = 1'b0;
  reg ring_in_ack = 1'b0;
  reg [15:0] ring_in_addr = 16'd0;
  reg [31:0] ring_in_data = 32'd0;
  wire [3:0] mac_valid;
  wire [3:0] mac_sop;
  wire [3:0] mac_eop;
  wire [19:0] mac_port;
  wire [7:0] mac_header;
  wire [255:0] mac_data;
  wire [127:0] mac_time;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [79:0] scan_out;

  gavial_fec dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .clk_ref(clk_ref),
    .rst_ref_n(rst_ref_n),
    .phy_valid(32'd0),
    .phy_grant(32'd0),
    .phy_data(2048'd0),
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
    .scan_en(1'b0),
    .scan_in(80'd0),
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

  // SLICE OUTPUTS
  // The slices' event and MAC outputs are driven by the testbench, so the top's
  // own logic is tested whatever the slices hold.
  reg [3:0] drive_evt_valid = 4'd0;
  reg [11:0] drive_evt_port = 12'd0;
  reg [3:0] drive_evt_corrected = 4'd0;
  reg [23:0] drive_evt_symbols = 24'd0;
  reg [3:0] drive_evt_uncorrectable = 4'd0;
  reg [3:0] drive_evt_late = 4'd0;
  reg [3:0] drive_mac_valid = 4'd0;
  reg [3:0] drive_mac_sop = 4'd0;
  reg [3:0] drive_mac_eop = 4'd0;
  reg [19:0] drive_mac_port = 20'd0;
  reg [7:0] drive_mac_header = 8'd0;
  reg [255:0] drive_mac_data = 256'd0;
  reg [127:0] drive_mac_time = 128'd0;

  // Each force is given again whenever its value changes, which one simulator
  // needs to wake logic behind a clock gate.
  always @(drive_evt_valid) force dut.evt_valid = drive_evt_valid;
  always @(drive_evt_port) force dut.evt_port = drive_evt_port;
  always @(drive_evt_corrected) force dut.evt_corrected = drive_evt_corrected;
  always @(drive_evt_symbols) force dut.evt_symbols = drive_evt_symbols;
  always @(drive_evt_uncorrectable) force dut.evt_uncorrectable = drive_evt_uncorrectable;
  always @(drive_evt_late) force dut.evt_late = drive_evt_late;
  always @(drive_mac_valid) force dut.slice_mac_valid = drive_mac_valid;
  always @(drive_mac_sop) force dut.slice_mac_sop = drive_mac_sop;
  always @(drive_mac_eop) force dut.slice_mac_eop = drive_mac_eop;
  always @(drive_mac_port) force dut.slice_mac_port = drive_mac_port;
  always @(drive_mac_header) force dut.slice_mac_header = drive_mac_header;
  always @(drive_mac_data) force dut.slice_mac_data = drive_mac_data;
  always @(drive_mac_time) force dut.slice_mac_time = drive_mac_time;

  // REFERENCE COUNTERS
  // Every value a counter has taken is kept, so that a read during traffic can
  // be checked against the history.
  reg [63:0] reference [0:127];
  reg [63:0] history [128][$];
  integer events_sent = 0;

  task automatic reference_set(input integer address, input [63:0] value);
    begin
      reference[address] = value;
      history[address].delete();
      history[address].push_back(value);
    end
  endtask

  task automatic reference_add(input integer address, input [63:0] amount);
    begin
      reference[address] = reference[address] + amount;
      history[address].push_back(reference[address]);
    end
  endtask

  initial begin
    for (integer address = 0; address < 128; address = address + 1)
      reference_set(address, 64'd0);
  end

  // EVENT DRIVERS
  reg [3:0] event_enable = 4'd0;
  integer event_pattern = 0;        // 0 random, 1 late only on local port 2
  integer event_budget [4];

  initial begin
    for (integer slice = 0; slice < 4; slice = slice + 1)
      event_budget[slice] = 0;
  end

  always @(posedge clk_core) begin
    for (integer slice = 0; slice < 4; slice = slice + 1) begin
      logic send;
      logic [2:0] port;
      logic corrected;
      logic uncorrectable;
      logic late;
      logic [5:0] symbols;
      integer base;
      send = event_enable[slice] && event_budget[slice] > 0 && (cycle % 4) == slice;
      port = $urandom % 8;
      late = ($urandom % 3) == 0;
      case ($urandom % 3)
        0: begin corrected = 1'b0; uncorrectable = 1'b0; symbols = 6'd0; end
        1: begin corrected = 1'b1; uncorrectable = 1'b0; symbols = 6'(1 + $urandom % 32); end
        default: begin corrected = 1'b0; uncorrectable = 1'b1; symbols = 6'd0; end
      endcase
      if (event_pattern == 1) begin
        port = 3'd2;
        corrected = 1'b0;
        uncorrectable = 1'b0;
        symbols = 6'd0;
        late = 1'b1;
      end
      drive_evt_valid[slice] <= send;
      drive_evt_port[3 * slice +: 3] <= port;
      drive_evt_corrected[slice] <= corrected;
      drive_evt_symbols[6 * slice +: 6] <= symbols;
      drive_evt_uncorrectable[slice] <= uncorrectable;
      drive_evt_late[slice] <= late;
      if (send) begin
        event_budget[slice] = event_budget[slice] - 1;
        events_sent = events_sent + 1;
        base = 4 * (8 * slice + port);
        if (corrected)
          reference_add(base + 0, 64'd1);
        if (symbols != 6'd0)
          reference_add(base + 1, {58'd0, symbols});
        if (uncorrectable)
          reference_add(base + 2, 64'd1);
        if (late)
          reference_add(base + 3, 64'd1);
      end
    end
  end

  // MAC STAGES
  reg mac_drive_on = 1'b0;
  reg [3:0] mac_valid_last = 4'd0;
  reg [3:0] mac_sop_last;
  reg [3:0] mac_eop_last;
  reg [19:0] mac_port_last;
  reg [7:0] mac_header_last;
  reg [255:0] mac_data_last;
  reg [127:0] mac_time_last;
  integer mac_checks = 0;

  // cycles since the core reset reached the top's registers
  integer core_up = 0;

  always @(posedge clk_core)
    core_up <= dut.core_reset_top ? core_up + 1 : 0;

  always @(posedge clk_core) begin
    if (core_up > 2) begin
      if (mac_valid !== mac_valid_last)
        fail($sformatf("mac_valid %b, expected %b", mac_valid, mac_valid_last));
      for (integer stream = 0; stream < 4; stream = stream + 1) begin
        if (mac_valid_last[stream]) begin
          mac_checks = mac_checks + 1;
          if (mac_sop[stream] !== mac_sop_last[stream] || mac_eop[stream] !== mac_eop_last[stream]
              || mac_port[5 * stream +: 5] !== mac_port_last[5 * stream +: 5]
              || mac_header[2 * stream +: 2] !== mac_header_last[2 * stream +: 2]
              || mac_data[64 * stream +: 64] !== mac_data_last[64 * stream +: 64]
              || mac_time[32 * stream +: 32] !== mac_time_last[32 * stream +: 32])
            fail($sformatf("stream %0d: MAC stage output differs from the slice's", stream));
        end
      end
    end
    mac_valid_last = drive_mac_valid;
    mac_sop_last = drive_mac_sop;
    mac_eop_last = drive_mac_eop;
    mac_port_last = drive_mac_port;
    mac_header_last = drive_mac_header;
    mac_data_last = drive_mac_data;
    mac_time_last = drive_mac_time;
    drive_mac_valid <= mac_drive_on ? 4'($urandom) : 4'd0;
    drive_mac_sop <= 4'($urandom);
    drive_mac_eop <= 4'($urandom);
    drive_mac_port <= 20'($urandom);
    drive_mac_header <= 8'($urandom);
    drive_mac_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    drive_mac_time <= {$urandom, $urandom, $urandom, $urandom};
  end

  // MPCP TIME REFERENCE
  // The ideal counter takes tref_time in the cycle of tref_load and gains two
  // quanta every five cycles. The design takes the load one cycle later and
  // agrees from the cycle after.
  reg [31:0] ideal_time = 32'd0;
  integer ideal_phase = 0;
  integer cycles_since_load = 100;
  integer time_checks = 0;

  // The counter starts when the distributed reset releases it.
  always @(posedge clk_ref) begin
    if (!dut.ref_reset_top) begin
      ideal_time = 32'd0;
      ideal_phase = 0;
    end
    else if (tref_load) begin
      ideal_time = tref_time;
      ideal_phase = 0;
      cycles_since_load = 0;
    end
    else begin
      ideal_phase = ideal_phase + 2;
      if (ideal_phase >= 5) begin
        ideal_phase = ideal_phase - 5;
        ideal_time = ideal_time + 32'd1;
      end
      cycles_since_load = cycles_since_load + 1;
    end
  end

  // check the counter after each edge, except the edge that takes a load
  always @(negedge clk_ref) begin
    if (rst_ref_n && dut.ref_reset_top && cycles_since_load != 0) begin
      time_checks = time_checks + 1;
      if (dut.u_time_base.time_count !== ideal_time)
        fail($sformatf("MPCP time %0d, expected %0d", dut.u_time_base.time_count, ideal_time));
    end
  end

  // The staging's copy is the time three core cycles after the edge that set
  // it, rounded to the nearest quantum, to within the core time's own error.
  // It never steps back except at a load. The core takes its first time two
  // reference cycles after the counter leaves reset.
  real ref_edge_at = 0.0;
  integer ref_up = 0;
  integer copy_checks = 0;
  reg [31:0] copy_last = 32'd0;

  always @(posedge clk_ref) begin
    ref_edge_at = $realtime;
    ref_up = dut.ref_reset_top ? ref_up + 1 : 0;
  end

  always @(negedge clk_core) begin
    real ahead;
    real error;
    if (rst_ref_n && ref_up > 2 && core_up > 10 && cycles_since_load > 3) begin
      copy_checks = copy_checks + 1;
      ahead = ideal_phase / 5.0 + ($realtime - 5.0 + 30.0 - ref_edge_at) * 0.4 / 86.4;
      error = $itor($signed(dut.staging_time - ideal_time)) - ahead;
      if (error < -0.57 || error > 0.57)
        fail($sformatf("staging time %0d, counter %0d and %0.2f quanta three cycles on", dut.staging_time, ideal_time, ahead));
      if ($signed(dut.staging_time - copy_last) < 0)
        fail($sformatf("staging time steps back from %0d to %0d", copy_last, dut.staging_time));
    end
    copy_last = dut.staging_time;
  end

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
      while (!ring_out_valid && wait_cycles < 200) begin
        @(negedge clk_ring);
        wait_cycles = wait_cycles + 1;
      end
      if (!ring_out_valid)
        fail($sformatf("ring frame %h did not return", address));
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
      if (want_ack ? (!write && read_data != want_data) : (read_data != data))
        fail($sformatf("ring %h: data %h, expected %h", address, read_data, want_ack ? want_data : data));
    end
  endtask

  task automatic read_counter(input integer address, output [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic ack;
    begin
      ring_access(1'b0, {8'h00, address[6:0], 1'b0}, 32'd0, low, ack);
      if (!ack)
        fail($sformatf("counter %0d: half 0 not acknowledged", address));
      ring_access(1'b0, {8'h00, address[6:0], 1'b1}, 32'd0, high, ack);
      if (!ack)
        fail($sformatf("counter %0d: half 1 not acknowledged", address));
      value = {high, low};
    end
  endtask

  task automatic check_all_counters(input string when);
    logic [63:0] value;
    begin
      for (integer address = 0; address < 128; address = address + 1) begin
        read_counter(address, value);
        if (value != reference[address])
          fail($sformatf("%s: counter %0d is %0d, expected %0d", when, address, value, reference[address]));
      end
    end
  endtask

  // A read during traffic must give a value the counter really held.
  integer traffic_reads = 0;

  task automatic read_during_traffic(input integer address);
    logic [63:0] value;
    logic found;
    begin
      read_counter(address, value);
      found = 1'b0;
      foreach (history[address][index])
        if (history[address][index] == value)
          found = 1'b1;
      traffic_reads = traffic_reads + 1;
      if (!found)
        fail($sformatf("counter %0d read %0d during traffic, a value it never held", address, value));
    end
  endtask

  task automatic wait_core(input integer count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic burst(input [3:0] slices, input integer count);
    begin
      for (integer slice = 0; slice < 4; slice = slice + 1)
        if (slices[slice])
          event_budget[slice] = count;
      event_enable = slices;
    end
  endtask

  // SCENARIO
  integer edges;
  logic [31:0] read_data;
  logic ack;
  logic [63:0] value;
  logic [31:0] time_sent;

  initial begin
    // power-up with garbage in the counter memory
    #1;
    for (integer address = 0; address < 128; address = address + 1)
      dut.u_counters.u_memory.u_macro.memory[address] = {32'hdead_beef, 25'd0, address[6:0]};
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_ref_n = 1'b0;
    #2;
    if (dut.core_reset_sync !== 1'b0 || dut.ring_reset_sync !== 1'b0 || dut.ref_reset_sync !== 1'b0)
      fail("synchronizers do not assert at once");
    wait_core(70);

    // release on the second edge of each clock
    #2 rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_ref_n = 1'b1;
    edges = 0;
    while (dut.core_reset_sync !== 1'b1) begin
      @(posedge clk_core);
      #1;
      edges = edges + 1;
    end
    if (edges != 2)
      fail($sformatf("core reset released after %0d edges", edges));
    edges = 0;
    while (dut.core_reset_staging !== 1'b1) begin
      @(posedge clk_core);
      #1;
      edges = edges + 1;
    end
    if (edges != 2)
      fail($sformatf("staging reset released %0d edges after the synchronizer", edges));
    edges = 0;
    while (dut.ring_reset_sync !== 1'b1) begin
      @(posedge clk_ring);
      #1;
      edges = edges + 1;
    end
    if (edges > 2)
      fail($sformatf("ring reset released after %0d edges", edges));

    // asynchronous assertion between edges, then release again
    @(posedge clk_core);
    #2 rst_core_n = 1'b0;
    #1;
    if (dut.core_reset_sync !== 1'b0)
      fail("core reset synchronizer did not assert between edges");
    wait_core(70);
    #2 rst_core_n = 1'b1;
    wait_core(600);
    if (scan_out[79:76] !== 4'd0)
      fail("top scan outputs are not tied to 0");

    // ring: registers of every node and frames nobody owns
    ring_expect(1'b0, 16'h1000, 32'd0, 1'b1, 32'hffff_ffff);
    ring_expect(1'b0, 16'h4000, 32'd0, 1'b1, 32'd1);
    ring_expect(1'b0, 16'h5001, 32'd0, 1'b1, 32'd6);
    ring_expect(1'b0, 16'h6002, 32'd0, 1'b1, 32'd3);
    ring_expect(1'b0, 16'h7003, 32'd0, 1'b1, 32'd4);
    ring_expect(1'b0, 16'h2000, 32'h1234_5678, 1'b0, 32'd0);
    ring_expect(1'b1, 16'h3001, 32'h8765_4321, 1'b0, 32'd0);
    ring_expect(1'b0, 16'h0200, 32'h0bad_0bad, 1'b0, 32'd0);
    ring_expect(1'b1, 16'h0100, 32'h0000_0001, 1'b1, 32'd0);

    // counters were cleared after power-up
    check_all_counters("after power-up");

    // MPCP time: read on the ring, loads
    // the read returns the time at some point while the frame was on the ring
    for (integer trial = 0; trial < 4; trial = trial + 1) begin
      time_sent = ideal_time;
      ring_access(1'b0, 16'h0100, 32'd0, read_data, ack);
      if (!ack || $signed(read_data - time_sent) < -1 || $signed(ideal_time - read_data) < 0)
        fail($sformatf("MPCP time read %0d, counter %0d when sent and %0d when back", read_data, time_sent, ideal_time));
      @(negedge clk_ref);
      tref_load = 1'b1;
      tref_time = (trial == 3) ? 32'hffff_fff0 : $urandom;
      @(negedge clk_ref);
      tref_load = 1'b0;
      repeat (40) @(negedge clk_ref);
    end
    repeat (200) @(negedge clk_ref);

    // random events on all slices, bursts at the highest rate
    mac_drive_on = 1'b1;
    repeat (6) begin
      burst(4'hf, 8);
      wait_core(300);
    end
    wait_core(300);
    check_all_counters("after bursts");

    // one counter hit in consecutive operations through both bypasses
    event_pattern = 1;
    burst(4'h1, 8);
    wait_core(20);
    event_pattern = 0;
    burst(4'he, 8);
    wait_core(400);
    check_all_counters("after repeated updates of one counter");

    // reads during traffic
    fork
      begin
        repeat (8) begin
          burst(4'hf, 8);
          wait_core(280);
        end
      end
      begin
        for (integer read = 0; read < 12; read = read + 1)
          read_during_traffic(($urandom % 32) * 4 + ($urandom % 4));
      end
    join
    wait_core(400);
    check_all_counters("after reads during traffic");

    // carry into the high half by the last update, and the snapshot of half 0
    wait_core(20);
    // late counter of slice 1's local port 2
    dut.u_counters.u_memory.u_macro.memory[4 * 10 + 3] = 64'h0000_0004_ffff_fffd;
    reference_set(4 * 10 + 3, 64'h0000_0004_ffff_fffd);
    event_pattern = 1;
    burst(4'h2, 3);
    wait_core(100);
    event_pattern = 0;
    read_counter(4 * 10 + 3, value);
    if (value != 64'h0000_0005_0000_0000)
      fail($sformatf("counter with carry is %h", value));
    ring_expect(1'b0, 16'h0001, 32'd0, 1'b1, 32'h0000_0005);

    // a write to either half clears the whole counter
    ring_expect(1'b1, {8'h00, 7'd39, 1'b1}, 32'hffff_ffff, 1'b1, 32'd0);
    reference_set(39, 64'd0);
    ring_expect(1'b1, {8'h00, 7'd5, 1'b0}, 32'd0, 1'b1, 32'd0);
    reference_set(5, 64'd0);
    check_all_counters("after clears");

    // a core reset alone keeps the counters, a frame waiting on it returns 0
    burst(4'hf, 8);
    wait_core(400);
    rst_core_n = 1'b0;
    wait_core(20);
    ring_expect(1'b0, {8'h00, 7'd1, 1'b0}, 32'd0, 1'b1, 32'd0);
    #2 rst_core_n = 1'b1;
    wait_core(300);
    check_all_counters("after a core reset");

    // a ring reset alone keeps the counters and returns the settings to default
    ring_expect(1'b1, 16'h1000, 32'h0000_ffff, 1'b1, 32'd0);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (10) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (10) @(negedge clk_ring);
    ring_expect(1'b0, 16'h1000, 32'd0, 1'b1, 32'hffff_ffff);
    check_all_counters("after a ring reset");

    // power-up again: all three resets clear the counters
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_ref_n = 1'b0;
    repeat (10) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_ref_n = 1'b1;
    for (integer address = 0; address < 128; address = address + 1)
      reference_set(address, 64'd0);
    wait_core(600);
    check_all_counters("after all resets");

    if (time_checks == 0 || copy_checks == 0 || traffic_reads == 0 || mac_checks == 0)
      fail("a check was never reached");
    $display("events %0d, time checks %0d, copy checks %0d, reads during traffic %0d, MAC words %0d",
             events_sent, time_checks, copy_checks, traffic_reads, mac_checks);
    if (errors != 0)
      $fatal(1, "tb_top FAILED with %0d errors", errors);
    $display("tb_top PASSED");
    $finish;
  end

endmodule
