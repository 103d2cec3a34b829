#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# Each fault script takes the source database of its own level, which may be
# given here as FAULT_DB_<LEVEL>.
quadrant_db=${FAULT_DB_QUADRANT:-build/flow/ccu_quadrant/place.odb}
top_db=${FAULT_DB_TOP:-build/flow/ccu_top/place.odb}
# Without a top database (CI places the quadrant only), FAULTS names a subset.
faults=${FAULTS:-vt_mix:$top_db spares:$quadrant_db channels:$top_db m7_reservation:$top_db drop_split:}
passed=0
failed=()
for fault in $faults; do
  check=${fault%%:*}
  source=${fault#*:}
  if scripts/checks/fault_$check.sh $source; then
    passed=$((passed + 1))
  else
    failed+=("$check")
  fi
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "FAULTS: every check failed on its bad inputs ($passed of $(wc -w <<< "$faults") fault scripts passed)"
  exit 0
fi
echo "FAULTS: $passed of $(wc -w <<< "$faults") fault scripts passed, failed: ${failed[*]}"
exit 1
