// FFT engine issue

module wr_fft_issue #(
  parameter int FFT_POINTS_PER_CYCLE = 4
) (
  input  logic            clk,
  input  logic            reset_n,

  // jobs from the sequencer
  input  logic            job_request,
  input  logic [1:0]      job_kind,
  input  logic            job_cancelled_taps,
  input  logic [1:0]      tap_place,
  input  logic [15:0]     noise,
  input  logic [7:0]      job_block,
  input  logic            regenerated_ready,
  input  logic            job_abort,
  output logic            job_accept,
  output logic            job_done,
  output logic            live_window_read,
  output logic            replay_window_read,
  output logic            replay_consumed,
  output logic            symbols_consumed,
  output logic [3:0]      tap_place_busy,
  output logic            outputs_written,
  output logic            copy_done,
  output logic            engine_busy,

  // butterfly
  output logic            butterfly_clock_enable,
  output logic            butterfly_valid,
  output logic            butterfly_inverse,
  output logic [1:0]      butterfly_shift,
  output logic [7:0]      butterfly_twiddle_step,
  output logic [11:0]     butterfly_tag,
  input  logic            butterfly_valid_out,
  input  logic [11:0]     butterfly_tag_out,

  // bin unit
  output logic            bin_clock_enable,
  output logic            bin_valid,
  output logic            bin_cancel,
  output logic [15:0]     bin_noise,
  output logic [7:0]      bin_position,
  input  logic            bin_valid_out,
  input  logic [7:0]      bin_position_out,

  // bank requests
  output logic [3:0]      bank_read_enable,
  output logic [3:0][8:0] bank_read_address,
  output logic [3:0]      copy_read_enable,
  output logic [8:0]      copy_read_address,
  output logic [3:0]      bank_write_enable,
  output logic [3:0]      bank_write,
  output logic [3:0][8:0] bank_write_address,

  // source and output requests
  output logic [1:0]      chip_read_enable,
  output logic [1:0][8:0] chip_read_address0,
  output logic [1:0][8:0] chip_read_address1,
  output logic            tap_read_enable,
  output logic [8:0]      tap_read_address,
  output logic            soft_read_enable,
  output logic [7:0]      soft_read_address0,
  output logic [7:0]      soft_read_address1,
  output logic            reorder_write_enable,
  output logic [8:0]      reorder_write_address,

  // data routing in the bank switch
  output logic [1:0]      hold_source,
  output logic [1:0]      point_source,
  output logic            point_antenna,
  output logic [1:0]      read_rotation,
  output logic            write_capture,
  output logic            write_from_bin,
  output logic [1:0]      write_rotation,
  output logic            reorder_capture,
  output logic            reorder_from_copy,
  output logic [1:0]      copy_bank
);

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_CANCEL = 2'd1;
  localparam logic [1:0] KIND_TAPS = 2'd2;
  // Resume jobs come only at width 2. Each width-2 insertion in this file ends
  // with a line directive, so that the width-4 code keeps the line numbers that
  // the frozen netlist's flops carry as source attributes.
  localparam logic [1:0] KIND_RESUME = 2'd3;
