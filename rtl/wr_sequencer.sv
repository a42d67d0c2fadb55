// Block-period sequencer

module wr_sequencer #(
  parameter int FFT_POINTS_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        reset_n,

  // configuration crossing, core side
  input  logic        config_valid,
  input  logic        config_update,
  input  logic        config_enable,
  input  logic        config_cancel_enable,
  input  logic [6:0]  config_lag,
  input  logic [17:0] config_scrambling_init,
  output logic        config_needed,

  // applied configuration
  output logic        configured,
  output logic        enable,
  output logic        cancel_enable,
  output logic [17:0] scrambling_init,

  // live chips and windows
  input  logic        live_beat,
  input  logic [7:0]  live_beat_block,
  input  logic        window_request,
  input  logic [7:0]  window_block,
  input  logic        window_complete,
  input  logic        live_dropped,
  output logic        window_allowed,

  // replayed windows and soft symbols
  output logic        expected_valid,
  output logic [7:0]  expected_cancel_block,
  input  logic        replay_ready,
  input  logic [7:0]  replay_block,
  input  logic        replay_discarded,
  input  logic        replay_malformed,
  output logic        replay_release,
  input  logic        symbols_ready,
  input  logic [7:0]  symbols_block,
  input  logic        symbols_discarded,
  input  logic        symbols_malformed,
  output logic        store_release,
  output logic        store_available,
  output logic [1:0]  store_owner,
  output logic        regenerator_start,
  input  logic        regenerator_done,

  // tap store places
  input  logic [3:0]  place_valid,
  input  logic [4:0]  place_slot [4],
  input  logic [15:0] place_noise [4],
  input  logic        tap_error,
  output logic [4:0]  live_slot,
  output logic [4:0]  next_live_slot,
  output logic        live_slot_known,
  output logic [3:0]  place_busy,

  // engine jobs
  output logic        job_request,
  output logic [1:0]  job_kind,
  output logic [7:0]  job_block,
  output logic        job_cancelled_taps,
  output logic [1:0]  tap_place,
  output logic [15:0] noise,
  output logic        regenerated_ready,
  output logic        job_abort,
  input  logic        job_accept,
  input  logic        job_done,
  input  logic        replay_consumed,
  input  logic        symbols_consumed,
  input  logic [3:0]  tap_place_busy,
  input  logic        engine_busy,

  // output unit
  output logic        output_start,
  output logic        output_cancel,
  output logic [7:0]  output_block,
  input  logic        output_busy,
  input  logic        output_done,

  // counters
  output logic [15:0] blocks_done,
  output logic [15:0] cancel_done,
  output logic [15:0] live_dropped_count,
  output logic [15:0] cancel_dropped,
  output logic [15:0] windows_discarded,
  output logic [15:0] tap_errors,
  output logic [15:0] output_late,
  output logic [12:0] engine_cycles_max,
  output logic        counters_snapshot
);

  function automatic int clamp_latest(input int value);
    return (value < 0) ? 0 : value;
  endfunction

  function automatic logic [4:0] slot_of(input logic [7:0] block);
    return 5'((18'(block) * 18'd615) >> 13);
  endfunction

  function automatic logic [7:0] block_after(input logic [7:0] block);
    return (block == 8'd199) ? 8'd0 : block + 8'd1;
  endfunction

  function automatic logic [4:0] slot_after(input logic [4:0] slot);
    return (slot == 5'd14) ? 5'd0 : slot + 5'd1;
  endfunction

  localparam logic [1:0] JOB_FIRST  = 2'd0;
  localparam logic [1:0] JOB_CANCEL = 2'd1;
  localparam logic [1:0] JOB_TAPS   = 2'd2;

  localparam logic [1:0] OWNER_MAPPER      = 2'd0;
  localparam logic [1:0] OWNER_REGENERATOR = 2'd1;
  localparam logic [1:0] OWNER_ENGINE      = 2'd2;

  localparam logic [2:0] STEP_IDLE             = 3'd0;
  localparam logic [2:0] STEP_PLAN             = 3'd1;
  localparam logic [2:0] STEP_CANCEL_TAPS      = 3'd2;
  localparam logic [2:0] STEP_CANCEL           = 3'd3;
  localparam logic [2:0] STEP_LIVE_NEXT_TAPS   = 3'd4;
  localparam logic [2:0] STEP_CANCEL_NEXT_TAPS = 3'd5;

  localparam logic [1:0] CANCEL_NONE    = 2'd0;
  localparam logic [1:0] CANCEL_WAIT    = 2'd1;
  localparam logic [1:0] CANCEL_STARTED = 2'd2;

  // Latest reference cycle after S with no tap transforms: 4125 - 16 - 1392, at width 2 4125 - 16 - 1832
  localparam int LATEST_NO_TAPS = (FFT_POINTS_PER_CYCLE == 2) ? 2277 : 2717;
  localparam int TAP_JOB_CYCLES = (FFT_POINTS_PER_CYCLE == 2) ? 1035 : 522;
  localparam int LATEST_ONE_TAP    = clamp_latest(LATEST_NO_TAPS - TAP_JOB_CYCLES);
  localparam int LATEST_TWO_TAPS   = clamp_latest(LATEST_NO_TAPS - 2 * TAP_JOB_CYCLES);
  localparam int LATEST_THREE_TAPS = clamp_latest(LATEST_NO_TAPS - 3 * TAP_JOB_CYCLES);

  // Load the timers short of the latency by the load cycle, the start
  // register and eq_out's four cycles from output_start to tvalid. The first
  // timer is loaded one cycle after A, so it is one cycle shorter again.
  localparam int OUTPUT_LEAD  = 4;
  localparam int FIRST_TIMER  = ((FFT_POINTS_PER_CYCLE == 2) ? 1870 : 1100) - OUTPUT_LEAD - 3;
  localparam int CANCEL_TIMER = ((FFT_POINTS_PER_CYCLE == 2) ? 700 : 1400) - OUTPUT_LEAD - 2;

  // place lookup

  logic [4:0] window_slot;
  logic [4:0] period_slot;
  logic [4:0] live_next_slot;
  logic [4:0] cancel_slot;
  logic [4:0] cancel_next_slot;

  logic       window_place_found;
  logic [1:0] window_place;
  logic       live_next_place_found;
  logic [1:0] live_next_place;
  logic       cancel_place_found;
  logic [1:0] cancel_place;
  logic       cancel_next_place_found;
  logic [1:0] cancel_next_place;

  always_comb begin
    window_place_found      = 1'b0;
    window_place            = 2'd0;
    live_next_place_found   = 1'b0;
    live_next_place         = 2'd0;
    cancel_place_found      = 1'b0;
    cancel_place            = 2'd2;
    cancel_next_place_found = 1'b0;
    cancel_next_place       = 2'd2;
    for (int q = 1; q >= 0; q--) begin
      if (place_valid[q] && place_slot[q] == window_slot) begin
        window_place_found = 1'b1;
        window_place       = 2'(q);
      end
      if (place_valid[q] && place_slot[q] == live_next_slot) begin
        live_next_place_found = 1'b1;
        live_next_place       = 2'(q);
      end
    end
    for (int q = 3; q >= 2; q--) begin
      if (place_valid[q] && place_slot[q] == cancel_slot) begin
        cancel_place_found = 1'b1;
        cancel_place       = 2'(q);
      end
      if (place_valid[q] && place_slot[q] == cancel_next_slot) begin
        cancel_next_place_found = 1'b1;
        cancel_next_place       = 2'(q);
      end
    end
  end

  // live block boundaries

  logic       beat_seen;
  logic       window_taken;
  logic [7:0] taken_block;
  logic [7:0] previous_beat_block;
  logic       live_boundary;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_seen           <= 1'b0;
      previous_beat_block <= 8'd0;
      live_boundary       <= 1'b0;
    end else begin
      live_boundary <= live_beat && beat_seen && live_beat_block != previous_beat_block;
      if (live_beat) begin
        beat_seen           <= 1'b1;
        previous_beat_block <= live_beat_block;
      end
    end
  end

  // Take the live slot from the block being received. Until a live beat has
  // been seen after reset the slot is unknown, and no live place may be replaced.
  assign live_slot_known = beat_seen;

  // configuration

  logic       config_pending;
  logic       apply_config;
  logic [6:0] lag;

  assign apply_config = config_valid && (!configured || !enable || ((config_pending || config_update) && live_boundary));
  assign config_needed = !configured;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      configured      <= 1'b0;
      enable          <= 1'b0;
      cancel_enable   <= 1'b0;
      lag             <= 7'd0;
      scrambling_init <= 18'd0;
      config_pending  <= 1'b0;
    end else if (apply_config) begin
      configured      <= 1'b1;
      enable          <= config_enable;
      cancel_enable   <= config_cancel_enable;
      lag             <= config_lag;
      scrambling_init <= config_scrambling_init;
      config_pending  <= 1'b0;
    end else if (config_update) begin
      config_pending <= 1'b1;
    end
  end

  // period state

  logic [2:0]  step;
  logic [12:0] period_cycle;
  logic [7:0]  period_block;
  logic [7:0]  cancel_block;
  logic        cancel_alive;
  logic [1:0]  cancel_state;
  logic [12:0] latest_offset;
  logic        period_start;
  logic        window_seen;

  logic        hl_valid;
  logic [4:0]  hl_slot;
  logic [15:0] hl_noise;
  logic        hc_valid;
  logic [4:0]  hc_slot;
  logic [15:0] hc_noise;

  logic        hl_holds_window;
  logic        hc_holds_cancel;
  logic        live_next_needed;
  logic        cancel_next_needed;
  logic [1:0]  tap_job_count;
  logic [12:0] latest_value;

  logic [7:0]  lagged_block;
  logic        admission_idle;
  logic        prefetch_taps;
  logic        start_first_pass;
  logic        first_half_unsent;
  logic        cancel_half_unsent;
  logic        first_half_sent;
  logic        sending_cancel;

  logic        request_free;
  logic        engine_next_free;
  logic        tap_accept;
  logic        reference_now;
  logic        drop_now;
  logic        drop_missing_set;
  logic        raise_cancel;

  logic        running_taps;
  logic        running_cancelled;
  logic [4:0]  request_slot;
  logic [15:0] request_tap_noise;

  assign hl_holds_window      = hl_valid && hl_slot == window_slot;
  assign hc_holds_cancel      = hc_valid && hc_slot == cancel_slot;
  assign live_next_needed     = live_next_slot != period_slot;
  assign cancel_next_needed   = cancel_next_slot != cancel_slot;

  assign lagged_block = ({1'b0, taken_block} < {2'b0, lag})
                      ? 8'(9'(taken_block) + 9'd200 - 9'(lag))
                      : taken_block - 8'(lag);

  // Slots of the live window and the period's blocks
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_seen      <= 1'b0;
      window_slot      <= 5'd0;
      period_slot      <= 5'd0;
      live_next_slot   <= 5'd0;
      cancel_slot      <= 5'd0;
      cancel_next_slot <= 5'd0;
      live_slot        <= 5'd0;
      next_live_slot   <= 5'd1;
    end else begin
      window_seen      <= window_request;
      window_slot      <= slot_of(window_block);
      period_slot      <= slot_of(period_block);
      live_next_slot   <= slot_of(block_after(period_block));
      cancel_slot      <= slot_of(cancel_block);
      cancel_next_slot <= slot_of(block_after(cancel_block));
      live_slot      <= slot_of(previous_beat_block);
      next_live_slot <= slot_after(slot_of(previous_beat_block));
    end
  end


  // Register the window's completion, so that the period's control does not
  // hang on the s_chip_tvalid input. The period starts at S = A + 2.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_taken <= 1'b0;
      taken_block  <= 8'd0;
    end else begin
      window_taken <= window_complete;
      if (window_complete) begin
        taken_block <= window_block;
      end
    end
  end

  // Admit the window's last chip only with the engine idle, so that the first pass starts at S
  assign admission_idle = configured && enable && step == STEP_IDLE && !job_request && !engine_busy
                        && window_request && window_seen && !window_complete && !window_taken;
  assign prefetch_taps  = admission_idle && !hl_holds_window && window_place_found;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_allowed <= 1'b0;
    end else begin
      window_allowed <= admission_idle && (hl_holds_window || !window_place_found);
    end
  end

  // Drop a pass whose reorder-buffer half still holds unsent words
  assign first_half_sent  = output_done && !sending_cancel;
  assign start_first_pass = window_taken && hl_holds_window && (!first_half_unsent || first_half_sent);

  // job handshake
  assign request_free  = !job_request;
  assign engine_next_free = !engine_busy || job_done;
  assign tap_accept    = job_accept && job_request && job_kind == JOB_TAPS;

  // Width-2 suspension. Each width-2 insertion in this file ends with a line
  // directive, so that the width-4 code keeps the line numbers that the frozen
  // netlist's flops carry as source attributes.
  localparam logic [1:0] JOB_RESUME = 2'd3;

  if (FFT_POINTS_PER_CYCLE == 2) begin : g_resume
    logic       pending;
    logic       request;
    logic       accept;
    logic [7:0] block;

    // Resume a suspended pass behind the next period's first pass
    assign request = step == STEP_CANCEL_TAPS && request_free && pending && !window_taken;
    assign accept  = job_accept && job_request && job_kind == JOB_RESUME;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        pending <= 1'b0;
        block   <= 8'd0;
      end else if (job_accept && job_request && job_kind == JOB_CANCEL) begin
        pending <= 1'b1;
        block   <= cancel_block;
      end else if (request) begin
        pending <= 1'b0;
      end
    end
  end else begin : g_resume
    // Give width 4 the same names as constants. A declared signal, even an
    // unused one, changes the order of the width-4 elaboration.
    localparam bit         request = 1'b0;
    localparam bit         accept  = 1'b0;
    localparam logic [7:0] block   = 8'd0;
  end
`line 372 "rtl/wr_sequencer.sv" 0

  // Drop for a missing set only on an idle engine, because the engine's
  // job_done depends on job_abort, which an abort on this drop would drive.
  assign drop_missing_set = step == STEP_CANCEL_TAPS && request_free && !engine_busy
                         && cancel_state == CANCEL_WAIT && !hc_holds_cancel && !cancel_place_found;

  // cancellation pass start and drop
  wr_cancel_start u_cancel_start (
    .waiting           (cancel_state == CANCEL_WAIT),
    .in_step           (step == STEP_CANCEL),
    .request_free      (request_free),
    .engine_busy       (engine_busy),
    .accept            (job_accept),
    .cancel_request    (job_request && job_kind == JOB_CANCEL),
    .replay_here       (replay_ready && replay_block == cancel_block),
    .symbols_here      (symbols_ready && symbols_block == cancel_block),
    .half_unsent       (cancel_half_unsent),
    .missing_set       (drop_missing_set),
    .replay_malformed  (replay_malformed),
    .symbols_malformed (symbols_malformed),
    .period_cycle      (period_cycle),
    .latest_offset     (latest_offset),
    .reference         (reference_now),
    .drop              (drop_now),
    .raise             (raise_cancel),
    .abort             (job_abort),
    .regenerator_start (regenerator_start)
  );

  assign tap_job_count = 2'(live_next_needed)
                       + 2'(cancel_enable && cancel_next_needed)
                       + 2'(cancel_alive && !hc_holds_cancel);

  // Latest reference cycle after S for the period's tap transforms
  always_comb begin
    case (tap_job_count)
      2'd0:    latest_value = 13'(LATEST_NO_TAPS);
      2'd1:    latest_value = 13'(LATEST_ONE_TAP);
      2'd2:    latest_value = 13'(LATEST_TWO_TAPS);
      default: latest_value = 13'(LATEST_THREE_TAPS);
    endcase
  end

  // Step through the period's jobs in order
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step               <= STEP_IDLE;
      period_start       <= 1'b0;
      period_cycle       <= 13'd0;
      period_block       <= 8'd0;
      cancel_block       <= 8'd0;
      cancel_alive       <= 1'b0;
      cancel_state       <= CANCEL_NONE;
      latest_offset      <= 13'(LATEST_NO_TAPS);
      job_request        <= 1'b0;
      job_kind           <= JOB_FIRST;
      job_block          <= 8'd0;
      expected_valid     <= 1'b0;
      job_cancelled_taps <= 1'b0;
      tap_place          <= 2'd0;
      noise              <= 16'd0;
      request_slot       <= 5'd0;
      request_tap_noise  <= 16'd0;
    end else begin
      period_start <= window_taken;
      if (window_taken) begin
        period_cycle <= 13'd0;
      end else if (period_cycle != 13'h1fff) begin
        period_cycle <= period_cycle + 13'd1;
      end

      if (job_accept) begin
        job_request <= 1'b0;
      end

      // A block dropped for its taps or its output half still opens its period
      if (window_taken) begin
        step           <= STEP_PLAN;
        period_block   <= taken_block;
        cancel_block   <= lagged_block;
        expected_valid <= 1'b1;
        cancel_alive   <= cancel_enable && (FFT_POINTS_PER_CYCLE != 2 || !taken_block[0]);
        cancel_state   <= CANCEL_NONE;
        latest_offset  <= 13'(LATEST_NO_TAPS);
        if (start_first_pass) begin
          job_request <= 1'b1;
          job_kind    <= JOB_FIRST;
          job_block   <= taken_block;
          noise       <= hl_noise;
        end
      end else begin
        if (drop_now) begin
          cancel_state <= CANCEL_NONE;
          if (job_request && job_kind == JOB_CANCEL) begin
            job_request <= 1'b0;
          end
        end else if (reference_now) begin
          cancel_state <= CANCEL_STARTED;
        end

        case (step)
          STEP_PLAN: begin
            if (period_cycle == 13'd1) begin
              if (cancel_alive) begin
                cancel_state <= CANCEL_WAIT;
              end
              latest_offset <= latest_value;
              step <= STEP_CANCEL_TAPS;
            end
          end

          // Decide each tap job as the engine can take it, so that it reads
          // the sets stored by then. A dropped pass's own cancelled
          // transforms still run, for the later passes of its slot.
          STEP_CANCEL_TAPS: begin
            if (request_free) begin
              if (!cancel_alive || hc_holds_cancel) begin
                step <= (cancel_state == CANCEL_WAIT && !drop_now) ? STEP_CANCEL : STEP_LIVE_NEXT_TAPS;
              end else if (engine_next_free && cancel_place_found) begin
                job_request        <= 1'b1;
                job_kind           <= JOB_TAPS;
                job_cancelled_taps <= 1'b1;
                tap_place          <= cancel_place;
                request_slot       <= cancel_slot;
                request_tap_noise  <= place_noise[cancel_place];
                step               <= STEP_CANCEL;
              end else if (!engine_busy) begin
                step <= STEP_LIVE_NEXT_TAPS;
              end
            end
          end

          STEP_CANCEL: begin
            if (cancel_state != CANCEL_WAIT) begin
              step <= STEP_LIVE_NEXT_TAPS;
            end else if (raise_cancel) begin
              job_request <= 1'b1;
              job_kind    <= JOB_CANCEL;
              noise       <= hc_noise;
              step        <= STEP_LIVE_NEXT_TAPS;
            end
          end

          // A drop in these steps can only abandon a started pass, and the
          // engine is then free in the next cycle.
          STEP_LIVE_NEXT_TAPS: begin
            if (request_free && (engine_next_free || drop_now || !live_next_needed)) begin
              if (live_next_needed && live_next_place_found) begin
                job_request        <= 1'b1;
                job_kind           <= JOB_TAPS;
                job_cancelled_taps <= 1'b0;
                tap_place          <= live_next_place;
                request_slot       <= live_next_slot;
                request_tap_noise  <= place_noise[live_next_place];
              end
              step <= STEP_CANCEL_NEXT_TAPS;
            end
          end

          STEP_CANCEL_NEXT_TAPS: begin
            if (request_free && (engine_next_free || drop_now)) begin
              if (cancel_enable && cancel_next_needed && cancel_next_place_found) begin
                job_request        <= 1'b1;
                job_kind           <= JOB_TAPS;
                job_cancelled_taps <= 1'b1;
                tap_place          <= cancel_next_place;
                request_slot       <= cancel_next_slot;
                request_tap_noise  <= place_noise[cancel_next_place];
              end
              step <= STEP_IDLE;
            end
          end

          default: begin
            if (prefetch_taps) begin
              job_request        <= 1'b1;
              job_kind           <= JOB_TAPS;
              job_cancelled_taps <= 1'b0;
              tap_place          <= window_place;
              request_slot       <= window_slot;
              request_tap_noise  <= place_noise[window_place];
            end
          end
        endcase

        // Send a width-2 resume first. The step and the tap request stay as they
        // were, so the case above runs again in the next free cycle.
        if (FFT_POINTS_PER_CYCLE == 2) begin
          if (g_resume.request) begin
            job_request        <= 1'b1;
            job_kind           <= JOB_RESUME;
            step               <= step;
            job_cancelled_taps <= job_cancelled_taps;
            tap_place          <= tap_place;
            request_slot       <= request_slot;
            request_tap_noise  <= request_tap_noise;
          end
        end
`line 552 "rtl/wr_sequencer.sv" 0
      end
    end
  end

  assign expected_cancel_block = cancel_block;

  // Channel spectra held in HL and HC
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running_taps      <= 1'b0;
      running_cancelled <= 1'b0;
      hl_valid          <= 1'b0;
      hl_slot           <= 5'd0;
      hl_noise          <= 16'd0;
      hc_valid          <= 1'b0;
      hc_slot           <= 5'd0;
      hc_noise          <= 16'd0;
    end else begin
      if (job_accept) begin
        running_taps      <= job_kind == JOB_TAPS;
        running_cancelled <= job_cancelled_taps;
      end

      if (job_done && running_taps && !running_cancelled) begin
        hl_valid <= 1'b1;
      end
      if (job_done && running_taps && running_cancelled) begin
        hc_valid <= 1'b1;
      end

      if (tap_accept && !job_cancelled_taps) begin
        hl_valid <= 1'b0;
        hl_slot  <= request_slot;
        hl_noise <= request_tap_noise;
      end
      if (tap_accept && job_cancelled_taps) begin
        hc_valid <= 1'b0;
        hc_slot  <= request_slot;
        hc_noise <= request_tap_noise;
      end
    end
  end

  // Keep a requested place from being overwritten before the engine reads it
  always_comb begin
    place_busy = tap_place_busy;
    if (job_request && job_kind == JOB_TAPS) begin
      place_busy[tap_place] = 1'b1;
    end
  end

  // replay area and soft-symbol store

  logic replay_claimed;
  logic store_claimed;
  logic replay_stale;
  logic symbols_stale;

  assign replay_stale  = replay_ready && !replay_claimed && !replay_release
                      && !(cancel_state == CANCEL_WAIT && replay_block == cancel_block);
  assign symbols_stale = symbols_ready && !store_claimed && !store_release
                      && !(cancel_state == CANCEL_WAIT && symbols_block == cancel_block);

  assign regenerated_ready = regenerator_done;
  assign store_available   = store_owner == OWNER_MAPPER;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      replay_claimed <= 1'b0;
      store_claimed  <= 1'b0;
      replay_release <= 1'b0;
      store_release  <= 1'b0;
      store_owner    <= OWNER_MAPPER;
    end else begin

      if (reference_now) begin
        replay_claimed <= 1'b1;
      end else if (replay_consumed) begin
        replay_claimed <= 1'b0;
      end
      // Free a dropped pass's windows too. A window still being received is then taken through its tlast.
      replay_release <= replay_consumed || replay_stale || drop_now;

      if (reference_now) begin
        store_claimed <= 1'b1;
      end else if (symbols_consumed) begin
        store_claimed <= 1'b0;
      end
      store_release <= symbols_consumed || symbols_stale || drop_now;

      case (store_owner)
        OWNER_MAPPER: begin
          if (regenerator_start) begin
            store_owner <= OWNER_REGENERATOR;
          end
        end
        OWNER_REGENERATOR: begin
          if (regenerator_done) begin
            store_owner <= OWNER_ENGINE;
          end
        end
        default: begin
          if (symbols_consumed) begin
            store_owner <= OWNER_MAPPER;
          end
        end
      endcase
    end
  end

  // output timers

  logic        first_timer_run;
  logic [10:0] first_timer;
  logic [7:0]  first_timer_block;
  logic        cancel_timer_run;
  logic [10:0] cancel_timer;
  logic [7:0]  cancel_timer_block;
  logic        first_fire;
  logic        cancel_fire;

  assign first_fire  = first_timer_run && first_timer == 11'd0;
  assign cancel_fire = cancel_timer_run && cancel_timer == 11'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_timer_run    <= 1'b0;
      first_timer        <= 11'd0;
      first_timer_block  <= 8'd0;
      cancel_timer_run   <= 1'b0;
      cancel_timer       <= 11'd0;
      cancel_timer_block <= 8'd0;
    end else begin
      if (start_first_pass) begin
        first_timer_run   <= 1'b1;
        first_timer       <= 11'(FIRST_TIMER);
        first_timer_block <= taken_block;
      end else if (first_fire) begin
        first_timer_run <= 1'b0;
      end else if (first_timer_run) begin
        first_timer <= first_timer - 11'd1;
      end

      if (reference_now) begin
        cancel_timer_run   <= 1'b1;
        cancel_timer       <= 11'(CANCEL_TIMER);
        cancel_timer_block <= cancel_block;
      end else if (cancel_fire) begin
        cancel_timer_run <= 1'b0;
      end else if (cancel_timer_run) begin
        cancel_timer <= cancel_timer - 11'd1;
      end

      // Start the width-2 cancellation timer when the suspended pass resumes
      if (FFT_POINTS_PER_CYCLE == 2) begin
        cancel_timer_run   <= g_resume.accept || (cancel_timer_run && !cancel_fire);
        cancel_timer       <= g_resume.accept ? 11'(CANCEL_TIMER) : cancel_timer - 11'(cancel_timer_run && !cancel_fire);
        cancel_timer_block <= g_resume.accept ? g_resume.block : cancel_timer_block;
      end
`line 708 "rtl/wr_sequencer.sv" 0
    end
  end

  // Start passes on eq_out in timer order. A pass that finds it busy waits and is counted late.

  logic       first_pending;
  logic [7:0] first_pending_block;
  logic       cancel_pending;
  logic [7:0] cancel_pending_block;
  logic       cancel_older;
  logic       output_free;
  logic       start_first;
  logic       start_cancel;
  logic [1:0] late_count;

  assign output_free = !output_busy && !output_start;

  always_comb begin
    start_first  = 1'b0;
    start_cancel = 1'b0;
    if (output_free) begin
      if (first_pending && cancel_pending) begin
        start_cancel = cancel_older;
        start_first  = !cancel_older;
      end else if (first_pending) begin
        start_first = 1'b1;
      end else if (cancel_pending) begin
        start_cancel = 1'b1;
      end else if (first_fire) begin
        start_first = 1'b1;
      end else if (cancel_fire) begin
        start_cancel = 1'b1;
      end
    end
    late_count = 2'(first_fire && !start_first) + 2'(cancel_fire && !start_cancel);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_pending        <= 1'b0;
      first_pending_block  <= 8'd0;
      cancel_pending       <= 1'b0;
      cancel_pending_block <= 8'd0;
      cancel_older         <= 1'b0;
      output_start         <= 1'b0;
      output_cancel        <= 1'b0;
      output_block         <= 8'd0;
      sending_cancel       <= 1'b0;
      first_half_unsent    <= 1'b0;
      cancel_half_unsent   <= 1'b0;
    end else begin
      if (start_first_pass) begin
        first_half_unsent <= 1'b1;
      end else if (first_half_sent) begin
        first_half_unsent <= 1'b0;
      end
      if (reference_now) begin
        cancel_half_unsent <= 1'b1;
      end else if (output_done && sending_cancel) begin
        cancel_half_unsent <= 1'b0;
      end

      output_start <= start_first || start_cancel;
      if (start_first) begin
        output_cancel  <= 1'b0;
        output_block   <= first_pending ? first_pending_block : first_timer_block;
        sending_cancel <= 1'b0;
      end else if (start_cancel) begin
        output_cancel  <= 1'b1;
        output_block   <= cancel_pending ? cancel_pending_block : cancel_timer_block;
        sending_cancel <= 1'b1;
      end

      if (first_fire && !start_first) begin
        first_pending       <= 1'b1;
        first_pending_block <= first_timer_block;
        cancel_older        <= cancel_pending;
      end else if (start_first) begin
        first_pending <= 1'b0;
      end

      if (cancel_fire && !start_cancel) begin
        cancel_pending       <= 1'b1;
        cancel_pending_block <= cancel_timer_block;
        cancel_older         <= !first_pending && !(first_fire && !start_first);
      end else if (start_cancel) begin
        cancel_pending <= 1'b0;
      end
    end
  end

  // counters

  logic [12:0] busy_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      blocks_done        <= 16'd0;
      cancel_done        <= 16'd0;
      live_dropped_count <= 16'd0;
      cancel_dropped     <= 16'd0;
      windows_discarded  <= 16'd0;
      tap_errors         <= 16'd0;
      output_late        <= 16'd0;
      busy_count         <= 13'd0;
      engine_cycles_max  <= 13'd0;
      counters_snapshot  <= 1'b0;
    end else begin
      if (output_done && !sending_cancel) begin
        blocks_done <= blocks_done + 16'd1;
      end
      if (output_done && sending_cancel) begin
        cancel_done <= cancel_done + 16'd1;
      end
      live_dropped_count <= live_dropped_count + 16'(live_dropped) + 16'(window_taken && !start_first_pass);
      cancel_dropped     <= cancel_dropped + 16'(drop_now);
      windows_discarded  <= windows_discarded + 16'(replay_discarded) + 16'(symbols_discarded);
      tap_errors         <= tap_errors + 16'(tap_error);
      output_late        <= output_late + 16'(late_count);

      // Take a period's busy cycles into the maximum when the next period starts
      if (period_start) begin
        busy_count <= 13'(engine_busy);
        if (busy_count > engine_cycles_max) begin
          engine_cycles_max <= busy_count;
        end
      end else if (engine_busy && busy_count != 13'h1fff) begin
        busy_count <= busy_count + 13'd1;
      end

      counters_snapshot <= live_boundary;
    end
  end

endmodule
