#!/usr/bin/env bash
# Runs an incremental routing script (flow/eco_route.tcl, flow/eco_finish_route.tcl) until it does not
# stop on DRT-1231. The script exits with 3 after listing the net of each such pin in ECO_PREFREE, and
# the next try starts again from its input database with those nets' wires freed, because a pass that
# stopped leaves its partial wires and violations behind.
# usage: flow/eco_route_retry.sh LOG PREFREE_LIST COMMAND...
set -u
log=$1
prefree=$2
shift 2
tries=${ECO_ROUTE_TRIES:-6}

rm -f "$prefree"
for try in $(seq "$tries"); do
  status=0
  ECO_PREFREE=$prefree "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  cp "$log" "$log.try$try"
  grep "ECO: DRT-1231" "$log"
done
echo "eco_route_retry: still stopping on DRT-1231 after $tries tries (nets in $prefree)"
exit 1
