Run 033: release 2.1, the erasure code as a metal-only ECO at both levels
=========================================================================

Release 2.1 floors a detected output's reliability at 1, so that ``000000`` stands only for an erasure or a pass's
padding (plan, Release 2.1 as a metal-only ECO). This run made the change on release 2.0's routed partition and
routed top, on their spare cells, and signed off both levels. Release 2.0's DEFs were rebuilt first and came out equal
to run 031's (partition ``d661efd6...``, top ``1f2ee867...``, ``make check-release-2.0``).

Plan, review and patches
------------------------

The plan's new section, the ports document's table of codes and the integration notes were written first, and the
changed plan went to a reviewer with no part in the change, with the requirements alone. The review (design review,
K1 to K12) ran beside the first trial of the ECO stage described below. None of its findings changed the logic: K4
(resets at the top) and K5 (which valid bit) asked for the nets to be named and the cases worked, K3 is a limit now
stated, and the rest asked for text, tests and figures, all added.

The patches in ``eco/release-2.1``, applied in order to a copy in ``build/eco21/src``:

- ``01-code-rtl.patch``: the detector's output is ``valid ? {~u, max(rel, 1)} : 0``, one line of
  ``rtl/sova_detector.sv``, which feeds both the partition's stage-32 register and the engine's packer.
- ``02-code-model.patch``: the same floor in the model.
- ``03-code-bench.patch``: the generator records each detected output's reliability before the floor (bit 6 of
  ``soft*.hex``) and each pass output's kind (``kind*.hex``), and writes the case ``erasure_code``. The run
  ``erasures`` ends with a session on it, after a reset of its own, so the bench keeps twelve runs.
- ``04-code-checks.patch``: ``check-gate-top`` narrowed to the changed bit of each soft code, and ``check-spares``
  giving the spares used and left.

Bench
-----

``make eco21-bench`` (lock, design and bench of both ``eco21`` configurations on the patched copy)::

    PASS  bench        18 of 18 items passed, 54 s
    figures: bench_soft_per_kcycle=990 bench_rt_pass_cycles=6176 bench_latency_cycles=34 bench_floored_soft_outputs=121
      bench_floored_rt_outputs=50 bench_rt_aligned_pct=93.1

The session of ``erasure_code`` counted from the ports 3,624 erasures in 111 dropouts on ``soft_data`` (21 dropouts
of 1 cycle, 20 of 2, 21 of 64 and 21 of 65 among them) and 1,617 erasures in 46 dropouts and 32 padding outputs on
``rt_data``, each equal to the model's count. It reached 121 floored outputs on ``soft_data`` (25 of bit 1, which read
``000000`` in release 2.0, and 4 next to an erasure) and 50 on ``rt_data`` (14 of bit 1, 1 next to an erasure or
padding); all 50 on ``rt_data`` come from the two passes without priors. It found no detected output of ``000000``.

On release 2.0's RTL with release 2.1's bench and cases the run fails (``make eco21-against-2.0``)::

    BENCH FAIL at cycle 427: track 3 soft output: detected output 113 (line 112) is 20, model 21
    eco21-against-2.0 PASS: the bench run erasures of release 2.1 fails on release 2.0's RTL

It fails in the run's first session, on a floored output of the ``erasures`` case, before it reaches the
``erasure_code`` session. That session's own checks were seen to fail on release 2.0's RTL in a run of it alone::

    track 1 soft output: detected output 16 (line 14) reads 000000, the code of an erasure
    track 1: 1 codes 000000 at the soft port for lines 14 to 14 do not lie within one dropout

Sign-off's survivor 21 of release 2.0's top (``tests/faults/gates/05``) needs a freeze in the cycle of the segment's
first count write. No case could be made for it: while a track records, the writer takes a byte every cycle, so 28
cycles after checkpoint 0's save the pack register holds four bytes, and a freeze, which waits for an empty pack
register, comes four cycles before or after that write, never in it. ``scripts/freeze_search.py`` tried 117,000
freezes in the model's buffer writer (3,000 random sample patterns, a request at every cycle up to 40 after the first
sample) and none landed in that cycle. With the fault applied to release 2.1's RTL the runs ``erasures`` and
``retime_dropouts`` pass. The fault stays a listed miss (``signoff/pending``, ``gate_fault_05``).

The ECO's edits
---------------

