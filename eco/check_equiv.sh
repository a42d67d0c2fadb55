#!/bin/sh
# Equivalence of the ECO netlist with revision B
#
# usage: check_equiv.sh GOLD_NETLIST GATE_NETLIST WORK_DIR
#
# Both netlists are flattened with scan held off (scan_en = 0, test_mode = 0,
# scan outputs left out). Each flip-flop, SRAM and clock gate becomes a set
# of ports named after its instance, and ABC checks the logic between them,
# matching ports by name. A register that synthesis kept under another name
# of a merged set is paired through its output net.

set -e
gold=$1
gate=$2
work=$3
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
srams="$KIT_DIR/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $KIT_DIR/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
mkdir -p "$work"
rm -f "$work/differing.txt"

# Flop instance names keep their public names, so that the flattened flop's
# state (IQ) names its ports; every other internal name is hidden.
flatten() {
  netlist=$1
  name=$2
  {
    echo "read_liberty -ignore_miss_func $liberty"
    echo "read_liberty -lib -ignore_redef $liberty"
    for sram in $srams; do
      echo "read_liberty -lib $sram"
    done
    cat <<YOSYS
read_verilog $netlist
hierarchy -top wakerobin_eq
delete -port wakerobin_eq/scan_en wakerobin_eq/test_mode wakerobin_eq/scan_out
cd wakerobin_eq
connect -set scan_en 1'b0
connect -set test_mode 1'b0
cd ..
setattr -mod -unset keep_hierarchy *
setattr -mod -set keep_hierarchy 1 sky130_fd_sc_hd__*
scratchpad -set flatten.separator /
flatten
rename -hide t:sky130_fd_sc_hd__* t:*dlclkp* %d t:sky130_fd_sc_hd__*df* %d
write_blif -cname $work/$name.cells.blif
setattr -mod -unset keep_hierarchy sky130_fd_sc_hd__*
flatten
expose -evert -sep / t:sky130_sram_* t:*dlclkp*
hierarchy -top wakerobin_eq
rename -hide w:* x:* %d w:*/IQ %d w:*/IQ_N %d
opt_expr
opt_clean -purge
splitnets -ports
expose -evert-dff -sep /
opt_clean -purge
setundef -undriven -zero
stat
write_blif -impltf $work/$name.blif
YOSYS
  } > "$work/$name.ys"
  echo "check_equiv: flattening $netlist"
  yosys -q -l "$work/$name.log" "$work/$name.ys" > /dev/null
}

if [ "$work/gold.blif" -nt "$gold" ] && [ "$work/gold.blif" -nt "$0" ]; then
  echo "check_equiv: reusing $work/gold.blif"
else
  flatten "$gold" gold
fi
flatten "$gate" gate

# Name each flop by its register, without the kind of flop that synthesis
# appends, and pair the registers that only one side has by output net.
echo "check_equiv: pairing registers"
tclsh <<TCL
proc flops {path} {
  set result {}
  set channel [open \$path]
  while {[gets \$channel line] >= 0} {
    if {[string match {.subckt sky130_fd_sc_hd__*df*} \$line]} {
      set output ""
      regexp { Q=(\S+)} \$line -> output
    } elseif {[string match {.cname *} \$line] && [info exists output]} {
      regsub {\\\$_[A-Z0-9_]+_\$} [lindex \$line 1] {} register
      dict set result \$register \$output
      unset output
    }
  }
  close \$channel
  return \$result
}
set gold [flops $work/gold.cells.blif]
set gate [flops $work/gate.cells.blif]
dict for {register output} \$gold {
  set by_output(\$output) \$register
}
set map {}
set unpaired 0
dict for {register output} \$gate {
  if {[dict exists \$gold \$register]} continue
  if {[info exists by_output(\$output)] && ![dict exists \$gate \$by_output(\$output)]} {
    lappend map "\$register/" "\$by_output(\$output)/"
    puts "check_equiv: \$register is paired with \$by_output(\$output)"
  } else {
    puts "check_equiv: \$register has no register in the gold netlist"
    incr unpaired
  }
}
dict for {register output} \$gold {
  if {![dict exists \$gate \$register]} {
    set found 0
    foreach {from to} \$map {
      if {\$to eq "\$register/"} { set found 1 }
    }
    if {!\$found} {
      puts "check_equiv: \$register is missing from the gate netlist"
      incr unpaired
    }
  }
}
foreach side {gold gate} {
  set channel [open $work/\$side.blif]
  set text [read \$channel]
  close \$channel
  regsub -all {\\\$_[A-Z0-9_]+_/IQ} \$text {/IQ} text
  if {\$side eq "gate"} {
    set text [string map \$map \$text]
  }
  set channel [open $work/\$side.named.blif w]
  puts -nonewline \$channel \$text
  close \$channel
}
puts "check_equiv: [dict size \$gold] gold and [dict size \$gate] gate registers, [expr {[llength \$map] / 2}] paired by output net, \$unpaired unpaired"
TCL

