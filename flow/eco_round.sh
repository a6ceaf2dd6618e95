#!/usr/bin/env bash
# ============================================================================
# eco_round.sh : one ECO round, tried again after DRT-1231
# ============================================================================

# The detailed router can stop with DRT-1231 (a pin without an access
# point) on a cell next to the round's edits. The round is then tried
# again from its start, with the wires of every net of the cells so named
# destroyed as well, up to three tries. Any other failure ends the stage.
# Usage: flow/eco_round.sh OPENROAD_COMMAND... (the log goes to $ECO_LOG;
# ECO_SCRIPT names the round's script, flow/eco.tcl unless given)

# The pins are taken only from the log of this stage's own failed try,
# which tee writes afresh for each try, and reach the script in
# ECO_STOPPED_PINS for that try alone. A value of ECO_STOPPED_PINS in the
# environment, left by an earlier stage or run, is dropped, since its pins
# were named on another database.

set -u
log=$ECO_LOG
# the script: the repair round, or the reroute stage (flow/reroute.tcl)
script=${ECO_SCRIPT:-flow/eco.tcl}
unset ECO_STOPPED_PINS
rm -f "$log".try1 "$log".try2 "$log".try3
stopped_pins=""
for try in 1 2 3; do
  ECO_STOPPED_PINS="$stopped_pins" "$@" "$script" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "eco_round: try $try failed without DRT-1231; the stage fails"
    exit "$status"
  fi
  echo "eco_round: try $try stopped with DRT-1231 on: $pins"
  cp "$log" "$log.try$try"
  stopped_pins="$stopped_pins $pins"
done
echo "eco_round: three tries stopped with DRT-1231; the stage fails"
exit 1
