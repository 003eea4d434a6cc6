# yachats-tr

yachats-tr is the four-track maximum-likelihood timing recovery slice of a tape drive read channel, in IHP SG13G2 at
140 MHz. Each track takes 8-bit samples from a free-running ADC and returns 6-bit soft decisions to the LDPC decoder,
which runs at half the sample rate. When the decoder fails on a segment, a shared re-timing engine reruns it from a
6,144-sample buffer with the decoder's priors. The design is four hardened copies of the partition `track_channel`
under the top `yachats_tr`, which holds the twelve sample-buffer SRAMs, the re-timing engine, the handoff to the
decoder clock and the register ring. Release 1.1 adds an erasure, a soft output of zero reliability, for every symbol
instant that falls in a dropout, built as a functional ECO on release 1.0's routed databases. Release 1.2 makes a
re-timing pass give the decoder the live stream's outputs across dropouts, erasures included, built as a functional
ECO of the top on release 1.1's routed top.

![yachats_tr routed](doc/images/yachats_tr_routed.png)

The routed top of run 014, made by `make pictures`: the four partitions on the west (track 0 at the south), the twelve
SRAMs in six facing pairs beside them, the engine, handoff and ring in the east column. Release 1.1's top has the same
layout, with the ECO'd partitions inside (`doc/images/track_channel_eco_routed.png`).

![yachats_tr release 1.2](doc/images/yachats_tr_eco12_routed.png)

Release 1.2's top after its ECO (run 027, `make eco12-pictures`): the cells that the ECO added outlined in white, all
east of the SRAM column, and the 140 buffers of release 1.1 that it moved out of the SRAMs' pin channels in yellow, in
the trunk channel beside the partitions' pins.

## Targets and results

