// Error counters of the 32 ports: pending counts in flops, folded into one 128x64.
module fec_counters (
  input clk_core,
  input rst_core_n,
  input scan_en,
  input [3:0] evt_valid,
  input [11:0] evt_port,
  input [3:0] evt_corrected,
  input [23:0] evt_symbols,
  input [3:0] evt_uncorrectable,
  input [3:0] evt_late,
  input [31:0] time_core,
  input request_toggle,             // clk_ring, with the held request
  input [1:0] request_kind,         // 0 read counter, 1 clear counter, 2 read time
  input [6:0] request_address,
  output reg reply_toggle,
  output reg [63:0] reply_data,
  input counters_valid,             // clk_ring: the counters were cleared since power-up
  output reg clear_done
);

  localparam [1:0] KIND_READ = 2'd0;
  localparam [1:0] KIND_CLEAR = 2'd1;
  localparam [1:0] KIND_TIME = 2'd2;

  // CROSSINGS FROM THE RING
  wire request_core;
  wire valid_core;
  reg request_seen;

  fec_sync_bit u_request_sync (
    .clk(clk_core),
    .data_in(request_toggle),
    .data_out(request_core)
  );

  fec_sync_bit u_valid_sync (
    .clk(clk_core),
    .data_in(counters_valid),
    .data_out(valid_core)
  );

  wire request_pending = request_core != request_seen;

  // A core reset that keeps the counters (see the clear after reset) leaves
  // the event input, the pending counts and the operations under way
  // running. The slices see the reset a few cycles after the top, and an
  // operation under way may hold a pending count, so no event is lost.
  wire reset_with_clear = ~rst_core_n & ~valid_core;

  // ROOT CLOCK GATE
  wire unit_clk;
  wire unit_busy;

  fec_clock_gate u_root_gate (
    .clk(clk_core),
    .enable(~rst_core_n | unit_busy),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // EVENT INPUT
  // The port of each event is taken apart into one bit per port on the way
  // in, so that the pending counts' adders start from flops.
  reg [3:0] event_valid;
  reg [31:0] event_port;
  reg [35:0] event_word;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_input
      always @(posedge unit_clk) begin
        if (reset_with_clear) begin
          event_valid[slice] <= 1'b0;
          event_port[8 * slice +: 8] <= 8'd0;
        end
        else begin
          event_valid[slice] <= evt_valid[slice];
          event_port[8 * slice +: 8] <= {8{evt_valid[slice]}} & (8'd1 << evt_port[3 * slice +: 3]);
        end
      end

      always @(posedge unit_clk) begin
        if (evt_valid[slice])
          event_word[9 * slice +: 9] <= {evt_corrected[slice], evt_symbols[6 * slice +: 6], evt_uncorrectable[slice], evt_late[slice]};
      end
    end
  endgenerate

  // CLEAR AFTER RESET
  // The counters are cleared after a core reset unless the ring side reports
  // that they were cleared since its own reset, so a core reset alone keeps
  // them and power-up starts them from zero. The pending counts are cleared
  // with the counters, up to the cycle that makes the choice.
  reg [2:0] settle;
  reg clearing;
  reg [6:0] sweep_address;
  wire clear_pending = ~settle[2] & ~valid_core;

  // PENDING COUNTS
  // Every event is added to its port's pending counts in the cycle after it
  // arrives. A sweep folds the counts into the memory, one counter every
  // second cycle, so a count gathers at most 269 cycles of events, 68 of one
  // port. Seven bits hold 127.
  localparam COUNT_BITS = 7;
  localparam SYMBOL_BITS = 12;

  reg [5:0] stage_valid;
  reg [6:0] stage_address [0:5];
  reg [5:0] stage_clear;
  reg [5:0] stage_write;
  reg [5:0] stage_reply;

  // A memory operation takes its counter's pending count in its bank read
  // cycle and leaves it at zero, so that an event of that cycle is kept for
  // the next sweep. The port and counter it takes are decoded a cycle ahead.
  reg [31:0] take_port;
  reg [3:0] take_counter;
  wire [127:0] pending_nonzero;
  wire [128 * SYMBOL_BITS - 1:0] pending_all;

  always @(posedge unit_clk) begin
    take_port <= {32{stage_valid[0] & stage_write[0]}} & (32'd1 << stage_address[0][6:2]);
    take_counter <= 4'd1 << stage_address[0][1:0];
  end

  genvar port;
  generate
    for (port = 0; port < 32; port = port + 1) begin : g_port
      wire [8:0] event_bits = event_word[9 * (port / 8) +: 9];
      wire hit = event_port[port];
      wire [3:0] taken = {4{take_port[port]}} & take_counter;
      wire [COUNT_BITS - 1:0] add_corrected = {{(COUNT_BITS - 1){1'b0}}, hit & event_bits[8]};
      wire [SYMBOL_BITS - 1:0] add_symbols = {{(SYMBOL_BITS - 6){1'b0}}, {6{hit}} & event_bits[7:2]};
      wire [COUNT_BITS - 1:0] add_uncorrectable = {{(COUNT_BITS - 1){1'b0}}, hit & event_bits[1]};
      wire [COUNT_BITS - 1:0] add_late = {{(COUNT_BITS - 1){1'b0}}, hit & event_bits[0]};
      reg [COUNT_BITS - 1:0] corrected;
      reg [SYMBOL_BITS - 1:0] symbols;
      reg [COUNT_BITS - 1:0] uncorrectable;
      reg [COUNT_BITS - 1:0] late;

      always @(posedge unit_clk) begin
        if (clear_pending) begin
          corrected <= {COUNT_BITS{1'b0}};
          symbols <= {SYMBOL_BITS{1'b0}};
          uncorrectable <= {COUNT_BITS{1'b0}};
          late <= {COUNT_BITS{1'b0}};
        end
        else begin
          corrected <= taken[0] ? add_corrected : corrected + add_corrected;
          symbols <= taken[1] ? add_symbols : symbols + add_symbols;
          uncorrectable <= taken[2] ? add_uncorrectable : uncorrectable + add_uncorrectable;
          late <= taken[3] ? add_late : late + add_late;
        end
      end

      assign pending_all[SYMBOL_BITS * 4 * port +: 4 * SYMBOL_BITS] = {{(SYMBOL_BITS - COUNT_BITS){1'b0}}, late,
                                                                       {(SYMBOL_BITS - COUNT_BITS){1'b0}}, uncorrectable,
                                                                       symbols,
                                                                       {(SYMBOL_BITS - COUNT_BITS){1'b0}}, corrected};
      assign pending_nonzero[4 * port +: 4] = {late != 0, uncorrectable != 0, symbols != 0, corrected != 0};
    end
  endgenerate

  // OPERATION CHOICE
  // One operation every second cycle: a read on even cycles, the write-back
  // of the operation two slots earlier on odd cycles. The odd cycle sees a
  // ring request and looks up the sweep's counter, so that the even cycle
  // issues from flops. A request that arrives in the even cycle waits for
  // the next slot. The clear after reset is the first sweep, and a slot with
  // no ring request moves the sweep on by one counter, which is updated only
  // when its count is not zero.
  reg phase;
  reg request_ready;
  reg sweep_ready;

  always @(posedge unit_clk) begin
    if (!rst_core_n) begin
      request_ready <= 1'b0;
      sweep_ready <= 1'b0;
    end
    else begin
      request_ready <= phase & request_pending;
      sweep_ready <= phase & settle[2] & pending_nonzero[sweep_address];
    end
  end

  wire issue_slot = ~phase & settle[2];
  wire take_clear = issue_slot & clearing;
  wire take_request = issue_slot & ~clearing & request_ready;
  wire take_visit = issue_slot & ~clearing & ~request_ready;
  wire take_flush = take_visit & sweep_ready;

  always @(posedge unit_clk) begin
    if (!rst_core_n) begin
      phase <= 1'b0;
      settle <= 3'd0;
      clearing <= 1'b0;
      sweep_address <= 7'd0;
      clear_done <= 1'b0;
    end
    else begin
      phase <= ~phase;
      if (~settle[2])
        settle <= settle + 3'd1;
      if (settle == 3'd3) begin
        clearing <= ~valid_core;
        clear_done <= valid_core;
      end
      if (take_clear | take_visit)
        sweep_address <= sweep_address + 7'd1;
      if (take_clear & (sweep_address == 7'd127)) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // OPERATION PIPELINE
  // Issue, bank read, landing, low half add, high half carry, write-back. The
  // two operations before the one in the low half add have not yet been
  // written, so their results are taken through a bypass. A ring read also
  // writes its counter back with the pending count added, and a ring clear
  // drops the pending count.
  wire [6:0] issue_address = take_request ? request_address : sweep_address;
  wire issue_memory = take_clear | take_flush | (take_request & (request_kind != KIND_TIME));
  integer step;

  always @(posedge unit_clk) begin
    if (reset_with_clear)
      stage_valid <= 6'd0;
    else
      stage_valid <= {stage_valid[4:0], issue_memory};
  end

  always @(posedge unit_clk) begin
    if (!rst_core_n)
      request_seen <= request_core;
    else if (take_request)
      request_seen <= request_core;
  end

  always @(posedge unit_clk) begin
    stage_address[0] <= issue_address;
    stage_clear[0] <= take_clear | (take_request & (request_kind == KIND_CLEAR));
    stage_write[0] <= issue_memory;
    stage_reply[0] <= take_request;
    for (step = 1; step < 6; step = step + 1) begin
      stage_address[step] <= stage_address[step - 1];
      stage_clear[step] <= stage_clear[step - 1];
      stage_write[step] <= stage_write[step - 1];
      stage_reply[step] <= stage_reply[step - 1];
    end
  end

  reg [SYMBOL_BITS - 1:0] increment;
  wire ring_clear = stage_reply[1] & stage_clear[1];

  always @(posedge unit_clk) begin
    increment <= ring_clear ? {SYMBOL_BITS{1'b0}} : pending_all[SYMBOL_BITS * stage_address[1] +: SYMBOL_BITS];
  end

  // counter memory
  reg memory_enable;
  reg memory_write;
  reg [6:0] memory_address;
  reg [63:0] memory_write_data;
  wire [63:0] memory_read_data;
  reg [63:0] landing;
  reg [32:0] low_sum;
  reg [31:0] high_value;
  reg [63:0] result;

  wire write_back = stage_valid[4] & stage_write[4];

  always @(posedge unit_clk) begin
    if (reset_with_clear) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end
    else begin
      memory_enable <= issue_memory | write_back;
      memory_write <= write_back;
    end
  end

  always @(posedge unit_clk) begin
    memory_address <= write_back ? stage_address[4] : issue_address;
    memory_write_data <= result;
    landing <= memory_read_data;
  end

  fec_ram_128x64 u_memory (
    .clk(unit_clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // bypass and add
  reg bypass_near_valid;
  reg [6:0] bypass_near_address;
  reg [63:0] bypass_near;
  reg bypass_far_valid;
  reg [6:0] bypass_far_address;
  reg [63:0] bypass_far;

  // The hits are found one cycle ahead, from the bypasses as they will be.
  reg near_hit;
  reg far_hit;
  wire coming_near_valid = stage_valid[3] | bypass_near_valid;
  wire [6:0] coming_near_address = stage_valid[3] ? stage_address[3] : bypass_near_address;
  wire coming_far_valid = stage_valid[3] ? bypass_near_valid : bypass_far_valid;
  wire [6:0] coming_far_address = stage_valid[3] ? bypass_near_address : bypass_far_address;

  always @(posedge unit_clk) begin
    near_hit <= coming_near_valid & (coming_near_address == stage_address[1]);
    far_hit <= coming_far_valid & (coming_far_address == stage_address[1]);
  end

  wire [63:0] current = near_hit ? bypass_near : (far_hit ? bypass_far : landing);
  wire [63:0] base = stage_clear[2] ? 64'd0 : current;

  always @(posedge unit_clk) begin
    low_sum <= {1'b0, base[31:0]} + {{(33 - SYMBOL_BITS){1'b0}}, increment};
    high_value <= base[63:32];
    result <= {high_value + {31'd0, low_sum[32]}, low_sum[31:0]};
  end

  // The result of the operation leaving the high half add becomes the near
  // bypass, the previous near one the far bypass.
  always @(posedge unit_clk) begin
    if (reset_with_clear) begin
      bypass_near_valid <= 1'b0;
      bypass_far_valid <= 1'b0;
    end
    else if (stage_valid[3]) begin
      bypass_near_valid <= 1'b1;
      bypass_far_valid <= bypass_near_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (stage_valid[3]) begin
      bypass_near_address <= stage_address[3];
      bypass_far_address <= bypass_near_address;
      bypass_far <= bypass_near;
      bypass_near <= {high_value + {31'd0, low_sum[32]}, low_sum[31:0]};
    end
  end

  // REPLY TO THE RING
  // In core reset every request is answered at once with 0.
  wire reply_time = take_request & (request_kind == KIND_TIME);
  wire reply_memory = stage_valid[4] & stage_reply[4];

  always @(posedge unit_clk) begin
    if (!rst_core_n) begin
      reply_toggle <= request_core;
      reply_data <= 64'd0;
    end
    else if (reply_time) begin
      reply_toggle <= request_core;
      reply_data <= {32'd0, time_core};
    end
    else if (reply_memory) begin
      reply_toggle <= request_seen;
      reply_data <= result;
    end
  end

  // The clock gate sees the pending counts through a register, so that the
  // wide OR stays off the late path from the slices' evt_valid. An event
  // keeps the gate open for the cycle in which that register catches up.
  reg event_seen;
  reg pending_any;

  always @(posedge unit_clk) begin
    event_seen <= |event_valid;
    pending_any <= |pending_nonzero;
  end

  assign unit_busy = (|evt_valid) | (|event_valid) | event_seen | pending_any | (|stage_valid) | request_pending | (request_core != reply_toggle) | clearing | ~settle[2] | memory_enable;

endmodule
