// Soft mapper testbench

module streams_soft_mapper_tb;

  localparam int WINDOWS = 19;
  localparam int BEATS = 240;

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
  logic        cancel_enable = 1'b1;
  logic        expected_valid = 1'b0;
  logic [7:0]  expected_cancel_block = '0;
  logic        live_window_complete = 1'b0;
  logic [47:0] s_llr_tdata = '0;
  logic [15:0] s_llr_tuser = '0;
  logic        s_llr_tlast = 1'b0;
  logic        s_llr_tvalid = 1'b0;
  logic        s_llr_tready;
  logic        symbol_write;
  logic [7:0]  symbol_address;
  logic [31:0] symbol_data;
  logic        store_available = 1'b1;
  logic        store_release = 1'b0;
  logic        symbols_ready;
  logic [7:0]  symbols_block;
  logic        window_start;
  logic        window_discarded;
  logic        window_malformed;

  logic [47:0] headers [WINDOWS];
  logic [64:0] beats [8192];
  logic [31:0] expected [8192];
  logic [31:0] store [256];
  int          cycle = 0;
  int          last_accept = -1;
  int          ready_cycle = -1;
  int          discards = 0;
  int          malformed = 0;
  int          starts = 0;
  int          accepted = 0;
  int          errors = 0;
  int          beat_index = 0;
  int          symbol_index = 0;

  wr_soft_mapper dut (.clock_enable(1'b1), .scan_en(1'b0), .*);

  always #5 clk = ~clk;

  // monitors
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (s_llr_tvalid && s_llr_tready) begin
      last_accept <= cycle;
      accepted <= accepted + 1;
    end
    if (symbols_ready && ready_cycle < 0) begin
      ready_cycle <= cycle;
    end
    if (!symbols_ready) begin
      ready_cycle <= -1;
    end
    if (window_discarded) begin
      discards <= discards + 1;
    end
    if (window_malformed) begin
      malformed <= malformed + 1;
    end
    if (window_start) begin
      starts <= starts + 1;
    end
    if (symbol_write) begin
      store[symbol_address] <= symbol_data;
    end
  end

  task automatic fail(input string message);
    if (errors < 12) begin
      $display("FAIL soft mapper: %s", message);
    end
    errors++;
  endtask

  // drive one beat and return after the edge that accepts it
  task automatic send_beat(input int gap);
    repeat (gap) @(negedge clk);
    s_llr_tvalid = 1'b1;
    {s_llr_tlast, s_llr_tuser, s_llr_tdata} = beats[beat_index];
    while (!s_llr_tready) begin
      @(negedge clk);
    end
    @(posedge clk);
    @(negedge clk);
    s_llr_tvalid = 1'b0;
    beat_index++;
  endtask

  task automatic release_store;
    @(negedge clk);
    store_release = 1'b1;
    @(negedge clk);
    store_release = 1'b0;
  endtask

  // A live window completes and the next period starts
  task automatic start_period;
    @(negedge clk);
    live_window_complete = 1'b1;
    @(negedge clk);
    live_window_complete = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // offer the first beat and check that it is not taken
  task automatic expect_wait(input string reason);
    int accepted_before;
    accepted_before = accepted;
    @(negedge clk);
    s_llr_tvalid = 1'b1;
    {s_llr_tlast, s_llr_tuser, s_llr_tdata} = beats[beat_index];
    repeat (40) @(negedge clk);
    if (accepted != accepted_before) begin
      fail($sformatf("%s: beat taken while it should wait", reason));
    end
  endtask

  task automatic check_symbols(input int window);
    int waited;
    waited = 0;
    while (ready_cycle < 0 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (ready_cycle != last_accept + 8) begin
      fail($sformatf("window %0d ready at L + %0d, expected L + 8", window, ready_cycle - last_accept));
    end
    if (symbols_block != 8'(window)) begin
      fail($sformatf("ready block %0d, expected %0d", symbols_block, window));
    end
    for (int a = 0; a < BEATS; a++) begin
      if (store[16 + a] !== expected[symbol_index + a]) begin
        fail($sformatf("window %0d symbol %0d: %08h, expected %08h", window, a,
                       store[16 + a], expected[symbol_index + a]));
      end
    end
    symbol_index += BEATS;
  endtask

  initial begin
    $readmemh("build/unit/streams/soft_mapper/windows.hex", headers);
    $readmemh("build/unit/streams/soft_mapper/beats.hex", beats);
    $readmemh("build/unit/streams/soft_mapper/expected.hex", expected);
    repeat (3) @(posedge clk);
    reset_n = 1'b1;

    // nothing is taken accepted_before the configuration
    expect_wait("unconfigured");
    @(negedge clk);
    configured = 1'b1;
    expected_valid = 1'b1;

    for (int w = 0; w < WINDOWS; w++) begin
      int kind;
      int index;
      int count;
      int discards_before;
      int malformed_before;
      int starts_before;
      bit keep;
      kind  = int'(headers[w][3:0]);
      index = int'(headers[w][11:4]);
      count = int'(headers[w][36:28]);
      keep  = headers[w][46];
      discards_before = discards;
      malformed_before = malformed;
      starts_before = starts;
      @(negedge clk);
      expected_cancel_block = headers[w][19:12];
      cancel_enable = (kind != DISCARD_SILENT);

      if (kind == WAIT_THEN_FILL) begin
        expect_wait("newer window");
        expected_cancel_block = headers[w][27:20];
      end
      if (kind == HELD_THEN_FILL) begin
        expect_wait("store held");
        release_store();
      end
      if (kind == AGAIN_NEXT_PERIOD) begin
        start_period();
      end

      for (int n = 0; n < count; n++) begin
        send_beat((n % 37 == 5) ? 3 : 0);
        if (kind == RELEASE_MID && n == 99) begin
          release_store();
        end
        if (kind == ACROSS_PERIODS && n == 99) begin
          start_period();
          expected_cancel_block = headers[w][27:20];
        end
      end
      repeat (12) @(negedge clk);

      case (kind)
        FILL, WAIT_THEN_FILL, HELD_THEN_FILL, AGAIN_NEXT_PERIOD, ACROSS_PERIODS: begin
          check_symbols(index);
          if (starts != starts_before + 1) begin
            fail($sformatf("window %0d gave %0d window_start pulses", index, starts - starts_before));
          end
          if (!keep) begin
            release_store();
            @(negedge clk);
            if (symbols_ready) begin
              fail("symbols_ready held after release");
            end
          end
        end
        default: begin
          if (symbols_ready) begin
            fail($sformatf("window %0d made the store ready", index));
          end
        end
      endcase
      if (discards != discards_before + (kind == DISCARD_COUNTED || kind == SECOND_IN_PERIOD ? 1 : 0)) begin
        fail($sformatf("window %0d (kind %0d) counted %0d discards", index, kind, discards - discards_before));
      end
      if (malformed != malformed_before + int'(headers[w][47])) begin
        fail($sformatf("window %0d gave %0d malformed pulses, expected %0d", index,
                       malformed - malformed_before, headers[w][47]));
      end
      if (errors == 0) begin
        $display("PASS soft mapper window %0d, kind %0d", index, kind);
      end
    end
    $display("DONE soft mapper errors %0d", errors);
    $finish;
  end

  // give up on a hang
  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL soft mapper: timed out");
    $display("DONE soft mapper errors %0d", errors + 1);
    $finish;
  end

endmodule
