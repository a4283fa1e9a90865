# Sign-off configuration of the flat block; the limits come from the specification's locked file.
include = "signoff/sifaka_evm.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/flow/synth/sifaka_evm.v"
def = "build/flow/final/sifaka_evm.def"
gds = "build/flow/final/sifaka_evm.gds"

[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan is stitched in the layout; functional comparison holds it off.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"
