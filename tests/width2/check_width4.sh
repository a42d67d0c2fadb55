#!/bin/sh
# Width-4 netlist against a reference
set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 1 ]; then
  echo "usage: $0 REFERENCE_NETLIST"
  exit 2
fi
reference=$1
if [ ! -f "$reference" ]; then
  echo "FAIL no reference netlist at $reference"
  exit 1
fi

build=build/check_width4
netlist=$build/orfs/results/sky130hd/wakerobin_eq/width4/1_2_yosys.v

# Synthesize from scratch, so that no netlist of an earlier run is compared
echo "synthesizing the RTL at width 4 into $build"
rm -rf $build/orfs
mkdir -p $build
if ! make --no-print-directory synth FFT_POINTS_PER_CYCLE=4 THREADS=4 BUILD_DIR=$build > $build/synth.log 2>&1; then
  tail -20 $build/synth.log
  echo "FAIL synthesis failed, see $build/synth.log"
  exit 1
fi
grep '^cells at' $build/synth.log

echo "comparing $netlist"
echo "     with $reference"
if cmp "$netlist" "$reference"; then
  echo "PASS the width-4 netlist is byte-identical to the reference"
  exit 0
fi
diff "$reference" "$netlist" > $build/netlist.diff
echo "$(grep -c '^[<>]' $build/netlist.diff) lines differ, the first ones:"
grep '^[<>]' $build/netlist.diff | head -6
echo "FAIL the width-4 netlist differs from the reference, see $build/netlist.diff"
exit 1
