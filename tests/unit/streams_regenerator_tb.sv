// Regenerator testbench

module streams_regenerator_tb;

  localparam int CASES = 6;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        start = 1'b0;
  logic        release_done = 1'b0;
  logic        done;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        code_step;
  logic        code_i;
  logic        code_q;
  logic        position = 1'b0;
  logic [7:0]  block = '0;
  logic [17:0] scrambling_init = '0;
  logic        positioned;

  logic [31:0] cases [CASES];
  logic [31:0] symbols [CASES * 256];
  logic [31:0] chips [CASES * 256];
  logic [31:0] store [256];
  bit          symbol_read [256];
  int          cycle = 0;
  int          errors = 0;
  int          case_errors;
  bit          active = 1'b0;

  wr_regenerator dut (
    .clk, .reset_n, .clock_enable(1'b1), .scan_en(1'b0), .start, .release_done, .done,
    .read_enable, .read_address, .read_data, .write_enable, .write_address, .write_data,
    .code_step, .code_i, .code_q
  );

  wr_scrambler u_scrambler (
    .clk, .reset_n, .position, .block, .scrambling_init, .step(code_step),
    .positioned, .code_i, .code_q
  );

  always #5 clk = ~clk;

  // soft store with the wrapper's read timing
  logic       read_pending = 1'b0;
  logic [7:0] pending_address;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    read_pending <= read_enable;
    pending_address <= read_address;
    if (read_pending) begin
      read_data <= store[pending_address];
    end
    if (read_enable) begin
      symbol_read[read_address] <= 1'b1;
      if (!active) begin
        $display("FAIL regenerator: read outside start..done at cycle %0d", cycle);
        case_errors++;
      end
    end
    if (write_enable) begin
      store[write_address] <= write_data;
      if (!active) begin
        $display("FAIL regenerator: write outside start..done at cycle %0d", cycle);
        case_errors++;
      end
      if (write_address >= 8'd16 && !symbol_read[write_address]) begin
        $display("FAIL regenerator: address %0d written before its symbol was read", write_address);
        case_errors++;
      end
    end
  end

  task automatic run_case(input int t);
    int start_cycle;
    case_errors = 0;
    for (int a = 0; a < 256; a++) begin
      store[a] = symbols[t * 256 + a];
      symbol_read[a] = 1'b0;
    end

    // position the code, then start
    block           <= cases[t][7:0];
    scrambling_init <= cases[t][25:8];
    position        <= 1'b1;
    @(posedge clk);
    position <= 1'b0;
    repeat (250) @(posedge clk);
    if (!positioned) begin
      $display("FAIL regenerator: scrambler not positioned");
      case_errors++;
    end
    start  <= 1'b1;
    active <= 1'b1;
    @(posedge clk);
    start_cycle = cycle - 1;
    start <= 1'b0;

    // done exactly 320 cycles after start
    while (!done && cycle < start_cycle + 400) begin
      @(posedge clk);
    end
    if (cycle != start_cycle + 320) begin
      $display("FAIL regenerator: done %0d cycles after start, expected 320", cycle - start_cycle);
      case_errors++;
    end
    active <= 1'b0;
    repeat (5) @(posedge clk);
    release_done <= 1'b1;
    @(posedge clk);
    release_done <= 1'b0;
    @(posedge clk);
    if (done) begin
      $display("FAIL regenerator: done held after release");
      case_errors++;
    end

    for (int a = 0; a < 256; a++) begin
      if (store[a] !== chips[t * 256 + a]) begin
        if (case_errors < 4) begin
          $display("FAIL regenerator window %0d chip %0d: %08h, expected %08h",
                   cases[t][7:0], a, store[a], chips[t * 256 + a]);
        end
        case_errors++;
      end
    end
    if (case_errors == 0) begin
      if (cases[t][31]) begin
        $display("PASS regenerator window %0d, full-range symbols, done at start + 320", cases[t][7:0]);
      end else begin
        $display("PASS regenerator window %0d, mapper symbols, done at start + 320", cases[t][7:0]);
      end
    end
    errors += case_errors;
  endtask

  // a release before done stops every access and the code steps
  int steps = 0;

  always @(posedge clk) begin
    if (code_step) begin
      steps <= steps + 1;
    end
  end

  task automatic abandon_case;
    int steps_at_release;
    case_errors = 0;
    start  <= 1'b1;
    active <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (100) @(posedge clk);
    release_done <= 1'b1;
    @(posedge clk);
    release_done <= 1'b0;
    active <= 1'b0;
    steps_at_release = steps;
    repeat (400) @(posedge clk);
    if (done || steps != steps_at_release) begin
      $display("FAIL regenerator: abandoned window went on (done %b, %0d more steps)",
               done, steps - steps_at_release);
      case_errors++;
    end
    if (case_errors == 0) begin
      $display("PASS regenerator window abandoned by a release at start + 100");
    end
    errors += case_errors;
  endtask

  initial begin
    $readmemh("build/unit/streams/regenerator/cases.hex", cases);
    $readmemh("build/unit/streams/regenerator/symbols.hex", symbols);
    $readmemh("build/unit/streams/regenerator/chips.hex", chips);
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    @(posedge clk);

    for (int t = 0; t < CASES; t++) begin
      run_case(t);
    end
    abandon_case();
    run_case(0);
    $display("DONE regenerator errors %0d", errors);
    $finish;
  end

  // give up on a hang
  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL regenerator: timed out");
    $display("DONE regenerator errors %0d", errors + 1);
    $finish;
  end

endmodule