Release 1.2 is built as a functional ECO of the top on release 1.1's routed top, with release 1.1's partition (runs
021 and 025 to 027). Both levels end in SIGNOFF PASS: the partition on `signoff/track_channel_eco.toml` (release
1.1's, run 016), the top on `signoff/yachats_tr_eco12.toml`, its frozen table included (run 027). Each figure names
the run (in `runs/`) it comes from, and the sign-off figures are recorded in `runs/signoff.csv`. Release 1.1's top,
whose ECO changed no cell, stays SIGNOFF OPEN on its two `tool:` rows as the record of that release.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Soft outputs per 1,000 sclk, nominal speed | at least 985 | 990, detected outputs only | 021, 027 |
| One output for every symbol instant that the accumulator steps over | every one, erasures where the model puts them | bench run `erasures` passes; fails on release 1.0's RTL | 018, 027 |
| A re-timing pass stands for the live stream across dropouts | its k-th output and k-th prior for the segment's k-th valid live output; bench run passes on 1.2, fails on 1.1 | bench run `retime_dropouts` passes, every pass output bit for bit with the model, `SEG_VALID` against the outputs received; 93.1% of pass outputs at the live output's symbol instant; fails on release 1.1's RTL (pass 0, output 490) | 021, 027, `make eco12-against-1.1` |
| Re-timing pass, full segment | at most 6,200 cycles | 6,176 | 021, 027 |
| Pin-to-pin latency, equal on all tracks | at most 36 sclk | 34 (33 for the second of a pair), RTL and routed netlists | 021, 027, hold report |
| Timing loop, interpolant to phase correction | at most 18 sclk | 15 by construction, 9 to 17 measured at the ports | plan; hold report |
| Loop lock at -0.5%, nominal and +0.5% speed with dropouts | every lock, no wrong integrator sign | 946 of 948 locks, no wrong sign (open, see below) | 010, 018 |
| Cells added by the partition's ECO (release 1.1) | at most 90, as the plan derives | 47 | 016 |
| Cells added by the top's ECO (release 1.2) | at most 6,000, as the plan derives | 5,462 (997 registers, 3,557 logic cells of the edit list, 127 clock leaves and twigs, 90 buffers for loads across the SRAM column, 56 for reset, scan enable and fanout, 633 from repair of slew, capacitance and fanout limits, 2 hold cells; 285 removed) | 027 |
| Partition outline | 58% at start, 399,700 um2 at most | 970.08 x 412.02 um, 64.9% routed | 016 |
| Die outline | 1.6:1, 52% at start, 5,141,000 um2 at most | 2,863.20 x 1,795.50 um (1.595:1), 59.0% of the free core routed | 027 |
| Partition sign-off, every mode and corner | SIGNOFF PASS | PASS: setup +0.443 ns slow, hold +0.127 ns fast, skew 0.119 ns, IR drop 0.047%; frozen ports, pins, outline and placement | 016, 020 |
| Top sign-off, every mode and corner | SIGNOFF PASS | PASS: setup +0.117 ns slow, hold +0.054 ns fast, DRC and LVS clean, IR drop 0.262%; frozen ports, pins, pin order, outline and placement (444 listed changes) | 027 |
| Flat timing across the levels | 0 or more, every mode and corner | setup +0.117 ns slow, hold +0.054 ns fast, in both modes | 027, `make eco12-checks` |
| Clock skew | 0.5 ns in a partition, 0.8 ns across sclk | 0.085 ns, 0.743 ns over all sclk sinks flat, SRAM clock pins included | 027, `make eco12-checks` |
| Insertion delay | 5.1 ns at most, sclk and dclk within 0.3 ns at crossings | sclk 1.915 to 2.658 ns at slow over every sink flat; dclk less sclk at crossing endpoints -0.131 to +0.103 ns | 027, `make eco12-checks` |
| Hold buffers | under 8% of cell area at each level | 0.75% (partition), 1.58% (top, 1,165 cells) | 027, hold report |
| Static IR drop | 3% per rail (1% partition, 2% top) | 0.047% and 0.262% | 016, 027 |
| Coverage, lines and branches | 90% at each level | 100% / 99.4% (partition), 99.4% / 98.4% (top) | 018, 021, 027 |
| Mutants caught | sign-off's bars | 90% and 100% control (partition); 96.7% and 100% control (top); 14 of 14 deliberate faults of release 1.2's logic | 018, 021, 027, `make eco12-faults` |
| Power at the workload, typical corner | | 88.2 mW (80.5 mW in release 1.1) | 027, `make eco12-power-table` |
| Power with idle tracks | | 22.95 mW: top logic 20.89, partitions 1.53, SRAMs 0.52 (release 1.0: 14.9 mW) | 027, `make eco12-power-idle` |

## RTL freeze

The RTL is frozen again at commit 9de0b2d, after the loop and clock-gate change that the loop's false lock and the
missing clock gating in the live channel called for (runs 010 and 013, design review C1 to C14). A later RTL change
needs a reason from a report, a review or a failing test, and is recorded with it. Release 1.1's change stays outside
the frozen RTL, as the patch `eco/01-erasure-rtl.patch`. At the freeze, in run 014:

- `track_channel`: 14,382 cells, 13,983 of them logic, 1,702 flops; 64.4% utilization routed, 58% at the start.
- `yachats_tr`: 27,872 cells of its own, 26,710 of them logic, 6,401 flops, and 16 macros (12 SRAMs and 4 partitions);
  56.0% of the free core routed, 52% at the start.
- Outline unchanged from the first freeze: die 2,863.20 x 1,795.50 um, partition 970.08 x 412.02 um.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with the reviews of its loop and clock-gate change, of
the erasure change and of the re-timing change (`doc/design_review.rst`), the bit-exact reference model and channel
generator (`model/`), the full-size RTL (`rtl/`, `REL_WINDOW` 20), the self-checking testbench (`tb/`) passing against
the model at both levels, the constraints for both modes at both levels (`constraints/`), both levels from RTL to
GDS, release 1.0 signed off at both levels (run 014), release 1.1's erasures as patches in `eco/` with the ECO of each
level on release 1.0's routed database (runs 016 and 017) and the partition's ECO signed off, release 1.2's re-timing
over dropouts as patches in `eco/release-1.2` with the ECO of the top on release 1.1's routed top, signed off (run
027), the project's own checks passing on the ECO'd levels (four-state reset, the datapath clock gate edge by edge,
scan shift and scan coverage through all chains with the new registers, flat timing across the levels from sign-off's
netlists and parasitics, layout and clock figures, hold budget), the hand-off views of the three releases with their
checks, the hold report (`doc/hold.rst`) and the integration notes (`doc/integration.rst`). Design review C5 and E2
are closed by release 1.2 on the bench's evidence, and E3 is tested at the ports by its bench run (run 021).

