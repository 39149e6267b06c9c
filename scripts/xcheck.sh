#!/bin/sh
# Four-state simulation of the rqt_lane RTL on Icarus: no control output may be unknown after reset
set -u

usage="usage: scripts/xcheck.sh [--fault no_reset|unknown_state] [--out DIR]"
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/xcheck
fault=""
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=${2:?$usage}; shift 2 ;;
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

# Build
rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || verdict "FAIL: cannot read the file list in design.json"
sources="$root/tb/xcheck/rqt_lane_xcheck_tb.sv"
for file in $rtl; do
  sources="$sources $root/$file"
done
sources="$sources $root/tb/models/fakeram_256x64.v $root/tb/models/fakeram7_128x64.v $root/tb/models/ICGx1_ASAP7_75t_L.v"
for file in $sources; do
  [ -f "$file" ] || verdict "FAIL: missing $file"
done

start=$(date +%s)
if ! timeout 600 iverilog -g2012 -s rqt_lane_xcheck_tb -o "$out/xcheck.vvp" $sources > "$out/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/build.log" | head -n 20
  verdict "FAIL: Icarus cannot build the RTL, see $out/build.log"
fi
built=$(date +%s)
echo "Built in $((built - start)) s"

# Run
plusargs=""
[ -n "$fault" ] && plusargs="+fault=$fault"
timeout 900 vvp -n "$out/xcheck.vvp" $plusargs > "$out/run.log" 2>&1
status=$?
echo "Ran in $(($(date +%s) - built)) s"
grep '^XCHECK' "$out/run.log" | head -n 40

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
[ "$assertions" -eq 0 ] || verdict "FAIL: $assertions assertion failures in the RTL, see $out/run.log"
verdict PASS
