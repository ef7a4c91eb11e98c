#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

cd "$(dirname "$0")/../.."
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
build=build/scan_shift
here=tests/scan_shift

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ] || [[ $1 == -* ]]; then
  echo "usage: $0 [--bad] NETLIST.v|DATABASE.odb [CHAINS.tsv]"
  fail "no netlist given"
fi
source_netlist=$1
chains=${2:-$(dirname "$source_netlist")/scan_chains.tsv}

# Check the tools and the inputs
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$source_netlist" "$chains" "$here/scan_shift_tb.sv" "$here/trace_chains.py" \
            "$here/models/clock_gate.v" "$here/models/fakeram_stubs.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "scan shift: $source_netlist with chains from $chains"

work=$build/run
[ $bad -eq 0 ] || work=$build/bad
mkdir -p "$work"
rm -f "$work"/{netlist.v,netlist_bad.v,cells.v,extra_cells.v,plusargs,sim.vvp,compile.log,sim.log}

# Write the netlist of a database
netlist=$source_netlist
if [[ $source_netlist == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad is not on PATH"
  netlist=$work/netlist.v
  echo "scan shift: writing $netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$source_netlist" "$netlist" > "$work/write_netlist.tcl"
  openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/openroad.log" 2>&1
  [ -s "$netlist" ] || { tail -n 20 "$work/openroad.log"; fail "openroad could not write $netlist"; }
fi

# Tie one scan input of chain 3 low in a copy
if [ $bad -eq 1 ]; then
  python3 - "$netlist" "$chains" "$work/netlist_bad.v" << 'EOF' || fail "could not break a scan input"
import re
import sys

netlist, chains, broken = sys.argv[1:]
flops = [re.sub(r"\\(.)", r"\1", line.split("\t")[2].strip()) for line in open(chains) if line.startswith("3\t")]
victim = flops[len(flops) // 2]
text = open(netlist).read()
start = re.search(r"^\s*SDF\w+\s+\\?" + re.escape(victim) + r"\s*\(", text, re.M)
end = text.index(");", start.end())
cell, count = re.subn(r"\.SI\((\\\S+ |[^)]*)\)", ".SI(1'b0)", text[start.start():end])
if count != 1:
    sys.exit(f"{victim} has no SI connection")
open(broken, "w").write(text[:start.start()] + cell + text[end:])
print(f"scan shift: SI of {victim}, flop {len(flops) // 2} of chain 3, tied low in {broken}")
EOF
  netlist=$work/netlist_bad.v
fi

# Build the cell models from the kit's Liberty functions
# read_liberty leaves out the clock gates, which trace_chains.py maps to models/clock_gate.v.
libs=()
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavour in LVT RVT SLVT; do
    lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2> /dev/null | head -n 1)
    [ -n "$lib" ] || fail "no $group $flavour Liberty file under $platform/lib/NLDM"
    libs+=("$lib")
  done
done
echo "scan shift: building cell models from ${#libs[@]} Liberty files"
read_script=""
for lib in "${libs[@]}"; do
  read_script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "$read_script write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 \
  || { tail -n 20 "$work/yosys.log"; fail "yosys could not build the cell models"; }

# Trace the chains and take their lengths from the chains file
python3 "$here/trace_chains.py" --netlist "$netlist" --chains "$chains" --cells "$work/cells.v" \
  --models "$work/extra_cells.v" --plusargs "$work/plusargs"
trace_status=$?
[ $trace_status -le 1 ] || fail "the netlist or the chains file could not be read"

# Compile and shift
echo "scan shift: compiling $netlist"
iverilog -g2012 -s scan_shift_tb -o "$work/sim.vvp" "$here/scan_shift_tb.sv" "$here/models/clock_gate.v" \
  "$here/models/fakeram_stubs.v" "$work/cells.v" "$work/extra_cells.v" "$netlist" > "$work/compile.log" 2>&1 \
  || { grep -v "warning" "$work/compile.log" | tail -n 30; fail "compile error, see $work/compile.log"; }
echo "scan shift: simulating"
mapfile -t plusargs < "$work/plusargs"
timeout 3600 vvp -n "$work/sim.vvp" "${plusargs[@]}" 2>&1 | tee "$work/sim.log"

if [ $bad -eq 1 ]; then
  if grep -q "^SCAN SHIFT FAIL" "$work/sim.log"; then
    echo "scan shift --bad: failed as expected"
    exit 0
  elif grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
    fail "the simulation passed a netlist with a broken scan input"
  fi
  fail "the simulation of the broken netlist ended without a result, see $work/sim.log"
fi

grep -q "^SCAN SHIFT PASS" "$work/sim.log" || fail "see $work/sim.log"
[ $trace_status -eq 0 ] || fail "the chains in the netlist differ from $chains"
lengths=$(sed -n 's/^chain [0-9]*: length \([0-9]*\),.*/\1/p' "$work/sim.log" | paste -sd' ')
echo "SCAN SHIFT PASS: $source_netlist, chain lengths $lengths"
