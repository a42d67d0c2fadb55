// wakerobin-eq chip equalizer top

module wakerobin_eq #(
  parameter int FFT_POINTS_PER_CYCLE = 4
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // live chips
  input  logic [39:0] s_chip_tdata,
  input  logic [7:0]  s_chip_tuser,
  input  logic        s_chip_tvalid,
  output logic        s_chip_tready,

  // replayed chips
  input  logic [39:0] s_replay_tdata,
  input  logic [7:0]  s_replay_tuser,
  input  logic        s_replay_tlast,
  input  logic        s_replay_tvalid,
  output logic        s_replay_tready,

  // taps and noise terms
  input  logic [31:0] s_tap_tdata,
  input  logic [5:0]  s_tap_tuser,
  input  logic        s_tap_tlast,
  input  logic        s_tap_tvalid,
  output logic        s_tap_tready,

  // decoder LLRs
  input  logic [47:0] s_llr_tdata,
  input  logic [15:0] s_llr_tuser,
  input  logic        s_llr_tlast,
  input  logic        s_llr_tvalid,
  output logic        s_llr_tready,

  // equalized chips
  output logic [31:0] m_eq_tdata,
  output logic [8:0]  m_eq_tuser,
  output logic        m_eq_tlast,
  output logic        m_eq_tvalid,
  input  logic        m_eq_tready,

  // AHB-Lite control
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Drive the chain outputs low until scan insertion stitches the chains
  assign scan_out = '0;

endmodule
