# Flow settings

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit_dir $::env(KIT_DIR)
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corner_libs [dict create \
  slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set dont_use_cells {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set threads $::env(THREADS)

# floorplan
set die_area {0 0 4035 1834}
set core_area {10 10 4025 1824}
set site unithd
set top_signal_layer met4

# macro columns, west to east
set west_margin 45.0
set column_gap 100.0
set issue_gap 120.0
set issue_reach 120.0
set macro_halo 10.0

# Macro rows. Each top edge stands 0.8 um above a multiple of 6.9 um, where
# the router reaches the SRAM pins without overflow.
set bottom_row_top 587.3
set top_row_top 1663.7

# macros: owner instance, column, row, orientation
# Every port-0 edge (the LEF's south edge) faces the middle channel.
set macro_table {
  u_chip_buffer1   1 top    R0
  u_chip_buffer0   1 bottom MX
  u_tap_store      2 top    R0
  u_fft_bank2      3 top    R0
  u_fft_bank0      3 bottom MX
  u_fft_bank3      4 top    MY
  u_fft_bank1      4 bottom R180
  u_reorder_buffer 5 top    R0
  u_soft_store     5 bottom MX
}

# pins by edge; the rest go south
set west_pins {s_chip_* s_replay_* s_tap_*}
set east_pins {s_llr_* m_eq_*}
set pin_hor_layer met3
set pin_ver_layer met2

# power grid
set rail_width 0.48
set rail_pitch 5.44
set met4_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6
set supply_pin_length 10.0

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# placement
set place_density 0.55
# Sites kept free on each side of every cell in global placement, and in
# each legalization up to the global route
set global_place_padding 2
set detail_place_padding 1
set tie_separation 5
# The soft mapper's registers that take the LLR stream's handshake, held
# in global placement this far (um) west of the core's east edge, level
# with the LLR pins
set stream_control_registers {
  state beat s_llr_tready head_seen head_block symbols_block complete
  window_start window_discarded window_malformed store_held taken_valid
  taken_block
}
set stream_control_offset 600.0

# scan
set scan_chains 8
set core_chains 7
set scan_enable_port scan_en
set scan_flops {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
  sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
  sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
  sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
  sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
}

# wire estimates
# Resistance (kohm/um) and capacitance (pF/um) at each corner. The layer
# values serve the global routes' estimate, the wire values the placement
# estimate, which counts Steiner length only and so takes in the routes'
# usual mix of layers, vias and detours.
set layer_rc {
  slow {met1 {1.665e-3 1.59e-4} met2 {1.665e-3 1.57e-4} met3 {2.32e-4 2.10e-4} met4 {2.32e-4 2.05e-4}}
  fast {met1 {0.937e-3 1.40e-4} met2 {0.937e-3 1.29e-4} met3 {1.27e-4 1.76e-4} met4 {1.27e-4 1.71e-4}}
}
set via_resistance {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}
set wire_rc {
  slow {signal {1.69e-3 2.13e-4} clock {1.36e-3 2.14e-4}}
  fast {signal {1.18e-3 1.75e-4} clock {1.01e-3 1.77e-4}}
}

# repair
# Longest wire that repair_design leaves unbuffered, in um. A 1x scan flop,
# the weakest driver of the SRAM buses, reaches the 1.5 ns transition limit
# at the slow corner on 103 fF. Less the SRAM pin (6.9 fF) and two antenna
# diodes, that is 440 um of wire at 0.213 fF/um.
# The rule applies only to nets that reach an SRAM input or a port. Routes
# to the SRAM pins run up to twice their Steiner length, and a port is driven
# from outside by a buf_2 that no repair can resize. Other nets keep the
# transition limit through the slew repair alone, and the repeaters that the
# rule put on them were mostly 8x to 16x buffers whose output slew was about
# a tenth of the limit.
set max_wire_length 440
# The rule applies as well to nets whose slew on the placement estimate is
# over two thirds of the limit. Without them, weak drivers such as o21ai_4
# and inv_1 ended the global route with up to 27 antenna diodes each past
# the limit.
set long_wire_slew 1.0

# timing
set func_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set shift_sdc $::env(PROJECT_DIR)/constraints/shift.sdc

# hand-off views, one extraction and cell library per corner
set view_corners [dict create \
  slow ss_100C_1v60 \
  typical tt_025C_1v80 \
  fast ff_n40C_1v95]
set physical_only_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1}
