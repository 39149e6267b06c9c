#!/bin/sh
# Second testbench (the bound checkers with the lane's testbench) on Verilator, on the RTL or a netlist
set -u

usage="usage: tb/probes.sh [--netlist FILE] [--period NS] [--run 'PLUSARGS']... [--out DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/probes
netlist=""
period=1
runs=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=${2:?$usage}; shift 2 ;;
    --period) period=${2:?$usage}; shift 2 ;;
    --run) runs="$runs${2:?$usage};"; shift 2 ;;
    --out) out=${2:?$usage}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

verdict() {
  echo "SECOND BENCH $1"
  case $1 in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
}

for tool in verilator python3 make timeout; do
  command -v $tool > /dev/null || verdict "FAIL: $tool is not installed"
done
mkdir -p "$out" && out=$(cd "$out" && pwd) || verdict "FAIL: cannot make $out"

# The runs of [[extra_bench]] in the sign-off configuration, unless others are given
if [ -z "$runs" ]; then
  runs=$(cd "$root" && python3 -c '
import tomllib
bench = tomllib.load(open("signoff/rqt_lane_common.toml", "rb"))["extra_bench"][0]
print("".join(plusargs + ";" for plusargs in bench["plusargs"]))') \
    || verdict "FAIL: cannot read the [[extra_bench]] runs in signoff/rqt_lane_common.toml"
fi

# Design sources
# A netlist gets the kit's combinational models and the flip-flop and clock gate models of
# tb/xcheck/cells.v, with every cell on its RVT model. The clock-gate checker then binds to nothing,
# since it binds to the RTL's gate cell.
options=""
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || verdict "FAIL: missing $netlist"
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  sources="$out/netlist.v $root/tb/xcheck/cells.v"
  for family in AO INVBUF OA SIMPLE; do
    model=$(ls "$kit"/asap7sc7p5t_${family}_RVT_TT_*.v 2> /dev/null)
    [ "$(echo "$model" | wc -w)" -eq 1 ] || verdict "FAIL: expected one $family cell model in $kit"
    sources="$sources $model"
  done
  {
    echo "// Simulation copy of $netlist with every cell on its RVT model, written by tb/probes.sh"
    echo '`timescale 1ns/1ps'
    sed -E 's/^( *)([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /' "$netlist"
  } > "$out/netlist.v" || verdict "FAIL: cannot write $out/netlist.v"
  left=$(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL) ' "$out/netlist.v")
  [ "$left" -eq 0 ] || verdict "FAIL: $left cells of $netlist were not mapped to a model"
  options="-Wno-SPECIFYIGN"
else
  rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || verdict "FAIL: cannot read the file list in design.json"
  sources="$root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/TIEHIx1_ASAP7_75t_L.v $root/tb/models/TIELOx1_ASAP7_75t_L.v"
  for file in $rtl; do
    sources="$sources $root/$file"
  done
fi
sources="$sources $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v"
sources="$sources $root/tb/rqt_lane_probes.sv $root/tb/rqt_lane_tb.sv"
for file in $sources; do
  [ -f "$file" ] || verdict "FAIL: missing $file"
done

# Build
# The testbench's processes are compiled without optimization, as scripts/trial_power.py does,
# and the RTL too, as in tb/sizes.sh. A netlist is compiled with Verilator's default. Its
# Verilator step alone took 3 to 4 minutes and 4.1 to 4.3 GB in scripts/trial_power.py's builds.
rm -rf "$out/obj"
start=$(date +%s)
if ! (cd "$root" && TMPDIR=/tmp timeout 3600 verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal \
      -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY $options \
      --top-module rqt_lane_tb -j 4 --Mdir "$out/obj" -o bench $sources) > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  verdict "FAIL: Verilator cannot read the testbench, see $out/build.log"
fi
optimized=""
[ -n "$netlist" ] || optimized="OPT_FAST=-O0 OPT_GLOBAL=-O0"
if ! timeout 3600 make -C "$out/obj" -f Vrqt_lane_tb.mk -f "$root/scripts/trial_power/bench.mk" -j 4 OPT_SLOW=-O0 \
     $optimized bench \
     > "$out/compile.log" 2>&1; then
  tail -n 20 "$out/compile.log"
  verdict "FAIL: the testbench does not compile, see $out/compile.log"
fi
echo "Built in $(($(date +%s) - start)) s"

# Runs
# A run passes when it ends in BENCH PASS with no BENCH FAIL, and its SRAM checkers judged the first
# edge after the power-up reset. The failures of the SRAM checkers are counted apart, so that a run
# shows whether anything else failed.
limit=600
[ -n "$netlist" ] && limit=7200
rm -f "$out"/run.*.log
echo "$runs" | tr ';' '\n' | while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$out/run.$name.log
  (cd "$root" && timeout $limit "$out/obj/bench" $plusargs +period_ns=$period) > "$log" 2>&1
  status=$?
  fails=$(grep -c 'BENCH FAIL\|%Error' "$log")
  other=$(grep 'BENCH FAIL\|Assertion failed' "$log" | grep -v '): SRAM ' | grep -vc '^BENCH FAIL: [0-9]* failures$')
  summary=$(grep '^[0-9]* SRAMs checked' "$log")
  # Verilator's own report lines start with "- " and follow the bench's last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$fails" -eq 0 ] && [ "$last" = "BENCH PASS" ] && grep -q '^SRAM RELEASE power-up: ' "$log"; then
    echo "PASS $plusargs: $summary"
  else
    echo "FAIL $plusargs (exit $status): $other failures other than the SRAM check, see $log"
    [ -n "$summary" ] && echo "  $summary"
    grep -q '^SRAM RELEASE power-up: ' "$log" || echo "  no SRAM checker judged the first edge after the power-up reset"
    grep 'BENCH FAIL\|%Error' "$log" | head -n 3 | sed 's/^/  /'
    grep '^SRAM CHECK' "$log" | head -n 12 | sed 's/^/  /'
  fi
  grep '^SRAM RELEASE [a-z -]*: ' "$log" | sed 's/^/  /'
done > "$out/runs.txt"
cat "$out/runs.txt"

# First edge after the core reset, by case and SRAM over all runs
for log in "$out"/run.*.log; do
  [ -f "$log" ] || continue
  sed -n 's/^SRAM RELEASE \(.*\) \(u_[a-z]*\.u_[a-z0-9]*\): judged \([0-9]*\), clocked \([0-9]*\), ce_in high or unknown \([0-9]*\), not judged \([0-9]*\)$/\1|\2|\3|\4|\5|\6/p' "$log"
done | awk -F'|' '
  {
    key = $1 "|" $2
    if (!(key in order)) { order[key] = ++count; keys[count] = key }
    if ($3 + $6 > 0) runs[key]++
    judged[key] += $3; clocked[key] += $4; broken[key] += $5; unjudged[key] += $6
    if ($5 > 0) broken_runs[key]++
  }
  END {
    printf "First clk edge after the core reset, over all runs\n"
    printf "%-12s %-16s %5s %7s %8s %24s %11s\n", "case", "SRAM", "runs", "judged", "clocked", "ce_in high/unknown (runs)", "not judged"
    pairs = 0
    for (i = 1; i <= count; i++) {
      split(keys[i], part, "|")
      printf "%-12s %-16s %5d %7d %8d %17d (%4d) %11d\n", part[1], part[2], runs[keys[i]], judged[keys[i]], clocked[keys[i]],
             broken[keys[i]], broken_runs[keys[i]], unjudged[keys[i]]
      if (broken[keys[i]] + unjudged[keys[i]] > 0) { pairs++; list = list "\n  " part[1] ": " part[2] }
    }
    printf "Rule broken or not judged for %d of %d case and SRAM pairs%s\n", pairs, count, list
  }' > "$out/release.txt"
cat "$out/release.txt"

total=$(grep -c '^\(PASS\|FAIL\) ' "$out/runs.txt")
failed=$(grep -c '^FAIL ' "$out/runs.txt")
[ "$total" -gt 0 ] || verdict "FAIL: no run was made"
[ "$failed" -eq 0 ] || verdict "FAIL: $failed of $total runs failed"
verdict "PASS: $total runs"
