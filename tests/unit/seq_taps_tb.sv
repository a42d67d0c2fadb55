// Tap sets sent again and late, at the sequencer and tap input

module seq_taps_tb;

  localparam int TAP_READ = 128;
  localparam int SETS_MAX = 32;
  localparam int JOBS_MAX = 64;
  localparam int NEVER = 1000000;
  localparam int NONE = -NEVER;

  // anchors of a tap set's offer
  localparam int AT_START = 0;
  localparam int AT_REQUEST = 1;
  localparam int AT_PERIOD = 2;

  // limits checked
  localparam int CHIP_WAIT_LIMIT = 130;
  localparam int FIRST_CHIP_WAIT_LIMIT = 660;
  localparam int SET_WAIT_LIMIT = 8;
  localparam int READ_WAIT_LIMIT = 132;

`include "seq_harness.svh"

  // configuration always valid, never updated
  initial config_valid = 1'b1;

  // live chip taken
  logic chip_ready = 1'b0;

  // tap stream
  logic [31:0] s_tap_tdata = '0;
  logic [5:0] s_tap_tuser = '0;
  logic s_tap_tlast = 1'b0;
  logic s_tap_tvalid = 1'b0;
  logic s_tap_tready;
  logic tap_write;
  logic [8:0] tap_address;
  logic [31:0] tap_data;

  wr_tap_in u_tap_in (
    .clk, .reset_n, .clock_enable (1'b1), .scan_en (1'b0), .configured,
    .s_tap_tdata, .s_tap_tuser, .s_tap_tlast, .s_tap_tvalid, .s_tap_tready,
    .tap_write, .tap_address, .tap_data,
    .live_slot, .next_live_slot, .live_slot_known, .place_busy,
    .place_valid, .place_slot, .place_noise, .tap_error
  );

  int errors = 0;
  int case_errors = 0;
  string case_name = "";
  int cases_failed = 0;

  task automatic fail(input string text);
    errors++;
    case_errors++;
    $display("FAIL %s cycle %0d: %s", case_name, cycle, text);
  endtask

  task automatic expect_equal(input string name, input int actual, input int expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", name, actual, expected));
    else $display("  ok %s = %0d", name, actual);
  endtask

  task automatic expect_at_most(input string name, input int actual, input int limit);
    if (actual > limit) fail($sformatf("%s is %0d, at most %0d allowed", name, actual, limit));
    else $display("  ok %s = %0d (at most %0d)", name, actual, limit);
  endtask

  // case plan
  bit case_active = 1'b0;
  int t0 = 0;
  int first_block = 0;
  int last_block = 0;
  int replay_delay = 300;
  int symbols_delay = 400;
  int symbols_missing = -1;
  bit revision_b = 1'b0;

  int set_count = 0;
  int set_slot [SETS_MAX];
  bit set_cancelled [SETS_MAX];
  int set_length [SETS_MAX];
  int set_noise [SETS_MAX];
  int set_anchor [SETS_MAX];
  int set_block [SETS_MAX];
  int set_delta [SETS_MAX];
  int set_last_delta [SETS_MAX];
  int set_offer [SETS_MAX];
  int set_first [SETS_MAX];
  int set_last [SETS_MAX];

  // results per frame block
  int request_cycle [200];
  int accept_cycle [200];
  int period_start [200];
  int first_noise [200];
  int cancel_start [200];
  int cancel_noise [200];
  int first_sent [200];
  int cancel_sent [200];

  // tap jobs in the order the engine takes them
  int job_count = 0;
  int job_cycle [JOBS_MAX];
  bit job_cancelled [JOBS_MAX];
  int job_place [JOBS_MAX];
  int job_slot [JOBS_MAX];
  int job_noise [JOBS_MAX];
  int job_period [JOBS_MAX];

  function automatic int frame_block(input int block);
    return (block % 200 + 200) % 200;
  endfunction

  // Chip 31 of block first + k ends window first + k - 1 at the chip rate
  function automatic int request_plan(input int window);
    int k;
    k = window + 1 - first_block;
    return t0 + (k * 192 + 31) * PERIOD_CYCLES / 192;
  endfunction

  function automatic int anchor_cycle(input int anchor, input int block);
    case (anchor)
      AT_REQUEST: return request_plan(block);
      AT_PERIOD:  return period_start[frame_block(block)];
      default:    return t0;
    endcase
  endfunction

  task automatic add_set(input int slot, input bit cancelled, input int noise_value, input int anchor,
                         input int block, input int delta, input int last_delta = NONE, input int length = 129);
    set_slot[set_count] = slot;
    set_cancelled[set_count] = cancelled;
    set_noise[set_count] = noise_value;
    set_anchor[set_count] = anchor;
    set_block[set_count] = block;
    set_delta[set_count] = delta;
    set_last_delta[set_count] = last_delta;
    set_length[set_count] = length;
    set_offer[set_count] = -1;
    set_first[set_count] = -1;
    set_last[set_count] = -1;
    set_count++;
  endtask

  // live stand-in: a beat at every block boundary and the window's last chip,
  // whose tready is registered from window_allowed as in the chip input
  int next_window = 0;
  assign window_complete = window_request && chip_ready;

  always @(posedge clk) begin
    live_beat <= 1'b0;
    chip_ready <= window_request && window_allowed && !window_complete;
    if (case_active) begin
      if (cycle == t0 - 500) begin
        live_beat <= 1'b1;
        live_beat_block <= 8'(frame_block(first_block - 1));
      end
      for (int k = 0; k <= last_block - first_block; k++) begin
        if (cycle == t0 + k * PERIOD_CYCLES) begin
          live_beat <= 1'b1;
          live_beat_block <= 8'(frame_block(first_block + k));
        end
      end
      if (window_complete) begin
        window_request <= 1'b0;
        accept_cycle[frame_block(next_window)] = cycle;
        period_start[frame_block(next_window)] = cycle + 2;
        $display("cycle %0d: window %0d taken, %0d cycles after its last chip was offered", cycle,
                 frame_block(next_window), cycle - request_cycle[frame_block(next_window)]);
        next_window++;
      end else if (!window_request && next_window < last_block && cycle + 1 >= request_plan(next_window)) begin
        window_request <= 1'b1;
        window_block <= 8'(frame_block(next_window));
        request_cycle[frame_block(next_window)] = cycle + 1;
      end
    end
  end

  // tap stream: sets in order, beats back to back, the last beat held to its
  // cycle where the plan gives one
  int tap_index = 0;
  int tap_beat = 0;

  function automatic bit beat_due(input int index, input int beat);
    int base;
    base = anchor_cycle(set_anchor[index], set_block[index]);
    if (base < 0 || cycle + 1 < base + set_delta[index]) return 1'b0;
    if (beat == set_length[index] - 1 && set_last_delta[index] != NONE && cycle + 1 < base + set_last_delta[index]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic present_beat(input int index, input int beat);
    s_tap_tvalid <= 1'b1;
    s_tap_tuser <= {set_cancelled[index], 5'(set_slot[index])};
    s_tap_tlast <= beat == set_length[index] - 1;
    s_tap_tdata <= (beat == set_length[index] - 1) ? 32'(set_noise[index]) : {16'(index), 16'(beat)};
    if (beat == 0) set_offer[index] = cycle + 1;
  endtask

  always @(posedge clk) begin
    if (!case_active) begin
      s_tap_tvalid <= 1'b0;
    end else if (tap_index < set_count) begin
      if (s_tap_tvalid && s_tap_tready) begin
        if (tap_beat == 0) set_first[tap_index] = cycle;
        if (tap_beat == set_length[tap_index] - 1) begin
          set_last[tap_index] = cycle;
          $display("cycle %0d: %s set %0d of slot %0d in, first beat offered at %0d and taken at %0d", cycle,
                   set_cancelled[tap_index] ? "cancelled" : "live", tap_index, set_slot[tap_index],
                   set_offer[tap_index], set_first[tap_index]);
          tap_index++;
          tap_beat = 0;
          s_tap_tvalid <= 1'b0;
          if (tap_index < set_count && beat_due(tap_index, 0)) present_beat(tap_index, 0);
        end else begin
          tap_beat++;
          if (beat_due(tap_index, tap_beat)) present_beat(tap_index, tap_beat);
          else s_tap_tvalid <= 1'b0;
        end
      end else if (!s_tap_tvalid && beat_due(tap_index, tap_beat)) begin
        present_beat(tap_index, tap_beat);
      end
    end
  end

  // replayed window and soft symbols of the expected block, at fixed delays after S
  always @(posedge clk) begin
    if (case_active && next_window > first_block) begin
      int s;
      s = period_start[frame_block(next_window - 1)];
      if (cycle == s + replay_delay - 1) begin
        replay_ready <= 1'b1;
        replay_block <= expected_cancel_block;
      end
      if (cycle == s + symbols_delay - 1 && frame_block(next_window - 1) != symbols_missing) begin
        symbols_ready <= 1'b1;
        symbols_block <= expected_cancel_block;
      end
    end
    if (replay_release || !case_active) replay_ready <= 1'b0;
    if (store_release || !case_active) symbols_ready <= 1'b0;
  end

  // Engine stand-in: job lengths, a tap job reads its place for 128 cycles
  // from its accept, a cancellation pass is held after its replay pair until
  // the regenerated chips are ready and is abandoned on job_abort
  int remaining = 0;
  int running_kind = 0;
  int running_block = 0;
  int job_accept_cycle = 0;
  int regenerated_from = -1;
  logic held;
  assign held        = running_kind == 1 && remaining != 0 && cycle >= job_accept_cycle + PAIR_LENGTH
                       && regenerated_from < 0 && !regenerated_ready;
  assign job_accept  = job_request && remaining == 0;
  assign engine_busy = remaining != 0 || job_accept;
  assign job_done    = remaining == 1 && !held && !job_abort;
  assign replay_consumed  = running_kind == 1 && remaining != 0 && cycle == job_accept_cycle + 128;
  assign symbols_consumed = running_kind == 1 && remaining != 0 && regenerated_from >= 0
                            && cycle == regenerated_from + 128;
  assign tap_place_busy   = (job_accept && job_kind == 2'd2) ? 4'(1 << tap_place)
                          : (running_kind == 2 && remaining != 0 && cycle < job_accept_cycle + TAP_READ)
                          ? 4'(1 << job_place[job_count - 1]) : 4'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      remaining <= 0;
      regenerated_from <= -1;
    end else if (job_abort && remaining != 0) begin
      remaining <= 0;
      regenerated_from <= -1;
    end else if (job_accept) begin
      running_kind <= int'(job_kind);
      running_block <= int'(job_block);
      job_accept_cycle <= cycle;
      regenerated_from <= -1;
      case (job_kind)
        2'd0: remaining <= FIRST_LENGTH - 1;
        2'd1: remaining <= CANCEL_LENGTH - 1;
        default: remaining <= TAP_LENGTH - 1;
      endcase
    end else if (remaining != 0 && !held) begin
      remaining <= remaining - 1;
      if (running_kind == 1 && cycle >= job_accept_cycle + PAIR_LENGTH && regenerated_from < 0) begin
        regenerated_from <= cycle;
      end
    end

    if (reset_n && job_accept) begin
      int period;
      period = next_window > first_block ? frame_block(next_window - 1) : -1;
      case (job_kind)
        2'd0: first_noise[int'(job_block)] = int'(noise);
        2'd1: begin
          cancel_start[period] = cycle - period_start[period];
          cancel_noise[period] = int'(noise);
          $display("cycle %0d: cancellation pass of block %0d starts, S + %0d", cycle, expected_cancel_block,
                   cancel_start[period]);
        end
        2'd2: begin
          if (job_count < JOBS_MAX) begin
            job_cycle[job_count] = cycle;
            job_cancelled[job_count] = job_cancelled_taps;
            job_place[job_count] = int'(tap_place);
            job_slot[job_count] = int'(u_sequencer.request_slot);
            job_noise[job_count] = int'(u_sequencer.request_tap_noise);
            job_period[job_count] = period;
            job_count++;
          end
          $display("cycle %0d: %s tap transforms of slot %0d from place %0d, noise %h, %s", cycle,
                   job_cancelled_taps ? "cancelled" : "live", u_sequencer.request_slot, tap_place,
                   u_sequencer.request_tap_noise,
                   period >= 0 ? $sformatf("S + %0d", cycle - period_start[period]) : "before the first period");
        end
        default: ;
      endcase
    end
  end

  // regenerator stand-in
  int regenerator_started = -1;
  always @(posedge clk) begin
    if (regenerator_start) regenerator_started <= cycle;
    if (regenerator_started >= 0 && cycle == regenerator_started + REGENERATOR_CYCLES) regenerator_done <= 1'b1;
    if (store_release || !reset_n) begin
      regenerator_done <= 1'b0;
      regenerator_started <= -1;
    end
  end

  // fill the reorder buffer when a pass's engine job ends
  always @(posedge clk) begin
    if (job_done && running_kind != 2) begin
      for (int i = 0; i < 192; i++) begin
        u_reorder_buffer.u_macro.mem[(running_kind == 1 ? 256 : 0) + i] =
          {8'hA5, 7'd0, running_kind == 1, 8'(running_block), 8'(i)};
      end
    end
  end

  // record the passes sent
  logic previous_valid = 1'b0;
  always @(posedge clk) begin
    previous_valid <= m_eq_tvalid && !(m_eq_tlast);
    if (m_eq_tvalid && !previous_valid) begin
      if (m_eq_tuser[8]) cancel_sent[int'(m_eq_tuser[7:0])] = cycle;
      else first_sent[int'(m_eq_tuser[7:0])] = cycle;
    end
  end

  // one case: reset, configure, run the plan to its end
  task automatic start_case(input string name, input int lag, input bit cancel_on, input int first,
                            input int last);
    case_name = name;
    case_errors = 0;
    case_active = 1'b0;
    reset_n <= 1'b0;
    window_request <= 1'b0;
    repeat (5) @(posedge clk);
    config_lag = 7'(lag);
    config_cancel_enable = cancel_on;
    first_block = first;
    last_block = last;
    replay_delay = 300;
    symbols_delay = 400;
    symbols_missing = -1;
    set_count = 0;
    tap_index = 0;
    tap_beat = 0;
    job_count = 0;
    next_window = first;
    for (int b = 0; b < 200; b++) begin
      request_cycle[b] = -1;
      accept_cycle[b] = -1;
      period_start[b] = -1;
      first_noise[b] = -1;
      cancel_start[b] = -1;
      cancel_noise[b] = -1;
      first_sent[b] = -1;
      cancel_sent[b] = -1;
    end
    t0 = cycle + 6000;
    $display("== case %s: LAG %0d, CONTROL %0d, live blocks %0d to %0d", name, lag, cancel_on ? 3 : 1,
             first, last);
  endtask

  task automatic run_case();
    reset_n <= 1'b1;
    @(posedge clk);
    case_active = 1'b1;
    wait (next_window == last_block);
    repeat (PERIOD_CYCLES + 1500) @(posedge clk);
    if (tap_index != set_count) fail($sformatf("tap set %0d never taken", tap_index));
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s: %0d errors", case_name, case_errors);
      cases_failed++;
    end
    case_active = 1'b0;
  endtask

  function automatic int tap_job_in(input int period, input bit cancelled, input int slot);
    for (int j = 0; j < job_count; j++) begin
      if (job_period[j] == period && job_cancelled[j] == cancelled && job_slot[j] == slot) return j;
    end
    return -1;
  endfunction

  task automatic check_first_passes(input int first, input int last, input int first_wait_limit);
    for (int w = first; w <= last; w++) begin
      if (first_sent[w] < 0) fail($sformatf("first pass of window %0d not sent", w));
      else if (first_sent[w] - accept_cycle[w] != 1100) fail($sformatf("first pass of window %0d sent %0d cycles after its last chip", w, first_sent[w] - accept_cycle[w]));
      if (accept_cycle[w] >= 0) begin
        if (accept_cycle[w] - request_cycle[w] > ((w == first) ? first_wait_limit : CHIP_WAIT_LIMIT)) begin
          fail($sformatf("last chip of window %0d waited %0d cycles", w, accept_cycle[w] - request_cycle[w]));
        end
      end
    end
  endtask

  task automatic check_cancel_passes(input int first, input int last);
    for (int w = first; w <= last; w++) begin
      int block;
      block = frame_block(w - int'(config_lag));
      if (cancel_sent[block] < 0) fail($sformatf("cancellation pass of block %0d not sent", block));
    end
  endtask

  task automatic check_set_wait(input int index, input int limit);
    if (set_first[index] < 0) fail($sformatf("set %0d never taken", index));
    else expect_at_most($sformatf("wait of set %0d", index), set_first[index] - set_offer[index], limit);
  endtask

  // The last chip is taken three cycles after it is offered when nothing holds it
  localparam int CHIP_TAKEN = 3;

  initial begin
    revision_b = $test$plusargs("revision_b");
    repeat (5) @(posedge clk);

    // Fault cases of the live set held in HL. Each period from block 15 on
    // gets a new set of slot 1, whose last beat moves about 24 cycles after
    // the next window's last chip.
    start_case("live_set_each_period", 40, 1'b0, 14, 26);
    add_set(1, 1'b0, 'h0101, AT_START, 0, -3000);
    for (int w = 16; w <= 25; w++) add_set(1, 1'b0, 'h0100 + w, AT_REQUEST, w, -108);
    run_case();
    check_first_passes(14, 25, FIRST_CHIP_WAIT_LIMIT);
    expect_equal("LIVE_DROPPED", int'(live_dropped_count), 0);
    expect_equal("BLOCKS_DONE", int'(blocks_done), 12);
    for (int k = 1; k < set_count; k++) begin
      int after;
      after = set_last[k] - request_cycle[k + 15];
      check_set_wait(k, SET_WAIT_LIMIT);
      if (after < 20 || after > 28) fail($sformatf("set %0d ends %0d cycles after the chip is offered", k, after));
    end
    end_case();

    // A new set of slot 1 ends 1, 2, 3 and 300 cycles before a window's last
    // chip is taken, and HL holds slot 1 throughout
    start_case("live_set_at_the_chip", 40, 1'b0, 14, 20);
    add_set(1, 1'b0, 'h0101, AT_START, 0, -3000);
    add_set(1, 1'b0, 'h0116, AT_REQUEST, 16, -300, CHIP_TAKEN - 1);
    add_set(1, 1'b0, 'h0117, AT_REQUEST, 17, -300, CHIP_TAKEN - 2);
    add_set(1, 1'b0, 'h0118, AT_REQUEST, 18, -300, CHIP_TAKEN - 3);
    add_set(1, 1'b0, 'h0119, AT_REQUEST, 19, -600, CHIP_TAKEN - 300);
    run_case();
    check_first_passes(14, 19, FIRST_CHIP_WAIT_LIMIT);
    expect_equal("LIVE_DROPPED", int'(live_dropped_count), 0);
    expect_equal("BLOCKS_DONE", int'(blocks_done), 6);
    expect_equal("set 1 last beat before the chip", accept_cycle[16] - set_last[1], 1);
    expect_equal("set 2 last beat before the chip", accept_cycle[17] - set_last[2], 2);
    expect_equal("set 3 last beat before the chip", accept_cycle[18] - set_last[3], 3);
    expect_equal("set 4 last beat before the chip", accept_cycle[19] - set_last[4], 300);
    expect_equal("noise of the first pass of window 19", first_noise[19], 'h0101);
    end_case();

    // Block 26 ends slot 1. A new set of slot 1 ends about 400 cycles before
    // window 26's last chip, and a set of slot 3 then takes slot 1's place.
    start_case("live_place_taken", 40, 1'b0, 22, 28);
    add_set(1, 1'b0, 'h0111, AT_START, 0, -3000);
    add_set(2, 1'b0, 'h0122, AT_START, 0, -2500);
    add_set(1, 1'b0, 'h01a1, AT_REQUEST, 26, -600, CHIP_TAKEN - 400);
    add_set(3, 1'b0, 'h0133, AT_REQUEST, 26, -20);
    run_case();
    check_first_passes(22, 27, FIRST_CHIP_WAIT_LIMIT);
    expect_equal("LIVE_DROPPED", int'(live_dropped_count), 0);
    expect_equal("noise of the first pass of window 26", first_noise[26], 'h0111);
    expect_equal("noise of the first pass of window 27", first_noise[27], 'h0122);
    end_case();

    // HC holds slot 0. A new cancelled set of slot 0 is followed by a
    // malformed one, which leaves the store without a set of slot 0.
    start_case("cancelled_set_then_malformed", 2, 1'b1, 4, 10);
    add_set(0, 1'b0, 'h0200, AT_START, 0, -3000);
    add_set(0, 1'b1, 'h0300, AT_START, 0, -2500);
    add_set(0, 1'b1, 'h0301, AT_PERIOD, 5, 200);
    add_set(0, 1'b1, 'h0302, AT_PERIOD, 5, 600, NONE, 64);
    run_case();
    check_first_passes(4, 9, FIRST_CHIP_WAIT_LIMIT);
    check_cancel_passes(4, 9);
    expect_equal("CANCEL_DROPPED", int'(cancel_dropped), 0);
    expect_equal("TAP_ERRORS", int'(tap_errors), 1);
    expect_equal("noise of the cancellation pass of period 9", cancel_noise[9], 'h0300);
    end_case();

    // Fault cases of the tap jobs. Block 14 starts slot 1, so the period of
    // block 13 ends with the live transforms of slot 1, whose set ends at
    // S + 1632, during the cancellation pass.
    start_case("live_set_during_the_pass", 41, 1'b1, 10, 15);
    add_set(0, 1'b0, 'h0400, AT_START, 0, -3000);
    add_set(12, 1'b1, 'h0412, AT_START, 0, -2700);
    add_set(13, 1'b1, 'h0413, AT_START, 0, -2400);
    add_set(1, 1'b0, 'h0401, AT_PERIOD, 13, 1300, 1632);
    run_case();
    expect_equal("last beat of slot 1's set", set_last[3] - period_start[13], 1632);
    begin
      int j;
      j = tap_job_in(13, 1'b0, 1);
      if (j < 0) fail("period 13 runs no live tap transforms of slot 1");
      else expect_equal("start of the live tap transforms in period 13", job_cycle[j] - period_start[13],
                        FIRST_LENGTH + CANCEL_LENGTH);
      j = tap_job_in(14, 1'b1, 13);
      if (j < 0) fail("period 14 runs no cancelled tap transforms of slot 13");
      else expect_equal("start of the cancelled tap transforms in period 14", job_cycle[j] - period_start[14],
                        FIRST_LENGTH + CANCEL_LENGTH);
    end
    check_first_passes(10, 14, FIRST_CHIP_WAIT_LIMIT);
    check_cancel_passes(10, 14);
    expect_equal("LIVE_DROPPED", int'(live_dropped_count), 0);
    expect_equal("CANCEL_DROPPED", int'(cancel_dropped), 0);
    end_case();

    // The same with first passes only and the set ending at S + 332
    start_case("live_set_during_the_first_pass", 41, 1'b0, 10, 15);
    add_set(0, 1'b0, 'h0500, AT_START, 0, -3000);
    add_set(1, 1'b0, 'h0501, AT_PERIOD, 13, 100, 332);
    run_case();
    expect_equal("last beat of slot 1's set", set_last[1] - period_start[13], 332);
    begin
      int j;
      j = tap_job_in(13, 1'b0, 1);
      if (j < 0) fail("period 13 runs no live tap transforms of slot 1");
      else expect_equal("start of the live tap transforms in period 13", job_cycle[j] - period_start[13],
                        FIRST_LENGTH);
    end
    check_first_passes(10, 14, FIRST_CHIP_WAIT_LIMIT);
    expect_equal("LIVE_DROPPED", int'(live_dropped_count), 0);
    end_case();

    // Slot 12's cancelled set is never sent. Block 174 starts slot 13, whose
    // set arrives at S + 200 of the period of block 19.
    start_case("cancelled_set_after_the_start", 46, 1'b1, 16, 24);
    add_set(1, 1'b0, 'h0601, AT_START, 0, -3000);
    add_set(13, 1'b1, 'h0613, AT_PERIOD, 19, 200);
    run_case();
    begin
      int j;
      j = tap_job_in(19, 1'b1, 13);
      if (j < 0) fail("period 19 runs no cancelled tap transforms of slot 13");
      // the drop on the idle engine, one step without a job, then the request
      else expect_equal("start of the cancelled tap transforms in period 19", job_cycle[j] - period_start[19],
                        FIRST_LENGTH + 3);
    end
    for (int w = 20; w <= 23; w++) begin
      expect_equal($sformatf("start of the cancellation pass in period %0d", w), cancel_start[w], FIRST_LENGTH);
    end
    check_first_passes(16, 23, FIRST_CHIP_WAIT_LIMIT);
    check_cancel_passes(20, 23);
    expect_equal("CANCEL_DROPPED", int'(cancel_dropped), 4);
    end_case();

    // The same with slot 12's set at S + 400, and slot 14's set sent as the
    // passes of slot 13 begin, which takes the older place, that of slot 13
    start_case("cancelled_place_taken", 46, 1'b1, 16, 24);
    add_set(1, 1'b0, 'h0701, AT_START, 0, -3000);
    add_set(13, 1'b1, 'h0713, AT_PERIOD, 19, 200);
    add_set(12, 1'b1, 'h0712, AT_PERIOD, 19, 400);
    add_set(14, 1'b1, 'h0714, AT_REQUEST, 20, 0);
    run_case();
    begin
      int j;
      j = tap_job_in(19, 1'b1, 13);
      if (j < 0) fail("period 19 runs no cancelled tap transforms of slot 13");
    end
    for (int w = 20; w <= 23; w++) begin
      expect_equal($sformatf("start of the cancellation pass in period %0d", w), cancel_start[w], FIRST_LENGTH);
    end
    check_first_passes(16, 23, FIRST_CHIP_WAIT_LIMIT);
    check_cancel_passes(19, 23);
    expect_equal("CANCEL_DROPPED", int'(cancel_dropped), 3);
    end_case();

    // Right after a reset the first period's pass needs the cancelled
    // transforms of slot 3, and a new set of slot 3 comes at S + 200
    start_case("cancelled_set_before_its_transforms", 6, 1'b1, 58, 61);
    add_set(4, 1'b0, 'h0804, AT_START, 0, -3000);
    add_set(3, 1'b1, 'h0803, AT_START, 0, -2700);
    add_set(4, 1'b1, 'h0814, AT_START, 0, -2400);
    add_set(3, 1'b1, 'h0823, AT_PERIOD, 58, 200);
    run_case();
    check_set_wait(3, SET_WAIT_LIMIT);
    expect_equal("noise of the cancellation pass of period 58", cancel_noise[58], 'h0823);
    check_first_passes(58, 60, FIRST_CHIP_WAIT_LIMIT);
    check_cancel_passes(58, 60);
    expect_equal("CANCEL_DROPPED", int'(cancel_dropped), 0);
    end_case();

    // A new live set of slot 1 comes during the cancellation pass of the
    // period that ends with slot 1's live transforms, and another one in the
    // cycle those transforms start, which waits while they read its place
    start_case("live_set_before_its_transforms", 10, 1'b1, 11, 15);
    add_set(0, 1'b0, 'h0900, AT_START, 0, -3000);
    add_set(1, 1'b0, 'h0901, AT_START, 0, -2700);
    add_set(0, 1'b1, 'h0910, AT_START, 0, -2400);
    add_set(1, 1'b0, 'h0911, AT_PERIOD, 13, FIRST_LENGTH + 38);
    add_set(1, 1'b0, 'h0912, AT_PERIOD, 13, FIRST_LENGTH + CANCEL_LENGTH);
    run_case();
    check_set_wait(3, SET_WAIT_LIMIT);
    check_set_wait(4, READ_WAIT_LIMIT);
    if (set_first[4] - set_offer[4] < TAP_READ) fail("the set in the transforms' first cycle did not wait for their reads");
    expect_equal("noise of the first pass of window 14", first_noise[14], 'h0911);
    check_first_passes(11, 14, FIRST_CHIP_WAIT_LIMIT);
    check_cancel_passes(11, 14);
    expect_equal("LIVE_DROPPED", int'(live_dropped_count), 0);
    end_case();

    // Slot 0's live set never comes, so windows 12 and 13 are dropped. Their
    // periods still run, and block 13's ends with slot 1's live transforms on
    // an idle engine.
    start_case("live_transforms_after_a_drop", 40, 1'b0, 12, 16);
    add_set(1, 1'b0, 'h0a01, AT_START, 0, -3000);
    run_case();
    begin
      int j;
      j = tap_job_in(13, 1'b0, 1);
      if (j < 0) fail("period 13 runs no live tap transforms of slot 1");
      else expect_equal("start of the live tap transforms in period 13", job_cycle[j] - period_start[13], 4);
    end
    expect_equal("LIVE_DROPPED", int'(live_dropped_count), 2);
    check_first_passes(14, 15, CHIP_WAIT_LIMIT);
    end_case();

    // The symbols of block 173 never come, and the period of block 19 needs
    // only the cancelled transforms of slot 13 after it. Revision A drops the
    // pass unstarted at its latest cycle, S + 2195; revision B abandons it
    // there and starts the transforms in the next cycle.
    start_case("cancelled_transforms_after_a_drop", 46, 1'b1, 16, 21);
    add_set(1, 1'b0, 'h0b01, AT_START, 0, -3000);
    add_set(12, 1'b1, 'h0b12, AT_START, 0, -2700);
    add_set(13, 1'b1, 'h0b13, AT_START, 0, -2400);
    symbols_missing = 19;
    run_case();
    begin
      int j;
      j = tap_job_in(19, 1'b1, 13);
      if (j < 0) fail("period 19 runs no cancelled tap transforms of slot 13");
      else expect_equal("start of the cancelled tap transforms in period 19", job_cycle[j] - period_start[19],
                        revision_b ? 2196 : 2199);
    end
    expect_equal("CANCEL_DROPPED", int'(cancel_dropped), 1);
    check_cancel_passes(20, 20);
    end_case();

    if (cases_failed == 0) $display("PASS seq_taps_tb");
    else $display("FAIL seq_taps_tb: %0d cases failed, %0d errors", cases_failed, errors);
    $finish;
  end

  // give up on a hang
  initial begin
    repeat (2000000) @(posedge clk);
    $display("FAIL seq_taps_tb: timed out in case %s", case_name);
    $finish;
  end

endmodule
