#!/bin/bash
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: check_xprop.sh OUT_DIR [PLUSARGS_FILE]"
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
plusargs=()
if [ $# -ge 2 ]; then
  read -r -a plusargs < "$2"
fi
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
cd "$root"

# flat netlist of the RTL
# Icarus 13 does not read the RTL's array parameters, so Yosys elaborates it
# with slang and writes one flat module. Macros and clock gates stay as
# instances for the models below.
# DESIGN names another design file, such as the ECO's patched copy
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}")
models="tb/models/fakeram7_128x64.sv tb/models/fakeram7_64x28.sv tb/models/fakeram7_256x34.sv"
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_verilog -sv -lib $models
  read_slang --top vti $rtl_files
  hierarchy -top vti
  proc
  flatten
  opt_clean
  bwmuxmap
  write_verilog -noattr $out/vti_rtl.v"

# four-state simulation
# The kit's own model of the clock gate is read where it is installed.
iverilog -g2012 -o "$out/xprop.vvp" -s check_xprop scripts/check_xprop.sv "$out/vti_rtl.v" $models \
  "$kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/iverilog.log" 2>&1 \
  || { cat "$out/iverilog.log"; echo "XPROP FAIL the harness did not compile"; exit 1; }
status=0
timeout 900 vvp -n "$out/xprop.vvp" "${plusargs[@]}" > "$out/xprop.log" 2>&1 || status=$?
grep -E "^(XPROP|qi_ready|core reset)" "$out/xprop.log" || true
if [ $status -ne 0 ]; then
  echo "XPROP FAIL the simulation ended with status $status"
  exit 1
fi
if grep -q "^XPROP FAIL" "$out/xprop.log" || ! grep -qx "XPROP PASS" "$out/xprop.log"; then
  exit 1
fi
