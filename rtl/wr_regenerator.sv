// Chip regenerator

module wr_regenerator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        start,
  input  logic        release_done,
  output logic        done,
  // soft store port 1, symbol reads
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  // soft store port 0, chip writes
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  // scrambling code
  output logic        code_step,
  input  logic        code_i,
  input  logic        code_q
);

  // Schedule in cycles after start. Sample j (code bitrev(j mod 16) of
  // period j / 16) is read in cycle 1 + j and enters the transform in cycle
  // 4 + j. Chip m leaves the transform in cycle 23 + m and is written in 25 + m.
  localparam int SAMPLE_CYCLE   = 4;
  localparam int OUTPUT_CYCLE   = 23;
  localparam int WRITE_CYCLE    = 25;
  localparam int DONE_CYCLE     = 320;

  logic        running;
  logic [8:0]  elapsed;
  logic        reading;
  logic [7:0]  sample;
  logic [7:0]  period_base;
  logic [3:0]  code;
  logic [1:0]  zero_pipe;
  logic        scrambling;
  logic        writing;
  logic [7:0]  chip;
  logic        datapath_clk;

  // Keep the datapath clock only while a window is in flight
  wr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable & (running | start)),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Count cycles from start. A release before done abandons the window,
  // so that no late write or code step reaches the next window.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      elapsed <= '0;
      done    <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      elapsed <= 9'd1;
      done    <= 1'b0;
    end else if (release_done) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else if (running) begin
      elapsed <= elapsed + 9'd1;
      if (elapsed == 9'(DONE_CYCLE - 1)) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // Read in bit-reversed code order, so the transform gives the chips in order
  assign code = {sample[0], sample[1], sample[2], sample[3]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading     <= 1'b0;
      sample      <= '0;
      period_base <= '0;
    end else if (start) begin
      reading     <= 1'b1;
      sample      <= '0;
      period_base <= 8'd15;
    end else if (release_done) begin
      reading <= 1'b0;
    end else if (reading) begin
      sample <= sample + 8'd1;
      if (sample[3:0] == 4'd15) begin
        period_base <= period_base + 8'd15;
      end
      if (sample == 8'd255) begin
        reading <= 1'b0;
      end
    end
  end

  assign read_enable  = reading & (code != 4'd0);
  assign read_address = period_base + {4'd0, code};

  // Code 0 is not read and enters as zero
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      zero_pipe <= '0;
    end else begin
      zero_pipe <= {zero_pipe[0], reading & (code == 4'd0)};
    end
  end

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  always_ff @(posedge datapath_clk) begin
    if (zero_pipe[1]) begin
      sample_re <= '0;
      sample_im <= '0;
    end else begin
      sample_re <= read_data[15:0];
      sample_im <= read_data[31:16];
    end
  end

  // Four single-delay feedback stages of the 16-point Hadamard transform
  logic signed [19:0] stage_re [5];
  logic signed [19:0] stage_im [5];

  assign stage_re[0] = 20'(sample_re);
  assign stage_im[0] = 20'(sample_im);

  for (genvar s = 0; s < 4; s++) begin : g_stage
    localparam int DELAY       = 8 >> s;
    localparam int WIDTH       = 17 + s;
    localparam int FIRST_CYCLE = SAMPLE_CYCLE + 16 - 2 * DELAY + s;
    localparam int HALF_BIT    = 3 - s;

    logic               second_half;
    logic [8:0]         position;
    logic signed [WIDTH-1:0] delay_re [DELAY];
    logic signed [WIDTH-1:0] delay_im [DELAY];
    logic signed [WIDTH-1:0] input_re;
    logic signed [WIDTH-1:0] input_im;
    logic signed [WIDTH-1:0] push_re;
    logic signed [WIDTH-1:0] push_im;
    logic signed [WIDTH-1:0] result_re;
    logic signed [WIDTH-1:0] result_im;

    assign position    = elapsed - 9'(FIRST_CYCLE);
    assign second_half = position[HALF_BIT];
    assign input_re    = WIDTH'(stage_re[s]);
    assign input_im    = WIDTH'(stage_im[s]);

    always_comb begin
      if (second_half) begin
        push_re = delay_re[DELAY-1] - input_re;
        push_im = delay_im[DELAY-1] - input_im;
      end else begin
        push_re = input_re;
        push_im = input_im;
      end
    end

    always_ff @(posedge datapath_clk) begin
      delay_re[0] <= push_re;
      delay_im[0] <= push_im;
      for (int k = 1; k < DELAY; k++) begin
        delay_re[k] <= delay_re[k-1];
        delay_im[k] <= delay_im[k-1];
      end
      if (second_half) begin
        result_re <= delay_re[DELAY-1] + input_re;
        result_im <= delay_im[DELAY-1] + input_im;
      end else begin
        result_re <= delay_re[DELAY-1];
        result_im <= delay_im[DELAY-1];
      end
    end

    assign stage_re[s+1] = 20'(result_re);
    assign stage_im[s+1] = 20'(result_im);
  end

  // Scramble, then round and saturate
  assign scrambling = running && elapsed >= 9'(OUTPUT_CYCLE) && elapsed < 9'(OUTPUT_CYCLE + 256);
  assign code_step  = scrambling;

  logic signed [20:0] spread_re;
  logic signed [20:0] spread_im;
  logic [3:0][41:0]   candidates;
  logic signed [20:0] rounded_re;
  logic signed [20:0] rounded_im;
  logic [15:0]        chip_re;
  logic [15:0]        chip_im;

  assign spread_re = 21'(stage_re[4]);
  assign spread_im = 21'(stage_im[4]);

  // Scrambled and rounded chip for given code bits, as {im, re}.
  // An inverted operand needs its missing one back, and the rounding adds
  // one more. Halve the sum by halving the terms and carrying the low bits.
  function automatic logic [41:0] scramble(input logic signed [20:0] real_part, input logic signed [20:0] imag_part,
                                           input logic bit_i, input logic bit_q);
    logic signed [20:0] term_re [2];
    logic signed [20:0] term_im [2];
    logic signed [2:0]  low_re;
    logic signed [2:0]  low_im;
    logic signed [20:0] sum_re;
    logic signed [20:0] sum_im;

    term_re[0] = bit_i ? ~real_part : real_part;
    term_re[1] = bit_q ? imag_part : ~imag_part;
    term_im[0] = bit_q ? ~real_part : real_part;
    term_im[1] = bit_i ? ~imag_part : imag_part;
    low_re = 3'((3'(term_re[0][0]) + 3'(term_re[1][0]) + 3'(bit_i) + 3'(!bit_q) + 3'd1) >> 1);
    low_im = 3'((3'(term_im[0][0]) + 3'(term_im[1][0]) + 3'(bit_q) + 3'(bit_i) + 3'd1) >> 1);
    sum_re = (term_re[0] >>> 1) + (term_re[1] >>> 1) + 21'(low_re);
    sum_im = (term_im[0] >>> 1) + (term_im[1] >>> 1) + 21'(low_im);
    return {sum_im, sum_re};
  endfunction

  // Form all four code cases, so that the code bits from the scrambler only
  // select. They arrive late from the far side of the core.
  for (genvar code_case = 0; code_case < 4; code_case++) begin : g_code_case
    assign candidates[code_case] = scramble(spread_re, spread_im, code_case[1], code_case[0]);
  end

  always_ff @(posedge datapath_clk) begin
    {rounded_im, rounded_re} <= candidates[{code_i, code_q}];
  end

  function automatic logic [15:0] saturate(input logic signed [20:0] value);
    if (value[20:15] != {6{value[20]}}) begin
      return value[20] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge datapath_clk) begin
    chip_re <= saturate(rounded_re);
    chip_im <= saturate(rounded_im);
  end

  // Write chip m to address m
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writing <= 1'b0;
      chip    <= '0;
    end else if (start || release_done) begin
      writing <= 1'b0;
      chip    <= '0;
    end else if (running && elapsed == 9'(WRITE_CYCLE - 1)) begin
      writing <= 1'b1;
    end else if (writing) begin
      chip <= chip + 8'd1;
      if (chip == 8'd255) begin
        writing <= 1'b0;
      end
    end
  end

  assign write_enable  = writing;
  assign write_address = chip;
  assign write_data    = {chip_im, chip_re};

endmodule
