# yachats_tr, release 3.0: the top of release 2.1 in another outline. It is held to every limit of
# the top and to release 2.0's bound on power; only the outline goal differs from the top's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the planned 17,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

# sclk divided by two at the generator
[[timing.clock]]
name = "dclk"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.43]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# west: samples from the front end, on sclk
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]

# east: priors from the decoder, on dclk
[[timing.port]]
name = "prior_*"
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

# east: soft outputs to the decoder, on dclk
[[timing.port]]
name = "soft_*"
modes = ["func"]
output_ns = [0.0, 7.1]

# east: re-timing output, on dclk
[[timing.port]]
name = "rt_*"
modes = ["func"]
output_ns = [0.0, 7.1]

# north: register ring, on rclk
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# throughput and latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_soft_per_kcycle"
min = 985

[[goal]]
figure = "bench_rt_pass_cycles"
max = 6200

[[goal]]
figure = "bench_latency_cycles"
max = 36

# power at the workload, typical corner, the four partitions counted with their own runs
[[goal]]
figure = "power_mw"
max = 78.0

# outline: 52% starting utilization of the core less the partitions for release 2.1's top, which
# starts at 55.4% (1,839,000 um2 of cells and SRAMs) in release 1.2's outline, 1.6 to 1
[[goal]]
figure = "die_area_um2"
max = 5370000                  # about 2,931 x 1,832 um
