#!/usr/bin/env bash
# Scan shift simulation of the placed netlist

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
threads=${PTE_CHECK_THREADS:-2}
time_limit=${PTE_SCAN_SECONDS:-1800}

usage() {
  echo "usage: $0 --db PLACED.odb --chains SCAN_CHAINS.txt [--case tests/cases/scan/FILE]" >&2
  exit 2
}

database=""
description=""
case_file=""
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || usage
  case $1 in
    --db) database=$2 ;;
    --chains) description=$2 ;;
    --case) case_file=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[[ -n $database && -n $description ]] || usage

# Status 2 sets a check that could not run apart from a failed chain (status 1).
cannot_run() {
  echo "SCAN FAIL: $*"
  exit 2
}

[[ -f $database ]] || cannot_run "no placed database $database"
[[ -f $description ]] || cannot_run "no chain description $description"
database=$(realpath "$database")
description=$(realpath "$description")
if [[ -n $case_file ]]; then
  [[ -f $case_file ]] || cannot_run "no case $case_file"
  [[ $case_file == *.tcl || $case_file == *.awk ]] || cannot_run "a case is a .tcl or an .awk file: $case_file"
  case_file=$(realpath "$case_file")
fi

# Work folder
run_name=placed
if [[ -n $case_file ]]; then
  run_name=$(basename "${case_file%.*}")
fi
work=$root/build/checks/scan/$run_name
rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot make $work"

# Chain description, edited by an .awk case
cp "$description" "$work/scan_chains.txt"
if [[ $case_file == *.awk ]]; then
  awk -f "$case_file" "$description" > "$work/scan_chains.txt" || cannot_run "$case_file failed"
  echo "edited the chain description with $(basename "$case_file")"
fi

# Each chain line gives index, clock, length and inversion, and the flops follow it by position.
awk '
  function fail(message) { print "line " NR ": " message > "/dev/stderr"; bad = 1; exit 1 }
  /^#/ { next }
  $1 == "chain" {
    if (NF != 5 || $2 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/ || $5 !~ /^[01]$/) fail("bad chain line: " $0)
    if (index_seen != "" && position != length_wanted) fail("chain " index_seen " lists " position " flops, not " length_wanted)
    index_seen = $2; length_wanted = $4; position = 0
    print $2, $4, $5
    next
  }
  NF == 2 && $1 ~ /^[0-9]+$/ && index_seen != "" {
    if ($1 != position) fail("position " $1 " where " position " was due")
    position++
    next
  }
  { fail("unparsed line: " $0) }
  END {
    if (bad) exit 1
    if (index_seen == "") fail("no chains")
    if (position != length_wanted) fail("chain " index_seen " lists " position " flops, not " length_wanted)
  }' "$work/scan_chains.txt" > "$work/chain_lengths.txt" 2> "$work/description.log" \
  || cannot_run "chain description: $(cat "$work/description.log")"

# Netlist, damaged by a .tcl case
tcl_case=()
if [[ $case_file == *.tcl ]]; then
  tcl_case=(PTE_CASE="$case_file")
  echo "damaged the database with $(basename "$case_file")"
fi
env PTE_DB="$database" PTE_NETLIST="$work/pte_placed.v" PTE_CHAIN_FILE="$work/scan_chains.txt" "${tcl_case[@]}" \
  timeout "$time_limit" openroad -no_init -no_splash -threads "$threads" -exit "$root/scripts/scan_netlist.tcl" \
  > "$work/openroad.log" 2>&1
status=$?
if [[ $status -ne 0 ]] || grep -q '^\[ERROR' "$work/openroad.log" || [[ ! -s $work/pte_placed.v ]]; then
  tail -20 "$work/openroad.log"
  cannot_run "openroad could not write the netlist (status $status), see $work/openroad.log"
fi

# The kit has Verilog models of its RVT cells only. LVT and SLVT cells have the same function,
# so the netlist copy names the RVT twin of each.
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$work/pte_placed.v" > "$work/pte_placed_rvt.v"

# Compile
iverilog -g2012 -s pte_scan_tb -o "$work/pte_scan.vvp" \
  "$root/tb/pte_scan_tb.sv" "$work/pte_placed_rvt.v" \
  "$cell_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  "$cell_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cell_models/empty.v" \
  "$root"/tb/macros/*.sv > "$work/compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  grep -m 20 -E "error" "$work/compile.log"
  cannot_run "iverilog stopped with status $status, see $work/compile.log"
fi
unexpected=$(grep -v -E "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log")
if [[ -n $unexpected ]]; then
  echo "$unexpected" | head -20
  cannot_run "unexpected messages from iverilog, see $work/compile.log"
fi

# Shift
timeout "$time_limit" vvp -n "$work/pte_scan.vvp" "+chains=$work/chain_lengths.txt" > "$work/run.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  tail -20 "$work/run.log"
  cannot_run "vvp stopped with status $status (124 is the time limit of $time_limit s), see $work/run.log"
fi

unparsed=$(grep -v -E '^(chain [0-9]+: |SCAN (PASS$|FAIL: )|.*: \$finish called at )' "$work/run.log")
if [[ -n $unparsed ]]; then
  echo "$unparsed" | head -20
  cannot_run "unexpected lines from the simulation, see $work/run.log"
fi

grep -v -E '\$finish called' "$work/run.log"
if grep -q '^SCAN PASS$' "$work/run.log" && ! grep -q -E '^SCAN FAIL|^chain [0-9]+: FAIL' "$work/run.log" \
    && [[ $(grep -c -E '^chain [0-9]+: ' "$work/run.log") -eq $(wc -l < "$work/chain_lengths.txt") ]]; then
  exit 0
fi
if grep -q -E '^chain [0-9]+: FAIL' "$work/run.log"; then
  exit 1
fi
cannot_run "no verdict from the simulation, see $work/run.log"
