// Downlink scrambling code

module wr_scrambler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        position,
  input  logic [7:0]  block,
  input  logic [17:0] scrambling_init,
  input  logic        step,
  output logic        positioned,
  output logic        code_i,
  output logic        code_q
);

  // Derived by scripts/gen_scrambler_masks.py. Bit k of a state is the
  // sequence k chips on, and row k of a jump matrix gives bit k of the new state.
  localparam logic [17:0] Q_MASK_X = 18'h08050;
  localparam logic [17:0] Q_MASK_Y = 18'h0ff60;
  localparam logic [17:0] Y_STATE_160 = 18'h21df2;
  localparam logic [17:0][17:0] X_JUMP_160 = {
    18'h29a30,
    18'h14d18,
    18'h0a68c,
    18'h05346,
    18'h029a3,
    18'h21491,
    18'h30a08,
    18'h18504,
    18'h0c282,
    18'h06141,
    18'h230e0,
    18'h11870,
    18'h08c38,
    18'h0461c,
    18'h0230e,
    18'h01187,
    18'h20883,
    18'h30401
  };
  localparam logic [17:0][17:0] X_JUMP_192 = {
    18'h1a639,
    18'h2d35c,
    18'h169ae,
    18'h0b4d7,
    18'h25a2b,
    18'h32d55,
    18'h396ea,
    18'h1cb75,
    18'h2e5fa,
    18'h172fd,
    18'h2b93e,
    18'h15c9f,
    18'h2ae0f,
    18'h35747,
    18'h3abe3,
    18'h3d5b1,
    18'h3ea98,
    18'h1f54c
  };
  localparam logic [17:0][17:0] Y_JUMP_192 = {
    18'h3b1b7,
    18'h3da8b,
    18'h3ef15,
    18'h3f5da,
    18'h1faed,
    18'h2ff26,
    18'h17f93,
    18'h2bd99,
    18'h35c9c,
    18'h1ae4e,
    18'h0d727,
    18'h269c3,
    18'h336b1,
    18'h39908,
    18'h1cc84,
    18'h0e642,
    18'h07321,
    18'h23bc0
  };

  localparam logic [8:0] NO_RESTART = 9'd256;

  logic [17:0] x_state;
  logic [17:0] y_state;
  logic [17:0] frame_init;
  logic [7:0]  jumps_left;
  logic [8:0]  point;
  logic [8:0]  restart_point;

  function automatic logic [17:0] transform(input logic [17:0][17:0] matrix,
                                            input logic [17:0] state);
    logic [17:0] result;
    for (int k = 0; k < 18; k++) begin
      result[k] = ^(matrix[k] & state);
    end
    return result;
  endfunction

  // Start from chip 160 and jump 192 chips at a time. Window 0 begins at
  // chip 38,368 of the previous frame, which is 199 jumps on from chip 160.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      x_state       <= '0;
      y_state       <= '0;
      frame_init    <= '0;
      jumps_left    <= '0;
      point         <= '0;
      restart_point <= NO_RESTART;
      positioned    <= 1'b0;
    end else if (position) begin
      x_state       <= transform(X_JUMP_160, scrambling_init);
      y_state       <= Y_STATE_160;
      frame_init    <= scrambling_init;
      jumps_left    <= (block == 8'd0) ? 8'd199 : block - 8'd1;
      point         <= '0;
      positioned    <= (block == 8'd1);
      if (block == 8'd0) begin
        restart_point <= 9'd32;
      end else if (block == 8'd199) begin
        restart_point <= 9'd224;
      end else begin
        restart_point <= NO_RESTART;
      end
    end else if (jumps_left != 8'd0) begin
      x_state    <= transform(X_JUMP_192, x_state);
      y_state    <= transform(Y_JUMP_192, y_state);
      jumps_left <= jumps_left - 8'd1;
      positioned <= (jumps_left == 8'd1);
    end else if (step && positioned) begin
      point <= point + 9'd1;
      if (point + 9'd1 == restart_point) begin
        x_state <= frame_init;
        y_state <= '1;
      end else begin
        x_state <= {x_state[7] ^ x_state[0], x_state[17:1]};
        y_state <= {y_state[10] ^ y_state[7] ^ y_state[5] ^ y_state[0], y_state[17:1]};
      end
    end
  end

  // A set code bit stands for -1
  assign code_i = x_state[0] ^ y_state[0];
  assign code_q = ^(x_state & Q_MASK_X) ^ ^(y_state & Q_MASK_Y);

endmodule
