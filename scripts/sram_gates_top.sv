// SRAM clock gate check of the top-level testbench

module wr_sram_gate_probe #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic port0_enable,
  input logic port1_enable,
  input logic port0_clk,
  input logic port1_clk
);

  longint     cycles = 0;
  longint     enabled [2] = '{0, 0};
  longint     open [2] = '{0, 0};
  longint     misses [2] = '{0, 0};
  logic [1:0] wanted = '0;
  logic [1:0] clocked = '0;

  // Take the enables as the macro sees them at the edge
  always @(posedge clk) begin
    cycles++;
    wanted = {port1_enable, port0_enable};
  end

  always @(posedge port0_clk) begin
    clocked[0] = 1'b1;
    open[0]++;
  end

  always @(posedge port1_clk) begin
    clocked[1] = 1'b1;
    open[1]++;
  end

  // Fail a cycle in which an enabled port got no clock edge
  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (wanted[port] === 1'b1) begin
        enabled[port]++;
        if (!clocked[port]) begin
          misses[port]++;
          if (misses[port] <= 5) begin
            $display("GATE MISS %s port %0d at %0t: enabled with its clock stopped", NAME, port, $time);
          end
        end
      end
    end
    clocked = '0;
  end

  final begin
    for (int port = 0; port < 2; port++) begin
      $display("GATE %s port%0d cycles %0d enabled %0d open %0d misses %0d",
               NAME, port, cycles, enabled[port], open[port], misses[port]);
    end
  end

endmodule

module wr_sram_gates_top #(
  parameter int FFT_POINTS_PER_CYCLE = 4
);

  wakerobin_eq_tb #(.FFT_POINTS_PER_CYCLE (FFT_POINTS_PER_CYCLE)) bench ();

  `define WR_PROBE(name) \
    wr_sram_gate_probe #(.NAME(`"name`")) name ( \
      .clk          (bench.dut.core_clk), \
      .port0_enable (bench.dut.name.port0_enable), \
      .port1_enable (bench.dut.name.port1_enable), \
      .port0_clk    (bench.dut.name.u_macro.clk0), \
      .port1_clk    (bench.dut.name.u_macro.clk1) \
    );

  `WR_PROBE(u_chip_buffer0)
  `WR_PROBE(u_chip_buffer1)
  `WR_PROBE(u_tap_store)
  `WR_PROBE(u_fft_bank0)
  `WR_PROBE(u_fft_bank1)
  `WR_PROBE(u_fft_bank2)
  `WR_PROBE(u_fft_bank3)
  `WR_PROBE(u_soft_store)
  `WR_PROBE(u_reorder_buffer)

  // Record every output at each clock edge, for a comparison between builds
  int trace = 0;

  initial begin
    string path;

    if ($value$plusargs("outputs=%s", path)) begin
      trace = $fopen(path, "w");
    end
  end

  always @(posedge bench.dut.core_clk) begin
    if (trace != 0) begin
      $fdisplay(trace, "c %0t %h %h %h %h %h %h %h %h %h", $time,
                {bench.dut.s_chip_tready, bench.dut.s_replay_tready, bench.dut.s_tap_tready, bench.dut.s_llr_tready},
                bench.dut.m_eq_tdata, bench.dut.m_eq_tuser, bench.dut.m_eq_tlast, bench.dut.m_eq_tvalid,
                bench.dut.scan_out, bench.dut.ahb_hrdata, {bench.dut.ahb_hreadyout, bench.dut.ahb_hresp}, bench.dut.ahb_irq);
    end
  end

  always @(posedge bench.dut.hclk) begin
    if (trace != 0) begin
      $fdisplay(trace, "h %0t %h %h %h", $time, bench.dut.ahb_hrdata, {bench.dut.ahb_hreadyout, bench.dut.ahb_hresp},
                bench.dut.ahb_irq);
    end
  end

  final begin
    if (trace != 0) begin
      $fclose(trace);
    end
  end

endmodule
