# yachats_tr, release 2.1: the erasure code as a metal-only ECO on release 2.0's routed top, with the
# ECO'd partitions, held to release 2.0's limits
include = "signoff/yachats_tr_r2.limits.toml"
design = "designs/yachats_tr_eco21.json"

# a large top: every tool gets twice its time-out
patience = 2

# dclk is sclk divided by two at the generator, edge-aligned within 0.2 ns at the pins
related_clocks = [["sclk", "dclk"]]

# the ECO's products beside release 2.0's, which the frozen check compares them with
[vars]
flow = "build/flow/yachats_tr"
views = "build/flow/track_channel/views_eco21"
partition = "build/flow/track_channel"

[files]
synth = "$flow/synth_eco21/netlist.v"
def = "$flow/def/eco21/6_final.def"
gds = "$flow/results/ihp-sg13g2/yachats_tr/eco21/6_final.gds"

# Kept from release 2.0, whose ports, pins, pin order and outline are release 1.2's: every cell in
# its place, fill included, the ports, pin shapes and order, the outline, and the masks above
# Metal3. Left out: netlist and logic, which the change alters by design.
[frozen]
start = "$flow/def/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change is routed on Metal2 and Metal3 with Via1 and Via2 and pin access on Metal1 (plan, Release 2.1 as a metal-only ECO); Metal4 and above keep release 2.0's wires, and TopMetal1 and TopMetal2 carry only power"

# the ECO's own target: the nets that the plan counts for the change
[[goal]]
figure = "nets_rerouted"
max = 21

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "track_channel"
lef = "$views/track_channel.lef"
gds = "$partition/results/ihp-sg13g2/track_channel/eco21/6_final.gds"
report = "build/signoff/track_channel_eco21/report.json"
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