Open, each listed in `signoff/pending`, the design review or the run records:

- Release 1.1's top sign-off ends in SIGNOFF OPEN, not PASS: its ECO changed no cell, so its frozen check stops on a
  final DEF equal to its start, and the goal `cells_added` takes its figure from that check. Both are `tool:` rows in
  `signoff/pending`, with `make eco-frozen-top` in their place (run 017); retried with signoff 1.6d, the check still
  stops the same way. They stand as the record of release 1.1; release 1.2's top is signed off.
- An erasure and a detected output of bit 1 with reliability 0 both read `000000`, so the erasures of a dropout cannot
  be counted at the ports (design review E1). The change keeps every detected value, as it was asked to.
- `SEG_VALID` counts valid soft outputs from `srst_n`, so after a decoder reset alone (`drst_n`) passes cannot be
  placed until the next `srst_n` (design review P3).
- Where the two loops drift more than half a symbol apart, a pass's output stands for a neighbouring instant: 93.1%
  of pass outputs sit at the live output's instant in the bench run, 97.55% in the model's study of segments that
  start locked (plan, Re-timing engine).
- The timing loop misses its acceptance by two locks of 948 at +0.5% speed (run 010, unchanged in runs 018 and 021):
  one acquisition from reset takes longer than the 4,000 samples allowed, and one slip from noise near the
  integrator's limit relocks too late. No track ends on the wrong integrator sign.
- The design has no spare cells, so both ECOs placed their cells on the base layers and a change of metal alone is not
  possible. Release 1.2's ECO also moved 140 buffers of release 1.1 out of the SRAMs' pin channels, which its frozen
  table lists (run 026).
- The top's sclk skew, 0.743 ns of 0.8 ns, is held by resizing clock buffers after the route (the skew step), not by
  the tree builder.
- The flow's timing reads setup up to 0.126 ns worse than sign-off's and the top's hold at the slow corner up to 44 ps
  better (run 011 and the table in run 014); hold at the fast corner, where it binds, agrees within 4 ps.
- The top's tightest setup path at sign-off is an SRAM's read data into its track's read register, +0.117 ns at the
  slow corner; in the flow's own timing it is the engine's marker compare into `x0_q`, +0.088 ns. Hold binds at the
  fast corner at +0.054 ns on scan paths from a checkpoint register into a new `checkpoint_valid_q`.
- The 997 new registers of release 1.2 have no clock gate, so with idle tracks the slice takes 22.95 mW, about 8 mW more
  than release 1.0's 14.9 mW, nearly all of it in the top's logic (run 027).

## Release 1.2

Release 1.2 makes a re-timing pass line up with the live stream across dropouts (plan, Sample buffer and Re-timing
engine). The buffer records a marker byte for each step that the live accumulator takes without a sample (samples are
stored clamped to -127..127, which frees the code 0x80), and the engine steps its own accumulator at each marker, so
the pass gives an erasure wherever its accumulator carries there and takes and discards a prior for it. Each
checkpoint also keeps the count of valid soft outputs before it, which the new register `SEG_VALID` gives, so the
decoder can place a pass in the stream that it received (integration notes, Re-timing passes over dropouts). The
partition is release 1.1's, with its database, views and GDS.

