// Butterfly unit testbench

`timescale 1ns / 1ps

module wr_fft_butterfly_tb;

  parameter int FFT_POINTS_PER_CYCLE = 4;

  localparam int LATENCY = FFT_POINTS_PER_CYCLE == 2 ? 8 : 7;
  localparam int MIN_GAP = FFT_POINTS_PER_CYCLE == 2 ? 1 : 0;
  localparam int TAG_WIDTH = 13;
  localparam int WORDS = 9;
  localparam int MAX_VECTORS = 20000;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        clock_enable = 1'b0;
  logic        valid_in = 1'b0;
  logic        inverse = 1'b0;
  logic [1:0]  shift = '0;
  logic [7:0]  twiddle_step = '0;
  logic [TAG_WIDTH-1:0] tag_in = '0;
  logic [31:0] point_in [4];
  logic        valid_out;
  logic [TAG_WIDTH-1:0] tag_out;
  logic [31:0] point_out [4];

  wr_fft_butterfly #(
    .FFT_POINTS_PER_CYCLE (FFT_POINTS_PER_CYCLE),
    .TAG_WIDTH            (TAG_WIDTH)
  ) dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .clock_enable (clock_enable),
    .scan_en      (1'b0),
    .valid_in     (valid_in),
    .inverse      (inverse),
    .shift        (shift),
    .twiddle_step (twiddle_step),
    .tag_in       (tag_in),
    .point0_in    (point_in[0]),
    .point1_in    (point_in[1]),
    .point2_in    (point_in[2]),
    .point3_in    (point_in[3]),
    .valid_out    (valid_out),
    .tag_out      (tag_out),
    .point0_out   (point_out[0]),
    .point1_out   (point_out[1]),
    .point2_out   (point_out[2]),
    .point3_out   (point_out[3])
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

  // Keep the gate open while a butterfly is in flight and close it when idle
  always @(posedge clk) begin
    if (valid_in) begin
      idle <= 0;
    end else begin
      idle <= idle + 1;
    end
  end

  assign clock_enable = valid_in || (idle < LATENCY);

  // Stimulus
  initial begin
    string path;
    int    gap;

    point_in = '{default: '0};
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    $readmemh(path, vectors);
    count = vectors[0];
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d in %s", count, path);
    end
    $display("butterfly width %0d: %0d vectors from %s", FFT_POINTS_PER_CYCLE, count, path);

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < count; index++) begin
      int base;
      base = 1 + WORDS * index;
      gap = int'(vectors[base][31:24]);
      if (index > 0 && gap < MIN_GAP) begin
        gap = MIN_GAP;
      end
      for (int wait_cycle = 0; wait_cycle < gap; wait_cycle++) begin
        valid_in = 1'b0;
        @(negedge clk);
      end
      valid_in = 1'b1;
      inverse = vectors[base][18];
      shift = vectors[base][17:16];
      twiddle_step = vectors[base][7:0];
      tag_in = TAG_WIDTH'(index);
      for (int m = 0; m < 4; m++) begin
        point_in[m] = vectors[base+1+m];
      end
      issue_cycle[index] = cycle;
      issued = index + 1;
      @(negedge clk);
      valid_in = 1'b0;
    end
    valid_in = 1'b0;

    repeat (LATENCY + 4) @(negedge clk);
    if (checked != count) begin
      $display("FAIL: %0d of %0d vectors came out", checked, count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: butterfly width %0d, %0d vectors, 0 mismatches", FFT_POINTS_PER_CYCLE, checked);
      $finish;
    end else begin
      $fatal(1, "FAIL: butterfly width %0d, %0d mismatches in %0d vectors", FFT_POINTS_PER_CYCLE, errors, checked);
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
        if (tag_out != TAG_WIDTH'(checked)) begin
          $display("vector %0d: tag %0d", checked, tag_out);
          mismatch = 1'b1;
        end
        if (cycle - issue_cycle[checked] != LATENCY) begin
          $display("vector %0d: latency %0d", checked, cycle - issue_cycle[checked]);
          mismatch = 1'b1;
        end
        for (int m = 0; m < 4; m++) begin
          if (point_out[m] != vectors[base+5+m]) begin
            $display("vector %0d point %0d: got %08x expected %08x (inverse %0d shift %0d step %0d)",
                     checked, m, point_out[m], vectors[base+5+m], vectors[base][18],
                     vectors[base][17:16], vectors[base][7:0]);
            mismatch = 1'b1;
          end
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
    $fatal(1, "FAIL: butterfly testbench timed out");
  end

endmodule
