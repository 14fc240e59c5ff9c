#!/bin/sh
set -eu

out=build/scan
mkdir -p "$out"
reference=${1:?usage: tests/scan/run.sh DATABASE_OR_NETLIST [NETLIST_TO_SIMULATE]}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

[ -f "$reference" ] || fail "no file $reference"

# NETLIST
case $reference in
  *.odb)
    netlist=$out/$(basename "$reference" .odb).v
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$reference" "$netlist" |
      openroad -no_splash -exit >"$out/write_verilog.log" 2>&1 || fail "openroad could not write $netlist"
    [ -s "$netlist" ] || fail "openroad wrote no $netlist"
    reference=$netlist
    ;;
  *.v) ;;
  *) fail "$reference is neither a database nor a netlist" ;;
esac
netlist=${2:-$reference}
[ -f "$netlist" ] || fail "no file $netlist"

# CELL MODELS
libs=$(ls "$lib_dir"/*_LVT_SS_*.lib* "$lib_dir"/*_SLVT_SS_*.lib*) || fail "no Liberty files in $lib_dir"
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $(echo $libs); write_verilog -noattr $out/cells.v" \
  >/dev/null 2>&1 || fail "Yosys could not read the Liberty files, see $out/cells.log"

# BENCH
python3 tests/scan/scan_bench.py "$reference" "$netlist" "$out" "$out/cells.v" tb/fakeregfile_64x64.sv

# SIMULATION
iverilog -g2012 -s scan_tb -o "$out/scan_tb.vvp" "$out/cells.v" "$out/extra_cells.v" tb/fakeregfile_64x64.sv \
  "$netlist" "$out/scan_tb.sv" >"$out/iverilog.log" 2>&1 || fail "Icarus could not build the bench, see $out/iverilog.log"
vvp -n "$out/scan_tb.vvp" | tee "$out/sim.log"
grep -q "^SCAN PASS" "$out/sim.log" || { grep -q "^SCAN FAIL" "$out/sim.log" || echo "SCAN FAIL"; exit 1; }
