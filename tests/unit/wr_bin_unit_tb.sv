// Bin unit testbench

`timescale 1ns / 1ps

module wr_bin_unit_tb;

  localparam int LATENCY = 13;
  localparam int WORDS = 8;
  localparam int MAX_VECTORS = 20000;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        clock_enable;
  logic        scan_en = 1'b0;
  logic        valid_in = 1'b0;
  logic        cancel = 1'b0;
  logic [15:0] noise = '0;
  logic [7:0]  position_in = '0;
  logic [31:0] received0 = '0;
  logic [31:0] received1 = '0;
  logic [31:0] channel0 = '0;
  logic [31:0] channel1 = '0;
  logic [31:0] regenerated = '0;
  logic        valid_out;
  logic [7:0]  position_out;
  logic [31:0] result;

  wr_bin_unit dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .clock_enable (clock_enable),
    .scan_en      (scan_en),
    .valid_in     (valid_in),
    .cancel       (cancel),
    .noise        (noise),
    .position_in  (position_in),
    .received0    (received0),
    .received1    (received1),
    .channel0     (channel0),
    .channel1     (channel1),
    .regenerated  (regenerated),
    .valid_out    (valid_out),
    .position_out (position_out),
    .result       (result)
  );

  always #6 clk = ~clk;

  logic [31:0] vectors [0:WORDS*MAX_VECTORS];
  int          issue_cycle [MAX_VECTORS];
  int          count;
  int          cycle = 0;
  int          issued = 0;
  int          checked = 0;
  int          errors = 0;
  int          idle = 1000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Keep the gate open while a bin is in flight and close it when idle
  always @(posedge clk) begin
    if (valid_in) begin
      idle <= 0;
    end else begin
      idle <= idle + 1;
    end
  end

  assign clock_enable = !scan_en && (valid_in || (idle < LATENCY));

  // Stimulus
  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    $readmemh(path, vectors);
    count = vectors[0];
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d in %s", count, path);
    end
    $display("bin unit: %0d vectors from %s", count, path);

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < count; index++) begin
      int base;
      base = 1 + WORDS * index;
      for (int wait_cycle = 0; wait_cycle < int'(vectors[base+1]); wait_cycle++) begin
        valid_in = 1'b0;
        @(negedge clk);
      end
      valid_in = 1'b1;
      cancel = vectors[base][24];
      position_in = vectors[base][23:16];
      noise = vectors[base][15:0];
      received0 = vectors[base+2];
      received1 = vectors[base+3];
      channel0 = vectors[base+4];
      channel1 = vectors[base+5];
      regenerated = vectors[base+6];
      issue_cycle[index] = cycle;
      issued = index + 1;
      @(negedge clk);
    end
    valid_in = 1'b0;

    repeat (LATENCY + 4) @(negedge clk);
    if (checked != count) begin
      $display("FAIL: %0d of %0d vectors came out", checked, count);
      errors++;
    end

    // Shift with scan_en high and the unit idle. The gate's test enable must
    // clock the pipeline in every cycle, so the positions come out 13 cycles
    // later although no bin is valid.
    scan_en = 1'b1;
    for (int step = 0; step < 3 * LATENCY; step++) begin
      logic [7:0] shifted;
      shifted = 8'(7 * (step - LATENCY) + 3);
      position_in = 8'(7 * step + 3);
      if (step >= LATENCY && position_out != shifted) begin
        $display("scan shift step %0d: position %0d, expected %0d", step, position_out, shifted);
        errors++;
      end
      if (valid_out) begin
        $display("scan shift step %0d: valid_out high", step);
        errors++;
      end
      @(negedge clk);
    end
    scan_en = 1'b0;
    $display("scan shift: %0d positions checked", 2 * LATENCY);
    if (errors == 0) begin
      $display("PASS: bin unit, %0d vectors, 0 mismatches", checked);
      $finish;
    end else begin
      $fatal(1, "FAIL: bin unit, %0d mismatches in %0d vectors", errors, checked);
    end
  end

  // Checker
  always @(negedge clk) begin
    if (reset_n && valid_out) begin
      int base;
      logic mismatch;
      base = 1 + WORDS * checked;
      mismatch = 1'b0;
      if (checked >= issued) begin
        $display("vector %0d: output without input", checked);
        errors++;
      end else begin
        if (position_out != vectors[base][23:16]) begin
          $display("vector %0d: position %0d, expected %0d", checked, position_out, vectors[base][23:16]);
          mismatch = 1'b1;
        end
        if (cycle - issue_cycle[checked] != LATENCY) begin
          $display("vector %0d: latency %0d", checked, cycle - issue_cycle[checked]);
          mismatch = 1'b1;
        end
        if (result != vectors[base+7]) begin
          $display("vector %0d: got %08x expected %08x (cancel %0d noise %0d position %0d)",
                   checked, result, vectors[base+7], vectors[base][24], vectors[base][15:0],
                   vectors[base][23:16]);
          mismatch = 1'b1;
        end
        if (mismatch) begin
          errors++;
        end
      end
      checked++;
      if (checked % 1000 == 0) begin
        $display("  %0d vectors checked, %0d mismatches", checked, errors);
      end
    end
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "FAIL: bin unit testbench timed out");
  end

endmodule
