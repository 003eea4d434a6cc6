Run 027: release 1.2's top, ECO'd and signed off
=================================================

The ECO stage of commit 6bac9be (run 026's fixes: fanout trees that keep polarity, clock leaves of at least
``sg13g2_buf_4``, a skew step that holds every cell that keeps its size, the check of the edited netlist), built with
``make eco12-yachats_tr`` on 8 threads, then signed off whole with ``signoff run signoff/yachats_tr_eco12.toml
--record`` (signoff 1.6d) after ``make eco12-frozen-except`` wrote the frozen table's list (commit 770f037).

The stage
---------

- Edit: 5,454 cells added (3,557 of the edit list, 997 registers, 127 clock leaves and twigs, 90 buffers for loads
  across the SRAM column, 56 for reset, scan enable and fanout, 627 from limit repair), 285 removed; 140 buffers and
  71 antenna cells of release 1.1 moved out of the pin channels, and 40 of the edit's buffers beside the partition
  pins. The detailed route ended clean in one call (7.5 minutes). Then ``edited netlist against the new synthesis:
  equal, nothing left to edit``.
- After the edit: sclk skew 0.743 ns, setup -0.529 ns at the slow corner on extracted wires.
- Skew step: 16 clock buffers resized in four rounds, 46,353 cells held.
- Setup sessions (sizing to 0.1 ns): 56 cells resized in func, none in shift. Hold sessions: 2 cells added in func.

The ECO table (``build/flow/yachats_tr/reports/ihp-sg13g2/yachats_tr/eco12/eco.txt``), the flow's own timing::

    mode   corner   check        WNS       TNS       WNS       TNS
    func   slow     setup      0.065     0.000     0.088     0.000  ok   (margin 0.05)
    func   slow     hold       0.228     0.000     0.211     0.000  ok   (margin 0.05)
    func   fast     hold       0.105     0.000     0.053     0.000  ok   (margin 0.05)
    shift  fast     hold       0.105     0.000     0.053     0.000  ok   (margin 0.05)
    before sclk skew over all sinks flat 0.742 ns, insertion delay 1.923 to 2.665 ns, top's hold cells 1173, 13354 um2, 1.81%, check-layout PASS
    after  sclk skew over all sinks flat 0.743 ns, insertion delay 1.915 to 2.658 ns, top's hold cells 1165, 13245 um2, 1.58%, check-layout PASS

Figures that moved, and why:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Cause
   * - Setup, slow corner (flow)
     - +0.065 ns, SRAM read data into ``read_word``
     - +0.088 ns, the engine's ``step_q`` into ``x0_q``
     - The new marker compare and byte path into ``x0_q``; the setup session sized it and the read path to 0.1 ns.
       At sign-off the worst is an SRAM's read data into ``read_word[19]``, +0.117 ns (+0.058 ns in release 1.1): the
       sessions' sizing reached those paths too.
   * - Hold, fast corner
     - +0.105 ns
     - +0.053 to +0.054 ns
     - Scan paths from old checkpoint registers into the new ``checkpoint_valid_q``, stitched into the same chains on
       other leaves; the hold sessions buffered the two that missed 0.05 ns (``hold21293``, ``hold21294``).
   * - sclk skew over every sink
     - 0.742 ns
     - 0.743 ns
     - The earliest sink is an SRAM clock pin in both (1.923 and 1.915 ns) and the latest a register (2.665 and
       2.658 ns), so the new sinks stay inside. The SRAM clock pins already arrive 8 to 19 ps earlier after the
       edit's route, before any resize: their clock nets were not rerouted, and the likeliest cause is less coupling
       in the pin channels that the relief thinned, which this run did not separate further. The skew step brought
       the latest registers in by 7 ps.
   * - Insertion delay, sclk at slow
     - 1.923 to 2.665 ns
     - 1.915 to 2.658 ns
     - As above; the new registers lie between 2.199 and 2.658 ns.
   * - Top's hold cells
     - 1,173 cells, 13,354 um2, 1.81%
     - 1,165 cells, 13,245 um2, 1.58%
     - The edit removed 10 hold and delay cells with the logic that it replaced and the hold sessions added 2; the
       share fell also because the standard-cell area grew from 738,548 to 839,525 um2.

Sign-off
--------

Excerpt of ``build/signoff/yachats_tr_eco12`` (36 minutes on 8 cores, DRC 2,167 s of it)::

    PASS  bench        18 of 18 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  slack        42 of 42 items passed, 177 s
    PASS  frozen       6 of 6 items passed, 272 s
            note: placement: frozen.except allows 444 changes
    PASS  clocks       16 of 16 items passed, 305 s
    PASS  gatesim      24 of 24 items passed, 425 s
    PASS  power        6 of 6 items passed, 525 s
    PASS  rtl          7 of 7 items passed, 560 s
    PASS  ir           2 of 2 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 720 s
    PASS  lvs          11 of 11 items passed, 798 s
    PASS  drc          3 of 3 items passed, 2167 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS yachats_tr_eco12: 31 passed; not applicable: rebuilt, faults, record

Figures: setup +0.117 ns, hold +0.054 ns, cells_added 5,462 (the goal's limit 6,000), cells_removed 285,
cells_resized 55, cells_moved 159, IR drop 0.262%, power 88.24 mW at the workload (80.5 mW in release 1.1), lines
99.4%, branches 98.4%, mutants 96.7% and control 100%, bench figures as in run 021. ``--record`` wrote them to
``runs/signoff.csv``.

The frozen table's 444 changes are the 285 cells that the edit removed, the 140 buffers that it moved and 19 cells
that the setup session resized and the legalizer moved; ``flow/eco/frozen_except.py`` found no other start cell
moved. The 71 moved antenna cells are not counted by the check.

Own checks and proofs
---------------------

- ``make eco12-equivalence-yachats_tr``: EQUIVALENT, the ECO'd top against the patched RTL.
- ``make eco12-checks``: PASS. Reset (``RESET PASS`` on RTL and netlists), gate, scan (``yachats_tr shift: SCAN
  PASS: 16 chains shift at 40 ns``, chains of 894 to 895 flops), scan coverage (7,398 flops, all on the chains), flat
  timing (setup +0.117 ns, hold +0.054 ns, both modes), layout and clock figures (sclk skew 0.743 ns, utilization
  59.0%, hold cells 1.58%).
- ``make eco12-power-idle``: 22.95 mW with idle tracks, of which the top's logic 20.89 mW, the four partitions 1.53 mW
  and the SRAMs 0.52 mW (release 1.0: 14.9 mW). The 997 new registers have enables but no clock gate.
