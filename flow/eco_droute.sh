#!/bin/sh
# Detailed routing of the ECO's block (flow/droute.tcl on BUILD_DIR). When the router stops on
# a pin without an access point (DRT-1231), the nets of that pin's cell lose their wires
# (flow/eco_unroute.tcl) and the router runs again, up to four times; any other failure stops.
# Usage: BUILD_DIR=<eco folder> flow/eco_droute.sh LOG
log=$1
attempt=1
while :; do
  if openroad -no_init -exit flow/droute.tcl > "$log" 2>&1; then
    exit 0
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ] || [ "$attempt" -ge 4 ]; then
    tail -20 "$log"
    exit 1
  fi
  cp "$log" "$log.$attempt"
  echo "eco_droute: attempt $attempt stopped on $pin; its cell's nets are routed again"
  PIN="$pin" openroad -no_init -exit flow/eco_unroute.tcl >> "$log.$attempt" 2>&1 || { tail -20 "$log.$attempt"; exit 1; }
  attempt=$((attempt + 1))
done