Release 1.1 is signed off, so release 1.2 is built the same way: its RTL, model and bench changes are patches in
`eco/release-1.2`, applied after release 1.1's to a copy in `build/eco12/src` (`make eco12-sources`), and the top's
change is a scripted ECO stage on release 1.1's routed top (`make eco12-yachats_tr`, `flow/eco12_yachats_tr.mk`):

- The edit list comes from the project's own netlist-difference tool, `flow/eco/netlist_patch.py`: 3,557 cells,
  997 registers, 15 changed registers, 453 moved pins and 285 removals, every register's next state proved against
  the new RTL's synthesis before the layout is touched (run 025).
- The stage places the new cells east of the SRAM column, hangs the new registers on leaves of their twins' trees
  (with twigs beside their feeds), stitches them into the scan chains of their own trees, and moves release 1.1's 140
  pass-through buffers out of the SRAMs' pin channels into the trunk channel, which frees the channels' mouths for the
  edit's nets (run 026). After its route it writes its netlist and runs the difference tool again, which must find
  nothing left to edit.
- Skew, setup (sizing only) and hold sessions follow on extracted wires, then fill, GDS and the ECO table
  (`build/.../eco12/eco.txt`): setup +0.065 ns before and +0.088 ns after in the flow's own timing, hold at the fast
  corner +0.105 and +0.053 ns, sclk skew 0.742 and 0.743 ns, insertion 1.923 to 2.665 and 1.915 to 2.658 ns, the top's
  hold cells 13,354 and 13,245 um2 (1.81% and 1.58%). Run 027 gives the cause of each.
- Sign-off: `signoff/yachats_tr_eco12.toml`, with the locked limits, a `[frozen]` table whose start is release 1.1's
  routed top (ports, pins, pin order, outline and placement kept; the removed, moved and resized cells listed by
  `flow/eco/frozen_except.py`, which `make signoff` checks), and its own goals: `cells_added` at most 6,000 and the
  bench figures. SIGNOFF PASS (run 027). The flow's own proof of the ECO'd top against the patched RTL: EQUIVALENT.

Release 1.2 is commit `770f037`. A clean clone of it with an empty build folder ran `make signoff` in 77 minutes and
`make handoff check-views` in under two (run 028): release 1.0 and release 1.1's ECOs rebuilt, their final DEFs equal
byte for byte to runs 015, 016 and 017's, release 1.2's ECO of the top equal to run 027's, SIGNOFF PASS on
`track_channel_eco` and on `yachats_tr_eco12` with their records compared, `eco12-checks PASS`, both equivalence
proofs EQUIVALENT, and the hand-off views of the three releases checked. `make signoff-1.1` keeps release 1.1 as
released.

## Release 1.1

Release 1.1 gives the decoder one soft output for every symbol instant. A symbol whose instant falls in a dropout,
where release 1.0 gave nothing, now leaves as an erasure (`000000`, zero reliability) at the latency a detected symbol
would have had, so the decoder's deskew stays aligned (plan, Erasures). Detected outputs, the loop and the engine are
as in release 1.0.

Release 1.0 was signed off and handed over, so the change is built as a functional ECO, and release 1.0's RTL,
scripts and constraints are untouched. The RTL, model, bench and check changes are the patches in `eco/`, which `make
eco-sources` applies to a copy of the project in `build/eco/src`. `make eco-track_channel` places the 47 cells that the
change needs on release 1.0's routed partition, in free sites beside their logic with every other cell in place,
routes them incrementally and repairs hold (run 016). `make eco-yachats_tr` times release 1.0's routed top with the
new partition views, found nothing to repair, and streams the GDS with the new partitions (run 017). Each level has
its own sign-off configuration, `signoff/track_channel_eco.toml` and `signoff/yachats_tr_eco.toml`, with the same
locked limits, a frozen table against release 1.0's routed layout and its own targets.

