#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
clock_gate_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=${PTE_XCHECK_SECONDS:-300}

patch_file=""
if [[ $# -eq 2 && $1 == --patch ]]; then
  patch_file=$(realpath "$2")
elif [[ $# -ne 0 ]]; then
  echo "usage: $0 [--patch FILE]" >&2
  exit 2
fi

# Status 2 sets a check that could not run apart from an unknown output (status 1).
cannot_run() {
  echo "XCHECK FAIL: $*"
  exit 2
}

# Work folder
run_name=rtl
if [[ -n $patch_file ]]; then
  run_name=$(basename "$patch_file" .patch)
fi
work=$root/build/checks/xcheck/$run_name
rm -rf "$work"
mkdir -p "$work/src" || cannot_run "cannot make $work"

# RTL copy, with the case's patch if there is one
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/pte.json") || cannot_run "cannot read the file list of designs/pte.json"
for file in $files; do
  mkdir -p "$work/src/$(dirname "$file")"
  cp "$root/$file" "$work/src/$file" || cannot_run "missing RTL file $file"
done
[[ -f $clock_gate_model ]] || cannot_run "missing the kit's cell model $clock_gate_model"

if [[ -n $patch_file ]]; then
  patch -p1 --batch --forward -d "$work/src" < "$patch_file" > "$work/patch.log" 2>&1 \
    || cannot_run "$(basename "$patch_file") does not apply to the RTL, see $work/patch.log"
  echo "applied $(basename "$patch_file")"
fi

sources=("$root/tb/pte_xcheck_tb.sv")
for file in $files; do
  sources+=("$work/src/$file")
done
sources+=("$root"/tb/macros/*.sv "$clock_gate_model")

# Compile
iverilog -g2012 -gsupported-assertions -s pte_xcheck_tb -o "$work/pte_xcheck.vvp" "${sources[@]}" \
  > "$work/compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  grep -m 20 -E "error" "$work/compile.log"
  cannot_run "iverilog stopped with status $status, see $work/compile.log"
fi

# Icarus reports two known shortcuts. A constant select makes an always_comb sensitive to the
# whole vector, which changes no result, and the kit's specify blocks hold timing only.
known_messages="sorry: constant selects in always_\* processes|sorry: ifnone with an edge-sensitive path"
unexpected=$(grep -v -E "$known_messages" "$work/compile.log")
if [[ -n $unexpected ]]; then
  echo "$unexpected" | head -20
  cannot_run "unexpected messages from iverilog, see $work/compile.log"
fi

# Simulate
timeout "$time_limit" vvp -n "$work/pte_xcheck.vvp" > "$work/run.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  tail -20 "$work/run.log"
  cannot_run "vvp stopped with status $status (124 is the time limit of $time_limit s), see $work/run.log"
fi

result_lines='^(sweep (ended|not ended) |[0-9]+ checks in |unknown [a-z_0-9]+ in |XCHECK (PASS|FAIL)$)'
unparsed=$(grep -v -E "$result_lines" "$work/run.log" | grep -v -E ': \$finish called at ')
if [[ -n $unparsed ]]; then
  echo "$unparsed" | head -20
  cannot_run "unexpected lines from the simulation, see $work/run.log"
fi

grep -v -E '\$finish called' "$work/run.log"
verdicts=$(grep -c -E '^XCHECK (PASS|FAIL)$' "$work/run.log")
if [[ $verdicts -ne 1 ]]; then
  cannot_run "the simulation gave $verdicts verdicts, see $work/run.log"
fi
if grep -q '^XCHECK PASS$' "$work/run.log"; then
  exit 0
fi
exit 1