echo "check_equiv: comparing $gate with $gold"
yosys-abc -c "cec -T 3600 $work/gold.named.blif $work/gate.named.blif" > "$work/cec.log" 2>&1 || true
grep -E "^Networks|^Verification|^Output" "$work/cec.log" | cut -c1-300
if grep -q "Networks are equivalent" "$work/cec.log"; then
  echo "check_equiv: PASS $gate equals $gold"
  exit 0
fi

# List every output that differs: a miter with one output a pair, swept
# by SAT, leaves non-constant exactly the outputs it could not prove.
rm -f "$work/miter.blif"
yosys-abc -c "miter -m $work/gold.named.blif $work/gate.named.blif; fraig -C 10000; write_blif $work/miter.blif" > "$work/miter.log" 2>&1
if [ ! -f "$work/miter.blif" ]; then
  echo "check_equiv: no miter, the netlists' ports and registers differ"
  echo "check_equiv: FAIL $gate against $gold"
  exit 1
fi
tclsh <<TCL
proc read_blif {path} {
  set channel [open \$path]
  set text [string map [list "\\\\\n" " "] [read \$channel]]
  close \$channel
  set outputs {}
  set cover {}
  set current ""
  foreach line [split \$text \n] {
    if {[string match .outputs* \$line]} {
      lappend outputs {*}[lrange \$line 1 end]
    } elseif {[string match .names* \$line]} {
      set current [lindex \$line end]
      dict set cover \$current [list [lrange \$line 1 end-1] {}]
    } elseif {\$current ne "" && \$line ne "" && ![string match .* \$line]} {
      dict set cover \$current [list [lindex [dict get \$cover \$current] 0] [concat [lindex [dict get \$cover \$current] 1] [list \$line]]]
    } else {
      set current ""
    }
  }
  return [list \$outputs \$cover]
}

# the constant a node reduces to through buffers and inverters, or ""
proc constant {cover node} {
  for {set depth 0} {\$depth < 50} {incr depth} {
    if {![dict exists \$cover \$node]} { return "" }
    lassign [dict get \$cover \$node] inputs rows
    if {![llength \$inputs]} { return [expr {\$rows eq "1" ? 1 : 0}] }
    if {[llength \$inputs] != 1 || \$rows ni {{{1 1}} {{0 0}}}} { return "" }
    set node [lindex \$inputs 0]
  }
  return ""
}

lassign [read_blif $work/gold.named.blif] gold_outputs
lassign [read_blif $work/miter.blif] miter_outputs cover
set order [lsort \$gold_outputs]
set differing {}
foreach name \$order output \$miter_outputs {
  if {[constant \$cover \$output] ne "0"} {
    lappend differing \$name
  }
}
set channel [open $work/differing.txt w]
puts \$channel [join \$differing \n]
close \$channel
puts "check_equiv: [llength \$differing] outputs differ: [join [lrange \$differing 0 9] {, }][expr {[llength \$differing] > 10 ? ", ..." : ""}]"
TCL
echo "check_equiv: FAIL $gate against $gold"
exit 1
