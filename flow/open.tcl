# Shared steps of the flow stages

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

proc stage_message {text} {
  puts "\[[file rootname [file tail $::env(STAGE_OUTPUT)]]\] $text"
}

# Read both corners' cell views and the SRAMs' typical view.
proc read_timing_views {} {
  global corner_libs sram_masters kit_dir
  define_corners {*}[dict keys $corner_libs]
  dict for {corner lib} $corner_libs {
    read_liberty -corner $corner $lib
    foreach sram $sram_masters {
      read_liberty -corner $corner $kit_dir/${sram}_TT_1p8V_25C.lib
    }
  }
}

# Read the stage's input database.
proc open_stage {} {
  read_db $::env(STAGE_INPUT)
  stage_message "read $::env(STAGE_INPUT)"
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT)
  stage_message "wrote $::env(STAGE_OUTPUT)"
}

# Read a mode's constraints. Any warning of the timer, such as a name that
# matches nothing, stops the flow.
proc read_constraints {sdc} {
  tee -quiet -variable log [list read_sdc $sdc]
  puts -nonewline $log
  set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $log]
  if {$warnings} {
    error "$sdc gave $warnings timer warnings"
  }
  stage_message "read $sdc"
}

# Estimate wire parasitics at each corner.
proc set_wire_estimates {} {
  global layer_rc via_resistance wire_rc
  dict for {corner layers} $layer_rc {
    dict for {layer values} $layers {
      lassign $values resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    dict for {via resistance} $via_resistance {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
  }
  dict for {corner kinds} $wire_rc {
    dict for {kind values} $kinds {
      lassign $values resistance capacitance
      set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance $capacitance
    }
  }
}

# Stop on any supply pin that is not on VDD or VSS.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# Stop on any endpoint that no clock constrains.
proc check_constrained {} {
  tee -quiet -variable log {check_setup -unconstrained_endpoints}
  puts -nonewline $log
  if {[regexp {There (are|is) (\d+) unconstrained endpoint} $log -> verb count]} {
    error "$count unconstrained endpoints"
  }
}

# Report setup at the slow corner, hold at the fast one and the FFT issue loop.
proc report_stage_timing {} {
  estimate_parasitics -placement
  set setup [worst_slack -corner slow -max]
  set total [total_negative_slack -corner slow -max]
  set hold [worst_slack -corner fast -min]
  stage_message [format "setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at fast" $setup $total $hold]
  set loop_pins [get_pins {u_fft_bank*/u_macro/addr1* u_fft_bank*/u_macro/csb1}]
  report_checks -path_delay max -corner slow -to $loop_pins -format end -group_path_count 1
  report_checks -path_delay max -corner slow -to $loop_pins -fields {fanout cap slew}
  report_checks -path_delay max -corner slow -group_path_count 3
  report_checks -path_delay min -corner fast -group_path_count 1
}

# Report slack and electrical misses on extracted parasitics.
proc report_routed {step} {
  tee -quiet -variable slews {report_check_types -max_slew -max_capacitance -violators}
  set over [regexp -all -line {\(VIOLATED\)} $slews]
  stage_message [format "%s: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns, TNS %.1f ns at fast; %d slew and capacitance misses" \
    $step [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] $over]
}

# Buffer long wires on the nets that reach an SRAM input or a port, or whose
# slew exceeds slew_limit (ns) at any pin. Every other net is held while
# repair_design runs, because the slew repair before this call already keeps
# it within the limit.
proc repair_long_wires {max_length slew_limit} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]]} continue
    set keep 0
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        if {[$iterm isInputSignal]} {
          set keep 1
          break
        }
        continue
      }
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    foreach pin $pins {
      if {$keep} break
      if {$pin ne "NULL" && [get_property $pin slew_max] > $slew_limit} {
        set keep 1
      }
    }
    if {!$keep} {
      lappend held $net
    }
  }

  # Hold the nets only after every slew has been read. A version that held
  # each net as it went had not finished this loop after nine minutes.
  foreach net $held {
    $net setDoNotTouch 1
  }
  stage_message "[llength $held] nets held from the long-wire repair"
  repair_design -max_wire_length $max_length
  foreach net $held {
    $net setDoNotTouch 0
  }
}
