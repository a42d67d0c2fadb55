{
  "top": "wakerobin_eq",
  "files": [
    "build/revb/rtl/wr_sync.sv",
    "build/revb/rtl/wr_reset_sync.sv",
    "build/revb/rtl/wr_clock_gate.sv",
    "build/revb/rtl/wr_sram_512x32.sv",
    "build/revb/rtl/wr_sram_256x32.sv",
    "build/revb/rtl/wr_cdc_handshake.sv",
    "build/revb/rtl/wr_regs.sv",
    "build/revb/rtl/wr_chip_in.sv",
    "build/revb/rtl/wr_tap_in.sv",
    "build/revb/rtl/wr_tanh_rom.sv",
    "build/revb/rtl/wr_soft_mapper.sv",
    "build/revb/rtl/wr_scrambler.sv",
    "build/revb/rtl/wr_regenerator.sv",
    "build/revb/rtl/wr_twiddle_rom.sv",
    "build/revb/rtl/wr_fft_butterfly.sv",
    "build/revb/rtl/wr_reciprocal_rom.sv",
    "build/revb/rtl/wr_bin_unit.sv",
    "build/revb/rtl/wr_bank_switch.sv",
    "build/revb/rtl/wr_fft_address.sv",
    "build/revb/rtl/wr_fft_operation.sv",
    "build/revb/rtl/wr_fft_issue.sv",
    "build/revb/rtl/wr_cancel_start.sv",
    "build/revb/rtl/wr_sequencer.sv",
    "build/revb/rtl/wr_eq_out.sv",
    "build/revb/rtl/wakerobin_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wakerobin_eq_tb",
    "files": [
      "tb/wakerobin_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=revb_workload",
      "+test=workload +case=revb_workload +stall=40 +gap=30 +seed=3 +malformed_first",
      "+test=workload +case=revb_late +cancelled_sets",
      "+test=workload +case=revb_late_taps",
      "+test=stalls",
      "+test=modulation",
      "+test=tti",
      "+test=lag40",
      "+test=lag50",
      "+test=replay_burst",
      "+test=reset_core",
      "+test=reset_both"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/equalizer.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Structure and Application of Microprocessors in Video Equipment, section 4.4.3"
    ]
  }
}
