# yachats-tr

yachats-tr is the four-track maximum-likelihood timing recovery slice of a tape drive read channel, in IHP SG13G2 at
140 MHz. Each track takes 8-bit samples from a free-running ADC and returns 6-bit soft decisions to the LDPC decoder,
which runs at half the sample rate. When the decoder fails on a segment, a shared re-timing engine reruns it from a
6,144-sample buffer with the decoder's priors. The design is four hardened copies of the partition `track_channel`
under the top `yachats_tr`, which holds the twelve sample-buffer SRAMs, the re-timing engine, the handoff to the
decoder clock and the register ring. Release 1.1 adds an erasure, a soft output of zero reliability, for every symbol
instant that falls in a dropout, built as a functional ECO on release 1.0's routed databases. Release 1.2, in work,
makes a re-timing pass give the decoder the live stream's outputs across dropouts, erasures included, as a
functional ECO of the top on release 1.1's routed top.

![yachats_tr routed](doc/images/yachats_tr_routed.png)

The routed top of run 014, made by `make pictures`: the four partitions on the west (track 0 at the south), the twelve
SRAMs in six facing pairs beside them, the engine, handoff and ring in the east column. Release 1.1's top has the same
layout, with the ECO'd partitions inside (`doc/images/track_channel_eco_routed.png`).

## Targets and results

Release 1.1 is built as an ECO of both levels on release 1.0's routed databases (runs 016 and 017). The partition's ECO
ended in SIGNOFF PASS on `signoff/track_channel_eco.toml`, its frozen table included. The top's ECO changed no cell,
so its layout is release 1.0's, and `signoff/yachats_tr_eco.toml` passes every check but the frozen check and the goal
that takes its figure from it, which the sign-off command cannot run on a layout equal to its start. Those two stand
open as `tool:` rows in `signoff/pending`, with `make eco-frozen-top` in their place, so the top's verdict is SIGNOFF
OPEN and the top of release 1.1 is not signed off by the command's verdict. Each figure names the run (in `runs/`) it
comes from, and the figures are recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Soft outputs per 1,000 sclk, nominal speed | at least 985 | 990, detected outputs only | 018, bench `+test=workload` |
| One output for every symbol instant that the accumulator steps over | every one, erasures where the model puts them | bench run `erasures` passes (12,785 to 12,906 detected and 2,544 to 2,565 erasures a track); fails on release 1.0's RTL | 018 |
| Re-timing pass, full segment | at most 6,200 cycles | 6,176 | 018, bench |
| Pin-to-pin latency, equal on all tracks | at most 36 sclk | 34 (33 for the second of a pair), erasures at the same latency, RTL and routed netlists | 018, bench and hold report |
| Timing loop, interpolant to phase correction | at most 18 sclk | 15 by construction, 9 to 17 measured at the ports | plan; hold report |
| Loop lock at -0.5%, nominal and +0.5% speed with dropouts | every lock, no wrong integrator sign | 946 of 948 locks, no wrong sign, unchanged by erasures (open, see below) | 010, 018 |
| Cells added by the partition's ECO | at most 90, as the plan derives | 47 (28 flops, 14 gates, 4 clock leaves, 1 hold buffer) | 016 |
| Cells added by the top's ECO | none unless timing needs them | 0, the top's DEF equal to release 1.0's | 017, `make eco-frozen-top` |
| Partition outline | 58% at start, 399,700 um2 at most | 970.08 x 412.02 um, 64.9% routed | 016 |
| Die outline | 1.6:1, 52% at start, 5,141,000 um2 at most | 2,863.20 x 1,795.50 um (1.595:1), 56.0% of the free core routed | 017 |
| Partition sign-off, every mode and corner | SIGNOFF PASS | PASS: setup +0.443 ns slow, hold +0.127 ns fast, skew 0.119 ns, IR drop 0.047%; frozen ports, pins, outline and placement | 016, 020 |
| Top sign-off, every mode and corner | SIGNOFF PASS | OPEN: setup +0.058 ns slow, hold +0.106 ns fast, DRC and LVS clean, IR drop 0.262%; frozen and `cells_added` open (tool) | 017, 020 |
| Flat timing across the levels | 0 or more, every mode and corner | setup +0.058 ns slow, hold +0.105 ns fast, in both modes | 020, `make eco-checks` |
| Clock skew | 0.5 ns in a partition, 0.8 ns across sclk | 0.085 ns, 0.742 ns over all sclk sinks flat, SRAM clock pins included | 020, `make eco-checks` |
| Insertion delay | 5.1 ns at most, sclk and dclk within 0.3 ns at crossings | sclk 1.923 to 2.665 ns at slow over every sink flat; dclk less sclk at crossing endpoints -0.139 to +0.065 ns | 020, `make eco-checks` |
| Hold buffers | under 8% of cell area at each level | 0.75% (partition, 187 cells, one of them the ECO's), 1.81% (top) | hold report, 016 and 017 |
| Static IR drop | 3% per rail (1% partition, 2% top) | 0.047% and 0.262% | 016, 017 |
| Coverage, lines and branches | 90% at each level | 100% / 99.4% (partition), 99.6% / 98.6% (top) | 018 |
| Mutants caught | sign-off's bars | 90% (27 of 30) and 100% control (partition); 96.7% and 95% (top); 7 of 7 deliberate faults of the erasure logic | 018, `make eco-faults` |
| Power at the workload, typical corner | | 80.5 mW (79.7 mW in release 1.0) | 017, `make eco-power-table` |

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

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with the reviews of its loop and clock-gate change and
of the erasure change (`doc/design_review.rst`), the bit-exact reference model and channel generator (`model/`), the
full-size RTL (`rtl/`, `REL_WINDOW` 20), the self-checking testbench (`tb/`) passing against the model at both levels,
the constraints for both modes at both levels (`constraints/`), both levels from RTL to GDS, release 1.0 signed off at
both levels (run 014), release 1.1's erasures as patches in `eco/` with their own bench run, the ECO of each level on
release 1.0's routed database (runs 016 and 017), the partition's ECO signed off, the project's own checks passing on
the ECO'd levels (four-state reset, the datapath clock gate edge by edge, scan shift and scan coverage through all
chains with the new registers, flat timing across the levels from sign-off's netlists and parasitics, layout and clock
figures, hold budget), the hand-off views of both releases with their checks, the hold report (`doc/hold.rst`) and the
integration notes (`doc/integration.rst`).

