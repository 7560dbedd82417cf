#!/usr/bin/env bash
set -uo pipefail
if [ $# -lt 3 ]; then
  echo "usage: eqcheck.sh WORK LEVEL NETLIST [LEVEL NETLIST]..." >&2
  exit 2
fi
work_root=$(realpath -m "$1")
shift
budget=${EQCHECK_BUDGET:-600}
passed=0
failed=0

fail() {
  echo "FAIL $level: $*"
  failed=$((failed + 1))
}

while [ $# -ge 2 ]; do
  level=$1
  netlist=$2
  shift 2
  work=$work_root/$level
  boxes_var=BLACKBOXES_$level
  boxes=${!boxes_var:-}
  start=$SECONDS

  if [ ! -s "$netlist" ]; then
    fail "no netlist $netlist"
    continue
  fi
  if ! command -v eqcheck > /dev/null || ! command -v gatesyn > /dev/null; then
    fail "eqcheck or gatesyn is not on PATH"
    continue
  fi
  rm -rf "$work"
  mkdir -p "$work/in/st"

  # STAGES
  # The flow's synthesis again, writing the stages that guide the proof.
  if ! SYNTH_TOP=$level SYNTH_OUT=$work SYNTH_SDC=flow/sdc/$level.sdc SYNTH_RTL="$RTL" \
      SYNTH_BLACKBOXES="$boxes" SYNTH_STAGES=$work/in/st \
      gatesyn tools/eqcheck/synth_stages.tcl > "$work/synth.log" 2>&1; then
    fail "synthesis with stages failed, see $work/synth.log"
    continue
  fi
  synth_note="hints from the flow's synthesis"
  if ! cmp -s "$work/synth.v" "$(dirname "$netlist")/synth.v"; then
    synth_note="hints from a synthesis that differs from the flow's synth.v"
  fi

  # REFERENCE
  # Scan is held off, so scan_out leaves the reference and a copy of the netlist.
  libs=()
  for lib in $LIB_FILES $MACRO_LIB_FILES; do
    libs+=(--lib "$lib")
  done
  box_args=()
  for box in $boxes; do
    box_args+=(--blackbox "$box")
  done
  if ! gatesyn ref --top "$level" "${libs[@]}" "${box_args[@]}" --remove-port scan_out \
      --threads "$THREADS" -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL > "$work/ref.log" 2>&1; then
    fail "reference failed, see $work/ref.log"
    continue
  fi
  if ! python3 tools/eqcheck/remove_port.py "$netlist" "$work/in/net.v" "$level" scan_out 2> "$work/net.log"; then
    fail "netlist copy failed: $(cat "$work/net.log")"
    continue
  fi

  # JOB
  lib_list=$(printf "'%s', " $LIB_FILES $MACRO_LIB_FILES)
  sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$budget|" \
    tools/eqcheck/job.yaml.in > "$work/job.yaml"

  # PROOF
  # The budget bounds the search, and the outer time-out catches a run that overshoots it.
  (cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1)
  status=$?
  seconds=$((SECONDS - start))
  verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1 | cut -c1-160)
  if [ $status -eq 0 ]; then
    echo "PASS $level: $(basename "$netlist") equivalent to the RTL in $seconds s, $synth_note"
    passed=$((passed + 1))
  elif [ $status -eq 124 ]; then
    fail "no verdict within $((budget + 300)) s"
  else
    fail "exit $status after $seconds s, ${verdict:-no verdict}; see $work/run.log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
