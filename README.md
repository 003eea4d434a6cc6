# yachats-tr

yachats-tr is the four-track maximum-likelihood timing recovery slice of a tape drive read channel, in IHP SG13G2 at
140 MHz. Each track takes 8-bit samples from a free-running ADC and returns 6-bit soft decisions to the LDPC decoder,
which runs at half the sample rate. When the decoder fails on a segment, a shared re-timing engine reruns it from a
6,144-sample buffer with the decoder's priors. The design is four hardened copies of the partition `track_channel`
under the top `yachats_tr`, which holds the twelve sample-buffer SRAMs, the re-timing engine, the handoff to the
decoder clock and the register ring.

![yachats_tr routed](doc/images/yachats_tr_routed.png)

The routed top of run 009, made by `make pictures`: the four partitions on the west (track 0 at the south), the twelve
SRAMs in six facing pairs beside them, the engine, handoff and ring in the east column.

## Targets and results

Figures name the run (in `runs/`) and the commit they come from. Both levels are signed off: `signoff run` ended in
SIGNOFF PASS on `signoff/track_channel.toml` and then on `signoff/yachats_tr.toml` in run 009, every mode and corner,
with the figures recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Soft outputs per 1,000 sclk, nominal speed | at least 985 | 989 | bench `+test=workload`, 009, RTL 1ad3025 |
| Re-timing pass, full segment | at most 6,200 cycles | 6,176 | bench `+test=workload`, 009, RTL 1ad3025 |
| Pin-to-pin latency, equal on all tracks | at most 36 sclk | 34 (33 for the second of a pair) | bench `+test=workload`, 009, RTL 1ad3025 |
| Timing loop | at most 18 sclk | 15 | plan, Timing loop |
| Partition cells | 16,000 planned | 14,360 (13,958 logic) | 009, 73b2f87 |
| Top's own cells | 17,000 planned | 27,634 (26,502 logic), over plan (listed in `signoff/pending`) | 009, 73b2f87 |
| Partition outline, utilization | 58% at start | 970.08 x 412.02 um, 63.9% routed | 009, 73b2f87 |
| Die outline, top utilization | 1.6:1, 52% at start | 2,863.20 x 1,795.50 um (1.595:1), 55.9% of the free core routed | 009, 73b2f87 |
| Partition sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS: setup +0.564 ns slow, hold +0.098 ns fast, skew 0.130 ns, IR drop 0.053% | 009, 73b2f87 |
| Top sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS: setup +0.094 ns slow, hold +0.097 ns fast, DRC and LVS clean | 009, 73b2f87 |
| Top clock | skew 0.8 ns across sclk, insertion 5.1 ns at most | skew 0.534 ns across all sclk sinks flat (0.347 ns in sign-off, partitions by their views), insertion 1.891 to 2.425 ns at slow | 009, `check-layout` and sign-off |
| Hold buffers | under 8% of cell area at each level | 0.38% (partition), 1.62% (top) | 009, `check-layout` |
| Flat timing across the levels | 0 or more, every mode and corner | setup +0.300 ns slow, hold +0.100 ns fast (func), +0.107 ns (shift) | 009, `check-flat-timing` |
| Static IR drop | 1% partition, 2% top | 0.053% and 0.317% | 009 |
| Coverage, lines and branches | 90% at each level | 98.6% / 98.1% (partition), 99.6% / 98.6% (top) | 009 |

## RTL freeze

The RTL is frozen at commit 1ad3025, after the register bridge's read path took the register stage that run 008's
report called for. A later RTL change needs a reason from a report, a review or a failing test, and is recorded with it.
At the freeze:

- `track_channel`: 14,360 cells, 13,958 of them logic, 1,694 flops (synthesis of run 009); 63.9% utilization routed,
  58% at the start.
- `yachats_tr`: 27,634 cells of its own, 26,502 of them logic, 6,401 flops, and 16 macros (12 SRAMs and 4 partitions);
  55.9% of the free core routed, 52% at the start.
- Die outline from the planned utilizations and the 1.6 to 1 ratio (`make flow-outline`): 2,863.20 x 1,795.50 um,
  1.595 to 1; partition 970.08 x 412.02 um.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model and channel generator (`model/`), the full-size RTL (`rtl/`, `REL_WINDOW` 20), the
self-checking testbench (`tb/`) passing against the model at both levels, the constraints for both modes at both levels
(`constraints/`), both levels from RTL to GDS with scan, clock trees, hold repair, routing and a routed ECO stage, both
levels signed off (run 009), the top's routed netlist proved equivalent to the RTL by the equivalence step of `tools/` (run 009), the own checks passing on the same layouts (four-state reset, scan shift through all 16
chains, flat timing across the levels, layout and clock figures), and the RTL freeze.

Open, each listed in `signoff/pending` or in run 009's record: the top's cell count over its plan (run 001); the
top's tightest setup path, an SRAM's read data into its track's read register, at +0.094 ns at the slow corner with the
SRAM's access taking 5.46 ns of the period.

## Using it

CI runs `make ci` (through `.ci/run`, which installs what it uses): the reference model's tests, `signoff run --only
lock,design,bench` and `--only coverage,mutants` at both levels, the partition's flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check and an equivalence proof of its netlist, and `signoff
run --early` at both levels. `make signoff` builds both levels from RTL to GDS, runs `signoff run` whole on each (the
partition first) and then the project's own checks (`make checks`); `make pictures` redraws the routed pictures in
`doc/images`. `make help` lists the other targets. Each flow stage saves its database under `build/flow/` and is
rebuilt when the content of its inputs changes, not their dates. From a clean clone, `make signoff` took 48 minutes
on 10 cores and ended in SIGNOFF PASS at both levels (run 009).

The project needs the installed `signoff` command, which is its sign-off, and the tools named in `tools/README.rst`,
which says which tool runs each step. Only a run that ends in SIGNOFF PASS is signed off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and channel generator; `tests/cases/` holds its generated cases |
| `tb/` | top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configuration and hook scripts by level |
| `tools/` | which tool runs each step, and the tool-specific scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
