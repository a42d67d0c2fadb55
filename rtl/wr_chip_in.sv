// Live and replayed chip input

module wr_chip_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  // configuration
  input  logic        configured,
  input  logic        enable,
  input  logic        cancel_enable,
  // live chips
  input  logic [39:0] s_chip_tdata,
  input  logic [7:0]  s_chip_tuser,
  input  logic        s_chip_tvalid,
  output logic        s_chip_tready,
  // replayed chips
  input  logic [39:0] s_replay_tdata,
  input  logic [7:0]  s_replay_tuser,
  input  logic        s_replay_tlast,
  input  logic        s_replay_tvalid,
  output logic        s_replay_tready,
  // chip buffer port 0, both buffers at the same address
  input  logic        buffer_busy,
  output logic        buffer_write,
  output logic [8:0]  buffer_address,
  output logic [31:0] buffer0_data,
  output logic [31:0] buffer1_data,
  // live window
  output logic        window_request,
  output logic [7:0]  window_block,
  input  logic        window_allowed,
  output logic        window_complete,
  output logic        live_dropped,
  // replayed window
  input  logic        expected_valid,
  input  logic [7:0]  expected_cancel_block,
  input  logic        replay_release,
  output logic        replay_ready,
  output logic [7:0]  replay_block,
  output logic        window_discarded,
  output logic        window_malformed
);

  localparam int BLOCK_CHIPS = 192;
  localparam int GUARD_CHIPS = 32;
  localparam int REPLAY_BEATS = 256;

  // Every write goes through a staging register and a two-entry queue.
  // The staging register takes the stream data with no logic in front of
  // it, and the queue holds the beats taken before a registered tready can
  // fall when buffer_busy rises.
  logic        live_pop;
  logic        guard_pop;
  logic        replay_pop;

  // Live chips

  logic       live_accept;
  logic       seen_beat;
  logic [7:0] previous_block;
  logic [7:0] following_block;
  logic       framed;
  logic [7:0] block;
  logic [7:0] chips;
  logic       window_open;
  logic [7:0] live_address;
  logic       prewritten;
  logic       mismatch;
  logic       hold;
  logic       window_end;
  logic       window_end_ahead;
  logic       prewrite_armed;
  logic       boundary;
  logic [7:0] block_start;

  logic       framed_next;
  logic [7:0] block_next;
  logic [7:0] chips_next;
  logic       window_open_next;
  logic [7:0] live_address_next;
  logic       prewritten_next;
  logic       mismatch_next;
  logic       push;
  logic [7:0] push_address;
  logic       guard_start;
  logic       framing_error;

  logic [39:0] live_staging;
  logic        live_pending;
  logic [7:0]  live_pending_address;
  logic [7:0]  live_queue_address [2];
  logic [39:0] live_queue_data [2];
  logic        live_head;
  logic [1:0]  live_count;
  logic [2:0]  live_entries_ahead;

  logic [5:0]  guard_left;
  logic [7:0]  guard_address;

  assign live_accept = s_chip_tvalid & s_chip_tready;
  assign boundary    = seen_beat && s_chip_tuser != previous_block;

  // Chip 192b sits at address 64 * (3b mod 4) of the ring
  assign block_start = {2'(s_chip_tuser[1:0] * 2'd3), 6'd0};

  // The beat that completes a window is chip 31 of the next block
  assign window_end     = framed && window_open && chips == 8'(GUARD_CHIPS - 1);
  assign prewrite_armed = window_end && !prewritten && !mismatch;

  assign window_request  = window_end && prewritten;
  assign window_block    = (block == 8'd0) ? 8'd199 : block - 8'd1;
  assign window_complete = live_accept && window_end && prewritten;

  // Follow the framing rules for the beat taken in this cycle
  always_comb begin
    framed_next       = framed;
    block_next        = block;
    chips_next        = chips;
    window_open_next  = window_open;
    live_address_next = live_address;
    prewritten_next   = prewritten;
    mismatch_next     = mismatch;
    push              = 1'b0;
    push_address      = live_address;
    guard_start       = 1'b0;
    framing_error     = 1'b0;

    // Write the window's last chip before taking it, so that the engine
    // can start the first pass in the cycle after it is taken.
    if (prewrite_armed && s_chip_tvalid && live_count + 2'(live_pending) <= 2'd1) begin
      if (s_chip_tuser == block) begin
        push            = 1'b1;
        prewritten_next = 1'b1;
      end else begin
        mismatch_next = 1'b1;
      end
    end

    if (!enable) begin
      framed_next     = 1'b0;
      prewritten_next = 1'b0;
      mismatch_next   = 1'b0;
    end else if (live_accept) begin
      prewritten_next = 1'b0;
      mismatch_next   = 1'b0;
      if (!seen_beat) begin
        framed_next = 1'b0;
      end else if (boundary) begin
        // A short block or a skipped index restarts the framing with this block
        framing_error    = framed && (chips != 8'(BLOCK_CHIPS) || s_chip_tuser != following_block);
        framed_next      = 1'b1;
        block_next       = s_chip_tuser;
        chips_next       = 8'd1;
        window_open_next = framed && !framing_error;
        push             = 1'b1;
        if (!window_open_next) begin
          guard_start  = 1'b1;
          push_address = block_start;
        end
        live_address_next = push_address + 8'd1;
      end else if (framed && chips == 8'(BLOCK_CHIPS)) begin
        framed_next   = 1'b0;
        framing_error = 1'b1;
      end else if (framed) begin
        chips_next        = chips + 8'd1;
        push              = !window_end;
        live_address_next = live_address + 8'd1;
      end
    end
  end

  // Decide tready without the beat's block index. Every taken beat counts
  // as a write, and a taken chip 30 as the step to the window's last chip.
  assign window_end_ahead   = enable && framed && window_open
                           && ((chips == 8'(GUARD_CHIPS - 1) && !live_accept)
                            || (chips == 8'(GUARD_CHIPS - 2) && live_accept));
  assign live_entries_ahead = 3'(live_count) + 3'(live_pending) + 3'(live_accept) - 3'(live_pop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seen_beat       <= 1'b0;
      previous_block  <= '0;
      following_block <= '0;
      framed          <= 1'b0;
      block           <= '0;
      chips           <= '0;
      window_open     <= 1'b0;
      live_address    <= '0;
      prewritten      <= 1'b0;
      mismatch        <= 1'b0;
      hold            <= 1'b0;
      live_dropped    <= 1'b0;
      s_chip_tready   <= 1'b0;
    end else begin
      framed       <= framed_next;
      block        <= block_next;
      chips        <= chips_next;
      window_open  <= window_open_next;
      live_address <= live_address_next;
      prewritten   <= prewritten_next;
      mismatch     <= mismatch_next;
      live_dropped <= framing_error;
      if (!enable) begin
        seen_beat <= 1'b0;
      end else if (live_accept) begin
        seen_beat       <= 1'b1;
        previous_block  <= s_chip_tuser;
        following_block <= (s_chip_tuser == 8'd199) ? 8'd0 : s_chip_tuser + 8'd1;
      end

      // Keep tready low for two cycles after a window completes, so the
      // sequencer has until S + 3 to raise buffer_busy for the live read.
      hold <= window_complete;

      if (!configured || buffer_busy || window_complete || hold) begin
        s_chip_tready <= 1'b0;
      end else if (window_end_ahead && !mismatch) begin
        s_chip_tready <= prewritten && live_entries_ahead == 3'd0
                      && guard_left == 6'd0 && window_allowed;
      end else begin
        s_chip_tready <= live_entries_ahead <= 3'd1;
      end
    end
  end

  // Stage the beat, then queue it with its address
  always_ff @(posedge clk) begin
    if (s_chip_tready || prewrite_armed) begin
      live_staging <= s_chip_tdata;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      live_pending         <= 1'b0;
      live_pending_address <= '0;
      live_head            <= 1'b0;
      live_count           <= '0;
    end else begin
      live_pending         <= push;
      live_pending_address <= push_address;
      live_count           <= live_count + 2'(live_pending) - 2'(live_pop);
      if (live_pop) begin
        live_head <= ~live_head;
      end
    end
  end

  // Clock the queue only when a pending beat goes into it
  logic live_queue_clk;

  wr_clock_gate u_live_queue_gate (
    .clk         (clk),
    .enable      (live_pending),
    .test_enable (scan_en),
    .gated_clk   (live_queue_clk)
  );

  always_ff @(posedge live_queue_clk) begin
    live_queue_address[live_head ^ (live_count != 2'd0)] <= live_pending_address;
    live_queue_data[live_head ^ (live_count != 2'd0)]    <= live_staging;
  end

  // Zero the first window's leading guard chips
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      guard_left    <= '0;
      guard_address <= '0;
    end else if (guard_start) begin
      guard_left    <= 6'(GUARD_CHIPS);
      guard_address <= block_start - 8'(GUARD_CHIPS);
    end else if (guard_pop) begin
      guard_left    <= guard_left - 6'd1;
      guard_address <= guard_address + 8'd1;
    end
  end

  // Replayed chips

  typedef enum logic [1:0] {
    REPLAY_HEAD,
    REPLAY_FILL,
    REPLAY_DISCARD
  } replay_state_t;

  replay_state_t replay_state;
  logic       replay_accept;
  logic       head_seen;
  logic [7:0] head_block;
  logic [7:0] replay_point;
  logic       replay_last;
  logic       replay_last_ahead;
  logic       replay_prewritten;
  logic       replay_prewrite;
  logic       area_held;
  logic       replay_complete;
  logic       replay_delay;
  logic [8:0] difference;
  logic [7:0] behind;
  logic       is_expected;
  logic       is_newer;
  logic       taken_valid;
  logic [7:0] taken_block;

  logic [39:0] replay_staging;
  logic        replay_pending;
  logic [7:0]  replay_pending_point;
  logic [7:0]  replay_queue_point [2];
  logic [39:0] replay_queue_data [2];
  logic        replay_head;
  logic [1:0]  replay_count;
  logic [2:0]  replay_entries_ahead;

  assign replay_accept = s_replay_tvalid & s_replay_tready;
  assign replay_last   = replay_point == 8'(REPLAY_BEATS - 1);

  // Classify the window at the head of the stream from its registered index
  assign difference  = {1'b0, expected_cancel_block} - {1'b0, head_block};
  assign behind      = difference[8] ? 8'(difference + 9'd200) : difference[7:0];
  assign is_expected = (head_block < 8'd200) && (behind == 8'd0)
                    && !(taken_valid && taken_block == head_block);
  assign is_newer    = (head_block < 8'd200) && (behind > 8'd100);

  // Write the last beat before taking it, so the area is complete at L
  assign replay_prewrite = replay_state == REPLAY_FILL && replay_last && !replay_prewritten
                        && s_replay_tvalid && replay_count + 2'(replay_pending) <= 2'd1;

  assign replay_last_ahead    = (replay_last && !replay_accept)
                             || (replay_point == 8'(REPLAY_BEATS - 2) && replay_accept);
  assign replay_entries_ahead = 3'(replay_count) + 3'(replay_pending) + 3'(replay_accept)
                              - 3'(replay_pop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      replay_state      <= REPLAY_HEAD;
      s_replay_tready   <= 1'b0;
      head_seen         <= 1'b0;
      head_block        <= '0;
      replay_point      <= '0;
      replay_prewritten <= 1'b0;
      replay_block      <= '0;
      replay_complete   <= 1'b0;
      window_discarded  <= 1'b0;
      window_malformed  <= 1'b0;
    end else begin
      replay_complete  <= 1'b0;
      window_discarded <= 1'b0;
      window_malformed <= 1'b0;
      if (replay_prewrite) begin
        replay_prewritten <= 1'b1;
      end
      case (replay_state)
        REPLAY_HEAD: begin
          replay_point      <= '0;
          replay_prewritten <= 1'b0;
          s_replay_tready   <= 1'b0;
          head_seen         <= configured && s_replay_tvalid;
          head_block        <= s_replay_tuser;
          if (head_seen && configured) begin
            if (!cancel_enable) begin
              replay_state    <= REPLAY_DISCARD;
              s_replay_tready <= 1'b1;
            end else if (!expected_valid || is_newer) begin
              replay_state <= REPLAY_HEAD;
            end else if (!is_expected) begin
              replay_state     <= REPLAY_DISCARD;
              s_replay_tready  <= 1'b1;
              window_discarded <= 1'b1;
            end else if (!area_held) begin
              replay_state <= REPLAY_FILL;
              replay_block <= head_block;
            end
          end
        end
        REPLAY_FILL: begin
          head_seen <= 1'b0;
          if (!configured || buffer_busy) begin
            s_replay_tready <= 1'b0;
          end else if (replay_last_ahead) begin
            s_replay_tready <= replay_prewritten && replay_entries_ahead == 3'd0;
          end else begin
            s_replay_tready <= replay_entries_ahead <= 3'd1;
          end
          if (replay_release) begin
            replay_state <= REPLAY_DISCARD;
          end
          if (replay_accept) begin
            replay_point <= replay_point + 8'd1;
            if (s_replay_tlast && replay_last) begin
              replay_state    <= REPLAY_HEAD;
              s_replay_tready <= 1'b0;
              replay_complete <= 1'b1;
            end else if (s_replay_tlast) begin
              replay_state     <= REPLAY_HEAD;
              s_replay_tready  <= 1'b0;
              window_discarded <= 1'b1;
              window_malformed <= 1'b1;
            end else if (replay_last) begin
              replay_state     <= REPLAY_DISCARD;
              window_discarded <= 1'b1;
              window_malformed <= 1'b1;
            end
          end
        end
        default: begin
          head_seen       <= 1'b0;
          s_replay_tready <= configured;
          if (replay_accept && s_replay_tlast) begin
            replay_state    <= REPLAY_HEAD;
            s_replay_tready <= 1'b0;
          end
        end
      endcase
    end
  end

  // Replay area ownership and the ready level from L + 3
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      area_held         <= 1'b0;
      replay_delay      <= 1'b0;
      replay_ready      <= 1'b0;
      taken_valid       <= 1'b0;
      taken_block       <= '0;
    end else begin
      if (replay_release) begin
        area_held    <= 1'b0;
        replay_delay <= 1'b0;
        replay_ready <= 1'b0;
      end else begin
        if (replay_state == REPLAY_FILL && replay_accept && s_replay_tlast && replay_last) begin
          area_held <= 1'b1;
        end
        replay_delay <= replay_complete;
        if (replay_delay) begin
          replay_ready <= 1'b1;
        end
      end
      // Forget the taken window as each period starts, also when a change of
      // LAG keeps the expected index. The clear lands at S with the new index.
      // It wins over a window completed in the same cycle, because that window
      // is ready at S + 1, before the period claims it, and is freed as stale.
      if (hold) begin
        taken_valid <= 1'b0;
      end else if (replay_complete) begin
        taken_valid <= 1'b1;
        taken_block <= replay_block;
      end
    end
  end

  // Stage the beat, then queue it with its point
  logic replay_staging_clk;

  wr_clock_gate u_replay_staging_gate (
    .clk         (clk),
    .enable      (s_replay_tready || (replay_state == REPLAY_FILL && replay_last)),
    .test_enable (scan_en),
    .gated_clk   (replay_staging_clk)
  );

  always_ff @(posedge replay_staging_clk) begin
    replay_staging <= s_replay_tdata;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      replay_pending       <= 1'b0;
      replay_pending_point <= '0;
      replay_head          <= 1'b0;
      replay_count         <= '0;
    end else begin
      replay_pending       <= replay_prewrite
                           || (replay_state == REPLAY_FILL && replay_accept && !replay_last);
      replay_pending_point <= replay_point;
      replay_count         <= replay_count + 2'(replay_pending) - 2'(replay_pop);
      if (replay_pop) begin
        replay_head <= ~replay_head;
      end
    end
  end

  logic replay_queue_clk;

  wr_clock_gate u_replay_queue_gate (
    .clk         (clk),
    .enable      (replay_pending),
    .test_enable (scan_en),
    .gated_clk   (replay_queue_clk)
  );

  always_ff @(posedge replay_queue_clk) begin
    replay_queue_point[replay_head ^ (replay_count != 2'd0)] <= replay_pending_point;
    replay_queue_data[replay_head ^ (replay_count != 2'd0)]  <= replay_staging;
  end

  // Port 0: live chips first, then guard zeros, then replayed chips
  assign live_pop   = !buffer_busy && live_count != 2'd0;
  assign guard_pop  = !buffer_busy && !live_pop && guard_left != 6'd0;
  assign replay_pop = !buffer_busy && !live_pop && !guard_pop && replay_count != 2'd0;

  always_comb begin
    buffer_write   = live_pop || guard_pop || replay_pop;
    buffer_address = {1'b1, replay_queue_point[replay_head]};
    buffer0_data   = {12'd0, replay_queue_data[replay_head][19:0]};
    buffer1_data   = {12'd0, replay_queue_data[replay_head][39:20]};
    if (live_pop) begin
      buffer_address = {1'b0, live_queue_address[live_head]};
      buffer0_data   = {12'd0, live_queue_data[live_head][19:0]};
      buffer1_data   = {12'd0, live_queue_data[live_head][39:20]};
    end else if (guard_pop) begin
      buffer_address = {1'b0, guard_address};
      buffer0_data   = '0;
      buffer1_data   = '0;
    end
  end

endmodule
