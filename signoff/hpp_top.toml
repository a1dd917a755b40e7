include = "signoff/hpp_top.limits.toml"
design = "designs/hpp_top.json"

[files]
synth = "build/hpp_top/synth.v"
def = "build/hpp_top/final.def"
gds = "build/hpp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpp_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# The trace partition is hardened once and placed eight times.
[[macro]]
name = "hpp_part"
lef = "build/hpp_part/views_final/hpp_part.lef"
gds = "build/hpp_part/final.gds"
lib = { slow = "build/hpp_part/views_final/hpp_part_ss.lib", typical = "build/hpp_part/views_final/hpp_part_tt.lib", fast = "build/hpp_part/views_final/hpp_part_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# port budgets that the limits leave to the project, derived in the constraints document
[[timing.port]]
name = ["cfg_phase"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["rt*"]
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["axil_*"]
modes = ["shift"]
input_pct = [0.0, 42.0]
output_pct = [0.0, 42.0]

[[timing.port]]
name = ["exp_*", "cfg_phase"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite signals that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_arprot", "axil_awprot"]
reason = "registers are 32-bit words, so the byte address bits are ignored, and the slave grants every access whatever its protection type, as the register map states"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every access is answered OKAY, also at an unmapped address, as the register map states"
