#!/bin/sh
# Scan shift check of the stitched netlist
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}
work=$build/scan
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
database=${1:-$build/detail_place.odb}
chain_report=$(dirname "$database")/logs/scan_stitch.log
broken_chain=3
mkdir -p "$work/models"

passed=0
failed=0

give_up() {
  echo "FAIL $1"
  failed=$((failed + 1))
  echo "$passed passed, $failed failed"
  exit 1
}

# Find the stitched database and the stitch stage's chain report.
[ -f "$database" ] || give_up "no stitched database at $database (make place writes it)"
[ -f "$chain_report" ] || give_up "no chain report at $chain_report"
echo "database $database"
echo "chain report $chain_report"

lengths=$(sed -n 's/^\[scan_stitch\] chain \([0-9]*\): \([0-9]*\) flops .*/+chain\1=\2/p' "$chain_report" | tr '\n' ' ')
chains=$(echo $lengths | wc -w)
[ "$chains" -eq 8 ] || give_up "$chains chains in $chain_report, expected 8"
echo "chain lengths $lengths"

# Write the good netlist and one with chain 3 cut short.
echo "writing netlists"
SCAN_DB=$database SCAN_NETLIST=$work/stitched.v \
  openroad -exit -no_init -threads 4 tests/scan/write_netlist.tcl > "$work/write_netlist.log" 2>&1 ||
  give_up "writing the netlist, see $work/write_netlist.log"
SCAN_DB=$database SCAN_NETLIST=$work/broken.v SCAN_BROKEN_CHAIN=$broken_chain \
  openroad -exit -no_init -threads 4 tests/scan/break_chain.tcl > "$work/break_chain.log" 2>&1 ||
  give_up "writing the broken netlist, see $work/break_chain.log"

# Count the scan flops against the chain report.
flops=$(grep -cE '^ *sky130_fd_sc_hd__s(e)?df[a-z]*_[0-9]+ ' "$work/stitched.v")
on_chains=0
for length in $lengths; do
  on_chains=$((on_chains + ${length#*=}))
done
if [ "$flops" -eq "$on_chains" ]; then
  passed=$((passed + 1))
  echo "PASS $flops scan flops in the netlist, $on_chains on the chains"
else
  failed=$((failed + 1))
  echo "FAIL $flops scan flops in the netlist, $on_chains on the chains"
fi

# Quiet the kit's SRAM models. Icarus rejects their use of mem before its
# declaration, so the declaration is moved to the top.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
      "$kit/sky130_sram_macros/verilog/$macro.v" > "$work/models/$macro.v"
done

# Build and run one netlist. Flops get a unit delay because in zero delay a
# flop behind a clock gate sees its edge late and takes its neighbour's new value.
simulate() {
  name=$1
  echo "building $name with Icarus"
  iverilog -g2012 -s scan_tb -o "$work/$name.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 \
    tests/scan/scan_tb.sv "$work/$name.v" "$work"/models/*.v \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    > "$work/$name.build.log" 2>&1 || return 1
  echo "shifting $name"
  vvp -n "$work/$name.vvp" $lengths 2>&1 | tee "$work/$name.log" | grep -E "^(chain|shift)" | sed 's/^/  /'
}

# stitched netlist, chain by chain
start=$(date +%s)
if simulate stitched; then
  for chain in 0 1 2 3 4 5 6 7; do
    result=$(grep "^[A-Z]* chain $chain:" "$work/stitched.log")
    case $result in
      PASS*) passed=$((passed + 1)); echo "$result" ;;
      FAIL*) failed=$((failed + 1)); echo "$result" ;;
      *) failed=$((failed + 1)); echo "FAIL chain $chain: no result, see $work/stitched.log" ;;
    esac
  done
else
  failed=$((failed + 8))
  tail -20 "$work/stitched.build.log"
  echo "FAIL build of the stitched netlist, see $work/stitched.build.log"
fi
echo "stitched netlist took $(( $(date +%s) - start )) s"

# The broken netlist is the deliberately bad input. The bench must reject
# exactly the chain that was cut and pass the others.
start=$(date +%s)
if simulate broken; then
  grep "^FAIL chain" "$work/broken.log" | sed 's/^/  /'
  rejected=$(grep -c "^FAIL chain" "$work/broken.log")
  if grep -q "^FAIL chain $broken_chain:" "$work/broken.log" && [ "$rejected" -eq 1 ]; then
    passed=$((passed + 1))
    echo "PASS broken netlist: chain $broken_chain rejected as expected"
  else
    failed=$((failed + 1))
    echo "FAIL broken netlist: expected chain $broken_chain alone to fail, $rejected chains failed"
  fi
else
  failed=$((failed + 1))
  tail -20 "$work/broken.build.log"
  echo "FAIL build of the broken netlist, see $work/broken.build.log"
fi
echo "broken netlist took $(( $(date +%s) - start )) s"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
