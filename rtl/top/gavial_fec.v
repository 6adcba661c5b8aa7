// Top level: staging, four slices, MPCP time, error counters, ring and MAC stages.
module gavial_fec (
  input clk_core,
  input rst_core_n,
  input clk_ring,
  input rst_ring_n,
  input clk_ref,
  input rst_ref_n,
  input [31:0] phy_valid,
  input [31:0] phy_grant,
  input [2047:0] phy_data,
  output [3:0] mac_valid,
  output [3:0] mac_sop,
  output [3:0] mac_eop,
  output [19:0] mac_port,
  output [7:0] mac_header,
  output [255:0] mac_data,
  output [127:0] mac_time,
  input ring_in_valid,
  input ring_in_write,
  input ring_in_ack,
  input [15:0] ring_in_addr,
  input [31:0] ring_in_data,
  output ring_out_valid,
  output ring_out_write,
  output ring_out_ack,
  output [15:0] ring_out_addr,
  output [31:0] ring_out_data,
  input tref_load,
  input [31:0] tref_time,
  input scan_en,
  input [79:0] scan_in,
  output [79:0] scan_out
);

  // RESET SYNCHRONIZERS
  wire core_reset_sync;
  wire ring_reset_sync;
  wire ref_reset_sync;

  fec_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(core_reset_sync)
  );

  fec_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .rst_async_n(rst_ring_n),
    .rst_sync_n(ring_reset_sync)
  );

  fec_reset_sync u_ref_reset_sync (
    .clk(clk_ref),
    .rst_async_n(rst_ref_n),
    .rst_sync_n(ref_reset_sync)
  );

  // RESET DISTRIBUTION
  // The core reset crosses the die to the staging and the slices through two
  // registers, one near the synchronizer and one near each partition's pin.
  reg core_reset_top;
  reg core_reset_trunk;
  reg core_reset_staging;
  reg [3:0] core_reset_slice;
  reg ring_reset_top;
  reg ring_reset_staging;
  reg [3:0] ring_reset_slice;
  reg ref_reset_top;

  always @(posedge clk_core) begin
    core_reset_top <= core_reset_sync;
    core_reset_trunk <= core_reset_sync;
    core_reset_staging <= core_reset_trunk;
    core_reset_slice <= {4{core_reset_trunk}};
  end

  always @(posedge clk_ring) begin
    ring_reset_top <= ring_reset_sync;
    ring_reset_staging <= ring_reset_sync;
    ring_reset_slice <= {4{ring_reset_sync}};
  end

  always @(posedge clk_ref) begin
    ref_reset_top <= ref_reset_sync;
  end

  // MPCP TIME
  // The staging's copy runs ahead by the four registers between the time
  // base and the staging's intake (staging_time here, then time_now and
  // group_time in the staging, then the intake register itself), so that a
  // word is stamped with the time at which it was at the PHY pins.
  wire [31:0] time_core;
  wire [31:0] time_lead;
  reg [31:0] staging_time;

  fec_time_base #(
    .LEAD_CYCLES(4)
  ) u_time_base (
    .clk_ref(clk_ref),
    .rst_ref_n(ref_reset_top),
    .clk_core(clk_core),
    .tref_load(tref_load),
    .tref_time(tref_time),
    .time_core(time_core),
    .time_lead(time_lead)
  );

  always @(posedge clk_core) begin
    staging_time <= time_lead;
  end

  // STAGING
  wire [31:0] stg_slot_ready;
  wire [3:0] stg_next_valid;
  wire [11:0] stg_next_port;
  wire [3:0] stg_rd_valid;
  wire [3:0] stg_rd_first;
  wire [3:0] stg_rd_last;
  wire [255:0] stg_rd_data;
  wire [11:0] stg_rd_port;
  wire [3:0] stg_rd_tail;
  wire [127:0] stg_rd_time;
  wire [3:0] stg_rd_tail_end;
  wire [3:0] stg_rd_rebase;

  // ring segments: 0 top node to staging, 1 staging to slice 0, ... 5 slice 3 to exit
  wire [5:0] segment_valid;
  wire [5:0] segment_write;
  wire [5:0] segment_ack;
  wire [95:0] segment_addr;
  wire [191:0] segment_data;

  fec_staging u_staging (
    .clk_core(clk_core),
    .rst_core_n(core_reset_staging),
    .clk_ring(clk_ring),
    .rst_ring_n(ring_reset_staging),
    .phy_valid(phy_valid),
    .phy_grant(phy_grant),
    .phy_data(phy_data),
    .mpcp_time(staging_time),
    .stg_slot_ready(stg_slot_ready),
    .stg_next_valid(stg_next_valid),
    .stg_next_port(stg_next_port),
    .stg_rd_valid(stg_rd_valid),
    .stg_rd_first(stg_rd_first),
    .stg_rd_last(stg_rd_last),
    .stg_rd_data(stg_rd_data),
    .stg_rd_port(stg_rd_port),
    .stg_rd_tail(stg_rd_tail),
    .stg_rd_time(stg_rd_time),
    .stg_rd_tail_end(stg_rd_tail_end),
    .stg_rd_rebase(stg_rd_rebase),
    .ring_in_valid(segment_valid[0]),
    .ring_in_write(segment_write[0]),
    .ring_in_ack(segment_ack[0]),
    .ring_in_addr(segment_addr[15:0]),
    .ring_in_data(segment_data[31:0]),
    .ring_out_valid(segment_valid[1]),
    .ring_out_write(segment_write[1]),
    .ring_out_ack(segment_ack[1]),
    .ring_out_addr(segment_addr[31:16]),
    .ring_out_data(segment_data[63:32]),
    .scan_en(scan_en),
    .scan_in(scan_in[75:64]),
    .scan_out(scan_out[75:64])
  );

  // SLICES
  wire [3:0] slice_mac_valid;
  wire [3:0] slice_mac_sop;
  wire [3:0] slice_mac_eop;
  wire [19:0] slice_mac_port;
  wire [7:0] slice_mac_header;
  wire [255:0] slice_mac_data;
  wire [127:0] slice_mac_time;
  wire [3:0] evt_valid;
  wire [11:0] evt_port;
  wire [3:0] evt_corrected;
  wire [23:0] evt_symbols;
  wire [3:0] evt_uncorrectable;
  wire [3:0] evt_late;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      fec_slice u_slice (
        .clk_core(clk_core),
        .rst_core_n(core_reset_slice[slice]),
        .clk_ring(clk_ring),
        .rst_ring_n(ring_reset_slice[slice]),
        .slice_id(slice[1:0]),
        .stg_slot_ready(stg_slot_ready[8 * slice +: 8]),
        .stg_next_valid(stg_next_valid[slice]),
        .stg_next_port(stg_next_port[3 * slice +: 3]),
        .stg_rd_valid(stg_rd_valid[slice]),
        .stg_rd_first(stg_rd_first[slice]),
        .stg_rd_last(stg_rd_last[slice]),
        .stg_rd_data(stg_rd_data[64 * slice +: 64]),
        .stg_rd_port(stg_rd_port[3 * slice +: 3]),
        .stg_rd_tail(stg_rd_tail[slice]),
        .stg_rd_time(stg_rd_time[32 * slice +: 32]),
        .stg_rd_tail_end(stg_rd_tail_end[slice]),
        .stg_rd_rebase(stg_rd_rebase[slice]),
        .mac_valid(slice_mac_valid[slice]),
        .mac_port(slice_mac_port[5 * slice +: 5]),
        .mac_sop(slice_mac_sop[slice]),
        .mac_eop(slice_mac_eop[slice]),
        .mac_header(slice_mac_header[2 * slice +: 2]),
        .mac_data(slice_mac_data[64 * slice +: 64]),
        .mac_time(slice_mac_time[32 * slice +: 32]),
        .evt_valid(evt_valid[slice]),
        .evt_port(evt_port[3 * slice +: 3]),
        .evt_corrected(evt_corrected[slice]),
        .evt_symbols(evt_symbols[6 * slice +: 6]),
        .evt_uncorrectable(evt_uncorrectable[slice]),
        .evt_late(evt_late[slice]),
        .ring_in_valid(segment_valid[slice + 1]),
        .ring_in_write(segment_write[slice + 1]),
        .ring_in_ack(segment_ack[slice + 1]),
        .ring_in_addr(segment_addr[16 * (slice + 1) +: 16]),
        .ring_in_data(segment_data[32 * (slice + 1) +: 32]),
        .ring_out_valid(segment_valid[slice + 2]),
        .ring_out_write(segment_write[slice + 2]),
        .ring_out_ack(segment_ack[slice + 2]),
        .ring_out_addr(segment_addr[16 * (slice + 2) +: 16]),
        .ring_out_data(segment_data[32 * (slice + 2) +: 32]),
        .scan_en(scan_en),
        .scan_in(scan_in[16 * slice +: 16]),
        .scan_out(scan_out[16 * slice +: 16])
      );
    end
  endgenerate

  // MAC STAGES
  // One stage per stream at the north pins, each behind its own root gate.
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_mac
      wire stage_clk;
      reg valid;
      reg sop;
      reg eop;
      reg [4:0] port;
      reg [1:0] header;
      reg [63:0] data;
      reg [31:0] stamp;

      fec_clock_gate u_root_gate (
        .clk(clk_core),
        .enable(~core_reset_top | slice_mac_valid[slice] | valid),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      always @(posedge stage_clk) begin
        if (!core_reset_top)
          valid <= 1'b0;
        else
          valid <= slice_mac_valid[slice];
        sop <= slice_mac_sop[slice];
        eop <= slice_mac_eop[slice];
        port <= slice_mac_port[5 * slice +: 5];
        header <= slice_mac_header[2 * slice +: 2];
        data <= slice_mac_data[64 * slice +: 64];
        stamp <= slice_mac_time[32 * slice +: 32];
      end

      assign mac_valid[slice] = valid;
      assign mac_sop[slice] = sop;
      assign mac_eop[slice] = eop;
      assign mac_port[5 * slice +: 5] = port;
      assign mac_header[2 * slice +: 2] = header;
      assign mac_data[64 * slice +: 64] = data;
      assign mac_time[32 * slice +: 32] = stamp;
    end
  endgenerate

  // ERROR COUNTERS
  wire request_toggle;
  wire [1:0] request_kind;
  wire [6:0] request_address;
  wire reply_toggle;
  wire [63:0] reply_data;
  wire counters_valid;
  wire clear_done;

  fec_counters u_counters (
    .clk_core(clk_core),
    .rst_core_n(core_reset_top),
    .scan_en(scan_en),
    .evt_valid(evt_valid),
    .evt_port(evt_port),
    .evt_corrected(evt_corrected),
    .evt_symbols(evt_symbols),
    .evt_uncorrectable(evt_uncorrectable),
    .evt_late(evt_late),
    .time_core(time_core),
    .request_toggle(request_toggle),
    .request_kind(request_kind),
    .request_address(request_address),
    .reply_toggle(reply_toggle),
    .reply_data(reply_data),
    .counters_valid(counters_valid),
    .clear_done(clear_done)
  );

  // REGISTER RING
  fec_top_ring u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_reset_top),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .node_out_valid(segment_valid[0]),
    .node_out_write(segment_write[0]),
    .node_out_ack(segment_ack[0]),
    .node_out_addr(segment_addr[15:0]),
    .node_out_data(segment_data[31:0]),
    .last_valid(segment_valid[5]),
    .last_write(segment_write[5]),
    .last_ack(segment_ack[5]),
    .last_addr(segment_addr[95:80]),
    .last_data(segment_data[191:160]),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .request_toggle(request_toggle),
    .request_kind(request_kind),
    .request_address(request_address),
    .reply_toggle(reply_toggle),
    .reply_data(reply_data),
    .clear_done(clear_done),
    .counters_valid(counters_valid)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[79:76] = 4'd0;

endmodule
