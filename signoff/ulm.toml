include = "signoff/ulm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ulm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ulm/base/6_final.odb"
gds = "build/flow/results/asap7/ulm/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ulm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
