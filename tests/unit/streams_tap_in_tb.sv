// Tap input testbench

module streams_tap_in_tb;

  localparam int SETS = 16;
  localparam int NO_PLACE = 7;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        configured = 1'b0;
  logic [31:0] s_tap_tdata = '0;
  logic [5:0]  s_tap_tuser = '0;
  logic        s_tap_tlast = 1'b0;
  logic        s_tap_tvalid = 1'b0;
  logic        s_tap_tready;
  logic        tap_write;
  logic [8:0]  tap_address;
  logic [31:0] tap_data;
  logic [4:0]  live_slot = '0;
  logic [4:0]  next_live_slot = '0;
  logic        live_slot_known = 1'b1;
  logic [3:0]  place_busy = '0;
  logic [3:0]  place_valid;
  logic [4:0]  place_slot [4];
  logic [15:0] place_noise [4];
  logic        tap_error;

`ifdef STREAMS_NETLIST
  // a yosys netlist flattens the place arrays, element 0 in the top bits
  logic [19:0] place_slot_flat;
  logic [63:0] place_noise_flat;

  for (genvar q = 0; q < 4; q++) begin : g_unpack
    assign place_slot[q]  = place_slot_flat[5 * (3 - q) +: 5];
    assign place_noise[q] = place_noise_flat[16 * (3 - q) +: 16];
  end

  wr_tap_in dut (.clock_enable(1'b1), .scan_en(1'b0), .place_slot(place_slot_flat),
                 .place_noise(place_noise_flat), .*);
`else
  wr_tap_in dut (.clock_enable(1'b1), .scan_en(1'b0), .*);
