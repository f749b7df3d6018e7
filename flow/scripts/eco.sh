#!/bin/bash
# =============================================================================
# eco.sh : ECO round with new routing sessions after DRT-1231
# =============================================================================

# Usage: eco.sh OPENROAD_COMMAND...  (OUT and ECO_ROUND from the environment)
set -o pipefail
round=${ECO_ROUND:-1}
# The names follow eco.tcl's: 8_eco for the first round, 8_ecoN after it.
case $round in
  2|3|4|5|6|7|8|9|10) output_db=8_eco$round ;;
  *) output_db=8_eco ;;
esac
unrouted_db=$OUT/${output_db}_unrouted.odb
pins_file=$OUT/${output_db}_retry_pins.txt
attempts=${ECO_ROUTE_ATTEMPTS:-3}
rm -f "$pins_file"

# Repair and first route
"$@" flow/scripts/eco.tcl 2>&1 | tee "$OUT/logs/${output_db}_repair.log"
status=$?
[ $status -eq 3 ] || exit $status
log=$OUT/logs/${output_db}_repair.log

# Routing again from the unrouted database
for attempt in $(seq 1 "$attempts"); do
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "eco.sh: the route stopped without DRT-1231, so it is not routed again"
    exit 1
  fi
  echo "$pins" >> "$pins_file"
  echo "eco.sh: attempt $attempt routes again, pins without access: $(sort -u "$pins_file" | tr '\n' ' ')"
  log=$OUT/logs/${output_db}_route_$attempt.log
  ECO_UNROUTED_DB=$unrouted_db ECO_OUTPUT_DB=$OUT/$output_db.odb ECO_RETRY_PINS=$pins_file \
    "$@" flow/scripts/eco_route.tcl 2>&1 | tee "$log"
  status=$?
  [ $status -eq 3 ] || exit $status
done
echo "eco.sh: still DRT-1231 after $attempts attempts"
exit 1
