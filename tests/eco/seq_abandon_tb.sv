// Sequencer testbench for abandoned passes

module seq_abandon_tb;

  localparam int PERIODS = 12;
  localparam int CANCEL_LATENCY = 1400;
  localparam int LAG = 40;
  localparam int NEVER = 100000;

  // first-stage reads of the replayed window, as in the issue unit
  localparam int CONSUMED_AFTER_ACCEPT = 129;

  // Every period but the first has both tap kinds, so its latest cycle is S + 1673
  localparam int LATEST = 1673;
  localparam int JOBS_MAX = 4;

`include "seq_harness.svh"

  // LAG of the plan
  initial config_lag = 7'(LAG);

  // every place valid, no tap errors
  assign place_valid = 4'b1111;
  assign tap_error = 1'b0;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  task automatic expect_equal(input string name, input int actual, input int expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", name, actual, expected));
    else $display("ok %s = %0d", name, actual);
  endtask

  function automatic logic [4:0] slot_of(input int block);
    return 5'((block * 3) / 40);
  endfunction

  // Plan of each period, in cycles after S. The live blocks are the last
  // block of each slot, so that every period after the first runs both tap
  // kinds after its pass. abandon_at is the abandon's cycle counted from the
  // pass's accept, and 0 marks a period without one.
  int live_block [PERIODS];
  int replay_delay [PERIODS];
  int symbols_delay [PERIODS];
  int abandon_at [PERIODS];
  int late_window [PERIODS];
  int period_s [PERIODS];
  int window_a [PERIODS];
  int period_index = -1;

  initial begin
    live_block = '{12, 13, 26, 39, 53, 66, 79, 93, 106, 119, 133, 146};
    for (int k = 0; k < PERIODS; k++) begin
      replay_delay[k] = 300;
      symbols_delay[k] = 400;
      abandon_at[k] = 0;
      late_window[k] = 0;
      window_a[k] = -1;
      period_s[k] = -1;
    end

    // abandons in the replay pair's first stage and in the cycle after it
    abandon_at[1] = CONSUMED_AFTER_ACCEPT + 1;
    abandon_at[4] = 64;
    abandon_at[6] = CONSUMED_AFTER_ACCEPT;
    abandon_at[8] = 1;

    // windows that come after their pass was dropped
    late_window[2] = 1;
    late_window[9] = 1;

    for (int k = 0; k < PERIODS; k++) begin
      if (abandon_at[k] != 0) begin
        replay_delay[k] = LATEST - abandon_at[k] - 1;
        symbols_delay[k] = NEVER;
      end
      if (late_window[k] != 0) begin
        replay_delay[k] = LATEST + 100;
        symbols_delay[k] = NEVER;
      end
    end
  end

  // Hold each period's slots in alternate places, so that the live and
  // cancelled tap sets of the next slot are always found
  int plan_index;
  assign plan_index = period_index < 0 ? 0 : period_index;

  always_comb begin
    int cancel_now;
    cancel_now = (live_block[plan_index] + 200 - LAG) % 200;
    place_slot[plan_index % 2]           = slot_of(live_block[plan_index]);
    place_slot[(plan_index + 1) % 2]     = slot_of(live_block[plan_index] + 1);
    place_slot[2 + plan_index % 2]       = slot_of(cancel_now);
    place_slot[2 + (plan_index + 1) % 2] = slot_of((cancel_now + 1) % 200);
    for (int q = 0; q < 4; q++) place_noise[q] = 16'(100 + q);
  end

  // Engine stand-in. A cancellation pass reads its replayed window in the
  // pair's first stage and reports it consumed 129 cycles after the accept,
  // unless it is abandoned in that cycle. After the pair it is held until the
  // regenerated chips are ready.
  int remaining = 0;
  int running_kind = 0;
  int accept_cycle = 0;
  int regenerated_from = -1;
  logic held;
  assign held        = running_kind == 1 && remaining != 0 && cycle >= accept_cycle + PAIR_LENGTH
                       && regenerated_from < 0 && !regenerated_ready;
  assign job_accept  = job_request && remaining == 0;
  assign engine_busy = remaining != 0 || job_accept;
  assign job_done    = remaining == 1 && !held && !job_abort;
  assign replay_consumed  = running_kind == 1 && remaining != 0 && cycle == accept_cycle + CONSUMED_AFTER_ACCEPT
                            && !job_abort;
  assign symbols_consumed = running_kind == 1 && remaining != 0 && regenerated_from >= 0
                            && cycle == regenerated_from + 128 && !job_abort;
  assign tap_place_busy   = (running_kind == 2 && remaining != 0 && cycle < accept_cycle + 128)
                          ? 4'(1 << tap_place) : 4'b0;

  // per-period record
  int cancel_start [PERIODS];
  int abort_cycle [PERIODS];
  int abort_count [PERIODS];
  int consumed_cycle [PERIODS];
  int drop_cycle [PERIODS];
  int drop_count [PERIODS];
  int replay_release_cycle [PERIODS];
  int store_release_cycle [PERIODS];
  int regenerator_cycle [PERIODS];
  int tap_starts [PERIODS][JOBS_MAX];
  int tap_count [PERIODS];
  int late_ready_cycle [PERIODS];
  int late_release_cycle [PERIODS];
  int dropped_before [PERIODS];
  int busy [PERIODS];
  bit owner_checked [PERIODS];

  initial begin
    for (int k = 0; k < PERIODS; k++) begin
      cancel_start[k] = -1;
      abort_cycle[k] = -1;
      abort_count[k] = 0;
      consumed_cycle[k] = -1;
      drop_cycle[k] = -1;
      drop_count[k] = 0;
      replay_release_cycle[k] = -1;
      store_release_cycle[k] = -1;
      regenerator_cycle[k] = -1;
      tap_count[k] = 0;
      late_ready_cycle[k] = -1;
      late_release_cycle[k] = -1;
      dropped_before[k] = -1;
      busy[k] = -1;
      owner_checked[k] = 1'b0;
      for (int job = 0; job < JOBS_MAX; job++) tap_starts[k][job] = -1;
    end
  end

  function automatic int offset(input int k);
    return cycle - period_s[k];
  endfunction

  always @(posedge clk) begin
    if (job_abort) begin
      if (remaining == 0 || running_kind != 1) fail("job_abort without a running cancellation pass");
      abort_cycle[period_index] = offset(period_index);
      abort_count[period_index]++;
      $display("cycle %0d: cancellation pass abandoned %0d cycles after its accept, S + %0d",
               cycle, cycle - accept_cycle, offset(period_index));
      remaining <= 0;
      regenerated_from <= -1;
    end else if (job_accept) begin
      running_kind <= int'(job_kind);
      accept_cycle <= cycle;
      regenerated_from <= -1;
      case (job_kind)
        2'd0: remaining <= FIRST_LENGTH - 1;
        2'd1: remaining <= CANCEL_LENGTH - 1;
        default: remaining <= TAP_LENGTH - 1;
      endcase
    end else if (remaining != 0 && !held) begin
      remaining <= remaining - 1;
      if (running_kind == 1 && cycle >= accept_cycle + PAIR_LENGTH && regenerated_from < 0) begin
        regenerated_from <= cycle;
      end
    end

    if (period_index >= 0) begin
      if (replay_consumed) consumed_cycle[period_index] = offset(period_index);
      if (job_accept && job_kind == 2'd2) begin
        tap_starts[period_index][tap_count[period_index] % JOBS_MAX] = offset(period_index);
        tap_count[period_index]++;
        $display("cycle %0d: %s tap transforms from place %0d, S + %0d", cycle,
                 job_cancelled_taps ? "cancelled" : "live", tap_place, offset(period_index));
      end
      if (job_accept && job_kind == 2'd1) begin
        cancel_start[period_index] = offset(period_index);
        $display("cycle %0d: cancellation pass of block %0d starts, S + %0d", cycle,
                 expected_cancel_block, offset(period_index));
      end
      if (u_sequencer.drop_now) begin
        drop_cycle[period_index] = offset(period_index);
        drop_count[period_index]++;
        dropped_before[period_index] = int'(cancel_dropped);
        $display("cycle %0d: cancellation pass dropped, S + %0d", cycle, offset(period_index));
      end
      if (replay_release && replay_release_cycle[period_index] < 0 && drop_cycle[period_index] >= 0
          && offset(period_index) > drop_cycle[period_index]) begin
        replay_release_cycle[period_index] = offset(period_index);
      end
      if (store_release && store_release_cycle[period_index] < 0 && drop_cycle[period_index] >= 0
          && offset(period_index) > drop_cycle[period_index]) begin
        store_release_cycle[period_index] = offset(period_index);
      end
    end
  end

  // Check the owner registers two cycles after an abandon
  always @(posedge clk) begin
    if (period_index >= 0 && abandon_at[period_index] != 0 && !owner_checked[period_index]
        && offset(period_index) == LATEST + 2) begin
      owner_checked[period_index] = 1'b1;
      if (u_sequencer.replay_claimed) fail($sformatf("period %0d: replay area still claimed after the abandon", period_index));
      if (u_sequencer.store_claimed) fail($sformatf("period %0d: soft-symbol store still claimed after the abandon", period_index));
      if (store_owner != 2'd0) fail($sformatf("period %0d: store owner %0d after the abandon", period_index, store_owner));
      if (cancel_dropped != 16'(dropped_before[period_index] + 1)) begin
        fail($sformatf("period %0d: CANCEL_DROPPED is %0d after the abandon, expected %0d", period_index,
                       cancel_dropped, dropped_before[period_index] + 1));
      end
      $display("cycle %0d: period %0d owners after the abandon: replay claimed %0b, store claimed %0b, store owner %0d",
               cycle, period_index, u_sequencer.replay_claimed, u_sequencer.store_claimed, store_owner);
    end
  end

  // regenerator stand-in
  int regenerator_started = -1;
  always @(posedge clk) begin
    if (regenerator_start) begin
      regenerator_started <= cycle;
      if (period_index >= 0) regenerator_cycle[period_index] = offset(period_index);
    end
    if (regenerator_started >= 0 && cycle == regenerator_started + REGENERATOR_CYCLES) regenerator_done <= 1'b1;
    if (store_release) begin
      regenerator_done <= 1'b0;
      regenerator_started <= -1;
    end
  end

  // fill the reorder buffer when a pass's engine job ends
  always @(posedge clk) begin
    if (job_done && running_kind != 2) begin
      for (int i = 0; i < 192; i++) begin
        u_reorder_buffer.u_macro.mem[(running_kind == 1 ? 256 : 0) + i] =
          {8'hA5, 7'd0, running_kind == 1, 8'(period_index), 8'(i)};
      end
    end
  end

  // live windows every block period
  int t0 = 2000;
  assign window_complete = window_request && window_allowed;

  // one beat at each live block boundary, 660 cycles before the window completes
  always @(posedge clk) begin
    live_beat <= 1'b0;
    for (int k = 0; k < PERIODS; k++) begin
      if (cycle == t0 + k * PERIOD_CYCLES - 661) begin
        live_beat <= 1'b1;
        live_beat_block <= 8'(live_block[k]);
      end
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < PERIODS; k++) begin
      if (cycle == t0 + k * PERIOD_CYCLES - 1) begin
        window_request <= 1'b1;
        window_block <= 8'(live_block[k]);
      end
    end
    if (window_complete) begin
      window_request <= 1'b0;
      period_index <= period_index + 1;
      window_a[period_index + 1] <= cycle;
      period_s[period_index + 1] <= cycle + 2;
      $display("cycle %0d: window %0d complete", cycle, window_block);
    end
  end

  // Replay area and soft-symbol store, one window each. A window of the
  // period's block is taken once, when its area is free, and is ready three
  // cycles after its last beat, 256 cycles after it could start. A window
  // still waiting when its period ends is older than the expected one and is
  // discarded.
  int replay_waiting = -1;
  int symbols_waiting = -1;
  int replay_free_from = 0;

  always @(posedge clk) begin
    if (replay_release) begin
      replay_ready <= 1'b0;
      replay_free_from <= cycle + 1;
    end
    if (store_release) symbols_ready <= 1'b0;

    if (u_sequencer.period_start) begin
      replay_waiting <= period_s[period_index] + replay_delay[period_index] - 1;
      symbols_waiting <= period_s[period_index] + symbols_delay[period_index] - 1;
    end else begin
      if (replay_waiting >= 0 && cycle >= replay_waiting && !replay_ready && !replay_release) begin
        if (cycle >= replay_free_from + 259 || cycle == replay_waiting) begin
          replay_ready <= 1'b1;
          replay_block <= expected_cancel_block;
          replay_waiting <= -1;
          if (late_window[period_index] != 0) late_ready_cycle[period_index] = offset(period_index) + 1;
        end
      end
      if (symbols_waiting >= 0 && cycle >= symbols_waiting && !symbols_ready && !store_release) begin
        symbols_ready <= 1'b1;
        symbols_block <= expected_cancel_block;
        symbols_waiting <= -1;
      end
    end

    if (period_index >= 0 && late_window[period_index] != 0 && late_ready_cycle[period_index] >= 0
        && late_release_cycle[period_index] < 0 && replay_release) begin
      late_release_cycle[period_index] = offset(period_index);
    end
  end

  // record every m_eq pass
  int beat = 0;
  logic previous_valid = 1'b0;
  int passes_seen = 0;
  int first_beats [PERIODS];
  int cancel_beats [PERIODS];
  initial begin
    for (int k = 0; k < PERIODS; k++) begin
      first_beats[k] = -1;
      cancel_beats[k] = -1;
    end
  end

  always @(posedge clk) begin
    previous_valid <= m_eq_tvalid;
    if (m_eq_tvalid && !previous_valid && beat == 0) begin
      for (int k = 0; k < PERIODS; k++) begin
        if (!m_eq_tuser[8] && 8'(live_block[k]) == m_eq_tuser[7:0]) first_beats[k] = cycle;
        if (m_eq_tuser[8] && 8'((live_block[k] + 200 - LAG) % 200) == m_eq_tuser[7:0]) cancel_beats[k] = cycle;
      end
      $display("cycle %0d: pass %s of block %0d offered", cycle, m_eq_tuser[8] ? "cancel" : "first",
               m_eq_tuser[7:0]);
    end
    if (m_eq_tvalid && m_eq_tready) begin
      if (m_eq_tdata[31:24] != 8'hA5 || m_eq_tdata[7:0] != 8'(beat) || m_eq_tdata[16] != m_eq_tuser[8]) begin
        fail($sformatf("beat %0d data %h", beat, m_eq_tdata));
      end
      if (m_eq_tlast != (beat == 191)) fail($sformatf("tlast on beat %0d", beat));
      beat = (beat == 191) ? 0 : beat + 1;
      if (m_eq_tlast) passes_seen++;
    end
    if (previous_valid && !m_eq_tvalid && beat != 0) fail("tvalid fell inside a pass");
  end

  // busy count of each period
  always @(posedge clk) begin
    if (u_sequencer.period_start && period_index > 0) begin
      busy[period_index - 1] = int'(u_sequencer.busy_count);
    end
  end

  function automatic int reference_of(input int k);
    return cancel_beats[k] < 0 ? -1 : cancel_beats[k] - CANCEL_LATENCY - period_s[k];
  endfunction

  int kept;
  int dropped;

  initial begin
    repeat (5) @(posedge clk);
    reset_n <= 1'b1;
    repeat (10) @(posedge clk);
    config_valid <= 1'b1;
    config_update <= 1'b1;
    @(posedge clk);
    config_update <= 1'b0;
    repeat (3) @(posedge clk);
    if (config_needed || !configured) fail("configuration not applied");

    wait (cycle == t0 + PERIODS * PERIOD_CYCLES + 2000);

    $display("checking first passes");
    for (int k = 0; k < PERIODS; k++) begin
      expect_equal($sformatf("period %0d first pass latency", k), first_beats[k] - window_a[k], 1100);
    end

    kept = 0;
    dropped = 0;
    for (int k = 0; k < PERIODS; k++) begin
      if (abandon_at[k] != 0) begin
        $display("checking period %0d, abandoned %0d cycles after the accept", k, abandon_at[k]);
        expect_equal("pass start", cancel_start[k], LATEST - abandon_at[k]);
        expect_equal("drop", drop_cycle[k], LATEST);
        expect_equal("drops", drop_count[k], 1);
        expect_equal("abandon", abort_cycle[k], LATEST);
        expect_equal("abandons", abort_count[k], 1);
        expect_equal("replayed window consumed", consumed_cycle[k],
                     abandon_at[k] > CONSUMED_AFTER_ACCEPT ? LATEST - abandon_at[k] + CONSUMED_AFTER_ACCEPT : -1);
        expect_equal("replay area freed", replay_release_cycle[k], LATEST + 1);
        expect_equal("soft-symbol store freed", store_release_cycle[k], LATEST + 1);
        expect_equal("regenerator start", regenerator_cycle[k], -1);
        expect_equal("tap jobs", tap_count[k], 2);
        expect_equal("live taps", tap_starts[k][0], LATEST + 1);
        expect_equal("cancelled taps", tap_starts[k][1], LATEST + 1 + TAP_LENGTH);
        expect_equal("cancellation sent", cancel_beats[k], -1);
        expect_equal("busy", busy[k], FIRST_LENGTH + abandon_at[k] + 1 + 2 * TAP_LENGTH);
        if (!owner_checked[k]) fail($sformatf("period %0d: owners not checked", k));
        dropped++;
      end else if (late_window[k] != 0) begin
        $display("checking period %0d, replayed window ready after the drop", k);
        expect_equal("pass start", cancel_start[k], -1);
        expect_equal("drop", drop_cycle[k], LATEST);
        expect_equal("tap jobs", tap_count[k], 2);
        if (tap_starts[k][1] + TAP_LENGTH > PERIOD_CYCLES - 16) fail($sformatf("period %0d: tap transforms end late", k));
        expect_equal("late window ready", late_ready_cycle[k], LATEST + 100);
        expect_equal("late window freed", late_release_cycle[k], LATEST + 101);
        expect_equal("cancellation sent", cancel_beats[k], -1);
        dropped++;
      end else begin
        $display("checking period %0d, pass kept", k);
        expect_equal("pass start", cancel_start[k], k == 0 ? FIRST_LENGTH + TAP_LENGTH : FIRST_LENGTH);
        expect_equal("reference", reference_of(k), k == 0 ? FIRST_LENGTH + TAP_LENGTH : FIRST_LENGTH);
        expect_equal("drop", drop_cycle[k], -1);
        kept++;
      end
    end

    $display("checking counters");
    expect_equal("BLOCKS_DONE", int'(blocks_done), PERIODS);
    expect_equal("CANCEL_DONE", int'(cancel_done), kept);
    expect_equal("CANCEL_DROPPED", int'(cancel_dropped), dropped);
    expect_equal("OUTPUT_LATE", int'(output_late), 0);
    expect_equal("passes", passes_seen, PERIODS + kept);

    if (errors == 0) $display("PASS seq_abandon_tb");
    else $display("FAIL seq_abandon_tb: %0d errors", errors);
    $finish;
  end

endmodule
