// LMMSE bin unit

module wr_bin_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic        cancel,
  input  logic [15:0] noise,
  input  logic [7:0]  position_in,
  input  logic [31:0] received0,
  input  logic [31:0] received1,
  input  logic [31:0] channel0,
  input  logic [31:0] channel1,
  input  logic [31:0] regenerated,
  output logic        valid_out,
  output logic [7:0]  position_out,
  output logic [31:0] result
);

  localparam int LATENCY = 13;

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } sample_t;

  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } booth_digit_t;

  typedef booth_digit_t [8:0] booth_code_t;

  typedef struct packed {
    logic [50:0] carry;
    logic [50:0] sum;
  } redundant_t;

  typedef struct packed {
    logic [33:0] carry;
    logic [33:0] sum;
  } partial_t;

  function automatic logic signed [15:0] saturate(input logic signed [23:0] value);
    if (value[23:15] != {9{value[23]}}) begin
      return value[23] ? 16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  // Radix-4 digits of a 17-bit two's complement multiplier
  function automatic booth_code_t booth_encode(input logic [16:0] multiplier);
    logic [18:0]  bits;
    booth_code_t  code;

    bits = {multiplier[16], multiplier, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      logic [2:0] group;

      group = bits[2*digit +: 3];
      code[digit].one = group[1] ^ group[0];
      code[digit].two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      code[digit].negative = group[2] & ~(group[1] & group[0]);
    end
    return code;
  endfunction

  // One row of full adders
  function automatic redundant_t compress(input logic [50:0] first, input logic [50:0] second,
                                          input logic [50:0] third);
    redundant_t  reduced;
    logic [49:0] majority;

    majority = (first[49:0] & second[49:0]) | (first[49:0] & third[49:0]) | (second[49:0] & third[49:0]);
    reduced.sum = first ^ second ^ third;
    reduced.carry = {majority, 1'b0};
    return reduced;
  endfunction

  // Reduce up to 13 rows to a sum and a carry
  function automatic redundant_t reduce(input logic [12:0][50:0] rows);
    redundant_t level1 [4];
    redundant_t level2 [3];
    redundant_t level3 [2];
    redundant_t level4;

    for (int group = 0; group < 4; group++) begin
      level1[group] = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end

    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level2[2] = compress(level1[3].sum, level1[3].carry, rows[12]);

    level3[0] = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    level3[1] = compress(level2[1].carry, level2[2].sum, level2[2].carry);

    level4 = compress(level3[0].sum, level3[0].carry, level3[1].sum);
    return compress(level4.sum, level4.carry, level3[1].carry);
  endfunction

  // Booth rows of a product, reduced to carry-save form
  function automatic redundant_t booth_product(input logic signed [34:0] multiplicand, input booth_code_t code);
    logic [12:0][50:0] rows;
    logic [50:0]       single;
    logic [50:0]       double;

    single = 51'(multiplicand);
    double = single << 1;
    rows = '0;
    for (int digit = 0; digit < 9; digit++) begin
      logic [50:0] magnitude;

      magnitude = ({51{code[digit].one}} & single) | ({51{code[digit].two}} & double);
      rows[digit] = (magnitude ^ {51{code[digit].negative}}) << (2 * digit);
    end

    // Add each negative row's one in the free low bits of the next row
    for (int digit = 1; digit < 9; digit++) begin
      rows[digit][2*digit-2] = code[digit-1].negative;
    end
    rows[9][16] = code[8].negative;
    return reduce(rows);
  endfunction

  // Keep 34 bits, which is exact because every later sum is taken modulo 2^34
  function automatic partial_t narrow(input redundant_t value);
    partial_t low;

    low.sum = value.sum[33:0];
    low.carry = value.carry[33:0];
    return low;
  endfunction

  // Clock gate
  logic             gated_clk;
  logic [LATENCY:1] valid_stage;
  logic             pipeline_busy;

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

  // Delay lines
  logic        cancel_stage [1:9];
  logic [7:0]  position_stage [1:LATENCY];
  logic [15:0] noise_stage [1:3];
  sample_t     received_stage [1:3][2];
  sample_t     channel_stage [1:4][2];
  sample_t     regenerated_stage [1:9];

  // Clock the G delay line and the H*G products only while a cancellation
  // bin moves through stages 1 to 9. A first pass adds no G, so its bins
  // leave these registers and the H*G multipliers unchanged.
  logic       cancel_clk;
  logic [8:1] cancel_held;
  logic       cancel_busy;

  for (genvar stage = 1; stage <= 8; stage++) begin : g_cancel_held
    assign cancel_held[stage] = valid_stage[stage] && cancel_stage[stage];
  end

  assign cancel_busy = (valid_in && cancel) || (|cancel_held);

  wr_clock_gate u_cancel_gate (
    .clk         (clk),
    .enable      (cancel_busy),
    .test_enable (scan_en),
    .gated_clk   (cancel_clk)
  );

  always_ff @(posedge cancel_clk) begin
    regenerated_stage[1] <= sample_t'(regenerated);
    for (int stage = 2; stage <= 9; stage++) begin
      regenerated_stage[stage] <= regenerated_stage[stage-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    cancel_stage[1] <= cancel;
    position_stage[1] <= position_in;
    noise_stage[1] <= noise;
    received_stage[1] <= '{sample_t'(received0), sample_t'(received1)};
    channel_stage[1] <= '{sample_t'(channel0), sample_t'(channel1)};
    for (int stage = 2; stage <= 9; stage++) begin
      cancel_stage[stage] <= cancel_stage[stage-1];
    end
    for (int stage = 2; stage <= LATENCY; stage++) begin
      position_stage[stage] <= position_stage[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      noise_stage[stage] <= noise_stage[stage-1];
      received_stage[stage] <= received_stage[stage-1];
    end
    for (int stage = 2; stage <= 4; stage++) begin
      channel_stage[stage] <= channel_stage[stage-1];
    end
  end

  assign position_out = position_stage[LATENCY];

  // Pre-sums and Booth codes for H*G, pieces of |H|^2
  logic signed [16:0] regenerated_diff_2;
  logic signed [16:0] regenerated_sum_2;
  logic signed [16:0] channel_sum_2 [2];
  booth_code_t        regenerated_code_2;
  booth_code_t        channel_real_code_2 [2];
  booth_code_t        channel_imag_code_2 [2];
  logic [15:0]        square_low_2 [4];
  logic [14:0]        square_high_2 [4];
  logic signed [15:0] square_cross_2 [4];
  logic signed [15:0] component_1 [4];

  assign component_1[0] = channel_stage[1][0].re;
  assign component_1[1] = channel_stage[1][0].im;
  assign component_1[2] = channel_stage[1][1].re;
  assign component_1[3] = channel_stage[1][1].im;

  always_ff @(posedge cancel_clk) begin
    regenerated_diff_2 <= 17'(regenerated_stage[1].im) - 17'(regenerated_stage[1].re);
    regenerated_sum_2 <= 17'(regenerated_stage[1].re) + 17'(regenerated_stage[1].im);
    regenerated_code_2 <= booth_encode(17'(regenerated_stage[1].re));
    for (int antenna = 0; antenna < 2; antenna++) begin
      channel_sum_2[antenna] <= 17'(channel_stage[1][antenna].re) + 17'(channel_stage[1][antenna].im);
      channel_real_code_2[antenna] <= booth_encode(17'(channel_stage[1][antenna].re));
      channel_imag_code_2[antenna] <= booth_encode(17'(channel_stage[1][antenna].im));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 4; part++) begin
      square_low_2[part] <= component_1[part][7:0] * component_1[part][7:0];
      square_high_2[part] <= 15'($signed(component_1[part][15:8]) * $signed(component_1[part][15:8]));
      square_cross_2[part] <= $signed(component_1[part][15:8]) * $signed({1'b0, component_1[part][7:0]});
    end
  end

  // H*G products in carry-save form, |H|^2 per antenna
  partial_t    hg_k1_3 [2];
  partial_t    hg_k2_3 [2];
  partial_t    hg_k3_3 [2];
  logic [31:0] energy_3 [2];

  always_ff @(posedge cancel_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      hg_k1_3[antenna] <= narrow(booth_product(35'(channel_sum_2[antenna]), regenerated_code_2));
      hg_k2_3[antenna] <= narrow(booth_product(35'(regenerated_diff_2), channel_real_code_2[antenna]));
      hg_k3_3[antenna] <= narrow(booth_product(35'(regenerated_sum_2), channel_imag_code_2[antenna]));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      logic [31:0] energy;

      // |H|^2 stays below 2^32, so 32-bit sums are exact
      energy = (32'(square_high_2[2*antenna]) << 16) + (32'(square_cross_2[2*antenna]) << 9)
             + 32'(square_low_2[2*antenna])
             + (32'(square_high_2[2*antenna+1]) << 16) + (32'(square_cross_2[2*antenna+1]) << 9)
             + 32'(square_low_2[2*antenna+1]);
      energy_3[antenna] <= energy;
    end
  end

  // E before saturation, power
  logic signed [21:0] difference_4 [2][2];
  logic [20:0]        power_4;
  logic signed [16:0] channel_diff_4 [2];

  always_ff @(posedge gated_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      logic signed [15:0] received_real;
      logic signed [15:0] received_imag;
      logic [12:0][50:0]  real_rows;
      logic [12:0][50:0]  imag_rows;
      redundant_t         real_reduced;
      redundant_t         imag_reduced;
      logic [21:0]        difference_real;
      logic [21:0]        difference_imag;

      received_real = received_stage[3][antenna].re;
      received_imag = received_stage[3][antenna].im;

      // Fold R in as ((R << 12) + 2047 - y) >> 12, which equals R - round(y, 12).
      // Each negated carry-save pair adds 2, which joins 2047 in the low bits.
      real_rows = '0;
      real_rows[0] = 51'($signed({received_real, 12'd2049}));
      real_rows[1] = 51'(~hg_k1_3[antenna].sum);
      real_rows[2] = 51'(~hg_k1_3[antenna].carry);
      real_rows[3] = 51'(hg_k3_3[antenna].sum);
      real_rows[4] = 51'(hg_k3_3[antenna].carry);
      real_reduced = reduce(real_rows);
      difference_real = 22'((real_reduced.sum[33:0] + real_reduced.carry[33:0]) >> 12);

      imag_rows = '0;
      imag_rows[0] = 51'($signed({received_imag, 12'd2051}));
      imag_rows[1] = 51'(~hg_k1_3[antenna].sum);
      imag_rows[2] = 51'(~hg_k1_3[antenna].carry);
      imag_rows[3] = 51'(~hg_k2_3[antenna].sum);
      imag_rows[4] = 51'(~hg_k2_3[antenna].carry);
      imag_reduced = reduce(imag_rows);
      difference_imag = 22'((imag_reduced.sum[33:0] + imag_reduced.carry[33:0]) >> 12);

      if (cancel_stage[3]) begin
        difference_4[antenna][0] <= difference_real;
        difference_4[antenna][1] <= difference_imag;
      end else begin
        difference_4[antenna][0] <= 22'(received_real);
        difference_4[antenna][1] <= 22'(received_imag);
      end
      channel_diff_4[antenna] <= 17'(channel_stage[3][antenna].re) - 17'(channel_stage[3][antenna].im);
    end

    power_4 <= 21'((34'(energy_3[0]) + 34'(energy_3[1]) + 34'd2048 + (34'(noise_stage[3]) << 12)) >> 12);
  end

  // Saturate E, Booth codes of H, normalize the power
  logic signed [15:0] equalized_5 [2][2];
  logic signed [16:0] equalized_sum_5 [2];
  booth_code_t        channel_real_code_5 [2];
  booth_code_t        channel_imag_code_5 [2];
  booth_code_t        channel_diff_code_5 [2];
  logic [4:0]         exponent_5;
  logic [6:0]         index_5;
  logic [20:0]        denominator_4;
  logic [4:0]         exponent_4;
  logic [6:0]         index_4;

  assign denominator_4 = (power_4 == '0) ? 21'd1 : power_4;

  always_comb begin
    exponent_4 = '0;
    for (int bit_index = 1; bit_index <= 20; bit_index++) begin
      if (denominator_4[bit_index]) begin
        exponent_4 = 5'(bit_index);
      end
    end
  end

  assign index_4 = 7'((denominator_4 << (5'd20 - exponent_4)) >> 13);

  always_ff @(posedge gated_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      logic signed [15:0] equalized_real;
      logic signed [15:0] equalized_imag;

      equalized_real = saturate(24'(difference_4[antenna][0]));
      equalized_imag = saturate(24'(difference_4[antenna][1]));
      equalized_5[antenna][0] <= equalized_real;
      equalized_5[antenna][1] <= equalized_imag;
      equalized_sum_5[antenna] <= 17'(equalized_real) + 17'(equalized_imag);
      channel_real_code_5[antenna] <= booth_encode(17'(channel_stage[4][antenna].re));
      channel_imag_code_5[antenna] <= booth_encode(17'(channel_stage[4][antenna].im));
      channel_diff_code_5[antenna] <= booth_encode(channel_diff_4[antenna]);
    end
    exponent_5 <= exponent_4;
    index_5 <= index_4;
  end

  // conj(H)*E products in carry-save form, reciprocal
  partial_t    he_k1_6 [2];
  partial_t    he_k2_6 [2];
  partial_t    he_k3_6 [2];
  logic [15:0] reciprocal_5;
  logic [15:0] scale_stage [6:7];
  logic [4:0]  exponent_stage [6:9];

  wr_reciprocal_rom u_reciprocal_rom (
    .index      (index_5),
    .reciprocal (reciprocal_5)
  );

  always_ff @(posedge gated_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      he_k1_6[antenna] <= narrow(booth_product(35'(equalized_5[antenna][0]), channel_real_code_5[antenna]));
      he_k2_6[antenna] <= narrow(booth_product(35'(equalized_5[antenna][1]), channel_imag_code_5[antenna]));
      he_k3_6[antenna] <= narrow(booth_product(35'(equalized_sum_5[antenna]), channel_diff_code_5[antenna]));
    end
    scale_stage[6] <= reciprocal_5;
    scale_stage[7] <= scale_stage[6];
    exponent_stage[6] <= exponent_5;
    for (int stage = 7; stage <= 9; stage++) begin
      exponent_stage[stage] <= exponent_stage[stage-1];
    end
  end

  // Karatsuba numerators in carry-save form, k1 = Hr*Er, k2 = Hi*Ei, k3 = (Hr-Hi)*(Er+Ei)
  partial_t numerator_7 [2];

  always_ff @(posedge gated_clk) begin
    logic [12:0][50:0] sum_rows;
    logic [12:0][50:0] cross_rows;

    // Real part is k1 + k2 over both antennas
    sum_rows = '0;
    for (int antenna = 0; antenna < 2; antenna++) begin
      sum_rows[4*antenna] = 51'(he_k1_6[antenna].sum);
      sum_rows[4*antenna+1] = 51'(he_k1_6[antenna].carry);
      sum_rows[4*antenna+2] = 51'(he_k2_6[antenna].sum);
      sum_rows[4*antenna+3] = 51'(he_k2_6[antenna].carry);
    end
    numerator_7[0] <= narrow(reduce(sum_rows));

    // Imaginary part is k3 - k1 + k2, and each negated pair adds 2
    cross_rows = '0;
    for (int antenna = 0; antenna < 2; antenna++) begin
      cross_rows[6*antenna] = 51'(he_k3_6[antenna].sum);
      cross_rows[6*antenna+1] = 51'(he_k3_6[antenna].carry);
      cross_rows[6*antenna+2] = 51'(~he_k1_6[antenna].sum);
      cross_rows[6*antenna+3] = 51'(~he_k1_6[antenna].carry);
      cross_rows[6*antenna+4] = 51'(he_k2_6[antenna].sum);
      cross_rows[6*antenna+5] = 51'(he_k2_6[antenna].carry);
    end
    cross_rows[12] = 51'd4;
    numerator_7[1] <= narrow(reduce(cross_rows));
  end

  // Numerator, Booth code of the scale
  logic signed [33:0] numerator_8 [2];
  booth_code_t        scale_code_8;

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      numerator_8[part] <= numerator_7[part].sum + numerator_7[part].carry;
    end
    scale_code_8 <= booth_encode({1'b0, scale_stage[7]});
  end

  // num*T in carry-save form
  redundant_t scaled_9 [2];
  logic [2:0] coarse_step_9;

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      scaled_9[part] <= booth_product(35'(numerator_8[part]), scale_code_8);
    end
    coarse_step_9 <= exponent_stage[8][4:2];
  end

  // Shift num*T right by 14 plus a multiple of 4
  logic signed [26:0] coarse_10 [2];
  logic               coarse_fits_10 [2];
  logic               negative_10 [2];
  logic [3:0]         fine_select_10;
  logic signed [15:0] added_10 [2];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      logic signed [50:0] product;
      logic signed [35:0] shifted;

      product = scaled_9[part].sum + scaled_9[part].carry;
      shifted = 36'(product >>> 14) >>> {coarse_step_9, 2'b00};
      coarse_10[part] <= shifted[26:0];
      coarse_fits_10[part] <= (&shifted[35:26]) || !(|shifted[35:26]);
      negative_10[part] <= shifted[35];
    end
    fine_select_10 <= 4'b0001 << exponent_stage[9][1:0];
    added_10[0] <= cancel_stage[9] ? regenerated_stage[9].re : 16'sd0;
    added_10[1] <= cancel_stage[9] ? regenerated_stage[9].im : 16'sd0;
  end

  // Round, add G, clip to 20 bits
  logic signed [19:0] clipped_11 [2];
  logic               odd_turn_11;

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      logic [3:0]         select;
      logic signed [23:0] window;
      logic               fits;
      logic signed [24:0] total;
      logic signed [23:0] value;

      // Clip by sign alone when the shifted product needs more than 24 bits
      select = fine_select_10;
      window = ({24{select[0]}} & coarse_10[part][23:0]) | ({24{select[1]}} & coarse_10[part][24:1])
             | ({24{select[2]}} & coarse_10[part][25:2]) | ({24{select[3]}} & coarse_10[part][26:3]);
      fits = (select[0] && ((&coarse_10[part][26:23]) || !(|coarse_10[part][26:23])))
          || (select[1] && ((&coarse_10[part][26:24]) || !(|coarse_10[part][26:24])))
          || (select[2] && ((&coarse_10[part][26:25]) || !(|coarse_10[part][26:25])))
          || select[3];
      fits = fits && coarse_fits_10[part];
      total = 25'(window) + (25'(added_10[part]) <<< 1) + 25'sd1;
      value = 24'(total >>> 1);
      if (!fits) begin
        clipped_11[part] <= negative_10[part] ? 20'sh80000 : 20'sh7ffff;
      end else if (value[23:19] != {5{value[23]}}) begin
        clipped_11[part] <= value[23] ? 20'sh80000 : 20'sh7ffff;
      end else begin
        clipped_11[part] <= value[19:0];
      end
    end
    odd_turn_11 <= position_stage[10][6];
  end

  // Scale by 23170 for odd turns and by 2^15 for even ones
  logic signed [35:0] turned_12 [2];
  logic [2:0]         turn_11;
  logic [1:0]         real_negate_11;
  logic [1:0]         real_use_11;
  logic [1:0]         imag_negate_11;
  logic [1:0]         imag_use_11;
  logic [1:0]         real_negate_12;
  logic [1:0]         real_use_12;
  logic [1:0]         imag_negate_12;
  logic [1:0]         imag_use_12;

  // k mod 8 is {p[4], p[7:6]} because digitrev moves the top digit down
  assign turn_11 = {position_stage[11][4], position_stage[11][7:6]};

  // Use and negate flags of parts 0 and 1 per turn
  always_comb begin
    case (turn_11)
      3'd0: {real_use_11, real_negate_11, imag_use_11, imag_negate_11} = {2'b01, 2'b00, 2'b10, 2'b00};
      3'd1: {real_use_11, real_negate_11, imag_use_11, imag_negate_11} = {2'b11, 2'b10, 2'b11, 2'b00};
      3'd2: {real_use_11, real_negate_11, imag_use_11, imag_negate_11} = {2'b10, 2'b10, 2'b01, 2'b00};
      3'd3: {real_use_11, real_negate_11, imag_use_11, imag_negate_11} = {2'b11, 2'b11, 2'b11, 2'b10};
      3'd4: {real_use_11, real_negate_11, imag_use_11, imag_negate_11} = {2'b01, 2'b01, 2'b10, 2'b10};
      3'd5: {real_use_11, real_negate_11, imag_use_11, imag_negate_11} = {2'b11, 2'b01, 2'b11, 2'b11};
      3'd6: {real_use_11, real_negate_11, imag_use_11, imag_negate_11} = {2'b10, 2'b00, 2'b01, 2'b01};
      default: {real_use_11, real_negate_11, imag_use_11, imag_negate_11} = {2'b11, 2'b00, 2'b11, 2'b01};
    endcase
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      if (odd_turn_11) begin
        turned_12[part] <= 36'(clipped_11[part]) * 36'sd23170;
      end else begin
        turned_12[part] <= 36'(clipped_11[part]) <<< 15;
      end
    end
    real_use_12 <= real_use_11;
    real_negate_12 <= real_negate_11;
    imag_use_12 <= imag_use_11;
    imag_negate_12 <= imag_negate_11;
  end

  // Signed sums per turn, round, saturate
  logic signed [37:0] real_total;
  logic signed [37:0] imag_total;

  // Negate by inverting and adding the ones to the rounding constant
  always_comb begin
    logic [50:0] real_terms [2];
    logic [50:0] imag_terms [2];
    redundant_t  real_reduced;
    redundant_t  imag_reduced;

    for (int part = 0; part < 2; part++) begin
      real_terms[part] = {51{real_use_12[part]}} & (51'(turned_12[part]) ^ {51{real_negate_12[part]}});
      imag_terms[part] = {51{imag_use_12[part]}} & (51'(turned_12[part]) ^ {51{imag_negate_12[part]}});
    end
    real_reduced = compress(51'd16384 | 51'({real_negate_12[0] & real_negate_12[1], real_negate_12[0] ^ real_negate_12[1]}),
                            real_terms[0], real_terms[1]);
    imag_reduced = compress(51'd16384 | 51'({imag_negate_12[0] & imag_negate_12[1], imag_negate_12[0] ^ imag_negate_12[1]}),
                            imag_terms[0], imag_terms[1]);
    real_total = real_reduced.sum[37:0] + real_reduced.carry[37:0];
    imag_total = imag_reduced.sum[37:0] + imag_reduced.carry[37:0];
  end

  always_ff @(posedge gated_clk) begin
    result <= {saturate(24'(imag_total >>> 15)), saturate(24'(real_total >>> 15))};
  end

endmodule
