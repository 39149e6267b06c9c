#!/bin/sh
# Four-state reset simulation of rqt_lane on Icarus: no control output unknown, no SRAM clocked in reset or read at its first edge
set -u

usage="usage: scripts/xcheck.sh [--fault no_reset|unknown_state] [--netlist FILE] [--out DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/xcheck
fault=""
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=${2:?$usage}; shift 2 ;;
    --netlist) netlist=${2:?$usage}; shift 2 ;;
    --out) out=${2:?$usage}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

verdict() {
  echo "FOUR-STATE CHECK $1"
  [ "$1" = PASS ]
  exit $?
}

mkdir -p "$out" || verdict "FAIL: cannot make $out"
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || verdict "FAIL: $tool is not installed"
done
[ -z "$netlist" ] || [ "$fault" != unknown_state ] || verdict "FAIL: the unknown_state fault needs the RTL"

# Netlist models
# The kit's combinational models are gate primitives, which keep unknowns. Its flip-flop and clock
# gate models are replaced by tb/xcheck/cells.v, which is first shown to pass unknowns on.
sources=""
defines=""
plusargs=""
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || verdict "FAIL: missing $netlist"
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  models="$root/tb/xcheck/cells.v"
  for family in AO INVBUF OA SIMPLE; do
    model=$(ls "$kit"/asap7sc7p5t_${family}_RVT_TT_*.v 2> /dev/null)
    [ "$(echo "$model" | wc -w)" -eq 1 ] || verdict "FAIL: expected one $family cell model in $kit"
    models="$models $model"
  done

  if ! iverilog -g2012 -s rqt_xcheck_cells_tb -o "$out/cells.vvp" "$root/tb/xcheck/cells_tb.sv" $models \
       > "$out/cells.log" 2>&1; then
    verdict "FAIL: Icarus cannot build the cell model test, see $out/cells.log"
  fi
  timeout 60 vvp -n "$out/cells.vvp" >> "$out/cells.log" 2>&1
  grep '^CELLS' "$out/cells.log"
  grep -qx 'CELLS PASS' "$out/cells.log" || verdict "FAIL: the cell models do not pass unknowns on, see $out/cells.log"

  # The LVT and SLVT cells have the RVT cells' function, so every cell is simulated as RVT
  copy=$out/netlist.v
  {
    echo "// Simulation copy of $netlist with every cell on its RVT model, written by scripts/xcheck.sh"
    echo '`timescale 1ns/1ps'
    sed -E 's/^( *)([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /' "$netlist"
  } > "$copy" || verdict "FAIL: cannot write $copy"
  grep -q '^module rqt_lane ' "$copy" || verdict "FAIL: $netlist holds no module rqt_lane"
  left=$(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL) ' "$copy")
  [ "$left" -eq 0 ] || verdict "FAIL: $left cells of $netlist were not mapped to a model"
  echo "Netlist $netlist: $(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_R ' "$copy") cells"
  sources="$copy $models"
  defines="-DXCHECK_NETLIST"
  plusargs="+max_errors=1000000"
else
  rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || verdict "FAIL: cannot read the file list in design.json"
  for file in $rtl; do
    sources="$sources $root/$file"
  done
  sources="$sources $root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/TIEHIx1_ASAP7_75t_L.v $root/tb/models/TIELOx1_ASAP7_75t_L.v"
fi

# Build
sources="$root/tb/xcheck/rqt_lane_xcheck_tb.sv $sources $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v"
for file in $sources; do
  [ -f "$file" ] || verdict "FAIL: missing $file"
done

start=$(date +%s)
if ! timeout 600 iverilog -g2012 $defines -s rqt_lane_xcheck_tb -o "$out/xcheck.vvp" $sources > "$out/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/build.log" | head -n 20
  verdict "FAIL: Icarus cannot build the design, see $out/build.log"
fi
built=$(date +%s)
echo "Built in $((built - start)) s"

# Run
# Release 1.2's netlist took about ten minutes for the 15,350 cycles of the run, so it gets an hour.
[ -n "$fault" ] && plusargs="$plusargs +fault=$fault"
limit=900
[ -n "$netlist" ] && limit=3600
timeout $limit vvp -n "$out/xcheck.vvp" $plusargs > "$out/run.log" 2>&1
status=$?
echo "Ran in $(($(date +%s) - built)) s"
grep '^XCHECK' "$out/run.log" | grep -v '^XCHECK \(SRAM \)\?ERROR'
grep '^XCHECK ERROR' "$out/run.log" | head -n 10
grep '^XCHECK SRAM ERROR' "$out/run.log" | head -n 30

# An assertion of the RTL that fires is a failure too. The SRAM models warn when an access has
# an unknown address, which is reported but allowed, since the specification lets a reset leave
# the SRAM contents unknown.
assertions=$(grep -c '^ERROR:' "$out/run.log")
warnings=$(grep -c '^warning: ce_in=1' "$out/run.log")
echo "SRAM accesses with an unknown address or write enable: $warnings"
echo "Assertion failures in the RTL: $assertions"
grep -A1 '^ERROR:' "$out/run.log" | head -n 6

[ $status -eq 124 ] && verdict "FAIL: the simulation timed out, see $out/run.log"
[ $status -ne 0 ] && verdict "FAIL: vvp exited with $status, see $out/run.log"
bench=$(grep '^XCHECK \(PASS\|FAIL\)' "$out/run.log" | tail -n 1)
[ "$bench" = "XCHECK PASS" ] || verdict "FAIL: ${bench:-the bench gave no verdict}, see $out/run.log"
grep -qx 'XCHECK SRAM PASS' "$out/run.log" || verdict "FAIL: the bench gave no SRAM verdict, see $out/run.log"
grep -qx 'XCHECK SRAM RELEASE PASS' "$out/run.log" \
  || verdict "FAIL: the bench gave no verdict on the first edge after the core reset, see $out/run.log"
[ "$assertions" -eq 0 ] || verdict "FAIL: $assertions assertion failures in the RTL, see $out/run.log"
verdict PASS
