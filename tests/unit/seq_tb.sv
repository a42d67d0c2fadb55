// Sequencer and output unit testbench

module seq_tb;

  localparam int PERIODS = 9;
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

  // per-period plan
  int replay_delay [PERIODS];
  int symbols_delay [PERIODS];
  int stall_from [PERIODS];
  int stall_length [PERIODS];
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
      stall_from[k] = NEVER;
      stall_length[k] = 0;
    end
    replay_delay[1] = 2000;
    symbols_delay[1] = 1500;
    replay_delay[2] = NEVER;
    replay_delay[3] = 1674;
    symbols_delay[4] = 100;
    replay_delay[4] = 100;
    replay_delay[5] = 2717;
    symbols_delay[5] = 2717;
    replay_delay[7] = NEVER;
    stall_from[6] = 100;
    stall_length[6] = 1100;
  end

  // engine stand-in with the job lengths and gapless acceptance
  int remaining = 0;
  int running_kind = 0;
  int accept_cycle = 0;
  int tap_after_drop = -1;
  assign job_accept  = job_request && remaining == 0;
  assign engine_busy = remaining != 0 || job_accept;
  assign job_done    = remaining == 1;
  assign replay_consumed  = running_kind == 1 && remaining != 0 && cycle == accept_cycle + 128;
  assign symbols_consumed = running_kind == 1 && remaining != 0 && cycle == accept_cycle + 522 + 200;
  assign tap_place_busy   = (running_kind == 2 && remaining != 0 && cycle < accept_cycle + 128)
                          ? 4'(1 << tap_place) : 4'b0;

  always @(posedge clk) begin
    if (job_accept) begin
      running_kind <= int'(job_kind);
      accept_cycle <= cycle;
      case (job_kind)
        2'd0: remaining <= FIRST_LENGTH - 1;
        2'd1: remaining <= CANCEL_LENGTH - 1;
        default: remaining <= TAP_LENGTH - 1;
      endcase
    end else if (remaining != 0) begin
      remaining <= remaining - 1;
    end
    if (job_accept && job_kind == 2'd2 && period_index == 3 && tap_after_drop < 0) tap_after_drop <= cycle;
    if (job_accept && job_kind == 2'd2) begin
      $display("cycle %0d: %s tap transforms from place %0d, S + %0d", cycle,
               job_cancelled_taps ? "cancelled" : "live", tap_place, cycle - period_s[period_index]);
    end
  end

  // regenerator stand-in
  int regenerator_started = -1;
  always @(posedge clk) begin
    if (regenerator_start) regenerator_started <= cycle;
    if (regenerator_started >= 0 && cycle == regenerator_started + 320) regenerator_done <= 1'b1;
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
    for (int k = 0; k < PERIODS; k++) window_a[k] = -1;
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

  // replayed window and soft symbols of the expected block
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
    replay_malformed <= period_index == 7 && cycle == period_s[7] + 499;
    if (replay_release) replay_ready <= 1'b0;
    if (store_release) symbols_ready <= 1'b0;
  end

  // sink stalls
  always @(posedge clk) begin
    m_eq_tready <= 1'b1;
    if (period_index >= 0 && cycle >= period_s[period_index] + stall_from[period_index]
        && cycle < period_s[period_index] + stall_from[period_index] + stall_length[period_index]) begin
      m_eq_tready <= 1'b0;
    end
  end

  // record cancellation pass starts
  int cancel_reference [PERIODS];
  always @(posedge clk) begin
    if (job_accept && job_kind == 2'd1) begin
      cancel_reference[period_index] <= cycle;
      $display("cycle %0d: cancellation pass of block %0d starts, S + %0d", cycle,
               expected_cancel_block, cycle - period_s[period_index]);
    end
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

  // check the counter snapshot pulses
  int snapshots = 0;
  int drop_pulses = 0;
  int drop_cycle [PERIODS];
  always @(posedge clk) begin
    if (u_sequencer.drop_now) begin
      drop_pulses++;
      drop_cycle[period_index] = cycle;
    end
    if (counters_snapshot) begin
      snapshots++;
      if (cycle != boundary_cycle + 2) fail("snapshot not two cycles after the boundary beat");
    end
  end

  task automatic expect_equal(input string name, input int actual, input int expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", name, actual, expected));
    else $display("ok %s = %0d", name, actual);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    reset_n <= 1'b1;
    repeat (10) @(posedge clk);
    if (!config_needed) fail("config_needed low before a configuration");
    config_valid <= 1'b1;
    config_update <= 1'b1;
    @(posedge clk);
    config_update <= 1'b0;
    repeat (3) @(posedge clk);
    if (config_needed || !configured) fail("configuration not applied");

    wait (cycle == t0 + PERIODS * PERIOD_CYCLES + 2000);

    $display("checking latencies");
    // first period waited for the live tap transforms
    expect_equal("period 0 window wait", window_a[0] - t0, TAP_LENGTH + 3);
    for (int k = 0; k < PERIODS; k++) begin
      if (k == 6) continue;
      expect_equal($sformatf("first pass latency %0d", k), first_beats[k] - window_a[k], 1100);
    end
    if (first_beats[6] - window_a[6] <= 1100) fail("late pass was not late");
    expect_equal("cancel 0 start", cancel_reference[0] - period_s[0], FIRST_LENGTH + TAP_LENGTH);
    expect_equal("cancel 0 latency", cancel_beats[0] - cancel_reference[0], 1400);
    // period 1: streams ready on an idle engine at S + 2000; the reference is that cycle
    expect_equal("cancel 1 latency from ready", cancel_beats[1] - (period_s[1] + 2000), 1400);
    expect_equal("cancel 2 sent", cancel_beats[2], -1);
    expect_equal("cancel 3 sent", cancel_beats[3], -1);
    expect_equal("period 3 taps after the drop", tap_after_drop - period_s[3], 1676);
    expect_equal("cancel 4 start", cancel_reference[4] - period_s[4], FIRST_LENGTH);
    expect_equal("cancel 4 latency", cancel_beats[4] - cancel_reference[4], 1400);
    // period 6: the stalled sink still holds pass 5's cancellation words when pass 6 could start
    expect_equal("cancel 6 sent", cancel_beats[6], -1);
    expect_equal("cancel 5 latency from ready", cancel_beats[5] - (period_s[5] + 2717), 1400);
    expect_equal("cancel 7 sent", cancel_beats[7], -1);
    expect_equal("period 7 drop", drop_cycle[7] - period_s[7], 500);
    for (int k = 8; k < PERIODS; k++) begin
      expect_equal($sformatf("cancel %0d latency", k), cancel_beats[k] - cancel_reference[k], 1400);
    end

    $display("checking counters");
    expect_equal("BLOCKS_DONE", int'(blocks_done), PERIODS);
    expect_equal("CANCEL_DONE", int'(cancel_done), PERIODS - 4);
    expect_equal("CANCEL_DROPPED", int'(cancel_dropped), 4);
    expect_equal("drops", drop_pulses, 4);
    expect_equal("LIVE_DROPPED", int'(live_dropped_count), 0);
    expect_equal("OUTPUT_LATE", int'(output_late), 1);
    expect_equal("ENGINE_CYCLES_MAX", int'(engine_cycles_max), FIRST_LENGTH + TAP_LENGTH + CANCEL_LENGTH);
    expect_equal("snapshots", snapshots, PERIODS);
    if (!expected_valid) fail("expected_valid low after the first period");
    expect_equal("passes", passes_seen, 2 * PERIODS - 4);

    if (errors == 0) $display("PASS seq_tb");
    else $display("FAIL seq_tb: %0d errors", errors);
    $finish;
  end

endmodule
