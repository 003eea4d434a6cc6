# yachats-tr

yachats-tr is the four-track maximum-likelihood timing recovery slice of a tape drive read channel, in IHP SG13G2 at
140 MHz. Each track takes 8-bit samples from a free-running ADC and returns 6-bit soft decisions to the LDPC decoder,
which runs at half the sample rate, with an erasure for every symbol instant that falls in a dropout. When the decoder
fails on a segment, a shared re-timing engine reruns it from a 6,144-sample buffer with the decoder's priors, dropouts
included. The design is four hardened copies of the partition `track_channel` under the top `yachats_tr`, which holds
the twelve sample-buffer SRAMs, the re-timing engine, the handoff to the decoder clock and the register ring.

The current release is 2.1. It gives the erasure a code of its own: a detected output of reliability 0 now leaves as
reliability 1 with its decision, so `000000` stands only for an erasure or a pass's padding, and the decoder can count
a dropout's erasures at the ports. Release 2.1 is a metal-only ECO on release 2.0's routed partition and top, built on
their spare cells. Releases 1.0 to 2.0 are described in `doc/releases.rst`.

![yachats_tr release 2.1](doc/images/yachats_tr_eco21_routed.png)

Release 2.1's routed top (run 033, `make eco21-pictures`): the four partitions on the west, the twelve SRAMs beside
them, the logic in the east column; the seven spare cells of the east column's group 11 that the ECO uses in cyan, and
the wires of its 21 changed nets in yellow. The partition's picture is `doc/images/track_channel_eco21_routed.png`.

## Release 2.1

The plan (`doc/plan.rst`, Release 2.1 as a metal-only ECO) derives the logic, the spare cells, the changed nets and the
masks; its review is in `doc/design_review.rst` (K1 to K12, E1 closed). Release 2.0's RTL, scripts and constraints
are unchanged: the RTL, model, bench and check changes are the patches in `eco/release-2.1`, which `make eco21-sources`
applies to a copy in `build/eco21/src`, and the ECO is a scripted stage (`flow/eco21`) on release 2.0's routed
databases, which `make` still builds with DEFs equal byte for byte to run 031's. Sign-off: `signoff/track_channel_eco21.toml`
and `signoff/yachats_tr_eco21.toml`, each with its level's locked limits of release 2.0, a `[frozen]` table that keeps
release 2.0's base layers, ports, pins, pin order and outline and holds Metal4 and above, and its own goal on the
nets rerouted.

Release 2.1 is commit `a196f86`. A clean clone of it, with an empty build folder and an empty home folder, ran `make
signoff` in 91 minutes, `make signoff-1.2` beside it in 47 and then `make handoff-2.1` (run 034): release 2.0's DEFs
equal byte for byte to run 031's, the ECO'd DEFs to run 033's, SIGNOFF PASS on `track_channel_eco21` and
`yachats_tr_eco21` with their records compared, every own check, the LEF comparison and the ECO's fault passing,
releases 1.0 to 1.2 rebuilt as released, and all 8 view checks passing. The commits after it change only documents.
To rebuild release 2.1, clone that commit and run `make signoff`, `make signoff-1.2` and `make handoff-2.1`.

