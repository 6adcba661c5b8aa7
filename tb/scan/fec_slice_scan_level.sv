module scan_level (
  input clk,
  input scan_en,
  input [79:0] scan_in,
  output [79:0] scan_out
);

  fec_slice dut (
    .clk_core(clk),
    .clk_ring(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[15:0]),
    .scan_out(scan_out[15:0])
  );

  assign scan_out[79:16] = '0;

endmodule
