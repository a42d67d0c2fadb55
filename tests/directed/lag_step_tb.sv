// LAG step testbench

`timescale 1ns/1ps

module lag_step_tb;

  localparam real CORE_PERIOD_NS = 12.121;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam int  BLOCK_PERIOD = 4125;
  localparam int  BLOCK_CHIPS = 192;
  localparam int  FIRST_BLOCK = 20;
  localparam int  LEAD_CHIPS = 24;
  localparam int  LAST_BLOCK = 25;
  localparam int  TAIL_CHIPS = 8;
  localparam int  LIVE_BEATS = LEAD_CHIPS + (LAST_BLOCK - FIRST_BLOCK) * BLOCK_CHIPS + TAIL_CHIPS;
  localparam int  REPLAY_BEATS = 256;
  localparam int  LLR_BEATS = 240;
  localparam int  WINDOWS = 5;

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_LAG = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_BLOCKS_DONE = 12'h020;
  localparam logic [11:0] REG_CANCEL_DONE = 12'h024;
  localparam logic [11:0] REG_LIVE_DROPPED = 12'h028;
  localparam logic [11:0] REG_CANCEL_DROPPED = 12'h02C;
  localparam logic [11:0] REG_WINDOW_DISCARDED = 12'h030;
  localparam logic [11:0] REG_TAP_ERRORS = 12'h034;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  int   core_cycle = 0;

  logic [39:0] s_chip_tdata = '0;
  logic [7:0]  s_chip_tuser = '0;
  logic        s_chip_tvalid = 1'b0;
  logic        s_chip_tready;
  logic [39:0] s_replay_tdata = '0;
  logic [7:0]  s_replay_tuser = '0;
  logic        s_replay_tlast = 1'b0;
  logic        s_replay_tvalid = 1'b0;
  logic        s_replay_tready;
  logic [31:0] s_tap_tdata = '0;
  logic [5:0]  s_tap_tuser = '0;
  logic        s_tap_tlast = 1'b0;
  logic        s_tap_tvalid = 1'b0;
  logic        s_tap_tready;
  logic [47:0] s_llr_tdata = '0;
  logic [15:0] s_llr_tuser = '0;
  logic        s_llr_tlast = 1'b0;
  logic        s_llr_tvalid = 1'b0;
  logic        s_llr_tready;
  logic [31:0] m_eq_tdata;
  logic [8:0]  m_eq_tuser;
  logic        m_eq_tlast;
  logic        m_eq_tvalid;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  wakerobin_eq dut (
    .core_clk, .core_rst_n, .hclk, .hresetn,
    .s_chip_tdata, .s_chip_tuser, .s_chip_tvalid, .s_chip_tready,
    .s_replay_tdata, .s_replay_tuser, .s_replay_tlast, .s_replay_tvalid, .s_replay_tready,
    .s_tap_tdata, .s_tap_tuser, .s_tap_tlast, .s_tap_tvalid, .s_tap_tready,
    .s_llr_tdata, .s_llr_tuser, .s_llr_tlast, .s_llr_tvalid, .s_llr_tready,
    .m_eq_tdata, .m_eq_tuser, .m_eq_tlast, .m_eq_tvalid, .m_eq_tready (1'b1),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize (3'd2), .ahb_hburst (3'd0),
    .ahb_hprot (4'd0), .ahb_hwdata, .ahb_hready, .ahb_hreadyout, .ahb_hresp, .ahb_hrdata, .ahb_irq,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out
  );

  // clocks
  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(3.7);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  string case_name = "again";
  int    errors = 0;
  int    live_offered = 0;
  int    live_start = -1;
  bit    live_done = 1'b0;
  int    lag_write_beat;
  int    window_count;

  // windows: block, offer beat of each stream, LLR beat with tlast
  int window_block [WINDOWS];
  int replay_offer [WINDOWS];
  int llr_offer [WINDOWS];
  int llr_tlast [WINDOWS];

  // expected results
  int expected_passes [$];
  int expected_counters [6];
  int passes [$];

  task automatic fail(input string message);
    $display("FAIL lag_step %s: %s", case_name, message);
    errors++;
  endtask

  function automatic int beat_of(input int block, input int chip);
    return LEAD_CHIPS + (block - FIRST_BLOCK) * BLOCK_CHIPS + chip;
  endfunction

  // Plan the case. LAG 40 from block 20, LAG 41 written in the period of
  // block 21, so that the periods of blocks 21 and 22 both expect block 181.
  task automatic plan_case();
    // Window w is offered in the period of block 20 + w, at chip 40 and 60 of
    // the block after it. The first period starts late, after the live tap
    // transforms, so its windows come at chip 80 and 100.
    window_block = '{180, 181, 181, 182, 0};
    window_count = 4;
    for (int w = 0; w < WINDOWS; w++) begin
      replay_offer[w] = beat_of(FIRST_BLOCK + 1 + w, w == 0 ? 80 : 40);
      llr_offer[w]    = beat_of(FIRST_BLOCK + 1 + w, w == 0 ? 100 : 60);
      llr_tlast[w]    = LLR_BEATS - 1;
    end
    lag_write_beat = beat_of(22, 60);
    if (case_name == "again") begin
      expected_passes = '{20, 256 + 180, 21, 256 + 181, 22, 256 + 181, 23, 256 + 182};
      expected_counters = '{4, 4, 0, 0, 0, 0};
    end else if (case_name == "twice") begin
      // a third pair of block 181 after period 22's pass has read the first
      window_block = '{180, 181, 181, 181, 182};
      window_count = 5;
      replay_offer[3] = beat_of(23, 140);
      llr_offer[3]    = beat_of(23, 150);
      replay_offer[4] = beat_of(24, 40);
      llr_offer[4]    = beat_of(24, 60);
      expected_passes = '{20, 256 + 180, 21, 256 + 181, 22, 256 + 181, 23, 256 + 182};
      expected_counters = '{4, 4, 0, 0, 2, 0};
    end else if (case_name == "cut_llr") begin
      // period 21's LLR window ends after 100 beats, so its pass is dropped
      llr_tlast[1] = 99;
      expected_passes = '{20, 256 + 180, 21, 22, 256 + 181, 23, 256 + 182};
      expected_counters = '{4, 3, 0, 1, 1, 0};
    end else begin
      $display("FAIL lag_step: unknown case %s", case_name);
      $finish;
    end
  endtask

  // AHB-Lite single transfers, inputs changed at the falling edge
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (!ahb_hready);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge hclk); while (!ahb_hreadyout);
    if (ahb_hresp) begin
      fail($sformatf("AHB ERROR at %03h", address));
    end
    read_data = ahb_hrdata;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, '0, data);
  endtask

  task automatic wait_configured();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      register_read(REG_STATUS, status);
      if (status[2:0] == 3'b100) begin
        return;
      end
    end
    fail($sformatf("STATUS stays %08h", status));
    $finish;
  endtask

  // one tap set of 129 beats: tap 0 of each antenna is 1.0, the noise term 0.25
  task automatic send_tap_set(input logic [5:0] user);
    for (int n = 0; n < 129; n++) begin
      @(negedge core_clk);
      s_tap_tvalid = 1'b1;
      s_tap_tuser  = user;
      s_tap_tlast  = n == 128;
      s_tap_tdata  = (n == 0 || n == 64) ? 32'h0000_4000 : (n == 128) ? 32'h0000_0400 : 32'h0;
      while (!s_tap_tready) @(negedge core_clk);
    end
    @(negedge core_clk);
    s_tap_tvalid = 1'b0;
  endtask

  // live chip k is offered from T0 + floor(k * 4125 / 192)
  task automatic send_live();
    for (int k = 0; k < LIVE_BEATS; k++) begin
      int position;
      position = k + BLOCK_CHIPS - LEAD_CHIPS;
      @(negedge core_clk);
      if (core_cycle < live_start + (k * BLOCK_PERIOD) / BLOCK_CHIPS) begin
        s_chip_tvalid = 1'b0;
        while (core_cycle < live_start + (k * BLOCK_PERIOD) / BLOCK_CHIPS) @(negedge core_clk);
      end
      s_chip_tvalid = 1'b1;
      s_chip_tuser  = 8'(FIRST_BLOCK - 1 + position / BLOCK_CHIPS);
      s_chip_tdata  = 40'({$urandom, $urandom});
      live_offered  = k + 1;
      while (!s_chip_tready) @(negedge core_clk);
      if (position % BLOCK_CHIPS == 31 && position >= 2 * BLOCK_CHIPS) begin
        $display("- live window %0d complete at core cycle %0d", s_chip_tuser - 1, core_cycle);
      end
    end
    @(negedge core_clk);
    s_chip_tvalid = 1'b0;
    live_done = 1'b1;
  endtask

  task automatic send_replay();
    for (int w = 0; w < window_count; w++) begin
      while (live_offered <= replay_offer[w]) @(negedge core_clk);
      $display("- replayed window of block %0d offered at core cycle %0d, live beat %0d", window_block[w],
               core_cycle, live_offered);
      for (int n = 0; n < REPLAY_BEATS; n++) begin
        @(negedge core_clk);
        s_replay_tvalid = 1'b1;
        s_replay_tuser  = 8'(window_block[w]);
        s_replay_tlast  = n == REPLAY_BEATS - 1;
        s_replay_tdata  = 40'({$urandom, $urandom});
        while (!s_replay_tready) @(negedge core_clk);
      end
      @(negedge core_clk);
      s_replay_tvalid = 1'b0;
    end
  endtask

  task automatic send_llr();
    for (int w = 0; w < window_count; w++) begin
      while (live_offered <= llr_offer[w]) @(negedge core_clk);
      $display("- LLR window of block %0d offered at core cycle %0d, live beat %0d, tlast on beat %0d",
               window_block[w], core_cycle, live_offered, llr_tlast[w]);
      for (int n = 0; n <= llr_tlast[w]; n++) begin
        @(negedge core_clk);
        s_llr_tvalid = 1'b1;
        s_llr_tuser  = 16'((20 << 10) | window_block[w]);
        s_llr_tlast  = n == llr_tlast[w];
        s_llr_tdata  = {$urandom, $urandom};
        while (!s_llr_tready) @(negedge core_clk);
      end
      @(negedge core_clk);
      s_llr_tvalid = 1'b0;
    end
  endtask

  // passes at m_eq
  int beats_in_pass = 0;

  always @(posedge core_clk) begin
    if (m_eq_tvalid) begin
      if (beats_in_pass == 0) begin
        passes.push_back(int'(m_eq_tuser));
        $display("- %s pass of block %0d starts at core cycle %0d",
                 m_eq_tuser[8] ? "cancellation" : "first", m_eq_tuser[7:0], core_cycle);
      end
      if (m_eq_tlast != (beats_in_pass == BLOCK_CHIPS - 1)) begin
        fail($sformatf("pass %03h: tlast on beat %0d", m_eq_tuser, beats_in_pass));
      end
      beats_in_pass = m_eq_tlast ? 0 : beats_in_pass + 1;
    end
  end

  task automatic check_counters();
    logic [11:0] addresses [6];
    string       names [6];
    logic [31:0] value;
    addresses = '{REG_BLOCKS_DONE, REG_CANCEL_DONE, REG_LIVE_DROPPED, REG_CANCEL_DROPPED,
                  REG_WINDOW_DISCARDED, REG_TAP_ERRORS};
    names = '{"BLOCKS_DONE", "CANCEL_DONE", "LIVE_DROPPED", "CANCEL_DROPPED", "WINDOW_DISCARDED",
              "TAP_ERRORS"};
    for (int c = 0; c < 6; c++) begin
      register_read(addresses[c], value);
      $display("- %s %0d", names[c], value);
      if (value != 32'(expected_counters[c])) begin
        fail($sformatf("%s %0d, expected %0d", names[c], value, expected_counters[c]));
      end
    end
  endtask

  function automatic bit same_passes(input int seen [$], input int wanted [$]);
    if (seen.size() != wanted.size()) begin
      return 1'b0;
    end
    foreach (seen[p]) begin
      if (seen[p] != wanted[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string pass_list(input int list [$]);
    string text;
    text = "";
    foreach (list[p]) begin
      text = {text, $sformatf(" %0d", list[p] % 256)};
      if (list[p] >= 256) begin
        text = {text, "c"};
      end
    end
    return text;
  endfunction

  initial begin
    void'($value$plusargs("case=%s", case_name));
    plan_case();
    $display("- case %s: LAG 40, then 41 written at live beat %0d", case_name, lag_write_beat);

    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    register_write(REG_LAG, 32'd40);
    register_write(REG_CONTROL, 32'd3);
    wait_configured();
    $display("- configured at core cycle %0d", core_cycle);

    // taps of live slot 1 and cancelled slot 13, then the streams
    send_tap_set(6'd1);
    send_tap_set(6'(32 + 13));
    live_start = core_cycle + 10;
    fork
      send_live();
      send_replay();
      send_llr();
      begin
        while (live_offered <= lag_write_beat) @(negedge hclk);
        register_write(REG_LAG, 32'd41);
        $display("- LAG 41 written at core cycle %0d", core_cycle);
      end
    join

    // let the last copy of the counters cross
    repeat (600) @(negedge hclk);
    check_counters();
    if (!same_passes(passes, expected_passes)) begin
      fail($sformatf("passes%s, expected%s", pass_list(passes), pass_list(expected_passes)));
    end
    $display("- passes%s", pass_list(passes));
    if (errors == 0) begin
      $display("PASS lag_step %s", case_name);
    end
    $display("DONE lag_step %s errors %0d", case_name, errors);
    $finish;
  end

  // give up on a hang
  initial begin
    #(CORE_PERIOD_NS * 60000);
    $display("FAIL lag_step %s: timed out at live beat %0d", case_name, live_offered);
    $display("DONE lag_step %s errors %0d", case_name, errors + 1);
    $finish;
  end

endmodule
