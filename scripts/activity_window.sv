// Dumps the activity of gavial_fec over a window of core cycles of a bench run.
module activity_window;

  longint from_cycle;
  longint cycles;
  string file;

  initial begin
    if (!$value$plusargs("activity_from=%d", from_cycle)) from_cycle = 3000;
    if (!$value$plusargs("activity_cycles=%d", cycles)) cycles = 2000;
    if (!$value$plusargs("activity_file=%s", file)) file = "activity.vcd";
    wait (gavial_fec_tb.core_cycle >= from_cycle);
    @(posedge gavial_fec_tb.clk_core);
    $dumpfile(file);
    $dumpvars(0, gavial_fec_tb.dut);
    $display("ACTIVITY from cycle %0d at %t", gavial_fec_tb.core_cycle, $realtime);
    wait (gavial_fec_tb.core_cycle >= from_cycle + cycles);
    @(posedge gavial_fec_tb.clk_core);
    $dumpoff;
    $display("ACTIVITY to cycle %0d at %t", gavial_fec_tb.core_cycle, $realtime);
  end

  always @(gavial_fec_tb.pace_on[0])
    $display("ACTIVITY pacing %0d from cycle %0d", gavial_fec_tb.pace_on[0], gavial_fec_tb.core_cycle);

  final $display("ACTIVITY run ended at cycle %0d", gavial_fec_tb.core_cycle);

endmodule

bind gavial_fec_tb activity_window u_activity_window ();