``make eco21-track_channel`` and ``make eco21-yachats_tr``, each from release 2.0's ``6_final.odb``. The edit moves
each pin of the level's table (``flow/eco21/LEVEL_edits.tcl``) and checks that every spare input leaves a tie and
every cut pin is a register's ``D``; the partition's edit log::

    moved u_spares/g_spare\[3\].u_nor2_0/A             u_spares/_157_                           -> _00123_
    moved u_spares/g_spare\[3\].u_nor2_0/B             u_spares/_157_                           -> _00124_
    moved u_spares/g_spare\[3\].u_nor2_1/A             u_spares/_157_                           -> _00125_
    moved u_spares/g_spare\[3\].u_nor2_1/B             u_spares/_157_                           -> _00126_
    moved u_spares/g_spare\[3\].u_nand2_0/A            u_spares/_064_                           -> u_spares/_159_
    moved u_spares/g_spare\[3\].u_nand2_0/B            u_spares/_064_                           -> u_spares/_158_
    moved u_spares/g_spare\[3\].u_a21o/A1              u_spares/_189_                           -> u_detector.position_valid_q\[23\]
    moved u_spares/g_spare\[3\].u_a21o/A2              u_spares/_189_                           -> net780
    moved u_spares/g_spare\[3\].u_mux2/S               u_spares/_189_                           -> u_spares/_065_
    moved u_spares/g_spare\[3\].u_mux2/A1              u_spares/_189_                           -> _00122_
    moved u_spares/g_spare\[3\].u_mux2/A0              u_spares/_189_                           -> u_spares/_272_
    moved soft_data\[0\]$_SDFF_PP0_/D                  _00122_                                  -> u_spares/_190_

The top's: the same zero detect on the engine's soft bits 1 to 4 (``_10683_`` to ``_10692_``), ``e`` from the mux
with ``A1`` tied and the engine detector's buffered valid ``net4778`` on ``A0``, the ``a21o`` on ``pair_low_q[0]``
(load ``net11691``, old input ``_10717_``) and the ``a21oi`` with ``inv_0`` on ``rt_word[6]`` (load ``net11701``, old
input ``_10682_``), 17 moves in all.

The changed nets lose their wires, and ``flow/eco21/eco21_route.tcl`` routes them in a session read from the edited
DEF, with every other routed net made special with its shapes, on Metal2 and Metal3::

    partition  held nets: 16886, 263984 shapes; Metal2 364 um, Metal3 470 um; routing violations: 0; 1.7 s
    top        held nets: 50573, 830516 shapes; Metal2 1179 um, Metal3 1841 um; routing violations: 0; 5.5 s

``flow/eco21/splice_def.py`` puts their wires into the edited DEF, which becomes the variant's database for the
flow's report and GDS steps. The final DEF differs from release 2.0's in the changed nets alone (``make
eco21-report``):

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used
     - Nets changed
     - Masks changed
   * - ``track_channel``
     - 5 of group ``u_spares/g_spare[3]``: ``nor2`` 2, ``nand2``, ``a21o``, ``mux2``
     - 15 of 17,091: 5 spare outputs, 7 nets read or cut (4 register inputs of bits 1 to 4, the position-23 valid,
       ``net780``, the old input of bit 0), 3 ties
     - Metal1, Metal2, Metal3, Via1, Via2
   * - ``yachats_tr``
     - 7 of group ``u_spares_east/g_spare[11]``: ``nor2`` 2, ``nand2``, ``mux2``, ``a21o``, ``a21oi``, ``inv``
     - 21 of 51,029: 7 spare outputs, 9 nets read or cut, 5 ties
     - Metal1, Metal2, Metal3, Via1, Via2

The top's report, each changed net with its pin count and layers before and after (``-`` for a spare's output that
had no wires)::

    yachats_tr: nets changed: 21 of 51029 (the ECO lists 21)
      net                                             pins layers before                  layers after
      _10682_                                       2    2 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      _10683_                                       3    4 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      _10686_                                       3    4 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      _10689_                                       3    4 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      _10692_                                       3    4 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      _10717_                                       2    2 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      net11691                                      8    9 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      net11701                                      8    9 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      net4778                                       8    9 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      u_spares_east/_049_                           8    5 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      u_spares_east/_097_                           5    3 Metal1 Metal2 Metal3 Via1 Via2 Metal1 Metal2 Metal3 Via1 Via2
      u_spares_east/_099_                           1    2 -                              Metal1 Metal2 Metal3 Via1 Via2
      u_spares_east/_160_                           6    5 Metal1 Metal2 Via1             Metal1 Metal2 Metal3 Via1 Via2
      u_spares_east/_232_                           5    1 Metal1 Metal2 Metal3 Via1 Via2 -
      u_spares_east/_233_                           1    2 -                              Metal1 Metal2 Metal3 Via1 Via2
      u_spares_east/_234_                           1    2 -                              Metal1 Metal2 Metal3 Via1 Via2
      u_spares_east/_273_                           7    2 Metal1 Metal2 Via1             Metal1 Metal2 Via1
      u_spares_east/_274_                           1    3 -                              Metal1 Metal2 Metal3 Via1 Via2
      u_spares_east/_315_                           1    2 -                              Metal1 Metal2 Metal3 Via1 Via2
      u_spares_east/_348_                           1    2 -                              Metal1 Metal2 Metal3 Via1 Via2
      u_spares_east/_374_                           1    2 -                              Metal1 Metal2 Metal3 Via1 Via2
      spares used in u_spares_east/g_spare[11]: 7, u_a21o u_a21oi u_inv_0 u_mux2 u_nand2_0 u_nor2_0 u_nor2_1
      masks changed: Metal1 Metal2 Metal3 Via1 Via2

