#!/bin/sh
# The lane's testbench at the transform sizes other than the released 32
set -u

usage="usage: tb/sizes.sh [--out DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/sizes
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=${2:?$usage}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

verdict() {
  echo "BENCH SIZES $1"
  [ "$1" = PASS ]
  exit $?
}

for tool in verilator python3 make timeout; do
  command -v $tool > /dev/null || verdict "FAIL: $tool is not installed"
done
mkdir -p "$out" && out=$(cd "$out" && pwd) || verdict "FAIL: cannot make $out"

rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || verdict "FAIL: cannot read the file list in design.json"
sources="$root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/TIEHIx1_ASAP7_75t_L.v $root/tb/models/TIELOx1_ASAP7_75t_L.v $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v"
for file in $rtl; do
  sources="$sources $root/$file"
done
sources="$sources $root/tb/rqt_lane_tb.sv"

# Builds, side by side on two threads each
# The C++ compiler runs without optimization. Verilator makes the testbench's main process into
# one function of over 600,000 lines, and the three builds took 242 s at Verilator's default -Os
# and 56 s at -O0. A run of full then takes 1.3 s instead of 0.2 s.
sizes="24 40 48"
start=$(date +%s)
for size in $sizes; do
  rm -rf "$out/n$size"
  mkdir -p "$out/n$size"
  (cd "$root" && TMPDIR=/tmp timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
     -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module rqt_lane_tb \
     -DRQT_SIZED -GN_MULT=$size -j 2 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
     --Mdir "$out/n$size/obj" -o bench $sources > "$out/n$size/build.log" 2>&1
   echo $? > "$out/n$size/build.status") &
done
wait

# Each lane must be elaborated at its own size, since at 40 and 48 the schedule and figures are
# those of 32. The transform has N_MULT / 8 - 1 row lanes, and Verilator names each in its header.
# Built without RQT_SIZED, every size came out with 3 row lanes and was refused here.
built=0
for size in $sizes; do
  status=$(cat "$out/n$size/build.status" 2> /dev/null)
  lanes=$(grep -o 'u_xform__DOT__g_lane__BRA__[0-9]*__KET__' "$out/n$size/obj/Vrqt_lane_tb___024root.h" 2> /dev/null \
    | sort -u | wc -l)
  if [ "$status" != 0 ] || [ ! -x "$out/n$size/obj/bench" ]; then
    tail -n 20 "$out/n$size/build.log"
    echo "N_MULT $size: build failed (status ${status:-none}), see $out/n$size/build.log"
  elif [ "$lanes" -ne $((size / 8 - 1)) ]; then
    echo "N_MULT $size: the lane was built with $lanes row lanes, expected $((size / 8 - 1))"
  else
    built=$((built + 1))
  fi
done
echo "Built $built of 3 sizes in $(($(date +%s) - start)) s"
[ $built -eq 3 ] || verdict "FAIL: $((3 - built)) sizes were not built as asked"

# Runs
# A run passes when it exits normally and its last line from the testbench is BENCH PASS, with
# no BENCH FAIL or Verilator error anywhere.
failed=0
run_bench() {
  size=$1 name=$2 expect=$3
  shift 3
  log="$out/n$size/$name.log"
  (cd "$root" && timeout 120 "$out/n$size/obj/bench" "$@" +period_ns=1) > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(sed -n 's/^FIGURE //p' "$log" | tr '\n' ',' | sed 's/,$//; s/,/, /g')
  timed=$(sed -n 's/^\([0-9]*\) decisions of CUs that arrived at an idle lane were timed$/\1/p' "$log")
  if [ $status -eq 124 ]; then
    result="FAIL (timed out)"
  elif [ $status -ne 0 ] || grep -q '^%Error' "$log"; then
    result="FAIL (exit status $status)"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
  fi
  if [ "$expect" = fail ]; then
    if [ "$result" = FAIL ] && grep -q 'cycles apart, expected' "$log" && grep -q 'above the bound' "$log"; then
      result="FAIL, as expected"
    else
      result="$result, not the expected FAIL"
      failed=$((failed + 1))
    fi
  elif [ "$result" != PASS ]; then
    failed=$((failed + 1))
  fi
  printf '%-10s %-16s %s  (%s; idle-lane decisions timed: %s)\n' "N_MULT $size" "$name" "$result" \
    "${figures:-no figures}" "${timed:-none}"
}

for size in $sizes; do
  run_bench $size full pass +test=full
  run_bench $size random_1 pass +test=random +seed=1
  run_bench $size random_2 pass +test=random +seed=2
  run_bench $size extremes pass +test=extremes
done

# The lane at 24, held to the figures of 32, must fail on both schedule checks. It first failed
# with these lines:
#   BENCH FAIL at 2639.500 ns (cycle 2640): decision 0 of a CU that arrived at full rate at an
#     idle lane came 2598 cycles after its first beat, expected 2369
#   BENCH FAIL at 18870.750 ns (cycle 18871): CUs back to back came 2277 cycles apart, expected
#     2048 at N_MULT 32
#   BENCH FAIL at 18870.750 ns (cycle 18871): a decision came 2598 cycles after its first beat,
#     above the bound of 2520 at N_MULT 32
run_bench 24 full_figures_32 fail +test=full +figures_of=32

echo "Built and ran in $(($(date +%s) - start)) s"
[ $failed -eq 0 ] || verdict "FAIL: $failed runs not as expected"
verdict PASS
