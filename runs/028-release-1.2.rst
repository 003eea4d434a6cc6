Run 028: release 1.2 from a clean clone
=======================================

Release 1.2 is commit ``770f037``. A clean clone of it, with an empty build folder and an empty home folder, ran ``make
signoff`` and then ``make handoff check-views`` on 8 threads. ``make signoff`` took 77 minutes (4,630 s): it rebuilt
release 1.0's levels from RTL to GDS, applied release 1.1's ECO of each level and release 1.2's ECO of the top, checked
the frozen table's list against the ECO, ran a whole sign-off of release 1.1's partition and release 1.2's top with
their records compared, then the own checks on them and both levels' equivalence proofs. ``make handoff check-views``
took 101 s more, for the hand-off views of the three releases and their checks.

Release 1.0's final DEFs came out equal, byte for byte, to run 015's, release 1.1's ECO'd levels' equal to those of
runs 016 and 017, and release 1.2's top equal to run 027's:

.. code-block:: text

    f2dd6f4f73382dbcb72fbefca37dc4d7c58343148d51bd732e2f6f656faaba03  build/flow/track_channel/def/6_final.def
    c7619c335d13022cb12f05111f827a760e6f39515a7e381bde3c5139dcb1d477  build/flow/yachats_tr/def/6_final.def
    4ab5ba95bfe45f9b57aff0cbb195726c528e28cf9edecdb91441120ab575f9c1  build/flow/track_channel/def/eco/6_final.def
    c7619c335d13022cb12f05111f827a760e6f39515a7e381bde3c5139dcb1d477  build/flow/yachats_tr/def/eco/6_final.def
    3c6a8373954d599182efbb3f425a0913b392929af1f275f4fd00da8d31d4b449  build/flow/yachats_tr/def/eco12/6_final.def

The ECO stage::

    edited netlist against the new synthesis: equal, nothing left to edit
    clock sclk after  all         7273 sinks, insertion 1.915 to 2.658 ns, skew 0.743 ns
    ECO: 0 failures
    frozen except: 285 removed, 140 moved, 19 resized and moved
    signoff/yachats_tr_eco12.toml: the except list matches the ECO's

Verdict lines::

    PASS  frozen       5 of 5 items passed, 72 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS track_channel_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 364 s
    PASS  drc          3 of 3 items passed, 2409 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS yachats_tr_eco12: 32 passed; not applicable: rebuilt, faults

The record checks compared every figure with ``runs/signoff.csv``, run 016's for the partition and run 027's for the
top.

Own checks::

    RTL: RESET PASS: no unknown control output in 4083 sclk cycles (512 re-timing and 1952 track 0 soft words)
    netlists: RESET PASS: no unknown control output in 4083 sclk cycles (512 re-timing and 1952 track 0 soft words)
    check-reset PASS
    check-gate PASS
    track_channel shift: SCAN PASS: 4 chains shift at 40 ns
    yachats_tr shift: SCAN PASS: 16 chains shift at 40 ns
    check-scan PASS
    check-scan-coverage PASS
    func  slow    setup WNS   +0.117 ns  ok   u_retiming.g_track[2].g_bank[2].u_sram.u_macro/A_DOUT[19] -> u_retiming.g_track[2].u_writer.read_word[19]$_DFFE_PP0P_/D
    func  fast    hold  WNS   +0.054 ns  ok   u_retiming.g_track[2].u_writer.g_checkpoint[3].checkpoint_q[38]$_DFF_PP0_/Q -> u_retiming.g_track[2].u_writer.checkpoint_valid_q[116]$_DFFE_PP0P_/SCD
    check-flat-timing PASS
    ok   hold cells 1165, 13245 um2, 1.58% of 839525 um2 of standard cells (limit 8%)
    ok   sclk skew 0.743 ns (limit 0.8)
    check-layout PASS
    eco12-checks PASS

Both equivalence proofs (the partition's ECO against release 1.1's RTL, the top's against release 1.2's) ended in
``Verdict: EQUIVALENT``. ``make handoff check-views`` ended with ``eco-check-views PASS`` and ``eco12-check-views
PASS``.
