# yachats_tr, release 2.2: the top, laid out from RTL with the four partitions as hardened blocks
include = "signoff/yachats_tr_r2.limits.toml"
design = "design.json"

# a large top: every tool gets twice its time-out
patience = 2

# dclk is sclk divided by two at the generator, edge-aligned within 0.2 ns at the pins
related_clocks = [["sclk", "dclk"]]

# the flow's products; -D flow=FOLDER (and views, partition) judge a copy of them
[vars]
flow = "build/flow/yachats_tr"
views = "build/flow/track_channel/views"
partition = "build/flow/track_channel"

[files]
synth = "$flow/synth/netlist.v"
def = "$flow/def/6_final.def"
gds = "$flow/results/ihp-sg13g2/yachats_tr/base/6_final.gds"

# The chip's footprint is release 1.2's. The start is a DEF of release 1.2's ports, pin shapes and
# outline, written from its routed top by flow/scripts/footprint_def.py.
[frozen]
start = "signoff/yachats_tr_footprint.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "track_channel"
lef = "$views/track_channel.lef"
gds = "$partition/results/ihp-sg13g2/track_channel/base/6_final.gds"
report = "build/signoff/track_channel_r2/report.json"
lib = { slow = "$views/track_channel_slow.lib", typical = "$views/track_channel_typical.lib", fast = "$views/track_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/yachats_tr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yachats_tr/shift.sdc"]

# drivers and loads of the functional ports, whose budgets the specification's limits give
[[timing.port]]
name = "smp_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "prior_*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "soft_*"
modes = ["func"]
load_ff = 10

[[timing.port]]
name = "rt_*"
modes = ["func"]
load_ff = 10

# scan ports, on tclk in shift and held in func
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 10

# scan shift on tclk: functional ports are held to a half period of tclk
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "prior_data*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "prior_valid"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "soft_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10

[[timing.port]]
name = "rt_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10

[[timing.port]]
name = "prior_ready"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# clock-domain crossings of the register ring (rclk, asynchronous to sclk) and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_bridge.acknowledge", "u_bridge.running"]
reason = "four-phase request and acknowledge of the ring handshake, and the sclk side's reset status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_address", "u_ring.request_wdata", "u_ring.request_write"]
reason = "held stable by the ring node from before its request rises until the acknowledge returns; the bridge captures them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data", "u_bridge.status"]
reason = "held stable by the bridge from before its acknowledge rises until the request falls; the node takes them only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["srst_n", "drst_n", "rrst_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_track*.scan_in"]
modes = ["func"]
reason = "scan inputs: scan_en is held low in func mode, so no register takes them; they are timed in shift mode"

[[crossing]]
scheme = "other"
from = ["u_ring.ring_out_*"]
to = ["scan_out"]
modes = ["func"]
reason = "the end of a scan chain, on whichever ring output register the stitch by location puts last: scan_out carries no functional data in func mode, and in shift mode every tree carries tclk"

# lockup latches where a scan chain passes between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while their clock is low"

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# srst_n asserted alone between clock edges in a pass with priors, judged at the dclk ports
[[extra_bench]]
top = "handoff_reset_tb"
files = ["tb/handoff_reset_tb.sv"]
plusargs = ["+test=handoff_reset"]
