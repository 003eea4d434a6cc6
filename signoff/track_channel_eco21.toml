# track_channel, release 2.1: the erasure code as a metal-only ECO on release 2.0's routed partition,
# held to release 2.0's limits
include = "signoff/track_channel_r2.limits.toml"
design = "designs/track_channel_eco21.json"

# the ECO's products beside release 2.0's, which the frozen check compares them with
[vars]
flow = "build/flow/track_channel"

[files]
synth = "$flow/synth_eco21/netlist.v"
def = "$flow/def/eco21/6_final.def"
gds = "$flow/results/ihp-sg13g2/track_channel/eco21/6_final.gds"

# Kept from release 2.0: every cell in its place, fill included, the ports, pin shapes and order,
# the outline, and the masks above Metal3. Left out: netlist and logic, which the change alters by
# design (spare cells joined to the logic, the soft-output register's bit 0 on a new input).
[frozen]
start = "$flow/def/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change is routed on Metal2 and Metal3 with Via1 and Via2 and pin access on Metal1 (plan, Release 2.1 as a metal-only ECO); Metal4 and above keep release 2.0's wires and power"

# the ECO's own targets: the nets that the plan counts for the change, and the bench's figures
[[goal]]
figure = "nets_rerouted"
max = 15

[[goal]]
figure = "bench_soft_per_kcycle"
min = 985

[[goal]]
figure = "bench_latency_cycles"
max = 36

[[goal]]
figure = "bench_rt_pass_cycles"
max = 6200

# the top's SRAMs, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/track_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_channel/shift.sdc"]

# port budgets of the partition, shares of the top's: see doc/plan.rst, Clock tree and hold
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [-0.65, 3.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "soft_*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 20

[[timing.port]]
name = "buf_*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 20

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 20

[[timing.port]]
name = "lp_*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

# scan outputs leave a lockup latch and feed only the top's next scan register
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 20

# scan shift on tclk: functional ports are held to a half period of tclk
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.65, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "soft_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 20

[[timing.port]]
name = "buf_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 20

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 20

[[timing.port]]
name = "lp_*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

# the clock and the other unbudgeted inputs
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

# lockup latches at the end of each scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the scan chains, open while their clock is low, so that the top's next register may sit on another tree"

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"
