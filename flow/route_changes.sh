#!/bin/sh
# Route of a database's changes, with retries
#
# usage: route_changes.sh UNROUTED_ODB ROUTED_ODB LOG_PREFIX
#
# Each attempt routes in a session of its own. One that stops on a pin
# without an access point (DRT-1231, exit 3) has that pin's neighbourhood
# cleared in the unrouted database, and the route is tried again, up to
# three times.
unrouted=$1
routed=$2
prefix=$3
for attempt in 1 2 3; do
  echo "route_changes: $unrouted, attempt $attempt"
  ROUTE_ATTEMPT=$attempt STAGE_INPUT=$unrouted STAGE_OUTPUT=$routed \
    ${OPENROAD:-openroad} -exit -no_init -threads "$THREADS" -log "$LOG_DIR/${prefix}_route_$attempt.log" flow/route_changes.tcl
  status=$?
  [ $status -eq 0 ] && exit 0
  if [ $status -ne 3 ] || [ $attempt -eq 3 ]; then
    echo "route_changes: attempt $attempt failed with status $status"
    exit 1
  fi
  STUCK_PINS=$routed.stuck STAGE_INPUT=$unrouted STAGE_OUTPUT=$unrouted \
    ${OPENROAD:-openroad} -exit -no_init -threads "$THREADS" -log "$LOG_DIR/${prefix}_clear_$attempt.log" flow/clear_stuck.tcl || exit 1
done
