// Activity dump of the workload

module gemlik_vms_power_tb;

  string dump_path;

  // Run the bench as it is, with +test=workload for the frame and its idle spans
  gemlik_vms_tb bench ();

  // Dump the design from time zero
  initial begin
    if (!$value$plusargs("dump=%s", dump_path)) begin
      dump_path = "power.vcd";
    end
    $display("power: dumping bench.dut to %s", dump_path);
    $dumpfile(dump_path);
    $dumpvars(0, bench.dut);
  end

  // Hold the partition clocks on after the frame, as a bad input for the idle check
  initial begin
    if ($test$plusargs("clocks_on_idle")) begin
      wait (bench.frames_run == 1);
      wait (bench.irq === 1'b1);
      force bench.dut.partition_clk_en = 1'b1;
      $display("power: partition clocks held on from %0.1f ns", $realtime / 1ns);
    end
  end

endmodule
