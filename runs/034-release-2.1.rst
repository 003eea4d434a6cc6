Run 034: release 2.1 from a clean clone
=======================================

A clean clone of commit ``a196f86``, with an empty build folder and an empty home folder, on 8 threads, ran ``make
signoff`` and ``make signoff-1.2`` side by side, and then ``make handoff-2.1``. Commit ``a196f86`` holds every source,
patch, script, constraint and configuration of release 2.1; the commits after it change only documents
(``README.md``, ``doc/``, ``runs/``, ``tools/README.rst``).

``make signoff`` took 91 minutes: release 2.0's levels from RTL to GDS, the ECO of each, a whole sign-off of the
partition and then of the top, both with their records compared with ``runs/signoff.csv`` (run 033's), then the own
checks on release 2.1's layouts, the LEF comparison and the ECO's fault. Release 2.0's final DEFs came out equal byte
for byte to run 031's, and the ECO'd DEFs to run 033's (partition ``c6af0c02...``, top ``d86c7b89...``); every
sign-off figure equals run 033's but the simulators' run times. Verdict lines and own checks::

    build/flow/track_channel/def/6_final.def: OK
    build/flow/yachats_tr/def/6_final.def: OK
    check-release-2.0 PASS: release 2.0's final DEFs equal run 031's
    changed nets: 15
    routing violations: 0
    changed nets: 21
    routing violations: 0
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS track_channel_eco21: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3959 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS yachats_tr_eco21: 31 passed; not applicable: lock, rebuilt, faults
    check-reset PASS
    check-gate PASS
    check-gate-top PASS
    check-scan PASS
    check-scan-coverage PASS
    check-flat-timing PASS
    check-layout PASS
    track_channel: 5 spare cells used in 1 group (u_spares/g_spare[3]: nand2 1, nor2 2, mux2 1, a21o 1), 190 left
    yachats_tr: 7 spare cells used in 1 group (u_spares_east/g_spare[11]: nand2 1, nor2 2, inv 1, mux2 1, a21o 1, a21oi 1), 435 left
    check-spares PASS
    compare-lef PASS: 123 pins with 383 shapes and attributes, and 5 obstruction shapes are equal
    eco21-fault PASS: the bench fails on the ECO with bit 4 of the zero detect left on its tie

Sign-off's ``lock`` had nothing to judge there, since the clone stood where the locked files are not beside it. It
was run on its own on the same commit from a clone beside them: ``PASS lock 2 of 2 items passed`` for both ``eco21``
configurations, and ``signoff lock`` gave ``LOCK PASS``. Run 033's sign-off runs, from the project's own tree, judged
the lock with the rest.

``make signoff-1.2`` took 47 minutes and rebuilt releases 1.0, 1.1 and 1.2 as released::

    build/flow/track_channel/def/6_final.def: OK
    build/flow/yachats_tr/def/6_final.def: OK
    build/flow/track_channel/def/eco/6_final.def: OK
    build/flow/yachats_tr/def/eco/6_final.def: OK
    build/flow/yachats_tr/def/eco12/6_final.def: OK
    signoff-1.2 PASS: the DEFs of releases 1.0, 1.1 and 1.2 equal those of runs 015, 016, 017 and 027, and the footprint

``make handoff-2.1`` wrote release 2.1's views into ``build/handoff_eco21`` and checked them in under a minute: all 8
view checks PASS (each level's Liberty against its netlist and parasitics at the three corners, and both LEFs).
