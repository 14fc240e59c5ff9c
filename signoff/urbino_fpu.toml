include = "signoff/urbino_fpu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/urbino_fpu/synth.v"
odb = "build/urbino_fpu/final.odb"
gds = "build/urbino_fpu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/urbino_fpu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urbino_fpu.shift.sdc"]

# POWER
# The functional workload gives the activity. The supply is fed over the block's M9 pins.
[power]
mode = "func"
workload = "+test=workload"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# PORTS BEYOND THE SPECIFICATION'S BUDGETS
# The reset register sits in the core; 300 ps leaves room for the AND into issue_ready.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]

# Scan ports are timed in functional mode too, at a quarter of the period, so that no port is unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.278]
output_ns = [0.0, 0.278]

# In scan shift the functional ports keep their functional budgets.
[[timing.port]]
name = "issue_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "complete_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "flush_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "result_*"
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "residue_*"
modes = ["shift"]
output_ns = [0.0, 0.610]

[[allow]]
what = "unread_input"
names = ["issue_data[11]"]
reason = "bit 11 of the issue word is reserved and ignored by every opcode"

# RELEASED VIEWS
# The abstract and the timing models under views/ are copies of the hand-off's, made by
# make release_views.
[[rebuilt]]
committed = "views/urbino_fpu.lef"
built = "build/urbino_fpu/handoff/urbino_fpu.lef"

[[rebuilt]]
committed = "views/urbino_fpu_ss.lib"
built = "build/urbino_fpu/handoff/urbino_fpu_ss.lib"

[[rebuilt]]
committed = "views/urbino_fpu_ff.lib"
built = "build/urbino_fpu/handoff/urbino_fpu_ff.lib"

# FAULTS IN ERROR INJECTION
[[fault]]
patch = "tests/faults/no_divide_injection.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/late_sqrt_report.patch"
fails = "bench:run/test=workload"

# FAULTS IN THE PROJECT'S OWN CHECKS
[[fault]]
name = "floorplan_pin_side"
build = "openroad -python -exit -threads 3 tests/faults/floorplan_pin_side.py build/urbino_fpu/final.odb"
command = "openroad -python -exit -threads 3 flow/check_floorplan.py build/urbino_fpu/2_floorplan.odb build/urbino_fpu/final.odb"
says = "FAIL  pins on their edges"
needs = ["build/urbino_fpu/2_floorplan.odb", "build/urbino_fpu/final.odb"]

# The share check prints only its figure, so the fault is known by the share that it plants.
[[fault]]
name = "slvt_share_over"
build = "openroad -python -exit -threads 3 tests/faults/slvt_share_over.py build/urbino_fpu/final.odb"
command = "python3 flow/slvt_share.py build/urbino_fpu/final.odb"
says = "SLVT 26.0%"
needs = ["build/urbino_fpu/final.odb"]

# The shift takes about four minutes, once clean and once with the fault.
[[fault]]
name = "scan_enable_tied_low"
build = "openroad -python -exit -threads 3 tests/faults/scan_enable_tied_low.py build/urbino_fpu/final.odb"
command = "sh tests/scan/run.sh build/urbino_fpu/final.odb"
says = "is wrong in cycle"
needs = ["build/urbino_fpu/final.odb"]
release = true

[[fault]]
name = "xprop_config_reset"
patch = "tests/faults/xprop_config_reset.patch"
command = "sh tests/xprop/run.sh"
says = "XPROP FAIL"
