#!/usr/bin/env bash
# One run of the signoff command inside make signoff.
#   usage: scripts/signoff_step.sh parasitics|timing|whole STAMP LOCK -- signoff run arguments...
# A parasitics run is the first run on a layout, whose extracted parasitics the next ECO pass reads;
# it must leave SS.spef and FF.spef in its folder. A timing run (--only timing) leaves the timing
# facts of each mode at the slow and fast corners, which the hold ECO at single pins reads. A whole
# run must end with a verdict line. The
# run's exit status and verdict go to STAMP, which make compares with the layout's date, so that a
# make signoff that was stopped goes on from the first step not yet done. A run that ends without
# what it must leave (a crash, a stop) writes no stamp and fails the step.
# Timing and whole runs hold the build's memory lock shared (they wait while the detailed router runs); a
# parasitics run at one job is small enough to run beside it.
set -u
kind=$1 stamp=$2 lock=$3
shift 3
[ "${1:-}" = "--" ] && shift
out=""
args=("$@")
for ((i = 0; i < ${#args[@]}; i++)); do
  [ "${args[i]}" = "--out" ] && out=${args[i + 1]}
done
[ -n "$out" ] || { echo "FAIL: signoff_step.sh needs --out"; exit 2; }
mkdir -p "$(dirname "$stamp")" "$(dirname "$lock")"
rm -f "$stamp"
log=$out.log
echo "signoff run $* (log $log)"
case $kind in
  parasitics) signoff run "$@" > "$log" 2>&1 ;;
  timing|whole) flock -s "$lock" signoff run "$@" > "$log" 2>&1 ;;
  *) echo "FAIL: unknown kind $kind"; exit 2 ;;
esac
status=$?
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
tail -3 "$log"
if [ -z "$verdict" ]; then
  echo "FAIL: the run ended without a verdict (exit $status), see $log"
  exit 1
fi
if [ "$kind" = parasitics ]; then
  for corner in SS FF; do
    test -s "$out/parasitics/$corner.spef" || { echo "FAIL: no $out/parasitics/$corner.spef, see $log"; exit 1; }
  done
fi
if [ "$kind" = timing ]; then
  for mode in func shift; do
    for corner in SS FF; do
      test -s "$out/timing/$mode/$corner/sta.tsv" || { echo "FAIL: no $out/timing/$mode/$corner/sta.tsv, see $log"; exit 1; }
    done
  done
fi
printf 'exit %s\nverdict %s\n' "$status" "$verdict" > "$stamp"
exit 0
