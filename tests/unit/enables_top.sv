// Datapath clock enables on the top-level testbench

module wr_enable_probe #(
  parameter string NAME = "",
  parameter int    HOLD = 20,
  parameter int    MIN_CLOSED = 10000,
  parameter int    MIN_STRETCH = 1000
) (
  input logic clk,
  input logic reset_n,
  input logic record,
  input logic enable,
  input logic gated_clk
);

  longint cycles = 0;
  longint records = 0;
  longint enabled = 0;
  longint closed = 0;
  longint stretch = 0;
  longint longest = 0;
  longint late = 0;
  longint early = 0;
  longint edges = 0;
  longint age = 0;
  bit     recorded = 1'b0;
  bit     expected;

  always @(posedge gated_clk) begin
    edges++;
  end

  // Check each cycle at its falling edge, where the issue unit's outputs are settled.
  // The enable must be high from the record through HOLD cycles after the last one,
  // and low from the next cycle on.
  always @(negedge clk) begin
    cycles++;
    if (reset_n !== 1'b1) begin
      recorded = 1'b0;
    end
    expected = record === 1'b1 || (recorded && age <= HOLD);

    if (enable === 1'b1) begin
      enabled++;
    end
    if (enable === 1'b1 && !expected) begin
      late++;
      if (late <= 5) begin
        if (recorded) begin
          $display("ENABLE LATE %s in cycle %0d: high %0d cycles after the last record (hold %0d)", NAME, cycles, age, HOLD);
        end else begin
          $display("ENABLE LATE %s in cycle %0d: high with no record since reset", NAME, cycles);
        end
      end
    end
    if (enable !== 1'b1 && expected) begin
      early++;
      if (early <= 5) begin
        if (record === 1'b1) begin
          $display("ENABLE EARLY %s in cycle %0d: low with a record in the cycle", NAME, cycles);
        end else begin
          $display("ENABLE EARLY %s in cycle %0d: low %0d cycles after the last record (hold %0d)", NAME, cycles, age, HOLD);
        end
      end
    end

    // Measure the closed stretches once the first operation has been recorded
    if (!expected && recorded) begin
      closed++;
      if (enable !== 1'b1) begin
        stretch++;
        longest = stretch > longest ? stretch : longest;
      end else begin
        stretch = 0;
      end
    end else begin
      stretch = 0;
    end

    if (record === 1'b1) begin
      records++;
      recorded = 1'b1;
      age = 1;
    end else begin
      age++;
    end
  end

  final begin
    string reason = "";

    if (late > 0) reason = {reason, $sformatf(" (%0d cycles high after the hold)", late)};
    if (early > 0) reason = {reason, $sformatf(" (%0d cycles low within the hold)", early)};
    if (records == 0) reason = {reason, " (no operation recorded)"};
    if (closed < MIN_CLOSED) reason = {reason, $sformatf(" (%0d idle cycles, at least %0d needed)", closed, MIN_CLOSED)};
    if (longest < MIN_STRETCH) reason = {reason, $sformatf(" (longest closed stretch %0d cycles, at least %0d needed)", longest, MIN_STRETCH)};
    $display("ENABLE %s cycles %0d records %0d enabled %0d idle %0d longest %0d late %0d early %0d edges %0d",
             NAME, cycles, records, enabled, closed, longest, late, early, edges);
    $display("ENABLE %s %s%s", reason == "" ? "PASS" : "FAIL", NAME, reason);
  end

endmodule

module wr_enables_top #(
  parameter int FFT_POINTS_PER_CYCLE = 4
);

  wakerobin_eq_tb #(.FFT_POINTS_PER_CYCLE (FFT_POINTS_PER_CYCLE)) bench ();

  wr_enable_probe #(.NAME ("u_bin_unit"), .HOLD (20)) u_bin_probe (
    .clk       (bench.dut.core_clk),
    .reset_n   (bench.dut.u_fft_issue.reset_n),
    .record    (bench.dut.u_fft_issue.record_bin),
    .enable    (bench.dut.u_fft_issue.bin_clock_enable),
    .gated_clk (bench.dut.u_bin_unit.gated_clk)
  );

  wr_enable_probe #(.NAME ("u_fft_butterfly"), .HOLD (15)) u_butterfly_probe (
    .clk       (bench.dut.core_clk),
    .reset_n   (bench.dut.u_fft_issue.reset_n),
    .record    (bench.dut.u_fft_issue.record_butterfly),
    .enable    (bench.dut.u_fft_issue.butterfly_clock_enable),
    .gated_clk (bench.dut.u_fft_butterfly.gated_clk)
  );

endmodule
