module scan_level (
  input clk,
  input scan_en,
  input [79:0] scan_in,
  output [79:0] scan_out
);

  fec_staging dut (
    .clk_core(clk),
    .clk_ring(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[11:0]),
    .scan_out(scan_out[11:0])
  );

  assign scan_out[79:12] = '0;

endmodule
