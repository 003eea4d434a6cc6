Run 019: first release run of 1.1, failed
=========================================

A clean clone of commit ca55f63, with an empty build folder, ran ``make signoff`` and then ``make handoff
check-views``, in 56 and 1 minutes on 8 cores. It rebuilt release 1.0's levels, whose final DEFs equal run 015's byte
for byte, and applied both ECOs, whose final DEFs equal those of runs 016 and 017. The partition was signed off. The
top was not:

.. code-block:: text

    SIGNOFF PASS track_channel_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    ERROR equiv        0 of 1 items passed, 19 s
            error run: files.synth: there is no file build/flow/yachats_tr/synth_eco/netlist.v
    FAIL  record       16 of 17 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL yachats_tr_eco (not signed off): 26 passed; failed: gatesim, size, equiv, record; open: frozen, goals; not applicable: rebuilt, faults
    check-reset FAIL
    eco-checks FAIL

The cause was a missing step, not the design. The top's sign-off configuration and the reset check read the synthesis
of the patched top RTL, which ``make eco-synth-yachats_tr`` writes, and ``make signoff`` did not build it. In the
working tree it had been built by hand, so runs 017 and 018 did not show the gap. The partition's ECO needs its own
patched synthesis for the new registers' names, so it was built there.

``make eco-yachats_tr`` now depends on the patched top's synthesis, and ``make signoff`` ends with the flow's
equivalence proof of each ECO'd level (``make eco-equivalence-LEVEL``), which was also run by hand only. Both proofs
gave EQUIVALENT in 23 s together on the working tree's layouts. The other own checks passed in this run: check-gate,
check-scan (4 chains in the partition and 16 at the top shift at 40 ns), check-scan-coverage, check-flat-timing,
check-layout and ``make eco-frozen-top``, and ``make handoff check-views`` passed every view of both releases. The
release run was made again as run 020.
