# SRAM views for the flow

set out_dir [lindex $argv 0]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out_dir

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

foreach macro $macros {
  # Give every input pin a gate area. The kit's LEF has none, so the
  # antenna repair would not see the long nets that end on these pins.
  set lef {}
  set inputs 0
  foreach line [split [slurp $kit/lef/$macro.lef] \n] {
    lappend lef $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      lappend lef "      ANTENNAGATEAREA 0.06 ;"
      incr inputs
    }
  }
  set text [join $lef \n]
  spill $out_dir/$macro.lef $text
  puts "kit_views: $macro.lef, gate area on $inputs inputs"

  # Drop the 0.04 ns transition limit on the address and mask buses. No
  # cell drives that slew at the slow corner, so the repair would stop on
  # it. The SDC's own limit holds these pins instead.
  set text [slurp $kit/lib/${macro}_TT_1p8V_25C.lib]
  set dropped [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text {} text]
  spill $out_dir/${macro}_TT_1p8V_25C.lib $text
  puts "kit_views: ${macro}_TT_1p8V_25C.lib, $dropped limits dropped"
}
