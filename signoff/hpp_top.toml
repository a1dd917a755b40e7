include = "signoff/hpp_top.limits.toml"
design = "designs/hpp_top.json"
# The timing audits of the top take hours a session. A run of the T14 layout
# timed out at the default 60 minutes, and the release run at d345ad0 at 180
# minutes in func, where its two audits ran side by side (shift took 156).
patience = 5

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

# clock-domain crossings, as the specification's clocking and reset sections give them
[[crossing]]
scheme = "synchroniser"
from = ["u_part*.ev_flush", "u_part*.ev_wptr_gray", "u_part*.st_drained", "u_part*.st_drops_req"]
reason = "partition outputs on clk_trcK: the flush level and the Gray-coded write pointer of the eviction queue, and the drained and drop-count request levels, each into a two-flop synchronizer on clk_prof or clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_part*.st_drops"]
reason = "the partition holds its drop count stable while st_drops_req is high, and the configuration side copies it only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_trc*_n"]
to = ["u_part*.rst_trc_n"]
reason = "the raw trace reset passes to partition K, whose own reset synchronizer on clk_trcK releases it; the partition's sign-off judges that synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_prof_n", "rst_cfg_n", "rst_trc*_n"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["u_axil.part_enable", "u_axil.st_drops_ack"]
reason = "clk_cfg levels into partition K, which takes each into a two-flop synchronizer on clk_trcK; the partition's sign-off judges those synchronizers"

[[crossing]]
scheme = "static"
from = ["u_axil.hash_seed"]
reason = "hash seed copy that the slave loads from HASH_SEED only while no partition enable is up, owed or asked for and every partition's drained flag is high, each enable staying up until the flag, which no reset or flush lowers, has shown it, so that no enable is then in a partition synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan inputs shift only with scan_en high, on the clock of their chain; in functional mode every scan flop takes its data input"

# The same testbench with pulse checks of every trunk gate: each pulses in reset
# and for four cycles after it, and none pulses once the design has gone idle.
# The review cases A1 and S3 run in it too.
[[extra_bench]]
top = "tb"
files = ["rtl/macro/fakeregfile_128x64.sv", "tb/icg_model.sv", "tb/hpp_ref_pkg.sv", "tb/hpp_tb.sv"]
inc = ["tb"]
defines = ["HPP_PROBES_TOP"]
plusargs = ["+test=axil", "+test=reset_twice", "+test=reset_crossing"]
