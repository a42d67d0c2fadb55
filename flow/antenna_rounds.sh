#!/bin/sh
# Antenna rounds with routes in sessions of their own
#
# usage: antenna_rounds.sh INPUT_ODB OUTPUT_ODB LOG_PREFIX ROUNDS
input=$1
output=$2
prefix=$3
rounds=$4
stem=${output%.odb}
current=$input
round=1
while [ "$round" -le "$rounds" ]; do
  echo "antenna_rounds: round $round on $current"
  STAGE_INPUT=$current STAGE_OUTPUT=${stem}_diodes$round.odb \
    ${OPENROAD:-openroad} -exit -no_init -threads "$THREADS" -log "$LOG_DIR/${prefix}_diodes$round.log" flow/antenna_diodes.tcl
  status=$?
  [ $status -eq 2 ] && break
  if [ $status -ne 0 ]; then
    echo "antenna_rounds: round $round failed with status $status"
    exit 1
  fi
  sh flow/route_changes.sh ${stem}_diodes$round.odb ${stem}_diodes${round}_routed.odb ${prefix}_diodes$round || exit 1
  current=${stem}_diodes${round}_routed.odb
  round=$((round + 1))
done

# check and report the last routes
STAGE_INPUT=$current STAGE_OUTPUT=$output \
  ${OPENROAD:-openroad} -exit -no_init -threads "$THREADS" -log "$LOG_DIR/${prefix}_antennas.log" flow/antennas.tcl
