yosys -import

set design urbino_fpu
set build $::env(BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build/reports

# LIBRARIES
# ABC merges every library into the first, and with the inverters and buffers first the
# merged library loses them and the mapper crashes, so SIMPLE leads.
set libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set liberty_args {}
foreach lib $libs {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
read_liberty -lib $lib_dir/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, and the rest are kept out so that an unexpected latch or
# falling-edge flop stops synthesis instead of reaching the scan swap.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
# Arrays stay registers: entries written through their own clock gates would otherwise
# become a memory that Yosys cannot map to flops.
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $design \
  {*}$::env(RTL)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Modules above the threshold keep their boundary so that cells can be counted by unit.
# The clock gate and the macro come from Liberty and need a cost of their own for that.
setattr -mod -set gate_cost_equivalent 1 =ICGx1_ASAP7_75t_L =fakeregfile_64x64
synth -top $design -booth -run :fine
keep_hierarchy -min_cost 1500
synth -top $design -flatten -booth -run coarse:fine
synth -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# MAPPING
dfflibmap -liberty [lindex $libs end] {*}$dont_use
opt
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 4"
close $constraints
# The stock script's SAT sweeping takes many minutes on the multiplier, so mapping runs
# for delay straight from choices, then buffers and sizes against the same target.
set delay $::env(ABC_DELAY)
abc -script "+strash;dch;map,-D,$delay;topo;stime,-c;buffer,-c;upsize,-c,-D,$delay;dnsize,-c,-D,$delay" \
  {*}$liberty_args {*}$dont_use -constr $build/abc.constr
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_cells.txt stat {*}$liberty_args -liberty $lib_dir/fakeregfile_64x64.lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
