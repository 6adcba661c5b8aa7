// Ring node of the staging with the port enable mask and overflow flags.
module fec_staging_ring (
  input clk_core,
  input rst_core_n,
  input clk_ring,
  input rst_ring_n,
  input ring_in_valid,
  input ring_in_write,
  input ring_in_ack,
  input [15:0] ring_in_addr,
  input [31:0] ring_in_data,
  output reg ring_out_valid,
  output reg ring_out_write,
  output reg ring_out_ack,
  output reg [15:0] ring_out_addr,
  output reg [31:0] ring_out_data,
  input [31:0] overflow_events,
  output reg [31:0] port_enable
);

  localparam [3:0] NODE = 4'd1;

  // RING INPUT
  reg frame_valid;
  reg frame_write;
  reg frame_ack;
  reg [15:0] frame_addr;
  reg [31:0] frame_data;

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      frame_valid <= 1'b0;
      frame_write <= 1'b0;
      frame_ack <= 1'b0;
      frame_addr <= 16'd0;
      frame_data <= 32'd0;
    end
    else begin
      frame_valid <= ring_in_valid;
      frame_write <= ring_in_write;
      frame_ack <= ring_in_ack;
      frame_addr <= ring_in_addr;
      frame_data <= ring_in_data;
    end
  end

  // REGISTERS
  reg [31:0] enable_mask;
  reg [31:0] overflow_flags;
  wire [31:0] overflow_arrived;

  wire node_frame = frame_valid & ~frame_ack & (frame_addr[15:12] == NODE) & (frame_addr[11:1] == 11'd0);
  wire mask_access = node_frame & ~frame_addr[0];
  wire flags_access = node_frame & frame_addr[0];
  wire [31:0] flags_clear = (flags_access & frame_write) ? frame_data : 32'd0;

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      enable_mask <= 32'hffff_ffff;
      overflow_flags <= 32'd0;
    end
    else begin
      if (mask_access & frame_write)
        enable_mask <= frame_data;
      overflow_flags <= (overflow_flags & ~flags_clear) | overflow_arrived;
    end
  end

  // RING OUTPUT
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
      ring_out_addr <= 16'd0;
      ring_out_data <= 32'd0;
    end
    else begin
      ring_out_valid <= frame_valid;
      ring_out_write <= frame_write;
      ring_out_ack <= frame_ack | node_frame;
      ring_out_addr <= frame_addr;
      if (mask_access & ~frame_write)
        ring_out_data <= enable_mask;
      else if (flags_access & ~frame_write)
        ring_out_data <= overflow_flags;
      else
        ring_out_data <= frame_data;
    end
  end

  // MASK CROSSING
  // The held word changes only while no toggle is in flight, so that the core
  // side always captures a settled word. The core takes it within three of
  // its cycles of the toggle, long before the frame that wrote it has passed
  // the slices back to the host.
  //
  // The word is also sent once after each release of the ring reset. The
  // reset returns the toggle to 0, so after an even number of sends no edge
  // would reach the core, which would keep the old mask.
  reg [31:0] mask_held;
  reg mask_toggle;
  reg mask_ack;
  reg mask_announce;
  wire mask_toggle_core;
  wire mask_ack_ring;

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      mask_held <= 32'hffff_ffff;
      mask_toggle <= 1'b0;
      mask_announce <= 1'b1;
    end
    else if ((mask_toggle == mask_ack_ring) & ((mask_held != enable_mask) | mask_announce)) begin
      mask_held <= enable_mask;
      mask_toggle <= ~mask_toggle;
      mask_announce <= 1'b0;
    end
  end

  fec_sync_bit u_mask_toggle_sync (
    .clk(clk_core),
    .data_in(mask_toggle),
    .data_out(mask_toggle_core)
  );

  // In core reset the acknowledge is held opposite to the toggle. The ring
  // side then keeps its held word, and the core takes it up after release.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      port_enable <= 32'hffff_ffff;
      mask_ack <= ~mask_toggle_core;
    end
    else if (mask_toggle_core != mask_ack) begin
      port_enable <= mask_held;
      mask_ack <= mask_toggle_core;
    end
  end

  fec_sync_bit u_mask_ack_sync (
    .clk(clk_ring),
    .data_in(mask_ack),
    .data_out(mask_ack_ring)
  );

  // OVERFLOW CROSSING
  reg [31:0] overflow_pending;
  reg [31:0] overflow_held;
  reg overflow_toggle;
  reg overflow_ack;
  wire overflow_toggle_ring;
  wire overflow_ack_core;
  wire [31:0] overflow_all = overflow_pending | overflow_events;
  wire overflow_send = (overflow_toggle == overflow_ack_core) & (overflow_all != 32'd0);

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      overflow_pending <= 32'd0;
      overflow_held <= 32'd0;
      overflow_toggle <= 1'b0;
    end
    else if (overflow_send) begin
      overflow_pending <= 32'd0;
      overflow_held <= overflow_all;
      overflow_toggle <= ~overflow_toggle;
    end
    else begin
      overflow_pending <= overflow_all;
    end
  end

  fec_sync_bit u_overflow_toggle_sync (
    .clk(clk_ring),
    .data_in(overflow_toggle),
    .data_out(overflow_toggle_ring)
  );

  wire overflow_new = overflow_toggle_ring != overflow_ack;
  assign overflow_arrived = overflow_new ? overflow_held : 32'd0;

  // The acknowledge follows the toggle in ring reset too. Reset to 0 it would
  // differ from a core toggle left at 1, and the last held word would be
  // taken again after the release.
  always @(posedge clk_ring) begin
    overflow_ack <= overflow_toggle_ring;
  end

  fec_sync_bit u_overflow_ack_sync (
    .clk(clk_core),
    .data_in(overflow_ack),
    .data_out(overflow_ack_core)
  );

endmodule
