# Activity without the bin unit

# A dump that stops short of the bin unit leaves its pins without activity,
# so the annotation check must fail.
set cut_path [file join [file dirname $report_path] cut.saif]
set source [open $saif_path]
set cut [open $cut_path w]
set depth 0
while {[gets $source line] >= 0} {
  if {$depth == 0 && [regexp {^\s*\(INSTANCE u_bin_unit/} $line]} {
    set depth 1
    continue
  }
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    continue
  }
  puts $cut $line
}
close $source
close $cut
set saif_path $cut_path
