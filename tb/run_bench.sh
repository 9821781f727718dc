#!/bin/bash
# Build the pte testbench and run the lines of tb/runs.txt, or with --open of tb/open_runs.txt, that match the optional pattern
set -euo pipefail
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
objects=build/tb/obj
logs=build/tb/logs
list=tb/runs.txt
if [ "${1:-}" = "--open" ]; then
  list=tb/open_runs.txt
  logs=build/tb/open_logs
  shift
fi
pattern=${1:-.}
mkdir -p build/tb
rm -rf "$logs"
mkdir -p "$logs"

# The clock gate cell comes from the kit's own Verilog, read as a library.
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pte_tb -Itb -Mdir "$objects" \
  rtl/*.sv tb/macros/*.sv \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  model/pte_model.sv tb/pte_tb_pkg.sv tb/pte_host_master.sv tb/pte_dram_slave.sv tb/pte_flash_backend.sv \
  tb/pte_scoreboard.sv tb/pte_tb.sv > build/tb/verilator.log 2>&1 \
  || { grep -A4 '%Error' build/tb/verilator.log | head -40; exit 1; }

failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  echo "$plusargs" | grep -q -- "$pattern" || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  timeout 300 "$objects/Vpte_tb" $plusargs +period_ns=1 > "$logs/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$logs/$name.log" | tail -n 1)
  printf '%-58s %6.2f s  %s\n' "$plusargs" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    grep -m 10 '^BENCH FAIL' "$logs/$name.log" | sed 's/^/    /' || true
  fi
done < "$list"
printf 'total %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
grep -h '^FIGURE' "$logs"/*.log || true
[ "$failed" -eq 0 ]
