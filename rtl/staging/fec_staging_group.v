// Eight ports, four slot banks and the read stream of one slice.
module fec_staging_group (
  input clk_core,
  input rst_core_n,
  input scan_en,
  input [7:0] phy_valid,
  input [7:0] phy_grant,
  input [511:0] phy_data,
  input [7:0] port_enable,
  input [31:0] time_now,
  output reg [7:0] stg_slot_ready,
  output reg stg_next_valid,
  output reg [2:0] stg_next_port,
  output reg stg_rd_valid,
  output reg stg_rd_first,
  output reg stg_rd_last,
  output reg [63:0] stg_rd_data,
  output reg [2:0] stg_rd_port,
  output reg stg_rd_tail,
  output reg [31:0] stg_rd_time,
  output reg stg_rd_tail_end,
  output reg stg_rd_rebase,
  output reg [7:0] overflow
);

  // TIME COPY
  // Each group keeps its own copy of the time to cut the fan-out of the low
  // bits. It runs on the ungated clock, so it is current when the group wakes.
  //
  // A time load shows as a step other than 0 or 1. It starts the next of
  // four eras, which every word and slot keeps with its times. The times of
  // the three eras before run on beside the present one, so that a word is
  // stamped in the era it was captured in for up to three loads after it.
  reg [31:0] group_time;
  reg [31:0] era_time [0:3];
  reg [1:0] time_era;

  // The step is found by two compares rather than a subtraction, which
  // left the time input's path to the earlier era's time too long once placed.
  wire [31:0] group_next = group_time + 32'd1;
  wire time_held = time_now == group_time;
  wire time_stepped = time_now == group_next;
  wire time_load = ~time_held & ~time_stepped;

  always @(posedge clk_core) begin
    group_time <= time_now;
  end

  // The present era's entry is stale and never read. It takes the era's last
  // time at the load that ends it.
  wire [31:0] era_value [0:3];
  wire [7:0] era_low;

  genvar era;
  generate
    for (era = 0; era < 4; era = era + 1) begin : g_era
      always @(posedge clk_core) begin
        if (time_load & (time_era == era))
          era_time[era] <= group_time;
        else
          era_time[era] <= era_time[era] + {31'd0, time_stepped};
      end

      assign era_value[era] = (time_era == era) ? group_time : era_time[era];
      assign era_low[2 * era +: 2] = era_value[era][1:0];
    end
  endgenerate

  always @(posedge clk_core) begin
    if (!rst_core_n)
      time_era <= 2'd0;
    else if (time_load)
      time_era <= time_era + 2'd1;
  end

  // ROOT CLOCK GATE
  // The group's clock runs while a port is in grant or tail, a word is queued,
  // a slot is ready, a slot stream is under way, or a register still has to
  // return to idle.
  wire [7:0] port_busy;
  wire stream_busy;
  wire group_clk;
  wire group_enable = ~rst_core_n | (|port_busy) | stream_busy;

  fec_clock_gate u_root_gate (
    .clk(clk_core),
    .enable(group_enable),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  // PORTS
  // The stream reads a word's flags from its port a cycle after the bank
  // read is issued, from the registered slot and position, and picks the
  // port's registered flags a cycle later. A word ends a tail when the next
  // position follows a tail end, or, for the slot's last word, when the
  // slot says so.
  reg tag_slot;
  reg [4:0] tag_index;
  reg [4:0] tag_next;
  wire [7:0] write_hold;
  wire [7:0] write_grant;
  wire [7:0] write_request;
  wire [15:0] write_bank;
  wire [31:0] write_row;
  wire [511:0] write_data;
  wire [7:0] fill_slot;
  wire [47:0] fill_count;
  wire [7:0] accept;
  wire [7:0] accept_valid;
  wire [7:0] accept_slot;
  wire [47:0] accept_count;
  wire [7:0] accept_last_end;
  wire [79:0] accept_time;
  wire [15:0] accept_time_era;
  wire [15:0] accept_time_age;
  wire [7:0] accept_era_step;
  wire [7:0] read_tail;
  wire [7:0] read_tail_end;
  wire [7:0] read_era_step;
  wire [7:0] slot_ready;
  wire [7:0] port_overflow;

  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : g_port
      fec_staging_port u_port (
        .clk_core(group_clk),
        .clk_intake(clk_core),
        .rst_core_n(rst_core_n),
        .scan_en(scan_en),
        .phy_valid(phy_valid[port]),
        .phy_grant(phy_grant[port]),
        .phy_data(phy_data[64 * port + 63:64 * port]),
        .port_enable(port_enable[port]),
        .time_low({time_era, group_time[7:0]}),
        .era_low(era_low),
        .write_hold(write_hold[port]),
        .write_grant(write_grant[port]),
        .write_request(write_request[port]),
        .write_bank(write_bank[2 * port + 1:2 * port]),
        .write_row(write_row[4 * port + 3:4 * port]),
        .write_data(write_data[64 * port + 63:64 * port]),
        .fill_slot(fill_slot[port]),
        .fill_count(fill_count[6 * port + 5:6 * port]),
        .read_slot(tag_slot),
        .read_index(tag_index),
        .read_next(tag_next),
        .read_tail(read_tail[port]),
        .read_tail_end(read_tail_end[port]),
        .read_era_step(read_era_step[port]),
        .accept(accept[port]),
        .accept_valid(accept_valid[port]),
        .accept_slot(accept_slot[port]),
        .accept_count(accept_count[6 * port + 5:6 * port]),
        .accept_last_end(accept_last_end[port]),
        .accept_time(accept_time[10 * port + 9:10 * port]),
        .accept_time_era(accept_time_era[2 * port + 1:2 * port]),
        .accept_time_age(accept_time_age[2 * port + 1:2 * port]),
        .accept_era_step(accept_era_step[port]),
        .slot_ready(slot_ready[port]),
        .overflow(port_overflow[port]),
        .busy(port_busy[port])
      );
    end
  endgenerate

  // CREDITS AND OVERFLOWS
  // The overflow flags are registered here, so that the path to the ring node
  // across the partition starts from a flop.
  always @(posedge group_clk) begin
    if (!rst_core_n) begin
      stg_slot_ready <= 8'd0;
      overflow <= 8'd0;
    end
    else begin
      stg_slot_ready <= slot_ready;
      overflow <= port_overflow;
    end
  end

  // CHOOSER
  // The next slot is picked in round-robin order among the ports with a ready
  // slot, when no picked slot waits to start and no read is due after this
  // cycle: in the cycle of a slot's last read, or while the stream is idle.
  // The pick is taken in the next cycle and its first read follows one cycle
  // later, so a slot that was ready at the last read follows after one idle
  // cycle.
  reg chosen_valid;                 // picked in the previous cycle, taken now
  reg [2:0] chosen_port;
  reg [2:0] last_chosen;
  reg pending_valid;                // taken, waiting to start
  reg [2:0] pending_port;
  reg pending_slot;
  reg [4:0] pending_last;
  reg current_active;
  reg [2:0] current_port;
  reg current_slot;
  reg [4:0] current_index;          // next word to read
  reg [4:0] current_last;
  reg stream_idle;                  // no read in the previous cycle

  wire slot_ends = pending_valid ? (stream_idle & (pending_last == 5'd0)) : ~(current_active & (current_index != current_last));
  wire choose = ~chosen_valid & slot_ends & (accept_valid != 8'd0);

  reg [2:0] choice;
  integer offset;

  always @(*) begin
    choice = last_chosen;
    for (offset = 8; offset >= 1; offset = offset - 1) begin
      if (accept_valid[(last_chosen + offset) % 8])
        choice = (last_chosen + offset) % 8;
    end
  end

  always @(posedge group_clk) begin
    if (!rst_core_n) begin
      chosen_valid <= 1'b0;
      last_chosen <= 3'd7;
    end
    else begin
      chosen_valid <= choose;
      if (choose)
        last_chosen <= choice;
    end
    chosen_port <= choice;
  end

  // TAKE
  assign accept = {7'd0, chosen_valid} << chosen_port;
  wire accept_go = chosen_valid & accept_valid[chosen_port];
  wire chosen_slot = accept_slot[chosen_port];
  wire [5:0] chosen_count = accept_count[6 * chosen_port +: 6];
  wire chosen_last_end = accept_last_end[chosen_port];
  wire [9:0] chosen_time = accept_time[10 * chosen_port +: 10];
  wire [1:0] chosen_time_era = accept_time_era[2 * chosen_port +: 2];
  wire [1:0] chosen_time_age = accept_time_age[2 * chosen_port +: 2];
  wire chosen_era_step = accept_era_step[chosen_port];

  // Per-slot information of two taken slots. Takes are at least two cycles
  // apart, so an entry is written again at the earliest in the cycle in which
  // its slot's first word leaves.
  reg accept_entry;
  reg start_entry;
  reg [9:0] meta_time [0:1];
  reg [1:0] meta_time_era [0:1];
  reg [1:0] meta_time_age [0:1];
  reg [1:0] meta_era_step;
  reg meta_last_end [0:1];

  always @(posedge group_clk) begin
    if (accept_go) begin
      meta_time[accept_entry] <= chosen_time;
      meta_time_era[accept_entry] <= chosen_time_era;
      meta_time_age[accept_entry] <= chosen_time_age;
      meta_era_step[accept_entry] <= chosen_era_step;
      meta_last_end[accept_entry] <= chosen_last_end;
    end
  end

  // STREAM
  // The announcement leaves with the take, four cycles ahead of the slot's
  // first word at the pins.
  wire start = stream_idle & pending_valid;
  wire [4:0] chosen_last = chosen_count[4:0] - 5'd1;

  wire issue = start | current_active;
  wire [1:0] issue_bank = start ? 2'd0 : current_index[1:0];
  wire [2:0] issue_port = start ? pending_port : current_port;
  wire issue_slot = start ? pending_slot : current_slot;
  wire [4:0] issue_index = start ? 5'd0 : current_index;
  wire [3:0] issue_row = {issue_slot, issue_index[4:2]};
  wire issue_last = start ? (pending_last == 5'd0) : (current_index == current_last);

  always @(posedge group_clk) begin
    if (!rst_core_n) begin
      current_active <= 1'b0;
      stream_idle <= 1'b1;
      pending_valid <= 1'b0;
      accept_entry <= 1'b0;
      start_entry <= 1'b0;
      stg_next_valid <= 1'b0;
    end
    else begin
      current_active <= issue & ~issue_last;
      stream_idle <= ~issue;
      pending_valid <= accept_go | (pending_valid & ~start);
      if (accept_go)
        accept_entry <= ~accept_entry;
      if (start)
        start_entry <= ~start_entry;
      stg_next_valid <= accept_go;
    end
  end

  always @(posedge group_clk) begin
    if (start) begin
      current_port <= pending_port;
      current_slot <= pending_slot;
      current_last <= pending_last;
      current_index <= 5'd1;
    end
    else if (current_active) begin
      current_index <= current_index + 5'd1;
    end
    if (accept_go) begin
      pending_port <= chosen_port;
      pending_slot <= chosen_slot;
      pending_last <= chosen_last;
    end
    stg_next_port <= chosen_port;
  end

  // WRITE HOLD
  // A port's table is held in the cycle its slot is taken. A slot may
  // be refilled while it is streamed, but only behind the read.
  genvar hold_port;
  generate
    for (hold_port = 0; hold_port < 8; hold_port = hold_port + 1) begin : g_hold
      wire reading = current_active & (current_port == hold_port) & (current_slot == fill_slot[hold_port]) & (fill_count[6 * hold_port +: 6] >= {1'b0, current_index});
      wire waiting = pending_valid & (pending_port == hold_port) & (pending_slot == fill_slot[hold_port]);
      assign write_hold[hold_port] = reading | waiting;
    end
  endgenerate

  // A new slot always starts at bank 0. The start follows from two registers,
  // so the arbitration knows it early.
  wire [3:0] bank_busy;
  assign bank_busy[0] = (current_active & (current_index[1:0] == 2'd0)) | start;
  assign bank_busy[1] = current_active & (current_index[1:0] == 2'd1);
  assign bank_busy[2] = current_active & (current_index[1:0] == 2'd2);
  assign bank_busy[3] = current_active & (current_index[1:0] == 2'd3);

  // WRITE ARBITRATION AND BANKS
  // Reads have priority. Each bank serves the ports that target it in
  // round-robin order.
  wire [31:0] bank_grants;
  wire [3:0] bank_enables;
  wire [63:0] bank_read_data [0:3];

  genvar bank;
  genvar index;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire [7:0] requests;
      reg [2:0] pointer;
      reg enable_q;
      reg write_q;
      reg [6:0] address_q;
      reg [7:0] grant_q;

      for (index = 0; index < 8; index = index + 1) begin : g_request
        assign requests[index] = write_request[index] & (write_bank[2 * index +: 2] == bank);
      end

      wire [7:0] masked = requests & (8'hff << pointer);
      wire [7:0] pick = (masked != 8'd0) ? (masked & (~masked + 8'd1)) : (requests & (~requests + 8'd1));
      wire read_here = issue & (issue_bank == bank);
      wire [7:0] grant = bank_busy[bank] ? 8'd0 : pick;
      wire write_here = grant != 8'd0;

      reg [2:0] winner;
      reg [3:0] row;
      reg [63:0] data;
      integer port_index;

      // The word is selected in the cycle after the grant, straight into the
      // bank, whose address and enable were registered with the grant.
      always @(*) begin
        winner = 3'd0;
        row = 4'd0;
        data = 64'd0;
        for (port_index = 0; port_index < 8; port_index = port_index + 1) begin
          if (grant[port_index])
            winner = port_index[2:0];
          row = row | ({4{grant[port_index]}} & write_row[4 * port_index +: 4]);
          data = data | ({64{grant_q[port_index]}} & write_data[64 * port_index +: 64]);
        end
      end

      assign bank_grants[8 * bank +: 8] = grant;
      assign bank_enables[bank] = enable_q;

      always @(posedge group_clk) begin
        if (!rst_core_n) begin
          enable_q <= 1'b0;
          write_q <= 1'b0;
          pointer <= 3'd0;
        end
        else begin
          enable_q <= read_here | write_here;
          write_q <= ~read_here & write_here;
          if (write_here)
            pointer <= winner + 3'd1;
        end
      end

      always @(posedge group_clk) begin
        if (read_here)
          address_q <= {issue_port, issue_row};
        else if (write_here)
          address_q <= {winner, row};
        grant_q <= grant;
      end

      fec_ram_128x64 u_bank (
        .clk(group_clk),
        .enable(enable_q),
        .write(write_q),
        .address(address_q),
        .write_data(data),
        .read_data(bank_read_data[bank])
      );
    end
  endgenerate

  assign write_grant = bank_grants[7:0] | bank_grants[15:8] | bank_grants[23:16] | bank_grants[31:24];

  // READ PIPELINE
  // Issue in cycle 0, bank read at the end of cycle 1, landing register in
  // cycle 2, output flop in cycle 3: the word is at the slice's input flop in
  // cycle 5.
  reg [2:0] tag_valid;
  reg [1:0] tag_bank [0:2];
  reg [2:0] tag_first;
  reg [2:0] tag_last;
  reg [2:0] tag_entry;
  reg [2:0] tag_port [0:2];
  reg [1:0] tag_early;               // one of the slot's first two words
  reg tag_tail;
  reg tag_tail_end;
  reg tag_step;
  reg [63:0] landing [0:3];

  always @(posedge group_clk) begin
    if (!rst_core_n)
      tag_valid <= 3'd0;
    else
      tag_valid <= {tag_valid[1:0], issue};
  end

  always @(posedge group_clk) begin
    tag_bank[0] <= issue_bank;
    tag_first[0] <= start;
    tag_last[0] <= issue_last;
    tag_entry[0] <= start_entry;
    tag_port[0] <= issue_port;
    tag_early <= {tag_early[0], issue_index[4:1] == 4'd0};
    tag_slot <= issue_slot;
    tag_index <= issue_index;
    tag_next <= issue_index + 5'd1;
    tag_tail <= read_tail[tag_port[1]];
    tag_tail_end <= read_tail_end[tag_port[1]];
    tag_step <= read_era_step[tag_port[1]];
    tag_bank[1] <= tag_bank[0];
    tag_first[1] <= tag_first[0];
    tag_last[1] <= tag_last[0];
    tag_entry[1] <= tag_entry[0];
    tag_port[1] <= tag_port[0];
    tag_bank[2] <= tag_bank[1];
    tag_first[2] <= tag_first[1];
    tag_last[2] <= tag_last[1];
    tag_entry[2] <= tag_entry[1];
    tag_port[2] <= tag_port[1];
  end

  // The landing registers follow the banks in every cycle the group runs.
  always @(posedge group_clk) begin
    landing[0] <= bank_read_data[0];
    landing[1] <= bank_read_data[1];
    landing[2] <= bank_read_data[2];
    landing[3] <= bank_read_data[3];
  end

  assign stream_busy = (accept_valid != 8'd0) | chosen_valid | pending_valid | current_active | ~stream_idle | (|tag_valid) | stg_rd_valid | stg_next_valid | (|stg_slot_ready) | (|overflow) | (|bank_enables);

  // OUTPUT
  // The tables keep eight low bits of the time a slot's first word was
  // written, the era of that time, the word's capture era and its age in
  // quanta since capture. The full time is rebuilt from the present time of
  // the write's era, which holds while a slot is streamed within 256 quanta
  // (4 us) of its first word, far more than a slot waits at line rate.
  //
  // Every word carries its base on stg_rd_time, the first-word time in the
  // era of the word two positions back, since a delimiter found at a word
  // started there. The eras' times run on together, so that base is the
  // present time of the era less the distance back to the first word, which
  // is kept counting with the time. The slot's first two words take the era
  // of the port's word before the slot. A word whose era follows the word
  // before it is sent with stg_rd_rebase.
  //
  // The era and the distance are taken a cycle ahead, and the subtraction
  // follows in the output cycle.
  wire output_first = tag_valid[2] & tag_first[2];
  wire rebuild_first = tag_valid[1] & tag_first[1];
  wire [9:0] slot_mark = meta_time[tag_entry[1]];
  wire [31:0] write_now = era_value[meta_time_era[tag_entry[1]]];
  wire [7:0] time_since = write_now[7:0] - slot_mark[7:0];
  wire [1:0] slot_prior_era = slot_mark[9:8] - {1'b0, meta_era_step[tag_entry[1]]};
  reg [1:0] slot_era;               // era of the slot's first word
  reg [1:0] prior_era;              // era of the port's word before it
  reg [1:0] word_era;               // era of the word output in the cycle before
  reg [8:0] slot_back;              // quanta since the first word's capture
  reg [31:0] base_time;
  reg [8:0] base_back;
  reg slot_last_end;

  wire [8:0] back_now = rebuild_first ? {1'b0, time_since} + {7'd0, meta_time_age[tag_entry[1]]} : slot_back;
  wire [1:0] base_era = rebuild_first ? slot_prior_era : (tag_early[1] ? prior_era : word_era);
  wire [1:0] output_era = tag_first[2] ? slot_era : word_era + {1'b0, tag_step};

  // The entry may be taken again once the slot's first word has left, so the
  // last word's end and the eras are copied with the first word.
  always @(posedge group_clk) begin
    if (rebuild_first) begin
      slot_last_end <= meta_last_end[tag_entry[1]];
      slot_era <= slot_mark[9:8];
      prior_era <= slot_prior_era;
    end
    if (tag_valid[2])
      word_era <= output_era;
    slot_back <= back_now + {8'd0, time_stepped};
    base_time <= era_value[base_era];
    base_back <= back_now;
  end

  always @(posedge group_clk) begin
    if (!rst_core_n) begin
      stg_rd_valid <= 1'b0;
      stg_rd_first <= 1'b0;
      stg_rd_last <= 1'b0;
      stg_rd_tail <= 1'b0;
      stg_rd_tail_end <= 1'b0;
      stg_rd_rebase <= 1'b0;
    end
    else begin
      stg_rd_valid <= tag_valid[2];
      stg_rd_first <= output_first;
      stg_rd_last <= tag_valid[2] & tag_last[2];
      stg_rd_tail <= tag_valid[2] & tag_tail;
      stg_rd_tail_end <= tag_valid[2] & (tag_last[2] ? slot_last_end : tag_tail_end);
      stg_rd_rebase <= tag_valid[2] & tag_step;
    end
  end

  always @(posedge group_clk) begin
    stg_rd_data <= landing[tag_bank[2]];
    stg_rd_port <= tag_port[2];
    if (tag_valid[2])
      stg_rd_time <= base_time - {23'd0, base_back};
  end

endmodule
