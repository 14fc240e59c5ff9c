#!/bin/bash
# TRIES
# The ECO router can stop with DRT-1231 on an untouched cell's pin beside a rerouted net.
# The try then starts again from the routed database with that cell's nets rerouted too.
set -o pipefail
log=$BUILD/logs/10_eco_electrical.log
reroute=""
for attempt in 1 2 3; do
  if ECO_REROUTE="$reroute" "$@" flow/eco_electrical.tcl 2>&1 | tee "$log"; then
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    exit 1
  fi
  reroute="$reroute ${pin%/*}"
  echo "eco: try $attempt stopped on $pin, whose cell's nets the next try reroutes"
done
exit 1
