#!/bin/sh
# Toggles of the workload run on the final netlist, read by flow/ir.tcl at each corner.
set -eu

out=$BUILD/activity
netlist=$BUILD/final.v
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "activity: $1"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
libs=$(ls "$lib_dir"/*_LVT_SS_*.lib* "$lib_dir"/*_SLVT_SS_*.lib*) || fail "no Liberty files in $lib_dir"
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $(echo $libs); write_verilog -noattr $out/cells.v" \
  >/dev/null 2>&1 || fail "Yosys could not read the Liberty files, see $out/cells.log"

# BENCH
# Only the block is traced, so the file holds the netlist's nets and not the bench's vectors.
cat >"$out/trace.vlt" <<CONFIG
\`verilator_config
tracing_off -file "$PWD/tb/urbino_fpu_tb.sv"
tracing_off -file "$PWD/tb/fakeregfile_64x64.sv"
tracing_off -file "$PWD/$out/cells.v"
tracing_off -file "$PWD/tests/xprop/ICGx1_ASAP7_75t_L.v"
CONFIG
verilator --binary --timing --trace --trace-underscore --timescale 1ps/1ps --top-module workload_trace \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j "${NUM_THREADS:-8}" \
  --Mdir "$out/obj" -o bench "$PWD/$out/trace.vlt" "$out/cells.v" tests/xprop/ICGx1_ASAP7_75t_L.v \
  tb/fakeregfile_64x64.sv "$netlist" rtl/fpu_pkg.sv tb/urbino_fpu_tb.sv tb/workload_trace.sv \
  >"$out/build.log" 2>&1 || fail "Verilator could not build the bench, see $out/build.log"

# RUN
"$out/obj/bench" +test=workload +period_ns=1.111 +vcd="$out/workload.vcd" >"$out/run.log" 2>&1 ||
  fail "the workload run stopped, see $out/run.log"
cat "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" || fail "the workload run failed on the final netlist"
[ -s "$out/workload.vcd" ] || fail "the run wrote no $out/workload.vcd"
