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

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"
