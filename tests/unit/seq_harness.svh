// Sequencer harness

// Include this inside the testbench module. The testbench must drive
// window_complete, the tap places (place_valid, place_slot, place_noise,
// tap_error) and the engine handshake, and the other inputs keep the values
// set here until it changes them.

  // block period and job lengths in cycles
  localparam int PERIOD_CYCLES = 4125;
  localparam int FIRST_LENGTH = 1062;
  localparam int CANCEL_LENGTH = 1392;
  localparam int PAIR_LENGTH = 524;
  localparam int TAP_LENGTH = 522;
  localparam int REGENERATOR_CYCLES = 320;

  // clock and cycle count
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // configuration
  logic config_valid = 1'b0;
  logic config_update = 1'b0;
  logic config_enable = 1'b1;
  logic config_cancel_enable = 1'b1;
  logic [6:0] config_lag = 7'd40;
  logic config_needed;
  logic configured;
  logic enable;
  logic cancel_enable;
  logic [17:0] scrambling_init;

  // live windows
  logic live_beat = 1'b0;
  logic [7:0] live_beat_block = 8'd0;
  logic window_request = 1'b0;
  logic [7:0] window_block = 8'd0;
  logic window_complete;
  logic window_allowed;

  // replay and symbols
  logic expected_valid;
  logic [7:0] expected_cancel_block;
  logic replay_ready = 1'b0;
  logic [7:0] replay_block = 8'd0;
  logic replay_malformed = 1'b0;
  logic replay_release;
  logic symbols_ready = 1'b0;
  logic [7:0] symbols_block = 8'd0;
  logic symbols_malformed = 1'b0;
  logic store_release;
  logic store_available;
  logic [1:0] store_owner;
  logic regenerator_start;
  logic regenerator_done = 1'b0;

  // tap places
  logic [3:0] place_valid;
  logic [4:0] place_slot [4];
  logic [15:0] place_noise [4];
  logic tap_error;
  logic [4:0] live_slot;
  logic [4:0] next_live_slot;
  logic live_slot_known;
  logic [3:0] place_busy;

  // engine
  logic job_request;
  logic [1:0] job_kind;
  logic [7:0] job_block;
  logic job_cancelled_taps;
  logic [1:0] tap_place;
  logic [15:0] noise;
  logic regenerated_ready;
  logic job_abort;
  logic job_accept;
  logic job_done;
  logic replay_consumed;
  logic symbols_consumed;
  logic [3:0] tap_place_busy;
  logic engine_busy;

  // output
  logic output_start;
  logic output_cancel;
  logic [7:0] output_block;
  logic output_busy;
  logic output_done;
  logic read_enable;
  logic [8:0] read_address;
  logic [31:0] read_data;
  logic [31:0] m_eq_tdata;
  logic [8:0] m_eq_tuser;
  logic m_eq_tlast;
  logic m_eq_tvalid;
  logic m_eq_tready = 1'b1;

  // counters
  logic [15:0] blocks_done;
  logic [15:0] cancel_done;
  logic [15:0] live_dropped_count;
  logic [15:0] cancel_dropped;
  logic [15:0] windows_discarded;
  logic [15:0] tap_errors;
  logic [15:0] output_late;
  logic [12:0] engine_cycles_max;
  logic counters_snapshot;

  wr_sequencer u_sequencer (
    .clk, .reset_n,
    .config_valid, .config_update, .config_enable, .config_cancel_enable, .config_lag,
    .config_scrambling_init (18'd1),
    .config_needed, .configured, .enable, .cancel_enable, .scrambling_init,
    .live_beat, .live_beat_block, .window_request, .window_block, .window_complete, .live_dropped (1'b0), .window_allowed,
    .expected_valid, .expected_cancel_block, .replay_ready, .replay_block, .replay_discarded (1'b0),
    .replay_malformed, .replay_release,
    .symbols_ready, .symbols_block, .symbols_discarded (1'b0), .symbols_malformed, .store_release,
    .store_available, .store_owner, .regenerator_start, .regenerator_done,
    .place_valid, .place_slot, .place_noise, .tap_error,
    .live_slot, .next_live_slot, .live_slot_known, .place_busy,
    .job_request, .job_kind, .job_block, .job_cancelled_taps, .tap_place, .noise, .regenerated_ready, .job_abort,
    .job_accept, .job_done, .replay_consumed, .symbols_consumed, .tap_place_busy, .engine_busy,
    .output_start, .output_cancel, .output_block, .output_busy, .output_done,
    .blocks_done, .cancel_done, .live_dropped_count, .cancel_dropped, .windows_discarded,
    .tap_errors, .output_late, .engine_cycles_max, .counters_snapshot
  );

  wr_eq_out u_eq_out (
    .clk, .reset_n, .scan_en (1'b0),
    .output_start, .output_cancel, .output_block, .output_busy, .output_done,
    .read_enable, .read_address, .read_data,
    .m_eq_tdata, .m_eq_tuser, .m_eq_tlast, .m_eq_tvalid, .m_eq_tready
  );

  wr_sram_512x32 u_reorder_buffer (
    .clk, .scan_en (1'b0),
    .port0_enable (1'b0), .port0_clock_enable (1'b0), .port0_write (1'b0), .port0_address (9'd0), .port0_write_data (32'd0),
    .port0_read_data (),
    .port1_enable (read_enable), .port1_clock_enable (read_enable), .port1_address (read_address), .port1_read_data (read_data)
  );
