Run 036: release 2.2 from a clean clone
=======================================

A clean clone of commit ``8f2e1d0``, beside the locked files, with an empty build folder and an empty home folder, on
8 threads, ran ``make signoff`` and ``make signoff-1.2`` side by side, and then ``make handoff check-views``. Commit
``8f2e1d0`` holds every source, script, constraint, configuration and record of release 2.2; the commits after it
change only documents.

``make signoff`` took 71 minutes: both levels from RTL to GDS, a whole sign-off of the partition and then of the
top, both with the lock judged and their records compared with ``runs/signoff.csv`` (run 035's), then the own checks
and the handoff reset bench. The final DEFs came out equal byte for byte to run 035's (partition ``1436d6bf...``, top
``3cbb4216...``), and every sign-off figure equals run 035's. Verdict lines and own checks::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS track_channel_r2: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3174 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yachats_tr_r2: 32 passed; not applicable: rebuilt, faults
    check-reset PASS
    check-gate PASS
    check-gate-top PASS
    check-scan PASS
    check-scan-coverage PASS
    check-flat-timing PASS
    check-layout PASS
    check-spares PASS
    RTL: pass, 12 assertions judged
    release 2.1's handoff: fails as it must, 23 on prior_ready and 3 on the words at the edge
    handoff-reset PASS

``make signoff-1.2`` took 40 minutes and rebuilt releases 1.0, 1.1 and 1.2 as released::

    signoff-1.2 PASS: the DEFs of releases 1.0, 1.1 and 1.2 equal those of runs 015, 016, 017 and 027, and the footprint

``make handoff check-views`` wrote both levels' views into ``build/handoff`` and checked them in a minute: all 8 view
checks PASS.
