// wakerobin-eq top-level testbench

module wakerobin_eq_tb #(
  parameter int FFT_POINTS_PER_CYCLE = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  // schedule and limits
  localparam int BLOCK_CYCLES = 4125;
  localparam int BLOCK_CHIPS = 192;
  localparam int FRAME_BLOCKS = 200;
  localparam int TTI_BLOCKS = 40;
  localparam int WINDOW_LAST_CHIP = 31;
  localparam int PERIOD_START = 2;
  // At width 2 the cancellation pass counts only up to its suspension after the bin sweep
  localparam bit SPLIT = FFT_POINTS_PER_CYCLE == 2;
  localparam int FIRST_PASS_CYCLES = SPLIT ? 1832 : 1062;
  localparam int CANCEL_PASS_CYCLES = SPLIT ? 1832 : 1392;
  localparam int TAP_JOB_CYCLES = SPLIT ? 1035 : 522;
  localparam int CHIP_MARGIN_CYCLES = 16;
  localparam int LATEST_OFFSET = BLOCK_CYCLES - CHIP_MARGIN_CYCLES - CANCEL_PASS_CYCLES;
  localparam int REPLAY_READY_DELAY = 3;
  localparam int LLR_READY_DELAY = 8;
  localparam int CHIP_WAIT_MAX = SPLIT ? 258 : 130;
  localparam int CHIP_WAIT_MAX_AFTER_RESET = SPLIT ? 1301 : 660;
  localparam int TAP_WAIT_MAX = 55000;
  localparam int PASS_BEATS = 192;
  localparam int SINK_STALL_CYCLES = 4500;
  localparam int WAITING_PASS_GAP = 16;
  localparam int TAP_SET_BEATS = 129;
  localparam int RESET_CYCLES = 4;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam int ERROR_LIMIT = 12;
  localparam int PAUSE_AFTER_DROP = 16;
  localparam int MALFORMED_BEATS = 100;
  localparam int PAUSED_LLR_BEAT = 120;
  localparam int WRITE_CHIP = 100;
  localparam int COPY_CYCLES = 400;

  // case file sizes
  localparam int CASE_WORDS = 22;
  localparam int CHIP_BEATS_MAX = 65536;
  localparam int STREAM_BEATS_MAX = 65536;
  localparam int WINDOWS_MAX = 512;
  localparam int PASSES_MAX = 640;
  localparam int EXPECTED_BEATS_MAX = PASSES_MAX * PASS_BEATS;
  localparam logic [31:0] NOT_CHECKED = 32'hFFFF_FFFF;

  // case words
  localparam int CASE_LAG = 0;
  localparam int CASE_SCRAMBLING_INIT = 1;
  localparam int CASE_CONTROL = 2;
  localparam int CASE_CHIP_BEATS = 3;
  localparam int CASE_TAP_BEATS = 4;
  localparam int CASE_TAP_SETS = 5;
  localparam int CASE_REPLAY_BEATS = 6;
  localparam int CASE_REPLAY_WINDOWS = 7;
  localparam int CASE_LLR_BEATS = 8;
  localparam int CASE_LLR_WINDOWS = 9;
  localparam int CASE_PASSES = 10;
  localparam int CASE_CORE_RESET_BEAT = 11;
  localparam int CASE_HCLK_RESET_BEAT = 12;
  localparam int CASE_BLOCKS_DONE = 13;
  localparam int CASE_CANCEL_DONE = 14;
  localparam int CASE_LIVE_DROPPED = 15;
  localparam int CASE_CANCEL_DROPPED = 16;
  localparam int CASE_WINDOW_DISCARDED = 17;
  localparam int CASE_TAP_ERRORS = 18;
  localparam int CASE_ENGINE_CYCLES_MAX = 19;
  localparam int CASE_FIRST_LATENCY = 20;
  localparam int CASE_CANCEL_LATENCY = 21;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_LAG = 12'h008;
  localparam logic [11:0] REG_SCRAMBLING_INIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_BLOCKS_DONE = 12'h020;
  localparam logic [11:0] REG_OUTPUT_LATE = 12'h038;
  localparam logic [11:0] REG_ENGINE_CYCLES_MAX = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h5752_0100;
  localparam logic [31:0] LAG_RESET = 32'd40;
  localparam logic [31:0] SCRAMBLING_RESET = 32'd1;
  localparam logic [2:0] STATUS_READY = 3'b100;
  localparam logic [4:0] IRQ_ALL = 5'h1F;

  // input streams in the source tables
  localparam int TAP = 0;
  localparam int REPLAY = 1;
  localparam int LLR = 2;

  // clocks and resets
  real core_period_ns = 12.121;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint core_cycle = 0;
  longint hclk_cycle = 0;

  // ports
  logic [39:0] s_chip_tdata = '0;
  logic [7:0]  s_chip_tuser = '0;
  logic        s_chip_tvalid = 1'b0;
  logic        s_chip_tready;
  logic [39:0] s_replay_tdata;
  logic [7:0]  s_replay_tuser;
  logic        s_replay_tlast;
  logic        s_replay_tvalid;
  logic        s_replay_tready;
  logic [31:0] s_tap_tdata;
  logic [5:0]  s_tap_tuser;
  logic        s_tap_tlast;
  logic        s_tap_tvalid;
  logic        s_tap_tready;
  logic [47:0] s_llr_tdata;
  logic [15:0] s_llr_tuser;
  logic        s_llr_tlast;
  logic        s_llr_tvalid;
  logic        s_llr_tready;
  logic [31:0] m_eq_tdata;
  logic [8:0]  m_eq_tuser;
  logic        m_eq_tlast;
  logic        m_eq_tvalid;
  logic        m_eq_tready = 1'b0;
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

  // Tie the bus ready to the only slave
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

  // run options
  string test_name = "workload";
  string case_name;
  string case_dir;
  int unsigned seed = 1;
  int stall_percent = 0;
  int gap_percent = 0;

  // result state
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  // case contents
  logic [31:0] case_word [CASE_WORDS];
  logic [47:0] chip_mem [CHIP_BEATS_MAX];
  logic [43:0] tap_mem [STREAM_BEATS_MAX];
  logic [51:0] replay_mem [STREAM_BEATS_MAX];
  logic [67:0] llr_mem [STREAM_BEATS_MAX];
  logic [31:0] offer_mem [3][WINDOWS_MAX];
  logic [31:0] tap_offer_mem [WINDOWS_MAX];
  logic [31:0] replay_offer_mem [WINDOWS_MAX];
  logic [31:0] llr_offer_mem [WINDOWS_MAX];
  logic [31:0] pass_mem [PASSES_MAX];
  logic [43:0] expected_mem [EXPECTED_BEATS_MAX];
  int chip_beats;
  int pass_count;
  int lag_blocks;
  int beat_count [3];
  int window_count [3];
  int window_start [3][WINDOWS_MAX + 1];
  logic [31:0] expected_counter [CASE_BLOCKS_DONE:CASE_ENGINE_CYCLES_MAX];

  // pass bookkeeping
  bit pass_required [PASSES_MAX];
  bit pass_forbidden [PASSES_MAX];
  bit pass_started [PASSES_MAX];
  bit pass_complete [PASSES_MAX];
  logic [31:0] expected_output_late = 0;

  // long sink stall
  int stall_block = -1;
  int waiting_block = -1;
  longint last_pass_end = 0;

  // stream control
  bit streams_on = 1'b0;
  longint stream_start_cycle = 0;
  longint watchdog_limit = 64'd3_000_000;
  int chip_next = 0;
  int chip_offered = 0;
  int source_beat [3] = '{0, 0, 0};
  int source_window [3] = '{0, 0, 0};
  logic source_valid [3] = '{1'b0, 1'b0, 1'b0};
  logic [67:0] source_word [3];
  logic source_ready [3];
  longint sources_done_cycle = 0;
  int trial_tap_requests = 0;
  int trial_tap_sent = 0;
  int trial_tap_beat = 0;

  // late-window placement
  int hold_block [2] = '{-1, -1};
  int hold_window [2] = '{-1, -1};
  longint hold_target [2] = '{0, 0};
  longint hold_accept [2] = '{0, 0};

  // LLR windows whose last beat the case places in a cycle of their period
  logic [32:0] place_mem [WINDOWS_MAX];
  longint place_target [WINDOWS_MAX];
  longint place_accept [WINDOWS_MAX];

  // window faults and register writes in mid-traffic
  int first_window = 0;
  int malformed_block = -1;
  int paused_window = -1;
  int paused_beat = 0;
  longint pause_release = 0;
  bit pause_seen = 1'b0;
  int cancel_off_block = -1;
  int lag_rewrite_block = -1;
  int tap_burst_beat = -1;

  // junk on the input ports while tvalid is low
  logic [63:0] junk_state = 64'h0123_4567_89AB_CDEF;
  logic [67:0] junk_word;

  // observations
  longint window_accept_cycle [FRAME_BLOCKS];
  bit window_accept_valid [FRAME_BLOCKS];
  longint replay_ready_cycle [FRAME_BLOCKS];
  bit replay_ready_valid [FRAME_BLOCKS];
  longint llr_ready_cycle [FRAME_BLOCKS];
  bit llr_ready_valid [FRAME_BLOCKS];
  logic [7:0] chip_run_block = '0;
  bit chip_run_valid = 1'b0;
  int blocks_since_reset = 0;
  int cancel_slot = -1;
  int period_tap_cycles [FRAME_BLOCKS];
  int chip_run_count = 0;
  int live_boundaries = 0;
  longint last_boundary_cycle = 0;
  int chip_wait = 0;
  int chip_wait_max = 0;
  int stream_wait [3] = '{0, 0, 0};
  longint stream_wait_begin [3] = '{0, 0, 0};
  int passes_since_reset = 0;
  bit core_started = 1'b0;
  bit bus_started = 1'b0;
  bit events_done = 1'b1;

  // output pass state
  bit in_pass = 1'b0;
  int pass_entry = -1;
  int pass_beat = 0;
  logic [8:0] pass_key = '0;
  int pass_latency = 0;
  bit held_beat = 1'b0;
  logic [41:0] held_word = '0;
  int first_latency_min = 0;
  int first_latency_max = 0;
  int first_pass_total = 0;
  int cancel_latency_min = 0;
  int cancel_latency_max = 0;
  int resume_latency_min = 0;
  int resume_latency_max = 0;
  string cancelled_blocks = "";
  int cancel_pass_total = 0;

  // Report a check that failed; the run stops after a few
  function automatic void report_error(input string text);
    if (finished) begin
      return;
    end
    $display("ERROR core cycle %0d: %s", core_cycle, text);
    if (error_count == 0) begin
      first_error = text;
    end
    error_count++;
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  // Print a progress line
  function automatic void note(input string text);
    if (!finished) begin
      $display("%s", text);
    end
  endfunction

  // End the run with its verdict as the last line
  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail_now(input string text);
    report_error(text);
    finish_run();
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Cycle at which live beat k is due, counted from the stream start
  function automatic longint chip_due(input int beat);
    return (longint'(beat) * longint'(BLOCK_CYCLES)) / longint'(BLOCK_CHIPS);
  endfunction

  function automatic int block_add(input int block, input int count);
    return (block + count + 2 * FRAME_BLOCKS) % FRAME_BLOCKS;
  endfunction

  function automatic bit starts_slot(input int block);
    int position;
    position = block % TTI_BLOCKS;
    return position == 0 || position == 14 || position == 27;
  endfunction

  function automatic int slot_of(input int block);
    return (3 * block) / TTI_BLOCKS;
  endfunction

  function automatic string pass_name(input logic [8:0] key);
    if (key[8]) begin
      return $sformatf("%0d cancel", key[7:0]);
    end
    return $sformatf("%0d first", key[7:0]);
  endfunction

  // Case beat of a stream, with tlast and tuser where the port takes them
  function automatic logic [67:0] stream_beat(input int stream, input int beat);
    case (stream)
      TAP:     return {24'b0, tap_mem[beat]};
      REPLAY:  return {16'b0, replay_mem[beat]};
      default: return llr_mem[beat];
    endcase
  endfunction

  function automatic bit stream_last(input int stream, input logic [67:0] word);
    case (stream)
      TAP:     return word[38];
      REPLAY:  return word[48];
      default: return word[64];
    endcase
  endfunction

  function automatic int stream_tag(input int stream, input logic [67:0] word);
    case (stream)
      TAP:     return int'(word[37:32]);
      REPLAY:  return int'(word[47:40]);
      default: return int'(word[55:48]);
    endcase
  endfunction

  function automatic string stream_name(input int stream);
    case (stream)
      TAP:     return "s_tap";
      REPLAY:  return "s_replay";
      default: return "s_llr";
    endcase
  endfunction

  // Live beat k has been offered, or the live stream is exhausted
  function automatic bit live_reached(input logic [31:0] beat);
    return chip_offered > int'(beat) || chip_offered >= chip_beats;
  endfunction

  // clocks
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // Start hclk off the core edges; 20 ns against 12.121 ns is no integer ratio
  initial begin : bus_clock
    #(3.7);
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // Change the junk every cycle, from its own generator so the seeded stalls and gaps stay as they were
  always @(posedge core_clk) begin : junk_source
    logic [63:0] state;
    state = junk_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    junk_state <= state;
  end

  assign junk_word = {junk_state[63:60], junk_state};

  // watchdog
  always @(posedge core_clk) begin
    if (core_cycle > watchdog_limit) begin
      report_error($sformatf("watchdog: live beat %0d of %0d, tap beat %0d of %0d, replay beat %0d of %0d, llr beat %0d of %0d",
                             chip_next, chip_beats, source_beat[TAP], beat_count[TAP],
                             source_beat[REPLAY], beat_count[REPLAY], source_beat[LLR], beat_count[LLR]));
      finish_run();
    end
  end

  // live chip source and window tracking
  always @(posedge core_clk) begin : chip_source
    int next;
    int count;
    int blocks;
    int window;
    int slot;
    int bound;
    bit offer;
    bit moved;
    moved = s_chip_tvalid && s_chip_tready;
    next = chip_next + (moved ? 1 : 0);

    // Record chip 31 of block w + 1, which completes window w. After a reset the
    // first beat is no boundary, so the first window is the block after the next one.
    if (moved) begin
      count = chip_run_count;
      blocks = blocks_since_reset;
      if (!chip_run_valid || s_chip_tuser != chip_run_block) begin
        count = 0;
        blocks++;
        live_boundaries <= live_boundaries + 1;
        last_boundary_cycle <= core_cycle;
      end
      if (count == WINDOW_LAST_CHIP && blocks >= 3) begin
        window = block_add(int'(s_chip_tuser), -1);
        window_accept_cycle[window] <= core_cycle;
        window_accept_valid[window] <= 1'b1;

        // Follow the slot in HC: a pass whose slot is missing has the cancelled tap transforms first.
        // A period with cancellation off runs no cancelled tap transforms, so HC keeps its slot.
        if (case_word[CASE_CONTROL][1] && window != cancel_off_block) begin
          slot = cancel_slot;
          period_tap_cycles[window] <= slot != slot_of(block_add(window, -lag_blocks)) ? TAP_JOB_CYCLES : 0;
          slot = slot_of(block_add(window, -lag_blocks));
          if (starts_slot(block_add(window, 1 - lag_blocks))) begin
            slot = slot_of(block_add(window, 1 - lag_blocks));
          end
          cancel_slot <= slot;
        end
      end
      chip_run_block <= s_chip_tuser;
      chip_run_valid <= 1'b1;
      chip_run_count <= count + 1;
      blocks_since_reset <= blocks;
    end
    if (!core_rst_n) begin
      for (int block = 0; block < FRAME_BLOCKS; block++) begin
        window_accept_valid[block] <= 1'b0;
      end
      chip_run_valid <= 1'b0;
      blocks_since_reset <= 0;
      cancel_slot <= -1;
    end

    // Offer beat k from T0 + floor(k * 4125 / 192), or at once when it is overdue
    offer = streams_on && next < chip_beats && core_cycle + 1 >= stream_start_cycle + chip_due(next);
    s_chip_tvalid <= offer;
    if (offer) begin
      s_chip_tdata <= chip_mem[next][39:0];
      s_chip_tuser <= chip_mem[next][47:40];
      if (next + 1 > chip_offered) begin
        chip_offered <= next + 1;
      end
    end else begin
      s_chip_tdata <= junk_word[39:0];
      s_chip_tuser <= junk_word[47:40];
    end
    chip_next <= next;

    // Bound the time a live beat waits
    if (core_rst_n && s_chip_tvalid && !s_chip_tready) begin
      chip_wait <= chip_wait + 1;
      bound = passes_since_reset == 0 ? CHIP_WAIT_MAX_AFTER_RESET : CHIP_WAIT_MAX;
      if (chip_wait + 1 == bound + 1) begin
        report_error($sformatf("s_chip_tready low for more than %0d cycles at live beat %0d", bound, chip_next));
      end
      if (chip_wait + 1 > chip_wait_max) begin
        chip_wait_max <= chip_wait + 1;
      end
    end else begin
      chip_wait <= 0;
    end
  end

  // tap, replay and LLR sources
  assign s_tap_tvalid    = source_valid[TAP];
  assign s_tap_tdata     = source_valid[TAP] ? source_word[TAP][31:0] : junk_word[31:0];
  assign s_tap_tuser     = source_valid[TAP] ? source_word[TAP][37:32] : junk_word[37:32];
  assign s_tap_tlast     = source_valid[TAP] ? source_word[TAP][38] : junk_word[38];
  assign s_replay_tvalid = source_valid[REPLAY];
  assign s_replay_tdata  = source_valid[REPLAY] ? source_word[REPLAY][39:0] : junk_word[39:0];
  assign s_replay_tuser  = source_valid[REPLAY] ? source_word[REPLAY][47:40] : junk_word[47:40];
  assign s_replay_tlast  = source_valid[REPLAY] ? source_word[REPLAY][48] : junk_word[48];
  assign s_llr_tvalid    = source_valid[LLR];
  assign s_llr_tdata     = source_valid[LLR] ? source_word[LLR][47:0] : junk_word[47:0];
  assign s_llr_tuser     = source_valid[LLR] ? source_word[LLR][63:48] : junk_word[63:48];
  assign s_llr_tlast     = source_valid[LLR] ? source_word[LLR][64] : junk_word[64];
  assign source_ready[TAP]    = s_tap_tready;
  assign source_ready[REPLAY] = s_replay_tready;
  assign source_ready[LLR]    = s_llr_tready;

  always @(posedge core_clk) begin : stream_sources
    int beat;
    int window;
    int trial_beat;
    int trial_sent;
    int tag;
    bit moved;
    bit offer;
    for (int stream = 0; stream < 3; stream++) begin
      moved = source_valid[stream] && source_ready[stream];

      // Record when each replay and LLR window is ready, from its last beat
      if (moved && streams_on && stream != TAP && stream_last(stream, source_word[stream])) begin
        tag = stream_tag(stream, source_word[stream]);
        if (stream == REPLAY && !replay_ready_valid[tag]) begin
          replay_ready_cycle[tag] <= core_cycle + REPLAY_READY_DELAY;
          replay_ready_valid[tag] <= 1'b1;
        end
        if (stream == LLR && !llr_ready_valid[tag]) begin
          llr_ready_cycle[tag] <= core_cycle + LLR_READY_DELAY;
          llr_ready_valid[tag] <= 1'b1;
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (stream == LLR && source_window[stream] == hold_window[slot]) begin
            hold_accept[slot] <= core_cycle;
          end
        end
        if (placed(stream, source_window[stream])) begin
          place_accept[source_window[stream]] <= core_cycle;
        end

        // The early tlast drops the pass; the paused LLR window must be half received then
        if (stream == REPLAY && tag == malformed_block) begin
          pause_release <= core_cycle + PAUSE_AFTER_DROP;
          pause_seen <= source_window[LLR] == paused_window && source_beat[LLR] == paused_beat && !source_valid[LLR];
        end
      end

      // Bound the waits: a tap set one slot, a replay or LLR window one period from its own period
      if (core_rst_n && source_valid[stream] && !source_ready[stream]) begin
        stream_wait[stream] <= stream_wait[stream] + 1;
        if (stream_wait[stream] == 0) begin
          stream_wait_begin[stream] <= core_cycle;
        end
        if (stream == TAP && stream_wait[stream] == TAP_WAIT_MAX) begin
          report_error($sformatf("s_tap_tready low for more than %0d cycles at tap beat %0d", TAP_WAIT_MAX, source_beat[stream]));
        end

        // A cancelled set never waits for a place
        if (stream == TAP && streams_on && stream_wait[stream] == BLOCK_CYCLES && source_word[stream][37]
            && source_beat[stream] == window_start[TAP][source_window[stream]]) begin
          report_error($sformatf("cancelled tap set for slot %0d waited more than %0d cycles for its first beat",
                                 source_word[stream][36:32], BLOCK_CYCLES));
        end
        if (stream != TAP && streams_on) begin
          check_window_wait(stream);
        end
      end else begin
        stream_wait[stream] <= 0;
      end

      if (stream == TAP && !streams_on) begin

        // Send the bench's own tap sets around configuration resets
        trial_beat = trial_tap_beat + (moved ? 1 : 0);
        trial_sent = trial_tap_sent;
        if (trial_beat == TAP_SET_BEATS) begin
          trial_sent++;
          trial_beat = 0;
        end
        offer = trial_tap_requests > trial_sent || (source_valid[stream] && !moved);
        source_valid[stream] <= offer;
        if (offer) begin
          source_word[stream] <= {29'b0, trial_beat == TAP_SET_BEATS - 1, 6'd0, 16'(trial_beat * 75), 16'(trial_beat * 131)};
        end
        trial_tap_beat <= trial_beat;
        trial_tap_sent <= trial_sent;
      end else begin
        beat = source_beat[stream] + (moved ? 1 : 0);
        window = source_window[stream];
        if (window < window_count[stream] && beat >= window_start[stream][window + 1]) begin
          window++;
        end

        // Start a window once its live beat has gone out, then send back to back
        offer = streams_on && beat < beat_count[stream];
        if (offer && beat == window_start[stream][window]) begin
          offer = live_reached(offer_mem[stream][window]);
        end

        // Hold the paused LLR window halfway until the replayed window has dropped its pass
        if (offer && stream == LLR && window == paused_window && beat == paused_beat) begin
          offer = pause_release != 0 && core_cycle + 1 >= pause_release;
        end

        // Hold the last LLR beat of a placed window until its cycle
        if (offer && stream == LLR) begin
          for (int slot = 0; slot < 2; slot++) begin
            if (window == hold_window[slot] && beat == window_start[stream][window + 1] - 1) begin
              offer = hold_target[slot] != 0 && core_cycle + 1 >= hold_target[slot];
            end
          end
        end
        if (offer && gap_percent > 0 && !(source_valid[stream] && !moved)) begin
          offer = !chance(gap_percent);
        end

        // Offer the last beat of a placed window in exactly its cycle, gap or not
        if (streams_on && placed(stream, window) && beat == window_start[stream][window + 1] - 1
            && !(source_valid[stream] && !moved)) begin
          offer = place_target[window] != 0 && core_cycle + 1 >= place_target[window];
        end
        if (source_valid[stream] && !moved) begin
          offer = 1'b1;
        end
        source_valid[stream] <= offer;
        if (offer) begin
          source_word[stream] <= stream_beat(stream, beat);
        end
        source_beat[stream] <= beat;
        source_window[stream] <= window;
      end
    end

    // A core reset drops every window received
    if (!core_rst_n) begin
      for (int block = 0; block < FRAME_BLOCKS; block++) begin
        replay_ready_valid[block] <= 1'b0;
        llr_ready_valid[block] <= 1'b0;
      end
    end
  end

  function automatic bit placed(input int stream, input int window);
    return stream == LLR && window < window_count[stream] && place_mem[window][31:0] != NOT_CHECKED;
  endfunction

  function automatic void check_window_wait(input int stream);
    int block;
    longint since;
    block = block_add(stream_tag(stream, source_word[stream]), lag_blocks);
    if (!window_accept_valid[block] || stream_wait[stream] == 0) begin
      return;
    end
    since = stream_wait_begin[stream];
    if (window_accept_cycle[block] + PERIOD_START > since) begin
      since = window_accept_cycle[block] + PERIOD_START;
    end
    if (core_cycle - since == BLOCK_CYCLES + 1) begin
      report_error($sformatf("%s_tready low for more than one block period in the period of block %0d, beat %0d",
                             stream_name(stream), block, source_beat[stream]));
    end
  endfunction

  // m_eq sink, protocol and pass checker
  always @(posedge core_clk) begin : eq_sink
    logic [41:0] word;
    bit moved;
    moved = m_eq_tvalid && m_eq_tready;
    word = {m_eq_tlast, m_eq_tuser, m_eq_tdata};

    if (!core_rst_n) begin
      if (core_started && m_eq_tvalid) begin
        report_error("m_eq_tvalid high during core reset");
      end
      if (in_pass) begin
        note($sformatf("OUTPUT pass %s cut by core reset after %0d beats", pass_name(pass_key), pass_beat));
      end
      in_pass = 1'b0;
      held_beat = 1'b0;
      passes_since_reset <= 0;
    end else begin
      if (core_started && ($isunknown(m_eq_tvalid) || (m_eq_tvalid && $isunknown({m_eq_tlast, m_eq_tuser})))) begin
        report_error("m_eq control unknown after reset");
      end

      // Hold a beat until it moves, and keep tvalid high inside a pass
      if (held_beat && (!m_eq_tvalid || word != held_word)) begin
        report_error($sformatf("m_eq beat changed before it moved, pass %s beat %0d", pass_name(pass_key), pass_beat));
      end else if (in_pass && !m_eq_tvalid) begin
        report_error($sformatf("m_eq_tvalid low inside pass %s before beat %0d", pass_name(pass_key), pass_beat));
      end
      held_beat = m_eq_tvalid && !m_eq_tready;
      held_word = word;

      if (m_eq_tvalid && !in_pass) begin
        start_pass();
      end
      if (moved) begin
        check_beat();
      end
    end

    m_eq_tready <= stall_percent == 0 ? 1'b1 : !chance(stall_percent);

    // Hold the sink for 4,500 cycles from the first beat of one first pass
    if (stall_block >= 0 && window_accept_valid[stall_block]
        && core_cycle + 1 >= window_accept_cycle[stall_block] + case_word[CASE_FIRST_LATENCY]
        && core_cycle + 1 < window_accept_cycle[stall_block] + case_word[CASE_FIRST_LATENCY] + SINK_STALL_CYCLES) begin
      m_eq_tready <= 1'b0;
    end
  end

  // First beat of a pass: find its entry and check the latency
  task automatic start_pass();
    logic [8:0] key;
    int block;
    int live_block;
    longint reference;
    int latency;
    key = m_eq_tuser;
    block = int'(key[7:0]);
    pass_entry = -1;
    for (int entry = 0; entry < pass_count; entry++) begin
      if (pass_entry < 0 && pass_mem[entry][8:0] == key && !pass_started[entry]) begin
        pass_entry = entry;
      end
    end
    if (pass_entry < 0) begin
      report_error($sformatf("m_eq pass %s is not in the case or came twice", pass_name(key)));
    end else begin
      pass_started[pass_entry] = 1'b1;
      if (pass_forbidden[pass_entry]) begin
        report_error($sformatf("m_eq pass %s should have been dropped", pass_name(key)));
      end
    end
    in_pass = 1'b1;
    pass_key = key;
    pass_beat = 0;
    passes_since_reset <= passes_since_reset + 1;

    // First pass from its last live chip, cancellation from its reference cycle
    if (!key[8]) begin
      if (!window_accept_valid[block]) begin
        report_error($sformatf("pass %s started with no window completion seen", pass_name(key)));
        return;
      end
      latency = int'(core_cycle - window_accept_cycle[block]);
      if (latency != int'(case_word[CASE_FIRST_LATENCY])) begin
        report_error($sformatf("pass %s first beat %0d cycles after its last live chip (cycle %0d), expected %0d",
                               pass_name(key), latency, window_accept_cycle[block], case_word[CASE_FIRST_LATENCY]));
      end
      if (first_pass_total == 0 || latency < first_latency_min) begin
        first_latency_min = latency;
      end
      if (first_pass_total == 0 || latency > first_latency_max) begin
        first_latency_max = latency;
      end
      first_pass_total++;
    end else begin
      live_block = block_add(block, lag_blocks);
      if (!window_accept_valid[live_block] || !replay_ready_valid[block] || !llr_ready_valid[block]) begin
        report_error($sformatf("pass %s started before its window %0d, replayed window or LLR window was seen (%0d%0d%0d)",
                               pass_name(key), live_block, window_accept_valid[live_block],
                               replay_ready_valid[block], llr_ready_valid[block]));
        return;
      end
      reference = window_accept_cycle[live_block] + PERIOD_START + FIRST_PASS_CYCLES
                + (SPLIT ? 0 : period_tap_cycles[live_block]);
      if (replay_ready_cycle[block] > reference) begin
        reference = replay_ready_cycle[block];
      end
      if (llr_ready_cycle[block] > reference) begin
        reference = llr_ready_cycle[block];
      end
      latency = int'(core_cycle - reference);
      pass_latency = latency;

      // A pass whose timer expired while the stalled pass was still going out follows it
      if (block == waiting_block) begin
        if (latency <= int'(case_word[CASE_CANCEL_LATENCY]) || core_cycle - last_pass_end > WAITING_PASS_GAP) begin
          report_error($sformatf("pass %s started %0d cycles after the stalled pass ended, latency %0d",
                                 pass_name(key), core_cycle - last_pass_end, latency));
        end
        note($sformatf("OUTPUT pass %s waited for the stalled sink, latency %0d", pass_name(key), latency));
        return;
      end
      // At width 2 the timer runs from the resume behind the next period's first pass
      if (SPLIT) begin
        check_resume(key, block_add(live_block, 1));
      end else if (latency != int'(case_word[CASE_CANCEL_LATENCY])) begin
        report_error($sformatf("pass %s first beat %0d cycles after its reference cycle %0d (S %0d, taps %0d, replay %0d, llr %0d), expected %0d",
                               pass_name(key), latency, reference, window_accept_cycle[live_block] + PERIOD_START,
                               period_tap_cycles[live_block], replay_ready_cycle[block], llr_ready_cycle[block],
                               case_word[CASE_CANCEL_LATENCY]));
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (block == hold_block[slot]
            && reference != window_accept_cycle[live_block] + PERIOD_START + LATEST_OFFSET - period_tap_cycles[live_block]) begin
          report_error($sformatf("pass %s placed at the latest reference cycle but its reference is %0d", pass_name(key), reference));
        end
      end
      cancelled_blocks = {cancelled_blocks, $sformatf(" %0d", block)};
      if (cancel_pass_total == 0 || latency < cancel_latency_min) begin
        cancel_latency_min = latency;
      end
      if (cancel_pass_total == 0 || latency > cancel_latency_max) begin
        cancel_latency_max = latency;
      end
      cancel_pass_total++;
    end
    pass_latency = latency;
  endtask

  // Check a resumed pass against the next period's start
  task automatic check_resume(input logic [8:0] key, input int next_block);
    longint resume;
    int latency;
    if (!window_accept_valid[next_block]) begin
      report_error($sformatf("pass %s sent with no completion of window %0d seen", pass_name(key), next_block));
      return;
    end
    resume = window_accept_cycle[next_block] + PERIOD_START + FIRST_PASS_CYCLES;
    latency = int'(core_cycle - resume);
    if (latency != int'(case_word[CASE_CANCEL_LATENCY])) begin
      report_error($sformatf("pass %s first beat %0d cycles after its resume at cycle %0d (window %0d), expected %0d",
                             pass_name(key), latency, resume, next_block, case_word[CASE_CANCEL_LATENCY]));
    end
    if (cancel_pass_total == 0 || latency < resume_latency_min) begin
      resume_latency_min = latency;
    end
    if (cancel_pass_total == 0 || latency > resume_latency_max) begin
      resume_latency_max = latency;
    end
  endtask

  // Compare one m_eq beat with the model's
  task automatic check_beat();
    logic [43:0] expected;
    int beat;
    beat = pass_beat;
    if (pass_entry >= 0) begin
      expected = expected_mem[pass_entry * PASS_BEATS + beat];
      if (m_eq_tdata != expected[31:0] || m_eq_tuser != expected[40:32] || m_eq_tlast != expected[41]) begin
        report_error($sformatf("pass %s beat %0d: tdata %08h tuser %03h tlast %0d, expected tdata %08h tuser %03h tlast %0d",
                               pass_name(pass_key), beat, m_eq_tdata, m_eq_tuser, m_eq_tlast,
                               expected[31:0], expected[40:32], expected[41]));
      end
    end else if (m_eq_tuser != pass_key || m_eq_tlast != (beat == PASS_BEATS - 1)) begin
      report_error($sformatf("pass %s beat %0d: tuser %03h tlast %0d", pass_name(pass_key), beat, m_eq_tuser, m_eq_tlast));
    end
    if (beat == PASS_BEATS - 1) begin
      in_pass = 1'b0;
      last_pass_end = core_cycle;
      if (pass_entry >= 0) begin
        pass_complete[pass_entry] = 1'b1;
      end
      note($sformatf("OUTPUT pass %s done at core cycle %0d, latency %0d", pass_name(pass_key), core_cycle, pass_latency));
    end
    pass_beat = beat + 1;
  endtask

  // control outputs
  always @(posedge core_clk) begin : core_outputs
    if (!core_rst_n) begin
      if (core_started && (s_chip_tready || s_replay_tready || s_tap_tready || s_llr_tready)) begin
        report_error("an input tready is high during core reset");
      end
    end else if (core_started && $isunknown({s_chip_tready, s_replay_tready, s_tap_tready, s_llr_tready})) begin
      report_error("an input tready is unknown after reset");
    end
  end

  always @(posedge hclk) begin : bus_outputs
    if (!hresetn) begin
      if (bus_started && (!ahb_hreadyout || ahb_irq)) begin
        report_error("ahb_hreadyout low or ahb_irq high during hclk reset");
      end
    end else if (bus_started && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) begin
      report_error("AHB control output unknown after reset");
    end
  end

  // Pick two placed LLR windows for the late run, in periods with no tap transforms
  task automatic place_late_windows();
    int block;
    int found;
    int window;
    bit previous;
    found = 0;
    for (int entry = 0; entry < pass_count && found < 2; entry++) begin
      block = int'(pass_mem[entry][7:0]);
      if (!pass_mem[entry][8] || !pass_mem[entry][9]) begin
        continue;
      end
      if (starts_slot(block) || starts_slot(block_add(block, 1)) || starts_slot(block_add(block, lag_blocks + 1))) begin
        continue;
      end
      if (found == 1 && block_add(block, -hold_block[0]) < 2) begin
        continue;
      end
      // An earlier cancellation in the same slot leaves that slot's spectra in HC
      previous = 1'b0;
      for (int other = 0; other < entry; other++) begin
        if (pass_mem[other][8] && slot_of(int'(pass_mem[other][7:0])) == slot_of(block)) begin
          previous = 1'b1;
        end
      end
      window = -1;
      for (int index = 0; index < window_count[LLR]; index++) begin
        if (window < 0 && stream_tag(LLR, stream_beat(LLR, window_start[LLR][index])) == block) begin
          window = index;
        end
      end
      if (!previous || window < 0) begin
        continue;
      end
      hold_block[found] = block;
      hold_window[found] = window;
      found++;
    end
    if (found < 2) begin
      fail_now("late: the case has no two cancellation passes in periods without tap transforms");
    end

    // The second window comes one cycle late, so its pass is dropped
    pass_required[hold_pass_entry(1)] = 1'b0;
    pass_forbidden[hold_pass_entry(1)] = 1'b1;
    if (expected_counter[CASE_CANCEL_DROPPED] != NOT_CHECKED) begin
      expected_counter[CASE_CANCEL_DROPPED] += 1;
    end
    if (expected_counter[CASE_CANCEL_DONE] != NOT_CHECKED) begin
      expected_counter[CASE_CANCEL_DONE] -= 1;
    end
    note($sformatf("LATE LLR window of block %0d ready at the latest reference cycle, block %0d one cycle later",
                   hold_block[0], hold_block[1]));
  endtask

  // Stall the sink on the second first pass; both passes of the next period then find
  // their reorder-buffer half still full and are dropped
  task automatic place_sink_stall();
    int found;
    int first_entry;
    int next_entry;
    int cancel_entry;
    int waiting_entry;
    found = 0;
    for (int entry = 0; entry < pass_count && found < 2; entry++) begin
      if (!pass_mem[entry][8] && pass_mem[entry][9]) begin
        stall_block = int'(pass_mem[entry][7:0]);
        found++;
      end
    end
    next_entry = find_entry({1'b0, 8'(block_add(stall_block, 1))});
    cancel_entry = find_entry({1'b1, 8'(block_add(stall_block, 1 - lag_blocks))});
    waiting_entry = find_entry({1'b1, 8'(block_add(stall_block, -lag_blocks))});
    if (found < 2 || next_entry < 0 || cancel_entry < 0 || waiting_entry < 0) begin
      fail_now("stalls: the case has no three periods of passes for the sink stall");
    end
    waiting_block = block_add(stall_block, -lag_blocks);
    foreach (expected_counter[index]) begin
      if (expected_counter[index] == NOT_CHECKED) begin
        continue;
      end
      if (index == CASE_BLOCKS_DONE || index == CASE_CANCEL_DONE) begin
        expected_counter[index] -= 1;
      end
      if (index == CASE_LIVE_DROPPED || index == CASE_CANCEL_DROPPED) begin
        expected_counter[index] += 1;
      end
    end
    pass_required[next_entry] = 1'b0;
    pass_forbidden[next_entry] = 1'b1;
    pass_required[cancel_entry] = 1'b0;
    pass_forbidden[cancel_entry] = 1'b1;
    expected_output_late = 1;
    note($sformatf("STALL m_eq held for %0d cycles from pass %0d first, so passes %0d first and %0d cancel are dropped",
                   SINK_STALL_CYCLES, stall_block, block_add(stall_block, 1), block_add(stall_block, 1 - lag_blocks)));
  endtask

  function automatic int find_entry(input logic [8:0] key);
    for (int entry = 0; entry < pass_count; entry++) begin
      if (pass_mem[entry][8:0] == key && pass_mem[entry][9]) begin
        return entry;
      end
    end
    return -1;
  endfunction

  function automatic int hold_pass_entry(input int slot);
    for (int entry = 0; entry < pass_count; entry++) begin
      if (pass_mem[entry][8:0] == {1'b1, 8'(hold_block[slot])}) begin
        return entry;
      end
    end
    return 0;
  endfunction

  function automatic void adjust_counter(input int index, input int change);
    if (expected_counter[index] != NOT_CHECKED) begin
      expected_counter[index] += change;
    end
  endfunction

  // Take a cancellation pass out of the expected output, counted as dropped or not
  function automatic void expect_no_cancel(input int block, input bit dropped);
    int entry;
    entry = find_entry({1'b1, 8'(block)});
    if (entry < 0) begin
      fail_now($sformatf("case: no required cancellation pass of block %0d", block));
      return;
    end
    pass_required[entry] = 1'b0;
    pass_forbidden[entry] = 1'b1;
    adjust_counter(CASE_CANCEL_DONE, -1);
    if (dropped) begin
      adjust_counter(CASE_CANCEL_DROPPED, 1);
    end
  endfunction

  function automatic int find_window(input int stream, input int block);
    for (int window = 0; window < window_count[stream]; window++) begin
      if (stream_tag(stream, stream_beat(stream, window_start[stream][window])) == block) begin
        return window;
      end
    end
    return -1;
  endfunction

  // Live beat of a chip in a block, or -1 when the block is not in the case
  function automatic int live_beat_at(input int block, input int chip);
    for (int beat = 0; beat < chip_beats; beat++) begin
      if (int'(chip_mem[beat][47:40]) == block) begin
        return beat + chip;
      end
    end
    return -1;
  endfunction

  // Cut a replayed window short, with tlast on its last kept beat
  task automatic cut_replay_window(input int window, input int beats);
    int start;
    int removed;
    start = window_start[REPLAY][window];
    removed = window_start[REPLAY][window + 1] - start - beats;
    replay_mem[start + beats - 1][48] = 1'b1;
    for (int beat = start + beats; beat < beat_count[REPLAY]; beat++) begin
      replay_mem[beat] = beat + removed < beat_count[REPLAY] ? replay_mem[beat + removed] : '1;
    end
    beat_count[REPLAY] -= removed;
    for (int later = window + 1; later <= window_count[REPLAY]; later++) begin
      window_start[REPLAY][later] -= removed;
    end
  endtask

  // Send a copy of a tap set for another slot behind the case's sets
  task automatic append_tap_set(input int source, input int slot, input int offer);
    int start;
    int length;
    int window;
    start = window_start[TAP][source];
    length = window_start[TAP][source + 1] - start;
    window = window_count[TAP];
    for (int beat = 0; beat < length; beat++) begin
      tap_mem[beat_count[TAP] + beat] = tap_mem[start + beat];
      tap_mem[beat_count[TAP] + beat][36:32] = 5'(slot);
    end
    window_start[TAP][window] = beat_count[TAP];
    beat_count[TAP] += length;
    window_count[TAP] = window + 1;
    window_start[TAP][window + 1] = beat_count[TAP];
    offer_mem[TAP][window] = offer;
  endtask

  // Fill both cancelled places with the live and next live slot, then send one more cancelled set.
  // It must replace the older set at once; the passes go on from HC, which already holds their slot.
  task automatic inject_cancelled_sets();
    int source;
    int offer;
    int slot;
    source = -1;
    for (int window = 0; window < window_count[TAP]; window++) begin
      if (stream_beat(TAP, window_start[TAP][window])[37]
          && window_start[TAP][window + 1] - window_start[TAP][window] == TAP_SET_BEATS) begin
        source = window;
      end
    end
    offer = live_beat_at(block_add(first_window, 2), 0);
    if (source < 0 || offer < 0) begin
      fail_now("late: the case has no cancelled tap set to copy");
      return;
    end
    slot = slot_of(first_window);
    append_tap_set(source, (slot + 1) % 15, offer);
    append_tap_set(source, (slot + 2) % 15, offer);
    note($sformatf("TAPS cancelled sets for slots %0d and %0d sent from live beat %0d, the second replaces the older place",
                   (slot + 1) % 15, (slot + 2) % 15, offer));
  endtask

  // Cut the first period's replayed window short. Its pass is dropped while
  // the cancelled tap transforms that must run before it are still waiting.
  task automatic cut_first_replay_window();
    int block;
    int window;
    block = block_add(first_window, -lag_blocks);
    window = find_window(REPLAY, block);
    if (window < 0) begin
      fail_now("malformed_first: the case has no replayed window for the first period");
      return;
    end
    cut_replay_window(window, MALFORMED_BEATS);
    expect_no_cancel(block, 1'b1);
    adjust_counter(CASE_WINDOW_DISCARDED, 1);
    note($sformatf("MALFORMED replayed window of block %0d ends after %0d beats", block, MALFORMED_BEATS));
  endtask

  // tti: tap sets offered early, a malformed replayed window while its LLR window is half
  // received, and cancellation off for the period before a cancelled slot change
  task automatic place_tti_events();
    int window;
    int block;
    int next_window;

    // Offer every later tap set once the first window is complete; the live set for slot 0 must
    // then wait for a place until slot 14 is live
    if (tap_burst_beat < 0) begin
      tap_burst_beat = live_beat_at(block_add(first_window, 1), WINDOW_LAST_CHIP + 9);
    end
    for (int set = 0; set < window_count[TAP]; set++) begin
      if (offer_mem[TAP][set] > tap_burst_beat) begin
        offer_mem[TAP][set] = tap_burst_beat;
      end
    end
    note($sformatf("TAPS every later tap set offered from live beat %0d", tap_burst_beat));

    // Cut the replayed window of the second period, and pause its LLR window halfway
    block = block_add(first_window, 1);
    malformed_block = block_add(block, -lag_blocks);
    window = find_window(REPLAY, malformed_block);
    paused_window = find_window(LLR, malformed_block);
    if (!starts_slot(block_add(block, 1)) || window < 0 || paused_window < 0) begin
      fail_now("tti: the second period has no live tap transforms or no windows");
      return;
    end
    cut_replay_window(window, MALFORMED_BEATS);
    paused_beat = window_start[LLR][paused_window] + PAUSED_LLR_BEAT;
    expect_no_cancel(malformed_block, 1'b1);
    adjust_counter(CASE_WINDOW_DISCARDED, 1);
    note($sformatf("MALFORMED replayed window of block %0d ends after %0d beats, its LLR window pauses at beat %0d",
                   malformed_block, MALFORMED_BEATS, PAUSED_LLR_BEAT));

    // Turn cancellation off for the period whose next block starts a cancelled slot
    for (int period = block_add(first_window, 3); cancel_off_block < 0; period = block_add(period, 1)) begin
      if (find_entry({1'b1, 8'(block_add(period, 1 - lag_blocks))}) < 0) begin
        fail_now("tti: no cancelled slot change inside the case");
        return;
      end
      if (starts_slot(block_add(period, 1 - lag_blocks))) begin
        cancel_off_block = period;
      end
    end
    expect_no_cancel(block_add(cancel_off_block, -lag_blocks), 1'b0);

    // Offer the next period's windows after its window completes, when cancellation is on again
    for (int stream = REPLAY; stream <= LLR; stream++) begin
      next_window = find_window(stream, block_add(cancel_off_block, 1 - lag_blocks));
      offer_mem[stream][next_window] += WINDOW_LAST_CHIP + 1;
    end
    note($sformatf("CANCEL off for the period of block %0d, so its cancelled tap transforms move to the next period",
                   cancel_off_block));
  endtask

  // Set the cycle of each held LLR beat once its period has started
  always @(posedge core_clk) begin : late_placement
    int live_block;
    for (int window = 0; window < window_count[LLR]; window++) begin
      if (placed(LLR, window) && place_target[window] == 0) begin
        live_block = block_add(stream_tag(LLR, stream_beat(LLR, window_start[LLR][window])), lag_blocks);
        if (window_accept_valid[live_block] && window_accept_cycle[live_block] > stream_start_cycle) begin
          place_target[window] <= window_accept_cycle[live_block] + PERIOD_START + longint'(place_mem[window][31:0]);
        end
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (hold_block[slot] >= 0 && hold_target[slot] == 0) begin
        live_block = block_add(hold_block[slot], lag_blocks);
        if (window_accept_valid[live_block] && window_accept_cycle[live_block] > stream_start_cycle) begin
          hold_target[slot] <= window_accept_cycle[live_block] + PERIOD_START + LATEST_OFFSET - period_tap_cycles[live_block]
                               - LLR_READY_DELAY + slot;
        end
      end
    end
  end

  // AHB-Lite master: one single transfer, with the data phase's wait and ERROR cycles
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, input int waits_allowed,
                              output logic [31:0] read_data, output bit error, input bit at_once = 1'b0);
    int waits;

    // Change bus inputs only at the falling edge. Verilator applies a change made by a
    // process that resumes on a rising edge before the slave samples that edge.
    if (!at_once) begin
      @(negedge hclk);
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_hburst <= 3'(next_random());
    ahb_hprot <= 4'(next_random());

    // Hold the address phase until hready is high at a rising edge
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hready) begin
        break;
      end
      waits++;
      if (waits > waits_allowed) begin
        fail_now($sformatf("AHB address phase at %03h: hready low for %0d cycles", address, waits));
      end
    end
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? write_data : next_random();
    waits = 0;
    error = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout) begin
        break;
      end
      if (ahb_hresp) begin
        error = 1'b1;
        @(posedge hclk);
        if (!ahb_hreadyout || !ahb_hresp) begin
          report_error($sformatf("AHB ERROR response at %03h not two cycles", address));
        end
        break;
      end
      waits++;
      if (waits > waits_allowed) begin
        fail_now($sformatf("AHB transfer at %03h (write %0d): %0d wait cycles", address, write, waits));
      end
    end
    if (!error && ahb_hresp) begin
      report_error($sformatf("AHB ERROR response at %03h in one cycle", address));
      error = 1'b1;
    end
    read_data = ahb_hrdata;
  endtask

  // A first access after an hclk reset starts at once and may wait for the block to leave reset
  task automatic register_read(input logic [11:0] address, output logic [31:0] data, input bit first_access = 1'b0);
    bit error;
    ahb_transfer(1'b0, address, 3'd2, '0, first_access ? 8 : 0, data, error, first_access);
    if (error) begin
      report_error($sformatf("read of %03h got ERROR", address));
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, 3'd2, data, 0, unused, error);
    if (error) begin
      report_error($sformatf("write of %03h got ERROR", address));
    end
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected, input string what,
                                input bit first_access = 1'b0);
    logic [31:0] data;
    register_read(address, data, first_access);
    if (data !== expected) begin
      report_error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic register_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] data;
    bit error;
    ahb_transfer(write, address, size, 32'h0000_0055, 0, data, error);
    if (!error) begin
      report_error($sformatf("transfer at %03h (write %0d, hsize %0d) got OKAY, expected ERROR", address, write, size));
    end
  endtask

  // Wait until the core is out of reset, configured and no transfer is pending
  task automatic wait_configured(input string what, input int reads_allowed = 200);
    logic [31:0] status;
    for (int attempt = 0; attempt < reads_allowed; attempt++) begin
      register_read(REG_STATUS, status);
      if (status[2:0] == STATUS_READY) begin
        return;
      end
    end
    fail_now($sformatf("%s: STATUS stays %08h, expected the core configured and no transfer busy", what, status));
  endtask

  // Reset values, read-back and ERROR responses
  task automatic check_registers();
    logic [31:0] data;
    register_check(REG_ID, ID_VALUE, "reset value");
    register_check(REG_CONTROL, 32'd0, "reset value");
    register_check(REG_LAG, LAG_RESET, "reset value");
    register_check(REG_SCRAMBLING_INIT, SCRAMBLING_RESET, "reset value");
    register_check(REG_IRQ_STATUS, 32'd0, "reset value");
    register_check(REG_IRQ_ENABLE, 32'd0, "reset value");
    for (logic [11:0] address = REG_BLOCKS_DONE; address <= REG_ENGINE_CYCLES_MAX; address += 4) begin
      register_check(address, 32'd0, "reset value");
    end
    register_read(REG_STATUS, data);
    if (data[0] || data[31:3] != 0) begin
      report_error($sformatf("STATUS reads %08h after reset", data));
    end

    // Write all ones and patterns; unused bits read 0
    register_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    register_check(REG_IRQ_ENABLE, 32'h0000_001F, "read-back");
    register_write(REG_IRQ_ENABLE, 32'h0000_000A);
    register_check(REG_IRQ_ENABLE, 32'h0000_000A, "read-back");
    register_write(REG_SCRAMBLING_INIT, 32'hFFFF_FFFF);
    register_check(REG_SCRAMBLING_INIT, 32'h0003_FFFF, "read-back");
    register_write(REG_SCRAMBLING_INIT, 32'h1234_5A5A);
    register_check(REG_SCRAMBLING_INIT, 32'h0000_5A5A, "read-back");
    register_write(REG_LAG, 32'hFFFF_FFE3);
    register_check(REG_LAG, 32'd99, "read-back");
    register_write(REG_LAG, 32'd1);
    register_check(REG_LAG, 32'd1, "read-back");
    register_write(REG_CONTROL, 32'hFFFF_FFFE);
    register_check(REG_CONTROL, 32'd2, "read-back");
    register_write(REG_CONTROL, 32'd0);
    register_check(REG_CONTROL, 32'd0, "read-back");
    register_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    register_check(REG_IRQ_STATUS, 32'd0, "write 1 to a clear IRQ_STATUS bit");

    // Out of range, read-only and narrow transfers get ERROR and change nothing
    register_error(1'b0, 12'h040, 3'd2);
    register_error(1'b1, 12'h040, 3'd2);
    register_error(1'b0, 12'hFFC, 3'd2);
    register_error(1'b1, REG_ID, 3'd2);
    register_error(1'b1, REG_STATUS, 3'd2);
    register_error(1'b1, REG_BLOCKS_DONE, 3'd2);
    register_error(1'b1, REG_ENGINE_CYCLES_MAX, 3'd2);
    register_error(1'b0, REG_LAG, 3'd1);
    register_error(1'b1, REG_LAG, 3'd0);
    register_error(1'b1, REG_IRQ_ENABLE, 3'd1);
    register_error(1'b1, REG_CONTROL, 3'd3);
    register_check(REG_ID, ID_VALUE, "after a write to ID");
    register_check(REG_BLOCKS_DONE, 32'd0, "after a write to BLOCKS_DONE");
    register_check(REG_ENGINE_CYCLES_MAX, 32'd0, "after a write to ENGINE_CYCLES_MAX");
    register_check(REG_LAG, 32'd1, "after a byte write");
    register_check(REG_IRQ_ENABLE, 32'h0000_000A, "after a halfword write");
    register_check(REG_CONTROL, 32'd0, "after an hsize 3 write");
    wait_configured("after the register checks");
    note("REGISTERS reset values, read-back and ERROR responses checked");
  endtask

  // Program the case configuration, enable last
  task automatic configure();
    register_write(REG_LAG, case_word[CASE_LAG]);
    register_write(REG_SCRAMBLING_INIT, case_word[CASE_SCRAMBLING_INIT]);
    register_write(REG_CONTROL, case_word[CASE_CONTROL]);
    register_write(REG_IRQ_ENABLE, 32'(IRQ_ALL));
    wait_configured("configuration");
    check_configuration("configuration");
  endtask

  task automatic check_configuration(input string what);
    register_check(REG_LAG, case_word[CASE_LAG], what);
    register_check(REG_SCRAMBLING_INIT, case_word[CASE_SCRAMBLING_INIT], what);
    register_check(REG_CONTROL, case_word[CASE_CONTROL], what);
  endtask

  // Reset pulses at the minimum length, asserted off the clock edge
  task automatic core_reset_pulse(input int cycles);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    #(core_period_ns * cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic hclk_reset_pulse(input int cycles);
    #(HCLK_PERIOD_NS * 0.35);
    hresetn = 1'b0;
    #(HCLK_PERIOD_NS * cycles);
    hresetn = 1'b1;
  endtask

  // Read the registers that an hclk reset clears, starting in the first cycle after it
  task automatic check_after_hclk_reset(input string what);
    logic [31:0] data;
    int boundaries;
    boundaries = live_boundaries;
    register_check(REG_ID, ID_VALUE, {what, ", first access"}, 1'b1);
    register_check(REG_CONTROL, 32'd0, what);
    register_check(REG_LAG, LAG_RESET, what);
    register_check(REG_SCRAMBLING_INIT, SCRAMBLING_RESET, what);
    register_check(REG_IRQ_ENABLE, 32'd0, what);
    register_check(REG_IRQ_STATUS, 32'd0, what);
    register_read(REG_BLOCKS_DONE, data);
    if (data != 0 && live_boundaries == boundaries && core_cycle - last_boundary_cycle > COPY_CYCLES) begin
      report_error($sformatf("%s: BLOCKS_DONE reads %0d before a counter copy", what, data));
    end
  endtask

  // Core reset in mid-traffic
  task automatic core_reset_event(input int beat);
    note($sformatf("RESET core_rst_n at live beat %0d, core cycle %0d", beat, core_cycle));
    core_reset_pulse(RESET_CYCLES);
    register_check(REG_LAG, case_word[CASE_LAG], "after a core reset, first access");
    wait_configured("after a core reset");
    check_configuration("after a core reset");
    note($sformatf("RESET core configured again at core cycle %0d", core_cycle));
  endtask

  // hclk reset in mid-traffic; the core runs on
  task automatic hclk_reset_event(input int beat);
    logic [31:0] data;
    int boundaries;
    int reads;
    bit copy_in_flight;
    note($sformatf("RESET hresetn at live beat %0d, core cycle %0d", beat, core_cycle));
    boundaries = live_boundaries;
    copy_in_flight = core_cycle - last_boundary_cycle <= COPY_CYCLES;
    hclk_reset_pulse(RESET_CYCLES);
    check_after_hclk_reset("after an hclk reset");

    // The core copies its counters only at a block boundary, so ENGINE_CYCLES_MAX reads 0 until then
    reads = 0;
    while (!copy_in_flight && live_boundaries == boundaries && !finished) begin
      register_read(REG_ENGINE_CYCLES_MAX, data);
      if (live_boundaries == boundaries && data != 0) begin
        report_error($sformatf("after an hclk reset: ENGINE_CYCLES_MAX reads %0d before the next block boundary", data));
        break;
      end
      reads++;
    end
    note($sformatf("COUNTERS read 0 in %0d reads until the next block boundary", reads));
    register_write(REG_IRQ_ENABLE, 32'(IRQ_ALL));
    wait_configured("after an hclk reset");
  endtask

  // Both resets at once; the core then holds the reset values until software writes the case again
  task automatic both_reset_event(input int beat);
    note($sformatf("RESET core_rst_n and hresetn at live beat %0d, core cycle %0d", beat, core_cycle));
    fork
      core_reset_pulse(RESET_CYCLES);
      begin
        hclk_reset_pulse(RESET_CYCLES);
        check_after_hclk_reset("after both resets");
      end
    join
    wait_configured("after both resets");
    configure();
    note($sformatf("RESET configured again at core cycle %0d", core_cycle));
  endtask

  task automatic run_reset_events();
    int core_beat;
    int hclk_beat;
    core_beat = int'(case_word[CASE_CORE_RESET_BEAT]);
    hclk_beat = int'(case_word[CASE_HCLK_RESET_BEAT]);
    if (case_word[CASE_CORE_RESET_BEAT] != NOT_CHECKED && case_word[CASE_HCLK_RESET_BEAT] != NOT_CHECKED) begin
      if (core_beat != hclk_beat) begin
        fail_now("case: core and hclk resets at different live beats are not supported");
      end
      wait (chip_offered > core_beat);
      both_reset_event(core_beat);
    end else if (case_word[CASE_CORE_RESET_BEAT] != NOT_CHECKED) begin
      wait (chip_offered > core_beat);
      core_reset_event(core_beat);
    end else if (case_word[CASE_HCLK_RESET_BEAT] != NOT_CHECKED) begin
      wait (chip_offered > hclk_beat);
      hclk_reset_event(hclk_beat);
    end
    run_register_writes();
    events_done = 1'b1;
  endtask

  // Software writes in mid-traffic, each once its live beat has been offered
  task automatic run_register_writes();
    int beat;
    logic [31:0] control;
    if (lag_rewrite_block >= 0) begin
      beat = live_beat_at(lag_rewrite_block, WRITE_CHIP);
      wait (chip_offered > beat);
      register_write(REG_LAG, case_word[CASE_LAG]);
      register_check(REG_LAG, case_word[CASE_LAG], "LAG written again");
      note($sformatf("CONFIG LAG written again with %0d at live beat %0d, core cycle %0d", case_word[CASE_LAG], beat, core_cycle));
    end
    if (cancel_off_block >= 0) begin
      control = case_word[CASE_CONTROL];
      beat = live_beat_at(cancel_off_block, WRITE_CHIP);
      wait (chip_offered > beat);
      register_write(REG_CONTROL, control & ~32'd2);
      note($sformatf("CONFIG CANCEL_ENABLE cleared at live beat %0d, core cycle %0d", beat, core_cycle));
      beat = live_beat_at(block_add(cancel_off_block, 1), WRITE_CHIP);
      wait (chip_offered > beat);
      register_write(REG_CONTROL, control);
      note($sformatf("CONFIG CANCEL_ENABLE set again at live beat %0d, core cycle %0d", beat, core_cycle));
    end
  endtask

  // Measure how long a configuration transfer keeps CONFIG_BUSY high, in hclk cycles
  task automatic measure_transfer(output int cycles);
    logic [31:0] status;
    longint start;
    register_write(REG_LAG, 32'd42);
    start = hclk_cycle;
    cycles = 0;
    for (int attempt = 0; attempt < 100; attempt++) begin
      register_read(REG_STATUS, status);
      if (!status[1]) begin
        cycles = int'(hclk_cycle - start);
        return;
      end
    end
    fail_now("config: CONFIG_BUSY stays high after a LAG write");
  endtask

  // One reset placed in a configuration transfer, then an access and a stream beat right after it
  task automatic config_trial(input int kind, input int offset, input logic [31:0] lag);
    int sent;
    longint release_cycle;
    logic [31:0] status;
    register_write(REG_LAG, lag);
    if (kind == 1) begin
      repeat (offset) @(posedge core_clk);
    end else begin
      repeat (offset) @(posedge hclk);
    end
    sent = trial_tap_sent;
    if (kind != 0) begin
      trial_tap_requests = trial_tap_requests + 1;
    end
    fork
      if (kind != 0) begin
        core_reset_pulse(RESET_CYCLES);
      end
      if (kind != 1) begin
        hclk_reset_pulse(RESET_CYCLES);
        register_check(REG_ID, ID_VALUE, $sformatf("config trial %0d.%0d, first access", kind, offset), 1'b1);
      end
    join
    if (kind == 1) begin
      register_read(REG_STATUS, status);
    end
    release_cycle = core_cycle;
    wait_configured($sformatf("config trial %0d.%0d", kind, offset));
    if (kind == 1) begin
      register_check(REG_LAG, lag, $sformatf("config trial %0d.%0d, LAG kept", kind, offset));
    end else begin
      register_check(REG_LAG, LAG_RESET, $sformatf("config trial %0d.%0d, LAG reset", kind, offset));
      register_check(REG_CONTROL, 32'd0, $sformatf("config trial %0d.%0d, CONTROL reset", kind, offset));
    end

    // The tap set offered during the core reset must go in once the core is configured
    if (kind != 0) begin
      while (trial_tap_sent == sent && core_cycle < release_cycle + 2000) begin
        @(posedge core_clk);
      end
      if (trial_tap_sent == sent) begin
        report_error($sformatf("config trial %0d.%0d: tap set not taken after the reset", kind, offset));
      end
    end
  endtask

  // Resets in every cycle of a configuration transfer: hclk alone, core alone, both
  task automatic run_config_trials();
    int transfer;
    int offsets [3];
    logic [31:0] status;
    logic [31:0] lag;
    measure_transfer(transfer);
    note($sformatf("CONFIG transfer busy for %0d hclk cycles", transfer));
    offsets[0] = transfer + 3;
    offsets[1] = int'((transfer + 3) * HCLK_PERIOD_NS / core_period_ns) + 1;
    offsets[2] = transfer + 3;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < offsets[kind]; offset++) begin
        lag = offset % 2 == 1 ? 32'd85 : 32'd42;
        config_trial(kind, offset, lag);
      end
      note($sformatf("CONFIG %0d trials with reset kind %0d done (0 hclk, 1 core, 2 both)", offsets[kind], kind));
    end

    // A long core reset shows in STATUS
    fork
      begin
        #(core_period_ns * 0.3);
        core_rst_n = 1'b0;
        #(core_period_ns * 80);
        core_rst_n = 1'b1;
      end
      begin
        status = '0;
        for (int attempt = 0; attempt < 20 && !status[0]; attempt++) begin
          register_read(REG_STATUS, status);
        end
        if (!status[0]) begin
          report_error("STATUS.CORE_IN_RESET never set during an 80-cycle core reset");
        end
      end
    join
    wait_configured("after a long core reset");
  endtask

  // Write the case configuration and cut its last transfer with a core reset
  task automatic configure_with_cut();
    register_write(REG_LAG, case_word[CASE_LAG]);
    register_write(REG_SCRAMBLING_INIT, case_word[CASE_SCRAMBLING_INIT]);
    register_write(REG_IRQ_ENABLE, 32'(IRQ_ALL));
    wait_configured("before the cut configuration");
    register_write(REG_CONTROL, case_word[CASE_CONTROL]);
    repeat (3) @(posedge core_clk);
    core_reset_pulse(RESET_CYCLES);
    wait_configured("after the cut configuration");
    check_configuration("after the cut configuration");
    note("CONFIG case configuration written, its transfer cut by a core reset");
  endtask

  // Load a case file after checking that it is there
  function automatic bit case_file(input string name);
    int descriptor;
    descriptor = $fopen({case_dir, "/", name}, "r");
    if (descriptor == 0) begin
      report_error($sformatf("case file %s/%s missing", case_dir, name));
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Split a stream into windows at tlast or at a change of tuser
  task automatic split_windows(input int stream, input int expected_windows);
    logic [67:0] word;
    int count;
    count = 0;
    for (int beat = 0; beat < beat_count[stream]; beat++) begin
      word = stream_beat(stream, beat);
      if (beat == 0 || stream_last(stream, stream_beat(stream, beat - 1))
          || stream_tag(stream, word) != stream_tag(stream, stream_beat(stream, beat - 1))) begin
        if (count < WINDOWS_MAX) begin
          window_start[stream][count] = beat;
        end
        count++;
      end
    end
    if (count != expected_windows || count > WINDOWS_MAX) begin
      fail_now($sformatf("case: %s holds %0d windows, case.hex says %0d", stream_name(stream), count, expected_windows));
    end
    window_count[stream] = count;
    window_start[stream][count] = beat_count[stream];
  endtask

  function automatic void check_length(input string name, input int count, input bit last_known, input bit end_known);
    if (!last_known || !end_known) begin
      report_error($sformatf("case: %s does not hold the %0d lines that case.hex gives", name, count));
    end
  endfunction

  task automatic load_case();
    bit present;
    present = 1'b1;
    foreach (case_word[index]) begin
      case_word[index] = '1;
    end
    for (int index = 0; index < CHIP_BEATS_MAX; index++) begin
      chip_mem[index] = '1;
    end
    for (int index = 0; index < STREAM_BEATS_MAX; index++) begin
      tap_mem[index] = '1;
      replay_mem[index] = '1;
      llr_mem[index] = '1;
    end
    for (int index = 0; index < PASSES_MAX; index++) begin
      pass_mem[index] = '1;
    end
    for (int index = 0; index < EXPECTED_BEATS_MAX; index++) begin
      expected_mem[index] = '1;
    end

    // Read every file
    present &= case_file("case.hex");
    present &= case_file("chips.hex");
    present &= case_file("taps.hex");
    present &= case_file("tap_offer.hex");
    present &= case_file("replay.hex");
    present &= case_file("replay_offer.hex");
    present &= case_file("llr.hex");
    present &= case_file("llr_offer.hex");
    present &= case_file("passes.hex");
    present &= case_file("expected.hex");
    if (!present) begin
      finish_run();
    end
    $readmemh({case_dir, "/case.hex"}, case_word);
    for (int index = 0; index < CASE_WORDS; index++) begin
      if (case_word[index] === '1 && !(index == CASE_CORE_RESET_BEAT || index == CASE_HCLK_RESET_BEAT
                                       || (index >= CASE_BLOCKS_DONE && index <= CASE_ENGINE_CYCLES_MAX))) begin
        fail_now($sformatf("case: case.hex word %0d missing", index));
      end
    end
    chip_beats = int'(case_word[CASE_CHIP_BEATS]);
    beat_count[TAP] = int'(case_word[CASE_TAP_BEATS]);
    beat_count[REPLAY] = int'(case_word[CASE_REPLAY_BEATS]);
    beat_count[LLR] = int'(case_word[CASE_LLR_BEATS]);
    pass_count = int'(case_word[CASE_PASSES]);
    lag_blocks = int'(case_word[CASE_LAG]);
    if (chip_beats >= CHIP_BEATS_MAX || beat_count[TAP] >= STREAM_BEATS_MAX || beat_count[REPLAY] >= STREAM_BEATS_MAX
        || beat_count[LLR] >= STREAM_BEATS_MAX || pass_count >= PASSES_MAX || case_word[CASE_TAP_SETS] >= WINDOWS_MAX
        || case_word[CASE_REPLAY_WINDOWS] >= WINDOWS_MAX || case_word[CASE_LLR_WINDOWS] >= WINDOWS_MAX) begin
      fail_now("case: larger than the testbench tables");
    end
    $readmemh({case_dir, "/chips.hex"}, chip_mem);
    $readmemh({case_dir, "/taps.hex"}, tap_mem);
    $readmemh({case_dir, "/tap_offer.hex"}, tap_offer_mem);
    $readmemh({case_dir, "/replay.hex"}, replay_mem);
    $readmemh({case_dir, "/replay_offer.hex"}, replay_offer_mem);
    $readmemh({case_dir, "/llr.hex"}, llr_mem);
    $readmemh({case_dir, "/llr_offer.hex"}, llr_offer_mem);
    $readmemh({case_dir, "/passes.hex"}, pass_mem);
    $readmemh({case_dir, "/expected.hex"}, expected_mem);

    // Check the lengths against case.hex
    check_length("chips.hex", chip_beats, chip_beats == 0 || chip_mem[chip_beats - 1] !== '1, chip_mem[chip_beats] === '1);
    check_length("taps.hex", beat_count[TAP], beat_count[TAP] == 0 || tap_mem[beat_count[TAP] - 1] !== '1,
                 tap_mem[beat_count[TAP]] === '1);
    check_length("replay.hex", beat_count[REPLAY], beat_count[REPLAY] == 0 || replay_mem[beat_count[REPLAY] - 1] !== '1,
                 replay_mem[beat_count[REPLAY]] === '1);
    check_length("llr.hex", beat_count[LLR], beat_count[LLR] == 0 || llr_mem[beat_count[LLR] - 1] !== '1,
                 llr_mem[beat_count[LLR]] === '1);
    check_length("passes.hex", pass_count, pass_count == 0 || pass_mem[pass_count - 1] !== '1, pass_mem[pass_count] === '1);
    check_length("expected.hex", pass_count * PASS_BEATS,
                 pass_count == 0 || expected_mem[pass_count * PASS_BEATS - 1] !== '1,
                 expected_mem[pass_count * PASS_BEATS] === '1);
    if (error_count > 0) begin
      finish_run();
    end
    split_windows(TAP, int'(case_word[CASE_TAP_SETS]));
    split_windows(REPLAY, int'(case_word[CASE_REPLAY_WINDOWS]));
    split_windows(LLR, int'(case_word[CASE_LLR_WINDOWS]));
    for (int window = 0; window < WINDOWS_MAX; window++) begin
      offer_mem[TAP][window] = tap_offer_mem[window];
      offer_mem[REPLAY][window] = replay_offer_mem[window];
      offer_mem[LLR][window] = llr_offer_mem[window];
    end
    load_places();
    for (int entry = 0; entry < pass_count; entry++) begin
      pass_required[entry] = pass_mem[entry][9];
      pass_forbidden[entry] = 1'b0;
      pass_started[entry] = 1'b0;
      pass_complete[entry] = 1'b0;
    end
    for (int index = CASE_BLOCKS_DONE; index <= CASE_ENGINE_CYCLES_MAX; index++) begin
      expected_counter[index] = case_word[index];
    end
    note($sformatf("CASE %s: lag %0d, %0d live beats, %0d tap sets, %0d replayed and %0d LLR windows, %0d passes",
                   case_dir, lag_blocks, chip_beats, window_count[TAP], window_count[REPLAY], window_count[LLR], pass_count));
  endtask

  // Read the optional llr_place.hex, one line per LLR window. Bit 32 marks a line that the file did not fill.
  task automatic load_places();
    int descriptor;
    int count;
    for (int window = 0; window < WINDOWS_MAX; window++) begin
      place_mem[window] = {1'b1, NOT_CHECKED};
      place_target[window] = 0;
      place_accept[window] = 0;
    end
    count = window_count[LLR];
    descriptor = $fopen({case_dir, "/llr_place.hex"}, "r");
    if (descriptor != 0) begin
      $fclose(descriptor);
      $readmemh({case_dir, "/llr_place.hex"}, place_mem);
      if ((count > 0 && place_mem[count - 1][32]) || !place_mem[count][32]) begin
        fail_now($sformatf("case: llr_place.hex does not hold one line for each of the %0d LLR windows", count));
      end
    end
    for (int window = 0; window < WINDOWS_MAX; window++) begin
      if (window >= count || place_mem[window][32]) begin
        place_mem[window] = {1'b0, NOT_CHECKED};
      end
    end
    count = 0;
    for (int window = 0; window < window_count[LLR]; window++) begin
      count += int'(placed(LLR, window));
    end
    if (count > 0) begin
      note($sformatf("PLACE the last beat of %0d LLR windows in a given cycle of their periods", count));
    end
  endtask

  // Wait for the streams to drain and the last passes to leave
  task automatic wait_for_end();
    longint last;
    while (!(chip_next >= chip_beats && source_beat[TAP] >= beat_count[TAP] && source_beat[REPLAY] >= beat_count[REPLAY]
             && source_beat[LLR] >= beat_count[LLR] && events_done)) begin
      @(posedge core_clk);
    end
    last = core_cycle;
    note($sformatf("STREAMS all beats taken at core cycle %0d, longest live wait %0d cycles", core_cycle, chip_wait_max));
    while (core_cycle < last + BLOCK_CYCLES + 300 || in_pass) begin
      @(posedge core_clk);
    end
    while (core_cycle < last + 3 * BLOCK_CYCLES && !required_passes_done()) begin
      @(posedge core_clk);
    end
  endtask

  function automatic bit required_passes_done();
    for (int entry = 0; entry < pass_count; entry++) begin
      if (pass_required[entry] && !pass_complete[entry]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Counters, status, interrupt and figures at the end of a run
  task automatic check_end();
    logic [31:0] data;
    logic [31:0] irq_status;
    logic [31:0] engine_cycles;
    bit reset_run;
    int missing;
    missing = 0;
    for (int entry = 0; entry < pass_count; entry++) begin
      if (pass_required[entry] && !pass_complete[entry]) begin
        if (missing < 4) begin
          report_error($sformatf("pass %s missing (started %0d)", pass_name(pass_mem[entry][8:0]), pass_started[entry]));
        end
        missing++;
      end
    end
    if (missing > 0) begin
      note($sformatf("OUTPUT %0d required passes missing", missing));
    end

    // Counters against the model
    for (int index = CASE_BLOCKS_DONE; index <= CASE_ENGINE_CYCLES_MAX; index++) begin
      logic [11:0] address;
      address = index == CASE_ENGINE_CYCLES_MAX ? REG_ENGINE_CYCLES_MAX : REG_BLOCKS_DONE + 12'(4 * (index - CASE_BLOCKS_DONE));
      register_read(address, data);
      if (index == CASE_ENGINE_CYCLES_MAX) begin
        engine_cycles = data;
      end
      if (expected_counter[index] != NOT_CHECKED && data != expected_counter[index]) begin
        report_error($sformatf("counter %03h reads %0d, expected %0d", address, data, expected_counter[index]));
      end
      if (expected_counter[index] == NOT_CHECKED) begin
        note($sformatf("COUNTER %03h %0d, not checked", address, data));
      end else begin
        note($sformatf("COUNTER %03h %0d, expected %0d", address, data, expected_counter[index]));
      end
    end
    register_check(REG_OUTPUT_LATE, expected_output_late, "OUTPUT_LATE");
    register_read(REG_STATUS, data);
    if (data[2:0] != STATUS_READY) begin
      report_error($sformatf("STATUS reads %08h at the end", data));
    end

    // Interrupt bits follow the counters that moved
    reset_run = case_word[CASE_CORE_RESET_BEAT] != NOT_CHECKED || case_word[CASE_HCLK_RESET_BEAT] != NOT_CHECKED;
    register_read(REG_IRQ_STATUS, irq_status);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      logic [31:0] expected;
      expected = expected_counter[CASE_LIVE_DROPPED + bit_index];
      if (expected != NOT_CHECKED && expected != 0 && !irq_status[bit_index]) begin
        report_error($sformatf("IRQ_STATUS %02h misses bit %0d for a counter at %0d", irq_status, bit_index, expected));
      end
      if (expected == 0 && !reset_run && irq_status[bit_index]) begin
        report_error($sformatf("IRQ_STATUS %02h sets bit %0d for a counter that stayed 0", irq_status, bit_index));
      end
    end
    if (expected_output_late != 0 && !irq_status[4]) begin
      report_error($sformatf("IRQ_STATUS %02h misses bit 4 for OUTPUT_LATE", irq_status));
    end
    if (ahb_irq != (irq_status[4:0] != 0)) begin
      report_error($sformatf("ahb_irq %0d with IRQ_STATUS %02h and all enabled", ahb_irq, irq_status));
    end
    if (irq_status[4:0] != 0) begin
      register_write(REG_IRQ_ENABLE, 32'd0);
      repeat (2) @(posedge hclk);
      if (ahb_irq) begin
        report_error("ahb_irq high with IRQ_ENABLE 0");
      end
      register_write(REG_IRQ_ENABLE, 32'(IRQ_ALL));
      repeat (2) @(posedge hclk);
      if (!ahb_irq) begin
        report_error("ahb_irq low with IRQ_STATUS set and enabled");
      end
      register_write(REG_IRQ_STATUS, irq_status);
      register_check(REG_IRQ_STATUS, 32'd0, "after write 1 to clear");
      repeat (2) @(posedge hclk);
      if (ahb_irq) begin
        report_error("ahb_irq high after IRQ_STATUS was cleared");
      end
      note($sformatf("IRQ status %02h seen on ahb_irq and cleared", irq_status[4:0]));
    end

    // Latency and throughput figures
    note($sformatf("LATENCY first pass %0d to %0d over %0d passes, cancellation %0d to %0d over %0d passes",
                   first_latency_min, first_latency_max, first_pass_total,
                   cancel_latency_min, cancel_latency_max, cancel_pass_total));
    if (SPLIT) begin
      note($sformatf("WIDTH2 cancelled blocks%s", cancelled_blocks));
      note($sformatf("FIGURE width2_block_period_cycles %0d", engine_cycles));
      note($sformatf("FIGURE width2_first_pass_latency %0d", first_latency_max));
      note($sformatf("FIGURE width2_first_pass_latency_spread %0d", first_latency_max - first_latency_min));
      note($sformatf("FIGURE width2_cancel_latency %0d", cancel_latency_max));
      note($sformatf("FIGURE width2_cancel_latency_spread %0d", cancel_latency_max - cancel_latency_min));
      note($sformatf("FIGURE width2_resume_latency %0d", resume_latency_max));
      note($sformatf("FIGURE width2_resume_latency_spread %0d", resume_latency_max - resume_latency_min));
    end else if (test_name == "workload") begin
      if (first_pass_total == 0 || cancel_pass_total == 0) begin
        report_error("workload: no first pass or no cancellation pass to measure");
      end
      note($sformatf("FIGURE block_period_cycles %0d", engine_cycles));
      note($sformatf("FIGURE first_pass_latency %0d", first_latency_max));
      note($sformatf("FIGURE cancel_latency %0d", cancel_latency_max));
      note($sformatf("FIGURE first_pass_latency_spread %0d", first_latency_max - first_latency_min));
      note($sformatf("FIGURE cancel_latency_spread %0d", cancel_latency_max - cancel_latency_min));
    end
    if (malformed_block >= 0 && !pause_seen) begin
      report_error($sformatf("tti: the LLR window of block %0d was not half received when the replayed window ended",
                             malformed_block));
    end
    for (int window = 0; window < window_count[LLR]; window++) begin
      if (placed(LLR, window) && (place_target[window] == 0 || place_accept[window] != place_target[window])) begin
        report_error($sformatf("LLR window %0d: last beat taken at cycle %0d, placed at %0d",
                               window, place_accept[window], place_target[window]));
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (hold_block[slot] >= 0 && hold_accept[slot] != hold_target[slot]) begin
        report_error($sformatf("late: last LLR beat of block %0d taken at cycle %0d, placed at %0d",
                               hold_block[slot], hold_accept[slot], hold_target[slot]));
      end
    end
  endtask

  // main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if (test_name == "config") begin
      case_name = "stalls";
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "stalls") begin
      stall_percent = 40;
      gap_percent = 30;
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("tap_burst=%d", tap_burst_beat));
    random_state = 32'h9E37_79B9 ^ seed;
    case_dir = {"tests/cases/", case_name};
    void'($value$plusargs("case_dir=%s", case_dir));
    case (test_name)
      "workload", "stalls", "late", "modulation", "tti", "lag40", "lag50", "replay_burst",
      "reset_core", "reset_hclk", "reset_both", "config", "width2": ;
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("RUN test %s, case %s, core_clk %0.3f ns, hclk %0.1f ns, seed %0d, m_eq stall %0d%%, source gap %0d%%",
                   test_name, case_dir, core_period_ns, HCLK_PERIOD_NS, seed, stall_percent, gap_percent));
    load_case();
    first_window = block_add(int'(chip_mem[0][47:40]), 1);
    if (test_name == "late") begin
      place_late_windows();
      inject_cancelled_sets();
    end
    if (test_name == "tti") begin
      place_tti_events();
    end

    // events that any test can add
    if ($test$plusargs("cancelled_sets")) begin
      inject_cancelled_sets();
    end
    if ($test$plusargs("malformed_first")) begin
      cut_first_replay_window();
    end
    if (test_name == "lag40" || test_name == "lag50") begin
      lag_rewrite_block = block_add(first_window, 1);
    end
    if (test_name == "stalls") begin
      place_sink_stall();
    end

    // Release hclk reset first, then the core
    #(HCLK_PERIOD_NS * 10);
    @(negedge hclk);
    hresetn = 1'b1;
    #(core_period_ns * 5.3);
    core_rst_n = 1'b1;
    core_started = 1'b1;
    bus_started = 1'b1;
    repeat (4) @(posedge hclk);
    note($sformatf("RESET released at core cycle %0d", core_cycle));
    check_registers();

    if (test_name == "config") begin
      run_config_trials();
      configure_with_cut();
    end else begin
      configure();
    end
    note($sformatf("CONFIG lag %0d, scrambling init %05h, control %0d",
                   case_word[CASE_LAG], case_word[CASE_SCRAMBLING_INIT], case_word[CASE_CONTROL]));

    // Start the streams a few cycles after the core is configured
    @(posedge core_clk);
    stream_start_cycle = core_cycle + 8;
    watchdog_limit = stream_start_cycle + chip_due(chip_beats) + 8 * BLOCK_CYCLES;
    streams_on = 1'b1;
    note($sformatf("STREAMS start at core cycle %0d", stream_start_cycle));
    events_done = 1'b0;
    fork
      run_reset_events();
    join_none
    wait_for_end();
    check_end();
    finish_run();
  end

endmodule
