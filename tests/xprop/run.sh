#!/bin/sh
# Four-state reset run: the RTL as Yosys reads it, written out as plain Verilog, in Icarus.
# Any argument is passed to the simulation (+no_reset shows the check failing).
set -eu

out=build/xprop
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

yosys -q -p "read_slang $files tb/fakeregfile_64x64.sv tests/xprop/ICGx1_ASAP7_75t_L.v --top urbino_fpu; hierarchy -top urbino_fpu; proc; write_verilog -noattr $out/urbino_fpu_rtl.v" >"$out/yosys.log" 2>&1
iverilog -g2012 -o "$out/sim" "$out/urbino_fpu_rtl.v" tests/xprop/reset_xprop_tb.sv
vvp -n "$out/sim" "$@" | tee "$out/sim.log"
grep -q "^XPROP PASS" "$out/sim.log"
