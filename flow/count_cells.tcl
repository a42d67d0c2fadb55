# Cell count of the synthesized netlist

set report [lindex $argv 0]
set width [lindex $argv 1]
set label [expr {$argc > 2 ? [lindex $argv 2] : "FFT_POINTS_PER_CYCLE=$width"}]
set channel [open $report]
set text [read $channel]
close $channel

# Take the totals below the design hierarchy, which include every submodule.
set start [string first "=== design hierarchy ===" $text]
if {$start < 0} {
  error "$report has no design hierarchy"
}
set total ""
set buffers 0
set flops 0
set macros 0
foreach line [split [string range $text $start end] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    set total $count
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+sky130_fd_sc_hd__(\w+)_\d+$} $line -> count cell]} {
    if {$cell in {buf clkbuf conb}} {
      incr buffers $count
    }
    if {[string match *df* $cell]} {
      incr flops $count
    }
  } elseif {[regexp {^\s+(\d+)\s+\S+\s+sky130_sram_\w+$} $line -> count]} {
    incr macros $count
  }
}
if {$total eq ""} {
  error "$report gives no cell total"
}
set logic [expr {$total - $macros - $buffers}]
puts "cells at $label: $total with $macros SRAMs, $logic without SRAMs, buffers and ties, $flops flops"
