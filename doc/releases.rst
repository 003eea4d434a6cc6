Release notes
=============

The releases before the current one, each with its targets and results and the runs that made them. The current
release is in the README, and its routed top is ``images/yachats_tr_routed.png``. Release 2.1's routed top is
``images/yachats_tr_eco21_routed.png`` and release 1.2's ``images/yachats_tr_eco12_routed.png``; release 2.0's picture
is in the tree at its commit.

Release 2.1
-----------

Release 2.1 gives the erasure a code of its own: a detected output of reliability 0 leaves as reliability 1 with its
decision, so ``000000`` stands only for an erasure or a pass's padding, and the decoder can count a dropout's erasures
at the ports. It is a metal-only ECO on release 2.0's routed partition and top, built on their spare cells. Its routed
top is ``images/yachats_tr_eco21_routed.png``, with the seven spare cells that the ECO uses and the wires of its 21
changed nets, and its partition ``images/track_channel_eco21_routed.png``.

The plan (``doc/plan.rst``, Release 2.1 as a metal-only ECO) derives the logic, the spare cells, the changed nets and
the masks; its review is in ``doc/design_review.rst`` (K1 to K12, E1 closed). Release 2.0's RTL, scripts and constraints
are unchanged: the RTL, model, bench and check changes are the patches in ``eco/release-2.1``, which ``make
eco21-sources`` applies to a copy in ``build/eco21/src``, and the ECO is a scripted stage (``flow/eco21``) on release
2.0's routed databases, which ``make`` still builds with DEFs equal byte for byte to run 031's. Sign-off:
``signoff/track_channel_eco21.toml`` and ``signoff/yachats_tr_eco21.toml``, each with its level's locked limits of
release 2.0, a ``[frozen]`` table that keeps release 2.0's base layers, ports, pins, pin order and outline and holds
Metal4 and above, and its own goal on the nets rerouted.

Release 2.1 is commit ``a196f86``. A clean clone of it, with an empty build folder and an empty home folder, ran ``make
signoff`` in 91 minutes, ``make signoff-1.2`` beside it in 47 and then ``make handoff-2.1`` (run 034): release 2.0's
DEFs equal byte for byte to run 031's, the ECO'd DEFs to run 033's, SIGNOFF PASS on ``track_channel_eco21`` and
``yachats_tr_eco21`` with their records compared, every own check, the LEF comparison and the ECO's fault passing,
releases 1.0 to 1.2 rebuilt as released, and all 8 view checks passing. The commits after it change only documents. To
rebuild release 2.1, clone that commit and run ``make signoff``, ``make signoff-1.2`` and ``make handoff-2.1``.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.1
     - Run
   * - The erasure's code
     - ``000000`` is never a detected output at ``soft_*`` and ``rt_*``, every detected output keeps its decision
     - bench run ``erasures`` counts each dropout's erasures from the ports (3,624 on ``soft_*``, 1,617 on ``rt_*``)
       against the model, finds no detected ``000000`` and reaches 121 and 50 floored outputs; it fails on release
       2.0's RTL
     - 033
   * - Metal-only change
     - no cell added, removed, moved or resized; base layers kept; Metal4, Metal5, Via3, Via4 and the top metals held
     - sign-off's ``frozen`` at both levels: 0 changes on the base layers and the eight held layers; the change is on
       Metal1 to Metal3, Via1 and Via2
     - 033
   * - Nets rerouted
     - at most the plan's count, 15 and 21
     - 15 in the partition, 21 at the top
     - 033
   * - Spare cells
     - the fix from spares alone
     - 5 of 195 used in the partition (group 3), 7 of 442 at the top (east group 11); 190 and 435 left
     - 033
   * - Partition sign-off
     - SIGNOFF PASS
     - PASS: setup +0.572 ns slow, hold +0.120 ns fast, IR drop 0.056%
     - 033
   * - Top sign-off
     - SIGNOFF PASS
     - PASS: setup +0.070 ns slow, hold +0.116 ns fast, DRC and LVS clean, IR drop 0.254%
     - 033
   * - Power at the workload, typical corner
     - 78.0 mW at the top, 14.5 mW in the partition
     - 69.29 mW; 13.80 mW
     - 033
   * - Equivalence with the patched RTL
     - EQUIVALENT at each ECO'd level
     - EQUIVALENT at both levels
     - 033
   * - The ECO's deliberate fault
     - caught by the bench on gates
     - bit 4 of the zero detect left on its tie fails sign-off's ``gatesim`` (``make eco21-fault``)
     - 033
   * - Bench at both levels
     - 985 soft outputs per 1,000 cycles, a pass in 6,200 cycles, latency 36
     - 990, 6,176 cycles, latency 34 and 33, 93.1% of pass outputs aligned, on RTL and gates
     - 033
   * - Coverage and mutants
     - 90% of lines and branches; sign-off's mutant bars
     - 100% and 99.4% (partition), 99.4% and 97.6% (top); mutants 27 of 30 and 20 of 20 in control at both levels, none
       surviving in the new logic
     - 033
   * - Clock tree
     - sclk skew 0.8 ns flat, 0.5 ns in a partition; insertion 5.1 ns
     - release 2.0's tree: 0.687 ns flat, 0.119 ns in a partition, 1.785 to 2.472 ns
     - 033
   * - Hold buffers
     - under 8% of cell area at each level
     - 0.69% and 1.88%, release 2.0's
     - 033
   * - Starting utilization
     - 58% and 52%
     - 58.6%; 55.4% at the top, not met (listed)
     - 031
   * - Hand-off views
     - ``make handoff-2.1``; LEF pins and obstructions as release 2.0's
     - 8 of 8 view checks PASS; pins and obstructions equal at both levels
     - 033, 034
   * - Older releases
     - release 2.0's DEFs equal to run 031's; releases 1.0 to 1.2 as released
     - ``make check-release-2.0`` PASS; ``make signoff-1.2`` PASS from a clean clone
     - 033, 034

