include = "signoff/crm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/crm/1_synth.v"
odb = "build/flow/results/crm/final.odb"
gds = "build/flow/results/crm/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/crm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode low"

# Scan inputs in functional mode
# The specification budgets the scan ports only in shift mode. In func the SDC gives scan_in
# the pixel inputs' budget, so that the scan inputs of the first flops in each chain stay
# constrained and get hold repair in the flow.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.330]
