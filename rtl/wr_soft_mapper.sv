// LLR soft mapper

module wr_soft_mapper (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clock_enable,
  input  logic        scan_en,
  // configuration and period
  input  logic        configured,
  input  logic        cancel_enable,
  input  logic        expected_valid,
  input  logic [7:0]  expected_cancel_block,
  input  logic        live_window_complete,
  // LLR stream
  input  logic [47:0] s_llr_tdata,
  input  logic [15:0] s_llr_tuser,
  input  logic        s_llr_tlast,
  input  logic        s_llr_tvalid,
  output logic        s_llr_tready,
  // soft store port 0
  output logic        symbol_write,
  output logic [7:0]  symbol_address,
  output logic [31:0] symbol_data,
  input  logic        store_available,
  input  logic        store_release,
  // window status
  output logic        symbols_ready,
  output logic [7:0]  symbols_block,
  output logic        window_start,
  output logic        window_discarded,
  output logic        window_malformed
);

  localparam int BEATS = 240;
  localparam int LATENCY = 7;

  typedef enum logic [1:0] {
    HEAD,
    FILL,
    DISCARD
  } stream_state_t;

  stream_state_t state;
  logic          accept;
  logic          last_beat;
  logic [7:0]    beat;
  logic          store_held;
  logic          head_seen;
  logic [7:0]    head_block;
  logic [8:0]    difference;
  logic [7:0]    behind;
  logic          is_expected;
  logic          is_newer;
  logic          taken_valid;
  logic [7:0]    taken_block;
  logic          period_next;
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-2:0] first_pipe;
  logic          complete;
  logic [LATENCY-2:0] ready_delay;
  logic          datapath_clk;

  assign accept    = s_llr_tvalid & s_llr_tready;
  assign last_beat = (beat == 8'(BEATS - 1));

  // Classify the window at the head of the stream from its registered index
  assign difference  = {1'b0, expected_cancel_block} - {1'b0, head_block};
  assign behind      = difference[8] ? 8'(difference + 9'd200) : difference[7:0];
  assign is_expected = (head_block < 8'd200) && (behind == 8'd0)
                    && !(taken_valid && taken_block == head_block);
  assign is_newer    = (head_block < 8'd200) && (behind > 8'd100);

  // Stream state and ready
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state            <= HEAD;
      s_llr_tready     <= 1'b0;
      head_seen        <= 1'b0;
      head_block       <= '0;
      beat             <= '0;
      symbols_block    <= '0;
      window_start     <= 1'b0;
      window_discarded <= 1'b0;
      window_malformed <= 1'b0;
      complete         <= 1'b0;
    end else begin
      window_start     <= 1'b0;
      window_discarded <= 1'b0;
      window_malformed <= 1'b0;
      complete         <= 1'b0;
      case (state)
        HEAD: begin
          beat       <= '0;
          head_seen  <= configured && s_llr_tvalid;
          head_block <= s_llr_tuser[7:0];
          if (head_seen && configured) begin
            if (!cancel_enable) begin
              state        <= DISCARD;
              s_llr_tready <= 1'b1;
            end else if (!expected_valid || is_newer) begin
              state <= HEAD;
            end else if (!is_expected) begin
              state            <= DISCARD;
              s_llr_tready     <= 1'b1;
              window_discarded <= 1'b1;
            end else if (!store_held && store_available) begin
              state         <= FILL;
              s_llr_tready  <= 1'b1;
              symbols_block <= head_block;
            end
          end
        end
        FILL: begin
          head_seen    <= 1'b0;
          s_llr_tready <= configured && store_available;
          if (store_release) begin
            state <= DISCARD;
          end
          if (accept) begin
            beat         <= beat + 8'd1;
            window_start <= (beat == 8'd0);
            if (s_llr_tlast && last_beat) begin
              state        <= HEAD;
              s_llr_tready <= 1'b0;
              complete     <= 1'b1;
            end else if (s_llr_tlast) begin
              state            <= HEAD;
              s_llr_tready     <= 1'b0;
              window_discarded <= 1'b1;
              window_malformed <= 1'b1;
            end else if (last_beat) begin
              state            <= DISCARD;
              window_discarded <= 1'b1;
              window_malformed <= 1'b1;
            end
          end
        end
        default: begin
          head_seen    <= 1'b0;
          s_llr_tready <= configured;
          if (accept && s_llr_tlast) begin
            state        <= HEAD;
            s_llr_tready <= 1'b0;
          end
        end
      endcase
    end
  end

  // Store ownership and the ready level from L + 8
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      store_held        <= 1'b0;
      ready_delay        <= '0;
      symbols_ready     <= 1'b0;
      taken_valid       <= 1'b0;
      taken_block       <= '0;
      period_next       <= 1'b0;
    end else begin
      period_next <= live_window_complete;
      if (store_release) begin
        store_held    <= 1'b0;
        ready_delay    <= '0;
        symbols_ready <= 1'b0;
      end else begin
        if (state == FILL && accept && s_llr_tlast && last_beat) begin
          store_held <= 1'b1;
        end
        ready_delay <= {ready_delay[LATENCY-3:0], complete};
        if (ready_delay[LATENCY-2]) begin
          symbols_ready <= 1'b1;
        end
      end
      // Forget the taken window as each period starts, in step with the chip
      // input. A window completed in the same cycle is ready only at S + 6,
      // where the new period can claim it, so it stays taken.
      if (complete) begin
        taken_valid <= 1'b1;
        taken_block <= symbols_block;
      end else if (period_next) begin
        taken_valid <= 1'b0;
      end
    end
  end

  // Gate the datapath clock while beats are in flight
  wr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable & ((state == FILL) | (|valid_pipe))),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], accept && state == FILL};
      first_pipe <= {first_pipe[LATENCY-3:0], beat == 8'd0};
    end
  end

  // Capture the beat
  logic signed [7:0] llr [6];
  logic [1:0]        modulation [5];
  logic [5:0]        gain [6];

  always_ff @(posedge datapath_clk) begin
    for (int j = 0; j < 6; j++) begin
      llr[j] <= s_llr_tdata[8*j +: 8];
    end
    modulation[0] <= s_llr_tuser[9:8];
    gain[0]       <= s_llr_tuser[15:10];
    for (int k = 1; k < 5; k++) begin
      modulation[k] <= modulation[k-1];
    end
    for (int k = 1; k < 6; k++) begin
      gain[k] <= gain[k-1];
    end
  end

  // Stage 1: |t(L)| for all six LLRs, with the sign kept apart
  logic [9:0] magnitude [6];
  logic       negative [6];

  for (genvar j = 0; j < 6; j++) begin : g_tanh
    logic [6:0] index;
    logic [9:0] value;

    always_comb begin
      if (!llr[j][7]) begin
        index = llr[j][6:0];
      end else if (llr[j] == -8'sd128) begin
        index = 7'd127;
      end else begin
        index = 7'(-llr[j]);
      end
    end

    wr_tanh_rom u_tanh_rom (
      .magnitude (index),
      .value     (value)
    );

    always_ff @(posedge datapath_clk) begin
      magnitude[j] <= value;
      negative[j]  <= llr[j][7];
    end
  end

  // Stages 2 to 6, one per dimension: I from LLRs 0, 2, 4 and Q from 1, 3, 5.
  // The multipliers work on magnitudes and the sign of ts is applied last.
  logic [15:0] symbol [2];

  for (genvar d = 0; d < 2; d++) begin : g_dimension
    logic [9:0]         sign_magnitude [2:4];
    logic               sign_negative [2:6];
    logic [9:0]         second;
    logic               second_negative;
    logic               product_negative;
    logic [19:0]        pair_product;
    logic [11:0]        inner;
    logic signed [22:0] pair_term;
    logic signed [22:0] second_term;
    logic signed [12:0] outer;
    logic [12:0]        amplitude;
    logic [22:0]        product;
    logic [31:0]        terms [3];
    logic [10:0]        level;
    logic [16:0]        weighted;
    logic signed [12:0] rounded_positive;
    logic signed [12:0] rounded_negative;

    // stage 2: |t2 * t3|, and 2048 - t2 for 16QAM
    always_ff @(posedge datapath_clk) begin
      pair_product      <= magnitude[d + 2] * magnitude[d + 4];
      product_negative  <= negative[d + 2] ^ negative[d + 4];
      inner             <= negative[d + 2] ? 12'd2048 + 12'(magnitude[d + 2])
                                           : 12'd2048 - 12'(magnitude[d + 2]);
      second            <= magnitude[d + 2];
      second_negative   <= negative[d + 2];
      sign_magnitude[2] <= magnitude[d];
      sign_negative[2]  <= negative[d];
    end

    // stage 3: amplitude 724 (QPSK, with K = 1024 below), 2048 - t2 or
    // 4096 + round(t2 * t3 - 2048 * t2, 10), whose sign bit 4096 flips
    assign pair_term   = product_negative ? -$signed({3'd0, pair_product})
                                          : $signed({3'd0, pair_product});
    assign second_term = second_negative ? $signed({2'd0, second, 11'd0})
                                         : -$signed({2'd0, second, 11'd0});
    assign outer       = 13'((pair_term + second_term + 23'sd512) >>> 10);

    always_ff @(posedge datapath_clk) begin
      case (modulation[2])
        2'd0:    amplitude <= 13'd724;
        2'd1:    amplitude <= {1'b0, inner};
        2'd2:    amplitude <= {~outer[12], outer[11:0]};
        default: amplitude <= '0;
      endcase
      sign_magnitude[3] <= sign_magnitude[2];
      sign_negative[3]  <= sign_negative[2];
    end

    // stage 4: |ts| * amplitude
    always_ff @(posedge datapath_clk) begin
      product           <= sign_magnitude[3] * amplitude;
      sign_negative[4]  <= sign_negative[3];
    end

    // stage 5: |round(ts * amplitude * K, 20)| with K = 1024, 324 or 158.
    // A negative value rounds toward zero at the half, hence the minus one.
    always_comb begin
      case (modulation[4])
        2'd0: begin
          terms[0] = 32'(product) << 10;
          terms[1] = '0;
          terms[2] = '0;
        end
        2'd1: begin
          terms[0] = 32'(product) << 8;
          terms[1] = 32'(product) << 6;
          terms[2] = 32'(product) << 2;
        end
        default: begin
          terms[0] = 32'(product) << 7;
          terms[1] = 32'(product) << 5;
          terms[2] = -(32'(product) << 1);
        end
      endcase
    end

    always_ff @(posedge datapath_clk) begin
      level            <= 11'((terms[0] + terms[1] + terms[2] + 32'd524288
                              - 32'(sign_negative[4])) >> 20);
      sign_negative[5] <= sign_negative[4];
    end

    // stage 6: round(level * gain, 5) with the sign of ts. The magnitude
    // stays below 2,200, so sat16 never clips.
    assign weighted         = level * gain[5];
    assign rounded_positive = 13'(($signed({1'b0, weighted}) + 18'sd16) >>> 5);
    assign rounded_negative = 13'((18'sd16 - $signed({1'b0, weighted})) >>> 5);

    always_ff @(posedge datapath_clk) begin
      symbol[d] <= sign_negative[5] ? 16'(rounded_negative) : 16'(rounded_positive);
    end
  end

  // Write symbol n of the window to 16 + n
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol_address <= '0;
    end else if (valid_pipe[LATENCY-2]) begin
      symbol_address <= first_pipe[LATENCY-2] ? 8'd16 : symbol_address + 8'd1;
    end
  end

  assign symbol_write = valid_pipe[LATENCY-1];
  assign symbol_data  = {symbol[1], symbol[0]};

endmodule