Every changed net had wires on Metal1 to Metal3 only in release 2.0 and has them there now, so Metal4, Metal5, Via3,
Via4 and the top metals are unchanged, on the first attempt. No cell was added, removed, moved or resized.

Timing before and after
-----------------------

The flow's own reports of the final databases, worst slack in ns (setup, hold), release 2.0 against release 2.1:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - slow
     - typical
     - fast
   * - ``track_channel`` func
     - +0.496, +0.359 both
     - +1.724, +0.205 both
     - +2.079, +0.120 both
   * - ``track_channel`` shift
     - +9.030, +0.359 both
     - +9.313, +0.205 both
     - +9.508, +0.120 both
   * - ``yachats_tr`` func
     - +0.051, +0.361 both
     - +1.693, +0.223 both
     - +2.159, +0.120 both
   * - ``yachats_tr`` shift
     - +16.082, +0.361 both
     - +17.523, +0.223 both
     - +18.324, +0.129 both

The worst paths lie elsewhere, so the figures are the same. ``make eco21-paths`` gives the worst slack through each
changed net before and after. The worst setup through them fell from +1.62 to +0.83 ns at the partition's slow
corner (the zero detect now sits on the path from the detector's position-23 registers to bit 0) and from +1.83 to
+1.21 ns at the top (``rt_word[6]``). Hold through them rose everywhere, the least at the fast corner: from +0.214 to
+0.266 ns in the partition (the position-23 valid) and from +0.278 to +0.345 ns at the top (``net4778``). The
recovery and removal paths on ``net780``, a copy of ``rst_n``, keep +1.45 and +1.77 ns at slow.

Equivalence and views
---------------------

``make eco21-equivalence-track_channel`` and ``make eco21-equivalence-yachats_tr``, each routed netlist against the
patched RTL, with registers free::

    Verdict: EQUIVALENT (exit 0)

The partition's views from the ECO'd database, each corner in a session of its own: ``make eco21-compare-lef`` finds
the LEF's pins and obstructions equal to release 2.0's (``compare-lef PASS: 123 pins with 383 shapes and attributes,
and 5 obstruction shapes are equal``); the file differs only in the order of the supply pins. The Liberty views differ
in the table indices of the changed nets' loads; the clock latency is the same (slow 1.209 to 1.328 ns, mean 1.269).

Partition sign-off
------------------

``signoff run signoff/track_channel_eco21.toml --record``, 12.5 minutes on 8 threads::

    PASS  frozen       13 of 13 items passed, 121 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  gatesim      4 of 4 items passed, 527 s
    PASS  mutants      2 of 2 items passed, 611 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=13.802 period_ns=7.142 setup_slack_ns=0.57223 hold_slack_ns=0.12012
    SIGNOFF PASS track_channel_eco21: 29 passed; not applicable: macros, rebuilt, levels, faults, record

``frozen``: base layers, ports, pins, pin order, outline and the eight held layers with 0 changes, ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 15 (goal at most 15). Power 13.802 mW
(limit 14.5), IR drop 0.056%, coverage 100% of lines and 99.4% of branches, mutants 27 of 30 and 20 of 20 in control
logic, the three survivors release 2.0's (the detector's unreset reliability register), none in the new logic.

Top sign-off
------------

