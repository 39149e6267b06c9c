#!/bin/sh
# Back-end unit bench: vectors from the reference model, then every run.
# A run passes when its last BENCH line is BENCH PASS, and the run on
# corrupted coefficients must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/back"
mkdir -p "$build"
cd "$root"

python3 tb/unit/back_vectors.py --out "$build/vec"
python3 tb/unit/back_vectors.py --out "$build/vec_bad" --corrupt

# The kit's model ORs a write into the old word; the stores rewrite words, so
# the bench uses a copy with plain writes.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$build/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x64.v"

verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN --top-module rqt_back_tb \
  -Mdir "$build/obj" -o rqt_back_tb \
  rtl/rqt_icg.sv rtl/rqt_sram_256x64.sv rtl/rqt_sram_128x64.sv \
  rtl/rqt_quant_pipe.sv rtl/rqt_quant.sv rtl/rqt_rate.sv \
  rtl/rqt_merge_cost.sv rtl/rqt_merge.sv rtl/rqt_out.sv \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_128x64.v "$build/fakeram_256x64.v" \
  tb/unit/rqt_back_tb.sv > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

# Icarus for a four-state run, where unknown flip-flops and memory words
# start as X; it takes no specify block.
sed '/specify/,/endspecify/d' "$build/fakeram_256x64.v" > "$build/fakeram_256x64_4state.v"
iverilog -g2012 -o "$build/rqt_back_tb.vvp" \
  rtl/rqt_icg.sv rtl/rqt_sram_256x64.sv rtl/rqt_sram_128x64.sv \
  rtl/rqt_quant_pipe.sv rtl/rqt_quant.sv rtl/rqt_rate.sv \
  rtl/rqt_merge_cost.sv rtl/rqt_merge.sv rtl/rqt_out.sv \
  tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_128x64.v "$build/fakeram_256x64_4state.v" \
  tb/unit/rqt_back_tb.sv > "$build/iverilog.log" 2>&1 || { tail -30 "$build/iverilog.log"; exit 1; }

status=0
run() {
  name=$1
  shift
  case $name in
    four_state*) vvp -n "$build/rqt_back_tb.vvp" "$@" > "$build/$name.log" 2>&1 || true ;;
    *) "$build/obj/rqt_back_tb" "$@" > "$build/$name.log" 2>&1 || true ;;
  esac
  result=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -n 1)
  echo "$name: $result"
  grep -E '^(latency|root splits|copy ends)' "$build/$name.log" || true
  if [ "$result" != "BENCH PASS" ]; then
    grep 'BENCH FAIL' "$build/$name.log" | head -5
    status=1
  fi
}

run plain +vec="$build/vec"
run latency_5 +vec="$build/vec" +xlat=5
run stall +vec="$build/vec" +lvl_duty=60 +dec_duty=30 +xlat=37
run hold_dec +vec="$build/vec" +dec_hold_cu=2 +hold=2600
run hold_lvl +vec="$build/vec" +lvl_hold_cu=3 +hold=2600 +dec_duty=50
run hold_lvl0 +vec="$build/vec" +lvl_hold_cu=9 +dec_hold_cu=12 +hold=2600
run late_s1 +vec="$build/vec" +xlat=48 +s1_gap_step=2
run reset_mid +vec="$build/vec" +reset_at=5300
run reset_readout +vec="$build/vec" +reset_at=12480 +lvl_duty=50
run four_state +vec="$build/vec"
run four_state_reset +vec="$build/vec" +reset_at=12480 +lvl_duty=50 +dec_duty=50

"$build/obj/rqt_back_tb" +vec="$build/vec_bad" +cus=2 > "$build/corrupt.log" 2>&1 || true
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/corrupt.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "corrupt: passed on corrupted coefficients"
  status=1
else
  echo "corrupt: fails as it must ($(grep -c 'BENCH FAIL cycle' "$build/corrupt.log") errors shown)"
fi

exit $status
