# track_channel, release 2.2: the partition, laid out from RTL and signed off on its own before the top
include = "signoff/track_channel_r2.limits.toml"
design = "designs/track_channel.json"

# the flow's products; -D flow=FOLDER judges a copy of them
[vars]
flow = "build/flow/track_channel"

[files]
synth = "$flow/synth/netlist.v"
def = "$flow/def/6_final.def"
gds = "$flow/results/ihp-sg13g2/track_channel/base/6_final.gds"

# the bench's figures, which the top's limits bound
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
