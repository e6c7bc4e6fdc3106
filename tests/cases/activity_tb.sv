`timescale 1ns/1ps

// Runs the testbench unchanged and dumps the design's values over one window, for power.
module activity_tb;

  osb_tb bench ();

  string dump_file;
  real dump_start_ns;
  real dump_end_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_start_ns=%f", dump_start_ns)
        || !$value$plusargs("dump_end_ns=%f", dump_end_ns) || dump_end_ns <= dump_start_ns)
      $fatal(1, "activity_tb needs +dump_file=F +dump_start_ns=T0 +dump_end_ns=T1 with T1 > T0");
    #(dump_start_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $display("DUMP start %0.3f ns", $realtime);
    #(dump_end_ns - dump_start_ns);
    $dumpoff;
    $display("DUMP end %0.3f ns", $realtime);
  end

endmodule
