# Synthesis with Booth multipliers

# Keep the stock synthesis script, but leave out its full-adder extraction.
# It rebuilt the Kogge-Stone carry trees of every final adder into ripple
# chains of fa cells (22 ns in the bin unit at ss). The Booth compressor trees
# already come as full adders, which the adder map still turns into fa cells.
proc extract_fa {args} {
  puts "extract_fa left out: Booth trees are mapped to full adders as they are"
}

# Map register arrays to one register per word right after the design is
# read, ahead of the stock script's memory passes. Those merged each
# pipeline array into one wide word named NAME[0][BIT], so 2,083 of the RTL's
# registers had no partner in the RTL-to-layout comparison.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys memory_collect
  yosys memory_map
  rename hierarchy {}
}

source $::env(SCRIPTS_DIR)/synth.tcl
