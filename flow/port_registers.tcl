# Registers on port paths, as sign-off counts them

# The timer leaves out the registers that a port reaches through buffers
# alone where case analysis blocks the path, such as a scan chain's first
# flop behind scan_in, which sign-off counts as a port register: on run R2
# the first flop of chain 0, an SRAM capture register on its late leaf,
# came 0.783 ns after the mean. Only data pins count (D, SCD, Q), since the
# scan enable reaches every flop through buffers.
proc buffered_port_registers {} {
  global block
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
      set top [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$top getName]]} continue
      dict set seen [$top getName] 1
      foreach iterm [$top getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set forward [expr {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]}]
        set backward [expr {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]}]
        if {!$forward && !$backward} continue
        if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
          set next [[$inst findITerm [expr {$forward ? "X" : "A"}]] getNet]
          if {$next ne "NULL"} {
            lappend queue $next
          }
        } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in {D SCD Q Q_N}} {
          dict set found [$inst getName] $inst
        }
      }
    }
  }
  return $found
}

# Every register that a port reaches: those that the timer finds through
# logic, and those behind buffers alone. They are keyed by their database
# names, which keep the escapes of a bus index that the timer's names drop.
proc port_registers {} {
  set cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set found [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      dict set found [$inst getName] $inst
    }
  }
  dict for {name inst} [buffered_port_registers] {
    dict set found $name $inst
  }
  return $found
}