Release 2.0
-----------

Release 2.0 is a base-layer revision of release 1.2 (plan, Release 2.0): the same function, ports, pins and
outlines, both levels laid out anew. Its steps: the fold of releases 1.1 and 1.2 into the sources, with the older
releases still buildable (run 029); the power plan and its review (design review, Review of release 2.0), the clock
gates, the SRAMs' read enable and the spare cells in RTL, with the gate check; the trial placement, with the power
estimate of the placed netlist (run 030); both levels routed and signed off (run 031); the release run (run 032).

Release 2.0 is commit ``1fbbffb``. A clean clone of it, with an empty build folder and an empty home folder, ran ``make
signoff`` in 95 minutes, ``make signoff-1.2`` beside it in 51 and then ``make handoff check-views`` in about a minute on 8
threads (run 032): SIGNOFF PASS on ``track_channel_r2`` and ``yachats_tr_r2`` with their records compared, final DEFs
equal byte for byte to run 031's, every own check passing, releases 1.0, 1.1 and 1.2 rebuilt with DEFs equal to runs
015, 016, 017 and 027, and all 8 view checks passing. The commits after it change only documents (``README.md``, ``doc/``
and ``runs/``); its README's targets table was filled in after it, from runs 031 and 032. To rebuild release 2.0, clone that commit and run ``make signoff``, ``make signoff-1.2`` and ``make handoff
check-views``.

