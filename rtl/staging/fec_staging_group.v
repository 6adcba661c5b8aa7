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
  input stg_req_valid,
  input [2:0] stg_req_port,
  output reg [7:0] stg_slot_ready,
  output reg stg_rd_valid,
  output reg stg_rd_first,
  output reg stg_rd_last,
  output reg [63:0] stg_rd_data,
  output reg [2:0] stg_rd_port,
  output reg [5:0] stg_rd_count,
  output reg [5:0] stg_rd_close,
  output reg [5:0] stg_rd_open,
  output reg [31:0] stg_rd_time,
  output reg [31:0] stg_rd_open_time,
  output reg stg_rd_tail_end,
  output reg [7:0] overflow
);

  // TIME COPY
  // Each group keeps its own copy of the time to cut the fan-out of the low
  // bits. It runs on the ungated clock, so it is current when the group wakes.
  //
  // A time load shows as a step other than 0 or 1. It toggles the era that
  // every slot keeps with its times, and old_time carries the time of the
  // era before on, so that a slot filled before a load and read after it is
  // stamped in the time it was filled in. One load per slot is covered.
  reg [31:0] group_time;
  reg [31:0] old_time;
  reg time_era;

  wire [31:0] time_step = time_now - group_time;
  wire time_load = time_step[31:1] != 31'd0;

  always @(posedge clk_core) begin
    group_time <= time_now;
    old_time <= time_load ? group_time : old_time + {31'd0, time_step[0]};
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      time_era <= 1'b0;
    else if (time_load)
      time_era <= ~time_era;
  end

  // ROOT CLOCK GATE
  // The group's clock runs while a port is in grant or tail, a word is queued,
  // a request or a slot stream is under way, or a register still has to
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

  // REQUEST INPUT
  reg request_valid;
  reg [2:0] request_port;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_valid <= 1'b0;
      request_port <= 3'd0;
    end
    else begin
      request_valid <= stg_req_valid;
      request_port <= stg_req_port;
    end
  end

  // PORTS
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
  wire [47:0] accept_close;
  wire [47:0] accept_open;
  wire [71:0] accept_time;
  wire [15:0] accept_time_age;
  wire [71:0] accept_open_time;
  wire [15:0] accept_open_age;
  wire [7:0] accept_tail_end;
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
        .write_hold(write_hold[port]),
        .write_grant(write_grant[port]),
        .write_request(write_request[port]),
        .write_bank(write_bank[2 * port + 1:2 * port]),
        .write_row(write_row[4 * port + 3:4 * port]),
        .write_data(write_data[64 * port + 63:64 * port]),
        .fill_slot(fill_slot[port]),
        .fill_count(fill_count[6 * port + 5:6 * port]),
        .accept(accept[port]),
        .accept_valid(accept_valid[port]),
        .accept_slot(accept_slot[port]),
        .accept_count(accept_count[6 * port + 5:6 * port]),
        .accept_close(accept_close[6 * port + 5:6 * port]),
        .accept_open(accept_open[6 * port + 5:6 * port]),
        .accept_time(accept_time[9 * port + 8:9 * port]),
        .accept_time_age(accept_time_age[2 * port + 1:2 * port]),
        .accept_open_time(accept_open_time[9 * port + 8:9 * port]),
        .accept_open_age(accept_open_age[2 * port + 1:2 * port]),
        .accept_tail_end(accept_tail_end[port]),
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

  // ACCEPT
  assign accept = {7'd0, request_valid} << request_port;
  wire accept_go = request_valid & accept_valid[request_port];
  wire chosen_slot = accept_slot[request_port];
  wire [5:0] chosen_count = accept_count[6 * request_port +: 6];
  wire [5:0] chosen_close = accept_close[6 * request_port +: 6];
  wire [5:0] chosen_open = accept_open[6 * request_port +: 6];
  wire [8:0] chosen_time = accept_time[9 * request_port +: 9];
  wire [1:0] chosen_time_age = accept_time_age[2 * request_port +: 2];
  wire [8:0] chosen_open_time = accept_open_time[9 * request_port +: 9];
  wire [1:0] chosen_open_age = accept_open_age[2 * request_port +: 2];
  wire chosen_tail_end = accept_tail_end[request_port];

  // Per-slot information of two accepted slots. The slice has at most two
  // requests without a first word, so an entry is reused only after its
  // first word has left.
  reg accept_entry;
  reg start_entry;
  reg [5:0] meta_count [0:1];
  reg [5:0] meta_close [0:1];
  reg [5:0] meta_open [0:1];
  reg [8:0] meta_time [0:1];
  reg [1:0] meta_time_age [0:1];
  reg [8:0] meta_open_time [0:1];
  reg [1:0] meta_open_age [0:1];
  reg meta_tail_end [0:1];

  always @(posedge group_clk) begin
    if (accept_go) begin
      meta_count[accept_entry] <= chosen_count;
      meta_close[accept_entry] <= chosen_close[5] ? chosen_close : 6'd0;
      meta_open[accept_entry] <= chosen_open[5] ? chosen_open : 6'd0;
      meta_time[accept_entry] <= chosen_time;
      meta_time_age[accept_entry] <= chosen_time_age;
      meta_open_time[accept_entry] <= chosen_open_time;
      meta_open_age[accept_entry] <= chosen_open_age;
      meta_tail_end[accept_entry] <= chosen_tail_end;
    end
  end

  // STREAM
  // Up to two accepted slots wait for the stream, oldest in entry 0.
  //
  // A slot of one word is followed by two idle cycles instead of one. The
  // slice fetches the next port's partial syndromes only once the one-word
  // slot's first word is in, and with a single idle cycle they would land a
  // cycle after the swap that needs them.
  reg current_active;
  reg [2:0] current_port;
  reg current_slot;
  reg [4:0] current_index;          // next word to read
  reg [4:0] current_last;
  reg [1:0] gap;                    // idle cycles left before a start
  reg stream_idle;                  // neither streaming nor in a gap
  reg [1:0] pending_valid;
  reg [2:0] pending_port [0:1];
  reg pending_slot [0:1];
  reg [4:0] pending_last [0:1];

  // The idle state is registered on its own, since the bank arbitration of
  // every port waits for it.
  wire can_start = stream_idle;
  wire start_pending = can_start & pending_valid[0];
  wire start_accept = can_start & ~pending_valid[0] & accept_go;
  wire start = start_pending | start_accept;
  wire to_pending = accept_go & ~start_accept;
  wire [4:0] chosen_last = chosen_count[4:0] - 5'd1;

  wire [2:0] start_port = pending_valid[0] ? pending_port[0] : request_port;
  wire start_slot = pending_valid[0] ? pending_slot[0] : chosen_slot;
  wire [4:0] start_last = pending_valid[0] ? pending_last[0] : chosen_last;

  // A new slot goes behind the waiting ones, one place lower when entry 0
  // starts in the same cycle.
  wire shift_pending = start_pending & pending_valid[1];
  wire load_first = to_pending & (start_pending ? ~pending_valid[1] : ~pending_valid[0]);
  wire load_second = to_pending & ~load_first;

  wire issue = start | current_active;
  wire [1:0] issue_bank = start ? 2'd0 : current_index[1:0];
  wire [2:0] issue_port = start ? start_port : current_port;
  wire [3:0] issue_row = start ? {start_slot, 3'd0} : {current_slot, current_index[4:2]};
  wire issue_last = start ? (start_last == 5'd0) : (current_index == current_last);

  always @(posedge group_clk) begin
    if (!rst_core_n) begin
      current_active <= 1'b0;
      gap <= 2'd0;
      stream_idle <= 1'b1;
      pending_valid <= 2'b00;
      accept_entry <= 1'b0;
      start_entry <= 1'b0;
    end
    else begin
      current_active <= issue & ~issue_last;
      gap <= (issue & issue_last) ? {start, ~start} : {1'b0, gap[1]};
      stream_idle <= ~issue & ~gap[1];
      pending_valid[0] <= to_pending | pending_valid[1] | (pending_valid[0] & ~start_pending);
      pending_valid[1] <= load_second | (pending_valid[1] & ~start_pending);
      if (accept_go)
        accept_entry <= ~accept_entry;
      if (start)
        start_entry <= ~start_entry;
    end
  end

  always @(posedge group_clk) begin
    if (start) begin
      current_port <= start_port;
      current_slot <= start_slot;
      current_last <= start_last;
      current_index <= 5'd1;
    end
    else if (current_active) begin
      current_index <= current_index + 5'd1;
    end
    if (shift_pending) begin
      pending_port[0] <= pending_port[1];
      pending_slot[0] <= pending_slot[1];
      pending_last[0] <= pending_last[1];
    end
    else if (load_first) begin
      pending_port[0] <= request_port;
      pending_slot[0] <= chosen_slot;
      pending_last[0] <= chosen_last;
    end
    if (load_second) begin
      pending_port[1] <= request_port;
      pending_slot[1] <= chosen_slot;
      pending_last[1] <= chosen_last;
    end
  end

  // WRITE HOLD
  // A port's table is held in the cycle its request is accepted. A slot may
  // be refilled while it is streamed, but only behind the read.
  genvar hold_port;
  generate
    for (hold_port = 0; hold_port < 8; hold_port = hold_port + 1) begin : g_hold
      wire reading = current_active & (current_port == hold_port) & (current_slot == fill_slot[hold_port]) & (fill_count[6 * hold_port +: 6] >= {1'b0, current_index});
      wire waiting_first = pending_valid[0] & (pending_port[0] == hold_port) & (pending_slot[0] == fill_slot[hold_port]);
      wire waiting_second = pending_valid[1] & (pending_port[1] == hold_port) & (pending_slot[1] == fill_slot[hold_port]);
      wire waiting = waiting_first | waiting_second;
      assign write_hold[hold_port] = reading | waiting;
    end
  endgenerate

  // A new slot always starts at bank 0. Bank 0 is kept from writes in every
  // cycle that could start one, so that the arbitration does not wait for the
  // start decision.
  wire [3:0] bank_busy;
  assign bank_busy[0] = (current_active & (current_index[1:0] == 2'd0)) | (can_start & (request_valid | pending_valid[0]));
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
  // Request at the slice's output flop in cycle 0, staging input flop and
  // issue in cycle 1, bank read at the end of cycle 2, landing register in
  // cycle 3, output flop in cycle 4: the first word is at the slice's input
  // flop in cycle 6.
  reg [2:0] tag_valid;
  reg [1:0] tag_bank [0:2];
  reg [2:0] tag_first;
  reg [2:0] tag_last;
  reg [2:0] tag_entry;
  reg [2:0] tag_port [0:2];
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

  assign stream_busy = request_valid | current_active | (|gap) | (|pending_valid) | (|tag_valid) | stg_rd_valid | (|stg_slot_ready) | (|overflow) | (|bank_enables);

  // OUTPUT
  // The tables keep eight low bits of the time a word was written, its era
  // and its age in quanta since capture. The full time is rebuilt from the
  // present time of that era, which holds while a slot is streamed within 256
  // quanta (4 us) of its first word, far more than a slot waits at line rate.
  //
  // The distances back are taken a cycle ahead, with the time of that cycle,
  // and the subtraction follows in the output cycle.
  wire output_first = tag_valid[2] & tag_first[2];
  wire rebuild_first = tag_valid[1] & tag_first[1];
  wire [8:0] slot_mark = meta_time[tag_entry[1]];
  wire [8:0] open_mark = meta_open_time[tag_entry[1]];
  wire [31:0] slot_now = (slot_mark[8] == time_era) ? group_time : old_time;
  wire [31:0] open_now = (open_mark[8] == time_era) ? group_time : old_time;
  wire [7:0] time_since = slot_now[7:0] - slot_mark[7:0];
  wire [7:0] open_since = open_now[7:0] - open_mark[7:0];
  reg [31:0] rebuild_time;
  reg [31:0] rebuild_open_time;
  reg [8:0] time_back;
  reg [8:0] open_back;

  always @(posedge group_clk) begin
    if (rebuild_first) begin
      rebuild_time <= slot_now;
      rebuild_open_time <= open_now;
      time_back <= {1'b0, time_since} + {7'd0, meta_time_age[tag_entry[1]]};
      open_back <= {1'b0, open_since} + {7'd0, meta_open_age[tag_entry[1]]};
    end
  end

  always @(posedge group_clk) begin
    if (!rst_core_n) begin
      stg_rd_valid <= 1'b0;
      stg_rd_first <= 1'b0;
      stg_rd_last <= 1'b0;
    end
    else begin
      stg_rd_valid <= tag_valid[2];
      stg_rd_first <= output_first;
      stg_rd_last <= tag_valid[2] & tag_last[2];
    end
  end

  always @(posedge group_clk) begin
    stg_rd_data <= landing[tag_bank[2]];
    stg_rd_port <= tag_port[2];
    if (output_first) begin
      stg_rd_count <= meta_count[tag_entry[2]];
      stg_rd_close <= meta_close[tag_entry[2]];
      stg_rd_open <= meta_open[tag_entry[2]];
      stg_rd_time <= rebuild_time - {23'd0, time_back};
      stg_rd_open_time <= meta_open[tag_entry[2]][5] ? rebuild_open_time - {23'd0, open_back} : 32'd0;
      stg_rd_tail_end <= meta_tail_end[tag_entry[2]];
    end
  end

endmodule
