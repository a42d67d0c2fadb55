# Frozen-check exceptions from the ECO's cell changes
#
# usage: tclsh eco/frozen_except.tcl CHANGES TOML

lassign $argv changes_path toml_path

# Every removed or moved cell, and every added flop, which joins the clock
# tree. The check takes added gates, removed antenna diodes and cells
# resized in their place for no change of what is frozen, and fails a name
# that matches none (7 resized names on run R4's ECO).
set names {}
set channel [open $changes_path]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line kind name master
  if {[string match *__diode_* $master]} continue
  if {$kind in {removed moved} || ($kind eq "added" && [regexp {__s?e?df} $master])} {
    lappend names [string map {\\ ""} $name]
  }
}
close $channel
set names [lsort -unique $names]

# Replace the except list of the [frozen] table, one name a line.
set channel [open $toml_path]
set lines [split [read $channel] \n]
close $channel
set first [lsearch -regexp $lines {^except = }]
set last [lsearch -start $first -regexp $lines {^reason = }]
if {$first < 0 || $last < 0} {
  puts "frozen_except: no except list in $toml_path"
  exit 1
}
set block [list "except = \["]
foreach name $names {
  lappend block "  \"$name\","
}
lappend block "\]"
set lines [lreplace $lines $first $last-1 {*}$block]
set channel [open $toml_path w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "frozen_except: [llength $names] names written to $toml_path"