Sign-off: ``signoff/track_channel_r2.toml`` and ``signoff/yachats_tr_r2.toml``, each including the locked limits of its
name. The top's ``[frozen]`` table starts from ``signoff/yachats_tr_footprint.def``, release 1.2's ports, pin shapes and
outline written from its routed top by ``flow/scripts/footprint_def.py`` (which ``make signoff-1.2`` writes again and
compares), and keeps ports, pins, pin order and outline.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.0
     - Run
   * - Partition sign-off
     - SIGNOFF PASS
     - PASS: setup +0.572 ns slow, hold +0.120 ns fast
     - 031
   * - Top sign-off
     - SIGNOFF PASS, footprint frozen
     - PASS: setup +0.070 ns slow, hold +0.116 ns fast, DRC and LVS clean, IR drop 0.254%; ports, pins, pin order and outline frozen to release 1.2's
     - 031
   * - Power at the workload, typical corner
     - 78.0 mW at the top, 14.5 mW in the partition
     - 69.29 mW (release 1.2: 88.2 mW); 13.801 mW (14.22 mW)
     - 031
   * - Power with idle tracks, ``make power-idle``
     - 7.5 mW
     - 6.88 mW: top logic 5.06, partitions 1.82, SRAMs 0.002 (release 1.2: 22.95 mW)
     - 031
   * - Power of the placed top, before any detailed route
     - the plan's 73.5 and 5.4 mW
     - 67.25 mW and 6.31 mW (``make power-trial``, ``make power-trial-idle``)
     - 030
   * - sclk skew from the tree as built
     - 0.8 ns flat, 0.5 ns in a partition
     - 0.687 ns flat over every sclk sink of both levels, SRAM clock pins included; 0.119 ns in a partition; from the tree as built, with no clock step after the route (the step was tried and left out: 0.722 ns over the top's sinks before it, 0.740 ns after)
     - 031
   * - Insertion delay
     - 5.1 ns at most; sclk and dclk within 0.3 ns at crossings
     - sclk 1.785 to 2.472 ns, dclk 2.416 to 2.462 ns at slow; dclk less sclk at crossing endpoints -0.095 to +0.219 ns
     - 031
   * - Hold buffers
     - under 8% of cell area at each level
     - 0.69% (partition, 146 cells), 1.88% (top, 1,977 cells), ``make check-layout`` and the hold report
     - 031
   * - Starting utilization
     - 58% and 52%
     - 58.6% (partition); 55.4% at the top's floorplan, not met: the die outline is release 1.2's, frozen, and holds release 1.2's logic, the gates and the spares
     - 031
   * - Plain channels
     - under 40 um
     - 30 um between the partitions
     - 031
   * - Bench at both levels
     - 990 soft outputs per 1,000 cycles, a 6,176-cycle pass, latency 34 and 33, 93.1% aligned
     - 990, 6,176 cycles, latency 34 and 33, 93.1% at both levels, on RTL and on gates (sign-off's bench and gatesim)
     - 031
   * - Spare cells
     - about 1% of each level's cells
     - 195 in 15 groups (1.15%, largest distance 166 um); 442 in 34 groups (0.89%, 373 um)
     - 031
   * - Older releases
     - DEFs equal to runs 015, 016, 017 and 027
     - ``make signoff-1.2`` PASS from an empty build folder, and from a clean clone
     - 029, 032
   * - Hand-off views
     - ``make handoff check-views``
     - 8 of 8 view checks PASS
     - 031, 032

Release 1.2: targets and results
--------------------------------

Release 1.2 is built as a functional ECO of the top on release 1.1's routed top, with release 1.1's partition (runs
021 and 025 to 027). Both levels end in SIGNOFF PASS: the partition on ``signoff/track_channel_eco.toml`` (release
1.1's, run 016), the top on ``signoff/yachats_tr_eco12.toml``, its frozen table included (run 027). Each figure names
the run (in ``runs/``) it comes from, and the sign-off figures are recorded in ``runs/signoff.csv``. Release 1.1's top,
whose ECO changed no cell, stays SIGNOFF OPEN on its two ``tool:`` rows as the record of that release.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Soft outputs per 1,000 sclk, nominal speed
     - at least 985
     - 990, detected outputs only
     - 021, 027
   * - One output for every symbol instant that the accumulator steps over
     - every one, erasures where the model puts them
     - bench run ``erasures`` passes; fails on release 1.0's RTL
     - 018, 027
   * - A re-timing pass stands for the live stream across dropouts
     - its k-th output and k-th prior for the segment's k-th valid live output; bench run passes on 1.2, fails on 1.1
     - bench run ``retime_dropouts`` passes, every pass output bit for bit with the model, ``SEG_VALID`` against the outputs received; 93.1% of pass outputs at the live output's symbol instant; fails on release 1.1's RTL (pass 0, output 490)
     - 021, 027, ``make eco12-against-1.1``
   * - Re-timing pass, full segment
     - at most 6,200 cycles
     - 6,176
     - 021, 027
   * - Pin-to-pin latency, equal on all tracks
     - at most 36 sclk
     - 34 (33 for the second of a pair), RTL and routed netlists
     - 021, 027, hold report
   * - Timing loop, interpolant to phase correction
     - at most 18 sclk
     - 15 by construction, 9 to 17 measured at the ports
     - plan; hold report
   * - Loop lock at -0.5%, nominal and +0.5% speed with dropouts
     - every lock, no wrong integrator sign
     - 946 of 948 locks, no wrong sign (open, see below)
     - 010, 018
   * - Cells added by the partition's ECO (release 1.1)
     - at most 90, as the plan derives
     - 47
     - 016
   * - Cells added by the top's ECO (release 1.2)
     - at most 6,000, as the plan derives
     - 5,462 (997 registers, 3,557 logic cells of the edit list, 127 clock leaves and twigs, 90 buffers for loads across the SRAM column, 56 for reset, scan enable and fanout, 633 from repair of slew, capacitance and fanout limits, 2 hold cells; 285 removed)
     - 027
   * - Partition outline
     - 58% at start, 399,700 um2 at most
     - 970.08 x 412.02 um, 64.9% routed
     - 016
   * - Die outline
     - 1.6:1, 52% at start, 5,141,000 um2 at most
     - 2,863.20 x 1,795.50 um (1.595:1), 59.0% of the free core routed
     - 027
   * - Partition sign-off, every mode and corner
     - SIGNOFF PASS
     - PASS: setup +0.443 ns slow, hold +0.127 ns fast, skew 0.119 ns, IR drop 0.047%; frozen ports, pins, outline and placement
     - 016, 020
   * - Top sign-off, every mode and corner
     - SIGNOFF PASS
     - PASS: setup +0.117 ns slow, hold +0.054 ns fast, DRC and LVS clean, IR drop 0.262%; frozen ports, pins, pin order, outline and placement (444 listed changes)
     - 027
   * - Flat timing across the levels
     - 0 or more, every mode and corner
     - setup +0.117 ns slow, hold +0.054 ns fast, in both modes
     - 027, ``make eco12-checks``
   * - Clock skew
     - 0.5 ns in a partition, 0.8 ns across sclk
     - 0.085 ns, 0.743 ns over all sclk sinks flat, SRAM clock pins included
     - 027, ``make eco12-checks``
   * - Insertion delay
     - 5.1 ns at most, sclk and dclk within 0.3 ns at crossings
     - sclk 1.915 to 2.658 ns at slow over every sink flat; dclk less sclk at crossing endpoints -0.131 to +0.103 ns
     - 027, ``make eco12-checks``
   * - Hold buffers
     - under 8% of cell area at each level
     - 0.75% (partition), 1.58% (top, 1,165 cells)
     - 027, hold report
   * - Static IR drop
     - 3% per rail (1% partition, 2% top)
     - 0.047% and 0.262%
     - 016, 027
   * - Coverage, lines and branches
     - 90% at each level
     - 100% / 99.4% (partition), 99.4% / 98.4% (top)
     - 018, 021, 027
   * - Mutants caught
     - sign-off's bars
     - 90% and 100% control (partition); 96.7% and 100% control (top); 14 of 14 deliberate faults of release 1.2's logic
     - 018, 021, 027, ``make eco12-faults``
   * - Power at the workload, typical corner
     - 
     - 88.2 mW (80.5 mW in release 1.1)
     - 027, ``make eco12-power-table``
   * - Power with idle tracks
     - 
     - 22.95 mW: top logic 20.89, partitions 1.53, SRAMs 0.52 (release 1.0: 14.9 mW)
     - 027, ``make eco12-power-idle``

Release 2.0: RTL freeze
-----------------------

Release 1.0's RTL freeze ended with release 2.0. Release 2.0's RTL is frozen at its trial placement, as committed in
``d0fcc14`` (run 030); a later change of ``rtl/`` needs a reason from a report, a review or a failing test, and is
recorded with it. At the freeze, in run 031:

- ``track_channel``: 14,672 cells after synthesis, 1,745 flops (15 of them spares); 65% utilization routed, 58.6% at
  the start.
- ``yachats_tr``: 33,220 cells of its own after synthesis, 7,432 flops (34 of them spares), 172 clock gates, and 16
  macros (12 SRAMs and 4 partitions); 55.4% of the free core at the floorplan.
- Outlines unchanged: die 2,863.20 x 1,795.50 um, partition 970.08 x 412.02 um.

Release 2.0: status at its release
----------------------------------

Closed by release 2.0: the fold of releases 1.1 and 1.2 into the sources, with releases 1.0 to 1.2 rebuilt as
released by ``make signoff-1.2`` (run 029); the power plan and its review (design review G1 to G10); the top's clock
gates, the SRAMs' read enable and the spare cells, with ``make check-gate-top`` and its faults; the trial placement and
its power estimate (run 030); both levels laid out anew and signed off (run 031); the release run (run 032). The specification
(``doc/plan.rst``, ``doc/interface.rst``), the reference model, the bench and the constraints are release 1.2's, with
release 2.0's plan section.

Open, each listed in ``signoff/pending``, the design review or the run records:

- The top's starting utilization is 55.4% at the floorplan, against the 52% that release 1.0 started from: the die
  outline is release 1.2's and frozen, and it now holds release 1.2's logic, the gates and the spares.
- An erasure and a detected output of bit 1 with reliability 0 both read ``000000``, so the erasures of a dropout cannot
  be counted at the ports (design review E1).
- ``SEG_VALID`` counts valid soft outputs from ``srst_n``, so after a decoder reset alone (``drst_n``) passes cannot be
  placed until the next ``srst_n`` (design review P3).
- Where the two loops drift more than half a symbol apart, a pass's output stands for a neighbouring instant: 93.1%
  of pass outputs sit at the live output's instant in the bench run (plan, Re-timing engine).
- The timing loop misses its acceptance by two locks of 948 at +0.5% speed (run 010, unchanged since): one
  acquisition from reset takes longer than the 4,000 samples allowed, and one slip from noise near the integrator's
  limit relocks too late. No track ends on the wrong integrator sign.
- Sign-off's mutants leave three survivors at the top (27 of 30, every control mutant caught). The project's lockstep check catches two of them as deliberate faults; the third, bit 5 of the count that ``SEG_VALID`` takes at a freeze stuck at 0, is reached by no bench run, so ``make check-gate-top-faults`` ends FAIL on it, a listed miss (run 031). The partition's three survivors are release 1.0's, the detector's unreset reliability register.

Release 1.2
-----------

The sections on releases 1.2, 1.1 and 1.0 name the targets of those releases' own trees. In this tree they run
inside ``releases/1.2``, release 1.2's project tree (commit ``770f037``) frozen with the tool scripts of that commit in
``tools/release-1.2``: ``make signoff-1.2`` assembles the two in ``build/release-1.2/tree`` and runs there release 1.0's
flow, release 1.1's ECOs and release 1.2's ECO of the top. Release 1.0's sources are kept in that copy, with
releases 1.1 and 1.2 as the patches in its ``eco/``, which its targets apply to copies.

Release 1.2 makes a re-timing pass line up with the live stream across dropouts (plan, Sample buffer and Re-timing
engine). The buffer records a marker byte for each step that the live accumulator takes without a sample (samples are
stored clamped to -127..127, which frees the code 0x80), and the engine steps its own accumulator at each marker, so
the pass gives an erasure wherever its accumulator carries there and takes and discards a prior for it. Each
checkpoint also keeps the count of valid soft outputs before it, which the new register ``SEG_VALID`` gives, so the
decoder can place a pass in the stream that it received (integration notes, Re-timing passes over dropouts). The
partition is release 1.1's, with its database, views and GDS.

Release 1.1 is signed off, so release 1.2 is built the same way: its RTL, model and bench changes are patches in
``eco/release-1.2``, applied after release 1.1's to a copy in ``build/eco12/src`` (``make eco12-sources``), and the top's
change is a scripted ECO stage on release 1.1's routed top (``make eco12-yachats_tr``, ``flow/eco12_yachats_tr.mk``):

- The edit list comes from the project's own netlist-difference tool, ``flow/eco/netlist_patch.py``: 3,557 cells,
  997 registers, 15 changed registers, 453 moved pins and 285 removals, every register's next state proved against
  the new RTL's synthesis before the layout is touched (run 025).
- The stage places the new cells east of the SRAM column, hangs the new registers on leaves of their twins' trees
  (with twigs beside their feeds), stitches them into the scan chains of their own trees, and moves release 1.1's 140
  pass-through buffers out of the SRAMs' pin channels into the trunk channel, which frees the channels' mouths for the
  edit's nets (run 026). After its route it writes its netlist and runs the difference tool again, which must find
  nothing left to edit.
- Skew, setup (sizing only) and hold sessions follow on extracted wires, then fill, GDS and the ECO table
  (``build/.../eco12/eco.txt``): setup +0.065 ns before and +0.088 ns after in the flow's own timing, hold at the fast
  corner +0.105 and +0.053 ns, sclk skew 0.742 and 0.743 ns, insertion 1.923 to 2.665 and 1.915 to 2.658 ns, the top's
  hold cells 13,354 and 13,245 um2 (1.81% and 1.58%). Run 027 gives the cause of each.
- Sign-off: ``signoff/yachats_tr_eco12.toml``, with the locked limits, a ``[frozen]`` table whose start is release 1.1's
  routed top (ports, pins, pin order, outline and placement kept; the removed, moved and resized cells listed by
  ``flow/eco/frozen_except.py``, which ``make signoff`` checks), and its own goals: ``cells_added`` at most 6,000 and the
  bench figures. SIGNOFF PASS (run 027). The flow's own proof of the ECO'd top against the patched RTL: EQUIVALENT.

Release 1.2 is commit ``770f037``. A clean clone of it with an empty build folder ran ``make signoff`` in 77 minutes and
``make handoff check-views`` in under two (run 028): release 1.0 and release 1.1's ECOs rebuilt, their final DEFs equal
byte for byte to runs 015, 016 and 017's, release 1.2's ECO of the top equal to run 027's, SIGNOFF PASS on
``track_channel_eco`` and on ``yachats_tr_eco12`` with their records compared, ``eco12-checks PASS``, both equivalence
proofs EQUIVALENT, and the hand-off views of the three releases checked. ``make signoff-1.1`` keeps release 1.1 as
released.

Release 1.1
-----------

Release 1.1 gives the decoder one soft output for every symbol instant. A symbol whose instant falls in a dropout,
where release 1.0 gave nothing, now leaves as an erasure (``000000``, zero reliability) at the latency a detected symbol
would have had, so the decoder's deskew stays aligned (plan, Erasures). Detected outputs, the loop and the engine are
as in release 1.0.

Release 1.0 was signed off and handed over, so the change is built as a functional ECO, and release 1.0's RTL,
scripts and constraints are untouched. The RTL, model, bench and check changes are the patches in ``eco/``, which ``make
eco-sources`` applies to a copy of the project in ``build/eco/src``. ``make eco-track_channel`` places the 47 cells that the
change needs on release 1.0's routed partition, in free sites beside their logic with every other cell in place,
routes them incrementally and repairs hold (run 016). ``make eco-yachats_tr`` times release 1.0's routed top with the
new partition views, found nothing to repair, and streams the GDS with the new partitions (run 017). Each level has
its own sign-off configuration, ``signoff/track_channel_eco.toml`` and ``signoff/yachats_tr_eco.toml``, with the same
locked limits, a frozen table against release 1.0's routed layout and its own targets.

Release 1.1 is commit aa581a1. From a clean clone of it with an empty build folder, ``make signoff`` and then ``make
handoff check-views`` ran in 57 minutes on 8 cores (run 020). Release 1.0's final DEFs came out equal byte for byte to
run 015's, and the ECO'd levels' to runs 016 and 017's. The partition ended in SIGNOFF PASS and the top in SIGNOFF
OPEN, on the two ``tool:`` rows alone, both with the record compared. Every own check, both equivalence proofs and every
hand-off view of both releases passed. An earlier release run of commit ca55f63 failed because ``make signoff`` did not
synthesize the patched top (run 019).

To rebuild release 1.1, clone aa581a1 and run ``make signoff``, then ``make handoff check-views``: the views of release
1.1 land in ``build/handoff_eco/``, those of release 1.0 in ``build/handoff/``. To rebuild release 1.0 alone, clone
edcca78 and run the same two commands there, or run ``make signoff-1.0`` in release 1.1's clone.

Release 1.0
-----------

Release 1.0 is commit edcca78. From a clean clone of it with an empty build folder, ``make signoff`` and then
``make handoff check-views`` rebuilt both levels and their hand-off views in 57 minutes on 8 cores (run 015): SIGNOFF PASS
at both levels with the record compared, every own check passing, every view checked, and every sign-off figure equal
to run 014's. To rebuild it, clone that commit and run the same two commands, whose figures were the README's table
there. In later commits ``make signoff-1.0`` and ``make handoff`` still build and check release 1.0's levels, and the ECOs
start from the same databases.
