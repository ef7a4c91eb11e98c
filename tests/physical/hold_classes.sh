#!/usr/bin/env bash
# Hold buffers by class
set -uo pipefail

cd "$(dirname "$0")/../.."
here=tests/physical
limit=10

fail() {
  echo "HOLD FAIL: $*"
  exit 1
}

if [ "${1:-}" = "--limit" ]; then
  [ $# -ge 2 ] || fail "--limit needs a percentage"
  limit=$2
  shift 2
fi
[ $# -eq 1 ] || fail "usage: $0 [--limit PERCENT] DATABASE.odb"
[[ $limit =~ ^[0-9]+([.][0-9]+)?$ ]] || fail "limit $limit is not a number"
database=$(realpath -e "$1" 2> /dev/null) || fail "$1 is missing"
command -v openroad > /dev/null || fail "openroad is not on PATH"
[ -f "$here/hold_classes.tcl" ] || fail "$here/hold_classes.tcl is missing"

work=$(realpath -m "${PHYSICAL_BUILD:-build/physical}/hold")
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/hold_classes.tsv" "$work/openroad.log"
echo "hold: $database, limit under $limit%, output in $work"

# Sort in one openroad session
export HOLD_DB=$database HOLD_LIMIT=$limit HOLD_WORK=$work
timeout 900 openroad -threads 1 -no_init -no_splash -exit "$here/hold_classes.tcl" 2>&1 \
  | tee "$work/openroad.log" | grep --line-buffered -E "^hold|^PASS|^FAIL|^\[ERROR|^Error"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "openroad ended with status $status, log in $work/openroad.log"
[ -f "$work/hold_classes.tsv" ] || fail "openroad wrote no table"
rows=$(grep -cE "^(sram|scan|port|flop|all)"$'\t' "$work/hold_classes.tsv")
[ "$rows" -eq 5 ] || fail "the table has $rows of 5 rows"
grep -q "^PASS hold_buffer_classes" "$work/openroad.log" || fail "the hold-buffer share is not under $limit%"
echo "HOLD PASS: $database"
