// FFT engine bank switch

module wr_bank_switch (
  input  logic             clk,
  input  logic             scan_en,

  // soft-symbol store owner: 0 soft mapper, 1 regenerator, 2 engine
  input  logic [1:0]       soft_store_owner,

  // engine bank requests
  input  logic [3:0]       bank_read_enable,
  input  logic [3:0][8:0]  bank_read_address,
  input  logic [3:0]       copy_read_enable,
  input  logic [8:0]       copy_read_address,
  input  logic [3:0]       bank_write_enable,
  input  logic [3:0]       bank_write,
  input  logic [3:0][8:0]  bank_write_address,

  // engine source and output requests
  input  logic [1:0]       chip_read_enable,
  input  logic [1:0][8:0]  chip_read_address0,
  input  logic [1:0][8:0]  chip_read_address1,
  input  logic             tap_read_enable,
  input  logic [8:0]       tap_read_address,
  input  logic             soft_read_enable,
  input  logic [7:0]       soft_read_address0,
  input  logic [7:0]       soft_read_address1,
  input  logic             reorder_write_enable,
  input  logic [8:0]       reorder_write_address,

  // engine data routing
  input  logic [1:0]       hold_source,
  input  logic [1:0]       point_source,
  input  logic             point_antenna,
  input  logic [1:0]       read_rotation,
  input  logic             write_capture,
  input  logic             write_from_bin,
  input  logic [1:0]       write_rotation,
  input  logic             reorder_capture,
  input  logic             reorder_from_copy,
  input  logic [1:0]       copy_bank,

  // butterfly
  output logic [31:0]      point0_in,
  output logic [31:0]      point1_in,
  output logic [31:0]      point2_in,
  output logic [31:0]      point3_in,
  input  logic [31:0]      point0_out,
  input  logic [31:0]      point1_out,
  input  logic [31:0]      point2_out,
  input  logic [31:0]      point3_out,

  // bin unit
  output logic [31:0]      received0,
  output logic [31:0]      received1,
  output logic [31:0]      channel0,
  output logic [31:0]      channel1,
  output logic [31:0]      regenerated,
  input  logic [31:0]      result,

  // chip input
  input  logic             buffer_write,
  input  logic [8:0]       buffer_address,
  input  logic [31:0]      buffer0_data,
  input  logic [31:0]      buffer1_data,

  // tap input
  input  logic             tap_write,
  input  logic [8:0]       tap_address,
  input  logic [31:0]      tap_data,

  // soft mapper
  input  logic             symbol_write,
  input  logic [7:0]       symbol_address,
  input  logic [31:0]      symbol_data,

  // regenerator
  input  logic             regenerator_port0_enable,
  input  logic             regenerator_port0_write,
  input  logic [7:0]       regenerator_port0_address,
  input  logic [31:0]      regenerator_write_data,
  input  logic             regenerator_port1_enable,
  input  logic [7:0]       regenerator_port1_address,

  // output unit
  input  logic             reorder_read_enable,
  input  logic [8:0]       reorder_read_address,

  // chip buffers
  output logic [1:0]       chip_buffer_port0_enable,
  output logic [1:0]       chip_buffer_port0_write,
  output logic [1:0][8:0]  chip_buffer_port0_address,
  output logic [1:0][31:0] chip_buffer_port0_write_data,
  input  logic [1:0][31:0] chip_buffer_port0_read_data,
  output logic [1:0]       chip_buffer_port1_enable,
  output logic [1:0][8:0]  chip_buffer_port1_address,
  input  logic [1:0][31:0] chip_buffer_port1_read_data,

  // tap store
  output logic             tap_store_port0_enable,
  output logic             tap_store_port0_write,
  output logic [8:0]       tap_store_port0_address,
  output logic [31:0]      tap_store_port0_write_data,
  output logic             tap_store_port1_enable,
  output logic [8:0]       tap_store_port1_address,
  input  logic [31:0]      tap_store_port1_read_data,

  // FFT banks
  output logic [3:0]       bank_port0_enable,
  output logic [3:0]       bank_port0_write,
  output logic [3:0][8:0]  bank_port0_address,
  output logic [3:0][31:0] bank_port0_write_data,
  input  logic [3:0][31:0] bank_port0_read_data,
  output logic [3:0]       bank_port1_enable,
  output logic [3:0][8:0]  bank_port1_address,
  input  logic [3:0][31:0] bank_port1_read_data,

  // soft-symbol store
  output logic             soft_store_port0_enable,
  output logic             soft_store_port0_write,
  output logic [7:0]       soft_store_port0_address,
  output logic [31:0]      soft_store_port0_write_data,
  input  logic [31:0]      soft_store_port0_read_data,
  output logic             soft_store_port1_enable,
  output logic [7:0]       soft_store_port1_address,
  input  logic [31:0]      soft_store_port1_read_data,

  // output reorder buffer
  output logic             reorder_port0_enable,
  output logic             reorder_port0_write,
  output logic [8:0]       reorder_port0_address,
  output logic [31:0]      reorder_port0_write_data,
  output logic             reorder_port1_enable,
  output logic [8:0]       reorder_port1_address,

  // more than one owner on a port
  output logic             port_conflict
);

  logic [31:0]      hold0;
  logic [31:0]      hold1;
  logic [31:0]      source0;
  logic [31:0]      source1;
  logic [31:0]      source2;
  logic [31:0]      source3;
  logic [3:0][31:0] rotated;
  logic [3:0][31:0] write_data;
  logic [3:0][31:0] points_out;
  logic [31:0]      reorder_data;
  logic [31:0]      copy_data;
  logic             soft_conflict;
  logic             chip_bits_unused;

  // Widen a chip word {Q, I} to transform input units
  function automatic logic [31:0] chip_point(input logic [19:0] word);
    chip_point = {word[19], word[19:10], 5'b0, word[9], word[9:0], 5'b0};
  endfunction

  // chip buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_chip_buffer
    always_comb begin
      chip_buffer_port0_enable[buffer] = chip_read_enable[buffer] | buffer_write;
      chip_buffer_port0_write[buffer] = ~chip_read_enable[buffer] & buffer_write;
      chip_buffer_port0_address[buffer] = chip_read_enable[buffer] ? chip_read_address0[buffer] : buffer_address;
      chip_buffer_port1_enable[buffer] = chip_read_enable[buffer];
      chip_buffer_port1_address[buffer] = chip_read_address1[buffer];
    end
  end

  assign chip_buffer_port0_write_data[0] = buffer0_data;
  assign chip_buffer_port0_write_data[1] = buffer1_data;

  // tap store
  assign tap_store_port0_enable = tap_write;
  assign tap_store_port0_write = tap_write;
  assign tap_store_port0_address = tap_address;
  assign tap_store_port0_write_data = tap_data;
  assign tap_store_port1_enable = tap_read_enable;
  assign tap_store_port1_address = tap_read_address;

  // FFT banks, the copy first on port 1
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_comb begin
      bank_port1_enable[bank] = bank_read_enable[bank] | copy_read_enable[bank];
      bank_port1_address[bank] = copy_read_enable[bank] ? copy_read_address : bank_read_address[bank];
      bank_port0_enable[bank] = bank_write_enable[bank];
      bank_port0_write[bank] = bank_write[bank];
      bank_port0_address[bank] = bank_write_address[bank];
      bank_port0_write_data[bank] = write_data[bank];
    end
  end

  // soft-symbol store
  always_comb begin
    case (soft_store_owner)
      2'd0: begin
        soft_store_port0_enable = symbol_write;
        soft_store_port0_write = symbol_write;
        soft_store_port0_address = symbol_address;
        soft_store_port0_write_data = symbol_data;
        soft_store_port1_enable = 1'b0;
        soft_store_port1_address = symbol_address;
      end
      2'd1: begin
        soft_store_port0_enable = regenerator_port0_enable;
        soft_store_port0_write = regenerator_port0_write;
        soft_store_port0_address = regenerator_port0_address;
        soft_store_port0_write_data = regenerator_write_data;
        soft_store_port1_enable = regenerator_port1_enable;
        soft_store_port1_address = regenerator_port1_address;
      end
      default: begin
        soft_store_port0_enable = soft_read_enable;
        soft_store_port0_write = 1'b0;
        soft_store_port0_address = soft_read_address0;
        soft_store_port0_write_data = regenerator_write_data;
        soft_store_port1_enable = soft_read_enable;
        soft_store_port1_address = soft_read_address1;
      end
    endcase
  end

  // output reorder buffer
  assign reorder_port0_enable = reorder_write_enable;
  assign reorder_port0_write = reorder_write_enable;
  assign reorder_port0_address = reorder_write_address;
  assign reorder_port0_write_data = reorder_data;
  assign reorder_port1_enable = reorder_read_enable;
  assign reorder_port1_address = reorder_read_address;

  // Chip words carry 20 bits
  assign chip_bits_unused = ^{chip_buffer_port0_read_data[0][31:20], chip_buffer_port1_read_data[0][31:20], chip_buffer_port0_read_data[1][31:20], chip_buffer_port1_read_data[1][31:20]};

  // Hold the first two points of a two-port source, read a cycle early.
  // A butterfly that takes them also reads chip or soft-store points in its
  // issue cycle, two cycles before it uses the holds, so the holds are
  // clocked only in the cycle after such a read.
  logic hold_read;
  logic hold_clk;

  always_ff @(posedge clk) begin
    hold_read <= (|chip_read_enable) | soft_read_enable;
  end

  wr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_read),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    case (hold_source)
      2'd0: begin
        hold0 <= chip_point(chip_buffer_port0_read_data[0][19:0]);
        hold1 <= chip_point(chip_buffer_port1_read_data[0][19:0]);
      end
      2'd1: begin
        hold0 <= chip_point(chip_buffer_port0_read_data[1][19:0]);
        hold1 <= chip_point(chip_buffer_port1_read_data[1][19:0]);
      end
      default: begin
        hold0 <= soft_store_port0_read_data;
        hold1 <= soft_store_port1_read_data;
      end
    endcase
  end

  // Turn bank order into point order
  for (genvar point = 0; point < 4; point++) begin : g_rotate
    assign rotated[point] = bank_port1_read_data[2'(point) + read_rotation];
  end

  // butterfly inputs
  always_comb begin
    source0 = rotated[0];
    source1 = rotated[1];
    source2 = rotated[2];
    source3 = rotated[3];
    case (point_source)
      2'd1: begin
        source0 = hold0;
        source1 = hold1;
        source2 = chip_point(chip_buffer_port0_read_data[point_antenna][19:0]);
        source3 = chip_point(chip_buffer_port1_read_data[point_antenna][19:0]);
      end
      2'd2: begin
        source0 = tap_store_port1_read_data;
        source1 = '0;
        source2 = '0;
        source3 = '0;
      end
      2'd3: begin
        source0 = hold0;
        source1 = hold1;
        source2 = soft_store_port0_read_data;
        source3 = soft_store_port1_read_data;
      end
      default: ;
    endcase
  end

  assign point0_in = source0;
  assign point1_in = source1;
  assign point2_in = source2;
  assign point3_in = source3;

  // bin unit inputs
  assign received0 = rotated[0];
  assign received1 = rotated[1];
  assign channel0 = rotated[2];
  assign channel1 = rotated[3];
  assign regenerated = bank_port0_read_data[read_rotation];

  // Turn point order into bank order for the writes
  assign points_out[0] = point0_out;
  assign points_out[1] = point1_out;
  assign points_out[2] = point2_out;
  assign points_out[3] = point3_out;

  logic write_clk;

  wr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_capture),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    always_ff @(posedge write_clk) begin
      write_data[bank] <= write_from_bin ? result : points_out[2'(bank) - write_rotation];
    end
  end

  // reorder buffer data, from the last inverse stage or the copy
  assign copy_data = bank_port1_read_data[copy_bank];

  logic reorder_clk;

  wr_clock_gate u_reorder_gate (
    .clk         (clk),
    .enable      (reorder_capture),
    .test_enable (scan_en),
    .gated_clk   (reorder_clk)
  );

  always_ff @(posedge reorder_clk) begin
    reorder_data <= reorder_from_copy ? copy_data : point0_out;
  end

  // Flag a request from anyone but the port's owner
  always_comb begin
    case (soft_store_owner)
      2'd0: soft_conflict = regenerator_port0_enable | regenerator_port1_enable | soft_read_enable;
      2'd1: soft_conflict = symbol_write | soft_read_enable;
      default: soft_conflict = symbol_write | regenerator_port0_enable | regenerator_port1_enable;
    endcase
  end

  assign port_conflict = (|(chip_read_enable & {2{buffer_write}})) | (|(copy_read_enable & bank_read_enable)) | soft_conflict;

endmodule
