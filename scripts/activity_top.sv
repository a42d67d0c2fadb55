// Activity dump of the top-level testbench

module wr_activity_top;

  wakerobin_eq_tb bench ();

  initial begin
    string path;

    if (!$value$plusargs("vcd=%s", path)) begin
      path = "activity.vcd";
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
