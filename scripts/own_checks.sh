#!/bin/bash
# Own checks on the final database, after the sign-off run. A check that fails
# passes here only where signoff/pending lists its key, and a listed key whose
# check passes is reported, so that its row can be removed.
set -u
cd "$(dirname "$0")/.."
# CHECK_FLOW names another database's folder (an engineering change's), OWN_OUT
# the folder of this run's logs, and FLOORPLAN_START the floorplan that the
# outline and starting utilization are held to.
flow=${CHECK_FLOW:-${FLOW_OUT:-build/flow}}
out=${OWN_OUT:-build/signoff/own}
mkdir -p "$out"

# Logs and spoiled copies of another database's checks go to folders of their own.
overrides=()
if [ -n "${CHECK_FLOW:-}" ]; then
  overrides=(LOGS="$flow/logs" CHECK_OUT=build/checks_eco)
fi
: > "$out/summary.txt"
status=0

listed() {
  grep -q "^$1[[:space:]]" signoff/pending
}

verdict() {
  local key=$1 result=$2 detail=$3
  if [ "$result" = PASS ]; then
    echo "PASS $key $detail" | tee -a "$out/summary.txt"
  elif listed "$key"; then
    echo "OPEN $key $detail" | tee -a "$out/summary.txt"
  else
    echo "FAIL $key $detail" | tee -a "$out/summary.txt"
    status=1
  fi
}

run_check() {
  local key=$1
  shift
  if "$@" > "$out/$key.log" 2>&1; then
    verdict "$key" PASS "$(grep -m1 "PASS" "$out/$key.log" || tail -1 "$out/$key.log")"
  else
    verdict "$key" FAIL "$(grep -m1 FAIL "$out/$key.log" || tail -1 "$out/$key.log")"
  fi
}

# Netlist checks and their planted faults
final=(CHECK_NETLIST="$flow/6_final.v" CHECK_DB="$flow/6_final.odb" CHECK_SPEF="$flow/6_final.spef"
  CHECK_CHAINS="$flow/reports/scan_chains.txt")
run_check scan_shift make --no-print-directory "${overrides[@]}" "${final[@]}" check-scan check-scan-fails
run_check four_state make --no-print-directory "${overrides[@]}" "${final[@]}" check-four-state check-four-state-fails
run_check idle_power make --no-print-directory "${overrides[@]}" "${final[@]}" check-idle-power check-idle-power-fails
if [ -n "${CHECK_FLOW:-}" ]; then
  run_check floorplan make --no-print-directory "${overrides[@]}" FLOORPLAN_DB="$flow/6_final.odb" \
    FLOORPLAN_START="${FLOORPLAN_START:-build/flow/2_floorplan.odb}" check-floorplan check-floorplan-fails
  run_check abstract make --no-print-directory "${overrides[@]}" check-abstract check-abstract-fails
else
  run_check floorplan make --no-print-directory "${overrides[@]}" check-floorplan check-floorplan-fails
fi

# Clock figures at each corner, one key for each item of the report
declare -A clock_keys=([skew]=clock_skew [insertion]=clock_insertion [port_spread]=port_register_spread
  [hold_buffers]=hold_buffer_share [slvt]=slvt_share)
for corner in SS FF; do
  log="$out/clock_report_$corner.log"
  CLOCK_CORNER=$corner CLOCK_DB="$flow/6_final.odb" CLOCK_SPEF="$flow/6_final.spef" \
    openroad -no_init -exit scripts/clock_report.tcl > "$log" 2>&1
  found=0
  while read -r result item detail; do
    item=${item%:}
    key=${clock_keys[$item]:-clock_report}
    verdict "$key" "$result" "$corner $item: $detail"
    found=$((found + 1))
  done < <(grep -E '^(PASS|FAIL) [a-z_]+:' "$log")
  if [ "$found" -lt 5 ] || ! grep -q '^CLOCK REPORT \(PASS\|FAIL\)' "$log"; then
    verdict clock_report FAIL "$corner: the report is incomplete, see $log"
  fi
done
run_check clock_report_fails make --no-print-directory "${overrides[@]}" CLOCK_DB="$flow/6_final.odb" CLOCK_SPEF="$flow/6_final.spef" clock-report-fails

# A listed key with no open item is reported, so that its row can go
for key in $(awk '$1 !~ /:/ && NF {print $1}' signoff/pending); do
  if grep -q " $key " "$out/summary.txt" && ! grep -q "^OPEN $key " "$out/summary.txt"; then
    echo "PASS $key is listed in signoff/pending but no longer fails: remove the row" | tee -a "$out/summary.txt"
  fi
done

echo "own checks: $(grep -c '^PASS' "$out/summary.txt") passed, $(grep -c '^OPEN' "$out/summary.txt") open, $(grep -c '^FAIL' "$out/summary.txt") failed"
exit $status
