// Scrambler testbench

module streams_scrambler_tb;

  localparam int CASES = 8;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        position = 1'b0;
  logic [7:0]  block = '0;
  logic [17:0] scrambling_init = '0;
  logic        step = 1'b0;
  logic        positioned;
  logic        code_i;
  logic        code_q;

  logic [31:0] cases [CASES];
  logic [1:0]  codes [CASES * 256];
  int          errors = 0;

  wr_scrambler dut (.*);

  always #5 clk = ~clk;

  initial begin
    $readmemh("build/unit/streams/scrambler/cases.hex", cases);
    $readmemh("build/unit/streams/scrambler/codes.hex", codes);
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    @(posedge clk);

    for (int t = 0; t < CASES; t++) begin
      int waited;
      int case_errors;
      case_errors = 0;
      block           <= cases[t][7:0];
      scrambling_init <= cases[t][25:8];
      position        <= 1'b1;
      @(posedge clk);
      position <= 1'b0;

      // wait for positioning
      waited = 1;
      @(posedge clk);
      while (!positioned && waited < 400) begin
        waited++;
        @(posedge clk);
      end
      if (waited > 250) begin
        $display("FAIL scrambler window %0d: positioned after %0d cycles", cases[t][7:0], waited);
        case_errors++;
      end

      // step through the window with gaps
      for (int n = 0; n < 256; n++) begin
        if ({code_i, code_q} !== codes[t * 256 + n]) begin
          if (case_errors < 4) begin
            $display("FAIL scrambler window %0d point %0d: code %b%b, expected %b",
                     cases[t][7:0], n, code_i, code_q, codes[t * 256 + n]);
          end
          case_errors++;
        end
        step <= 1'b1;
        @(posedge clk);
        step <= 1'b0;
        if (n % 7 == 3) begin
          @(posedge clk);
        end
      end
      if (case_errors == 0) begin
        $display("PASS scrambler window %0d init %05h, positioned in %0d cycles",
                 cases[t][7:0], cases[t][25:8], waited);
      end
      errors += case_errors;
    end
    $display("DONE scrambler errors %0d", errors);
    $finish;
  end

  // give up on a hang
  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL scrambler: timed out");
    $display("DONE scrambler errors %0d", errors + 1);
    $finish;
  end

endmodule
