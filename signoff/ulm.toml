include = "signoff/ulm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ulm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ulm/base/6_final.odb"
gds = "build/flow/results/asap7/ulm/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The design's bench again, with a check bound to every clock gate cell. It
# looks inside the design, which the design's own bench may not do, so it
# runs as an extra bench: it counts for coverage and mutants, but not at a
# release.
[[extra_bench]]
top = "ulm_tb"
files = ["model/ulm_ref_pkg.sv", "tb/ulm_tb_pkg.sv", "tb/ulm_tb.sv", "tb/ulm_gate_check.sv"]
plusargs = ["+test=reset", "+test=review_link"]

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

# disp_resp carries the slot in [2:0], the status in [11:8] and the kind in
# [15:12]. Statuses run from 0 to 5, so bit 11 is never set.
[[allow]]
what = "constant_output"
names = ["disp_resp[3]", "disp_resp[4]", "disp_resp[5]", "disp_resp[6]", "disp_resp[7]", "disp_resp[11]"]
reason = "unused bits of the dispatcher completion code, zero by the interface"

# Packets use [63:60], [22:16], [14:8] and [6:0] (allocate, release,
# configure), and the interface ignores every other bit.
[[allow]]
what = "unread_input"
names = ["disp_data[7]", "disp_data[15]", "disp_data[23]", "disp_data[24]", "disp_data[25]", "disp_data[26]",
  "disp_data[27]", "disp_data[28]", "disp_data[29]", "disp_data[30]", "disp_data[31]", "disp_data[32]",
  "disp_data[33]", "disp_data[34]", "disp_data[35]", "disp_data[36]", "disp_data[37]", "disp_data[38]",
  "disp_data[39]", "disp_data[40]", "disp_data[41]", "disp_data[42]", "disp_data[43]", "disp_data[44]",
  "disp_data[45]", "disp_data[46]", "disp_data[47]", "disp_data[48]", "disp_data[49]", "disp_data[50]",
  "disp_data[51]", "disp_data[52]", "disp_data[53]", "disp_data[54]", "disp_data[55]", "disp_data[56]",
  "disp_data[57]", "disp_data[58]", "disp_data[59]"]
reason = "dispatcher packet bits that no packet kind defines"
