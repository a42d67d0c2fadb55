# Synthesis with Booth multipliers

# Keep the stock synthesis script, but leave out its full-adder extraction.
# It rebuilt the Kogge-Stone carry trees of every final adder into ripple
# chains of fa cells (22 ns in the bin unit at ss). The Booth compressor trees
# already come as full adders, which the adder map still turns into fa cells.
proc extract_fa {args} {
  puts "extract_fa left out: Booth trees are mapped to full adders as they are"
}

# Map register arrays to one register per word right after the design is
# read, and keep every flip-flop. The stock memory passes merged each
# pipeline array into one wide word named NAME[0][BIT], and the optimizer
# shares flip-flops with equal inputs and drops constant or unread ones, so
# that the RTL-to-layout comparison found no partner for them or for the
# registers that read them (6,033 of 9,000 registers unproved). Keeping them
# costs 103 cells.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys memory_collect
  yosys memory_map
  yosys proc
  yosys setattr -set keep 1 t:\$*dff* t:\$_*DFF*
  rename hierarchy {}
}

source $::env(SCRIPTS_DIR)/synth.tcl
