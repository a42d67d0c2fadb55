// Bin unit stand-in for the engine testbench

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

  logic        valid_stage [LATENCY];
  logic [7:0]  position_stage [LATENCY];
  logic [31:0] result_stage [LATENCY];

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input longint limit);
    if (value > limit - 1) begin
      return limit - 1;
    end
    if (value < -limit) begin
      return -limit;
    end
    return value;
  endfunction

  function automatic longint re(input logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint im(input logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] compute(input logic [7:0] p);
    longint e_re [2];
    longint e_im [2];
    longint h_re [2];
    longint h_im [2];
    longint r_re [2];
    longint r_im [2];
    longint g_re;
    longint g_im;
    longint num_re;
    longint num_im;
    longint power;
    longint den;
    longint table_value;
    longint v_re;
    longint v_im;
    longint swap;
    int     e;
    int     index;
    int     k;
    h_re[0] = re(channel0);
    h_im[0] = im(channel0);
    h_re[1] = re(channel1);
    h_im[1] = im(channel1);
    r_re[0] = re(received0);
    r_im[0] = im(received0);
    r_re[1] = re(received1);
    r_im[1] = im(received1);
    g_re = re(regenerated);
    g_im = im(regenerated);
    for (int a = 0; a < 2; a++) begin
      if (cancel) begin
        e_re[a] = sat(r_re[a] - rnd(h_re[a] * g_re - h_im[a] * g_im, 12), 32768);
        e_im[a] = sat(r_im[a] - rnd(h_re[a] * g_im + h_im[a] * g_re, 12), 32768);
      end else begin
        e_re[a] = r_re[a];
        e_im[a] = r_im[a];
      end
    end
    num_re = h_re[0] * e_re[0] + h_im[0] * e_im[0] + h_re[1] * e_re[1] + h_im[1] * e_im[1];
    num_im = h_re[0] * e_im[0] - h_im[0] * e_re[0] + h_re[1] * e_im[1] - h_im[1] * e_re[1];
    power = rnd(h_re[0] * h_re[0] + h_im[0] * h_im[0] + h_re[1] * h_re[1] + h_im[1] * h_im[1], 12) + longint'(noise);
    den = (power < 1) ? 1 : power;
    e = 0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (den[bit_index]) begin
        e = bit_index;
      end
    end
    index = (e >= 7) ? int'((den >> (e - 7)) & 127) : int'((den << (7 - e)) & 127);
    table_value = ((longint'(1) <<< 22) + (128 + index) / 2) / (128 + index);
    v_re = rnd(num_re * table_value, 15 + e);
    v_im = rnd(num_im * table_value, 15 + e);
    if (cancel) begin
      v_re = v_re + g_re;
      v_im = v_im + g_im;
    end
    v_re = sat(v_re, 524288);
    v_im = sat(v_im, 524288);
    k = (int'(p[1:0]) << 6) | (int'(p[3:2]) << 4) | (int'(p[5:4]) << 2) | int'(p[7:6]);
    for (int step = 0; step < (k % 8) / 2; step++) begin
      swap = v_re;
      v_re = -v_im;
      v_im = swap;
    end
    if (k % 2 == 1) begin
      swap = v_re;
      v_re = rnd(23170 * (swap - v_im), 15);
      v_im = rnd(23170 * (swap + v_im), 15);
    end
    return {16'(sat(v_im, 32768)), 16'(sat(v_re, 32768))};
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        valid_stage[s] <= 1'b0;
      end
    end else begin
      valid_stage[0] <= valid_in;
      position_stage[0] <= position_in;
      result_stage[0] <= valid_in ? compute(position_in) : 32'd0;
      for (int s = 1; s < LATENCY; s++) begin
        valid_stage[s] <= valid_stage[s - 1];
        position_stage[s] <= position_stage[s - 1];
        result_stage[s] <= result_stage[s - 1];
      end
    end
  end

  assign valid_out = valid_stage[LATENCY - 1];
  assign position_out = position_stage[LATENCY - 1];
  assign result = result_stage[LATENCY - 1];

endmodule
