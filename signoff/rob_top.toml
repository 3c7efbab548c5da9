include = "signoff/rob_top.limits.toml"
design = "design.json"

# Layout results and partition views, which -D top_results=FOLDER and
# -D channel_views=FOLDER take from other folders
[vars]
top_results = "build/layout/rob_top/results/asap7/rob_top/base"
channel_views = "build/layout/rob_channel"

[files]
synth = "build/synth/rob_top/synth.v"
def = "$top_results/6_final.def"
gds = "$top_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Partitions, by the abstract that the partition's layout writes
[[macro]]
name = "rob_channel"
lef = "$channel_views/rob_channel.lef"
gds = "$channel_views/rob_channel.gds"
lib = { slow = "$channel_views/rob_channel_slow.lib", typical = "$channel_views/rob_channel_typical.lib", fast = "$channel_views/rob_channel_fast.lib" }

# Scan, added by the layout
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop on scan_enable and stitches the top's chains from scan_in[3:0] to scan_out[3:0]"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the top's chain passes from the clk_ring tree to the clk_port tree"

[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "wb_last"]
reason = "the interface keeps the byte offset below the 64-bit word and the writeback's last flag, which the block does not need: a word is the smallest unit of an atomic, and a writeback is always four beats"

# Crossings, as the specification's clock page lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_completion.errors_gray", "u_tracker.dropped_gray"]
reason = "Gray-coded counters read by the top's ring node, each through a two-flop rob_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_port_n", "rst_mc*_n", "rst_ring_n"]
to = ["u_port_reset.meta", "u_flush_reset*.meta", "u_ring_reset.meta"]
reason = "reset pins, each synchronized into clk_port or clk_ring at the top by rob_reset_sync"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_port_n", "rst_mc*_n", "rst_ring_n"]
to = ["u_channel*.rst_port_n", "u_channel*.rst_mc_n", "u_channel*.rst_ring_n"]
reason = "reset pins that each partition synchronizes into its own domains; the partition's sign-off judges those synchronizers"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in", "u_channel*.scan_out"]
to = ["u_channel*.scan_in", "scan_out"]
reason = "the partitions' scan chains, which carry nothing while scan_enable is 0 and whose ends the partition's sign-off judges"
