// Engine operation decoder

module wr_fft_operation #(
  parameter int FFT_POINTS_PER_CYCLE = 4
) (
  input  logic [1:0]      phase,
  input  logic [1:0]      kind,
  input  logic            cancelled,
  input  logic [8:0]      index,
  output logic [1:0]      transform,
  output logic [1:0]      stage,
  output logic            antenna,
  output logic [5:0]      butterfly,
  output logic            bin,
  output logic [1:0]      rotation,
  output logic [3:0][8:0] bank_address,
  output logic            chip_source,
  output logic            tap_source,
  output logic            soft_source,
  output logic            uses_banks,
  output logic            checked,
  output logic [8:0]      required,
  output logic            last,
  output logic            slow
);

  localparam logic [1:0] PHASE_PAIR = 2'd0;
  localparam logic [1:0] PHASE_REGENERATED = 2'd1;
  localparam logic [1:0] PHASE_BIN = 2'd2;
  localparam logic [1:0] KIND_CANCEL = 2'd1;
  localparam logic [1:0] KIND_TAPS = 2'd2;
  localparam logic [1:0] TRANSFORM_CHIPS = 2'd0;
  localparam logic [1:0] TRANSFORM_TAPS = 2'd1;
  localparam logic [1:0] TRANSFORM_REGENERATED = 2'd2;
  localparam logic [1:0] TRANSFORM_INVERSE = 2'd3;

  logic            pair;
  logic            first_stage;
  logic [1:0]      source_digit;
  logic [5:0]      source;
  logic [1:0]      previous;
  logic [1:0]      transform_rotation;
  logic [3:0][8:0] transform_address;
  logic [7:0]      position;
  logic [1:0]      bin_rotation;
  logic [3:0][2:0] bin_base;

  // Split the index
  assign pair = phase == PHASE_PAIR;
  assign bin = phase == PHASE_BIN;
  assign stage = pair ? index[8:7] : index[7:6];
  assign antenna = pair & index[0];
  assign butterfly = pair ? index[6:1] : index[5:0];
  assign position = index[7:0];
  assign last = pair ? (&index) : (&index[7:0]);

  always_comb begin
    case (phase)
      PHASE_PAIR: transform = (kind == KIND_TAPS) ? TRANSFORM_TAPS : TRANSFORM_CHIPS;
      PHASE_REGENERATED: transform = TRANSFORM_REGENERATED;
      default: transform = TRANSFORM_INVERSE;
    endcase
  end

  // First-stage sources
  assign first_stage = ~bin & (stage == 2'd0) & (transform != TRANSFORM_INVERSE);
  assign chip_source = first_stage & (transform == TRANSFORM_CHIPS);
  assign tap_source = first_stage & (transform == TRANSFORM_TAPS);
  assign soft_source = first_stage & (transform == TRANSFORM_REGENERATED);
  assign uses_banks = ~first_stage;

  // Two issue cycles per butterfly at width 2, and in the regenerated first stage
  assign slow = ~bin & ((FFT_POINTS_PER_CYCLE == 2) | soft_source);

  // Last butterfly of the previous stage that wrote one of the four points
  assign checked = ~bin & (stage != 2'd0);
  assign previous = stage - 2'd1;
  assign source_digit = (transform == TRANSFORM_INVERSE) ? previous : ~stage;

  always_comb begin
    source = butterfly;
    case (source_digit)
      2'd0: source[1:0] = 2'd3;
      2'd1: source[3:2] = 2'd3;
      default: source[5:4] = 2'd3;
    endcase
  end

  assign required = pair ? {previous, source, antenna} : {1'b0, previous, source};

  // transform mapping
  wr_fft_address u_address (
    .transform    (transform),
    .cancelled    (cancelled),
    .stage        (stage),
    .antenna      (antenna),
    .butterfly    (butterfly),
    .rotation     (transform_rotation),
    .bank_address (transform_address)
  );

  // Bin mapping: R0, R1 and the pass's H0, H1 in four banks from digitsum(p)
  assign bin_rotation = position[1:0] + position[3:2] + position[5:4] + position[7:6];
  assign bin_base[0] = 3'b000;
  assign bin_base[1] = 3'b001;
  assign bin_base[2] = (kind == KIND_CANCEL) ? 3'b100 : 3'b010;
  assign bin_base[3] = (kind == KIND_CANCEL) ? 3'b101 : 3'b011;

  always_comb begin
    rotation = transform_rotation;
    bank_address = transform_address;
    if (bin) begin
      rotation = bin_rotation;
      for (int bank = 0; bank < 4; bank++) begin
        bank_address[bank] = {bin_base[2'(bank) - bin_rotation], position[7:2]};
      end
    end

    // At width 2 a cancellation pass keeps its output spectrum in G, and its inverse transform works there
    if (FFT_POINTS_PER_CYCLE == 2) begin
      if ((kind == KIND_CANCEL) & (transform == TRANSFORM_INVERSE) & ~bin) begin
        for (int bank = 0; bank < 4; bank++) begin
          bank_address[bank][6] = 1'b0;
        end
      end
    end
  end

endmodule
