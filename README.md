# yachats-tr

yachats-tr is the four-track maximum-likelihood timing recovery slice of a tape drive read channel, in IHP SG13G2 at
140 MHz. Each track takes 8-bit samples from a free-running ADC and returns 6-bit soft decisions to the LDPC decoder,
which runs at half the sample rate, with an erasure for every symbol instant that falls in a dropout. When the decoder
fails on a segment, a shared re-timing engine reruns it from a 6,144-sample buffer with the decoder's priors, dropouts
included. The design is four hardened copies of the partition `track_channel` under the top `yachats_tr`, which holds
the twelve sample-buffer SRAMs, the re-timing engine, the handoff to the decoder clock and the register ring.

The current release is 2.2. It mends the handoff's reset: an `srst_n` asserted alone during a re-timing pass with priors
no longer lets `prior_ready` take a word after the assertion, and the registers that feed `rt_valid` and `rt_data` take
that reset on an sclk edge, so those pins change only at dclk edges, while `prior_ready` falls with the assertion
itself. Release 2.2 holds release 2.1's erasure code, now in the RTL itself, and lays both levels out again from RTL in
release 2.0's outline and floorplan. Releases 1.0 to 2.1 are described in `doc/releases.rst`.

![yachats_tr release 2.2](doc/images/yachats_tr_routed.png)

Release 2.2's routed top (run 035, `make pictures`): the four partitions on the west, the twelve SRAMs beside them,
the logic in the east column, the spare cells in cyan and the clock gates in white. The partition's picture is
`doc/images/track_channel_routed.png`.

## Release 2.2

The plan (`doc/plan.rst`, Handoff to dclk) gives the rule and the registers that it covers, and the ports and registers
document (`doc/interface.rst`, Resets) the ports while `srst_n` is asserted. The RTL holds release 2.1's patches and the
repair; the top's bench is the locked one, and the repair has a bench of its own beside it, `tb/handoff_reset_tb.sv`,
which `make handoff-reset` runs on the RTL and on release 2.1's handoff, where it must fail. Sign-off:
`signoff/track_channel_r2.toml` and `signoff/yachats_tr_r2.toml`, with the locked limits of release 2.0 and the top's
`[frozen]` table of release 1.2's footprint.

Release 2.2 is commit `8f2e1d0`. A clean clone of it, with an empty build folder and an empty home folder, ran `make
signoff` in 71 minutes, `make signoff-1.2` beside it in 40 and then `make handoff check-views` (run 036): final DEFs
equal byte for byte to run 035's, SIGNOFF PASS on `track_channel_r2` and `yachats_tr_r2` with the lock and records
compared, every own check and the handoff reset bench passing, releases 1.0 to 1.2 rebuilt as released, and all 8 view
checks passing. The commits after it change only documents. To rebuild release 2.2, clone that commit and run `make
signoff`, `make signoff-1.2` and `make handoff check-views`.

Release 2.1's ECO stage (`flow/eco21`, `eco/eco21.mk`), its patches (`eco/release-2.1`) and its configurations
(`signoff/*_eco21.toml`) stay in the tree, outside the build and CI; they run at release 2.1's commit, `a196f86`.

| Target | Specification | Release 2.2 | Run |
| --- | --- | --- | --- |
| `prior_ready` at `srst_n` | 0 from the assertion, no word taken at the next dclk edge | `make handoff-reset`: 0 3 ps after each of 12 assertions and at every later edge; release 2.1's handoff fails it (23 failures) | 035 |
| dclk pins at `srst_n` | their registers' inputs change only at sclk edges | the word at each dclk edge up to the next after the assertion equals a run without reset for six points of a dclk period on both phases; release 2.1's handoff fails it at three points | 035 |
| Partition sign-off | SIGNOFF PASS | PASS: setup +0.542 ns slow, hold +0.127 ns fast, IR drop 0.047% | 035, 036 |
| Top sign-off | SIGNOFF PASS | PASS: setup +0.043 ns slow, hold +0.135 ns fast, DRC and LVS clean, IR drop 0.253%; the reset's new paths at +2.12 ns or more (setup) and +0.47 ns (hold) | 035, 036 |
| Power at the workload, typical corner | 78.0 mW at the top, 14.5 mW in the partition | 69.33 mW; 13.77 mW | 035 |
| Bench at both levels | 985 soft outputs per 1,000 cycles, a pass in 6,200 cycles, latency 36 | 990, 6,176 cycles, latency 34 and 33, 93.1% of pass outputs aligned, on RTL and gates | 035 |
| The erasure's code | `000000` is never a detected output | bench run `erasures`: no detected `000000`, 121 and 50 floored outputs | 035 |
| Coverage and mutants | 90% of lines and branches; sign-off's mutant bars | 100% and 99.4% (partition), 99.4% and 97.7% (top); mutants 27 of 30 and 20 of 20 in control at both levels, the survivors those of release 2.0 | 035 |
| Clock tree | sclk skew 0.8 ns flat, 0.5 ns in a partition; insertion 5.1 ns | 0.669 ns flat, 0.100 ns in a partition, 1.788 to 2.457 ns | 035 |
| Hold buffers | under 8% of cell area at each level | 0.77% and 2.06% | 035 |
| Starting utilization | 58% and 52% | 58.5%; 55.4% at the top, not met (listed) | 035 |
| Deliberate faults | each caught by a bench run | `make faults`: 21 of 21 caught | 035 |
| Hand-off views | `make handoff check-views` | 8 of 8 view checks PASS | 035, 036 |

## Open

Each is listed in `signoff/pending`, the design review or a run record:

- The top's starting utilization is 55.4% at the floorplan, against 52%: the die outline is release 1.2's and frozen,
  and it holds release 1.2's logic, the clock gates and the spares (`top_start_utilization`).
- The handoff reset bench stops rclk while `srst_n` is low, so that its runs line up cycle for cycle, and the FIFO's
  `space` register, now reset on an edge, cannot be seen at the ports apart from the other changes, since
  `prior_ready` is held at 0 during the reset.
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
bench, coverage and mutants at both levels (`signoff/*_r2.toml`), and the handoff reset bench (`make handoff-reset`).
A clean clone passed it in 10 minutes on 8 threads.

- `make signoff` builds release 2.2: both levels from RTL to GDS, a whole `signoff run` of `track_channel_r2` and then
  `yachats_tr_r2`, the project's own checks (`make checks`: reset, the datapath gate, the top's gates against release
  1.2, scan, scan coverage, flat timing, layout and clocks, spares) and the handoff reset bench.
- `make handoff check-views` writes the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist,
  SPEF, SDC of each mode) into `build/handoff` and checks them.
- `make faults` plants the deliberate faults of the erasure and re-timing logic, and `make signoff-1.2` rebuilds
  releases 1.0 to 1.2 as released, whose footprint the top's sign-off keeps.
- `make help` lists every target.

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), and the
tools named in `tools/README.rst`, which says which tool runs each step. Documents are in `doc/` (plan, ports and
registers, design review, integration notes, hold report, release notes) and run records in `runs/`.
