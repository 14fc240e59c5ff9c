// Testbench wrapper that records the block's toggles to a VCD file for power analysis.
module workload_trace;
  string path;

  urbino_fpu_tb bench ();

  initial begin
    if (!$value$plusargs("vcd=%s", path)) path = "workload.vcd";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end
endmodule
