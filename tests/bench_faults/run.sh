#!/usr/bin/env bash
# Bench run on a faulty copy of the RTL
set -uo pipefail

cd "$(dirname "$0")/../.."
design_json=${DESIGN_JSON:-design.json}
build=build/bench_faults

fail() {
  echo "BENCH FAULT FAIL: $*"
  exit 1
}

if [ $# -ne 3 ]; then
  echo "usage: $0 PATCH RUN TEXT"
  echo "  applies PATCH to a copy of rtl/, runs the bench with +test=RUN and expects it to fail"
  echo "  with an ERROR line that contains TEXT"
  fail "wrong arguments"
fi
patch_file=$1
run=$2
text=$3
name=$(basename "$patch_file" .patch)
work=$build/$name

# Check the tools and inputs
for tool in verilator patch python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$design_json" ] || fail "$design_json is missing"
[ -f "$patch_file" ] || fail "$patch_file is missing"

# Read the RTL and bench lists from the design file
lists=$(python3 - "$design_json" << 'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(bench.get("timescale") or "1ns/1ps")
print(bench["top"])
print(design["clocks"][0]["period_ns"])
EOF
) || fail "$design_json has no readable file lists"
{
  read -r -a rtl
  read -r -a bench
  read -r timescale
  read -r top
  read -r period
} <<< "$lists"
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "$design_json names $file, which does not exist"
done

# Apply the fault to a copy of rtl/
echo "bench faults: $name, applying $patch_file to a copy of rtl/ in $work"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch -s -p1 -d "$work" < "$patch_file" || fail "$patch_file does not apply to rtl/"
faulty_rtl=()
for file in "${rtl[@]}"; do
  if [[ $file == rtl/* ]]; then
    faulty_rtl+=("$work/$file")
  else
    faulty_rtl+=("$file")
  fi
done
if diff -rq rtl "$work/rtl" > /dev/null; then
  fail "$patch_file changes nothing in rtl/"
fi

# Build the bench on the copy with three jobs
# The C++ is compiled without optimization, which builds in under a minute instead of about four
# and runs the mirror run in about 10 s.
echo "bench faults: $name, building the bench"
if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
     --output-groups 3 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -j 3 --Mdir "$work/obj" --top-module "$top" -o bench -Itb -Itb/models \
     "${faulty_rtl[@]}" "${bench[@]}" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  fail "$name: the bench did not build, see $work/build.log"
fi

# Run the one named run and read its verdict
echo "bench faults: $name, running +test=$run"
timeout 600 "$work/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period" > "$work/run.log" 2>&1
status=$?
grep -E "ERROR|BENCH (PASS|FAIL)" "$work/run.log" | head -n 8
if grep -q "^BENCH PASS" "$work/run.log"; then
  fail "$name: run $run passed with the fault in place"
fi
if ! grep -q "^BENCH FAIL" "$work/run.log"; then
  tail -n 20 "$work/run.log"
  fail "$name: run $run ended without a verdict (exit status $status), see $work/run.log"
fi
if ! grep "ERROR" "$work/run.log" | grep -qF -- "$text"; then
  fail "$name: run $run failed, but no error names \"$text\", see $work/run.log"
fi
echo "BENCH FAULT PASS: $name fails run $run with \"$text\""
