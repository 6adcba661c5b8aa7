module scan_level (
  input clk,
  input scan_en,
  input [79:0] scan_in,
  output [79:0] scan_out
);

  gavial_fec dut (
    .clk_core(clk),
    .clk_ring(clk),
    .clk_ref(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
