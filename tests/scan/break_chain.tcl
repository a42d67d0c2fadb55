# Netlist with one chain cut short

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain $::env(SCAN_BROKEN_CHAIN)

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  error "[$net getName] drives no scan input"
}

# Feed the second flop of the chain from the chain's input, so that the
# first flop drops out and the chain is one flop short.
set chain_in [$block findNet "scan_chain_${chain}_in"]
if {$chain_in eq "NULL"} {
  error "no net scan_chain_${chain}_in"
}
set first [[scan_load $chain_in] getInst]
set second_input [scan_load [[$first findITerm Q] getNet]]
$second_input disconnect
$second_input connect $chain_in
puts "chain $chain: [$first getName] bypassed"

write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST)"
