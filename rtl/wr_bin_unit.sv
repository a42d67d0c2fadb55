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

  function automatic logic signed [15:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -24'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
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
  logic        cancel_stage [1:10];
  logic [7:0]  position_stage [1:LATENCY];
  logic [15:0] noise_stage [1:3];
  sample_t     received_stage [1:3][2];
  sample_t     channel_stage [1:5][2];
  sample_t     regenerated_stage [1:10];

  always_ff @(posedge gated_clk) begin
    cancel_stage[1] <= cancel;
    position_stage[1] <= position_in;
    noise_stage[1] <= noise;
    received_stage[1] <= '{sample_t'(received0), sample_t'(received1)};
    channel_stage[1] <= '{sample_t'(channel0), sample_t'(channel1)};
    regenerated_stage[1] <= sample_t'(regenerated);
    for (int stage = 2; stage <= 10; stage++) begin
      cancel_stage[stage] <= cancel_stage[stage-1];
      regenerated_stage[stage] <= regenerated_stage[stage-1];
    end
    for (int stage = 2; stage <= LATENCY; stage++) begin
      position_stage[stage] <= position_stage[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      noise_stage[stage] <= noise_stage[stage-1];
      received_stage[stage] <= received_stage[stage-1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      channel_stage[stage] <= channel_stage[stage-1];
    end
  end

  assign position_out = position_stage[LATENCY];

  // Pre-sums for H*G, pieces of |H|^2
  logic signed [16:0] regenerated_diff_2;
  logic signed [16:0] regenerated_sum_2;
  logic signed [16:0] channel_sum_2 [2];
  logic [15:0]        square_low_2 [4];
  logic [14:0]        square_high_2 [4];
  logic signed [15:0] square_cross_2 [4];
  logic signed [15:0] component_1 [4];

  assign component_1[0] = channel_stage[1][0].re;
  assign component_1[1] = channel_stage[1][0].im;
  assign component_1[2] = channel_stage[1][1].re;
  assign component_1[3] = channel_stage[1][1].im;

  always_ff @(posedge gated_clk) begin
    regenerated_diff_2 <= 17'(regenerated_stage[1].im) - 17'(regenerated_stage[1].re);
    regenerated_sum_2 <= 17'(regenerated_stage[1].re) + 17'(regenerated_stage[1].im);
    for (int antenna = 0; antenna < 2; antenna++) begin
      channel_sum_2[antenna] <= 17'(channel_stage[1][antenna].re) + 17'(channel_stage[1][antenna].im);
    end
    for (int part = 0; part < 4; part++) begin
      square_low_2[part] <= component_1[part][7:0] * component_1[part][7:0];
      square_high_2[part] <= 15'($signed(component_1[part][15:8]) * $signed(component_1[part][15:8]));
      square_cross_2[part] <= $signed(component_1[part][15:8]) * $signed({1'b0, component_1[part][7:0]});
    end
  end

  // H*G half products, |H|^2 per antenna
  logic signed [24:0] hg_k1_low_3 [2];
  logic signed [24:0] hg_k1_high_3 [2];
  logic signed [24:0] hg_k2_low_3 [2];
  logic signed [24:0] hg_k2_high_3 [2];
  logic signed [24:0] hg_k3_low_3 [2];
  logic signed [24:0] hg_k3_high_3 [2];
  logic [31:0]        energy_3 [2];
  logic signed [15:0] regenerated_real_2;

  assign regenerated_real_2 = regenerated_stage[2].re;

  always_ff @(posedge gated_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      logic signed [15:0] channel_real;
      logic signed [15:0] channel_imag;
      logic [31:0]        energy;

      channel_real = channel_stage[2][antenna].re;
      channel_imag = channel_stage[2][antenna].im;
      hg_k1_low_3[antenna] <= channel_sum_2[antenna] * $signed({1'b0, regenerated_real_2[7:0]});
      hg_k1_high_3[antenna] <= channel_sum_2[antenna] * $signed(regenerated_real_2[15:8]);
      hg_k2_low_3[antenna] <= regenerated_diff_2 * $signed({1'b0, channel_real[7:0]});
      hg_k2_high_3[antenna] <= regenerated_diff_2 * $signed(channel_real[15:8]);
      hg_k3_low_3[antenna] <= regenerated_sum_2 * $signed({1'b0, channel_imag[7:0]});
      hg_k3_high_3[antenna] <= regenerated_sum_2 * $signed(channel_imag[15:8]);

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

  always_ff @(posedge gated_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      logic signed [15:0] received_real;
      logic signed [15:0] received_imag;
      logic signed [34:0] k1;
      logic signed [34:0] k2;
      logic signed [34:0] k3;
      logic signed [34:0] difference_real;
      logic signed [34:0] difference_imag;

      received_real = received_stage[3][antenna].re;
      received_imag = received_stage[3][antenna].im;
      k1 = 35'(hg_k1_low_3[antenna]) + (35'(hg_k1_high_3[antenna]) <<< 8);
      k2 = 35'(hg_k2_low_3[antenna]) + (35'(hg_k2_high_3[antenna]) <<< 8);
      k3 = 35'(hg_k3_low_3[antenna]) + (35'(hg_k3_high_3[antenna]) <<< 8);

      // Fold R in as ((R << 12) + 2047 - y) >> 12, which equals R - round(y, 12)
      difference_real = (35'(received_real) <<< 12) + 35'sd2047 - k1 + k3;
      difference_imag = (35'(received_imag) <<< 12) + 35'sd2047 - k1 - k2;
      if (cancel_stage[3]) begin
        difference_4[antenna][0] <= 22'(difference_real >>> 12);
        difference_4[antenna][1] <= 22'(difference_imag >>> 12);
      end else begin
        difference_4[antenna][0] <= 22'(received_real);
        difference_4[antenna][1] <= 22'(received_imag);
      end
    end

    power_4 <= 21'((34'(energy_3[0]) + 34'(energy_3[1]) + 34'd2048 + (34'(noise_stage[3]) << 12)) >> 12);
  end

  // Saturate E, Karatsuba sums, normalize the power
  logic signed [15:0] equalized_5 [2][2];
  logic signed [16:0] equalized_sum_5 [2];
  logic signed [16:0] channel_diff_5 [2];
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
      channel_diff_5[antenna] <= 17'(channel_stage[4][antenna].re) - 17'(channel_stage[4][antenna].im);
    end
    exponent_5 <= exponent_4;
    index_5 <= index_4;
  end

  // conj(H)*E half products, reciprocal
  logic signed [24:0] he_k1_low_6 [2];
  logic signed [23:0] he_k1_high_6 [2];
  logic signed [24:0] he_k2_low_6 [2];
  logic signed [23:0] he_k2_high_6 [2];
  logic signed [25:0] he_k3_low_6 [2];
  logic signed [25:0] he_k3_high_6 [2];
  logic [15:0]        reciprocal_5;
  logic [15:0]        scale_stage [6:8];
  logic [4:0]         exponent_stage [6:10];

  wr_reciprocal_rom u_reciprocal_rom (
    .index      (index_5),
    .reciprocal (reciprocal_5)
  );

  always_ff @(posedge gated_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      logic signed [15:0] channel_real;
      logic signed [15:0] channel_imag;

      channel_real = channel_stage[5][antenna].re;
      channel_imag = channel_stage[5][antenna].im;
      he_k1_low_6[antenna] <= equalized_5[antenna][0] * $signed({1'b0, channel_real[7:0]});
      he_k1_high_6[antenna] <= equalized_5[antenna][0] * $signed(channel_real[15:8]);
      he_k2_low_6[antenna] <= equalized_5[antenna][1] * $signed({1'b0, channel_imag[7:0]});
      he_k2_high_6[antenna] <= equalized_5[antenna][1] * $signed(channel_imag[15:8]);
      he_k3_low_6[antenna] <= equalized_sum_5[antenna] * $signed({1'b0, channel_diff_5[antenna][7:0]});
      he_k3_high_6[antenna] <= equalized_sum_5[antenna] * $signed(channel_diff_5[antenna][16:8]);
    end
    scale_stage[6] <= reciprocal_5;
    scale_stage[7] <= scale_stage[6];
    scale_stage[8] <= scale_stage[7];
    exponent_stage[6] <= exponent_5;
    for (int stage = 7; stage <= 10; stage++) begin
      exponent_stage[stage] <= exponent_stage[stage-1];
    end
  end

  // Karatsuba products k1 = Hr*Er, k2 = Hi*Ei, k3 = (Hr-Hi)*(Er+Ei)
  logic signed [33:0] product_sum_7 [2];
  logic signed [33:0] product_diff_7 [2];
  logic signed [34:0] product_cross_7 [2];

  always_ff @(posedge gated_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      product_sum_7[antenna] <= 34'(he_k1_low_6[antenna]) + (34'(he_k1_high_6[antenna]) <<< 8)
                              + 34'(he_k2_low_6[antenna]) + (34'(he_k2_high_6[antenna]) <<< 8);
      product_diff_7[antenna] <= 34'(he_k1_low_6[antenna]) + (34'(he_k1_high_6[antenna]) <<< 8)
                               - 34'(he_k2_low_6[antenna]) - (34'(he_k2_high_6[antenna]) <<< 8);
      product_cross_7[antenna] <= 35'(he_k3_low_6[antenna]) + (35'(he_k3_high_6[antenna]) <<< 8);
    end
  end

  // Numerator
  logic signed [33:0] numerator_8 [2];

  always_ff @(posedge gated_clk) begin
    numerator_8[0] <= 34'(product_sum_7[0]) + 34'(product_sum_7[1]);
    numerator_8[1] <= 34'(product_cross_7[0] - 35'(product_diff_7[0]) + product_cross_7[1] - 35'(product_diff_7[1]));
  end

  // num*T half products
  logic signed [42:0] scaled_low_9 [2];
  logic signed [42:0] scaled_high_9 [2];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      scaled_low_9[part] <= numerator_8[part] * $signed({1'b0, scale_stage[8][7:0]});
      scaled_high_9[part] <= numerator_8[part] * $signed({1'b0, scale_stage[8][15:8]});
    end
  end

  // Shift num*T right by 14 plus a multiple of 4
  logic signed [26:0] coarse_10 [2];
  logic               coarse_fits_10 [2];
  logic               negative_10 [2];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      logic signed [50:0] product;
      logic signed [35:0] shifted;

      product = 51'(scaled_low_9[part]) + (51'(scaled_high_9[part]) <<< 8);
      shifted = 36'(product >>> 14) >>> {exponent_stage[9][4:2], 2'b00};
      coarse_10[part] <= shifted[26:0];
      coarse_fits_10[part] <= (&shifted[35:26]) || !(|shifted[35:26]);
      negative_10[part] <= shifted[35];
    end
  end

  // Round, add G, clip to 20 bits
  logic signed [19:0] clipped_11 [2];
  logic signed [15:0] added_10 [2];
  logic [1:0]         fine_step_10;

  assign fine_step_10 = exponent_stage[10][1:0];
  assign added_10[0] = cancel_stage[10] ? regenerated_stage[10].re : 16'sd0;
  assign added_10[1] = cancel_stage[10] ? regenerated_stage[10].im : 16'sd0;

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      logic signed [23:0] window;
      logic               fits;
      logic signed [24:0] total;
      logic signed [23:0] value;

      // Clip by sign alone when the shifted product needs more than 24 bits
      window = 24'(coarse_10[part] >>> fine_step_10);
      case (fine_step_10)
        2'd0: fits = (&coarse_10[part][26:23]) || !(|coarse_10[part][26:23]);
        2'd1: fits = (&coarse_10[part][26:24]) || !(|coarse_10[part][26:24]);
        2'd2: fits = (&coarse_10[part][26:25]) || !(|coarse_10[part][26:25]);
        default: fits = 1'b1;
      endcase
      fits = fits && coarse_fits_10[part];
      total = 25'(window) + (25'(added_10[part]) <<< 1) + 25'sd1;
      value = 24'(total >>> 1);
      if (!fits) begin
        clipped_11[part] <= negative_10[part] ? 20'sh80000 : 20'sh7ffff;
      end else if (value > 24'sd524287) begin
        clipped_11[part] <= 20'sh7ffff;
      end else if (value < -24'sd524288) begin
        clipped_11[part] <= 20'sh80000;
      end else begin
        clipped_11[part] <= value[19:0];
      end
    end
  end

  // Scale by 23170 for odd turns and by 2^15 for even ones
  logic signed [35:0] turned_12 [2];
  logic               odd_turn_11;

  assign odd_turn_11 = position_stage[11][6];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      if (odd_turn_11) begin
        turned_12[part] <= 36'(clipped_11[part]) * 36'sd23170;
      end else begin
        turned_12[part] <= 36'(clipped_11[part]) <<< 15;
      end
    end
  end

  // Signed sums per turn, round, saturate
  logic [2:0]         turn_12;
  logic [1:0]         real_negate;
  logic [1:0]         real_use;
  logic [1:0]         imag_negate;
  logic [1:0]         imag_use;
  logic signed [37:0] real_total;
  logic signed [37:0] imag_total;

  // k mod 8 is {p[4], p[7:6]} because digitrev moves the top digit down
  assign turn_12 = {position_stage[12][4], position_stage[12][7:6]};

  // Use and negate flags of parts 0 and 1 per turn
  always_comb begin
    case (turn_12)
      3'd0: {real_use, real_negate, imag_use, imag_negate} = {2'b01, 2'b00, 2'b10, 2'b00};
      3'd1: {real_use, real_negate, imag_use, imag_negate} = {2'b11, 2'b10, 2'b11, 2'b00};
      3'd2: {real_use, real_negate, imag_use, imag_negate} = {2'b10, 2'b10, 2'b01, 2'b00};
      3'd3: {real_use, real_negate, imag_use, imag_negate} = {2'b11, 2'b11, 2'b11, 2'b10};
      3'd4: {real_use, real_negate, imag_use, imag_negate} = {2'b01, 2'b01, 2'b10, 2'b10};
      3'd5: {real_use, real_negate, imag_use, imag_negate} = {2'b11, 2'b01, 2'b11, 2'b11};
      3'd6: {real_use, real_negate, imag_use, imag_negate} = {2'b10, 2'b00, 2'b01, 2'b01};
      default: {real_use, real_negate, imag_use, imag_negate} = {2'b11, 2'b00, 2'b11, 2'b01};
    endcase
  end

  // Negate by inverting and adding the ones to the rounding constant
  always_comb begin
    real_total = 38'sd16384 + 38'(real_negate[0]) + 38'(real_negate[1]);
    imag_total = 38'sd16384 + 38'(imag_negate[0]) + 38'(imag_negate[1]);
    for (int part = 0; part < 2; part++) begin
      if (real_use[part]) begin
        real_total = real_total + (38'(turned_12[part]) ^ {38{real_negate[part]}});
      end
      if (imag_use[part]) begin
        imag_total = imag_total + (38'(turned_12[part]) ^ {38{imag_negate[part]}});
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    result <= {saturate(24'(imag_total >>> 15)), saturate(24'(real_total >>> 15))};
  end

endmodule
