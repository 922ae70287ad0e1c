#!/bin/bash
# Sign-off of the block and of the mended run, and our own checks on each final
# database. Usage: signoff_all.sh record|release base|mend [base|mend]
# "record" writes runs/signoff.csv and runs the sign-offs one after the other,
# since each writes that file; "release" applies the release bars and runs them
# side by side.
set -u
cd "$(dirname "$0")/.."
mode=$1
shift
flow=${FLOW_OUT:-build/flow}
mend=${MEND_FLOW:-build/mend/flow}
out=build/signoff
mkdir -p "$out"

if [ "$mode" = record ]; then
  flags=--record
  prefix=
else
  flags=--release
  prefix=release_
fi

# Each configuration: sign-off into its own folder, then the own checks
config_file() {
  case $1 in
    base) echo signoff/lory_bfd.toml ;;
    mend) echo signoff/lory_bfd_mend.toml ;;
  esac
}
config_flow() {
  case $1 in
    base) echo "$flow" ;;
    mend) echo "$mend" ;;
  esac
}

signoff_run() {
  local name=$1
  signoff run "$(config_file "$name")" -D flow="$(config_flow "$name")" -j 8 $flags --out "$out/$prefix$name" \
    > "$out/$prefix$name.log" 2>&1
  echo $? > "$out/$prefix$name.status"
}

# The own checks call make, which rewrites the stage stamps, so the sets run
# one after the other, beside the sign-off runs.
own_runs() {
  local name
  for name in "$@"; do
    if [ "$name" = base ]; then
      scripts/own_checks.sh > "$out/own_$name.log" 2>&1
    else
      CHECK_FLOW="$mend" OWN_OUT="$out/own_$name" FLOORPLAN_START="$mend/2_floorplan.odb" scripts/own_checks.sh \
        > "$out/own_$name.log" 2>&1
    fi
    echo $? > "$out/own_$name.status"
  done
}

for name in "$@"; do
  rm -f "$out/$prefix$name.status" "$out/own_$name.status"
done
own_runs "$@" &
own_pid=$!

pids=()
for name in "$@"; do
  if [ "$mode" = record ]; then
    signoff_run "$name"
  else
    signoff_run "$name" &
    pids+=($!)
  fi
done
[ ${#pids[@]} -gt 0 ] && wait "${pids[@]}"
wait $own_pid

status=0
for name in "$@"; do
  for log in "$out/$prefix$name.log" "$out/own_$name.log"; do
    echo "== $log"
    grep -E "^(FAIL|ERROR|OPEN|SIGNOFF|own checks)|^PASS .*listed" "$log" || tail -3 "$log"
  done
  for file in "$out/$prefix$name.status" "$out/own_$name.status"; do
    [ "$(cat "$file" 2>/dev/null)" = 0 ] || status=1
  done
done
exit $status