`endif

  always #5 clk = ~clk;

  logic [47:0] sets [SETS + 1];
  logic [38:0] beats [4096];
  logic [31:0] expected [4096];
  logic [31:0] store [512];
  int          cycle = 0;
  int          errors = 0;
  int          tap_errors = 0;
  int          accepted = 0;
  int          beat_index = 0;
  int          expected_index = 0;
  logic [3:0]  written_seen = '0;
  logic [3:0]  valid_before = '0;
  int          write_place = -1;

  task automatic fail(input string message);
    if (errors < 12) begin
      $display("FAIL tap input: %s", message);
    end
    errors++;
  endtask

  // tap store and write checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tap_write) begin
      store[tap_address] <= tap_data;
      if (place_busy[tap_address[8:7]]) begin
        fail($sformatf("write to place %0d while it is read", tap_address[8:7]));
      end
      if (int'(tap_address[8:7]) != write_place) begin
        fail($sformatf("write to place %0d, expected place %0d", tap_address[8:7], write_place));
      end
    end
    if (s_tap_tvalid && s_tap_tready) begin
      accepted <= accepted + 1;
    end
    if (tap_error) begin
      tap_errors <= tap_errors + 1;
    end
    // a place that turns valid has taken a whole set
    valid_before <= place_valid;
    written_seen <= written_seen | (place_valid & ~valid_before);
    if (!configured && s_tap_tready) begin
      fail("tready high without a configuration");
    end
  end

  task automatic send_beat(input int gap);
    repeat (gap) @(negedge clk);
    s_tap_tvalid = 1'b1;
    {s_tap_tlast, s_tap_tuser, s_tap_tdata} = beats[beat_index];
    while (!s_tap_tready) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_tap_tvalid = 1'b0;
    beat_index++;
  endtask

  initial begin
    $readmemh("build/unit/streams/tap_in/sets.hex", sets);
    $readmemh("build/unit/streams/tap_in/beats.hex", beats);
    $readmemh("build/unit/streams/tap_in/expected.hex", expected);
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // nothing is taken before the configuration
    s_tap_tvalid = 1'b1;
    {s_tap_tlast, s_tap_tuser, s_tap_tdata} = beats[0];
    repeat (20) @(negedge clk);
    if (accepted != 0) begin
      fail("beat taken before the configuration");
    end
    configured = 1'b1;

    for (int t = 0; t < SETS; t++) begin
      int slot;
      int busy;
      int count;
      int place;
      int chosen;
      int errors_before;
      int tap_errors_before;
      slot   = int'(sets[t][5:1]);
      busy   = int'(sets[t][19:17]);
      count  = int'(sets[t][28:20]);
      place  = int'(sets[t][31:29]);
      chosen = int'(sets[t][34:32]);
      errors_before = errors;
      tap_errors_before = tap_errors;
      write_place = chosen;
      written_seen = '0;
      live_slot = sets[t][10:6];
      next_live_slot = sets[t][15:11];

      if (busy != NO_PLACE) begin
        place_busy[busy] = 1'b1;
      end

      // a set with no place waits until the live slot moves on
      if (sets[t][16]) begin
        int accepted_before;
        accepted_before = accepted;
        s_tap_tvalid = 1'b1;
        {s_tap_tlast, s_tap_tuser, s_tap_tdata} = beats[beat_index];
        repeat (40) @(negedge clk);
        if (accepted != accepted_before) begin
          fail($sformatf("set %0d taken while both live places are needed", t));
        end
        live_slot = sets[t][39:35];
        next_live_slot = sets[t][44:40];
      end

      // a set for a place that is being read waits for the read to end
      if (busy == chosen) begin
        int accepted_before;
        accepted_before = accepted;
        s_tap_tvalid = 1'b1;
        {s_tap_tlast, s_tap_tuser, s_tap_tdata} = beats[beat_index];
        repeat (60) @(negedge clk);
        if (accepted != accepted_before) begin
          fail($sformatf("set %0d taken while its place is read", t));
        end
        place_busy = '0;
      end

      for (int n = 0; n < count; n++) begin
        send_beat((n % 29 == 3) ? 2 : 0);
      end
      place_busy = '0;
      repeat (6) @(negedge clk);

      if (place != NO_PLACE) begin
        if (!place_valid[place] || place_slot[place] != 5'(slot) || !written_seen[place]) begin
          fail($sformatf("set %0d: place %0d valid %b slot %0d written %b, expected slot %0d",
                         t, place, place_valid[place], place_slot[place], written_seen[place], slot));
        end
        for (int k = 0; k < 128; k++) begin
          if (store[128 * place + k] !== expected[expected_index + k]) begin
            fail($sformatf("set %0d tap %0d: %08h, expected %08h", t, k,
                           store[128 * place + k], expected[expected_index + k]));
          end
        end
        if (place_noise[place] !== expected[expected_index + 128][15:0]) begin
          fail($sformatf("set %0d noise %04h, expected %04h", t, place_noise[place],
                         expected[expected_index + 128][15:0]));
        end
        expected_index += 129;
      end else begin
        if (tap_errors != tap_errors_before + 1 || place_valid[chosen] || written_seen != 0) begin
          fail($sformatf("malformed set %0d: %0d errors counted, place %0d valid %b",
                         t, tap_errors - tap_errors_before, chosen, place_valid[chosen]));
        end
      end
      if (errors == errors_before) begin
        string kind;
        string outcome;
        kind = sets[t][0] ? "cancelled" : "live";
        outcome = (place == NO_PLACE) ? ", discarded and counted" : "";
        $display("PASS tap input set %0d (%s slot %0d) in place %0d%s", t, kind, slot, chosen, outcome);
      end
    end
    if (tap_errors != int'(sets[SETS])) begin
      fail($sformatf("%0d tap errors counted, expected %0d", tap_errors, sets[SETS]));
    end
    $display("DONE tap input errors %0d", errors);
    $finish;
  end

  // give up on a hang
  initial begin
    repeat (100000) @(posedge clk);
    $display("FAIL tap input: timed out");
    $display("DONE tap input errors %0d", errors + 1);
    $finish;
  end

endmodule
