#!/usr/bin/env bash
# ==============================================================
# eco.sh : the ECO round, run again after a DRT-1231 stop
# ==============================================================
#
# Usage: flow/scripts/eco.sh OPENROAD-COMMAND...
#
# The detailed router can stop with DRT-1231 (a pin without an access
# point) on a net that the round did not touch. Its pin is then added
# to $BUILD/eco/reroute_pins, whose nets lose their wires in the next
# attempt, and the round starts again from the routed database. Any
# other stop, or a third DRT-1231, fails the stage.
set -euo pipefail

eco_dir="${BUILD:?BUILD is not set}/eco"
rm -rf "$eco_dir"
mkdir -p "$eco_dir"

# Pins that an earlier run of this outline's round stopped on can be
# named in flow/eco_reroute_pins.OUTLINE (lines with # are comments), so
# that the first attempt routes their nets afresh and needs no stop to
# find them. No level has such a file at present. The stages before the ECO are deterministic at a fixed thread
# count, so a rebuild meets the same pins.
seed="flow/eco_reroute_pins.${REROUTE_SEED:-${OUTLINE:-base}}"
if [[ -f "$seed" ]]; then
  grep -v '^[[:space:]]*#' "$seed" | sed '/^[[:space:]]*$/d' > "$eco_dir/reroute_pins" || true
  if [[ -s "$eco_dir/reroute_pins" ]]; then
    echo "ECO attempt 1 routes afresh the nets of $(wc -l < "$eco_dir/reroute_pins") pins named in $seed"
  else
    rm -f "$eco_dir/reroute_pins"
  fi
fi

for attempt in 1 2 3; do
  log="$eco_dir/eco_$attempt.log"
  if "$@" flow/scripts/eco.tcl 2>&1 | tee "$log"; then
    cp "$log" "$eco_dir/eco.log"
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [[ -z "$pin" ]]; then
    echo "ERROR: ECO attempt $attempt failed for a reason other than DRT-1231; see $log" >&2
    exit 1
  fi
  echo "ECO attempt $attempt stopped on DRT-1231 at $pin; its net is routed afresh in the next attempt" >&2
  echo "$pin" >> "$eco_dir/reroute_pins"
done
echo "ERROR: three ECO attempts stopped on DRT-1231; pins in $eco_dir/reroute_pins" >&2
exit 1