Release 1.1 is commit aa581a1. From a clean clone of it with an empty build folder, `make signoff` and then `make
handoff check-views` ran in 57 minutes on 8 cores (run 020). Release 1.0's final DEFs came out equal byte for byte to
run 015's, and the ECO'd levels' to runs 016 and 017's. The partition ended in SIGNOFF PASS and the top in SIGNOFF
OPEN, on the two `tool:` rows alone, both with the record compared. Every own check, both equivalence proofs and every
hand-off view of both releases passed. An earlier release run of commit ca55f63 failed because `make signoff` did not
synthesize the patched top (run 019).

To rebuild release 1.1, clone aa581a1 and run `make signoff`, then `make handoff check-views`: the views of release
1.1 land in `build/handoff_eco/`, those of release 1.0 in `build/handoff/`. To rebuild release 1.0 alone, clone
edcca78 and run the same two commands there, or run `make signoff-1.0` in release 1.1's clone.

## Release 1.0

Release 1.0 is commit edcca78. From a clean clone of it with an empty build folder, `make signoff` and then
`make handoff check-views` rebuilt both levels and their hand-off views in 57 minutes on 8 cores (run 015): SIGNOFF PASS
at both levels with the record compared, every own check passing, every view checked, and every sign-off figure equal
to run 014's. To rebuild it, clone that commit and run the same two commands, whose figures were the README's table
there. In later commits `make signoff-1.0` and `make handoff` still build and check release 1.0's levels, and the ECOs
start from the same databases.

## Using it

CI runs `make ci` (through `.ci/run`, which installs what it uses): the partition's flow through global placement
with its constraint, macro and supply checks, the floorplan and scan check and an equivalence proof of its netlist,
`signoff run --early` at both levels, and then, on release 1.2's patched sources, the reference model's tests and
`signoff run --only lock,design,bench` and `--only coverage,mutants` of release 1.1's partition and release 1.2's
top. `make signoff` rebuilds release 1.0's levels from RTL to GDS, applies release 1.1's ECO of each and release 1.2's
ECO of the top, runs `signoff run` whole on release 1.1's partition and release 1.2's top, and then the project's own
checks on them (`make eco12-checks`) and the flow's equivalence proofs. `make signoff-1.1` and `make signoff-1.0`
keep the earlier releases as released. After it, `make handoff` writes the hand-off views, release 1.0's into
`build/handoff/LEVEL/`, release 1.1's into `build/handoff_eco/LEVEL/` and release 1.2's top into
`build/handoff_eco12/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode), and `make check-views`
checks them. These views are built, never committed. `make eco-hold-report`, `make eco-power-table`, `make
eco-faults` and their `eco12-` twins give the figures of the hold report and the run records, `make eco12-power-idle`
release 1.2's power with idle tracks, `make eco12-pictures` the picture of its top, and `make eco12-frozen-except`
the list of its frozen table (`make signoff` checks that the committed list is the ECO's); `make help` lists every
target. Each flow stage saves its database under `build/flow/` and is rebuilt when the content of its inputs
changes, not their dates.

The project needs the installed `signoff` command, which is its sign-off, and the tools named in `tools/README.rst`,
which says which tool runs each step. Only a run that ends in SIGNOFF PASS is signed off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, hold report, integration notes, pictures |
| `eco/` | release 1.1's and release 1.2's (`eco/release-1.2`) patches to the RTL, model, bench and checks, and the make rules that apply them |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, loop check and channel generator; `tests/cases/` holds its generated cases |
| `tb/` | top-level testbench |
| `tests/` | the model's tests, the generated cases, and deliberate faults of the erasure logic (`tests/faults/`) and of release 1.2's logic (`tests/faults/release-1.2/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configuration and hook scripts by level, the hand-off views, release 1.1's and release 1.2's ECO stages and the netlist-difference tool (`flow/eco/`) |
| `tools/` | which tool runs each step, and the tool-specific scripts |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
