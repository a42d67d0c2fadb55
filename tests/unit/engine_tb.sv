// FFT engine unit testbench
`timescale 1ns / 1ps

module engine_tb;

  parameter int FFT_POINTS_PER_CYCLE = 4;
  parameter string WORK = "build/engine_unit";
  parameter int LEAD_IN = 2;

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_CANCEL = 2'd1;
  localparam logic [1:0] KIND_TAPS = 2'd2;
  localparam logic [1:0] KIND_RESUME = 2'd3;
  localparam bit WIDE = FFT_POINTS_PER_CYCLE == 4;

  // Job lengths: a chip pair takes two lead-in cycles before its first butterfly
  localparam int PAIR = WIDE ? 522 : 1035;
  localparam int CHIP_PAIR = PAIR + LEAD_IN;
  localparam int REGENERATED = WIDE ? 330 : 523;
  localparam int BINS = 272;
  localparam int INVERSE = WIDE ? 266 : 523;
  localparam int TAP_JOB = PAIR;
  localparam int FIRST_JOB = CHIP_PAIR + BINS + INVERSE;
  // At width 2 a cancellation pass stops after its bin sweep and a resume job runs its inverse
  // transform, whose first butterfly issues a cycle after the accept
  localparam int CANCEL_JOB = CHIP_PAIR + REGENERATED + BINS + (WIDE ? INVERSE : 0);
  localparam int RESUME_JOB = INVERSE + 1;
  localparam int LATE_READY = WIDE ? 600 : 1100;
  localparam int LATE_JOB = LATE_READY + (WIDE ? 2 : 1) + REGENERATED + BINS + (WIDE ? INVERSE : 0);
  localparam int ABORT_AT = WIDE ? 900 : 1600;
  localparam int STALL_AT = WIDE ? 300 : 600;
  localparam int STALL_CYCLES = 20;
  localparam int JOBS = WIDE ? 7 : 9;

  logic clk;
  logic reset_n;
  int   cycle;

  // job interface
  logic        job_request;
  logic [1:0]  job_kind;
  logic        job_cancelled_taps;
  logic [1:0]  tap_place;
  logic [15:0] noise;
  logic [7:0]  job_block;
  logic        regenerated_ready;
  logic        job_abort;
  logic        job_accept;
  logic        job_done;
  logic        live_window_read;
  logic        replay_window_read;
  logic        replay_consumed;
  logic        symbols_consumed;
  logic [3:0]  tap_place_busy;
  logic        outputs_written;
  logic        copy_done;
  logic        engine_busy;
  logic [1:0]  soft_store_owner;

  // issue to datapath
  logic            butterfly_clock_enable;
  logic            butterfly_valid;
  logic            butterfly_inverse;
  logic [1:0]      butterfly_shift;
  logic [7:0]      butterfly_twiddle_step;
  logic [11:0]     butterfly_tag;
  logic            butterfly_valid_out;
  logic [11:0]     butterfly_tag_out;
  logic            bin_clock_enable;
  logic            bin_valid;
  logic            bin_cancel;
  logic [15:0]     bin_noise;
  logic [7:0]      bin_position;
  logic            bin_valid_out;
  logic [7:0]      bin_position_out;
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
  logic [31:0]     point_in [4];
  logic [31:0]     point_out [4];
  logic [31:0]     received0;
  logic [31:0]     received1;
  logic [31:0]     channel0;
  logic [31:0]     channel1;
  logic [31:0]     regenerated;
  logic [31:0]     result;
  logic            port_conflict;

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
  logic [31:0]      tap_store_port0_read_data;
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
  logic [31:0]      soft_store_port1_read_data;
  logic             reorder_port0_enable;
  logic             reorder_port0_write;
  logic [8:0]       reorder_port0_address;
  logic [31:0]      reorder_port0_write_data;
  logic [31:0]      reorder_port0_read_data;
  logic             reorder_port1_enable;
  logic [8:0]       reorder_port1_address;
  logic [31:0]      reorder_port1_read_data;

  // Write the window's last chip in the accept cycle of the first pass, as the chip input does
  logic       chip_write;
  logic [7:0] chip_address;

  assign chip_write = job_accept & (job_kind == KIND_FIRST);
  assign chip_address = 8'(192 * int'(job_block) + 223);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  wr_fft_issue #(
    .FFT_POINTS_PER_CYCLE (FFT_POINTS_PER_CYCLE)
  ) u_issue (
    .clk                    (clk),
    .reset_n                (reset_n),
    .job_request            (job_request),
    .job_kind               (job_kind),
    .job_cancelled_taps     (job_cancelled_taps),
    .tap_place              (tap_place),
    .noise                  (noise),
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

  wr_bank_switch u_switch (
    .clk                          (clk),
    .soft_store_owner             (soft_store_owner),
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
    .point0_in                    (point_in[0]),
    .point1_in                    (point_in[1]),
    .point2_in                    (point_in[2]),
    .point3_in                    (point_in[3]),
    .point0_out                   (point_out[0]),
    .point1_out                   (point_out[1]),
    .point2_out                   (point_out[2]),
    .point3_out                   (point_out[3]),
    .received0                    (received0),
    .received1                    (received1),
    .channel0                     (channel0),
    .channel1                     (channel1),
    .regenerated                  (regenerated),
    .result                       (result),
    .buffer_write                 (chip_write),
    .buffer_address               ({1'b0, chip_address}),
    .buffer0_data                 (g_chip_buffer[0].u_chip_buffer.u_macro.mem[chip_address]),
    .buffer1_data                 (g_chip_buffer[1].u_chip_buffer.u_macro.mem[chip_address]),
    .tap_write                    (1'b0),
    .tap_address                  (9'd0),
    .tap_data                     (32'd0),
    .symbol_write                 (1'b0),
    .symbol_address               (8'd0),
    .symbol_data                  (32'd0),
    .regenerator_port0_enable     (1'b0),
    .regenerator_port0_write      (1'b0),
    .regenerator_port0_address    (8'd0),
    .regenerator_write_data       (32'd0),
    .regenerator_port1_enable     (1'b0),
    .regenerator_port1_address    (8'd0),
    .reorder_read_enable          (1'b0),
    .reorder_read_address         (9'd0),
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

  wr_fft_butterfly #(
    .FFT_POINTS_PER_CYCLE (FFT_POINTS_PER_CYCLE),
    .TAG_WIDTH            (12)
  ) u_butterfly (
    .clk          (clk),
    .reset_n      (reset_n),
    .clock_enable (butterfly_clock_enable),
    .scan_en      (1'b0),
    .valid_in     (butterfly_valid),
    .inverse      (butterfly_inverse),
    .shift        (butterfly_shift),
    .twiddle_step (butterfly_twiddle_step),
    .tag_in       (butterfly_tag),
    .point0_in    (point_in[0]),
    .point1_in    (point_in[1]),
    .point2_in    (point_in[2]),
    .point3_in    (point_in[3]),
    .valid_out    (butterfly_valid_out),
    .tag_out      (butterfly_tag_out),
    .point0_out   (point_out[0]),
    .point1_out   (point_out[1]),
    .point2_out   (point_out[2]),
    .point3_out   (point_out[3])
  );

  wr_bin_unit u_bin (
    .clk          (clk),
    .reset_n      (reset_n),
    .clock_enable (bin_clock_enable),
    .scan_en      (1'b0),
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
    .result       (result)
  );

  // macros
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_chip_buffer
    wr_sram_512x32 u_chip_buffer (
      .clk                (clk),
      .scan_en            (1'b0),
      .port0_enable       (chip_buffer_port0_enable[buffer]),
      .port0_clock_enable (chip_buffer_port0_enable[buffer]),
      .port0_write        (chip_buffer_port0_write[buffer]),
      .port0_address      (chip_buffer_port0_address[buffer]),
      .port0_write_data   (chip_buffer_port0_write_data[buffer]),
      .port0_read_data    (chip_buffer_port0_read_data[buffer]),
      .port1_enable       (chip_buffer_port1_enable[buffer]),
      .port1_clock_enable (chip_buffer_port1_enable[buffer]),
      .port1_address      (chip_buffer_port1_address[buffer]),
      .port1_read_data    (chip_buffer_port1_read_data[buffer])
    );
  end

  wr_sram_512x32 u_tap_store (
    .clk                (clk),
    .scan_en            (1'b0),
    .port0_enable       (tap_store_port0_enable),
    .port0_clock_enable (tap_store_port0_enable),
    .port0_write        (tap_store_port0_write),
    .port0_address      (tap_store_port0_address),
    .port0_write_data   (tap_store_port0_write_data),
    .port0_read_data    (tap_store_port0_read_data),
    .port1_enable       (tap_store_port1_enable),
    .port1_clock_enable (tap_store_port1_enable),
    .port1_address      (tap_store_port1_address),
    .port1_read_data    (tap_store_port1_read_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    wr_sram_512x32 u_fft_bank (
      .clk                (clk),
      .scan_en            (1'b0),
      .port0_enable       (bank_port0_enable[bank]),
      .port0_clock_enable (bank_port0_enable[bank]),
      .port0_write        (bank_port0_write[bank]),
      .port0_address      (bank_port0_address[bank]),
      .port0_write_data   (bank_port0_write_data[bank]),
      .port0_read_data    (bank_port0_read_data[bank]),
      .port1_enable       (bank_port1_enable[bank]),
      .port1_clock_enable (bank_port1_enable[bank]),
      .port1_address      (bank_port1_address[bank]),
      .port1_read_data    (bank_port1_read_data[bank])
    );
  end

  wr_sram_256x32 u_soft_store (
    .clk                (clk),
    .scan_en            (1'b0),
    .port0_enable       (soft_store_port0_enable),
    .port0_clock_enable (soft_store_port0_enable),
    .port0_write        (soft_store_port0_write),
    .port0_address      (soft_store_port0_address),
    .port0_write_data   (soft_store_port0_write_data),
    .port0_read_data    (soft_store_port0_read_data),
    .port1_enable       (soft_store_port1_enable),
    .port1_clock_enable (soft_store_port1_enable),
    .port1_address      (soft_store_port1_address),
    .port1_read_data    (soft_store_port1_read_data)
  );

  wr_sram_512x32 u_reorder_buffer (
    .clk                (clk),
    .scan_en            (1'b0),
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

  // job list
  logic [1:0]  list_kind [JOBS];
  logic        list_cancelled [JOBS];
  logic [1:0]  list_place [JOBS];
  int          list_noise [JOBS];
  int          list_length [JOBS];
  int          list_ready [JOBS];
  string       list_name [JOBS];
  int          accept_cycle [JOBS];
  int          done_cycle [JOBS];
  int          busy_cycles [JOBS];
  int          next_job;
  int          running;
  int          errors;
  int          copies;
  int          outputs;
  int          replays;
  int          symbols;
  int          live_read_cycles;
  int          tap_read_cycles;
  logic [31:0] job_words [4];

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Raise the next job as soon as the engine takes the previous one
  always @(posedge clk) begin
    if (reset_n) begin
      if (job_request & job_accept) begin
        if (list_kind[next_job] == KIND_FIRST) begin
          dump_banks("first");
        end
        accept_cycle[next_job] <= cycle;
        running <= next_job;
        $display("cycle %0d: %s accepted", cycle, list_name[next_job]);
        next_job <= next_job + 1;
        job_request <= next_job + 1 < JOBS;
        if (next_job + 1 < JOBS) begin
          job_kind <= list_kind[next_job + 1];
          job_cancelled_taps <= list_cancelled[next_job + 1];
          tap_place <= list_place[next_job + 1];
          noise <= 16'(list_noise[next_job + 1]);
        end
      end
    end
  end

  // Play the regenerator and the sequencer's soft-store owner
  always @(posedge clk) begin
    if (reset_n) begin
      job_abort <= 1'b0;
      if (engine_busy & (list_kind[running] == KIND_CANCEL)) begin
        if (cycle - accept_cycle[running] + 1 == list_ready[running]) begin
          regenerated_ready <= 1'b1;
        end
        if (regenerated_ready & (soft_store_owner == 2'd1)) begin
          soft_store_owner <= 2'd2;
        end
        if ((list_length[running] == 0) & (cycle - accept_cycle[running] + 1 == ABORT_AT)) begin
          job_abort <= 1'b1;
          $display("cycle %0d: %s abandoned", cycle + 1, list_name[running]);
        end
      end
      if (job_accept & (job_kind == KIND_CANCEL)) begin
        soft_store_owner <= 2'd1;
        regenerated_ready <= 1'b0;
      end
      if (symbols_consumed) begin
        soft_store_owner <= 2'd0;
        regenerated_ready <= 1'b0;
      end
    end
  end

  // Measure every job and watch the ports
  always @(posedge clk) begin
    if (reset_n) begin
      if (engine_busy) begin
        busy_cycles[job_accept ? next_job : running] <= busy_cycles[job_accept ? next_job : running] + 1;
      end
      if (job_done) begin
        done_cycle[running] <= cycle;
        $display("cycle %0d: %s done after %0d cycles", cycle, list_name[running], cycle - accept_cycle[running] + 1);
      end
      if (job_abort) begin
        done_cycle[running] <= cycle;
      end
      if (port_conflict) begin
        fail("two owners on one macro port");
      end
      if (u_issue.butterfly_write & u_issue.bin_write) begin
        fail("butterfly and bin unit write in one cycle");
      end
      if (|(u_issue.write_next & u_issue.regenerated_read_next)) begin
        fail("bank port 0 wanted for a write and a G read");
      end
      if (reorder_capture & ~reorder_from_copy & u_issue.copy_stage2) begin
        fail("reorder buffer written by the inverse and the copy");
      end
      copies <= copies + 32'(copy_done);
      outputs <= outputs + 32'(outputs_written);
      replays <= replays + 32'(replay_consumed);
      symbols <= symbols + 32'(symbols_consumed);
      live_read_cycles <= live_read_cycles + 32'(live_window_read);
      if ((|chip_read_enable) & ~(live_window_read | replay_window_read)) begin
        fail("chip buffers read outside the window read");
      end
      tap_read_cycles <= tap_read_cycles + 32'(|tap_place_busy);
    end
  end

  task automatic dump_banks(input string name);
    $writememh($sformatf("%s/bank0_%s.hex", WORK, name), g_bank[0].u_fft_bank.u_macro.mem);
    $writememh($sformatf("%s/bank1_%s.hex", WORK, name), g_bank[1].u_fft_bank.u_macro.mem);
    $writememh($sformatf("%s/bank2_%s.hex", WORK, name), g_bank[2].u_fft_bank.u_macro.mem);
    $writememh($sformatf("%s/bank3_%s.hex", WORK, name), g_bank[3].u_fft_bank.u_macro.mem);
  endtask

  task automatic add_job(input int slot, input string name, input logic [1:0] kind, input logic cancelled,
                         input logic [1:0] place, input int noise_value, input int length, input int ready);
    list_name[slot] = name;
    list_kind[slot] = kind;
    list_cancelled[slot] = cancelled;
    list_place[slot] = place;
    list_noise[slot] = noise_value;
    list_length[slot] = length;
    list_ready[slot] = ready;
    accept_cycle[slot] = -1;
    done_cycle[slot] = -1;
    busy_cycles[slot] = 0;
  endtask

  initial begin
    string path;

    // Load the memories
    $display("loading images from %s", WORK);
    $readmemh({WORK, "/chip0.hex"}, g_chip_buffer[0].u_chip_buffer.u_macro.mem);
    $readmemh({WORK, "/chip1.hex"}, g_chip_buffer[1].u_chip_buffer.u_macro.mem);
    $readmemh({WORK, "/taps.hex"}, u_tap_store.u_macro.mem);
    $readmemh({WORK, "/soft.hex"}, u_soft_store.u_macro.mem);
    $readmemh({WORK, "/bank0.hex"}, g_bank[0].u_fft_bank.u_macro.mem);
    $readmemh({WORK, "/bank1.hex"}, g_bank[1].u_fft_bank.u_macro.mem);
    $readmemh({WORK, "/bank2.hex"}, g_bank[2].u_fft_bank.u_macro.mem);
    $readmemh({WORK, "/bank3.hex"}, g_bank[3].u_fft_bank.u_macro.mem);
    $readmemh({WORK, "/job.hex"}, job_words);

    // Abandon the third cancellation pass in its bin sweep, then run a live tap job with a stall
    add_job(0, "live tap job", KIND_TAPS, 1'b0, 2'd0, 0, TAP_JOB, 0);
    add_job(1, "cancelled tap job", KIND_TAPS, 1'b1, 2'd2, 0, TAP_JOB, 0);
    add_job(2, "first pass", KIND_FIRST, 1'b0, 2'd0, int'(job_words[1]), FIRST_JOB, 0);
    add_job(3, "cancellation pass", KIND_CANCEL, 1'b1, 2'd2, int'(job_words[2]), CANCEL_JOB, 320);
    if (WIDE) begin
      add_job(4, "late cancellation pass", KIND_CANCEL, 1'b1, 2'd2, int'(job_words[2]), LATE_JOB, LATE_READY);
      add_job(5, "abandoned cancellation pass", KIND_CANCEL, 1'b1, 2'd2, int'(job_words[2]), 0, 320);
      add_job(6, "stalled live tap job", KIND_TAPS, 1'b0, 2'd1, 0, TAP_JOB + STALL_CYCLES, 0);
    end else begin
      add_job(4, "resumed cancellation pass", KIND_RESUME, 1'b1, 2'd2, 0, RESUME_JOB, 0);
      add_job(5, "late cancellation pass", KIND_CANCEL, 1'b1, 2'd2, int'(job_words[2]), LATE_JOB, LATE_READY);
      add_job(6, "resumed late cancellation pass", KIND_RESUME, 1'b1, 2'd2, 0, RESUME_JOB, 0);
      add_job(7, "abandoned cancellation pass", KIND_CANCEL, 1'b1, 2'd2, int'(job_words[2]), 0, 320);
      add_job(8, "stalled live tap job", KIND_TAPS, 1'b0, 2'd1, 0, TAP_JOB + STALL_CYCLES, 0);
    end

    reset_n = 1'b0;
    cycle = 0;
    next_job = 0;
    running = 0;
    errors = 0;
    copies = 0;
    outputs = 0;
    replays = 0;
    symbols = 0;
    live_read_cycles = 0;
    tap_read_cycles = 0;
    job_request = 1'b0;
    job_kind = KIND_TAPS;
    job_cancelled_taps = 1'b0;
    tap_place = 2'd0;
    noise = 16'd0;
    job_block = 8'(job_words[0]);
    regenerated_ready = 1'b0;
    job_abort = 1'b0;
    soft_store_owner = 2'd0;
    repeat (4) @(posedge clk);
    reset_n <= 1'b1;
    repeat (20) @(posedge clk);

    // Start the first job from idle, away from the clock edge
    $display("running %0d jobs at %0d points per cycle", JOBS, FFT_POINTS_PER_CYCLE);
    @(negedge clk);
    job_kind = list_kind[0];
    job_cancelled_taps = list_cancelled[0];
    tap_place = list_place[0];
    noise = 16'(list_noise[0]);
    job_request = 1'b1;

    // Fail the read-after-write check for a while, so that the last job stalls in its third stage
    wait (next_job == JOBS);
    while (cycle < accept_cycle[JOBS - 1] + STALL_AT) begin
      @(negedge clk);
    end
    $display("cycle %0d: forcing a %0d-cycle read-after-write stall", cycle, STALL_CYCLES);
    force u_issue.raw_current = 1'b0;
    force u_issue.raw_next = 1'b0;
    repeat (STALL_CYCLES) @(negedge clk);
    release u_issue.raw_current;
    release u_issue.raw_next;
    wait (!engine_busy);
    repeat (200) @(posedge clk);

    // Check lengths and the gapless hand-over
    for (int job = 0; job < JOBS; job++) begin
      if (list_length[job] != 0) begin
        if (busy_cycles[job] != list_length[job]) begin
          fail($sformatf("%s busy for %0d cycles, expected %0d", list_name[job], busy_cycles[job], list_length[job]));
        end
        if (done_cycle[job] - accept_cycle[job] + 1 != list_length[job]) begin
          fail($sformatf("%s took %0d cycles, expected %0d", list_name[job], done_cycle[job] - accept_cycle[job] + 1, list_length[job]));
        end
      end
      if ((job > 0) && (accept_cycle[job] != done_cycle[job - 1] + 1)) begin
        fail($sformatf("%s accepted %0d cycles after the previous job ended", list_name[job], accept_cycle[job] - done_cycle[job - 1]));
      end
    end
    if (copies != 3) fail($sformatf("%0d bank copies, expected 3", copies));
    if (outputs != 3) fail($sformatf("%0d inverse outputs written, expected 3", outputs));
    if (replays != 3) fail($sformatf("%0d replay windows consumed, expected 3", replays));
    if (symbols != 3) fail($sformatf("%0d soft stores consumed, expected 3", symbols));
    if (live_read_cycles != (WIDE ? 129 : 257)) fail($sformatf("live window read for %0d cycles", live_read_cycles));
    if (tap_read_cycles != 3 * (WIDE ? 128 : 256)) fail($sformatf("tap places read for %0d cycles", tap_read_cycles));

    // Dump the memories for the data check
    dump_banks("out");
    $writememh({WORK, "/reorder_out.hex"}, u_reorder_buffer.u_macro.mem);

    if (errors == 0) begin
      $display("timing PASS: %0d jobs, lengths %0d / %0d / %0d", JOBS, FIRST_JOB, CANCEL_JOB, TAP_JOB);
    end else begin
      $display("timing FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(10 * 40000);
    $display("timing FAIL: time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
