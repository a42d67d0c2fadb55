// 256x32 two-port SRAM wrapper

module wr_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  // port 0, read or write
  input  logic        port0_enable,
  input  logic        port0_clock_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  // port 1, read only
  input  logic        port1_enable,
  input  logic        port1_clock_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic [31:0] macro_data0;
  logic [31:0] macro_data1;
  logic        read0_pending;
  logic        read1_pending;
  logic        port0_clk;
  logic        port1_clk;

  // Stop each macro clock pin while its port is idle. A clock enable must be
  // high whenever its port is enabled and must settle well before csb does,
  // because the gate latches it ahead of the macro's clock edge. A stopped
  // macro holds its last read data.
  wr_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  wr_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'hf),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (macro_data0),
    .clk1   (port1_clk),
    .csb1   (~port1_enable),
    .addr1  (port1_address),
    .dout1  (macro_data1)
  );

  // Register read data beside the macro. The macro drives it only after the
  // falling edge, so it is captured at the next rising edge and used a cycle later.
  always_ff @(posedge clk) begin
    read0_pending <= port0_enable & ~port0_write;
    read1_pending <= port1_enable;
  end

  always_ff @(posedge clk) begin
    if (read0_pending) begin
      port0_read_data <= macro_data0;
    end
    if (read1_pending) begin
      port1_read_data <= macro_data1;
    end
  end

endmodule
