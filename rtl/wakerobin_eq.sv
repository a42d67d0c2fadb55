// wakerobin-eq chip equalizer top

module wakerobin_eq #(
  parameter int FFT_POINTS_PER_CYCLE = 4
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // live chips
  input  logic [39:0] s_chip_tdata,
  input  logic [7:0]  s_chip_tuser,
  input  logic        s_chip_tvalid,
  output logic        s_chip_tready,

  // replayed chips
  input  logic [39:0] s_replay_tdata,
  input  logic [7:0]  s_replay_tuser,
  input  logic        s_replay_tlast,
  input  logic        s_replay_tvalid,
  output logic        s_replay_tready,

  // taps and noise terms
  input  logic [31:0] s_tap_tdata,
  input  logic [5:0]  s_tap_tuser,
  input  logic        s_tap_tlast,
  input  logic        s_tap_tvalid,
  output logic        s_tap_tready,

  // decoder LLRs
  input  logic [47:0] s_llr_tdata,
  input  logic [15:0] s_llr_tuser,
  input  logic        s_llr_tlast,
  input  logic        s_llr_tvalid,
  output logic        s_llr_tready,

  // equalized chips
  output logic [31:0] m_eq_tdata,
  output logic [8:0]  m_eq_tuser,
  output logic        m_eq_tlast,
  output logic        m_eq_tvalid,
  input  logic        m_eq_tready,

  // AHB-Lite control
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAG_WIDTH = 12;

  // resets

  logic core_reset_n;
  logic hclk_reset_n;

  wr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  wr_reset_sync u_hclk_reset_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (hclk_reset_n)
  );

  // Drive the chain outputs low until scan insertion stitches the chains
  assign scan_out = '0;

  // registers and crossings

  logic        config_valid;
  logic        config_update;
  logic        config_enable;
  logic        config_cancel_enable;
  logic [6:0]  config_lag;
  logic [17:0] config_scrambling_init;
  logic        config_needed;
  logic [15:0] blocks_done;
  logic [15:0] cancel_done;
  logic [15:0] live_dropped_count;
  logic [15:0] cancel_dropped;
  logic [15:0] windows_discarded;
  logic [15:0] tap_errors;
  logic [15:0] output_late;
  logic [12:0] engine_cycles_max;
  logic        counters_snapshot;

  wr_regs u_regs (
    .hclk              (hclk),
    .hreset_n          (hclk_reset_n),
    .hreset_async_n    (hresetn),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .config_valid      (config_valid),
    .enable            (config_enable),
    .cancel_enable     (config_cancel_enable),
    .lag               (config_lag),
    .scrambling_init   (config_scrambling_init),
    .config_update     (config_update),
    .config_needed     (config_needed),
    .blocks_done       (blocks_done),
    .cancel_done       (cancel_done),
    .live_dropped      (live_dropped_count),
    .cancel_dropped    (cancel_dropped),
    .window_discarded  (windows_discarded),
    .tap_errors        (tap_errors),
    .output_late       (output_late),
    .engine_cycles_max (engine_cycles_max),
    .snapshot          (counters_snapshot)
  );

  // applied configuration and stream status

  logic        configured;
  logic        enable;
  logic        cancel_enable;
  logic [17:0] scrambling_init;

  logic        window_request;
  logic [7:0]  window_block;
  logic        window_allowed;
  logic        window_complete;
  logic        live_dropped;
  logic        expected_valid;
  logic [7:0]  expected_cancel_block;
  logic        replay_ready;
  logic [7:0]  replay_block;
  logic        replay_release;
  logic        replay_discarded;
  logic        replay_malformed;
  logic        symbols_malformed;
  logic        symbols_ready;
  logic [7:0]  symbols_block;
  logic        symbols_discarded;
  logic        symbol_window_start;
  logic        store_release;
  logic        store_available;
  logic [1:0]  store_owner;
  logic        regenerator_start;
  logic        regenerator_done;

  logic [3:0]  place_valid;
  logic [4:0]  place_slot [4];
  logic [15:0] place_noise [4];
  logic        tap_error;
  logic [4:0]  live_slot;
  logic [4:0]  next_live_slot;
  logic        live_slot_known;
  logic [3:0]  place_busy;

  // engine job handshake

  logic        job_request;
  logic [1:0]  job_kind;
  logic [7:0]  job_block;
  logic        job_cancelled_taps;
  logic [1:0]  tap_place;
  logic [15:0] job_noise;
  logic        regenerated_ready;
  logic        job_abort;
  logic        job_accept;
  logic        job_done;
  logic        live_window_read;
  logic        replay_window_read;
  logic        replay_consumed;
  logic        symbols_consumed;
  logic [3:0]  tap_place_busy;
  logic        engine_busy;

  // output unit

  logic        output_start;
  logic        output_cancel;
  logic [7:0]  output_block;
  logic        output_busy;
  logic        output_done;
  logic        reorder_read_enable;
  logic [8:0]  reorder_read_address;

  // sequencer

  wr_sequencer #(
    .FFT_POINTS_PER_CYCLE (FFT_POINTS_PER_CYCLE)
  ) u_sequencer (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .config_valid           (config_valid),
    .config_update          (config_update),
    .config_enable          (config_enable),
    .config_cancel_enable   (config_cancel_enable),
    .config_lag             (config_lag),
    .config_scrambling_init (config_scrambling_init),
    .config_needed          (config_needed),
    .configured             (configured),
    .enable                 (enable),
    .cancel_enable          (cancel_enable),
    .scrambling_init        (scrambling_init),
    .live_beat              (s_chip_tvalid & s_chip_tready),
    .live_beat_block        (s_chip_tuser),
    .window_request         (window_request),
    .window_block           (window_block),
    .window_complete        (window_complete),
    .live_dropped           (live_dropped),
    .window_allowed         (window_allowed),
    .expected_valid         (expected_valid),
    .expected_cancel_block  (expected_cancel_block),
    .replay_ready           (replay_ready),
    .replay_block           (replay_block),
    .replay_discarded       (replay_discarded),
    .replay_malformed       (replay_malformed),
    .replay_release         (replay_release),
    .symbols_ready          (symbols_ready),
    .symbols_block          (symbols_block),
    .symbols_discarded      (symbols_discarded),
    .symbols_malformed      (symbols_malformed),
    .store_release          (store_release),
    .store_available        (store_available),
    .store_owner            (store_owner),
    .regenerator_start      (regenerator_start),
    .regenerator_done       (regenerator_done),
    .place_valid            (place_valid),
    .place_slot             (place_slot),
    .place_noise            (place_noise),
    .tap_error              (tap_error),
    .live_slot              (live_slot),
    .next_live_slot         (next_live_slot),
    .live_slot_known        (live_slot_known),
    .place_busy             (place_busy),
    .job_request            (job_request),
    .job_kind               (job_kind),
    .job_block              (job_block),
    .job_cancelled_taps     (job_cancelled_taps),
    .tap_place              (tap_place),
    .noise                  (job_noise),
    .regenerated_ready      (regenerated_ready),
    .job_abort              (job_abort),
    .job_accept             (job_accept),
    .job_done               (job_done),
    .replay_consumed        (replay_consumed),
    .symbols_consumed       (symbols_consumed),
    .tap_place_busy         (tap_place_busy),
    .engine_busy            (engine_busy),
    .output_start           (output_start),
    .output_cancel          (output_cancel),
    .output_block           (output_block),
    .output_busy            (output_busy),
    .output_done            (output_done),
    .blocks_done            (blocks_done),
    .cancel_done            (cancel_done),
    .live_dropped_count     (live_dropped_count),
    .cancel_dropped         (cancel_dropped),
    .windows_discarded      (windows_discarded),
    .tap_errors             (tap_errors),
    .output_late            (output_late),
    .engine_cycles_max      (engine_cycles_max),
    .counters_snapshot      (counters_snapshot)
  );

  // source unit requests

  logic        buffer_write;
  logic [8:0]  buffer_address;
  logic [31:0] buffer0_data;
  logic [31:0] buffer1_data;
  logic        tap_write;
  logic [8:0]  tap_address;
  logic [31:0] tap_data;
  logic        symbol_write;
  logic [7:0]  symbol_address;
  logic [31:0] symbol_data;
  logic        regenerator_read_enable;
  logic [7:0]  regenerator_read_address;
  logic        regenerator_write_enable;
  logic [7:0]  regenerator_write_address;
  logic [31:0] regenerator_write_data;
  logic        code_step;
  logic        code_i;
  logic        code_q;
  logic        code_positioned;

  // live and replayed chips

  wr_chip_in u_chip_in (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .configured            (configured),
    .enable                (enable),
    .cancel_enable         (cancel_enable),
    .s_chip_tdata          (s_chip_tdata),
    .s_chip_tuser          (s_chip_tuser),
    .s_chip_tvalid         (s_chip_tvalid),
    .s_chip_tready         (s_chip_tready),
    .s_replay_tdata        (s_replay_tdata),
    .s_replay_tuser        (s_replay_tuser),
    .s_replay_tlast        (s_replay_tlast),
    .s_replay_tvalid       (s_replay_tvalid),
    .s_replay_tready       (s_replay_tready),
    .buffer_busy           (live_window_read | replay_window_read),
    .buffer_write          (buffer_write),
    .buffer_address        (buffer_address),
    .buffer0_data          (buffer0_data),
    .buffer1_data          (buffer1_data),
    .window_request        (window_request),
    .window_block          (window_block),
    .window_allowed        (window_allowed),
    .window_complete       (window_complete),
    .live_dropped          (live_dropped),
    .expected_valid        (expected_valid),
    .expected_cancel_block (expected_cancel_block),
    .replay_release        (replay_release),
    .replay_ready          (replay_ready),
    .replay_block          (replay_block),
    .window_discarded      (replay_discarded),
    .window_malformed      (replay_malformed)
  );

  // taps and noise terms

  wr_tap_in u_tap_in (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .clock_enable   (1'b1),
    .scan_en        (scan_en),
    .configured     (configured),
    .s_tap_tdata    (s_tap_tdata),
    .s_tap_tuser    (s_tap_tuser),
    .s_tap_tlast    (s_tap_tlast),
    .s_tap_tvalid   (s_tap_tvalid),
    .s_tap_tready   (s_tap_tready),
    .tap_write      (tap_write),
    .tap_address    (tap_address),
    .tap_data       (tap_data),
    .live_slot       (live_slot),
    .next_live_slot  (next_live_slot),
    .live_slot_known (live_slot_known),
    .place_busy      (place_busy),
    .place_valid    (place_valid),
    .place_slot     (place_slot),
    .place_noise    (place_noise),
    .tap_error      (tap_error)
  );

  // soft symbols, regenerated chips and scrambling code

  wr_soft_mapper u_soft_mapper (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .clock_enable          (1'b1),
    .scan_en               (scan_en),
    .configured            (configured),
    .cancel_enable         (cancel_enable),
    .expected_valid        (expected_valid),
    .expected_cancel_block (expected_cancel_block),
    .live_window_complete  (window_complete),
    .s_llr_tdata           (s_llr_tdata),
    .s_llr_tuser           (s_llr_tuser),
    .s_llr_tlast           (s_llr_tlast),
    .s_llr_tvalid          (s_llr_tvalid),
    .s_llr_tready          (s_llr_tready),
    .symbol_write          (symbol_write),
    .symbol_address        (symbol_address),
    .symbol_data           (symbol_data),
    .store_available       (store_available),
    .store_release         (store_release),
    .symbols_ready         (symbols_ready),
    .symbols_block         (symbols_block),
    .window_start          (symbol_window_start),
    .window_discarded      (symbols_discarded),
    .window_malformed      (symbols_malformed)
  );

  logic [31:0] soft_store_port1_read_data;

  wr_regenerator u_regenerator (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .clock_enable  (1'b1),
    .scan_en       (scan_en),
    .start         (regenerator_start),
    .release_done  (store_release),
    .done          (regenerator_done),
    .read_enable   (regenerator_read_enable),
    .read_address  (regenerator_read_address),
    .read_data     (soft_store_port1_read_data),
    .write_enable  (regenerator_write_enable),
    .write_address (regenerator_write_address),
    .write_data    (regenerator_write_data),
    .code_step     (code_step),
    .code_i        (code_i),
    .code_q        (code_q)
  );

  wr_scrambler u_scrambler (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .position        (symbol_window_start),
    .block           (symbols_block),
    .scrambling_init (scrambling_init),
    .step            (code_step),
    .positioned      (code_positioned),
    .code_i          (code_i),
    .code_q          (code_q)
  );

  // transform engine

  logic            butterfly_clock_enable;
  logic            butterfly_valid;
  logic            butterfly_inverse;
  logic [1:0]      butterfly_shift;
  logic [7:0]      butterfly_twiddle_step;
  logic [TAG_WIDTH-1:0] butterfly_tag;
  logic            butterfly_valid_out;
  logic [TAG_WIDTH-1:0] butterfly_tag_out;
  logic [31:0]     point0_in;
  logic [31:0]     point1_in;
  logic [31:0]     point2_in;
  logic [31:0]     point3_in;
  logic [31:0]     point0_out;
  logic [31:0]     point1_out;
  logic [31:0]     point2_out;
  logic [31:0]     point3_out;

  logic            bin_clock_enable;
  logic            bin_valid;
  logic            bin_cancel;
  logic [15:0]     bin_noise;
  logic [7:0]      bin_position;
  logic            bin_valid_out;
  logic [7:0]      bin_position_out;
  logic [31:0]     received0;
  logic [31:0]     received1;
  logic [31:0]     channel0;
  logic [31:0]     channel1;
  logic [31:0]     regenerated;
  logic [31:0]     bin_result;

  logic [3:0]      bank_read_enable;
  logic [3:0][8:0] bank_read_address;
  logic [3:0]      copy_read_enable;
  logic [8:0]      copy_read_address;
  logic [3:0]      bank_write_enable;
  logic [3:0]      bank_write;
  logic [3:0][8:0] bank_write_address;
  logic [1:0]      chip_read_enable;
  logic [1:0][8:0] chip_read_address0;
  logic [1:0][8:0] chip_read_address1;
  logic            tap_read_enable;
  logic [8:0]      tap_read_address;
  logic            soft_read_enable;
  logic [7:0]      soft_read_address0;
  logic [7:0]      soft_read_address1;
  logic            reorder_write_enable;
  logic [8:0]      reorder_write_address;
  logic [1:0]      hold_source;
  logic [1:0]      point_source;
  logic            point_antenna;
  logic [1:0]      read_rotation;
  logic            write_capture;
  logic            write_from_bin;
  logic [1:0]      write_rotation;
  logic            reorder_capture;
  logic            reorder_from_copy;
  logic [1:0]      copy_bank;

  logic            outputs_written;
  logic            copy_done;
  logic            port_conflict;
  logic [31:0]     tap_store_port0_read_data;
  logic [31:0]     reorder_port0_read_data;

  wr_fft_issue #(
    .FFT_POINTS_PER_CYCLE (FFT_POINTS_PER_CYCLE)
  ) u_fft_issue (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .job_request            (job_request),
    .job_kind               (job_kind),
    .job_cancelled_taps     (job_cancelled_taps),
    .tap_place              (tap_place),
    .noise                  (job_noise),
    .job_block              (job_block),
    .regenerated_ready      (regenerated_ready),
    .job_abort              (job_abort),
    .job_accept             (job_accept),
    .job_done               (job_done),
    .live_window_read       (live_window_read),
    .replay_window_read     (replay_window_read),
    .replay_consumed        (replay_consumed),
    .symbols_consumed       (symbols_consumed),
    .tap_place_busy         (tap_place_busy),
    .outputs_written        (outputs_written),
    .copy_done              (copy_done),
    .engine_busy            (engine_busy),
    .butterfly_clock_enable (butterfly_clock_enable),
    .butterfly_valid        (butterfly_valid),
    .butterfly_inverse      (butterfly_inverse),
    .butterfly_shift        (butterfly_shift),
    .butterfly_twiddle_step (butterfly_twiddle_step),
    .butterfly_tag          (butterfly_tag),
    .butterfly_valid_out    (butterfly_valid_out),
    .butterfly_tag_out      (butterfly_tag_out),
    .bin_clock_enable       (bin_clock_enable),
    .bin_valid              (bin_valid),
    .bin_cancel             (bin_cancel),
    .bin_noise              (bin_noise),
    .bin_position           (bin_position),
    .bin_valid_out          (bin_valid_out),
    .bin_position_out       (bin_position_out),
    .bank_read_enable       (bank_read_enable),
    .bank_read_address      (bank_read_address),
    .copy_read_enable       (copy_read_enable),
    .copy_read_address      (copy_read_address),
    .bank_write_enable      (bank_write_enable),
    .bank_write             (bank_write),
    .bank_write_address     (bank_write_address),
    .chip_read_enable       (chip_read_enable),
    .chip_read_address0     (chip_read_address0),
    .chip_read_address1     (chip_read_address1),
    .tap_read_enable        (tap_read_enable),
    .tap_read_address       (tap_read_address),
    .soft_read_enable       (soft_read_enable),
    .soft_read_address0     (soft_read_address0),
    .soft_read_address1     (soft_read_address1),
    .reorder_write_enable   (reorder_write_enable),
    .reorder_write_address  (reorder_write_address),
    .hold_source            (hold_source),
    .point_source           (point_source),
    .point_antenna          (point_antenna),
    .read_rotation          (read_rotation),
    .write_capture          (write_capture),
    .write_from_bin         (write_from_bin),
    .write_rotation         (write_rotation),
    .reorder_capture        (reorder_capture),
    .reorder_from_copy      (reorder_from_copy),
    .copy_bank              (copy_bank)
  );

  wr_fft_butterfly #(
    .FFT_POINTS_PER_CYCLE (FFT_POINTS_PER_CYCLE),
    .TAG_WIDTH            (TAG_WIDTH)
  ) u_fft_butterfly (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .clock_enable (butterfly_clock_enable),
    .scan_en      (scan_en),
    .valid_in     (butterfly_valid),
    .inverse      (butterfly_inverse),
    .shift        (butterfly_shift),
    .twiddle_step (butterfly_twiddle_step),
    .tag_in       (butterfly_tag),
    .point0_in    (point0_in),
    .point1_in    (point1_in),
    .point2_in    (point2_in),
    .point3_in    (point3_in),
    .valid_out    (butterfly_valid_out),
    .tag_out      (butterfly_tag_out),
    .point0_out   (point0_out),
    .point1_out   (point1_out),
    .point2_out   (point2_out),
    .point3_out   (point3_out)
  );

  wr_bin_unit u_bin_unit (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .clock_enable (bin_clock_enable),
    .scan_en      (scan_en),
    .valid_in     (bin_valid),
    .cancel       (bin_cancel),
    .noise        (bin_noise),
    .position_in  (bin_position),
    .received0    (received0),
    .received1    (received1),
    .channel0     (channel0),
    .channel1     (channel1),
    .regenerated  (regenerated),
    .valid_out    (bin_valid_out),
    .position_out (bin_position_out),
    .result       (bin_result)
  );

  // macro ports

  logic [1:0]       chip_buffer_port0_enable;
  logic [1:0]       chip_buffer_port0_write;
  logic [1:0][8:0]  chip_buffer_port0_address;
  logic [1:0][31:0] chip_buffer_port0_write_data;
  logic [1:0][31:0] chip_buffer_port0_read_data;
  logic [1:0]       chip_buffer_port1_enable;
  logic [1:0][8:0]  chip_buffer_port1_address;
  logic [1:0][31:0] chip_buffer_port1_read_data;
  logic             tap_store_port0_enable;
  logic             tap_store_port0_write;
  logic [8:0]       tap_store_port0_address;
  logic [31:0]      tap_store_port0_write_data;
  logic             tap_store_port1_enable;
  logic [8:0]       tap_store_port1_address;
  logic [31:0]      tap_store_port1_read_data;
  logic [3:0]       bank_port0_enable;
  logic [3:0]       bank_port0_write;
  logic [3:0][8:0]  bank_port0_address;
  logic [3:0][31:0] bank_port0_write_data;
  logic [3:0][31:0] bank_port0_read_data;
  logic [3:0]       bank_port1_enable;
  logic [3:0][8:0]  bank_port1_address;
  logic [3:0][31:0] bank_port1_read_data;
  logic             soft_store_port0_enable;
  logic             soft_store_port0_write;
  logic [7:0]       soft_store_port0_address;
  logic [31:0]      soft_store_port0_write_data;
  logic [31:0]      soft_store_port0_read_data;
  logic             soft_store_port1_enable;
  logic [7:0]       soft_store_port1_address;
  logic             reorder_port0_enable;
  logic             reorder_port0_write;
  logic [8:0]       reorder_port0_address;
  logic [31:0]      reorder_port0_write_data;
  logic             reorder_port1_enable;
  logic [8:0]       reorder_port1_address;
  logic [31:0]      reorder_port1_read_data;

  wr_bank_switch u_bank_switch (
    .clk                          (core_clk),
    .scan_en                      (scan_en),
    .soft_store_owner             (store_owner),
    .bank_read_enable             (bank_read_enable),
    .bank_read_address            (bank_read_address),
    .copy_read_enable             (copy_read_enable),
    .copy_read_address            (copy_read_address),
    .bank_write_enable            (bank_write_enable),
    .bank_write                   (bank_write),
    .bank_write_address           (bank_write_address),
    .chip_read_enable             (chip_read_enable),
    .chip_read_address0           (chip_read_address0),
    .chip_read_address1           (chip_read_address1),
    .tap_read_enable              (tap_read_enable),
    .tap_read_address             (tap_read_address),
    .soft_read_enable             (soft_read_enable),
    .soft_read_address0           (soft_read_address0),
    .soft_read_address1           (soft_read_address1),
    .reorder_write_enable         (reorder_write_enable),
    .reorder_write_address        (reorder_write_address),
    .hold_source                  (hold_source),
    .point_source                 (point_source),
    .point_antenna                (point_antenna),
    .read_rotation                (read_rotation),
    .write_capture                (write_capture),
    .write_from_bin               (write_from_bin),
    .write_rotation               (write_rotation),
    .reorder_capture              (reorder_capture),
    .reorder_from_copy            (reorder_from_copy),
    .copy_bank                    (copy_bank),
    .point0_in                    (point0_in),
    .point1_in                    (point1_in),
    .point2_in                    (point2_in),
    .point3_in                    (point3_in),
    .point0_out                   (point0_out),
    .point1_out                   (point1_out),
    .point2_out                   (point2_out),
    .point3_out                   (point3_out),
    .received0                    (received0),
    .received1                    (received1),
    .channel0                     (channel0),
    .channel1                     (channel1),
    .regenerated                  (regenerated),
    .result                       (bin_result),
    .buffer_write                 (buffer_write),
    .buffer_address               (buffer_address),
    .buffer0_data                 (buffer0_data),
    .buffer1_data                 (buffer1_data),
    .tap_write                    (tap_write),
    .tap_address                  (tap_address),
    .tap_data                     (tap_data),
    .symbol_write                 (symbol_write),
    .symbol_address               (symbol_address),
    .symbol_data                  (symbol_data),
    .regenerator_port0_enable     (regenerator_write_enable),
    .regenerator_port0_write      (regenerator_write_enable),
    .regenerator_port0_address    (regenerator_write_address),
    .regenerator_write_data       (regenerator_write_data),
    .regenerator_port1_enable     (regenerator_read_enable),
    .regenerator_port1_address    (regenerator_read_address),
    .reorder_read_enable          (reorder_read_enable),
    .reorder_read_address         (reorder_read_address),
    .chip_buffer_port0_enable     (chip_buffer_port0_enable),
    .chip_buffer_port0_write      (chip_buffer_port0_write),
    .chip_buffer_port0_address    (chip_buffer_port0_address),
    .chip_buffer_port0_write_data (chip_buffer_port0_write_data),
    .chip_buffer_port0_read_data  (chip_buffer_port0_read_data),
    .chip_buffer_port1_enable     (chip_buffer_port1_enable),
    .chip_buffer_port1_address    (chip_buffer_port1_address),
    .chip_buffer_port1_read_data  (chip_buffer_port1_read_data),
    .tap_store_port0_enable       (tap_store_port0_enable),
    .tap_store_port0_write        (tap_store_port0_write),
    .tap_store_port0_address      (tap_store_port0_address),
    .tap_store_port0_write_data   (tap_store_port0_write_data),
    .tap_store_port1_enable       (tap_store_port1_enable),
    .tap_store_port1_address      (tap_store_port1_address),
    .tap_store_port1_read_data    (tap_store_port1_read_data),
    .bank_port0_enable            (bank_port0_enable),
    .bank_port0_write             (bank_port0_write),
    .bank_port0_address           (bank_port0_address),
    .bank_port0_write_data        (bank_port0_write_data),
    .bank_port0_read_data         (bank_port0_read_data),
    .bank_port1_enable            (bank_port1_enable),
    .bank_port1_address           (bank_port1_address),
    .bank_port1_read_data         (bank_port1_read_data),
    .soft_store_port0_enable      (soft_store_port0_enable),
    .soft_store_port0_write       (soft_store_port0_write),
    .soft_store_port0_address     (soft_store_port0_address),
    .soft_store_port0_write_data  (soft_store_port0_write_data),
    .soft_store_port0_read_data   (soft_store_port0_read_data),
    .soft_store_port1_enable      (soft_store_port1_enable),
    .soft_store_port1_address     (soft_store_port1_address),
    .soft_store_port1_read_data   (soft_store_port1_read_data),
    .reorder_port0_enable         (reorder_port0_enable),
    .reorder_port0_write          (reorder_port0_write),
    .reorder_port0_address        (reorder_port0_address),
    .reorder_port0_write_data     (reorder_port0_write_data),
    .reorder_port1_enable         (reorder_port1_enable),
    .reorder_port1_address        (reorder_port1_address),
    .port_conflict                (port_conflict)
  );

  // output

  wr_eq_out u_eq_out (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .output_start  (output_start),
    .output_cancel (output_cancel),
    .output_block  (output_block),
    .output_busy   (output_busy),
    .output_done   (output_done),
    .read_enable   (reorder_read_enable),
    .read_address  (reorder_read_address),
    .read_data     (reorder_port1_read_data),
    .m_eq_tdata    (m_eq_tdata),
    .m_eq_tuser    (m_eq_tuser),
    .m_eq_tlast    (m_eq_tlast),
    .m_eq_tvalid   (m_eq_tvalid),
    .m_eq_tready   (m_eq_tready)
  );

  // Macro clock enables. Each is high in every cycle in which its port may be
  // enabled. The engine's bank and source reads are decided by the issue loop
  // late in the cycle, so their gates take a wider flag from registers outside
  // the loop: the engine was busy in the cycle before, a copy read is due, a
  // tap job is accepted or reading its taps, a chip window is being read, or
  // the engine owns the soft-symbol store.
  localparam logic [1:0] OWNER_ENGINE = 2'd2;

  logic       engine_active;
  logic [1:0] chip_buffer_port0_clock_enable;
  logic [1:0] chip_buffer_port1_clock_enable;
  logic       tap_store_port1_clock_enable;
  logic       soft_store_port0_clock_enable;
  logic       soft_store_port1_clock_enable;
  logic [3:0] bank_port1_clock_enable;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      engine_active <= 1'b0;
    end else begin
      engine_active <= engine_busy;
    end
  end

  assign chip_buffer_port1_clock_enable = {2{live_window_read | replay_window_read}};
  assign chip_buffer_port0_clock_enable = chip_buffer_port1_clock_enable | {2{buffer_write}};
  assign tap_store_port1_clock_enable = |tap_place_busy;
  assign soft_store_port1_clock_enable = (store_owner == OWNER_ENGINE) | regenerator_read_enable;
  assign soft_store_port0_clock_enable = (store_owner == OWNER_ENGINE) | regenerator_write_enable | symbol_write;
  assign bank_port1_clock_enable = {4{engine_active}} | copy_read_enable;

  // memories

  wr_sram_512x32 u_chip_buffer0 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .port0_enable       (chip_buffer_port0_enable[0]),
    .port0_clock_enable (chip_buffer_port0_clock_enable[0]),
    .port0_write        (chip_buffer_port0_write[0]),
    .port0_address      (chip_buffer_port0_address[0]),
    .port0_write_data   (chip_buffer_port0_write_data[0]),
    .port0_read_data    (chip_buffer_port0_read_data[0]),
    .port1_enable       (chip_buffer_port1_enable[0]),
    .port1_clock_enable (chip_buffer_port1_clock_enable[0]),
    .port1_address      (chip_buffer_port1_address[0]),
    .port1_read_data    (chip_buffer_port1_read_data[0])
  );

  wr_sram_512x32 u_chip_buffer1 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .port0_enable       (chip_buffer_port0_enable[1]),
    .port0_clock_enable (chip_buffer_port0_clock_enable[1]),
    .port0_write        (chip_buffer_port0_write[1]),
    .port0_address      (chip_buffer_port0_address[1]),
    .port0_write_data   (chip_buffer_port0_write_data[1]),
    .port0_read_data    (chip_buffer_port0_read_data[1]),
    .port1_enable       (chip_buffer_port1_enable[1]),
    .port1_clock_enable (chip_buffer_port1_clock_enable[1]),
    .port1_address      (chip_buffer_port1_address[1]),
    .port1_read_data    (chip_buffer_port1_read_data[1])
  );

  wr_sram_512x32 u_tap_store (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .port0_enable       (tap_store_port0_enable),
    .port0_clock_enable (tap_store_port0_enable),
    .port0_write        (tap_store_port0_write),
    .port0_address      (tap_store_port0_address),
    .port0_write_data   (tap_store_port0_write_data),
    .port0_read_data    (tap_store_port0_read_data),
    .port1_enable       (tap_store_port1_enable),
    .port1_clock_enable (tap_store_port1_clock_enable),
    .port1_address      (tap_store_port1_address),
    .port1_read_data    (tap_store_port1_read_data)
  );

  wr_sram_512x32 u_fft_bank0 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .port0_enable       (bank_port0_enable[0]),
    .port0_clock_enable (engine_active),
    .port0_write        (bank_port0_write[0]),
    .port0_address      (bank_port0_address[0]),
    .port0_write_data   (bank_port0_write_data[0]),
    .port0_read_data    (bank_port0_read_data[0]),
    .port1_enable       (bank_port1_enable[0]),
    .port1_clock_enable (bank_port1_clock_enable[0]),
    .port1_address      (bank_port1_address[0]),
    .port1_read_data    (bank_port1_read_data[0])
  );

  wr_sram_512x32 u_fft_bank1 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .port0_enable       (bank_port0_enable[1]),
    .port0_clock_enable (engine_active),
    .port0_write        (bank_port0_write[1]),
    .port0_address      (bank_port0_address[1]),
    .port0_write_data   (bank_port0_write_data[1]),
    .port0_read_data    (bank_port0_read_data[1]),
    .port1_enable       (bank_port1_enable[1]),
    .port1_clock_enable (bank_port1_clock_enable[1]),
    .port1_address      (bank_port1_address[1]),
    .port1_read_data    (bank_port1_read_data[1])
  );

  wr_sram_512x32 u_fft_bank2 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .port0_enable       (bank_port0_enable[2]),
    .port0_clock_enable (engine_active),
    .port0_write        (bank_port0_write[2]),
    .port0_address      (bank_port0_address[2]),
    .port0_write_data   (bank_port0_write_data[2]),
    .port0_read_data    (bank_port0_read_data[2]),
    .port1_enable       (bank_port1_enable[2]),
    .port1_clock_enable (bank_port1_clock_enable[2]),
    .port1_address      (bank_port1_address[2]),
    .port1_read_data    (bank_port1_read_data[2])
  );

  wr_sram_512x32 u_fft_bank3 (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .port0_enable       (bank_port0_enable[3]),
    .port0_clock_enable (engine_active),
    .port0_write        (bank_port0_write[3]),
    .port0_address      (bank_port0_address[3]),
    .port0_write_data   (bank_port0_write_data[3]),
    .port0_read_data    (bank_port0_read_data[3]),
    .port1_enable       (bank_port1_enable[3]),
    .port1_clock_enable (bank_port1_clock_enable[3]),
    .port1_address      (bank_port1_address[3]),
    .port1_read_data    (bank_port1_read_data[3])
  );

  wr_sram_256x32 u_soft_store (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .port0_enable       (soft_store_port0_enable),
    .port0_clock_enable (soft_store_port0_clock_enable),
    .port0_write        (soft_store_port0_write),
    .port0_address      (soft_store_port0_address),
    .port0_write_data   (soft_store_port0_write_data),
    .port0_read_data    (soft_store_port0_read_data),
    .port1_enable       (soft_store_port1_enable),
    .port1_clock_enable (soft_store_port1_clock_enable),
    .port1_address      (soft_store_port1_address),
    .port1_read_data    (soft_store_port1_read_data)
  );

  wr_sram_512x32 u_reorder_buffer (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .port0_enable       (reorder_port0_enable),
    .port0_clock_enable (reorder_port0_enable),
    .port0_write        (reorder_port0_write),
    .port0_address      (reorder_port0_address),
    .port0_write_data   (reorder_port0_write_data),
    .port0_read_data    (reorder_port0_read_data),
    .port1_enable       (reorder_port1_enable),
    .port1_clock_enable (reorder_port1_enable),
    .port1_address      (reorder_port1_address),
    .port1_read_data    (reorder_port1_read_data)
  );

  // Status left for debug and the AHB fields the register block ignores
  logic signals_unused;

  assign signals_unused = ^{ahb_hburst, ahb_hprot, scan_in, code_positioned, outputs_written, copy_done,
                            port_conflict, tap_store_port0_read_data, reorder_port0_read_data};

endmodule
