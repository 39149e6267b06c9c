#!/bin/sh
# Unit bench of rqt_in and rqt_xform. Runs the catalogue on Verilator at each N_MULT
# given (default 32), with and without gaps, and once with one residual bit flipped,
# which must fail; then the catalogue once on Icarus, four-state, at N_MULT 32.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/xform
kit=$FLOW_HOME/platforms/asap7/verilog
threads=4
sizes=${*:-32}
mkdir -p "$out"

python3 "$root/tb/unit/xform_expect.py" --out "$out"

# The kit's model ORs each write into the old word and has a specify block; the bench
# gets a copy that writes plainly and has no timing
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v"

rtl="$root/rtl/rqt_xform_pkg.sv $root/rtl/rqt_xform_group.sv $root/rtl/rqt_xform_row4.sv \
  $root/rtl/rqt_xform_loada.sv $root/rtl/rqt_xform_loadb.sv $root/rtl/rqt_xform_jobs.sv \
  $root/rtl/rqt_xform_lane.sv $root/rtl/rqt_xform_rowload.sv $root/rtl/rqt_xform.sv \
  $root/rtl/rqt_in.sv $root/rtl/rqt_icg.sv $root/rtl/rqt_sram_256x64.sv \
  $root/tb/models/ICGx1_ASAP7_75t_L.v $out/fakeram_256x64.v $root/tb/unit/rqt_xform_tb.sv"

status=0

run() {
  name=$1
  size=$2
  shift 2
  log=$out/$name.log
  if ! "$out/vl_$size/Vrqt_xform_tb" "$@" > "$log" 2>&1; then
    echo "BENCH FAIL crash" >> "$log"
  fi
  grep -h "latency\|row passes" "$log" || true
  if [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS')" -eq 1 ]; then
    echo "PASS $name"
    return 0
  fi
  echo "FAIL $name (see $log)"
  return 1
}

for size in $sizes; do
  s3_gap=512
  [ "$size" -eq 24 ] && s3_gap=760
  # A missing pin (which -Wno-lint would hide) or a nonblocking write in an initial block
  # stops the build, because Verilator and Icarus simulate each of them differently
  if ! verilator --binary --timing --assert -j $threads --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      -Wwarn-PINMISSING -Werror-PINMISSING -Werror-INITIALDLY \
      --top-module rqt_xform_tb -GN_MULT="$size" -GDATA="\"$out\"" -Mdir "$out/vl_$size" \
      $rtl > "$out/vl_$size.build.log" 2>&1; then
    echo "FAIL build at N_MULT $size (see $out/vl_$size.build.log)"
    status=1
    continue
  fi
  run "xform_$size" "$size" +s3_gap=$s3_gap || status=1
  run "xform_${size}_gaps" "$size" +s3_gap=$s3_gap +slot_gap=37 +port_gaps=1 +seed=5 +cus=12 || status=1
  if run "xform_${size}_corrupt" "$size" +s3_gap=$s3_gap +corrupt=1 +cus=3 > /dev/null; then
    echo "FAIL xform_${size}_corrupt: a flipped residual bit went unnoticed"
    status=1
  else
    echo "PASS xform_${size}_corrupt (the bench fails on the flipped bit, as it must)"
  fi
done

if ! iverilog -g2012 -gsupported-assertions -o "$out/icarus.vvp" -s rqt_xform_tb \
    -P rqt_xform_tb.DATA=\"$out\" -P rqt_xform_tb.N_MULT=32 $rtl > "$out/icarus.build.log" 2>&1; then
  echo "FAIL build on Icarus (see $out/icarus.build.log)"
  exit 1
fi
log=$out/xform_icarus.log
vvp -n "$out/icarus.vvp" > "$log" 2>&1 || echo "BENCH FAIL crash" >> "$log"
grep -h "latency\|row passes" "$log" || true
if [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS')" -eq 1 ]; then
  echo "PASS xform_icarus"
else
  echo "FAIL xform_icarus (see $log)"
  status=1
fi

exit $status
