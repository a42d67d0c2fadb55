#!/bin/sh
# Sequencer cells, revision A and B
set -u
cd "$(dirname "$0")/.."

build=build/revb/cells
mkdir -p $build
make --no-print-directory revb-rtl > $build/patch.log 2>&1 || { cat $build/patch.log; exit 1; }

# Synthesize wr_sequencer alone to generic cells at width 4
for revision in a b; do
  if [ $revision = a ]; then source=rtl; else source=build/revb/rtl; fi
  echo "cells: wr_sequencer of revision $revision from $source"
  if ! yosys -q -l $build/$revision.log -p "
      read_slang -G FFT_POINTS_PER_CYCLE=4 $source/wr_cancel_start.sv $source/wr_sequencer.sv
      hierarchy -top wr_sequencer
      synth -top wr_sequencer -flatten
      tee -o $build/$revision.stat stat" > /dev/null; then
    echo "cells: synthesis of revision $revision failed, see $build/$revision.log"
    exit 1
  fi
  cells=$(awk '$NF == "cells" {print $1; exit}' $build/$revision.stat)
  flops=$(grep -E '^ +[0-9]+ +\$_(S)?DFF' $build/$revision.stat | awk '{total += $1} END {print total + 0}')
  echo "cells: revision $revision, $cells cells, $flops flops"
done
