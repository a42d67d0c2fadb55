// Sequencer testbench for a window that completes before the first-pass timer

module seq_early_tb;

  localparam int LATENCY = 1100;
  localparam int WINDOWS = 3;

`include "seq_harness.svh"

  // cancellation off, replayed windows and soft symbols never offered
  initial config_cancel_enable = 1'b0;

  // live places hold slots 0 and 1
  assign place_valid = 4'b0011;
  assign tap_error = 1'b0;

  // nothing consumed, no place read
  assign replay_consumed = 1'b0;
  assign symbols_consumed = 1'b0;
  assign tap_place_busy = 4'b0;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  initial begin
    place_slot[0] = 5'd0;
    place_slot[1] = 5'd1;
    place_slot[2] = 5'd5;
    place_slot[3] = 5'd6;
    for (int q = 0; q < 4; q++) place_noise[q] = 16'(100 + q);
  end

  // engine stand-in with the job lengths
  int remaining = 0;
  int running_kind = 0;
  int running_block = 0;
  assign job_accept  = job_request && remaining == 0;
  assign engine_busy = remaining != 0 || job_accept;
  assign job_done    = remaining == 1;

  always @(posedge clk) begin
    if (job_accept) begin
      running_kind <= int'(job_kind);
      running_block <= int'(job_block);
      remaining <= (job_kind == 2'd0) ? FIRST_LENGTH - 1 : TAP_LENGTH - 1;
      $display("cycle %0d: %s job accepted", cycle, job_kind == 2'd0 ? "first pass" : "tap");
    end else if (remaining != 0) begin
      remaining <= remaining - 1;
    end
  end

  // Fill the first-pass half with the block index when the job ends
  always @(posedge clk) begin
    if (job_done && running_kind == 0) begin
      for (int i = 0; i < 192; i++) begin
        u_reorder_buffer.u_macro.mem[i] = {8'hA5, 8'(running_block), 8'd0, 8'(i)};
      end
    end
  end

  // Window 1 comes right behind window 0, as a live source faster than the
  // chip rate would send it. Its last chip is offered while the engine still
  // runs window 0's first pass, so it is taken as soon as the engine is free.
  int request_at [WINDOWS];
  int window_a [WINDOWS];
  int windows_taken = 0;
  initial begin
    request_at[0] = 100;
    request_at[1] = -1;
    request_at[2] = -1;
    for (int k = 0; k < WINDOWS; k++) window_a[k] = -1;
  end

  assign window_complete = window_request && window_allowed;

  always @(posedge clk) begin
    live_beat <= 1'b0;
    for (int k = 0; k < WINDOWS; k++) begin
      if (cycle == request_at[k]) begin
        window_request <= 1'b1;
        window_block <= 8'(10 + k);
        live_beat <= 1'b1;
        live_beat_block <= 8'(11 + k);
      end
    end
    if (window_complete) begin
      window_request <= 1'b0;
      window_a[windows_taken] <= cycle;
      windows_taken <= windows_taken + 1;
      if (windows_taken == 0) begin
        request_at[1] <= cycle + 900;
        request_at[2] <= cycle + 2 * 4125;
      end
      $display("cycle %0d: window %0d complete", cycle, window_block);
    end
  end

  // check every m_eq pass
  int beat = 0;
  logic previous_valid = 1'b0;
  int first_beat [WINDOWS];
  int passes_seen = 0;
  bit pass_bad = 1'b0;
  initial for (int k = 0; k < WINDOWS; k++) first_beat[k] = -1;

  always @(posedge clk) begin
    previous_valid <= m_eq_tvalid;
    if (m_eq_tvalid && !previous_valid && beat == 0) begin
      int k;
      k = int'(m_eq_tuser[7:0]) - 10;
      $display("cycle %0d: pass of block %0d offered", cycle, m_eq_tuser[7:0]);
      if (m_eq_tuser[8] || k < 0 || k >= WINDOWS) fail($sformatf("pass tagged %h", m_eq_tuser));
      else first_beat[k] = cycle;
    end
    if (m_eq_tvalid) begin
      if (!pass_bad && (m_eq_tdata[31:24] != 8'hA5 || m_eq_tdata[23:16] != m_eq_tuser[7:0]
                        || m_eq_tdata[7:0] != 8'(beat))) begin
        fail($sformatf("beat %0d of the pass tagged %0d holds %h", beat, m_eq_tuser[7:0], m_eq_tdata));
        pass_bad = 1'b1;
      end
      beat = (beat == 191) ? 0 : beat + 1;
      if (m_eq_tlast) begin
        passes_seen++;
        pass_bad = 1'b0;
      end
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
    config_valid <= 1'b1;
    config_update <= 1'b1;
    @(posedge clk);
    config_update <= 1'b0;

    wait (windows_taken == WINDOWS);
    repeat (LATENCY + 400) @(posedge clk);

    $display("checking the early window");
    expect_equal("window 1 taken after the first pass", window_a[1] - window_a[0] - 2, FIRST_LENGTH + 1);
    if (window_a[1] - window_a[0] >= LATENCY) fail("window 1 was not taken before pass 0 went out");
    expect_equal("first pass latency 0", first_beat[0] - window_a[0], LATENCY);
    expect_equal("pass of block 11 sent", first_beat[1], -1);
    expect_equal("first pass latency 2", first_beat[2] - window_a[2], LATENCY);
    expect_equal("passes", passes_seen, 2);
    expect_equal("BLOCKS_DONE", int'(blocks_done), 2);
    expect_equal("LIVE_DROPPED", int'(live_dropped_count), 1);

    if (errors == 0) $display("PASS seq_early_tb");
    else $display("FAIL seq_early_tb: %0d errors", errors);
    $finish;
  end

endmodule
