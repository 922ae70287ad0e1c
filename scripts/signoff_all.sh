#!/bin/bash
# Sign-off of the block and of the change on it, and our own checks on each
# final database. "record" writes runs/signoff.csv and runs the two sign-offs
# one after the other, since both write that file; "release" applies the
# release bars and runs them side by side.
set -u
cd "$(dirname "$0")/.."
mode=$1
flow=${FLOW_OUT:-build/flow}
eco=${ECO_FLOW:-build/eco/cand_min/flow}
out=build/signoff
mkdir -p "$out"

if [ "$mode" = record ]; then
  flags=--record
  base_out=$out/lory_bfd
else
  flags=--release
  base_out=$out/release
fi

base_run() {
  signoff run signoff/lory_bfd.toml -D flow="$flow" -j 8 $flags --out "$base_out" > "$base_out.log" 2>&1
}
eco_run() {
  signoff run signoff/lory_bfd_eco.toml -D flow="$flow" -D eco="$eco" -j 8 $flags --out "${base_out}_eco" \
    > "${base_out}_eco.log" 2>&1
}

# The own checks call make, which rewrites the stage stamps, so the two sets run
# one after the other, beside the sign-off runs.
own_runs() {
  scripts/own_checks.sh > "$out/own.log" 2>&1
  echo $? > "$out/own.status"
  CHECK_FLOW="$eco" OWN_OUT=$out/own_eco FLOORPLAN_START="$flow/2_floorplan.odb" scripts/own_checks.sh \
    > "$out/own_eco.log" 2>&1
  echo $? > "$out/own_eco.status"
}
rm -f "$out/own.status" "$out/own_eco.status"
own_runs &
own_pid=$!

if [ "$mode" = record ]; then
  base_run
  base_status=$?
  eco_run
  eco_status=$?
else
  base_run &
  base_pid=$!
  eco_run &
  eco_pid=$!
  wait $base_pid
  base_status=$?
  wait $eco_pid
  eco_status=$?
fi
wait $own_pid
own_status=$(cat "$out/own.status" 2>/dev/null || echo 1)
eco_own_status=$(cat "$out/own_eco.status" 2>/dev/null || echo 1)

for log in "$base_out.log" "${base_out}_eco.log" "$out/own.log" "$out/own_eco.log"; do
  echo "== $log"
  grep -E "^(FAIL|ERROR|OPEN|SIGNOFF|own checks)|^PASS .*listed" "$log" || tail -3 "$log"
done
[ $base_status -eq 0 ] && [ $own_status -eq 0 ] && [ $eco_status -eq 0 ] && [ $eco_own_status -eq 0 ]
