// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;
  localparam int LENGTH_MAX = 16384;
  localparam int STEPS_MAX = 2 * LENGTH_MAX + MARGIN;
  localparam real SHIFT_PERIOD_NS = 40.0;

  logic       shift_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Every other input is held at 0 in shift, with both resets inactive.
  wakerobin_eq dut (
    .core_clk        (shift_clk),
    .core_rst_n      (1'b1),
    .hclk            (shift_clk),
    .hresetn         (1'b1),
    .s_chip_tdata    (40'd0),
    .s_chip_tuser    (8'd0),
    .s_chip_tvalid   (1'b0),
    .s_chip_tready   (),
    .s_replay_tdata  (40'd0),
    .s_replay_tuser  (8'd0),
    .s_replay_tlast  (1'b0),
    .s_replay_tvalid (1'b0),
    .s_replay_tready (),
    .s_tap_tdata     (32'd0),
    .s_tap_tuser     (6'd0),
    .s_tap_tlast     (1'b0),
    .s_tap_tvalid    (1'b0),
    .s_tap_tready    (),
    .s_llr_tdata     (48'd0),
    .s_llr_tuser     (16'd0),
    .s_llr_tlast     (1'b0),
    .s_llr_tvalid    (1'b0),
    .s_llr_tready    (),
    .m_eq_tdata      (),
    .m_eq_tuser      (),
    .m_eq_tlast      (),
    .m_eq_tvalid     (),
    .m_eq_tready     (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .ahb_irq         (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // one 25 MHz shift clock on core_clk and hclk
  always #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  int length [CHAINS];
  logic pattern [CHAINS][LENGTH_MAX + MARGIN];
  logic observed [CHAINS][STEPS_MAX];
  int steps;
  int failed;

  // Find the shift count after which the pattern shows at the output, or -1.
  function automatic int delay_seen(input int chain);
    int delay;
    int bit_index;
    for (delay = 0; delay + length[chain] + MARGIN <= steps; delay++) begin
      bit_index = 0;
      while (bit_index < length[chain] + MARGIN && observed[chain][delay + bit_index] === pattern[chain][bit_index]) begin
        bit_index++;
      end
      if (bit_index == length[chain] + MARGIN) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state;
    string argument;
    int value;

    // chain lengths from the plusargs
    steps = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      argument = $sformatf("chain%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(argument, value) || value < 1 || value > LENGTH_MAX) begin
        $display("scan_tb: FAIL, no usable +chain%0d length", chain);
        $finish;
      end
      length[chain] = value;
      if (2 * length[chain] + MARGIN > steps) begin
        steps = 2 * length[chain] + MARGIN;
      end
    end

    // Draw each chain's pattern from its own xorshift generator.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int bit_index = 0; bit_index < length[chain] + MARGIN; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
      $display("chain %0d: %0d flops, shifting %0d bits", chain, length[chain], length[chain] + MARGIN);
    end

    // Sample and drive at each falling edge, half a period from the shift.
    for (int step = 0; step < steps; step++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][step] = scan_out[chain];
        scan_in[chain] = step < length[chain] + MARGIN ? pattern[chain][step] : 1'b0;
      end
      if (step % 200 == 0) begin
        $display("shift %0d of %0d", step, steps);
      end
    end

    // Compare each chain's output from its own length on.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      int delay;
      string seen;
      errors = 0;
      first_error = -1;
      for (int bit_index = 0; bit_index < length[chain] + MARGIN; bit_index++) begin
        if (observed[chain][length[chain] + bit_index] !== pattern[chain][bit_index]) begin
          errors++;
          if (first_error < 0) first_error = bit_index;
        end
      end
      if (errors == 0) begin
        $display("PASS chain %0d: %0d bits out after exactly %0d shifts", chain, length[chain] + MARGIN, length[chain]);
      end else begin
        failed++;
        delay = delay_seen(chain);
        if (delay < 0) begin
          seen = "never seen";
        end else begin
          seen = $sformatf("seen after %0d shifts", delay);
        end
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, first at bit %0d (%b for %b), pattern %s",
                 chain, errors, length[chain] + MARGIN, length[chain], first_error,
                 observed[chain][length[chain] + first_error], pattern[chain][first_error], seen);
      end
    end

    if (failed == 0) begin
      $display("scan_tb: PASS");
    end else begin
      $display("scan_tb: FAIL, %0d chains", failed);
    end
    $finish;
  end

endmodule
