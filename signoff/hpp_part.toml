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

# clock-domain crossings, as the specification's clocking section gives them
[[crossing]]
scheme = "synchroniser"
from = ["cfg_enable", "st_drops_ack"]
reason = "level signals from clk_cfg registers at the top, each into a two-flop synchronizer on clk_trc; st_drops_ack is the acknowledge of the four-phase drop-count handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_evict_fifo.write_pointer_gray", "u_evict_read.read_pointer_gray"]
reason = "Gray-coded pointers of the eviction queue, one bit changing per step, each into a two-flop synchronizer on the other side's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_evict_fifo.write_request", "u_evict_fifo.write_acknowledge", "u_evict_read.read_flush"]
reason = "levels of the model-checked four-phase flush handshake between the queue's write side (clk_trc) and read side (clk_prof)"

[[crossing]]
scheme = "reset"
from = ["rst_trc_n"]
reason = "the trace reset is asserted asynchronously and released through the partition's own reset synchronizer on clk_trc"

[[crossing]]
scheme = "qualified"
from = ["u_evict_fifo.slots"]
reason = "queue words, written on clk_trc and read on clk_prof only at slots that the synchronized write pointer shows as written and not yet read"

[[crossing]]
scheme = "static"
from = ["cfg_hash_seed"]
reason = "hash seed from a clk_cfg register that the top loads only once every partition has shown, through a drained flag that no reset or flush lowers and an enable synchronizer without reset, that it saw its last enable fall and has hashed its last lane"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's test_mode port matches the top's interface; the partition has no clock mux or reset bypass for it to select"

# The same testbench with checks of the flush handshake at the partitions' ports
# (rtl/top nets only, so that it also runs on a flattened partition), and
# directed runs beyond the design's twelve: drains into full queues, a full
# cache whose lowest count a hot newcomer must evict, and the review cases A1
# (two trace resets) and S3 (a trace reset in each cycle of a crossing).
[[extra_bench]]
top = "tb"
files = ["rtl/common/hpp_reset_sync_async.sv", "rtl/top/hpp_top.sv", "rtl/top/top_activity.sv", "rtl/top/top_axil.sv", "rtl/top/top_bank.sv", "rtl/top/top_bank_owed.sv", "rtl/top/top_chain_stage.sv", "rtl/top/top_export.sv", "rtl/top/top_ingress.sv", "rtl/top/top_retire_port.sv", "rtl/top/top_sweep.sv", "rtl/top/top_topk.sv", "rtl/top/top_xbar_arb.sv", "rtl/macro/fakeregfile_128x64.sv", "tb/icg_model.sv", "tb/hpp_ref_pkg.sv", "tb/hpp_tb.sv"]
inc = ["tb"]
defines = ["HPP_PROBES_PART"]
plusargs = ["+test=workload", "+test=drain", "+test=victims", "+test=reset_twice", "+test=reset_crossing"]

# A spill that loses the queue write keeps 255. A count that wraps instead
# loses 256 executions, which the bench must see.
[[fault]]
patch = "tests/cases/faults/spill_loser_wraps.patch"
fails = "bench"
