// Staging partition: PHY intake, slot banks and the slices' read streams.
module fec_staging (
  input clk_core,
  input rst_core_n,
  input clk_ring,
  input rst_ring_n,
  input [31:0] phy_valid,
  input [31:0] phy_grant,
  input [2047:0] phy_data,
  input [31:0] mpcp_time,
  output [31:0] stg_slot_ready,
  output [3:0] stg_next_valid,
  output [11:0] stg_next_port,
  output [3:0] stg_rd_valid,
  output [3:0] stg_rd_first,
  output [3:0] stg_rd_last,
  output [255:0] stg_rd_data,
  output [11:0] stg_rd_port,
  output [3:0] stg_rd_tail,
  output [127:0] stg_rd_time,
  output [3:0] stg_rd_tail_end,
  output [3:0] stg_rd_rebase,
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
  input scan_en,
  input [11:0] scan_in,
  output [11:0] scan_out
);

  // RESET
  // rst_core_n arrives late in the cycle and reaches every core register. It
  // is taken into one flop, which can sit near the pin, and then into a copy
  // for each group and for the ring node, each placed by its own loads.
  reg core_reset_n;
  reg [4:0] unit_reset_n;

  always @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
    unit_reset_n <= {5{core_reset_n}};
  end

  // MPCP TIME
  reg [31:0] time_now;

  always @(posedge clk_core) begin
    time_now <= mpcp_time;
  end

  // GROUPS
  wire [31:0] port_enable;
  wire [31:0] overflow_events;

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      fec_staging_group u_group (
        .clk_core(clk_core),
        .rst_core_n(unit_reset_n[group]),
        .scan_en(scan_en),
        .phy_valid(phy_valid[8 * group +: 8]),
        .phy_grant(phy_grant[8 * group +: 8]),
        .phy_data(phy_data[512 * group +: 512]),
        .port_enable(port_enable[8 * group +: 8]),
        .time_now(time_now),
        .stg_slot_ready(stg_slot_ready[8 * group +: 8]),
        .stg_next_valid(stg_next_valid[group]),
        .stg_next_port(stg_next_port[3 * group +: 3]),
        .stg_rd_valid(stg_rd_valid[group]),
        .stg_rd_first(stg_rd_first[group]),
        .stg_rd_last(stg_rd_last[group]),
        .stg_rd_data(stg_rd_data[64 * group +: 64]),
        .stg_rd_port(stg_rd_port[3 * group +: 3]),
        .stg_rd_tail(stg_rd_tail[group]),
        .stg_rd_time(stg_rd_time[32 * group +: 32]),
        .stg_rd_tail_end(stg_rd_tail_end[group]),
        .stg_rd_rebase(stg_rd_rebase[group]),
        .overflow(overflow_events[8 * group +: 8])
      );
    end
  endgenerate

  // RING NODE
  fec_staging_ring u_ring (
    .clk_core(clk_core),
    .rst_core_n(unit_reset_n[4]),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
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
    .overflow_events(overflow_events),
    .port_enable(port_enable)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 12'd0;

endmodule