| Target | Specification | Release 2.1 | Run |
| --- | --- | --- | --- |
| The erasure's code | `000000` is never a detected output at `soft_*` and `rt_*`, every detected output keeps its decision | bench run `erasures` counts each dropout's erasures from the ports (3,624 on `soft_*`, 1,617 on `rt_*`) against the model, finds no detected `000000` and reaches 121 and 50 floored outputs; it fails on release 2.0's RTL | 033 |
| Metal-only change | no cell added, removed, moved or resized; base layers kept; Metal4, Metal5, Via3, Via4 and the top metals held | sign-off's `frozen` at both levels: 0 changes on the base layers and the eight held layers; the change is on Metal1 to Metal3, Via1 and Via2 | 033 |
| Nets rerouted | at most the plan's count, 15 and 21 | 15 in the partition, 21 at the top | 033 |
| Spare cells | the fix from spares alone | 5 of 195 used in the partition (group 3), 7 of 442 at the top (east group 11); 190 and 435 left | 033 |
| Partition sign-off | SIGNOFF PASS | PASS: setup +0.572 ns slow, hold +0.120 ns fast, IR drop 0.056% | 033 |
| Top sign-off | SIGNOFF PASS | PASS: setup +0.070 ns slow, hold +0.116 ns fast, DRC and LVS clean, IR drop 0.254% | 033 |
| Power at the workload, typical corner | 78.0 mW at the top, 14.5 mW in the partition | 69.29 mW; 13.80 mW | 033 |
| Equivalence with the patched RTL | EQUIVALENT at each ECO'd level | EQUIVALENT at both levels | 033 |
| The ECO's deliberate fault | caught by the bench on gates | bit 4 of the zero detect left on its tie fails sign-off's `gatesim` (`make eco21-fault`) | 033 |
| Bench at both levels | 985 soft outputs per 1,000 cycles, a pass in 6,200 cycles, latency 36 | 990, 6,176 cycles, latency 34 and 33, 93.1% of pass outputs aligned, on RTL and gates | 033 |
| Coverage and mutants | 90% of lines and branches; sign-off's mutant bars | 100% and 99.4% (partition), 99.4% and 97.6% (top); mutants 27 of 30 and 20 of 20 in control at both levels, none surviving in the new logic | 033 |
| Clock tree | sclk skew 0.8 ns flat, 0.5 ns in a partition; insertion 5.1 ns | release 2.0's tree: 0.687 ns flat, 0.119 ns in a partition, 1.785 to 2.472 ns | 033 |
| Hold buffers | under 8% of cell area at each level | 0.69% and 1.88%, release 2.0's | 033 |
| Starting utilization | 58% and 52% | 58.6%; 55.4% at the top, not met (listed) | 031 |
| Hand-off views | `make handoff-2.1`; LEF pins and obstructions as release 2.0's | 8 of 8 view checks PASS; pins and obstructions equal at both levels | 033, 034 |
| Older releases | release 2.0's DEFs equal to run 031's; releases 1.0 to 1.2 as released | `make check-release-2.0` PASS; `make signoff-1.2` PASS from a clean clone | 033, 034 |

## Open

Each is listed in `signoff/pending`, the design review or a run record:

- The top's starting utilization is 55.4% at the floorplan, against 52%: the die outline is release 1.2's and frozen,
  and it holds release 1.2's logic, the clock gates and the spares (`top_start_utilization`).
- Sign-off's surviving mutant 21 of the top, bit 5 of the count that `SEG_VALID` takes at a freeze stuck at 0, is
  caught by no bench run, and `make check-gate-top-faults` ends FAIL on its deliberate fault: the branch needs a freeze
  in the cycle of the segment's first count write, which no search of the model's writer reached (`gate_fault_05`).
- The timing loop misses its acceptance by two locks of 948 at +0.5% speed (`loop_lock`).
- On `rt_data` the last erasures of a short segment that ends in a dropout run into the padding, which reads
  `000000` as the specification gives it (design review K3).
- After a decoder reset alone (`drst_n`) passes cannot be placed until the next `srst_n` (design review P3), and 93.1%
  of pass outputs sit at the live output's instant (plan, Re-timing engine).

## Building

CI runs `make ci` through `.ci/run`, which installs what it uses: the partition's flow through global placement with
its checks and an equivalence proof, `signoff run --early` at both levels, the model's tests, sign-off's lock, design,
bench, coverage and mutants of release 2.0 (`signoff/*_r2.toml`), and lock, design and bench of release 2.1 on the
patched copy (`make eco21-bench`).

- `make signoff` builds release 2.1: release 2.0's levels from RTL to GDS with their DEFs checked against run 031's,
  the ECO of both levels, a whole `signoff run` of `track_channel_eco21` and then `yachats_tr_eco21`, the project's own
  checks on release 2.1's layouts (`make eco21-checks`: reset, the datapath gate, the top's gates against release 1.2,
  scan, scan coverage, flat timing, layout and clocks, spares used and left), the LEF comparison and the ECO's
  deliberate fault.
- `make handoff-2.1` writes release 2.1's hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each
  mode) into `build/handoff_eco21` and checks them; `make handoff check-views` does the same for release 2.0.
- `make signoff-2.0` signs off release 2.0 again, and `make signoff-1.2` rebuilds releases 1.0 to 1.2 as released.
- `make help` lists every target.

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), and the
tools named in `tools/README.rst`, which says which tool runs each step. Documents are in `doc/` (plan, ports and
registers, design review, integration notes, hold report, release notes) and run records in `runs/`.
