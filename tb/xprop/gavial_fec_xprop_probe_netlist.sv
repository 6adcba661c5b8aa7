module gavial_fec_xprop_probe (
  output [3:0] evt_valid,
  output [3:0] next_valid,
  output [3:0] read_valid,
  output [3:0] read_first,
  output [3:0] read_last,
  output [31:0] slot_ready
);

  // NETLIST INSTANCE NAMES
  assign evt_valid = {gavial_fec_xprop_tb.dut.\g_slice[3].u_slice .evt_valid,
                      gavial_fec_xprop_tb.dut.\g_slice[2].u_slice .evt_valid,
                      gavial_fec_xprop_tb.dut.\g_slice[1].u_slice .evt_valid,
                      gavial_fec_xprop_tb.dut.\g_slice[0].u_slice .evt_valid};
  assign next_valid = gavial_fec_xprop_tb.dut.u_staging.stg_next_valid;
  assign read_valid = gavial_fec_xprop_tb.dut.u_staging.stg_rd_valid;
  assign read_first = gavial_fec_xprop_tb.dut.u_staging.stg_rd_first;
  assign read_last = gavial_fec_xprop_tb.dut.u_staging.stg_rd_last;
  assign slot_ready = gavial_fec_xprop_tb.dut.u_staging.stg_slot_ready;

endmodule
