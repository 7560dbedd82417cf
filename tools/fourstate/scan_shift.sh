#!/usr/bin/env bash
set -uo pipefail
if [ $# -lt 3 ]; then
  echo "usage: scan_shift.sh WORK LEVEL NETLIST [LEVEL NETLIST]... (partitions ahead of the top)" >&2
  exit 2
fi
work=$(realpath -m "$1")
shift
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

count() {
  passed=$((passed + $(grep -c '^PASS ' "$1")))
  failed=$((failed + $(grep -c '^FAIL ' "$1")))
}

# MODELS
# Cells, clock gates and SRAMs from the kit's models, the register file from the project's own.
tools/fourstate/cell_models.sh "$work/cells" || exit 1
{
  sed 's/^/-v /' "$work/cells/cells.f"
  echo "-v $FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"
  echo "-v $PWD/rtl/models/fakeregfile_64x64.sv"
} > "$work/models.f"

declare -A netlists
while [ $# -ge 2 ]; do
  level=$1
  netlist=$(realpath -m "$2")
  shift 2
  mkdir -p "$work/$level"
  report=$work/$level/report.txt
  if [ ! -s "$netlist" ]; then
    echo "FAIL $level: no netlist $netlist" | tee "$report"
    count "$report"
    continue
  fi

  # A partition placed in this level is taken as its own traced chains, and simulated from its own netlist.
  partitions=()
  sources=("$netlist")
  for partition in "${!netlists[@]}"; do
    if grep -q "^ *$partition " "$netlist"; then
      partitions+=(--partition "$partition=$work/$partition/chains.json")
      sources+=("${netlists[$partition]}")
    fi
  done

  # TRACE
  if ! python3 scripts/scan_shift.py trace "$netlist" "$level" --json "$work/$level/chains.json" \
      --testbench "$work/$level/scan_shift_tb.sv" "${partitions[@]}" > "$work/$level/trace.log" 2>&1; then
    echo "FAIL $level: the chains could not be traced: $(tail -1 "$work/$level/trace.log")" | tee "$report"
    count "$report"
    continue
  fi
  netlists[$level]=$netlist

  # SHIFT
  status=0
  if [ -f "$work/$level/scan_shift_tb.sv" ]; then
    (cd "$work/$level" && timeout 900 poppy sim -f "$work/models.f" "${sources[@]}" scan_shift_tb.sv \
      --top scan_shift_tb -nospecify --threads "$THREADS" > sim.log 2>&1)
    status=$?
  fi
  python3 scripts/scan_shift.py judge "$work/$level/chains.json" "$work/$level/sim.log" | tee "$report"
  if [ $status -ne 0 ]; then
    echo "FAIL $level: the simulator ended with exit $status, see $work/$level/sim.log" | tee -a "$report"
  fi
  count "$report"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
