#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

cd "$(dirname "$0")/../.."
design_json=${DESIGN_JSON:-design.json}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
build=build/reset_check
here=tests/reset_check
bad_patch=tests/cases/reset_check_bad.patch

fail() {
  echo "RESET CHECK FAIL: $*"
  exit 1
}

# Compile and simulate one design, and return 0 on a pass, 1 on a fail and 2 when it can't run
simulate() {
  local work=$1
  shift
  mkdir -p "$work"
  rm -f "$work/sim.vvp" "$work/compile.log" "$work/sim.log"
  echo "reset check: compiling into $work/sim.vvp"
  if ! iverilog -g2012 -s reset_check_tb -o "$work/sim.vvp" "$here/reset_check_tb.sv" "$@" \
       > "$work/compile.log" 2>&1; then
    tail -n 30 "$work/compile.log"
    echo "reset check: compile error, see $work/compile.log"
    return 2
  fi
  echo "reset check: simulating"
  timeout 600 vvp -n "$work/sim.vvp" 2>&1 | tee "$work/sim.log"
  if grep -q "^RESET CHECK PASS" "$work/sim.log" && ! grep -q "^RESET CHECK FAIL" "$work/sim.log"; then
    return 0
  elif grep -q "^RESET CHECK FAIL" "$work/sim.log"; then
    return 1
  fi
  echo "reset check: the simulation ended without a result, see $work/sim.log"
  return 2
}

# Read the RTL list from the design file
read_rtl() {
  [ -f "$design_json" ] || fail "$design_json is missing"
  local rtl_list
  rtl_list=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || fail "$design_json has no readable file list"
  mapfile -t rtl <<< "$rtl_list"
  local missing=()
  for file in "${rtl[@]}"; do
    [ -f "$file" ] || missing+=("$file")
  done
  [ ${#missing[@]} -eq 0 ] || fail "$design_json names files that do not exist: ${missing[*]}"
  local folders
  folders=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' "$design_json")
  includes=()
  for folder in $folders; do
    includes+=("-I$folder")
  done
}

# Check the tools
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Find the models and the testbench
models=("$here/models/fakeram_256x64.v" "$here/models/fakeram_256x128.v" "$here/models/ICGx1_ASAP7_75t_L.v")
for file in "${models[@]}" "$here/reset_check_tb.sv"; do
  [ -f "$file" ] || fail "$file is missing"
done

case "${1:-}" in

  "")
    read_rtl
    echo "reset check: RTL of $design_json, ${#rtl[@]} files"
    simulate "$build/rtl" "${includes[@]}" "${models[@]}" "${rtl[@]}"
    status=$?
    [ $status -eq 0 ] || fail "RTL of $design_json, logs in $build/rtl"
    echo "RESET CHECK PASS: RTL of $design_json"
    ;;

  --bad)
    read_rtl
    [ -f "$bad_patch" ] || fail "$bad_patch is missing"
    command -v patch > /dev/null || fail "patch is not on PATH"

    # Apply the broken reset to a copy of rtl/
    echo "reset check: applying $bad_patch to a copy of rtl/ in $build/bad"
    rm -rf "$build/bad"
    mkdir -p "$build/bad"
    cp -r rtl "$build/bad/rtl"
    patch -s -p1 -d "$build/bad" < "$bad_patch" || fail "$bad_patch does not apply to rtl/"
    bad_rtl=()
    for file in "${rtl[@]}"; do
      if [[ $file == rtl/* ]]; then
        bad_rtl+=("$build/bad/$file")
      else
        bad_rtl+=("$file")
      fi
    done

    simulate "$build/bad" "${includes[@]}" "${models[@]}" "${bad_rtl[@]}"
    status=$?
    if [ $status -eq 1 ]; then
      echo "reset check --bad: failed as expected"
    elif [ $status -eq 0 ]; then
      fail "the check passed the design with a register left without reset"
    else
      fail "the check did not run on the design with a register left without reset"
    fi
    ;;

  -*)
    echo "usage: $0 [--bad | NETLIST.v | DATABASE.odb]"
    fail "unknown option $1"
    ;;

  *)
    source_netlist=$1
    [ -f "$source_netlist" ] || fail "$source_netlist is missing"
    command -v yosys > /dev/null || fail "yosys is not on PATH"
    mkdir -p "$build/netlist"

    # Write the netlist of a database
    netlist=$source_netlist
    if [[ $source_netlist == *.odb ]]; then
      command -v openroad > /dev/null || fail "openroad is not on PATH"
      netlist=$build/netlist/netlist.v
      echo "reset check: writing $netlist from $source_netlist"
      printf 'read_db %s\nwrite_verilog %s\n' "$source_netlist" "$netlist" > "$build/netlist/write_netlist.tcl"
      rm -f "$netlist"
      openroad -no_init -no_splash -exit "$build/netlist/write_netlist.tcl" > "$build/netlist/openroad.log" 2>&1 \
        || { tail -n 20 "$build/netlist/openroad.log"; fail "openroad could not write $netlist"; }
    fi

    # Build the cell models from the kit's Liberty functions
    # read_liberty leaves out the clock gates, which take the gate model above under every name.
    libs=()
    for group in AO INVBUF OA SIMPLE SEQ; do
      for flavour in LVT RVT SLVT; do
        lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2> /dev/null | head -n 1)
        [ -n "$lib" ] || fail "no $group $flavour Liberty file under $platform/lib/NLDM"
        libs+=("$lib")
      done
    done
    echo "reset check: building cell models from ${#libs[@]} Liberty files"
    read_script=""
    for lib in "${libs[@]}"; do
      read_script+="read_liberty -ignore_miss_func $lib; "
    done
    yosys -q -p "$read_script write_verilog -noattr $build/netlist/cells.v" > "$build/netlist/yosys.log" 2>&1 \
      || { tail -n 20 "$build/netlist/yosys.log"; fail "yosys could not build the cell models"; }

    # Give every clock gate and physical cell of the netlist a model
    python3 - "$netlist" "$build/netlist/cells.v" "$build/netlist/extra_cells.v" << 'EOF' || fail "a cell of the netlist has no model"
import re
import sys

netlist, cells, extra = sys.argv[1:]
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(netlist).read(), re.M))
known = set(re.findall(r"^module\s+(\w+)", open(cells).read(), re.M))
lines = []
unknown = []
for cell in sorted(used - known):
    if cell.startswith("ICG"):
        if cell != "ICGx1_ASAP7_75t_L":
            lines += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                      "  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule"]
    elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        lines += [f"module {cell};", "endmodule"]
    else:
        unknown.append(cell)
open(extra, "w").write("\n".join(lines) + "\n")
if unknown:
    print("reset check: no model for " + " ".join(unknown))
    sys.exit(1)
print(f"reset check: {len(used)} cell types in the netlist")
EOF

    simulate "$build/netlist" "${models[@]}" "$build/netlist/cells.v" "$build/netlist/extra_cells.v" "$netlist"
    status=$?
    [ $status -eq 0 ] || fail "netlist $source_netlist, logs in $build/netlist"
    echo "RESET CHECK PASS: netlist $source_netlist"
    ;;

esac
