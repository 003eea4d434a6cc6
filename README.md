# yachats-tr

yachats-tr is the four-track maximum-likelihood timing recovery slice of a tape drive read channel, in IHP SG13G2 at
140 MHz. Each track takes 8-bit samples from a free-running ADC and returns 6-bit soft decisions to the LDPC decoder,
which runs at half the sample rate. When the decoder fails on a segment, a shared re-timing engine reruns it from a
6,144-sample buffer with the decoder's priors. The design is four hardened copies of the partition `track_channel`
under the top `yachats_tr`, which holds the twelve sample-buffer SRAMs, the re-timing engine, the handoff to the
decoder clock and the register ring.

![yachats_tr routed](doc/images/yachats_tr_routed.png)

The routed top of run 014, made by `make pictures`: the four partitions on the west (track 0 at the south), the twelve
SRAMs in six facing pairs beside them, the engine, handoff and ring in the east column.

## Targets and results

Both levels are signed off: `signoff run` ended in SIGNOFF PASS on `signoff/track_channel.toml` and then on
`signoff/yachats_tr.toml` in run 014, every mode and corner, with the figures recorded in `runs/signoff.csv`. Each
figure names the run (in `runs/`) it comes from. Run 014 built both levels at commit bff10d1 (RTL at 9de0b2d), and the release run 015 rebuilt them from a clean clone of edcca78 with the same figures.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Soft outputs per 1,000 sclk, nominal speed | at least 985 | 990 | 014, bench `+test=workload` |
| Re-timing pass, full segment | at most 6,200 cycles | 6,176 | 014, bench |
| Pin-to-pin latency, equal on all tracks | at most 36 sclk | 34 (33 for the second of a pair), RTL and routed netlists | 014, bench and hold report |
| Timing loop, interpolant to phase correction | at most 18 sclk | 15 by construction, 9 to 17 measured at the ports | plan; 014, hold report |
| Loop lock at -0.5%, nominal and +0.5% speed with dropouts | every lock, no wrong integrator sign | 946 of 948 locks, no wrong sign (open, see below) | 010 |
| Partition cells | 16,000 planned | 14,382 (13,983 logic) | 014 |
| Top's own cells | 27,600 planned (17,000 estimated in the requirements) | 27,872 (26,710 logic) | 014 |
| Partition outline | 58% at start, 399,700 um2 at most | 970.08 x 412.02 um, 64.4% routed | 014 |
| Die outline | 1.6:1, 52% at start, 5,141,000 um2 at most | 2,863.20 x 1,795.50 um (1.595:1), 56.0% of the free core routed | 014 |
| Partition sign-off, every mode and corner | SIGNOFF PASS | setup +0.672 ns slow, hold +0.127 ns fast, skew 0.104 ns, IR drop 0.045% | 014 |
| Top sign-off, every mode and corner | SIGNOFF PASS | setup +0.058 ns slow, hold +0.106 ns fast, DRC and LVS clean, IR drop 0.258% | 014 |
| Flat timing across the levels | 0 or more, every mode and corner | setup +0.058 ns slow, hold +0.105 ns fast, in both modes | 014, `check-flat-timing` |
| Clock skew | 0.5 ns in a partition, 0.8 ns across sclk | 0.072 ns, 0.742 ns over all sclk sinks flat, SRAM clock pins included | 014, `check-layout` |
| Insertion delay | 5.1 ns at most, sclk and dclk within 0.3 ns at crossings | sclk 1.923 to 2.665 ns at slow over every sink flat; dclk less sclk at crossing endpoints -0.137 to +0.065 ns | 014, `check-layout` |
| Hold buffers | under 8% of cell area at each level | 0.75% (partition), 1.81% (top) | 014, hold report |
| Static IR drop | 3% per rail (1% partition, 2% top) | 0.045% and 0.258% | 014 |
| Coverage, lines and branches | 90% at each level | 100% / 98.8% (partition), 99.6% / 98.4% (top) | 014 |
| Mutants caught | sign-off's bars | 90% (27 of 30) and 100% control (partition); 96.7% and 95% (top) | 014 |
| Power at the workload, typical corner | | 79.7 mW (95.3 mW in run 009) | 014, `make power-table` |
| Power with idle tracks | | 14.9 mW (64.4 mW on run 009's layouts), 0.38 mW a partition (12.9 mW) | 014, `make power-idle` |

## RTL freeze

The RTL is frozen again at commit 9de0b2d, after the loop and clock-gate change that the loop's false lock and the
missing clock gating in the live channel called for (runs 010 and 013, design review C1 to C14). A later RTL change
needs a reason from a report, a review or a failing test, and is recorded with it. At the freeze, in run 014:

- `track_channel`: 14,382 cells, 13,983 of them logic, 1,702 flops; 64.4% utilization routed, 58% at the start.
- `yachats_tr`: 27,872 cells of its own, 26,710 of them logic, 6,401 flops, and 16 macros (12 SRAMs and 4 partitions);
  56.0% of the free core routed, 52% at the start.
- Outline unchanged from the first freeze: die 2,863.20 x 1,795.50 um, partition 970.08 x 412.02 um.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with the review of its loop and clock-gate change
(`doc/design_review.rst`), the bit-exact reference model and channel generator (`model/`), the full-size RTL (`rtl/`,
`REL_WINDOW` 20), the self-checking testbench (`tb/`) passing against the model at both levels, the constraints for both
modes at both levels (`constraints/`), both levels from RTL to GDS with scan, clock trees, hold repair, routing and a
routed ECO stage, both levels signed off (run 014), the project's own checks passing on the same layouts (four-state
reset, the datapath clock gate edge by edge, scan shift through all 16 chains, flat timing across the levels from
sign-off's netlists and parasitics, layout and clock figures), the hand-off views with their checks (`make handoff`,
`make check-views`), the hold report (`doc/hold.rst`) and the integration notes (`doc/integration.rst`).

