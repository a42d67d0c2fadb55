// Chip input across period starts

module chip_in_periods_tb;

  localparam int BLOCK_CHIPS = 192;
  localparam int REPLAY_BEATS = 256;
  localparam int LAG = 10;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        configured = 1'b0;
  logic        enable = 1'b1;
  logic        cancel_enable = 1'b1;
  logic [39:0] s_chip_tdata = '0;
  logic [7:0]  s_chip_tuser = '0;
  logic        s_chip_tvalid = 1'b0;
  logic        s_chip_tready;
  logic [39:0] s_replay_tdata = '0;
  logic [7:0]  s_replay_tuser = '0;
  logic        s_replay_tlast = 1'b0;
  logic        s_replay_tvalid = 1'b0;
  logic        s_replay_tready;
  logic        buffer_busy = 1'b0;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [31:0] buffer0_data;
  logic [31:0] buffer1_data;
  logic        window_request;
  logic [7:0]  window_block;
  logic        window_allowed = 1'b0;
  logic        window_complete;
  logic        live_dropped;
  logic        expected_valid = 1'b0;
  logic [7:0]  expected_cancel_block = '0;
  logic        replay_release = 1'b0;
  logic        replay_ready;
  logic [7:0]  replay_block;
  logic        window_discarded;
  logic        window_malformed;

  wr_chip_in dut (.scan_en (1'b0), .*);

  always #5 clk = ~clk;

  logic [31:0] buffer0 [512];
  logic [31:0] buffer1 [512];
  logic [39:0] sent [REPLAY_BEATS];
  logic [1:0]  start_delay = '0;

  int cycle = 0;
  int errors = 0;
  int periods = 0;
  int discards = 0;
  int malformed = 0;
  int last_accept = -1;
  int ready_cycle = -1;
  int live_block = 20;
  int live_chip = 0;

  task automatic fail(input string message);
    if (errors < 12) begin
      $display("FAIL chip input periods: %s", message);
    end
    errors++;
  endtask

  // Record the chip buffers and counts
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (buffer_write) begin
      buffer0[buffer_address] <= buffer0_data;
      buffer1[buffer_address] <= buffer1_data;
    end
    if (window_discarded) begin
      discards <= discards + 1;
    end
    if (window_malformed) begin
      malformed <= malformed + 1;
    end
    if (s_replay_tvalid && s_replay_tready) begin
      last_accept <= cycle;
    end
    if (replay_ready && ready_cycle < 0) begin
      ready_cycle <= cycle;
    end
    if (!replay_ready) begin
      ready_cycle <= -1;
    end
  end

  // Stand in for the sequencer. It allows each requested window and moves
  // the expected index at S, two cycles after the window's last chip, which
  // is where the chip input also forgets its taken window.
  always @(posedge clk) begin
    if (window_complete) begin
      window_allowed <= 1'b0;
    end else if (window_request) begin
      window_allowed <= 1'b1;
    end
    start_delay <= {start_delay[0], window_complete};
    if (start_delay[0]) begin
      expected_valid        <= 1'b1;
      expected_cancel_block <= 8'((int'(window_block) + 200 - LAG) % 200);
      periods               <= periods + 1;
    end
  end

  // Send live chips until a window completes, then wait for S
  task automatic next_period;
    int periods_before;
    periods_before = periods;
    while (periods == periods_before) begin
      @(negedge clk);
      s_chip_tvalid = 1'b1;
      s_chip_tuser  = 8'(live_block);
      s_chip_tdata  = {$urandom, $urandom};
      while (!s_chip_tready) begin
        @(negedge clk);
      end
      @(posedge clk);
      #1;
      s_chip_tvalid = 1'b0;
      live_chip++;
      if (live_chip == BLOCK_CHIPS) begin
        live_chip = 0;
        live_block = (live_block + 1) % 200;
      end
    end
    @(negedge clk);
  endtask

  // Send beats first to last of a replayed window of block index
  task automatic send_replay(input int index, input int first, input int last);
    for (int n = first; n <= last; n++) begin
      @(negedge clk);
      if (n == 0) begin
        for (int k = 0; k < REPLAY_BEATS; k++) begin
          sent[k] = {$urandom, $urandom};
        end
      end
      s_replay_tvalid = 1'b1;
      s_replay_tuser  = 8'(index);
      s_replay_tdata  = sent[n];
      s_replay_tlast  = (n == REPLAY_BEATS - 1);
      while (!s_replay_tready) begin
        @(negedge clk);
      end
      @(posedge clk);
      #1;
      s_replay_tvalid = 1'b0;
      s_replay_tlast  = 1'b0;
    end
  endtask

  task automatic release_area;
    @(negedge clk);
    replay_release = 1'b1;
    @(negedge clk);
    replay_release = 1'b0;
  endtask

  // Send a window that must be taken, ready at L + 3
  task automatic expect_taken(input int index, input string what);
    int discards_before;
    discards_before = discards;
    send_replay(index, 0, REPLAY_BEATS - 1);
    repeat (8) @(negedge clk);
    check_taken(index, what, discards_before);
  endtask

  // Check the area of a window that must be taken, then free it
  task automatic check_taken(input int index, input string what, input int discards_before);
    int errors_before;
    errors_before = errors;
    if (discards != discards_before) begin
      fail($sformatf("%s: window %0d discarded, expected it taken", what, index));
    end else if (ready_cycle < 0) begin
      fail($sformatf("%s: window %0d never made the area ready", what, index));
    end else if (ready_cycle != last_accept + 3) begin
      fail($sformatf("%s: window %0d ready at L + %0d, expected L + 3", what, index,
                     ready_cycle - last_accept));
    end else if (replay_block != 8'(index)) begin
      fail($sformatf("%s: replay block %0d, expected %0d", what, replay_block, index));
    end else begin
      for (int n = 0; n < REPLAY_BEATS; n++) begin
        if ({buffer1[256 + n][19:0], buffer0[256 + n][19:0]} !== sent[n]) begin
          fail($sformatf("%s: window %0d point %0d differs", what, index, n));
          break;
        end
      end
    end
    release_area();
    if (errors == errors_before) begin
      $display("PASS chip input periods: %s, window %0d taken", what, index);
    end
  endtask

  // Send a window that must be discarded and counted once
  task automatic expect_discarded(input int index, input string what);
    int discards_before;
    int errors_before;
    discards_before = discards;
    errors_before = errors;
    send_replay(index, 0, REPLAY_BEATS - 1);
    repeat (8) @(negedge clk);
    if (discards != discards_before + 1) begin
      fail($sformatf("%s: window %0d counted %0d discards, expected 1", what, index,
                     discards - discards_before));
    end
    if (replay_ready) begin
      fail($sformatf("%s: window %0d made the area ready", what, index));
    end
    if (errors == errors_before) begin
      $display("PASS chip input periods: %s, window %0d discarded", what, index);
    end
  endtask

  initial begin
    int expected;
    int discards_before;

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (6) @(negedge clk);
    configured = 1'b1;

    // Frame the live stream and start a period
    next_period();
    next_period();
    expected = int'(expected_cancel_block);
    $display("chip input periods: period %0d expects block %0d", periods, expected);

    // Take a window in its own period
    expect_taken(expected, "own period");
    expect_discarded(expected, "second in the period");

    // Complete a window after the next period has started
    next_period();
    expected = int'(expected_cancel_block);
    $display("chip input periods: period %0d expects block %0d", periods, expected);
    discards_before = discards;
    send_replay(expected, 0, 199);
    next_period();
    $display("chip input periods: period %0d expects block %0d, window %0d still open", periods,
             expected_cancel_block, expected);
    send_replay(expected, 200, REPLAY_BEATS - 1);
    repeat (8) @(negedge clk);
    check_taken(expected, "completed in the next period", discards_before);

    // Take the next index in the same period, since no live chip moves
    expected = int'(expected_cancel_block);
    expect_taken(expected, "after a window of the last period");
    expect_discarded(expected, "second after a window of the last period");

    // Take the window of the period after
    next_period();
    expected = int'(expected_cancel_block);
    $display("chip input periods: period %0d expects block %0d", periods, expected);
    expect_taken(expected, "next period");

    if (malformed != 0) begin
      fail($sformatf("%0d malformed pulses, expected none", malformed));
    end
    $display("DONE chip input periods errors %0d", errors);
    $finish;
  end

  // Give up on a hang
  initial begin
    repeat (100000) @(posedge clk);
    $display("FAIL chip input periods: timed out");
    $display("DONE chip input periods errors %0d", errors + 1);
    $finish;
  end

endmodule