``signoff run signoff/yachats_tr_eco21.toml --record``, with the ECO'd partition's views and GDS and its sign-off
record, 67 minutes on 8 threads, DRC most of it::

    PASS  slack        42 of 42 items passed, 256 s
    PASS  frozen       13 of 13 items passed, 563 s
    PASS  gatesim      24 of 24 items passed, 642 s
    PASS  power        6 of 6 items passed, 844 s
    PASS  mutants      2 of 2 items passed, 1218 s
            note: survivor 6 (all): .../rtl/clock_gate.sv:10: ... clk inverted at pin CLK of u_retiming.u_prior_fifo.g_entry[14].u_gate.u_gate
            note: survivor 21 (all): .../rtl/buffer_writer.sv:424: bit 5 of the value after 'seg_valid <= valid_count_q;' stuck at 0 ...
            note: survivor 28 (all): .../rtl/buffer_writer.sv:181: u_retiming.g_track[1].u_writer.quiet_q[3] stuck at 1 ...
    PASS  lvs          11 of 11 items passed, 1323 s
    PASS  drc          3 of 3 items passed, 4005 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=69.292 period_ns=7.142 setup_slack_ns=0.0703 hold_slack_ns=0.11629
    SIGNOFF PASS yachats_tr_eco21: 31 passed; not applicable: rebuilt, faults, record

``frozen``: 0 changes on the base layers, ports, pins, pin order, outline and the eight held layers, no cell added,
removed, resized or moved, ``nets_rerouted`` 21 (goal at most 21). Power 69.29 mW at the workload (limit 78.0), IR
drop 0.254%, coverage 99.4% of lines and 97.6% of branches, mutants 27 of 30 and 20 of 20 in control logic, the three
survivors release 2.0's, none in the new logic. Sign-off's setup and hold in every mode and corner are release 2.0's
within 0.1 ps at the top and equal in the partition (setup +0.070, +1.683 and +2.145 ns in func at slow, typical and
fast; hold +0.116 ns at fast); power rose by 0.004 mW at the top and 0.001 mW in the partition.

Own checks and views
--------------------

The own checks on release 2.1's layouts, in the patched copy (``make eco21-checks``): ``check-reset``, ``check-gate``,
``check-gate-top``, ``check-scan``, ``check-scan-coverage``, ``check-layout``, ``check-spares`` and
``check-flat-timing`` PASS. ``check-gate-top`` compares release 2.1's top with release 1.2's in every cycle of the 12
bench runs, with the soft codes' bit 0 allowed to differ only where bits 4:1 are 0: 0 mismatches, and 24,707
narrowed compares that saw the change (``soft_data`` 7,615, ``rt_data`` 698, the engine's ``pair_low_q`` 359 and
``rt_word`` 710 among them). On a copy whose detector floors to 2 it fails in all 12 runs. ``check-gate-top-faults``
catches faults 01 to 04 and not 05, as listed. ``check-spares``::

    track_channel: 5 spare cells used in 1 group (u_spares/g_spare[3]: nand2 1, nor2 2, mux2 1, a21o 1), 190 left
    yachats_tr: 7 spare cells used in 1 group (u_spares_east/g_spare[11]: nand2 1, nor2 2, inv 1, mux2 1, a21o 1, a21oi 1), 435 left

A used spare still counts for the distance figures, which judge the groups as placed: the largest distance to a spare
left of each kind is 237 um in the partition (``mux2``, beside group 3) and 415 um at the top (``a21o``).

Flat timing, from sign-off's netlists and parasitics of both levels: setup +0.070 ns and hold +0.118 ns at worst, in
both modes. The sclk tree is release 2.0's: 0.687 ns flat, 0.119 ns in each partition, insertion 1.785 to 2.472 ns,
crossings -0.095 to +0.219 ns. The hold report of release 2.1 (``make eco21-hold-report``) is in the hold report
document.

``make eco21-fault`` makes the ECO again with bit 4 of the partition's zero detect left on its tie and runs sign-off's
``gatesim`` on it: the synthesized netlist passes and the faulty final netlist fails in both runs (``BENCH FAIL at
cycle 115: track 3 soft output: detected output 23 (line 21) is 11, model 10``).

``make handoff-2.1`` writes release 2.1's views and checks them: 8 of 8 view checks PASS, and both levels' LEFs have
release 2.0's pins and obstructions. In the partition's Liberty the setup arc from ``rst_n`` grows by 0.467 ns at
slow, since ``rst_n`` now also reaches bit 0 through the ``a21o`` and ``mux2``.

What was not done in this run: the ECO stages ran twice, since a change of the stage's stamp list reran them; the
signed-off products are the second run's (partition DEF ``c6af0c02...``, top ``d86c7b89...``), whose figures are
those above.
