Run 020: release 1.1 from a clean clone
=======================================

Release 1.1 is commit ``aa581a1``. A clean clone of it, with an empty build folder, ran ``make signoff`` and then
``make handoff check-views``, on 8 cores. ``make signoff`` took 55 minutes: it rebuilt release 1.0's levels from RTL to
GDS, applied the ECO of each, ran a whole sign-off of each ECO'd level with its record compared, then the own checks
on them and the flow's equivalence proofs. ``make handoff check-views`` took 2 minutes more, for the hand-off views of
both releases and their checks. ``make eco-hold-report eco-power-table`` followed in under a minute.

Release 1.0's final DEFs came out equal, byte for byte, to run 015's (and so to run 014's), and the ECO'd levels' final
DEFs equal to those of runs 016 and 017:

.. code-block:: text

    f2dd6f4f73382dbcb72fbefca37dc4d7c58343148d51bd732e2f6f656faaba03  build/flow/track_channel/def/6_final.def
    c7619c335d13022cb12f05111f827a760e6f39515a7e381bde3c5139dcb1d477  build/flow/yachats_tr/def/6_final.def
    4ab5ba95bfe45f9b57aff0cbb195726c528e28cf9edecdb91441120ab575f9c1  build/flow/track_channel/def/eco/6_final.def
    c7619c335d13022cb12f05111f827a760e6f39515a7e381bde3c5139dcb1d477  build/flow/yachats_tr/def/eco/6_final.def

Verdict lines::

    PASS  frozen       5 of 5 items passed, 57 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS track_channel_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN yachats_tr_eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults

The top's two open items are the `tool:` rows of run 017: the frozen check cannot run on a layout equal to its start,
and the goal ``cells_added`` takes its figure from it. Every figure of both sign-off reports equals those of runs 016
and 017 but the bench's simulation time, and the record checks compared them.

Own checks::

    RTL: RESET PASS: no unknown control output in 4083 sclk cycles (512 re-timing and 1952 track 0 soft words)
    netlists: RESET PASS: no unknown control output in 4083 sclk cycles (512 re-timing and 1952 track 0 soft words)
    check-reset PASS
    check-gate PASS
    track_channel shift: SCAN PASS: 4 chains shift at 40 ns
    yachats_tr shift: SCAN PASS: 16 chains shift at 40 ns
    check-scan PASS
    check-scan-coverage PASS
    func  slow    setup WNS   +0.058 ns  ok   u_retiming.g_track[2].g_bank[2].u_sram.u_macro/A_DOUT[19] -> ...
    check-flat-timing PASS
    check-layout PASS
    eco-checks PASS
    eco-frozen-top PASS: the ECO'd top's DEF equals release 1.0's (144947 components, 0 added)
    Verdict: EQUIVALENT (exit 0) ... (track_channel, the ECO'd netlist against the patched RTL)
    Verdict: EQUIVALENT (exit 0) ... (yachats_tr, partitions and SRAMs compared at their pins)

Hand-off views: all 16 view checks passed, six corners and two LEFs for each release (``build/handoff`` for release
1.0, ``build/handoff_eco`` for release 1.1). The hold report's tables equal those of ``doc/hold.rst``, and the power
table gives 80.468 mW at the workload, 56.878 mW of it in the four partitions.

Not part of the run: ``make eco-faults``, the model's loop check and CI's targets, whose figures are those of run 018,
and ``make power-idle`` and ``make correlation``, which were not run for release 1.1. The commits after ``aa581a1``
change documents and run records only.
