// Radix-4 FFT butterfly

module wr_fft_butterfly #(
  parameter int FFT_POINTS_PER_CYCLE = 4,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clock_enable,
  input  logic                 scan_en,
  input  logic                 valid_in,
  input  logic                 inverse,
  input  logic [1:0]           shift,
  input  logic [7:0]           twiddle_step,
  input  logic [TAG_WIDTH-1:0] tag_in,
  input  logic [31:0]          point0_in,
  input  logic [31:0]          point1_in,
  input  logic [31:0]          point2_in,
  input  logic [31:0]          point3_in,
  output logic                 valid_out,
  output logic [TAG_WIDTH-1:0] tag_out,
  output logic [31:0]          point0_out,
  output logic [31:0]          point1_out,
  output logic [31:0]          point2_out,
  output logic [31:0]          point3_out
);

  // The adders and the twiddle unit exist once, and an inverse butterfly
  // passes them in the opposite order. Forward and inverse butterflies must
  // never be in flight together, which the drain between phases ensures.
  localparam bit HALF_RATE = FFT_POINTS_PER_CYCLE == 2;
  localparam int SLOTS = HALF_RATE ? 2 : 3;
  localparam int TWIDDLE_DEPTH = HALF_RATE ? 4 : 3;
  localparam int LATENCY = TWIDDLE_DEPTH + 4;
  localparam int FORWARD_MIDDLE = 3;
  localparam int INVERSE_TWIDDLE_LAST = TWIDDLE_DEPTH + 1;
  localparam int INVERSE_MIDDLE = TWIDDLE_DEPTH + 2;

  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } booth_digit_t;

  typedef booth_digit_t [8:0] booth_code_t;

  typedef struct packed {
    logic [33:0] carry;
    logic [33:0] sum;
  } partial_t;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value[19:15] != {5{value[19]}}) begin
      return value[19] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // Radix-4 digits of a 17-bit two's complement multiplier, or of its negation
  function automatic booth_code_t booth_encode(input logic [16:0] multiplier, input logic negate);
    logic [18:0] bits;
    booth_code_t code;

    bits = {multiplier[16], multiplier, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      logic [2:0] group;
      logic       below_zero;
      logic       above_zero;

      group = bits[2*digit +: 3];
      below_zero = group[2] & ~(group[1] & group[0]);
      above_zero = ~group[2] & (group[1] | group[0]);
      code[digit].one = group[1] ^ group[0];
      code[digit].two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      code[digit].negative = negate ? above_zero : below_zero;
    end
    return code;
  endfunction

  // One row of full adders
  function automatic partial_t compress(input logic [33:0] first, input logic [33:0] second,
                                        input logic [33:0] third);
    partial_t    reduced;
    logic [32:0] majority;

    majority = (first[32:0] & second[32:0]) | (first[32:0] & third[32:0]) | (second[32:0] & third[32:0]);
    reduced.sum = first ^ second ^ third;
    reduced.carry = {majority, 1'b0};
    return reduced;
  endfunction

  // Booth rows of a product plus a constant modulo 2^34, reduced to carry-save form
  function automatic partial_t booth_product(input logic signed [16:0] multiplicand, input booth_code_t code,
                                             input logic [15:0] offset);
    logic [33:0] rows [10];
    logic [33:0] single;
    logic [33:0] double;
    partial_t    level1 [3];
    partial_t    level2 [2];
    partial_t    level3;
    partial_t    level4;

    single = 34'(multiplicand);
    double = single << 1;
    for (int digit = 0; digit < 9; digit++) begin
      logic [33:0] magnitude;

      magnitude = ({34{code[digit].one}} & single) | ({34{code[digit].two}} & double);
      rows[digit] = (magnitude ^ {34{code[digit].negative}}) << (2 * digit);
    end

    // Add each negative row's one in the free low bits of the next row
    for (int digit = 1; digit < 9; digit++) begin
      rows[digit][2*digit-2] = code[digit-1].negative;
    end
    rows[9] = (34'(code[8].negative) << 16) | 34'(offset);

    for (int group = 0; group < 3; group++) begin
      level1[group] = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3 = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    level4 = compress(level3.sum, level3.carry, level2[1].carry);
    return compress(level4.sum, level4.carry, rows[9]);
  endfunction

  // Clock gate
  logic                 gated_clk;
  logic [LATENCY:1]     valid_stage;
  logic                 pipeline_busy;

  assign pipeline_busy = valid_in || (|valid_stage[LATENCY-1:1]);

  wr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable && pipeline_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Valid pipeline
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-1:1], valid_in};
    end
  end

  assign valid_out = valid_stage[LATENCY];

  // Control pipeline
  logic [LATENCY-1:1]   inverse_stage;
  logic [1:0]           shift_stage [1:INVERSE_MIDDLE];
  logic [7:0]           step_stage [1:FORWARD_MIDDLE];
  logic [TAG_WIDTH-1:0] tag_stage [1:LATENCY];
  logic [3:0][31:0]     input_points;

  always_ff @(posedge gated_clk) begin
    inverse_stage <= {inverse_stage[LATENCY-2:1], inverse};
    shift_stage[1] <= shift;
    step_stage[1] <= twiddle_step;
    tag_stage[1] <= tag_in;
    for (int stage = 2; stage <= INVERSE_MIDDLE; stage++) begin
      shift_stage[stage] <= shift_stage[stage-1];
    end
    for (int stage = 2; stage <= FORWARD_MIDDLE; stage++) begin
      step_stage[stage] <= step_stage[stage-1];
    end
    for (int stage = 2; stage <= LATENCY; stage++) begin
      tag_stage[stage] <= tag_stage[stage-1];
    end
  end

  assign tag_out = tag_stage[LATENCY];

  // Take the input points only with a butterfly. A bubble then passes the
  // last butterfly's points on, and the adders and products do not switch.
  logic input_clk;

  wr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_points <= {point3_in, point2_in, point1_in, point0_in};
  end

  // Route selects
  logic twiddle_from_input;
  logic adders_from_middle;
  logic middle_from_twiddle;
  logic output_from_adders;

  assign twiddle_from_input = valid_stage[1] && inverse_stage[1];
  assign adders_from_middle = valid_stage[INVERSE_MIDDLE] && inverse_stage[INVERSE_MIDDLE];
  assign middle_from_twiddle = valid_stage[INVERSE_TWIDDLE_LAST] && inverse_stage[INVERSE_TWIDDLE_LAST];
  assign output_from_adders = inverse_stage[LATENCY-1];

  logic [3:0][31:0] middle_points;
  logic [3:0][31:0] adder_points;
  logic [3:0][31:0] twiddle_points;

  // Adder network, first half
  logic [3:0][31:0]   adder_in;
  logic [1:0]         adder_shift;
  logic signed [17:0] rounding;
  logic signed [17:0] sum02_real;
  logic signed [17:0] sum02_imag;
  logic signed [16:0] sum13_real;
  logic signed [16:0] sum13_imag;
  logic signed [17:0] diff02_real;
  logic signed [17:0] diff02_imag;
  logic signed [16:0] diff13_real;
  logic signed [16:0] diff13_imag;
  logic [1:0]         sum_shift;
  logic               sum_inverse;

  assign adder_in = adders_from_middle ? middle_points : input_points;
  assign adder_shift = adders_from_middle ? shift_stage[INVERSE_MIDDLE] : shift_stage[1];
  assign rounding = (adder_shift == 2'd0) ? 18'sd0 : 18'sd1 <<< (adder_shift - 2'd1);

  always_ff @(posedge gated_clk) begin
    sum02_real <= 18'($signed(adder_in[0][15:0])) + 18'($signed(adder_in[2][15:0])) + rounding;
    sum02_imag <= 18'($signed(adder_in[0][31:16])) + 18'($signed(adder_in[2][31:16])) + rounding;
    sum13_real <= 17'($signed(adder_in[1][15:0])) + 17'($signed(adder_in[3][15:0]));
    sum13_imag <= 17'($signed(adder_in[1][31:16])) + 17'($signed(adder_in[3][31:16]));
    diff02_real <= 18'($signed(adder_in[0][15:0])) - 18'($signed(adder_in[2][15:0])) + rounding;
    diff02_imag <= 18'($signed(adder_in[0][31:16])) - 18'($signed(adder_in[2][31:16])) + rounding;
    diff13_real <= 17'($signed(adder_in[1][15:0])) - 17'($signed(adder_in[3][15:0]));
    diff13_imag <= 17'($signed(adder_in[1][31:16])) - 17'($signed(adder_in[3][31:16]));
    sum_shift <= adder_shift;
    sum_inverse <= adders_from_middle;
  end

  // Adder network, second half
  logic signed [18:0] y0_real;
  logic signed [18:0] y0_imag;
  logic signed [18:0] y2_real;
  logic signed [18:0] y2_imag;
  logic signed [18:0] plus_real;
  logic signed [18:0] minus_real;
  logic signed [18:0] plus_imag;
  logic signed [18:0] minus_imag;
  logic [15:0]        scaled [8];

  always_comb begin
    y0_real = 19'(sum02_real) + 19'(sum13_real);
    y0_imag = 19'(sum02_imag) + 19'(sum13_imag);
    y2_real = 19'(sum02_real) - 19'(sum13_real);
    y2_imag = 19'(sum02_imag) - 19'(sum13_imag);
    plus_real = 19'(diff02_real) + 19'(diff13_imag);
    minus_real = 19'(diff02_real) - 19'(diff13_imag);
    plus_imag = 19'(diff02_imag) + 19'(diff13_real);
    minus_imag = 19'(diff02_imag) - 19'(diff13_real);

    scaled[0] = saturate(20'(y0_real >>> sum_shift));
    scaled[1] = saturate(20'(y0_imag >>> sum_shift));
    scaled[2] = saturate(20'(y2_real >>> sum_shift));
    scaled[3] = saturate(20'(y2_imag >>> sum_shift));
    scaled[4] = saturate(20'(plus_real >>> sum_shift));
    scaled[5] = saturate(20'(minus_real >>> sum_shift));
    scaled[6] = saturate(20'(plus_imag >>> sum_shift));
    scaled[7] = saturate(20'(minus_imag >>> sum_shift));

    // forward: y1 = d0 - j*d1, inverse: y1 = d0 + j*d1
    adder_points[0] = {scaled[1], scaled[0]};
    adder_points[2] = {scaled[3], scaled[2]};
    if (sum_inverse) begin
      adder_points[1] = {scaled[6], scaled[5]};
      adder_points[3] = {scaled[7], scaled[4]};
    end else begin
      adder_points[1] = {scaled[7], scaled[4]};
      adder_points[3] = {scaled[6], scaled[5]};
    end
  end

  // Middle register
  always_ff @(posedge gated_clk) begin
    middle_points <= middle_from_twiddle ? twiddle_points : adder_points;
  end

  // Twiddle exponents
  logic [3:0][31:0] twiddle_in;
  logic [7:0]       step;
  logic [7:0]       angle1;
  logic [7:0]       angle2;
  logic [7:0]       angle3;

  assign twiddle_in = twiddle_from_input ? input_points : middle_points;
  assign step = twiddle_from_input ? 8'(-step_stage[1]) : step_stage[FORWARD_MIDDLE];
  assign angle1 = step;
  assign angle2 = {step[6:0], 1'b0};
  assign angle3 = step + {step[6:0], 1'b0};

  // Slot operands
  logic [31:0] slot_point [SLOTS];
  logic [7:0]  slot_angle [SLOTS];

  // Load the multipliers' operands only in a butterfly's twiddle cycles, so
  // that the products hold still in bubbles. The first twiddle cycle is
  // registered a cycle ahead from the stage before, to keep the gate's
  // enable off the route selects' fanout.
  logic twiddle_next;
  logic twiddle_ahead;
  logic twiddle_load;
  logic operand_clk;

  assign twiddle_next = (valid_in && inverse)
                     || (valid_stage[FORWARD_MIDDLE-1] && !inverse_stage[FORWARD_MIDDLE-1]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      twiddle_ahead <= 1'b0;
    end else begin
      twiddle_ahead <= twiddle_next;
    end
  end

  wr_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (twiddle_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  if (HALF_RATE) begin : g_half_rate
    // A butterfly spends two cycles in the first twiddle stage, points 1 and
    // 2 in the first and point 3 in the second.
    logic        twiddle_active;
    logic        second_cycle;
    logic [31:0] held_point;
    logic [7:0]  held_angle;

    assign twiddle_active = twiddle_from_input
                         || (valid_stage[FORWARD_MIDDLE] && !inverse_stage[FORWARD_MIDDLE]);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        second_cycle <= 1'b0;
      end else begin
        second_cycle <= twiddle_active;
      end
    end

    always_ff @(posedge gated_clk) begin
      held_point <= twiddle_in[3];
      held_angle <= angle3;
    end

    assign twiddle_load = twiddle_ahead || second_cycle;
    assign slot_point[0] = second_cycle ? held_point : twiddle_in[1];
    assign slot_angle[0] = second_cycle ? held_angle : angle1;
    assign slot_point[1] = twiddle_in[2];
    assign slot_angle[1] = angle2;
  end else begin : g_full_rate
    assign twiddle_load = twiddle_ahead;
    assign slot_point[0] = twiddle_in[1];
    assign slot_angle[0] = angle1;
    assign slot_point[1] = twiddle_in[2];
    assign slot_angle[1] = angle2;
    assign slot_point[2] = twiddle_in[3];
    assign slot_angle[2] = angle3;
  end

  // Twiddle products
  logic [31:0] point0_stage [1:3];
  logic [31:0] slot_result [SLOTS];

  always_ff @(posedge gated_clk) begin
    point0_stage[1] <= twiddle_in[0];
    point0_stage[2] <= point0_stage[1];
    point0_stage[3] <= point0_stage[2];
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [14:0]        cosine;
    logic [14:0]        cosine_plus_sine;
    logic signed [15:0] cosine_minus_sine;

    wr_twiddle_rom u_twiddle_rom (
      .angle             (slot_angle[slot][5:0]),
      .cosine            (cosine),
      .cosine_plus_sine  (cosine_plus_sine),
      .cosine_minus_sine (cosine_minus_sine)
    );

    // Operands of the turned point times W[angle mod 64]
    // The point is turned by (-j)^quadrant here, and the signs of its turned
    // parts go into the Booth digits, so that the product sums need neither a
    // quadrant select nor an inversion.
    logic [14:0]        cosine_1;
    logic [14:0]        plus_1;
    logic signed [15:0] minus_1;
    logic signed [16:0] sum_1;
    logic signed [15:0] real_1;
    logic signed [15:0] imag_1;
    logic               negative_sum_1;
    logic               negative_real_1;
    logic               negative_imag_1;
    logic               odd_quadrant;
    logic signed [16:0] point_sum;
    logic signed [16:0] point_difference;

    assign odd_quadrant = slot_angle[slot][6];
    assign point_sum = 17'($signed(slot_point[slot][15:0])) + 17'($signed(slot_point[slot][31:16]));
    assign point_difference = 17'($signed(slot_point[slot][15:0])) - 17'($signed(slot_point[slot][31:16]));

    // Pick the sum with gates, not with a multiplexer. Synthesis merges two
    // adders behind a multiplexer into one, which puts the late quadrant
    // bit in front of the carry chain.
    always_ff @(posedge operand_clk) begin
      cosine_1 <= cosine;
      plus_1 <= cosine_plus_sine;
      minus_1 <= cosine_minus_sine;
      sum_1 <= (point_difference & {17{odd_quadrant}}) | (point_sum & {17{!odd_quadrant}});
      if (odd_quadrant) begin
        real_1 <= slot_point[slot][31:16];
        imag_1 <= slot_point[slot][15:0];
      end else begin
        real_1 <= slot_point[slot][15:0];
        imag_1 <= slot_point[slot][31:16];
      end
      negative_sum_1 <= slot_angle[slot][7] ^ odd_quadrant;
      negative_real_1 <= slot_angle[slot][7];
      negative_imag_1 <= slot_angle[slot][7] ^ odd_quadrant;
    end

    // Products in carry-save form
    // p1 carries the rounding constant for both parts, and p2 and p3 are kept
    // negated. The Booth digits negate them exactly, so the constant is 8192
    // where inverted products needed 8192 + 2.
    partial_t p1_2;
    partial_t p2_2;
    partial_t p3_2;

    always_ff @(posedge gated_clk) begin
      p1_2 <= booth_product(sum_1, booth_encode({2'b00, cosine_1}, negative_sum_1), 16'd8192);
      p2_2 <= booth_product(17'(real_1), booth_encode({2'b00, plus_1}, !negative_real_1), 16'd0);
      p3_2 <= booth_product(17'(imag_1), booth_encode(17'(minus_1), !negative_imag_1), 16'd0);
    end

    // Product sums
    // Each part is round(v, 14) of the exact turned part v. For a negated part
    // v = -z this equals the negation of z rounded with 8191.
    partial_t           real_reduced;
    partial_t           imag_reduced;
    logic [18:0]        product_real;
    logic [18:0]        product_imag;
    logic signed [18:0] turned_real;
    logic signed [18:0] turned_imag;

    always_comb begin
      partial_t real_first;
      partial_t imag_first;

      real_first = compress(p1_2.sum, p1_2.carry, p3_2.sum);
      real_reduced = compress(real_first.sum, real_first.carry, p3_2.carry);
      imag_first = compress(p1_2.sum, p1_2.carry, p2_2.sum);
      imag_reduced = compress(imag_first.sum, imag_first.carry, p2_2.carry);
      product_real = 19'((real_reduced.sum + real_reduced.carry) >> 14);
      product_imag = 19'((imag_reduced.sum + imag_reduced.carry) >> 14);
    end

    always_ff @(posedge gated_clk) begin
      turned_real <= product_real;
      turned_imag <= product_imag;
    end

    // Saturation
    assign slot_result[slot] = {saturate(20'(turned_imag)), saturate(20'(turned_real))};
  end

  // Twiddle unit output
  if (HALF_RATE) begin : g_half_output
    logic [31:0] aligned [3];

    always_ff @(posedge gated_clk) begin
      aligned[0] <= point0_stage[3];
      aligned[1] <= slot_result[0];
      aligned[2] <= slot_result[1];
    end

    assign twiddle_points = {slot_result[0], aligned[2], aligned[1], aligned[0]};
  end else begin : g_full_output
    assign twiddle_points = {slot_result[2], slot_result[1], slot_result[0], point0_stage[3]};
  end

  // Output register
  always_ff @(posedge gated_clk) begin
    {point3_out, point2_out, point1_out, point0_out} <= output_from_adders ? adder_points : twiddle_points;
  end

endmodule
