// Issue unit abort properties

module issue_abort_props (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        job_request,
  input  logic [1:0]  job_kind,
  input  logic        job_cancelled_taps,
  input  logic [1:0]  tap_place,
  input  logic [15:0] noise,
  input  logic [7:0]  job_block,
  input  logic        regenerated_ready,
  input  logic        job_abort,
  input  logic        butterfly_valid_out,
  input  logic [11:0] butterfly_tag_out,
  input  logic        bin_valid_out,
  input  logic [7:0]  bin_position_out
);

  localparam logic [1:0] KIND_CANCEL = 2'd1;

  logic job_accept;
  logic job_done;
  logic symbols_consumed;

  wr_fft_issue #(
    .FFT_POINTS_PER_CYCLE (4)
  ) u_issue (
    .clk                 (clk),
    .reset_n             (reset_n),
    .job_request         (job_request),
    .job_kind            (job_kind),
    .job_cancelled_taps  (job_cancelled_taps),
    .tap_place           (tap_place),
    .noise               (noise),
    .job_block           (job_block),
    .regenerated_ready   (regenerated_ready),
    .job_abort           (job_abort),
    .job_accept          (job_accept),
    .job_done            (job_done),
    .symbols_consumed    (symbols_consumed),
    .butterfly_valid_out (butterfly_valid_out),
    .butterfly_tag_out   (butterfly_tag_out),
    .bin_valid_out       (bin_valid_out),
    .bin_position_out    (bin_position_out)
  );

  // job monitor
  logic       first_cycle = 1'b1;
  logic       job_running;
  logic [1:0] job_running_kind;
  logic       regenerated_seen;
  logic       job_end;

  assign job_end = job_done | (job_abort & job_running);

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Track the job from the sequencer's side of the handshake
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      job_running <= 1'b0;
      job_running_kind <= 2'd0;
      regenerated_seen <= 1'b0;
    end else begin
      if (job_accept) begin
        job_running <= 1'b1;
        job_running_kind <= job_kind;
      end else if (job_end) begin
        job_running <= 1'b0;
      end
      if (job_accept | job_end) begin
        regenerated_seen <= 1'b0;
      end else if (job_running & regenerated_ready) begin
        regenerated_seen <= 1'b1;
      end
    end
  end

  // sequencer guarantees
  always_comb begin
    // Reset the unit in the first cycle only
    assume (reset_n == !first_cycle);

    // Abandon only cancellation passes
    if (job_running) begin
      assume (!job_abort || job_running_kind == KIND_CANCEL);
    end

    // Abandon no pass after its symbols were regenerated
    assume (!(job_abort & regenerated_seen));
  end


  // unit state
  localparam logic [1:0] KIND_TAPS = 2'd2;
  localparam logic [1:0] PHASE_PAIR = 2'd0;
  localparam logic [1:0] PHASE_REGENERATED = 2'd1;
  localparam logic [1:0] PHASE_BIN = 2'd2;
  localparam logic [1:0] PHASE_INVERSE = 2'd3;

  logic       busy;
  logic [1:0] kind;
  logic [1:0] phase;
  logic [8:0] index;
  logic       issued;
  logic       lead;
  logic       lead_pending;
  logic [6:0] lead_count;
  logic       cancel;
  logic       chip_lead_stage;
  logic       soft_lead_stage;

  assign busy = u_issue.busy;
  assign kind = u_issue.kind;
  assign phase = u_issue.phase;
  assign index = u_issue.index;
  assign issued = u_issue.issue_registered;
  assign lead = u_issue.lead;
  assign lead_pending = u_issue.lead_pending;
  assign lead_count = u_issue.lead_count;
  assign cancel = busy & (kind == KIND_CANCEL);
  assign chip_lead_stage = busy & (kind != KIND_TAPS) & (phase == PHASE_PAIR) & (index < 9'd128);
  assign soft_lead_stage = cancel & (phase == PHASE_REGENERATED) & (index < 9'd64);

  // Bound the unit's state to what a job from reset can reach. These are
  // asserted too, so the induction proves them along with the properties.
  always_comb begin
    assert (job_running == busy);
    assert (!busy || job_running_kind == kind);
    assert (u_issue.index_next == index + 9'd1);
    assert (regenerated_seen == 1'b0 || busy);

    // Idle
    if (!busy) begin
      assert (phase == PHASE_PAIR && index == 9'd0);
      assert (!issued && !u_issue.issued_all && !lead && !lead_pending);
    end

    // Phase order of each kind
    if (busy && phase != PHASE_PAIR) begin
      assert (!index[8]);
    end
    if (busy && kind != KIND_CANCEL) begin
      assert (phase != PHASE_REGENERATED);
    end
    if (cancel) begin
      assert (u_issue.lead_regenerated == (phase != PHASE_PAIR));
    end
    if (busy && u_issue.issued_all) begin
      assert (phase == PHASE_INVERSE || (phase == PHASE_BIN && kind == KIND_TAPS));
    end

    // Chip leads run one cycle ahead of the first-stage butterflies
    if (chip_lead_stage) begin
      assert (lead_count == index[6:0] + 7'(issued));
      assert (lead == lead_pending);
      assert (lead_pending == !(index == 9'd127 && issued));
      assert (issued || (index == 9'd0 && lead));
      assert (!u_issue.lead_regenerated);
    end

    // Soft leads and soft reads take turns
    if (soft_lead_stage) begin
      assert (lead_count == index[6:0] + 7'(issued));
      assert (!(lead && issued));
      assert (lead_pending == !(index == 9'd63 && issued));
    end

    // No lead outside those stages
    if (busy && !chip_lead_stage && !soft_lead_stage) begin
      assert (!lead && !lead_pending);
    end

    // Regenerated symbols before the first soft lead
    if (cancel && phase == PHASE_REGENERATED && (lead || issued || index != 9'd0 || lead_count != 7'd0)) begin
      assert (regenerated_seen);
    end
    if (cancel && (phase == PHASE_BIN || phase == PHASE_INVERSE || u_issue.issued_all)) begin
      assert (regenerated_seen);
    end
  end

  // abort never meets the pulses it no longer masks
  always_comb begin
    abort_at_job_done: assert (!(u_issue.abort & u_issue.phase_end & u_issue.issued_all & u_issue.busy));
    abort_at_symbols_consumed: assert (!(u_issue.abort & u_issue.issue_registered & u_issue.current_soft & (u_issue.index == 9'd63)));
  end

endmodule
