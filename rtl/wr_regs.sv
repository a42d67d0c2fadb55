// AHB-Lite register block

module wr_regs (
  // register side
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        hreset_async_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // core side
  input  logic        clk,
  input  logic        reset_n,
  output logic        config_valid,
  output logic        enable,
  output logic        cancel_enable,
  output logic [6:0]  lag,
  output logic [17:0] scrambling_init,
  output logic        config_update,
  input  logic        config_needed,
  input  logic [15:0] blocks_done,
  input  logic [15:0] cancel_done,
  input  logic [15:0] live_dropped,
  input  logic [15:0] cancel_dropped,
  input  logic [15:0] window_discarded,
  input  logic [15:0] tap_errors,
  input  logic [15:0] output_late,
  input  logic [12:0] engine_cycles_max,
  input  logic        snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h5752_0100;

  localparam logic [9:0] ADDRESS_ID               = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL          = 10'h001;
  localparam logic [9:0] ADDRESS_LAG              = 10'h002;
  localparam logic [9:0] ADDRESS_SCRAMBLING_INIT  = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS           = 10'h004;
  localparam logic [9:0] ADDRESS_IRQ_STATUS       = 10'h005;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE       = 10'h006;
  localparam logic [9:0] ADDRESS_BLOCKS_DONE      = 10'h008;
  localparam logic [9:0] ADDRESS_CANCEL_DONE      = 10'h009;
  localparam logic [9:0] ADDRESS_LIVE_DROPPED     = 10'h00A;
  localparam logic [9:0] ADDRESS_CANCEL_DROPPED   = 10'h00B;
  localparam logic [9:0] ADDRESS_WINDOW_DISCARDED = 10'h00C;
  localparam logic [9:0] ADDRESS_TAP_ERRORS       = 10'h00D;
  localparam logic [9:0] ADDRESS_OUTPUT_LATE      = 10'h00E;
  localparam logic [9:0] ADDRESS_ENGINE_CYCLES    = 10'h00F;

  localparam int CONFIG_WIDTH  = 27;
  localparam int COUNTER_WIDTH = 7 * 16 + 13 + 1;

  // AHB address and data phases
  logic        selected;
  logic [9:0]  word;
  logic        address_bad;
  logic        read_only;
  logic        access_error;
  logic        taken;
  logic        taken_write;
  logic        taken_error;
  logic [9:0]  data_word;
  logic        bus_ready;
  logic        data_phase;
  logic        error_phase;
  logic        error_second;
  logic        write_strobe;
  logic        read_strobe;

  assign selected = ahb_hsel && ahb_htrans[1];
  assign word     = ahb_haddr[11:2];

  // Classify the transfer in its address phase
  assign address_bad  = word > ADDRESS_ENGINE_CYCLES;
  assign read_only    = word == ADDRESS_ID || word == ADDRESS_STATUS || word >= ADDRESS_BLOCKS_DONE;
  assign access_error = address_bad || ahb_hsize != 3'd2 || (ahb_hwrite && read_only);

  // Sample the address phase ahead of the synchronized reset. A transfer may
  // start in the first cycle after hresetn rises, while the synchronized
  // reset still holds every other flop, and it must not be lost. The flag is
  // released by hresetn itself, which is safe because the master drives IDLE
  // until then, so the flag's input equals its reset value at the release.
  always_ff @(posedge hclk or negedge hreset_async_n) begin
    if (!hreset_async_n) begin
      taken <= 1'b0;
    end else if (ahb_hready) begin
      taken <= selected;
    end
  end

  // Keep the rest of the address phase beside the flag
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      taken_write <= ahb_hwrite;
      taken_error <= access_error;
      data_word   <= word;
    end
  end

  // Hold a data phase with wait states until the block is out of reset
  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      bus_ready    <= 1'b0;
      error_second <= 1'b0;
    end else begin
      bus_ready    <= 1'b1;
      error_second <= error_phase && !error_second;
    end
  end

  assign data_phase  = taken && bus_ready && !taken_error;
  assign error_phase = taken && bus_ready && taken_error;

  // Answer with OKAY in one cycle, ERROR in two
  assign ahb_hreadyout = !(taken && !bus_ready) && !(error_phase && !error_second);
  assign ahb_hresp     = error_phase;

  assign write_strobe = data_phase && taken_write;
  assign read_strobe  = data_phase && !taken_write;

  // Configuration registers

  logic [1:0]  control;
  logic [6:0]  lag_register;
  logic [17:0] scrambling_register;
  logic        config_dirty;
  logic        config_sending;
  logic        config_start;
  logic        config_ready;
  logic        config_done;
  logic        needed_seen;
  logic        config_write;
  logic        config_clk;

  assign config_write = write_strobe && (data_word == ADDRESS_CONTROL || data_word == ADDRESS_LAG
                                         || data_word == ADDRESS_SCRAMBLING_INIT);

  // Clock the configuration only when it is written, or in a reset. The gate
  // is held open in a reset because a simulator applies an asynchronous reset
  // only at an edge, and a reset held from the start has no edge of its own.
  wr_clock_gate u_config_gate (
    .clk         (hclk),
    .enable      (config_write || !hreset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge hreset_n) begin
    if (!hreset_n) begin
      control             <= 2'd0;
      lag_register        <= 7'd40;
      scrambling_register <= 18'd1;
    end else begin
      // Only the three configuration words open the gate, so the last one is the default
      case (data_word)
        ADDRESS_CONTROL: control             <= ahb_hwdata[1:0];
        ADDRESS_LAG:     lag_register        <= ahb_hwdata[6:0];
        default:         scrambling_register <= ahb_hwdata[17:0];
      endcase
    end
  end

  // Mark a write to the configuration for the next transfer
  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      config_dirty <= 1'b0;
    end else if (config_write) begin
      config_dirty <= 1'b1;
    end else if (config_start) begin
      config_dirty <= 1'b0;
    end
  end

  // Send on a write or whenever the core asks. After an hclk reset alone the
  // core does not ask, so it never receives the reset values.
  assign config_start = config_ready && (config_dirty || needed_seen);

  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      config_sending <= 1'b0;
    end else if (config_start) begin
      config_sending <= 1'b1;
    end else if (config_done) begin
      config_sending <= 1'b0;
    end
  end

  // Cross the configuration to the core
  logic                    config_valid_core;
  logic [CONFIG_WIDTH-1:0] config_data_core;

  wr_cdc_handshake #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_crossing (
    .source_clk     (hclk),
    .source_reset_n (hreset_n),
    .source_start   (config_start),
    .source_data    ({scrambling_register, lag_register, control}),
    .source_ready   (config_ready),
    .source_done    (config_done),
    .dest_clk       (clk),
    .dest_reset_n   (reset_n),
    .dest_valid     (config_valid_core),
    .dest_data      (config_data_core)
  );

  // Hold the received configuration in the core
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_valid    <= 1'b0;
      config_update   <= 1'b0;
      enable          <= 1'b0;
      cancel_enable   <= 1'b0;
      lag             <= 7'd0;
      scrambling_init <= 18'd0;
    end else begin
      config_update <= config_valid_core;
      if (config_valid_core) begin
        config_valid    <= 1'b1;
        enable          <= config_data_core[0];
        cancel_enable   <= config_data_core[1];
        lag             <= config_data_core[8:2];
        scrambling_init <= config_data_core[26:9];
      end
    end
  end

  // Core state seen from hclk
  logic core_in_reset;
  logic in_reset_seen;
  logic configured_seen;

  // Mark the core as in reset until its first clock after the release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Synchronize the core's levels. Their hclk reset value 0 means that an
  // hclk reset alone never looks like a request for the configuration.
  wr_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (hclk),
    .reset_n  (hreset_n),
    .data_in  ({config_valid, config_needed, core_in_reset}),
    .data_out ({configured_seen, needed_seen, in_reset_seen})
  );

  // Counters

  logic                     snapshot_pending;
  logic                     first_copy;
  logic                     counter_start;
  logic                     counter_ready;
  logic                     counter_valid;
  logic                     counter_done;
  logic [COUNTER_WIDTH-1:0] counter_data;

  // Take a copy at each block boundary, or as soon as the crossing is free
  assign counter_start = counter_ready && (snapshot || snapshot_pending);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_pending <= 1'b0;
      first_copy       <= 1'b1;
    end else begin
      if (counter_start) begin
        snapshot_pending <= 1'b0;
        first_copy       <= 1'b0;
      end else if (snapshot) begin
        snapshot_pending <= 1'b1;
      end
    end
  end

  wr_cdc_handshake #(
    .WIDTH (COUNTER_WIDTH)
  ) u_counter_crossing (
    .source_clk     (clk),
    .source_reset_n (reset_n),
    .source_start   (counter_start),
    .source_data    ({first_copy, engine_cycles_max, output_late, tap_errors, window_discarded,
                      cancel_dropped, live_dropped, cancel_done, blocks_done}),
    .source_ready   (counter_ready),
    .source_done    (counter_done),
    .dest_clk       (hclk),
    .dest_reset_n   (hreset_n),
    .dest_valid     (counter_valid),
    .dest_data      (counter_data)
  );

  logic [15:0] shown_blocks_done;
  logic [15:0] shown_cancel_done;
  logic [15:0] shown_live_dropped;
  logic [15:0] shown_cancel_dropped;
  logic [15:0] shown_window_discarded;
  logic [15:0] shown_tap_errors;
  logic [15:0] shown_output_late;
  logic [12:0] shown_engine_cycles;
  logic        copy_seen;

  logic [15:0] new_live_dropped;
  logic [15:0] new_cancel_dropped;
  logic [15:0] new_window_discarded;
  logic [15:0] new_tap_errors;
  logic [15:0] new_output_late;
  logic        new_first_copy;

  assign new_live_dropped     = counter_data[47:32];
  assign new_cancel_dropped   = counter_data[63:48];
  assign new_window_discarded = counter_data[79:64];
  assign new_tap_errors       = counter_data[95:80];
  assign new_output_late      = counter_data[111:96];
  assign new_first_copy       = counter_data[125];

  // Show the last copy received. The gate clocks these registers only with
  // a copy or in a reset, and counter_valid stays on their data path as
  // well, so that the counter crossing keeps its qualified form.
  logic shown_clk;

  wr_clock_gate u_shown_gate (
    .clk         (hclk),
    .enable      (counter_valid || !hreset_n),
    .test_enable (scan_en),
    .gated_clk   (shown_clk)
  );

  always_ff @(posedge shown_clk or negedge hreset_n) begin
    if (!hreset_n) begin
      shown_blocks_done      <= '0;
      shown_cancel_done      <= '0;
      shown_live_dropped     <= '0;
      shown_cancel_dropped   <= '0;
      shown_window_discarded <= '0;
      shown_tap_errors       <= '0;
      shown_output_late      <= '0;
      shown_engine_cycles    <= '0;
      copy_seen              <= 1'b0;
    end else if (counter_valid) begin
      shown_blocks_done      <= counter_data[15:0];
      shown_cancel_done      <= counter_data[31:16];
      shown_live_dropped     <= new_live_dropped;
      shown_cancel_dropped   <= new_cancel_dropped;
      shown_window_discarded <= new_window_discarded;
      shown_tap_errors       <= new_tap_errors;
      shown_output_late      <= new_output_late;
      shown_engine_cycles    <= counter_data[124:112];
      copy_seen              <= 1'b1;
    end
  end

  // Interrupts

  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] counter_changed;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  // Compare the first copy after a core reset with the counters' reset value,
  // and take the first copy after an hclk reset without comparing, because
  // the registers do not know what it replaces.
  always_comb begin
    if (new_first_copy) begin
      counter_changed = {new_output_late != 16'd0, new_tap_errors != 16'd0,
                         new_window_discarded != 16'd0, new_cancel_dropped != 16'd0,
                         new_live_dropped != 16'd0};
    end else if (copy_seen) begin
      counter_changed = {new_output_late != shown_output_late,
                         new_tap_errors != shown_tap_errors,
                         new_window_discarded != shown_window_discarded,
                         new_cancel_dropped != shown_cancel_dropped,
                         new_live_dropped != shown_live_dropped};
    end else begin
      counter_changed = 5'd0;
    end
  end

  assign irq_set   = counter_valid ? counter_changed : 5'd0;
  assign irq_clear = (write_strobe && data_word == ADDRESS_IRQ_STATUS) ? ahb_hwdata[4:0] : 5'd0;

  // Keep a bit that is set and cleared in the same cycle
  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_strobe && data_word == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[4:0];
      end
    end
  end

  assign ahb_irq = |(irq_status & irq_enable);

  // Collect the inputs that no register uses
  logic unused_inputs;

  assign unused_inputs = ^{ahb_htrans[0], ahb_haddr[1:0], ahb_hwdata[31:18], counter_done};

  // Read data

  logic [2:0] status;

  assign status = {configured_seen, config_dirty || config_sending, in_reset_seen};

  always_comb begin
    ahb_hrdata = 32'd0;
    if (read_strobe) begin
      case (data_word)
        ADDRESS_ID:               ahb_hrdata = ID_VALUE;
        ADDRESS_CONTROL:          ahb_hrdata[1:0]   = control;
        ADDRESS_LAG:              ahb_hrdata[6:0]   = lag_register;
        ADDRESS_SCRAMBLING_INIT:  ahb_hrdata[17:0]  = scrambling_register;
        ADDRESS_STATUS:           ahb_hrdata[2:0]   = status;
        ADDRESS_IRQ_STATUS:       ahb_hrdata[4:0]   = irq_status;
        ADDRESS_IRQ_ENABLE:       ahb_hrdata[4:0]   = irq_enable;
        ADDRESS_BLOCKS_DONE:      ahb_hrdata[15:0]  = shown_blocks_done;
        ADDRESS_CANCEL_DONE:      ahb_hrdata[15:0]  = shown_cancel_done;
        ADDRESS_LIVE_DROPPED:     ahb_hrdata[15:0]  = shown_live_dropped;
        ADDRESS_CANCEL_DROPPED:   ahb_hrdata[15:0]  = shown_cancel_dropped;
        ADDRESS_WINDOW_DISCARDED: ahb_hrdata[15:0]  = shown_window_discarded;
        ADDRESS_TAP_ERRORS:       ahb_hrdata[15:0]  = shown_tap_errors;
        ADDRESS_OUTPUT_LATE:      ahb_hrdata[15:0]  = shown_output_late;
        ADDRESS_ENGINE_CYCLES:    ahb_hrdata[12:0]  = shown_engine_cycles;
        default: ;
      endcase
    end
  end

endmodule
