# Synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = wakerobin_eq
export DESIGN_NICKNAME = wakerobin_eq
export PLATFORM = sky130hd

# sources
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = FFT_POINTS_PER_CYCLE $(FFT_POINTS_PER_CYCLE)

# SRAM views with gate areas and without the address slew limit
export ADDITIONAL_LEFS = $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Keep module names on cells. Multipliers are Booth-encoded with their
# compressor trees mapped to fa cells, and final adders stay Kogge-Stone
# (flow/synth.tcl). Without the adder map the design had 149,000 cells; with
# the stock full-adder extraction every final adder became a ripple chain.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -booth
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 12121
