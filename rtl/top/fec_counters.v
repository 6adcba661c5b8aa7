// Error counters of the 32 ports, updated read-modify-write in one 128x64.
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
  reg [3:0] event_valid;
  reg [47:0] event_word;

  always @(posedge unit_clk) begin
    if (!rst_core_n)
      event_valid <= 4'd0;
    else
      event_valid <= evt_valid;
  end

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_input
      always @(posedge unit_clk) begin
        if (evt_valid[slice])
          event_word[12 * slice +: 12] <= {evt_port[3 * slice +: 3], evt_corrected[slice], evt_symbols[6 * slice +: 6], evt_uncorrectable[slice], evt_late[slice]};
      end
    end
  endgenerate

  // EVENT QUEUES
  wire [3:0] head_valid;
  wire [47:0] head_event;
  wire [3:0] pop;

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_queue
      fec_event_queue u_queue (
        .clk(unit_clk),
        .rst_n(rst_core_n),
        .push(event_valid[slice]),
        .push_event(event_word[12 * slice +: 12]),
        .pop(pop[slice]),
        .head_valid(head_valid[slice]),
        .head_event(head_event[12 * slice +: 12])
      );
    end
  endgenerate

  // CLEAR AFTER RESET
  // The counters are cleared after a core reset unless the ring side reports
  // that they were cleared since its own reset, so a core reset alone keeps
  // them and power-up starts them from zero.
  reg [2:0] settle;
  reg clearing;
  reg [6:0] clear_address;

  // OPERATION CHOICE
  // One operation every second cycle: a read on even cycles, the write-back
  // of the operation two slots earlier on odd cycles. The odd cycle chooses
  // the queue and takes its head apart into registers: the first counter it
  // still needs and whether that is its last. The even cycle issues it. A
  // head can change at the end of the odd cycle only if it was absent or
  // wanted nothing, so the chosen head is still the one taken apart.
  reg phase;
  reg [3:0] done_ops [0:3];         // counters already updated for each queue head
  reg [1:0] turn;

  // A ring request is also seen in the odd cycle, so that the even cycle's
  // issue and queue pops start from flops. A request that arrives in the
  // even cycle waits for the next slot.
  reg request_ready;

  always @(posedge unit_clk) begin
    if (!rst_core_n)
      request_ready <= 1'b0;
    else
      request_ready <= phase & request_pending;
  end

  wire issue_slot = ~phase & settle[2];
  wire take_clear = issue_slot & clearing;
  wire take_request = issue_slot & ~clearing & request_ready;
  wire take_event_slot = issue_slot & ~clearing & ~request_ready;

  // odd cycle: each head apart, and the round robin from the queue after
  // the last one served
  wire [3:0] head_any;
  reg [3:0] choice;
  reg [3:0] chosen_queue;
  reg [3:0] ready_last;
  reg [7:0] ready_counter;

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_head
      wire [11:0] event_bits = head_event[12 * slice +: 12];
      wire [3:0] wanted = {event_bits[0], event_bits[1], event_bits[7:2] != 6'd0, event_bits[8]};
      wire [3:0] left = wanted & ~done_ops[slice];

      assign head_any[slice] = head_valid[slice] & (left != 4'd0);

      always @(posedge unit_clk) begin
        if (phase) begin
          ready_last[slice] <= (left & (left - 4'd1)) == 4'd0;
          ready_counter[2 * slice +: 2] <= left[0] ? 2'd0 : (left[1] ? 2'd1 : (left[2] ? 2'd2 : 2'd3));
        end
      end
    end
  endgenerate

  integer step;
  integer queue_index;

  always @(*) begin
    choice = 4'd0;
    for (step = 3; step >= 0; step = step - 1) begin
      queue_index = ({30'd0, turn} + step) % 4;
      if (head_any[queue_index])
        choice = 4'd1 << queue_index;
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_core_n)
      chosen_queue <= 4'd0;
    else if (phase)
      chosen_queue <= choice;
  end

  // even cycle: the chosen head's operation
  reg [1:0] chosen_counter;
  reg [11:0] chosen_event;
  reg chosen_finished;

  always @(*) begin
    chosen_counter = 2'd0;
    chosen_event = 12'd0;
    chosen_finished = 1'b0;
    for (step = 0; step < 4; step = step + 1) begin
      chosen_counter = chosen_counter | ({2{chosen_queue[step]}} & ready_counter[2 * step +: 2]);
      chosen_event = chosen_event | ({12{chosen_queue[step]}} & head_event[12 * step +: 12]);
      chosen_finished = chosen_finished | (chosen_queue[step] & ready_last[step]);
    end
  end

  wire [1:0] chosen_slice = {chosen_queue[3] | chosen_queue[2], chosen_queue[3] | chosen_queue[1]};
  wire [3:0] chosen_bit = 4'd1 << chosen_counter;
  wire take_event = take_event_slot & (chosen_queue != 4'd0);

  // An event with nothing to count leaves its queue at once.
  wire [3:0] empty_head;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_empty
      assign empty_head[slice] = head_valid[slice] & ~head_event[12 * slice + 8] & (head_event[12 * slice + 2 +: 6] == 6'd0) & ~head_event[12 * slice + 1] & ~head_event[12 * slice];
    end
  endgenerate

  assign pop = empty_head | ({4{take_event & chosen_finished}} & chosen_queue);

  always @(posedge unit_clk) begin
    if (!rst_core_n) begin
      phase <= 1'b0;
      turn <= 2'd0;
      done_ops[0] <= 4'd0;
      done_ops[1] <= 4'd0;
      done_ops[2] <= 4'd0;
      done_ops[3] <= 4'd0;
    end
    else begin
      phase <= ~phase;
      if (take_event) begin
        if (chosen_finished) begin
          done_ops[chosen_slice] <= 4'd0;
          turn <= chosen_slice + 2'd1;
        end
        else begin
          done_ops[chosen_slice] <= done_ops[chosen_slice] | chosen_bit;
        end
      end
    end
  end

  always @(posedge unit_clk) begin
    if (!rst_core_n) begin
      settle <= 3'd0;
      clearing <= 1'b0;
      clear_address <= 7'd0;
      clear_done <= 1'b0;
    end
    else begin
      if (~settle[2])
        settle <= settle + 3'd1;
      if (settle == 3'd3) begin
        clearing <= ~valid_core;
        clear_done <= valid_core;
      end
      if (take_clear) begin
        clear_address <= clear_address + 7'd1;
        if (clear_address == 7'd127) begin
          clearing <= 1'b0;
          clear_done <= 1'b1;
        end
      end
    end
  end

  // OPERATION PIPELINE
  // Issue, bank read, landing, low half add, high half carry, write-back. The
  // two operations before the one in the low half add have not yet been
  // written, so their results are taken through a bypass.
  reg [5:0] stage_valid;
  reg [6:0] stage_address [0:5];
  reg [5:0] stage_increment [0:5];
  reg [5:0] stage_clear;
  reg [5:0] stage_write;
  reg [5:0] stage_reply;

  wire [6:0] issue_address = take_clear ? clear_address : (take_request ? request_address : {chosen_slice, chosen_event[11:9], chosen_counter});
  wire [5:0] issue_increment = (chosen_counter == 2'd1) ? chosen_event[7:2] : 6'd1;
  wire issue_memory = take_clear | take_event | (take_request & (request_kind != KIND_TIME));

  always @(posedge unit_clk) begin
    if (!rst_core_n) begin
      stage_valid <= 6'd0;
      request_seen <= request_core;
    end
    else begin
      stage_valid <= {stage_valid[4:0], issue_memory};
      if (take_request)
        request_seen <= request_core;
    end
  end

  always @(posedge unit_clk) begin
    stage_address[0] <= issue_address;
    stage_increment[0] <= take_event ? issue_increment : 6'd0;
    stage_clear[0] <= take_clear | (take_request & (request_kind == KIND_CLEAR));
    stage_write[0] <= take_clear | take_event | (take_request & (request_kind == KIND_CLEAR));
    stage_reply[0] <= take_request;
    for (step = 1; step < 6; step = step + 1) begin
      stage_address[step] <= stage_address[step - 1];
      stage_increment[step] <= stage_increment[step - 1];
      stage_clear[step] <= stage_clear[step - 1];
      stage_write[step] <= stage_write[step - 1];
      stage_reply[step] <= stage_reply[step - 1];
    end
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
    if (!rst_core_n) begin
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

  always @(posedge unit_clk) begin
    if (stage_clear[2]) begin
      low_sum <= 33'd0;
      high_value <= 32'd0;
    end
    else begin
      low_sum <= {1'b0, current[31:0]} + {27'd0, stage_increment[2]};
      high_value <= current[63:32];
    end
    result <= {high_value + {31'd0, low_sum[32]}, low_sum[31:0]};
  end

  // The result of the operation leaving the high half add becomes the near
  // bypass, the previous near one the far bypass.
  always @(posedge unit_clk) begin
    if (!rst_core_n) begin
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

  assign unit_busy = (|evt_valid) | (|event_valid) | (|head_valid) | (|stage_valid) | request_pending | (request_core != reply_toggle) | clearing | ~settle[2] | memory_enable;

endmodule
