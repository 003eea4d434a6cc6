Run 015: release 1.0 from a clean clone
=======================================

Release 1.0 is commit ``edcca78``. A clean clone of it, with an empty build folder, ran ``make signoff`` and then
``make handoff check-views``. Together they took 56 minutes 41 seconds on 8 cores. Both levels were built from RTL to
GDS, and each one ended in SIGNOFF PASS with its record check comparing the figures against ``runs/signoff.csv``. The
project's own checks passed, and the hand-off views of both levels were written and passed their checks. The final DEFs
of both levels are equal, byte for byte, to those of run 014. Every figure in both sign-off reports equals run 014's,
so the README's table, which names run 014, holds for the release.

Verdict lines::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS track_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS yachats_tr: 31 passed; not applicable: frozen, rebuilt, faults

Own checks::

    check-reset PASS
    check-gate PASS
    check-scan PASS
    func  slow    setup WNS   +0.058 ns  ok   u_retiming.g_track[2].g_bank[2].u_sram.u_macro/A_DOUT[19] -> ...
    check-flat-timing PASS
    check-layout PASS

Hand-off views (``build/handoff/LEVEL/``)::

    PASS: track_channel slow
    PASS: track_channel typical
    PASS: track_channel fast
    PASS: yachats_tr slow
    PASS: yachats_tr typical
    PASS: yachats_tr fast
    PASS: track_channel LEF
    PASS: yachats_tr LEF

Not part of the run: ``make hold-report``, ``make power-table``, ``make power-idle`` and ``make correlation``, whose
figures in the documents come from run 014 on the same layouts. The commits after ``edcca78`` change documents only
(run records, the README, the tools' README).
