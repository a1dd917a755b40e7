include = "signoff/hpp_part.limits.toml"
design = "designs/hpp_part.json"

[files]
synth = "build/hpp_part/synth.v"
def = "build/hpp_part/final.def"
gds = "build/hpp_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpp_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpp_part.shift.sdc"]

# The top's bench runs the partition in place, so the count banks' register file needs its model here.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# port budgets, derived in the constraints document
[[timing.port]]
name = ["rt_*"]
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.583]
output_ns = [0.0, 0.583]

[[timing.port]]
name = ["rt_*"]
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
