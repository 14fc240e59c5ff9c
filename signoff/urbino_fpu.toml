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