Open, each listed in `signoff/pending` or in the run records:

- The timing loop misses its acceptance by two locks of 948 at +0.5% speed (run 010): one acquisition from reset takes
  longer than the 4,000 samples allowed, and one slip from noise near the integrator's limit relocks too late. No track
  ends on the wrong integrator sign. Rounding to nearest, KI 13 and a phase accumulator that runs through dropouts took
  the misses from 102 to 2; KI 12, other KP values and wider integrators did worse.
- The re-timing engine reads the buffer without its dropouts, so its accumulator still meets a phase jump at each one
  (design review C5), and symbols lost in a dropout are not reported to the decoder (C4).
- The flow's timing reads setup up to 0.126 ns worse than sign-off's and the top's hold at the slow corner up to 44 ps
  better (run 011 and the table in run 014); hold at the fast corner, where it binds, agrees within 4 ps.
- The top's tightest setup path, an SRAM's read data into its track's read register, has +0.058 ns at the slow
  corner, with the SRAM's access taking 5.46 ns of the 7.14 ns period.

## Release 1.0

Release 1.0 is commit edcca78. From a clean clone of it with an empty build folder, `make signoff` and then
`make handoff check-views` rebuilt both levels and their hand-off views in 57 minutes on 8 cores (run 015): SIGNOFF PASS
at both levels with the record compared, every own check passing, every view checked, and every sign-off figure equal
to run 014's. To rebuild it, clone that commit and run the same two commands; the README's figures are those of runs
014 and 015.

## Using it

CI runs `make ci` (through `.ci/run`, which installs what it uses): the reference model's tests, `signoff run --only
lock,design,bench` and `--only coverage,mutants` at both levels, the partition's flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check and an equivalence proof of its netlist, and `signoff
run --early` at both levels. `make signoff` builds both levels from RTL to GDS, runs `signoff run` whole on each (the
partition first) and then the project's own checks (`make checks`). After it, `make handoff` writes the hand-off views
of both levels into `build/handoff/LEVEL/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode) and
`make check-views` checks them. These views are built, never committed. `make hold-report`, `make power-table`,
`make power-idle` and `make correlation` give the figures of the hold report and the run records; `make help` lists
every target. Each flow stage saves its database under `build/flow/` and is rebuilt when the content of its inputs
changes, not their dates.

The project needs the installed `signoff` command, which is its sign-off, and the tools named in `tools/README.rst`,
which says which tool runs each step. Only a run that ends in SIGNOFF PASS is signed off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, hold report, integration notes, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, loop check and channel generator; `tests/cases/` holds its generated cases |
| `tb/` | top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configuration and hook scripts by level, and the hand-off views |
| `tools/` | which tool runs each step, and the tool-specific scripts |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
