# Synthesis with Booth multipliers

# Keep the stock synthesis script, but leave out its full-adder extraction.
# It rebuilt the Kogge-Stone carry trees of every final adder into ripple
# chains of fa cells (22 ns in the bin unit at ss). The Booth compressor trees
# already come as full adders, which the adder map still turns into fa cells.
proc extract_fa {args} {
  puts "extract_fa left out: Booth trees are mapped to full adders as they are"
}

source $::env(SCRIPTS_DIR)/synth.tcl
