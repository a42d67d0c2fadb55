// Four-state reset and idle testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 12.121;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 5000;
  localparam int REPORT_CYCLES = 1000;
  localparam int ERROR_LIMIT = 10;
  localparam logic [11:0] LAG_ADDRESS = 12'h008;
  localparam logic [31:0] LAG_VALUE = 32'd41;

  // +skip_core_reset or +skip_hclk_reset leaves that reset high from time zero
  bit skip_core_reset;
  bit skip_hclk_reset;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;

  // idle inputs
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
  logic        m_eq_tready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // The bench is the only AHB master and the block the only slave.
  assign ahb_hready = ahb_hreadyout;

  wakerobin_eq dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .s_chip_tdata    (s_chip_tdata),
    .s_chip_tuser    (s_chip_tuser),
    .s_chip_tvalid   (s_chip_tvalid),
    .s_chip_tready   (s_chip_tready),
    .s_replay_tdata  (s_replay_tdata),
    .s_replay_tuser  (s_replay_tuser),
    .s_replay_tlast  (s_replay_tlast),
    .s_replay_tvalid (s_replay_tvalid),
    .s_replay_tready (s_replay_tready),
    .s_tap_tdata     (s_tap_tdata),
    .s_tap_tuser     (s_tap_tuser),
    .s_tap_tlast     (s_tap_tlast),
    .s_tap_tvalid    (s_tap_tvalid),
    .s_tap_tready    (s_tap_tready),
    .s_llr_tdata     (s_llr_tdata),
    .s_llr_tuser     (s_llr_tuser),
    .s_llr_tlast     (s_llr_tlast),
    .s_llr_tvalid    (s_llr_tvalid),
    .s_llr_tready    (s_llr_tready),
    .m_eq_tdata      (m_eq_tdata),
    .m_eq_tuser      (m_eq_tuser),
    .m_eq_tlast      (m_eq_tlast),
    .m_eq_tvalid     (m_eq_tvalid),
    .m_eq_tready     (m_eq_tready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks, hclk started off the core_clk edges
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // checks
  bit checking = 1'b0;
  int core_cycle = 0;
  int hclk_cycle = 0;
  int errors = 0;

  task automatic report_unknown(input string name, input string value, input string clock, input int cycle);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("FAIL %s is %s in %s cycle %0d (%0t ps)", name, value, clock, cycle, $time);
    end
  endtask

  // Sample in the middle of each cycle, well away from both edges.
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      if ($isunknown(s_chip_tready))   report_unknown("s_chip_tready", $sformatf("%b", s_chip_tready), "core_clk", core_cycle);
      if ($isunknown(s_replay_tready)) report_unknown("s_replay_tready", $sformatf("%b", s_replay_tready), "core_clk", core_cycle);
      if ($isunknown(s_tap_tready))    report_unknown("s_tap_tready", $sformatf("%b", s_tap_tready), "core_clk", core_cycle);
      if ($isunknown(s_llr_tready))    report_unknown("s_llr_tready", $sformatf("%b", s_llr_tready), "core_clk", core_cycle);
      if ($isunknown(m_eq_tvalid))     report_unknown("m_eq_tvalid", $sformatf("%b", m_eq_tvalid), "core_clk", core_cycle);
      if ($isunknown(m_eq_tlast))      report_unknown("m_eq_tlast", $sformatf("%b", m_eq_tlast), "core_clk", core_cycle);
      if ($isunknown(scan_out))        report_unknown("scan_out", $sformatf("%b", scan_out), "core_clk", core_cycle);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_cycle++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), "hclk", hclk_cycle);
      if ($isunknown(ahb_hresp))     report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp), "hclk", hclk_cycle);
      if ($isunknown(ahb_irq))       report_unknown("ahb_irq", $sformatf("%b", ahb_irq), "hclk", hclk_cycle);
      if ($isunknown(scan_out))      report_unknown("scan_out", $sformatf("%b", scan_out), "hclk", hclk_cycle);
    end
  end

  // AHB single transfers
  task automatic wait_ready();
    int waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 16) begin
      @(posedge hclk);
      waits++;
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    wait_ready();
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    wait_ready();
    $display("AHB write 0x%03h <= 0x%08h, response %b", address, data, ahb_hresp);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    wait_ready();
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    wait_ready();
    data = ahb_hrdata;
    $display("AHB read 0x%03h = 0x%08h, response %b", address, data, ahb_hresp);
  endtask

  // reset, idle run and one write and read
  logic [31:0] read_data;

  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_hclk_reset = $test$plusargs("skip_hclk_reset");
    if (skip_core_reset) $display("core_rst_n is never asserted");
    if (skip_hclk_reset) $display("hresetn is never asserted");

    #1;
    core_rst_n = skip_core_reset;
    hresetn = skip_hclk_reset;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge hclk);
    #1 hresetn = 1'b1;
    $display("resets released at %0t ps", $time);
    checking = 1'b1;

    repeat (200) @(posedge hclk);
    ahb_write(LAG_ADDRESS, LAG_VALUE);
    ahb_read(LAG_ADDRESS, read_data);
    if (read_data !== LAG_VALUE) begin
      $display("FAIL LAG reads 0x%08h after writing 0x%08h", read_data, LAG_VALUE);
      errors++;
    end

    while (core_cycle < RUN_CYCLES) begin
      @(posedge core_clk);
      if (core_cycle % REPORT_CYCLES == 0) begin
        $display("core_clk cycle %0d, hclk cycle %0d, %0d unknown samples", core_cycle, hclk_cycle, errors);
      end
    end

    if (errors == 0) begin
      $display("xprop_tb: PASS, %0d core_clk and %0d hclk cycles without X or Z", core_cycle, hclk_cycle);
    end else begin
      $display("xprop_tb: FAIL, %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
