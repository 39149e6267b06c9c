#!/bin/sh
# Unit benches of the control RTL (rqt_seq and the SRAM wrappers) on Verilator
# and Icarus. With "faults", the rqt_seq bench also runs on copies of the RTL
# with one known fault each, and every one of those runs must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ctrl/unit
kit=$FLOW_HOME/platforms/asap7/verilog
threads=2
mkdir -p "$out"

seq_rtl="$root/rtl/rqt_seq.sv $root/rtl/rqt_seq_cfg.sv $root/rtl/rqt_seq_regs.sv \
  $root/rtl/rqt_sync.sv $root/rtl/rqt_reset_sync.sv $root/rtl/rqt_icg.sv \
  $root/tb/models/ICGx1_ASAP7_75t_L.v"
sram_rtl="$root/rtl/rqt_sram_256x64.sv $root/rtl/rqt_sram_128x64.sv $root/rtl/rqt_icg.sv \
  $root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/fakeram7_128x64.v"

# Icarus cannot parse the specify block of the kit's model, so it gets a copy without it
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v"

status=0

check() {
  name=$1
  log=$2
  if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $log)"
    status=1
  fi
}

verilate() {
  vl_top=$1
  vl_dir=$2
  shift 2
  verilator --binary --timing -j $threads --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$vl_top" -Mdir "$vl_dir" "$@" > "$vl_dir.build.log" 2>&1
}

run_verilator() {
  name=$1
  top=$2
  shift 2
  if verilate "$top" "$out/vl_$name" "$@"; then
    "$out/vl_$name/V$top" > "$out/$name.verilator.log" 2>&1 || true
  else
    echo "BENCH FAIL build" > "$out/$name.verilator.log"
  fi
  check "$name on Verilator" "$out/$name.verilator.log"
}

run_icarus() {
  name=$1
  shift
  if iverilog -g2012 -o "$out/$name.vvp" "$@" > "$out/$name.icarus.build.log" 2>&1; then
    vvp -n "$out/$name.vvp" > "$out/$name.icarus.log" 2>&1 || true
  else
    echo "BENCH FAIL build" > "$out/$name.icarus.log"
  fi
  check "$name on Icarus" "$out/$name.icarus.log"
}

if [ "${1:-}" = faults ]; then
  fault() {
    name=$1
    file=$2
    before=$3
    after=$4
    dir=$out/fault_$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp $seq_rtl "$dir/"
    if ! grep -qF "$before" "$dir/$file"; then
      echo "FAIL fault $name does not apply"
      status=1
      return
    fi
    python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a, b))' \
      "$dir/$file" "$before" "$after"
    files=$(for f in $seq_rtl; do echo "$dir/$(basename "$f")"; done)
    verilate rqt_seq_tb "$dir/vl" "$root/tb/unit/rqt_seq_tb.sv" $files || true
    "$dir/vl/Vrqt_seq_tb" > "$dir/run.log" 2>&1 || true
    # Caught means the bench ran and reported a failure, not that it did not build
    if grep -q '^BENCH FAIL' "$dir/run.log" && ! grep -q '^BENCH PASS' "$dir/run.log"; then
      echo "PASS fault $name caught: $(grep -m1 'BENCH FAIL' "$dir/run.log")"
    else
      echo "FAIL fault $name was not caught (see $dir/run.log)"
      status=1
    fi
  }
  fault admit_window rqt_seq.sv "9'(SLOT_CYCLES - ADMIT_WINDOW)" "9'(SLOT_CYCLES - ADMIT_WINDOW + 1)"
  fault late_ack rqt_seq_cfg.sv "& ~port_req & ~ack_seen;" "& ~port_req;"
  fault request_held rqt_seq_cfg.sv "else if (finish)
        port_req <= 1'b0;" "else if (!cfg_req)
        port_req <= 1'b0;"
  fault s4_hold rqt_seq.sv "state[WAIT4]) & ~(out_busy_ls0 | dec_full);" "state[WAIT4]) & ~out_busy_ls0;"
  fault s1_gap rqt_seq.sv "cu_ready & (state[IDLE] | (state[S4] & slot_end));" "cu_ready & state[IDLE];"
  fault drop_rule rqt_seq_regs.sv "tables_open = ctrl_hold & lane_idle;" "tables_open = lane_idle;"
  fault w1c rqt_seq_regs.sv "(port_addr == ADDR_STATUS) & port_wdata[1]" "(port_addr == ADDR_STATUS)"
  fault gate_reset rqt_seq_regs.sv "file_gate_en <= 1'b1;" "file_gate_en <= 1'b0;"
  exit $status
fi

run_verilator seq rqt_seq_tb "$root/tb/unit/rqt_seq_tb.sv" $seq_rtl
run_icarus seq "$root/tb/unit/rqt_seq_tb.sv" $seq_rtl
run_verilator sram rqt_sram_tb "$root/tb/unit/rqt_sram_tb.sv" $sram_rtl "$kit/fakeram_256x64.v"
run_icarus sram "$root/tb/unit/rqt_sram_tb.sv" $sram_rtl "$out/fakeram_256x64.v"

exit $status
