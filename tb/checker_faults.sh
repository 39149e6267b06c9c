#!/bin/sh
# Fault runs of the checkers bound into the clock gates and u_drs
set -u

usage="usage: tb/checker_faults.sh [--out DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checker_faults
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=${2:?$usage}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

verdict() {
  echo "CHECKER FAULTS $1"
  [ "$1" = PASS ]
  exit $?
}

for tool in verilator python3; do
  command -v $tool > /dev/null || verdict "FAIL: $tool is not installed"
done
rm -rf "$out"
mkdir -p "$out/rtl" || verdict "FAIL: cannot make $out"

# RTL copy with two faults, each off unless its plusarg is given
# fault=gate opens every clock gate for the edge after core cycle 600, when the gates run of the
# testbench has kept the lane idle for over 500 cycles. fault=drs_word inverts bit 0 of the first
# word written to u_drs, one TU's distortion.
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || verdict "FAIL: cannot read the file list in design.json"
for file in $rtl; do
  cp "$root/$file" "$out/rtl/" || verdict "FAIL: cannot copy $file"
done
python3 - "$out/rtl" << 'EOF' || verdict "FAIL: the RTL no longer has the lines that the faults replace"
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])


def patch(name, old, new):
    path = folder / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: expected one '{old.strip()}'")
    path.write_text(text.replace(old, new))


patch("rqt_icg.sv", "  ICGx1_ASAP7_75t_L u_cell (",
      "  bit fault_on = $test$plusargs(\"fault=gate\");\n"
      "  int unsigned fault_edges = 0;\n"
      "  always @(posedge clk) fault_edges <= fault_edges + 1;\n\n"
      "  ICGx1_ASAP7_75t_L u_cell (")
patch("rqt_icg.sv", ".ENA  (en),", ".ENA  (en | (fault_on && fault_edges == 600)),")
patch("rqt_sram_128x64.sv", "  fakeram7_128x64 u_macro (",
      "  bit fault_on = $test$plusargs(\"fault=drs_word\");\n"
      "  bit fault_done = 1'b0;\n"
      "  always @(posedge macro_clk) if (ce && we) fault_done <= 1'b1;\n\n"
      "  fakeram7_128x64 u_macro (")
patch("rqt_sram_128x64.sv", ".wd_in   (wdata),", ".wd_in   (wdata ^ {63'd0, fault_on && we && !fault_done}),")
EOF

# Build
sources="$root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/TIEHIx1_ASAP7_75t_L.v $root/tb/models/TIELOx1_ASAP7_75t_L.v $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v"
for file in $rtl; do
  sources="$sources $out/rtl/$(basename "$file")"
done
sources="$sources $root/tb/rqt_lane_probes.sv $root/tb/rqt_lane_tb.sv"
start=$(date +%s)
if ! (cd "$root" && timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rqt_lane_tb -j 8 \
      --Mdir "$out/obj" -o bench $sources) > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  verdict "FAIL: Verilator cannot build the testbench, see $out/build.log"
fi
echo "Built in $(($(date +%s) - start)) s"

# Runs
# Each run must end as expected: the clean runs in BENCH PASS, each fault run in BENCH FAIL with
# its checker's message.
failed=0
check_run() {
  name=$1 expect=$2 message=$3
  shift 3
  log="$out/$name.log"
  (cd "$root" && timeout 300 "$out/obj/bench" "$@" +period_ns=1) > "$log" 2>&1
  first=$(grep -m 1 "$message" "$log")
  if [ "$expect" = pass ]; then
    if tail -n 5 "$log" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
      echo "$name: BENCH PASS, as expected"
      return
    fi
  elif grep -q 'BENCH FAIL' "$log" && [ -n "$first" ]; then
    echo "$name: BENCH FAIL, as expected: $first"
    return
  fi
  echo "$name: not as expected (want $expect), see $log"
  failed=$((failed + 1))
}

check_run gates_clean pass 'BENCH PASS' +test=gates +seed=6
check_run gates_fault fail 'open with the lane idle' +test=gates +seed=6 +fault=gate
check_run quarter_clean pass 'BENCH PASS' +test=quarter
check_run quarter_fault fail 'u_drs after CU' +test=quarter +fault=drs_word

[ $failed -eq 0 ] || verdict "FAIL: $failed runs not as expected"
verdict PASS
