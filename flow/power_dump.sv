// Workload activity dump

module wr_power_dump;

  wakerobin_eq_tb bench ();

  // dump the netlist for the whole run
  initial begin
    string path;

    if (!$value$plusargs("saif=%s", path)) begin
      $fatal(1, "no +saif= file given");
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
