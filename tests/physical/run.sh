#!/usr/bin/env bash
# Clock and physical report
set -uo pipefail

cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${PHYSICAL_BUILD:-build/physical}
here=tests/physical
figures=(insertion_delay flop_skew port_register_window sram_clock_lead hold_buffer_area slvt_share utilization)

fail() {
  echo "PHYSICAL FAIL: $*"
  exit 1
}

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ] || [[ $1 == -* ]]; then
  echo "usage: $0 [--bad] DATABASE.odb [DESIGN.spef]"
  fail "no database given"
fi
database=$(realpath -e "$1" 2> /dev/null) || fail "$1 is missing"
spef=""
if [ $# -eq 2 ]; then
  spef=$(realpath -e "$2" 2> /dev/null) || fail "$2 is missing"
fi

# Check the tools and the scripts
for tool in openroad make timeout realpath; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$here/physical_report.tcl" "$here/cell_report.tcl" "$here/clock_report.tcl" "$here/plant_faults.tcl" \
            constraints/func.sdc flow/config.mk "$FLOW_HOME/platforms/asap7/setRC.tcl"; do
  [ -f "$file" ] || fail "$file is missing"
done

work=$build/run
[ $bad -eq 0 ] || work=$build/bad
mkdir -p "$work" || fail "cannot create $work"
work=$(realpath "$work")
rm -f "$work"/{report.txt,results.tsv,port_register_arrivals.tsv,openroad.log}
echo "physical: $database, parasitics ${spef:-estimated from the placement}, output in $work"

# Take the Liberty lists from the flow's settings
for corner in SLOW FAST; do
  line=$(make -s --no-print-directory -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME" DESIGN_CONFIG=flow/config.mk \
    "print-${corner}_LIB_FILES" 2> /dev/null | grep "^${corner}_LIB_FILES: ") \
    || fail "the flow does not give ${corner}_LIB_FILES"
  files=${line#"${corner}_LIB_FILES: "}
  count=0
  for file in $files; do
    [ -f "$file" ] || fail "$file in ${corner}_LIB_FILES is missing"
    count=$((count + 1))
  done
  [ $count -gt 0 ] || fail "${corner}_LIB_FILES is empty"
  echo "physical: ${corner}_LIB_FILES has $count files"
  export "${corner}_LIB_FILES=$files"
done

# Measure in one openroad session on two threads
export PHYSICAL_WORK=$work PHYSICAL_DB=$database PHYSICAL_SPEF=$spef PHYSICAL_BAD=$bad
start=$(date +%s)
timeout 900 openroad -threads 2 -no_init -no_splash -exit "$here/physical_report.tcl" 2>&1 \
  | tee "$work/openroad.log" | grep --line-buffered -E "^physical|^worst slack|^\[ERROR|^Error"
status=${PIPESTATUS[0]}
echo "physical: openroad ended with status $status after $(($(date +%s) - start)) s, log in $work/openroad.log"

# Print one line per figure, and fail every figure without a result
[ -f "$work/results.tsv" ] || echo "physical: openroad wrote no results"
declare -A outcome
failed=()
for figure in "${figures[@]}"; do
  line=$(grep -P "^$figure\t" "$work/results.tsv" 2> /dev/null | head -n 1)
  outcome[$figure]=$(cut -f 2 <<< "$line")
  summary=$(cut -f 3 <<< "$line")
  case "${outcome[$figure]}" in
    pass)
      echo "PASS $figure: $summary"
      ;;
    miss | error)
      echo "FAIL $figure: $summary"
      failed+=("$figure")
      ;;
    *)
      outcome[$figure]=error
      echo "FAIL $figure: no result from openroad"
      failed+=("$figure")
      ;;
  esac
done
[ -f "$work/report.txt" ] && echo "physical: report in $work/report.txt"
[ -f "$work/port_register_arrivals.tsv" ] && echo "physical: port-register arrivals in $work/port_register_arrivals.tsv"

if [ $bad -eq 1 ]; then
  # Expect a miss from every figure with a target. The utilization has none and must only be measured.
  unexpected=()
  for figure in "${figures[@]}"; do
    if [ "$figure" = utilization ]; then
      [ "${outcome[$figure]}" = pass ] || unexpected+=("utilization was not measured")
    elif [ "${outcome[$figure]}" = error ]; then
      unexpected+=("$figure was not measured")
    elif [ "${outcome[$figure]}" != miss ]; then
      unexpected+=("$figure met its target")
    fi
  done
  [ "$status" -eq 0 ] || unexpected+=("openroad ended with status $status")
  if [ ${#unexpected[@]} -gt 0 ]; then
    message=$(printf '%s, ' "${unexpected[@]}")
    fail "with the planted faults, ${message%, }"
  fi
  echo "physical --bad: ${failed[*]} failed as expected, utilization measured"
  exit 0
fi

[ "$status" -eq 0 ] || fail "openroad ended with status $status"
[ ${#failed[@]} -eq 0 ] || fail "${failed[*]}"
echo "PHYSICAL PASS: $database"
