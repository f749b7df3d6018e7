#!/bin/bash
# =============================================================================
# eco_close.sh : the closing ECO round, with new routing sessions after DRT-1231
# =============================================================================

# Usage: eco_close.sh OPENROAD_COMMAND...  (OUT and ECO_CLOSE_INPUT from the
# environment). As eco.sh does for the earlier rounds: if the router stops
# on a pin without an access point, eco_route.tcl routes the unrouted
# database again with the wires around the named pins removed.
set -o pipefail
output_db=8_eco11
unrouted_db=$OUT/${output_db}_unrouted.odb
pins_file=$OUT/${output_db}_retry_pins.txt
attempts=${ECO_ROUTE_ATTEMPTS:-3}
rm -f "$pins_file"

"$@" flow/scripts/eco_close.tcl 2>&1 | tee "$OUT/logs/${output_db}_repair.log"
status=$?
[ $status -eq 3 ] || exit $status
log=$OUT/logs/${output_db}_repair.log

for attempt in $(seq 1 "$attempts"); do
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "eco_close.sh: the route stopped without DRT-1231, so it is not routed again"
    exit 1
  fi
  echo "$pins" >> "$pins_file"
  echo "eco_close.sh: attempt $attempt routes again, pins without access: $(sort -u "$pins_file" | tr '\n' ' ')"
  log=$OUT/logs/${output_db}_route_$attempt.log
  ECO_UNROUTED_DB=$unrouted_db ECO_OUTPUT_DB=$OUT/$output_db.odb ECO_RETRY_PINS=$pins_file \
    "$@" flow/scripts/eco_route.tcl 2>&1 | tee "$log"
  status=$?
  [ $status -eq 3 ] || exit $status
done
echo "eco_close.sh: still DRT-1231 after $attempts attempts"
exit 1