Open, each listed in `signoff/pending`, the design review or the run records:

- The top's ECO sign-off ends in SIGNOFF OPEN, not PASS. Its frozen check stops on a final DEF that equals its start
  byte for byte, which is what an ECO with nothing to repair leaves, and the goal `cells_added` takes its figure from
  that check. Both are `tool:` rows in `signoff/pending`, and `make eco-frozen-top`, part of `make signoff`, finds the
  two DEFs equal (run 017). Every other check of the top passes.
- An erasure and a detected output of bit 1 with reliability 0 both read `000000`, so the erasures of a dropout cannot
  be counted at the ports (design review E1). The change keeps every detected value, as it was asked to.
- The re-timing engine reads the buffer without its dropouts, so its accumulator meets a phase jump at each one
  (design review C5), and a pass lines up with the live stream only up to the segment's first dropout (E2).
- A `NOMINAL` or `GAIN` write that lands while erasures drain is specified but not tested at the ports (E3).
- The timing loop misses its acceptance by two locks of 948 at +0.5% speed (run 010, unchanged in run 018): one
  acquisition from reset takes longer than the 4,000 samples allowed, and one slip from noise near the integrator's
  limit relocks too late. No track ends on the wrong integrator sign.
- The design has no spare cells, so the partition's ECO placed its 47 cells on the base layers and a change of metal
  alone is not possible.
- The flow's timing reads setup up to 0.126 ns worse than sign-off's and the top's hold at the slow corner up to 44 ps
  better (run 011 and the table in run 014); hold at the fast corner, where it binds, agrees within 4 ps.
- The top's tightest setup path, an SRAM's read data into its track's read register, has +0.058 ns at the slow
  corner, with the SRAM's access taking 5.46 ns of the 7.14 ns period. The partition's now runs from `smp_valid` to
  the datapath gate's enable (+0.443 ns), which gained the OR of the erasure line.
- Power with idle tracks was not measured again for release 1.1 (release 1.0: 14.9 mW, run 014).

## Release 1.2 (in work)

Release 1.2 makes a re-timing pass line up with the live stream across dropouts (plan, Sample buffer and Re-timing
engine). The buffer records a marker byte for each step that the live accumulator takes without a sample (samples are
stored clamped to -127..127, which frees the code 0x80), and the engine steps its own accumulator at each marker, so
the pass gives an erasure wherever its accumulator carries there. Each checkpoint also keeps the count of valid soft
outputs before it, which the new register `SEG_VALID` gives, so the decoder can place a pass in the stream that it
received. The partition is release 1.1's.

Release 1.1 is signed off, so release 1.2 is built the same way: its RTL, model and bench changes are patches in
`eco/release-1.2`, applied after release 1.1's to a copy in `build/eco12/src` (`make eco12-sources`), and the top's
change is a scripted ECO stage on release 1.1's routed top (`make eco12-yachats_tr`). The edit list comes from the
project's own netlist-difference tool, `flow/eco/netlist_patch.py`, which finds patch points and pins to move on the
routed top and proves every register's next state against the new RTL's synthesis before the layout is touched.

State at this commit:

- Done: the plan, the ports document and the integration notes for release 1.2, their design review (findings P1 to
  P7, C5 and E2 closed), the RTL, model and bench patches, and the bench run `retime_dropouts`, which passes on
  release 1.2 and fails on release 1.1's RTL (`make eco12-against-1.1`); fourteen deliberate faults of the new logic,
  all caught (`make eco12-faults`); coverage and mutants of release 1.2's top (run 021). CI checks release 1.2's
  sources.
- Not done: the top's ECO does not route clean yet. With the edit list of run 024 (3,567 cells and 998 registers
  added, 342 removed, every register's next state proved against the new RTL's synthesis) the stage's detailed route
  stopped at 52 violations and 25 antenna violations at the mouth of the pin channel between track 2's and track 3's
  SRAMs, with setup at -2.585 ns in the global-route estimate (runs 022 to 024). That setup miss was the RTL's: the
  engine compared the fed byte with the marker behind the read word's byte select in one cycle. The compare now reads
  `x0_q` a cycle later (run 025, bench, faults and mutants unchanged), and the edit list is 3,557 cells, 997
  registers and 285 removals. Its detailed route stopped at 598 violations at the same channel mouth (run 025). Release 1.2 therefore has no routed top, no sign-off
  verdict, no equivalence proof of the ECO'd top, no hold report, power table or hand-off views, and no release run
  yet, and `make signoff` stops at the ECO stage.
- Release 1.1's top `tool:` rows were tried again with signoff 1.6d (`--only frozen,goals` of
  `signoff/yachats_tr_eco.toml`): the frozen check still stops with "frozen.start is the final layout itself", so the
  rows stand as the record of release 1.1.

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
eco-faults` and their `eco12-` twins give the figures of the hold report and the run records; `make help` lists
every target. Each flow stage saves its database under `build/flow/` and is rebuilt when the content of its inputs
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
