{
  "top": "wakerobin_eq",
  "files": [
    "rtl/wr_sync.sv",
    "rtl/wr_reset_sync.sv",
    "rtl/wr_clock_gate.sv",
    "rtl/wr_sram_512x32.sv",
    "rtl/wr_sram_256x32.sv",
    "rtl/wr_cdc_handshake.sv",
    "rtl/wr_regs.sv",
    "rtl/wr_chip_in.sv",
    "rtl/wr_tap_in.sv",
    "rtl/wr_tanh_rom.sv",
    "rtl/wr_soft_mapper.sv",
    "rtl/wr_scrambler.sv",
    "rtl/wr_regenerator.sv",
    "rtl/wr_twiddle_rom.sv",
    "rtl/wr_fft_butterfly.sv",
    "rtl/wr_reciprocal_rom.sv",
    "rtl/wr_bin_unit.sv",
    "rtl/wr_bank_switch.sv",
    "rtl/wr_fft_address.sv",
    "rtl/wr_fft_operation.sv",
    "rtl/wr_fft_issue.sv",
    "rtl/wr_cancel_start.sv",
    "rtl/wr_sequencer.sv",
    "rtl/wr_eq_out.sv",
    "rtl/wakerobin_eq.sv"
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
      "+test=workload",
      "+test=stalls",
      "+test=late",
      "+test=modulation",
      "+test=tti",
      "+test=lag40",
      "+test=lag50",
      "+test=replay_burst",
      "+test=reset_core",
      "+test=reset_hclk",
      "+test=reset_both",
      "+test=config"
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
