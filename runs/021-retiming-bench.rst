Run 021: model, bench and RTL of release 1.2
============================================

The RTL, model and bench changes of release 1.2 are patches in ``eco/release-1.2``. The model and bench were
written from the plan, not from the RTL patch. ``make eco12-sources`` applies them after release 1.1's patches to a
copy of the project, where the patched generator writes the cases. The figures below were taken at commit 01e519b
on that copy.

RTL and synthesis
-----------------

The patch changes only the top: the buffer writers, the engine, the top registers and the wiring of the partitions'
``soft_valid`` to the writers. The partition's files are unchanged, and no clock gate is added. Synthesis of the
patched top, against release 1.1's:

.. list-table::
   :header-rows: 1

   * - Synthesis of the top
     - Release 1.1
     - Release 1.2
   * - All cells
     - 27,888
     - 31,967
   * - Flops
     - 6,401
     - 7,399 (+998: 242 a writer, 30 in the engine)
   * - Clock gates
     - 75
     - 75
   * - Cell area after the scan swap, um2
     - 610,315
     - 700,988 (+90,672)

The checkpoints' valid-output counts are 768 of the 998 new flops.

Model and bench
---------------

``make eco12-test-model``: 54 tests pass. The new test that a pass gives the live stream across dropouts fails on
release 1.1's model at index 1485 (``63 != 0``, the first erasure of a dropout).

``make eco12-bench`` (``--only lock,design,bench`` of release 1.1's partition and release 1.2's top): PASS, twelve
runs at the top, 4.7 s of simulation for all. The scan capture check moved to the end of the run ``registers`` so that
the new run fits. The figures::

    bench_soft_per_kcycle 990   bench_rt_pass_cycles 6176   bench_latency_cycles 34   bench_rt_aligned_pct 93.1

``retime_dropouts`` has three sessions: passes with and without priors at -0.5%, nominal and +0.5% over dropouts of
1, 2, 40, 63, 64, 65 and 300 cycles, a freeze in mid-dropout, a pass from a checkpoint just after a dropout, a reset of
each domain during a pass over a dropout with an access in the first cycle after it, and ``NOMINAL`` and ``GAIN``
writes that land inside an erasure drain; a buffer filled with 3,040 one-cycle dropouts, and one more sample so that
the segment starts at checkpoint 1; and the design review's corner cases (P2, P6, P7). Every pass output is compared
with the model bit for bit, and ``SEG_VALID`` with the model and with the valid outputs that the bench received.

``FIGURE rt_aligned_pct`` is 93.1 over the first session's passes. Passes 2, 5 and 8 there lose alignment after a
300-cycle dropout, as the plan expects (design review, P4). The full-buffer pass of the second session aligns 2,267 of
11,611 outputs and is left out of the figure: with a dropout after every sample the loop cannot lock at all. The
model's alignment study (``model/alignment_study.py``, 24 seeds for each speed, dropout mix and prior setting)
gives 97.55% of 1,694,664 outputs for segments that start with the live loop locked and 94.75% of 679,356 for
segments that start at a resume after a 400-cycle stop.

``make eco12-against-1.1`` runs ``retime_dropouts`` with release 1.2's RTL patch undone on the copy::

    no fault: retime_dropouts passes
    release-1.1-rtl: caught by retime_dropouts: BENCH FAIL at cycle 2739: pass 0 (track 1) output 490 is 1f, model 30

Output 490 is the first erasure of the pass's first dropout, which release 1.1's engine does not make.

Faults and mutants
------------------

``make eco12-faults``: the unchanged RTL passes ``retime_dropouts``, and each of the fourteen deliberate faults in
``tests/faults/release-1.2`` makes it fail (count written one cycle early or late, no arming, leading markers stepped,
erasure one stage early, erasure prior one stage late, an erasure that does not stall, ``SEG_VALID`` not waiting, no
clamp, a marker in the 65th gap cycle, padding while recording, the count paused while frozen, ``SEG_VALID`` from the
latched checkpoint, the timeout counting markers).

``make eco12-mutants``:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants
     - Control logic
   * - Release 1.1's partition
     - pass
     - pass
     - pass, survivors 8, 22, 28 (``reliability_q`` never reset, as in release 1.1)
     - pass
   * - Release 1.2's top
     - 99.4%
     - 98.4%
     - 96.7%, survivor 6 (a prior FIFO entry's clock gate, as in release 1.1)
     - 100%

All 21 mutants drawn in the buffer writer and the engine are caught. Four survived a first draw (a checkpoint count
bit, the marker term of ``quiet``, ``has_sample`` never reset, the wait of ``SEG_VALID``) and got tests. The kill of the
checkpoint count bit depends on the parity of a freeze cycle, which the ring's timing sets, so a change to the bench's
ring timing could let it survive again. One branch of the new RTL is never reached: ``SEG_VALID`` taking the count in
the cycle of the freeze itself. A segment's first checkpoint is less than 28 cycles old at a freeze only when it is
checkpoint 0 after a resume, whose word starts with a sample. Bytes then come every cycle until a gap passes 64
cycles, so the pack register is empty only 8, 16 or 24 cycles after the checkpoint, or after the 64-cycle timeout,
never in the 28th cycle, and the branch is unreachable.

Not run here: gate-level simulation of release 1.2 (sign-off's gatesim runs on the ECO'd top).
