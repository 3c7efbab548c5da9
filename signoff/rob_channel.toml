include = "signoff/rob_channel.limits.toml"
design = "designs/rob_channel.json"

[files]
synth = "build/synth/rob_channel/synth.v"
def = "build/layout/rob_channel/results/asap7/rob_channel/base/6_final.def"
# The GDS that the top merges, a copy without dates
gds = "build/layout/rob_channel/rob_channel.gds"

# Scan flops are swapped in and stitched by the layout
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop on scan_enable and stitches the chains from scan_in to scan_out"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[mode]]
name = "func"
sdc = ["constraints/rob_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_channel.sdc"]

# Port budgets of the partition, derived from the top's in the constraints page
[[timing.port]]
name = ["top_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.585]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Crossings, as the specification's clock page lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_ack_fifo.write_code", "u_atomic.atomics_gray", "u_command_fifo.read_code", "u_command_fifo.write_code", "u_return.dropped_gray", "u_return_fifo.write_code", "u_wdata_fifo.read_code", "u_wdata_fifo.write_code"]
reason = "Gray-coded FIFO pointers and counters, each through a two-flop rob_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_port_n", "rst_mc_n", "rst_ring_n"]
reason = "reset pins, each synchronized into every domain it clears by rob_reset_sync"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["*"]
to = ["scan_out"]
reason = "the last flop of a scan chain drives scan_out, which carries nothing outside shift mode and is cut there"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.g_entry[*].value", "u_wdata_fifo.g_entry[*].value", "u_return_fifo.g_entry[*].value", "u_ack_fifo.g_entry[*].value"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"
