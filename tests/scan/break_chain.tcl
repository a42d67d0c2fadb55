# Netlist with one chain cut short

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain $::env(SCAN_BROKEN_CHAIN)

# Follow buffers that the repair put on the chain, up to the scan input.
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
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
