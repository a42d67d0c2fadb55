// Tap set input

module wr_tap_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic        configured,
  // tap stream
  input  logic [31:0] s_tap_tdata,
  input  logic [5:0]  s_tap_tuser,
  input  logic        s_tap_tlast,
  input  logic        s_tap_tvalid,
  output logic        s_tap_tready,
  // tap store port 0
  output logic        tap_write,
  output logic [8:0]  tap_address,
  output logic [31:0] tap_data,
  // places
  input  logic [4:0]  live_slot,
  input  logic [4:0]  next_live_slot,
  input  logic        live_slot_known,
  input  logic [3:0]  place_busy,
  output logic [3:0]  place_valid,
  output logic [4:0]  place_slot [4],
  output logic [15:0] place_noise [4],
  output logic        tap_error
);

  localparam int TAPS = 128;
  localparam int CLAIM_CYCLES = 2;

  typedef enum logic [1:0] {
    HEAD,
    CLAIM,
    FILL,
    DISCARD
  } tap_state_t;

  tap_state_t state;
  logic       accept;
  logic [7:0] beat;
  logic [1:0] place;
  logic [4:0] slot;
  logic [1:0] claim_wait;
  logic       newest_cancelled;
  logic       datapath_clk;

  // Choose a place for the set at the head of the stream
  logic       cancelled;
  logic [4:0] head_slot;
  logic [1:0] same;
  logic [1:0] free;
  logic [1:0] spare;
  logic [1:0] candidate_valid;
  logic [4:0] candidate_slot [2];
  logic       choice_found;
  logic       choice;
  logic [1:0] chosen_place;

  assign cancelled          = s_tap_tuser[5];
  assign head_slot          = s_tap_tuser[4:0];
  assign candidate_valid    = cancelled ? place_valid[3:2] : place_valid[1:0];
  assign candidate_slot[0]  = cancelled ? place_slot[2] : place_slot[0];
  assign candidate_slot[1]  = cancelled ? place_slot[3] : place_slot[1];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      same[q]  = candidate_valid[q] && candidate_slot[q] == head_slot;
      free[q]  = !candidate_valid[q];
      spare[q] = candidate_valid[q] && live_slot_known && candidate_slot[q] != live_slot
              && candidate_slot[q] != next_live_slot;
    end

    // Same slot, then a free place. Then a cancelled set replaces the older
    // set and a live set the first place that holds neither the live slot
    // nor the next.
    choice_found = 1'b1;
    if (same != 2'b00) begin
      choice = same[1] && !same[0];
    end else if (free != 2'b00) begin
      choice = free[1] && !free[0];
    end else if (cancelled) begin
      choice = !newest_cancelled;
    end else if (spare != 2'b00) begin
      choice = spare[1] && !spare[0];
    end else begin
      choice       = 1'b0;
      choice_found = 1'b0;
    end
    chosen_place = {cancelled, choice};
  end

  assign accept = s_tap_tvalid & s_tap_tready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state            <= HEAD;
      s_tap_tready     <= 1'b0;
      beat             <= '0;
      place            <= '0;
      slot             <= '0;
      claim_wait       <= '0;
      place_valid      <= '0;
      newest_cancelled <= 1'b0;
      tap_error        <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        place_slot[q] <= '0;
      end
    end else begin
      tap_error     <= 1'b0;
      case (state)
        HEAD: begin
          beat <= '0;
          if (configured && s_tap_tvalid && choice_found && !place_busy[chosen_place]) begin
            state              <= CLAIM;
            place              <= chosen_place;
            slot               <= head_slot;
            claim_wait         <= 2'(CLAIM_CYCLES);
            place_valid[chosen_place] <= 1'b0;
          end
        end

        // Give the sequencer time to see the place fall and to finish a read
        // it started from the old set.
        CLAIM: begin
          if (claim_wait != 2'd0) begin
            claim_wait <= claim_wait - 2'd1;
          end else if (!place_busy[place]) begin
            state        <= FILL;
            s_tap_tready <= configured;
          end
        end

        FILL: begin
          s_tap_tready <= configured;
          if (accept) begin
            beat <= beat + 8'd1;
            if (s_tap_tlast && beat == 8'(TAPS)) begin
              state              <= HEAD;
              s_tap_tready       <= 1'b0;
              place_valid[place] <= 1'b1;
              place_slot[place]  <= slot;
              if (place[1]) begin
                newest_cancelled <= place[0];
              end
            end else if (s_tap_tlast) begin
              state        <= HEAD;
              s_tap_tready <= 1'b0;
              tap_error    <= 1'b1;
            end else if (beat == 8'(TAPS)) begin
              state     <= DISCARD;
              tap_error <= 1'b1;
            end
          end
        end

        default: begin
          s_tap_tready <= configured;
          if (accept && s_tap_tlast) begin
            state        <= HEAD;
            s_tap_tready <= 1'b0;
          end
        end
      endcase
    end
  end

  // Write tap k of the set to 128q + k in the next cycle
  wr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable & (state == FILL)),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_write   <= 1'b0;
      tap_address <= '0;
    end else begin
      tap_write   <= accept && state == FILL && beat < 8'(TAPS);
      tap_address <= {place, beat[6:0]};
    end
  end

  always_ff @(posedge datapath_clk) begin
    tap_data <= s_tap_tdata;
    if (accept && s_tap_tlast && beat == 8'(TAPS)) begin
      place_noise[place] <= s_tap_tdata[15:0];
    end
  end

endmodule
