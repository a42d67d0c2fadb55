// Butterfly bank mapping

module wr_fft_address (
  input  logic [1:0]      transform,
  input  logic            cancelled,
  input  logic [1:0]      stage,
  input  logic            antenna,
  input  logic [5:0]      butterfly,
  output logic [1:0]      rotation,
  output logic [3:0][8:0] bank_address
);

  localparam logic [1:0] TRANSFORM_CHIPS = 2'd0;
  localparam logic [1:0] TRANSFORM_TAPS = 2'd1;
  localparam logic [1:0] TRANSFORM_REGENERATED = 2'd2;

  logic [1:0]      digit;
  logic [2:0]      base;
  logic [1:0]      offset;
  logic [3:0][5:0] word;

  // Pick the region of the transform
  always_comb begin
    case (transform)
      TRANSFORM_CHIPS: begin
        base = {2'b00, antenna};
        offset = {1'b0, antenna};
      end
      TRANSFORM_TAPS: begin
        base = cancelled ? {2'b10, antenna} : {2'b01, antenna};
        offset = {1'b1, antenna};
      end
      TRANSFORM_REGENERATED: begin
        base = 3'b110;
        offset = 2'd0;
      end
      default: begin
        base = 3'b111;
        offset = 2'd0;
      end
    endcase
  end

  // Forward stages step the top digit first, inverse stages the bottom one
  assign digit = (transform == 2'd3) ? stage : ~stage;

  assign rotation = butterfly[1:0] + butterfly[3:2] + butterfly[5:4] + offset;

  // Insert point digit m at the stage's digit, then drop the bottom digit
  for (genvar m = 0; m < 4; m++) begin : g_point
    always_comb begin
      case (digit)
        2'd0: word[m] = butterfly;
        2'd1: word[m] = {butterfly[5:2], 2'(m)};
        2'd2: word[m] = {butterfly[5:4], 2'(m), butterfly[3:2]};
        default: word[m] = {2'(m), butterfly[5:2]};
      endcase
    end
  end

  // Point m sits in bank rotation + m
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_address[bank] = {base, word[2'(bank) - rotation]};
  end

endmodule
