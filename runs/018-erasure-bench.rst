Run 018: model and bench of release 1.1
=======================================

The model, the channel generator, the bench and the check benches were changed for erasures as patches in ``eco/``
(``02-erasure-model.patch``, ``03-erasure-bench.patch``), written from the plan, not from the RTL patch. ``make
eco-sources`` applies them with the RTL patch to a copy of the project, where the patched generator writes the cases.
The figures below were taken at commit ca55f63 on that copy.

Model
-----

The model emits an erasure for each carry of a free-running step without ``x0`` and marks it in the expected outputs.
In all eight cases of release 1.0 the outputs without the erasure mark equal release 1.0's expected outputs exactly,
so detected outputs keep their values and lines. Six new model tests (the rule at dropouts of 63, 64, 65 and 200
cycles, the two erasures after reset, detected outputs equal to release 1.0's model's) pass on the patched model and
each fails on release 1.0's model. Four deliberately broken models (no drain term in the gate, the accumulator stepping
while draining, 27 stages, a line off by one) each fail five of the six.

The loop check, ``python3 model/loop_check.py --processes 3 -v`` on the patched model, took 18.8 s and printed the
same lines as on release 1.0's model::

    total: 948 acquisitions, 2 never locked, 96 tracks, 0 wrong-sign ends
    LOOP CHECK FAIL

Erasures do not touch the loop, so the loop's acceptance is missed by the same two locks as in run 010.

The generator moved one window of the case ``dropouts_slow``: the first ``NOMINAL`` write after a stop moved from 80
to 100 lines after the stop, since the gate now stays open up to 93 cycles and a write landing in the drain would reach
the advance earlier (design review, E3).

Bench
-----

The bench matches every soft output, erasures included, to the model's at the dclk edge and pair position that its
line gives, and at the end compares the counts of detected outputs and erasures on each track. The new run ``erasures``
has tracks 0 and 2 at -0.5% and tracks 1 and 3 at +0.5%, srst_n and drst_n each in a dropout of all tracks with
samples in the first cycle after the reset, dropouts of every length from 1 to 66 cycles and of 92, 93 and 300 on
every track, rrst_n while a stop's erasures leave with a read in the ring node's first cycle out of reset, and
register access while the gate is closed.

.. list-table::
   :header-rows: 1

   * - Bench, Verilator, all 12 runs
     - Release 1.1 RTL
     - Release 1.0 RTL
   * - ``erasures``
     - BENCH PASS: detected 12,788 / 12,896 / 12,785 / 12,906, erasures 2,546 / 2,565 / 2,544 / 2,562 by track
     - BENCH FAIL: ``erasure 0 (line -2) was due at cycle 313 and never came``, then the erasures of the first dropout
   * - Other 11 runs
     - BENCH PASS, 3.5 s for all 12
     - not run
   * - Figures
     - soft_per_kcycle 990, rt_pass_cycles 6176, latency_cycles 34
     - 990, 6176, 34 (run 014)

Sign-off on the patched sources, ``--only lock,design,bench`` and ``--only coverage,mutants`` of both ECO
configurations:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all and control
   * - ``track_channel_eco``
     - PASS
     - 100%, 99.4%
     - 27 of 30, 20 of 20
   * - ``yachats_tr_eco``
     - 12 of 12 runs PASS
     - 99.6%, 98.6%
     - 29 of 30, 19 of 20

The survivors are release 1.0's, with the reasons given in run 013: the detector's ``reliability_q`` without its reset
(drawn three times), a prior FIFO entry's clock gate with its clock inverted, and the engine's ``step_q`` without its
reset. No mutant of the draw fell in the erasure logic, so the erasure logic got deliberate faults of its own in
``tests/faults/``, each a patch on the patched RTL. ``make eco-faults`` runs ``erasures`` on the unchanged copy first
(it passes) and then on each fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - ``erasures``
   * - delay line one stage short, one stage long
     - fails
   * - gate enable without the erasure term
     - fails
   * - erasures not ORed into ``soft_valid``
     - fails
   * - ``lost`` without ``running``
     - fails
   * - gate held open by the last stage only
     - fails
   * - delay line kept through reset
     - fails

One more fault was tried and is not in the set, since no test can see it: ``lost`` without ``!x0_valid``. It makes a
detected carry enter the delay line too, but that stage reaches the soft-output register in exactly the cycle of its
own detected output, where ``soft_valid`` is already high and ``soft_data`` is the detected value, and the 28 cycles it
holds the gate open end inside the 64 cycles after the sample that keep the gate open anyway. The term is needed by the
plan's definition of a lost symbol, not by any output, so the fault is equivalent at the ports.

Check benches
-------------

The gate check now models lost symbols on its own, from the accumulator's wrap in a running cycle whose ``x0``, taken
from its own copy of accepted samples three cycles earlier, is not valid, and expects the gate open while any is in its
own 28-cycle line. ``make check-gate`` in the copy passes all 12 runs with 0 errors, and fails on the fault without the
erasure term (up to 42 errors a track and run) and on the fault without ``running``. The latency bench requires each
missed sample to leave an erasure where the reference lane has an output, and the first two outputs after each restart
to be erasures at their own instants. It passes on the patched RTL (partition 32, top 34 and 33, timing loop 17, pass
6,176) and fails on release 1.0's RTL with 24 errors.

Not covered: a ``NOMINAL`` or ``GAIN`` write that lands while erasures drain, since a ring write's landing cannot be
placed inside the 28-cycle drain (design review, E3).