`line 85 "rtl/wr_fft_issue.sv" 0
  localparam logic [1:0] PHASE_PAIR = 2'd0;
  localparam logic [1:0] PHASE_REGENERATED = 2'd1;
  localparam logic [1:0] PHASE_BIN = 2'd2;
  localparam logic [1:0] PHASE_INVERSE = 2'd3;
  localparam logic [1:0] TRANSFORM_TAPS = 2'd1;
  localparam logic [1:0] TRANSFORM_REGENERATED = 2'd2;
  localparam logic [1:0] TRANSFORM_INVERSE = 2'd3;
  localparam logic [1:0] SOURCE_BANKS = 2'd0;
  localparam logic [1:0] SOURCE_CHIPS = 2'd1;
  localparam logic [1:0] SOURCE_TAPS = 2'd2;
  localparam logic [1:0] SOURCE_SOFT = 2'd3;
  localparam bit FAST = FFT_POINTS_PER_CYCLE == 4;

  // job
  logic        busy;
  logic [1:0]  kind;
  logic        cancelled;
  logic [1:0]  place;
  logic [7:0]  live_base;
  logic        generation;
  logic        accept;
  logic        start_issue;
  logic        abort;
  logic [1:0]  place_now;
  logic        live_read;
  logic        replay_read;
  logic        tap_read;
  logic        replay_chips;

  // issue
  logic [1:0]  phase;
  logic        issued_all;
  logic        waiting;
  logic [8:0]  index;
  logic [8:0]  index_next;
  logic        issue_registered;
  logic        issue;
  logic        issue_next;
  logic        phase_open;
  logic        ready_current;
  logic        ready_next;
  logic        raw_current;
  logic        raw_next;
  logic [9:0]  written;

  // current and next operation
  logic [1:0]      current_transform;
  logic [1:0]      current_stage;
  logic            current_antenna;
  logic [5:0]      current_butterfly;
  logic            current_bin;
  logic [1:0]      current_rotation;
  logic [3:0][8:0] current_address;
  logic            current_chip;
  logic            current_tap;
  logic            current_soft;
  logic            current_banks;
  logic            current_checked;
  logic [8:0]      current_required;
  logic            current_last;
  logic            current_slow;
  logic [1:0]      next_transform;
  logic [1:0]      next_stage;
  logic            next_antenna;
  logic [5:0]      next_butterfly;
  logic            next_bin;
  logic [1:0]      next_rotation;
  logic [3:0][8:0] next_address;
  logic            next_chip;
  logic            next_tap;
  logic            next_soft;
  logic            next_banks;
  logic            next_checked;
  logic [8:0]      next_required;
  logic            next_last;
  logic            next_slow;
  logic            following_banks;
  logic            following_bin;
  logic [1:0]      following_rotation;
  logic [5:0]      following_word;
  logic            decode_unused;
  logic            issue_banks;

  // lead reads of two-port sources
  logic        lead;
  logic        lead_next;
  logic        lead_pending;
  logic        lead_regenerated;
  logic [6:0]  lead_count;
  logic        lead_last;
  logic        lead_allowed;
  logic        lead_antenna;
  logic [5:0]  lead_butterfly;
  logic [1:0]  lead_source;
  logic [1:0]  hold_source_delay;

  // operation record, two cycles to the datapath
  logic        record_butterfly;
  logic [1:0]  record_transform;
  logic        record_bin;
  logic [1:0]  record_shift;
  logic [7:0]  record_step;
  logic [1:0]  record_source;
  logic        delay_butterfly;
  logic        delay_bin;
  logic        delay_inverse;
  logic [1:0]  delay_shift;
  logic [7:0]  delay_step;
  logic [11:0] delay_tag;
  logic [7:0]  delay_position;
  logic [1:0]  delay_source;
  logic        delay_antenna;
  logic [1:0]  delay_rotation;

  // writes
  logic            tag_generation;
  logic [1:0]      tag_transform;
  logic [1:0]      tag_stage;
  logic            tag_antenna;
  logic [5:0]      tag_butterfly;
  logic            tag_last;
  logic [1:0]      tag_rotation;
  logic [3:0][8:0] tag_address;
  logic            butterfly_write;
  logic            output_stage;
  logic            bin_writes;
  logic            bin_write;
  logic [1:0]      bin_bank;
  logic            phase_end_next;
  logic            phase_end;
  logic            inverse_end;
  logic [3:0]      write_next;
  logic [3:0]      regenerated_read_next;

  // bank copy
  logic        copy_start;
  logic        copy_active;
  logic        copy_read_next;
  logic [7:0]  copy_output;
  logic [7:0]  copy_output_next;
  logic [1:0]  copy_output_bank;
  logic        copy_cancel;
  logic        copy_stage1;
  logic [7:0]  copy_output1;
  logic [1:0]  copy_bank1;
  logic        copy_stage2;
  logic [7:0]  copy_output2;
  logic [1:0]  copy_bank2;

  // clock enables
  logic [3:0]  butterfly_activity;
  logic [4:0]  bin_activity;

  // Accept a waiting job in the first free cycle
  assign accept = job_request & ~busy;
  assign start_issue = FAST & accept & (job_kind == KIND_TAPS);
  assign abort = job_abort & busy;
  assign place_now = accept ? tap_place : place;

  assign job_accept = accept;
  assign engine_busy = accept | busy;
  assign issue = issue_registered | start_issue;

  // operation decoders
  wr_fft_operation #(
    .FFT_POINTS_PER_CYCLE (FFT_POINTS_PER_CYCLE)
  ) u_current (
    .phase        (phase),
    .kind         (kind),
    .cancelled    (cancelled),
    .index        (index),
    .transform    (current_transform),
    .stage        (current_stage),
    .antenna      (current_antenna),
    .butterfly    (current_butterfly),
    .bin          (current_bin),
    .rotation     (current_rotation),
    .bank_address (current_address),
    .chip_source  (current_chip),
    .tap_source   (current_tap),
    .soft_source  (current_soft),
    .uses_banks   (current_banks),
    .checked      (current_checked),
    .required     (current_required),
    .last         (current_last),
    .slow         (current_slow)
  );

  wr_fft_operation #(
    .FFT_POINTS_PER_CYCLE (FFT_POINTS_PER_CYCLE)
  ) u_next (
    .phase        (phase),
    .kind         (kind),
    .cancelled    (cancelled),
    .index        (index_next),
    .transform    (next_transform),
    .stage        (next_stage),
    .antenna      (next_antenna),
    .butterfly    (next_butterfly),
    .bin          (next_bin),
    .rotation     (next_rotation),
    .bank_address (next_address),
    .chip_source  (next_chip),
    .tap_source   (next_tap),
    .soft_source  (next_soft),
    .uses_banks   (next_banks),
    .checked      (next_checked),
    .required     (next_required),
    .last         (next_last),
    .slow         (next_slow)
  );

  assign decode_unused = ^{next_transform, next_stage, next_antenna, next_butterfly, next_tap, next_last, next_slow, job_block[7:2]};

  // Check both candidates, so that only the final select waits for this cycle's issue
  assign raw_current = ~current_checked | (written > {1'b0, current_required});
  assign raw_next = ~next_checked | (written > {1'b0, next_required});
  // At width 2 a butterfly reads in the second of its two issue cycles
  assign phase_open = ~waiting | (phase_end & (FAST | current_bin));

  always_comb begin
    if (current_chip | current_soft) begin
      ready_current = lead;
    end else begin
      ready_current = phase_open & raw_current & ~(copy_read_next & current_banks);
    end
    if (next_chip | next_soft) begin
      ready_next = lead & ~current_last;
    end else begin
      ready_next = ~current_last & ~current_slow & raw_next & ~(copy_read_next & next_banks);
    end
  end

  // A tap job issues its first butterfly in the accept cycle at width 4, its second in the next
  always_comb begin
    issue_next = busy & ~issued_all & (issue_registered ? ready_next : ready_current);
    issue_next = (issue_next | (accept & (job_kind == KIND_TAPS))) & ~abort;
  end

  // Pick the operation of the next cycle
  assign following_banks = issue_registered ? next_banks : current_banks;
  assign following_bin = issue_registered ? next_bin : current_bin;
  assign following_rotation = issue_registered ? next_rotation : current_rotation;
  assign following_word = issue_registered ? index_next[7:2] : index[7:2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_registered <= 1'b0;
      issue_banks <= 1'b0;
    end else begin
      issue_registered <= issue_next;
      issue_banks <= issue_next & following_banks;
    end
  end

  // Precompute the bank addresses a cycle ahead
  always_ff @(posedge clk) begin
    bank_read_address <= issue_registered ? next_address : current_address;
  end

  assign bank_read_enable = {4{issue_banks}};

  // job and phase state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      kind <= KIND_FIRST;
      cancelled <= 1'b0;
      place <= 2'd0;
      bin_noise <= '0;
      live_base <= '0;
      generation <= 1'b0;
      phase <= PHASE_PAIR;
      issued_all <= 1'b0;
      waiting <= 1'b0;
      index <= '0;
      index_next <= 9'd1;
      live_read <= 1'b0;
      replay_read <= 1'b0;
      tap_read <= 1'b0;
      bin_writes <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        kind <= job_kind;
        cancelled <= job_cancelled_taps;
        place <= tap_place;
        bin_noise <= noise;
        live_base <= {~job_block[1:0], 6'b100000};
        live_read <= job_kind == KIND_FIRST;
        replay_read <= job_kind == KIND_CANCEL;
        tap_read <= job_kind == KIND_TAPS;
      end

      // At width 2 a cancellation pass stops after its bin sweep and comes back
      // as a resume job for its inverse transform
      if (!FAST) begin
        if (accept & (job_kind == KIND_RESUME)) begin
          kind <= KIND_CANCEL;
          phase <= PHASE_INVERSE;
        end
        if (issue & current_last & (phase == PHASE_BIN) & (kind == KIND_CANCEL)) begin
          issued_all <= 1'b1;
        end
      end
`line 378 "rtl/wr_fft_issue.sv" 0

      // Step to the next operation, or to the next phase after the last one
      if (issue) begin
        if (current_last) begin
          index <= '0;
          index_next <= 9'd1;
          waiting <= 1'b1;
          case (phase)
            PHASE_PAIR: begin
              phase <= (kind == KIND_CANCEL) ? PHASE_REGENERATED : PHASE_BIN;
              issued_all <= kind == KIND_TAPS;
            end
            PHASE_REGENERATED: phase <= PHASE_BIN;
            PHASE_BIN: phase <= PHASE_INVERSE;
            default: issued_all <= 1'b1;
          endcase
        end else begin
          index <= index_next;
          index_next <= index_next + 9'd1;
        end
      end
      if (phase_end) begin
        waiting <= 1'b0;
      end

      // first-stage reads of the sources
      if (issue & current_chip & (index == 9'd127)) begin
        live_read <= 1'b0;
        replay_read <= 1'b0;
      end
      if (issue & current_tap & (index == 9'd127)) begin
        tap_read <= 1'b0;
      end

      if (issue & current_bin) begin
        bin_writes <= 1'b1;
      end

      // Return to idle after the last write, or at once on an abort
      if (job_done | abort) begin
        busy <= 1'b0;
        phase <= PHASE_PAIR;
        issued_all <= 1'b0;
        waiting <= 1'b0;
        index <= '0;
        index_next <= 9'd1;
        live_read <= 1'b0;
        replay_read <= 1'b0;
        tap_read <= 1'b0;
        bin_writes <= 1'b0;
      end

      // Change the generation so that the abandoned job's writes in flight are dropped
      if (abort) begin
        generation <= ~generation;
      end
    end
  end

  // Cover exactly the chip-buffer reads, from the cycle after the accept
  assign live_window_read = live_read;
  assign replay_window_read = replay_read;
  // An abort outranks the abandoned job's own pulses in its cycle
  assign replay_consumed = issue_registered & current_chip & (index == 9'd127) & (kind == KIND_CANCEL) & ~abort;
  assign symbols_consumed = issue_registered & current_soft & (index == 9'd63) & ~abort;

  for (genvar q = 0; q < 4; q++) begin : g_place
    assign tap_place_busy[q] = ((accept & (job_kind == KIND_TAPS)) | tap_read) & (place_now == 2'(q));
  end

  // Lead reads: the first two points of a chip or regenerated butterfly are
  // read in the cycle before it issues, because a two-port source cannot
  // deliver four points at once. The chip buffers are left to the chip input
  // in the accept cycle, which may still hold its last registered write.
  assign lead_last = lead_regenerated ? (lead_count == 7'd63) : (lead_count == 7'd127);
  assign lead_allowed = ~lead_regenerated | ((~waiting | phase_end | (FAST & phase_end_next)) & regenerated_ready);

  always_comb begin
    lead_next = lead_pending & ~(lead & lead_last) & lead_allowed;
    if (lead_regenerated | ~FAST) begin
      lead_next = lead_next & ~lead;
    end
    lead_next = (lead_next | (FAST & accept & (job_kind != KIND_TAPS))) & ~abort;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lead <= 1'b0;
      lead_pending <= 1'b0;
      lead_regenerated <= 1'b0;
      lead_count <= '0;
    end else begin
      lead <= lead_next;
      if (lead) begin
        lead_count <= lead_count + 7'd1;
      end
      if (lead & lead_last) begin
        lead_pending <= 1'b0;
      end
      if (accept) begin
        lead_pending <= job_kind != KIND_TAPS;
        lead_regenerated <= 1'b0;
        lead_count <= '0;
      end
      // Skip the lead reads of a resume job
      if (!FAST) begin
        if (accept & (job_kind == KIND_RESUME)) begin
          lead_pending <= 1'b0;
        end
      end
`line 482 "rtl/wr_fft_issue.sv" 0
      if (issue & current_last & (phase == PHASE_PAIR) & (kind == KIND_CANCEL)) begin
        lead_pending <= 1'b1;
        lead_regenerated <= 1'b1;
        lead_count <= '0;
      end
      if (abort) begin
        lead_pending <= 1'b0;
      end
    end
  end

  assign lead_antenna = ~lead_regenerated & lead_count[0];
  assign lead_butterfly = lead_regenerated ? lead_count[5:0] : lead_count[6:1];

  // Read a chip point, live ring or replayed window
  function automatic logic [8:0] chip_address(input logic replay, input logic [7:0] base, input logic [1:0] m, input logic [5:0] butterfly);
    if (replay) begin
      chip_address = {1'b1, m, butterfly};
    end else begin
      chip_address = {1'b0, base + {m, butterfly}};
    end
  endfunction

  assign replay_chips = kind == KIND_CANCEL;

  // chip buffers: lead points 0 and 1, issue points 2 and 3
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_chip
    logic lead_hit;
    logic issue_hit;

    assign lead_hit = lead & ~lead_regenerated & (lead_antenna == 1'(buffer));
    assign issue_hit = issue_registered & current_chip & (current_antenna == 1'(buffer));
    assign chip_read_enable[buffer] = lead_hit | issue_hit;
    assign chip_read_address0[buffer] = lead_hit ? chip_address(replay_chips, live_base, 2'd0, lead_butterfly) : chip_address(replay_chips, live_base, 2'd2, current_butterfly);
    assign chip_read_address1[buffer] = lead_hit ? chip_address(replay_chips, live_base, 2'd1, lead_butterfly) : chip_address(replay_chips, live_base, 2'd3, current_butterfly);
  end

  // soft-symbol store
  assign soft_read_enable = (lead & lead_regenerated) | (issue_registered & current_soft);
  assign soft_read_address0 = lead ? {2'd0, lead_butterfly} : {2'd2, current_butterfly};
  assign soft_read_address1 = lead ? {2'd1, lead_butterfly} : {2'd3, current_butterfly};

  // tap store: one tap per butterfly, place then antenna
  assign tap_read_enable = start_issue | (issue_registered & current_tap);
  assign tap_read_address = start_issue ? {tap_place, 7'd0} : {place, current_antenna, current_butterfly};

  // Hold the lead points when their data arrives
  assign lead_source = lead_regenerated ? 2'd2 : {1'b0, lead_antenna};

  always_ff @(posedge clk) begin
    hold_source_delay <= lead_source;
    hold_source <= hold_source_delay;
  end

  // Build the datapath controls of the issued operation
  assign record_butterfly = issue & ~current_bin;
  assign record_bin = issue & current_bin;

  // The accept cycle's butterfly is decoded before the job's kind is held
  assign record_transform = start_issue ? TRANSFORM_TAPS : current_transform;

  always_comb begin
    if (record_transform == TRANSFORM_INVERSE) begin
      record_shift = {1'b0, ~current_stage[1]};
    end else if (record_transform == TRANSFORM_TAPS) begin
      record_shift = {1'b0, ~current_stage[1]};
    end else begin
      record_shift = {~current_stage[1], current_stage[1]};
    end
  end

  always_comb begin
    record_step = '0;
    if (current_transform == TRANSFORM_INVERSE) begin
      case (current_stage)
        2'd1: record_step = {2'd0, current_butterfly[1:0], 4'd0};
        2'd2: record_step = {2'd0, current_butterfly[3:0], 2'd0};
        2'd3: record_step = {2'd0, current_butterfly};
        default: ;
      endcase
    end else begin
      case (current_stage)
        2'd0: record_step = {2'd0, current_butterfly};
        2'd1: record_step = {2'd0, current_butterfly[3:0], 2'd0};
        2'd2: record_step = {2'd0, current_butterfly[1:0], 4'd0};
        default: ;
      endcase
    end
  end

  always_comb begin
    record_source = SOURCE_BANKS;
    if (current_chip) begin
      record_source = SOURCE_CHIPS;
    end
    if (current_tap) begin
      record_source = SOURCE_TAPS;
    end
    if (current_soft) begin
      record_source = SOURCE_SOFT;
    end
    if (start_issue) begin
      record_source = SOURCE_TAPS;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay_butterfly <= 1'b0;
      delay_bin <= 1'b0;
      butterfly_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      delay_butterfly <= record_butterfly;
      delay_bin <= record_bin;
      butterfly_valid <= delay_butterfly;
      bin_valid <= delay_bin;
    end
  end

  always_ff @(posedge clk) begin
    delay_inverse <= current_transform == TRANSFORM_INVERSE;
    delay_shift <= record_shift;
    delay_step <= record_step;
    delay_tag <= {generation, record_transform, current_stage, current_antenna, current_butterfly};
    delay_position <= index[7:0];
    delay_source <= record_source;
    delay_antenna <= current_antenna;
    delay_rotation <= current_rotation;
    butterfly_inverse <= delay_inverse;
    butterfly_shift <= delay_shift;
    butterfly_twiddle_step <= delay_step;
    butterfly_tag <= delay_tag;
    bin_position <= delay_position;
    point_source <= delay_source;
    point_antenna <= delay_antenna;
    read_rotation <= delay_rotation;
  end

  assign bin_cancel = kind == KIND_CANCEL;

  // Decode the tag of a finished butterfly
  assign {tag_generation, tag_transform, tag_stage, tag_antenna, tag_butterfly} = butterfly_tag_out;

  wr_fft_address u_write_address (
    .transform    (tag_transform),
    .cancelled    (cancelled),
    .stage        (tag_stage),
    .antenna      (tag_antenna),
    .butterfly    (tag_butterfly),
    .rotation     (tag_rotation),
    .bank_address (tag_address)
  );

  assign butterfly_write = butterfly_valid_out & (tag_generation == generation);
  assign output_stage = (tag_transform == TRANSFORM_INVERSE) & (tag_stage == 2'd3);
  assign tag_last = (tag_stage == 2'd3) & (&tag_butterfly) & (tag_antenna | (tag_transform == TRANSFORM_REGENERATED) | (tag_transform == TRANSFORM_INVERSE));
  assign bin_write = bin_valid_out & bin_writes;
  assign bin_bank = bin_position_out[1:0] + bin_position_out[3:2] + bin_position_out[5:4] + bin_position_out[7:6];
  assign phase_end_next = (butterfly_write & tag_last) | (bin_write & (&bin_position_out));

  // Drop outputs b + 192 of the last inverse stage, send b to the reorder buffer
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_next[bank] = butterfly_write;
      if (output_stage & ((2'(bank) == tag_rotation) | (2'(bank) == tag_rotation + 2'd3))) begin
        write_next[bank] = 1'b0;
      end
      if (bin_write & (2'(bank) == bin_bank)) begin
        write_next[bank] = 1'b1;
      end
    end
  end

  // The bin unit reads G on port 0 in the bank of R0
  for (genvar bank = 0; bank < 4; bank++) begin : g_regenerated
    assign regenerated_read_next[bank] = issue_next & following_bin & (kind == KIND_CANCEL) & (following_rotation == 2'(bank));
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_write_enable <= '0;
      bank_write <= '0;
      phase_end <= 1'b0;
      inverse_end <= 1'b0;
    end else begin
      bank_write_enable <= write_next | regenerated_read_next;
      bank_write <= write_next;
      phase_end <= phase_end_next & ~abort;
      inverse_end <= butterfly_write & tag_last & (tag_transform == TRANSFORM_INVERSE);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_write_address
    always_ff @(posedge clk) begin
      if (~write_next[bank]) begin
        bank_write_address[bank] <= {3'b110, following_word};
      end else if (bin_write) begin
        bank_write_address[bank] <= {3'b111, bin_position_out[7:2]};
      end else begin
        bank_write_address[bank] <= tag_address[bank];
      end
      // Keep a width-2 cancellation pass's output spectrum and inverse transform in G
      if (!FAST) begin
        if ((kind == KIND_CANCEL) & (bin_write | (tag_transform == TRANSFORM_INVERSE))) begin
          bank_write_address[bank][6] <= 1'b0;
        end
      end
`line 684 "rtl/wr_fft_issue.sv" 0
    end
  end

  assign write_capture = butterfly_write | bin_write;
  assign write_from_bin = bin_write;
  assign write_rotation = tag_rotation;

  // Count the butterflies of the phase written so far
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written <= '0;
    end else if (phase_end | abort) begin
      written <= '0;
    end else if (butterfly_write) begin
      written <= written + 10'd1;
    end
  end

  assign job_done = phase_end & issued_all & busy & ~abort;
  assign outputs_written = phase_end & inverse_end & ~abort;

  // Copy outputs 64 to 191 from the banks after the inverse transform
  assign copy_start = outputs_written;
  assign copy_read_next = copy_start | (copy_active & (copy_output != 8'd191));
  assign copy_output_next = copy_start ? 8'd64 : copy_output + 8'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy_active <= 1'b0;
      copy_read_enable <= '0;
      copy_stage1 <= 1'b0;
      copy_stage2 <= 1'b0;
      copy_done <= 1'b0;
      copy_cancel <= 1'b0;
    end else begin
      copy_active <= copy_read_next;
      for (int bank = 0; bank < 4; bank++) begin
        copy_read_enable[bank] <= copy_read_next & (copy_output_next[1:0] + copy_output_next[3:2] + copy_output_next[5:4] + copy_output_next[7:6] == 2'(bank));
      end
      copy_stage1 <= copy_active;
      copy_stage2 <= copy_stage1;
      copy_done <= copy_stage2 & (copy_output2 == 8'd191);
      if (copy_start) begin
        copy_cancel <= kind == KIND_CANCEL;
      end
    end
  end

  assign copy_output_bank = copy_output[1:0] + copy_output[3:2] + copy_output[5:4] + copy_output[7:6];

  always_ff @(posedge clk) begin
    copy_output <= copy_output_next;
    copy_read_address <= {3'b111, copy_output_next[7:2]};
    // Copy a width-2 cancellation pass's outputs from G
    if (!FAST) begin
      if (copy_start ? (kind == KIND_CANCEL) : copy_cancel) begin
        copy_read_address[6] <= 1'b0;
      end
    end
`line 737 "rtl/wr_fft_issue.sv" 0
    copy_output1 <= copy_output;
    copy_bank1 <= copy_output_bank;
    copy_output2 <= copy_output1;
    copy_bank2 <= copy_bank1;
  end

  // reorder buffer writes
  assign reorder_capture = (butterfly_write & output_stage) | copy_stage2;
  assign reorder_from_copy = copy_stage2;
  assign copy_bank = copy_bank2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reorder_write_enable <= 1'b0;
    end else begin
      reorder_write_enable <= reorder_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_stage2) begin
      reorder_write_address <= {copy_cancel, copy_output2};
    end else begin
      reorder_write_address <= {kind == KIND_CANCEL, 2'd0, tag_butterfly};
    end
  end

  // Keep the datapath clocks running while operations are in flight
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      butterfly_activity <= '0;
      bin_activity <= '0;
    end else begin
      if (record_butterfly) begin
        butterfly_activity <= 4'd15;
      end else if (butterfly_activity != 4'd0) begin
        butterfly_activity <= butterfly_activity - 4'd1;
      end
      if (record_bin) begin
        bin_activity <= 5'd20;
      end else if (bin_activity != 5'd0) begin
        bin_activity <= bin_activity - 5'd1;
      end
    end
  end

  assign butterfly_clock_enable = record_butterfly | (butterfly_activity != 4'd0);
  assign bin_clock_enable = record_bin | (bin_activity != 5'd0);

endmodule
