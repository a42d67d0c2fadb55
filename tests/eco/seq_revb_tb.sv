// Revision-B sequencer testbench

module seq_revb_tb;

  localparam int PERIODS = 9;
  localparam int JOBS_MAX = 4;
  localparam int LATEST = 2717;
  localparam int NEVER = 100000;

`include "seq_harness.svh"

  // every place valid, no tap errors
  assign place_valid = 4'b1111;
  assign tap_error = 1'b0;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // Per-period plan, in cycles after S. Period 0 runs the cancelled tap
  // transforms first, period 3 both kinds after the pass (latest S + 1673).
  int replay_delay [PERIODS];
  int symbols_delay [PERIODS];
  int period_s [PERIODS];
  int period_index = -1;

  initial begin
    place_slot[0] = 5'd0;
    place_slot[1] = 5'd1;
    place_slot[2] = 5'd12;
    place_slot[3] = 5'd13;
    for (int q = 0; q < 4; q++) place_noise[q] = 16'(100 + q);
    for (int k = 0; k < PERIODS; k++) begin
      replay_delay[k] = 300;
      symbols_delay[k] = 400;
    end
    symbols_delay[1] = FIRST_LENGTH + 290;
    symbols_delay[2] = LATEST;
    symbols_delay[3] = NEVER;
    symbols_delay[4] = LATEST + 1;

    // the replayed window would start the pass in its latest cycle
    replay_delay[5] = LATEST - 1;
    symbols_delay[5] = LATEST + 1;
    replay_delay[6] = LATEST - 1;
    symbols_delay[6] = LATEST;

    // an idle engine
    replay_delay[7] = 2000;
    symbols_delay[7] = 1500;
  end

  // Engine stand-in: job lengths, a cancellation pass held after its replay
  // pair until the regenerated chips are ready, and abandoned on job_abort.
  // The stand-in regenerator's done flag comes a cycle after its 320 cycles.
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
  assign replay_consumed  = running_kind == 1 && remaining != 0 && cycle == accept_cycle + 128;
  assign symbols_consumed = running_kind == 1 && remaining != 0 && regenerated_from >= 0
                            && cycle == regenerated_from + 128;
  assign tap_place_busy   = (running_kind == 2 && remaining != 0 && cycle < accept_cycle + 128)
                          ? 4'(1 << tap_place) : 4'b0;

  int tap_starts [PERIODS][JOBS_MAX];
  int tap_count [PERIODS];
  int cancel_starts [PERIODS][JOBS_MAX];
  int cancel_count [PERIODS];
  int abort_cycle [PERIODS];
  int regenerator_cycle [PERIODS];

  always @(posedge clk) begin
    if (job_abort) begin
      if (remaining == 0 || running_kind != 1) fail("job_abort without a running cancellation pass");
      abort_cycle[period_index] = cycle - period_s[period_index];
      $display("cycle %0d: cancellation pass abandoned, S + %0d", cycle, abort_cycle[period_index]);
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
    if (job_accept && job_kind == 2'd2) begin
      tap_starts[period_index][tap_count[period_index] % JOBS_MAX] = cycle - period_s[period_index];
      tap_count[period_index]++;
      $display("cycle %0d: %s tap transforms from place %0d, S + %0d", cycle,
               job_cancelled_taps ? "cancelled" : "live", tap_place, cycle - period_s[period_index]);
    end
    if (job_accept && job_kind == 2'd1) begin
      cancel_starts[period_index][cancel_count[period_index] % JOBS_MAX] = cycle - period_s[period_index];
      cancel_count[period_index]++;
      $display("cycle %0d: cancellation pass of block %0d starts, S + %0d", cycle,
               expected_cancel_block, cycle - period_s[period_index]);
    end
  end

  // regenerator stand-in
  int regenerator_started = -1;
  always @(posedge clk) begin
    if (regenerator_start) begin
      regenerator_started <= cycle;
      regenerator_cycle[period_index] = cycle - period_s[period_index];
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
  int window_a [PERIODS];
  int t0 = 2000;
  initial begin
    for (int k = 0; k < PERIODS; k++) begin
      window_a[k] = -1;
      abort_cycle[k] = -1;
      regenerator_cycle[k] = -1;
      tap_count[k] = 0;
      cancel_count[k] = 0;
      for (int job = 0; job < JOBS_MAX; job++) begin
        tap_starts[k][job] = -1;
        cancel_starts[k][job] = -1;
      end
    end
  end

  assign window_complete = window_request && window_allowed;

  // one beat at each live block boundary, 660 cycles before the window completes
  int boundary_cycle = -1;
  always @(posedge clk) begin
    live_beat <= 1'b0;
    for (int k = 0; k <= PERIODS; k++) begin
      if (cycle == t0 + k * PERIOD_CYCLES - 661) begin
        live_beat <= 1'b1;
        live_beat_block <= 8'(10 + k);
        boundary_cycle <= cycle + 1;
      end
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < PERIODS; k++) begin
      if (cycle == t0 + k * PERIOD_CYCLES - 1) begin
        window_request <= 1'b1;
        window_block <= 8'(10 + k);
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

  // replayed window and soft symbols of the expected block, ready from their planned cycle
  always @(posedge clk) begin
    if (period_index >= 0) begin
      if (cycle == period_s[period_index] + replay_delay[period_index] - 1) begin
        replay_ready <= 1'b1;
        replay_block <= expected_cancel_block;
      end
      if (cycle == period_s[period_index] + symbols_delay[period_index] - 1) begin
        symbols_ready <= 1'b1;
        symbols_block <= expected_cancel_block;
      end
    end
    if (replay_release) replay_ready <= 1'b0;
    if (store_release) symbols_ready <= 1'b0;
  end

  // check every m_eq pass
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
      int k;
      k = int'(m_eq_tuser[7:0]) - 10;
      if (!m_eq_tuser[8]) begin
        if (k >= 0 && k < PERIODS) first_beats[k] = cycle;
      end else begin
        for (int j = 0; j < PERIODS; j++) begin
          if (8'((10 + j + 160) % 200) == m_eq_tuser[7:0]) cancel_beats[j] = cycle;
        end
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

  // record drops and the busy count of each period
  int drops = 0;
  int drop_cycle [PERIODS];
  int busy [PERIODS];
  always @(posedge clk) begin
    if (u_sequencer.drop_now) begin
      drops++;
      drop_cycle[period_index] = cycle - period_s[period_index];
    end
    if (u_sequencer.period_start && period_index > 0) begin
      busy[period_index - 1] = int'(u_sequencer.busy_count);
    end
  end

  task automatic expect_equal(input string name, input int actual, input int expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", name, actual, expected));
    else $display("ok %s = %0d", name, actual);
  endtask

  function automatic int reference_of(input int k);
    return cancel_beats[k] < 0 ? -1 : cancel_beats[k] - 1400 - period_s[k];
  endfunction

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
      expect_equal($sformatf("first pass latency %0d", k), first_beats[k] - window_a[k], 1100);
    end

    $display("checking reference cycles, from the cancellation beat 1,400 cycles later");
    expect_equal("period 0 pass start", cancel_starts[0][0], FIRST_LENGTH + TAP_LENGTH);
    expect_equal("period 0 reference", reference_of(0), FIRST_LENGTH + TAP_LENGTH);
    expect_equal("period 1 pass start", cancel_starts[1][0], FIRST_LENGTH);
    expect_equal("period 1 regenerator start", regenerator_cycle[1], FIRST_LENGTH + 290);
    expect_equal("period 1 reference", reference_of(1), FIRST_LENGTH + 290);
    expect_equal("period 2 regenerator start", regenerator_cycle[2], LATEST);
    expect_equal("period 2 reference at the latest cycle", reference_of(2), LATEST);
    expect_equal("period 6 reference at the latest cycle", reference_of(6), LATEST);
    expect_equal("period 7 reference on the idle engine", reference_of(7), 2000);
    expect_equal("period 7 pass start", cancel_starts[7][0], 2001);
    expect_equal("period 8 reference", reference_of(8), FIRST_LENGTH);

    $display("checking drops");
    expect_equal("period 3 drop", drop_cycle[3], LATEST - 2 * TAP_LENGTH);
    expect_equal("period 3 abandoned", abort_cycle[3], LATEST - 2 * TAP_LENGTH);
    expect_equal("period 3 tap jobs", tap_count[3], 2);
    expect_equal("period 3 live taps after the drop", tap_starts[3][0], LATEST - 2 * TAP_LENGTH + 1);
    expect_equal("period 3 cancelled taps", tap_starts[3][1], LATEST - TAP_LENGTH + 1);
    expect_equal("period 4 pass start without cancelled taps", cancel_starts[4][0], FIRST_LENGTH);
    expect_equal("period 4 drop", drop_cycle[4], LATEST);
    expect_equal("period 4 abandoned", abort_cycle[4], LATEST);
    expect_equal("period 5 drop", drop_cycle[5], LATEST);
    expect_equal("period 5 passes started", cancel_count[5], 0);
    for (int k = 3; k <= 5; k++) begin
      expect_equal($sformatf("period %0d cancellation sent", k), cancel_beats[k], -1);
    end

    $display("checking counters and busy cycles");
    expect_equal("period 1 busy", busy[1], FIRST_LENGTH + 290 + REGENERATOR_CYCLES + 1 + CANCEL_LENGTH - PAIR_LENGTH);
    expect_equal("period 2 busy", busy[2], LATEST + REGENERATOR_CYCLES + 1 + CANCEL_LENGTH - PAIR_LENGTH);
    expect_equal("period 3 busy", busy[3], LATEST + 1);
    expect_equal("period 4 busy", busy[4], LATEST + 1);
    expect_equal("period 5 busy", busy[5], FIRST_LENGTH);
    expect_equal("BLOCKS_DONE", int'(blocks_done), PERIODS);
    expect_equal("CANCEL_DONE", int'(cancel_done), PERIODS - 3);
    expect_equal("CANCEL_DROPPED", int'(cancel_dropped), 3);
    expect_equal("drops", drops, 3);
    expect_equal("OUTPUT_LATE", int'(output_late), 0);
    expect_equal("ENGINE_CYCLES_MAX", int'(engine_cycles_max), busy[2]);
    expect_equal("passes", passes_seen, 2 * PERIODS - 3);

    if (errors == 0) $display("PASS seq_revb_tb");
    else $display("FAIL seq_revb_tb: %0d errors", errors);
    $finish;
  end

endmodule
