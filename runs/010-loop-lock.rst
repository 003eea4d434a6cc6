Run 010: timing loop false lock and the live channel's clock gate
=================================================================

Run 002 left one fault open: at +0.5% speed with a dropout every few hundred samples, some tracks ended locked on
the wrong integrator sign, slipping about 1.1% off frequency. The regenerated ``speed_fast`` case showed it on track 0,
which ended with ``INTEG`` at -283 where the speed needs about +420.

Cause
-----

We traced the model and found three faults that add up. The loop gains' right shift rounded toward minus infinity,
so while the loop slipped and the timing errors averaged zero, the integrator still walked down by about half an LSB
an update. KI 10 made the integrator wander by 100 to 200 LSB within 100 symbols, which kicked the loop out of lock
and let it walk to the wrong side of its range. Once there, the loop slips continuously and the detector, which gives
almost no error beyond about 0.3 symbol, cannot pull it back. The third fault was the phase accumulator, which stopped
in a dropout while the ADC ran on, so every dropout became a phase jump of up to half a symbol that the loop had to
re-acquire from near the detector's dead zone.

Fix
---

Every loop-gain shift (KP, KI and KG, in the live channel and the engine) now rounds to nearest, KI is 13 (``CONTROL``
reset 0x9D43, ``RT_LOOP`` reset 0x00D4) and the live channel's accumulator runs freely through a dropout without
counting the lost symbols. The engine's accumulator still steps on valid samples only. The integrator keeps its
range of -512 to 511. The plan's Loop filter and gain loop section gives the details and the acceptance, and its
Datapath clock gate section the gate that went in with the free-running accumulator: the partition's datapath stops
64 cycles after the last sample, and a new ``CONTROL`` bit 2 (``TRACK_OFF``) makes the track ignore its samples.

The loop check now runs the plan's acceptance, 16 seeds at each of three speeds on two patterns, and exits with an
error when an event misses its lock or a track ends on the wrong sign. We ran it on the first design's settings and
on the new ones::

    python3 model/loop_check.py --rounding floor --ki 10 --free-running off
    python3 model/loop_check.py

Results
-------

Each cell gives the first design, then the new loop. Lock times are in symbols, the slowest after reset or the phase
step and the slowest after a dropout. The bit error rate counts the 100-symbol windows in lock. The single pattern has
64 events at each speed, the frequent one 252.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Speed
     - Never locked
     - Wrong-sign ends
     - Slowest lock, reset or step
     - Slowest lock, dropout
     - BER in lock
   * - single
     - -0.5%
     - 0 / 0
     - 0 / 0
     - 1,626 / 1,573
     - 667 / 0
     - 2.4e-3 / 2.3e-3
   * - single
     - nominal
     - 0 / 0
     - 0 / 0
     - 936 / 618
     - 830 / 57
     - 1.9e-3 / 1.9e-3
   * - single
     - +0.5%
     - 0 / 1
     - 0 / 0
     - 2,435 / 1,711
     - 1,338 / 79
     - 2.2e-3 / 2.2e-3
   * - frequent
     - -0.5%
     - 25 / 0
     - 3 / 0
     - 3,657 / 1,973
     - 929 / 59
     - 3.6e-3 / 5.0e-3
   * - frequent
     - nominal
     - 31 / 0
     - 1 / 0
     - 1,178 / 475
     - 552 / 289
     - 2.8e-3 / 4.6e-3
   * - frequent
     - +0.5%
     - 46 / 1
     - 1 / 0
     - 2,450 / 2,285
     - 716 / 137
     - 3.5e-3 / 4.6e-3

Over all symbols, lock or not, the error rate with frequent dropouts fell from 3.2% to 3.6% down to 0.7% to 1.8%. The
rate in lock rose there. More of the windows just after a dropout, which carry the errors of its lost symbols, now count
as locked, and we take that to be the reason, but we did not separate the two. Rounding and KI 12 alone left 28 events
unlocked, and the free-running accumulator alone left 51 and two wrong-sign ends.

KI 12 and KI 13 were close at 16 seeds (1 and 2 events missed, no wrong sign), so both ran at 64 seeds a speed, 3,807
events on 384 tracks (``--seeds 64 --ki 12`` and ``--ki 13``). KI 12 missed 33 locks and left 2 tracks on the wrong
sign, one a false lock from reset at -0.5%. KI 13 missed 5 and left none on the wrong sign, and is the default.
Two other fixes were tried first, in an exploratory copy of the model that is not in the repository and that judged a track by its last 400 symbols: an integrator held for 128 symbols after each dropout, and an integrator that updates only while the average slicer error is small. With the first design's rounding and accumulator they left 18 and 16 of 96 tracks unlocked or on the wrong sign, against 14 without either, so neither went further. Four fractional integrator bits with the new loop made it worse in that copy (4 tracks against none). Narrower loops did worse: KP 3 or 5 with KI 12 or 13 missed 24 to 81 of 1,878 events at 32 seeds. A wider integrator
(``--integ-limit 767`` or 1023) did not change the misses.

The check also counts cycle slips in lock, between neighbouring interpolants with no dropout in their windows: none with the new loop and one with the first design's settings. Slips across a dropout are not defined, since the symbols lost in it are not reported at the ports.

The last lines of the new run::

    seed 4: integrator 433, never locked: reset 0
    seed 13: integrator 425, never locked: dropout 13
    total: 948 acquisitions, 2 never locked, 96 tracks, 0 wrong-sign ends
    LOOP CHECK FAIL

The cases in ``tests/cases`` were regenerated with the new model, and each pass kept its count policy. The testbench
figures of the new RTL are in the run record of the final sign-off.

Open and unchecked
------------------

* The acceptance is not met. Two events of 948 missed their lock, both at +0.5%. Seed 4 on the single pattern did not
  lock from reset within the 4,000 samples before the phase step, since the integrator needs about 2,000 symbols to
  reach +410 at KI 13. Seed 13 with frequent dropouts slipped from noise in a clean stretch and hung near half a symbol
  for several hundred symbols with the integrator near its limit, and a dropout came before it had locked again. Both
  tracks ended locked on the right sign. The item is listed in ``signoff/pending``.
* The engine still reads the buffer without the dropouts, so its accumulator does not carry the phase across them.
* A directed comparison of the partition's RTL with the model over 9,100 cycles (dropouts of 40, 63, 64, 65 and 200
  cycles, ``GAIN`` and ``NOMINAL`` writes with the gate closed and in its idle window, ``TRACK_OFF`` on and off) matched
  in every cycle on the gate's enable, the soft output, the buffer tap, the accumulator and the gain, at KI 12. It is
  not part of the repository's testbench.
