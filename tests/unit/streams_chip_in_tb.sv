// Chip input testbench

module streams_chip_in_tb;

  localparam int REPLAY_WINDOWS = 19;

  localparam int FILL              = 0;
  localparam int DISCARD_COUNTED   = 1;
  localparam int DISCARD_SILENT    = 2;
  localparam int WAIT_THEN_FILL    = 3;
  localparam int HELD_THEN_FILL    = 4;
  localparam int RELEASE_MID       = 5;
  localparam int AGAIN_NEXT_PERIOD = 6;
  localparam int SECOND_IN_PERIOD  = 7;
  localparam int ACROSS_PERIODS    = 8;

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
  logic        buffer_busy;
  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [31:0] buffer0_data;
  logic [31:0] buffer1_data;
  logic        window_request;
  logic [7:0]  window_block;
  logic        window_allowed = 1'b0;
  logic        window_complete;
  logic        live_dropped;
  logic        expected_valid = 1'b1;
  logic [7:0]  expected_cancel_block = '0;
  logic        replay_release = 1'b0;
  logic        replay_ready;
  logic [7:0]  replay_block;
  logic        window_discarded;
  logic        window_malformed;

  wr_chip_in dut (.scan_en (1'b0), .*);

  always #5 clk = ~clk;

  logic [48:0] live [8192];
  logic [31:0] live_windows [64];
  logic [39:0] live_points [64 * 256];
  logic [47:0] headers [REPLAY_WINDOWS];
  logic [48:0] replay_beats [8192];
  logic [39:0] replay_expected [8192];
  logic [31:0] buffer0 [512];
  logic [31:0] buffer1 [512];

  int  cycle = 0;
  int  errors = 0;
  int  live_index = 0;
  int  window_index = 0;
  int  drops = 0;
  int  discards = 0;
  int  malformed = 0;
  int  replay_accepted = 0;
  int  replay_last_accept = -1;
  int  replay_ready_cycle = -1;
  int  replay_beat_index = 0;
  int  replay_point_index = 0;
  bit  live_done = 1'b0;
  bit  live_hold = 1'b0;
  bit  live_still = 1'b0;
  int  previous_kind;
  bit  replay_done = 1'b0;
  bit  allowed_before = 1'b0;
  int  engine_busy_left = 0;
  int  other_busy_left = 0;
  int  engine_start_in = -1;

  task automatic fail(input string message);
    if (errors < 12) begin
      $display("FAIL chip input: %s", message);
    end
    errors++;
  endtask

  // chip buffers and protocol checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    allowed_before <= window_allowed;
    if (buffer_write) begin
      if (buffer_busy) begin
        fail($sformatf("write to %0d while buffer_busy in cycle %0d", buffer_address, cycle));
      end
      buffer0[buffer_address] <= buffer0_data;
      buffer1[buffer_address] <= buffer1_data;
    end
    if ((!configured || !reset_n) && (s_chip_tready || s_replay_tready)) begin
      fail("tready high without a configuration");
    end
    if (live_dropped) begin
      drops <= drops + 1;
    end
    if (window_discarded) begin
      discards <= discards + 1;
    end
    if (window_malformed) begin
      malformed <= malformed + 1;
    end
    if (s_replay_tvalid && s_replay_tready) begin
      replay_accepted <= replay_accepted + 1;
      replay_last_accept <= cycle;
    end
    if (replay_ready && replay_ready_cycle < 0) begin
      replay_ready_cycle <= cycle;
    end
    if (!replay_ready) begin
      replay_ready_cycle <= -1;
    end
  end

  // live window checks at the completing beat
  always @(posedge clk) begin
    if (window_complete) begin
      int expected_beat;
      int w;
      int errors_before;
      errors_before = errors;
      expected_beat = int'(live_windows[3 + window_index][31:8]);
      w = int'(live_windows[3 + window_index][7:0]);
      if (!(s_chip_tvalid && s_chip_tready)) begin
        fail("window_complete without an accepted beat");
      end
      if (!window_request || !allowed_before) begin
        fail("window accepted without request and allowance");
      end
      if (live_index != expected_beat || window_block != 8'(w)) begin
        fail($sformatf("window %0d completed at beat %0d, expected window %0d at beat %0d",
                       window_block, live_index, w, expected_beat));
      end
      for (int n = 0; n < 256; n++) begin
        logic [8:0]  address;
        logic [39:0] point;
        address = 9'((192 * w - 32 + n) & 255);
        point = {buffer1[address][19:0], buffer0[address][19:0]};
        if (point !== live_points[window_index * 256 + n]
            || buffer0[address][31:20] != 0 || buffer1[address][31:20] != 0) begin
          fail($sformatf("window %0d point %0d: %010h, expected %010h", w, n, point,
                         live_points[window_index * 256 + n]));
        end
      end
      if (errors == errors_before) begin
        $display("PASS chip input live window %0d complete at beat %0d", w, expected_beat);
      end
      window_index++;
    end
  end

  // engine: starts the live read between S and S + 3, and reads the replay area now and then
  int engine_windows = 0;

  always @(posedge clk) begin
    if (window_complete) begin
      engine_windows <= engine_windows + 1;
      if (engine_windows % 4 == 0) begin
        engine_busy_left <= 128;
      end else begin
        engine_start_in <= engine_windows % 4;
      end
    end else if (engine_start_in == 1) begin
      engine_busy_left <= 128;
    end else if (engine_busy_left > 0) begin
      engine_busy_left <= engine_busy_left - 1;
    end
    if (engine_start_in > 0) begin
      engine_start_in <= engine_start_in - 1;
    end
    if (cycle % 1500 == 700) begin
      other_busy_left <= 128;
    end else if (other_busy_left > 0) begin
      other_busy_left <= other_busy_left - 1;
    end
  end

  assign buffer_busy = engine_busy_left > 0 || other_busy_left > 0;

  // sequencer: allows a requested window after a few cycles
  always @(posedge clk) begin
    if (window_complete) begin
      window_allowed <= 1'b0;
    end else if (window_request && cycle % 7 == 0) begin
      window_allowed <= 1'b1;
    end
  end

  task automatic core_reset;
    live_still = 1'b1;
    wait (replay_done);
    live_still = 1'b0;
    @(negedge clk);
    reset_n = 1'b0;
    configured = 1'b0;
    s_chip_tvalid = 1'b0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    repeat (6) @(negedge clk);
    configured = 1'b1;
  endtask

  // live chips
  initial begin
    $readmemh("build/unit/streams/chip_in/live.hex", live);
    $readmemh("build/unit/streams/chip_in/live_windows.hex", live_windows);
    $readmemh("build/unit/streams/chip_in/live_points.hex", live_points);
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // nothing is taken before the configuration
    s_chip_tvalid = 1'b1;
    {s_chip_tuser, s_chip_tdata} = live[0][47:0];
    repeat (20) @(negedge clk);
    configured = 1'b1;

    for (live_index = 0; live_index < int'(live_windows[0]); live_index++) begin
      if (live[live_index][48]) begin
        core_reset();
      end
      if (live_hold) begin
        live_still = 1'b1;
        while (live_hold) @(negedge clk);
        live_still = 1'b0;
      end
      repeat (live_index % 5 == 0 ? 2 : 0) @(negedge clk);
      s_chip_tvalid = 1'b1;
      {s_chip_tuser, s_chip_tdata} = live[live_index][47:0];
      while (!s_chip_tready) begin
        @(negedge clk);
      end
      @(negedge clk);
      s_chip_tvalid = 1'b0;
    end
    repeat (20) @(negedge clk);
    if (window_index != int'(live_windows[1])) begin
      fail($sformatf("%0d live windows completed, expected %0d", window_index, live_windows[1]));
    end
    if (drops != int'(live_windows[2])) begin
      fail($sformatf("%0d framing restarts counted, expected %0d", drops, live_windows[2]));
    end else begin
      $display("PASS chip input live stream: %0d windows, %0d framing restarts", window_index, drops);
    end
    live_still = 1'b1;
    live_done = 1'b1;
  end

  // replayed windows
  task automatic send_replay_beat(input int gap);
    repeat (gap) @(negedge clk);
    s_replay_tvalid = 1'b1;
    {s_replay_tlast, s_replay_tuser, s_replay_tdata} = replay_beats[replay_beat_index];
    while (!s_replay_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_replay_tvalid = 1'b0;
    replay_beat_index++;
  endtask

  task automatic release_area;
    @(negedge clk);
    replay_release = 1'b1;
    @(negedge clk);
    replay_release = 1'b0;
  endtask

  // wait until a live window completes, which starts the next period
  task automatic wait_live_window;
    int windows_before;
    int waited;
    windows_before = window_index;
    waited = 0;
    while (window_index == windows_before && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (window_index == windows_before) begin
      fail("no live window completed before a window of the next period");
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic expect_replay_wait(input string reason);
    int accepted_before;
    accepted_before = replay_accepted;
    @(negedge clk);
    s_replay_tvalid = 1'b1;
    {s_replay_tlast, s_replay_tuser, s_replay_tdata} = replay_beats[replay_beat_index];
    repeat (40) @(negedge clk);
    if (replay_accepted != accepted_before) begin
      fail($sformatf("%s: replayed beat taken while it should wait", reason));
    end
  endtask

  initial begin
    $readmemh("build/unit/streams/chip_in/windows.hex", headers);
    $readmemh("build/unit/streams/chip_in/beats.hex", replay_beats);
    $readmemh("build/unit/streams/chip_in/expected.hex", replay_expected);
    @(posedge configured);
    repeat (30) @(negedge clk);
    previous_kind = FILL;

    for (int w = 0; w < REPLAY_WINDOWS; w++) begin
      int kind;
      int index;
      int count;
      int discards_before;
      int malformed_before;
      int errors_before;
      bit keep;
      kind  = int'(headers[w][3:0]);
      index = int'(headers[w][11:4]);
      count = int'(headers[w][36:28]);
      keep  = headers[w][46];
      discards_before = discards;
      malformed_before = malformed;
      errors_before = errors;
      @(negedge clk);
      expected_cancel_block = headers[w][19:12];
      cancel_enable = (kind != DISCARD_SILENT);

      if (kind == WAIT_THEN_FILL) begin
        expect_replay_wait("newer window");
        expected_cancel_block = headers[w][27:20];
      end
      if (kind == HELD_THEN_FILL) begin
        expect_replay_wait("area held");
        release_area();
      end
      if (kind == AGAIN_NEXT_PERIOD) begin
        wait_live_window();
      end

      // Keep the next window in this window's period
      if (w + 1 < REPLAY_WINDOWS && int'(headers[w + 1][3:0]) == SECOND_IN_PERIOD) begin
        live_hold = 1'b1;
        wait (live_still);
      end

      for (int n = 0; n < count; n++) begin
        send_replay_beat((n % 41 == 7) ? 2 : 0);
        if (kind == RELEASE_MID && n == 99) begin
          release_area();
        end
        if (kind == ACROSS_PERIODS && n == 99) begin
          wait_live_window();
          live_hold = 1'b1;
          wait (live_still);
          expected_cancel_block = headers[w][27:20];
        end
      end
      repeat (8) @(negedge clk);

      case (kind)
        FILL, WAIT_THEN_FILL, HELD_THEN_FILL, AGAIN_NEXT_PERIOD, ACROSS_PERIODS: begin
          if (replay_ready_cycle != replay_last_accept + 3) begin
            fail($sformatf("replayed window %0d ready at L + %0d, expected L + 3", index,
                           replay_ready_cycle - replay_last_accept));
          end
          if (replay_block != 8'(index)) begin
            fail($sformatf("replay block %0d, expected %0d", replay_block, index));
          end
          for (int n = 0; n < 256; n++) begin
            logic [39:0] point;
            point = {buffer1[256 + n][19:0], buffer0[256 + n][19:0]};
            if (point !== replay_expected[replay_point_index + n]) begin
              fail($sformatf("replayed window %0d point %0d: %010h, expected %010h", index, n,
                             point, replay_expected[replay_point_index + n]));
            end
          end
          replay_point_index += 256;
          if (!keep) begin
            release_area();
            @(negedge clk);
            if (replay_ready) begin
              fail("replay_ready held after release");
            end
          end
        end
        default: begin
          if (replay_ready) begin
            fail($sformatf("replayed window %0d made the area ready", index));
          end
        end
      endcase
      if (discards != discards_before + (kind == DISCARD_COUNTED || kind == SECOND_IN_PERIOD ? 1 : 0)) begin
        fail($sformatf("replayed window %0d (kind %0d) counted %0d discards", index, kind,
                       discards - discards_before));
      end
      if (malformed != malformed_before + int'(headers[w][47])) begin
        fail($sformatf("replayed window %0d gave %0d malformed pulses, expected %0d", index,
                       malformed - malformed_before, headers[w][47]));
      end
      if (kind == SECOND_IN_PERIOD || previous_kind == ACROSS_PERIODS) begin
        live_hold = 1'b0;
      end
      previous_kind = kind;
      if (errors == errors_before) begin
        $display("PASS chip input replayed window %0d, kind %0d", index, kind);
      end
    end
    replay_done = 1'b1;
  end

  initial begin
    wait (live_done && replay_done);
    $display("DONE chip input errors %0d", errors);
    $finish;
  end

  // give up on a hang
  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL chip input: timed out");
    $display("DONE chip input errors %0d", errors + 1);
    $finish;
  end

endmodule
