yachats-tr design plan
======================

yachats-tr is one four-track slice of a tape drive read channel. Each track takes 8-bit samples from a free-running ADC
at the sample clock (sclk, 140 MHz) and returns one 6-bit soft decision per sample clock to the LDPC decoder, which runs
on dclk at half that rate. When the decoder fails on a segment, a shared re-timing engine reruns that segment from a
sample buffer, adding the decoder's priors to its branch metrics. The design is built in IHP SG13G2 as four hardened
copies of the partition ``track_channel`` under the top ``yachats_tr``, which holds the sample buffers (12 SRAMs), the
re-timing engine, the handoff to dclk and the register ring.

This document describes release 2.1, which is release 1.2's function with one change of code: a detected output of
reliability 0 leaves with reliability 1, so that ``000000`` stands only for an erasure or a pass's padding (see Release
2.1 as a metal-only ECO). Since release 1.1, a symbol instant that falls in a dropout leaves the track as
an erasure, a valid soft output of zero, so that the decoder receives one output for every symbol instant at a fixed
latency (see Erasures). In release 1.0 such a symbol gave no output at all. Release 1.2 makes a re-timing pass give the
same sequence: the buffer marks each dropout, and the engine replays the live accumulator's steps through it, so the
k-th output of a pass stands for the k-th valid soft output of the live stream in that segment (see Sample buffer and
Re-timing engine). In release 1.1 a pass skipped the dropouts and lined up with the live stream only up to the
segment's first one. Release 1.1 is built as a functional ECO on release 1.0's routed databases, and release 1.2 as a
functional ECO of the top on release 1.1's routed top (see Release 1.1 as an ECO and Release 1.2 as an ECO).

This document is the specification. What is seen at the ports and registers, and the outcome wherever requests meet,
is given in the ports and registers document. Review findings and the tests that cover them are in the design review.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - Contains
   * - Partition
     - ``track_channel``
     - 4 (``u_track0`` to ``u_track3``)
     - 16,000
     - input register, gain stage, interpolator, soft-output Viterbi detector, timing and gain loops, register block
   * - Top
     - ``yachats_tr``
     - 1
     - 27,600 own (26,300 logic), against 17,000 estimated in the requirements
     - 12 SRAMs ``RM_IHPSG13_1P_256x64_c2_bm_bist``, buffer writers, re-timing engine, prior FIFO, dclk handoff,
       register ring, clock and reset control

The requirements estimate 17,000 cells for the top. The plan carries the first synthesis's count instead (27,567
cells, 26,295 of them logic, in the run record of the first synthesis), because two parts of the architecture are larger
than that estimate allows for, and neither can be cut without losing a function. Synthesized alone from the same RTL,
the parts come out as follows (``make flow-parts``, RTL of the freeze at commit 1ad3025).

.. list-table::
   :header-rows: 1

   * - Part of the top
     - Cells
     - Of which
   * - Re-timing engine
     - 14,234
     - its own detector 9,183, interpolator 1,363, loops 1,501
   * - Buffer writers, four
     - 9,760
     - 3,072 checkpoint flops (twelve checkpoints a track, four 16-bit values each); release 1.2 adds a fifth value
       (see Release 1.2 as an ECO)
   * - Prior FIFO, top registers, dclk handoff, register bridge, ring node
     - 1,957
     -

The engine needs a full detector because a pass reruns the segment with the decoder's priors, which the live
channels' detectors cannot take while they run. The checkpoints let a pass start within 64 words of any segment.

The reliability window ``REL_WINDOW`` sizes the detector. It was chosen from the range 12 to 24 after the first
synthesis to come nearest the planned counts, and is 20 (see the run record of the first synthesis). The engine's
detector uses the same value.

Number formats
--------------

Samples, gain-corrected samples and interpolants are 8-bit two's complement. Arithmetic shifts (``>>>``) round toward
minus infinity. ``sat8`` clamps to -128..127. Every register below is cleared by reset unless a reset value is given.

Track channel
-------------

A track advances every sample clock. A cycle without a sample, or without an interpolant, carries a cleared valid bit
through every later stage, the survivor memory included, so the latency in sample clocks does not depend on the valid
pattern. All stages below are registers on the rising edge of ``clk``.

Input register (stage 1)
~~~~~~~~~~~~~~~~~~~~~~~~

``smp_data`` and ``smp_valid`` are registered at the partition's west edge. While ``rst_n`` is low the valid bit is
held at 0, so no sample is accepted during reset. While the ``TRACK_OFF`` bit of ``CONTROL`` is set, ``smp_valid`` is
taken as 0, so the track ignores its samples as if the tape had stopped.

Gain stage (stages 2 and 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gain ``G`` is a 10-bit unsigned value in units of 1/256 (256 is unity). Stage 2 registers the signed product
``P = x * G`` (18 bits). Stage 3 registers ``g = sat8((P + 128) >>> 8)``, the gain-corrected sample, with its valid bit.
``G`` is the upper ten bits of the 16-bit gain accumulator of the gain loop.

Interpolator and phase accumulator (stages 4 to 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator works on a window of four gain-corrected samples: ``x0`` is the stage-3 register ``g`` and ``x1`` to
``x3`` are the three valid samples before it. Whenever ``g`` is valid, ``x1 <= x0``, ``x2 <= x1`` and ``x3 <= x2`` at
the end of that cycle.

The phase accumulator ``acc`` is a 16-bit unsigned fraction of a symbol. In a cycle where ``x0`` is valid it forms
``sum = acc + adv`` (17 bits) and sets ``acc <= sum[15:0]`` at the end of the cycle. The carry ``sum[16]`` means that a
symbol instant fell between ``x1`` and ``x0``, and an interpolant is made from this window with the phase index
``mu = ~sum[15:11]`` (5 bits, bitwise inverse). The advance ``adv`` comes from the loop filter and lies in 0..65535,
below one symbol, so the accumulator wraps at most once a cycle. The symbol counter ``symbols`` (16 bits, wrapping)
counts the carries of cycles with a valid ``x0``. We call these symbols detected.

In the live channel the accumulator runs freely: in a cycle with no valid ``x0`` it still takes ``acc <= sum[15:0]``,
because the ADC runs on through a dropout and the symbol instants move on with it. A carry in such a cycle makes no
interpolant and is not counted, since its symbol is lost, and the window does not shift. Each such carry gives an
erasure instead (see Erasures). For example, after a dropout of 40 cycles at the nominal advance of 64888, the
accumulator has moved on by 40 times 64888 modulo 65536 and ``symbols`` has not changed, although about 39.6 symbol
instants have passed, and 39 or 40 erasures are on their way to the soft output. The engine's accumulator advances only on
valid samples, because the engine reads the buffer without gaps. While the datapath clock gate is closed (see below)
the accumulator stops like every other datapath register.

Stage 4 registers the four coefficients for ``mu`` and the four window samples. Stage 5 registers the four products.
Stage 6 registers the interpolant ``y = sat8((c0*x3 + c1*x2 + c2*x1 + c3*x0 + 32) >>> 6)`` and its valid bit.

The coefficients are the cubic Lagrange weights for points at -1, 0, 1 and 2 sample periods, evaluated at
``mu / 32``, multiplied by 64 and rounded half away from zero. For example, ``mu = 16`` gives -4, 36, 36, -4.

.. csv-table:: Interpolator coefficients (c0 multiplies the oldest sample x3)
   :header: "mu", "c0", "c1", "c2", "c3"

   0, 0, 64, 0, 0
   1, -1, 63, 2, 0
   2, -1, 62, 4, -1
   3, -2, 60, 6, -1
   4, -2, 59, 8, -1
   5, -3, 58, 11, -2
   6, -3, 56, 13, -2
   7, -3, 54, 15, -2
   8, -4, 53, 18, -3
   9, -4, 51, 20, -3
   10, -4, 49, 22, -3
   11, -4, 47, 24, -3
   12, -4, 45, 27, -3
   13, -4, 43, 29, -4
   14, -4, 40, 31, -4
   15, -4, 38, 34, -4
   16, -4, 36, 36, -4
   17, -4, 34, 38, -4
   18, -4, 31, 40, -4
   19, -4, 29, 43, -4
   20, -3, 27, 45, -4
   21, -3, 24, 47, -4
   22, -3, 22, 49, -4
   23, -3, 20, 51, -4
   24, -3, 18, 53, -4
   25, -2, 15, 54, -3
   26, -2, 13, 56, -3
   27, -2, 11, 58, -3
   28, -1, 8, 59, -2
   29, -1, 6, 60, -2
   30, -1, 4, 62, -1
   31, 0, 2, 63, -1

Soft-output Viterbi detector (stages 7 to 31)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel is equalized to the 4-tap EPR4 target ``1 + D - D^2 - D^3``. A recorded bit ``b`` maps to ``a = 2b - 1``
(+1 or -1), and the noiseless interpolant of symbol k is ``16 * d`` with ``d = a(k) + a(k-1) - a(k-2) - a(k-3)``,
one of -4, -2, 0, 2, 4.

The trellis has 8 states. State ``s = 4*b(k-1) + 2*b(k-2) + b(k-3)``. With input ``b(k)`` the next state is
``s' = 4*b(k) + (s >> 1)``, so the two predecessors of ``s'`` are ``p_x = 2*(s' mod 4) + x`` for ``x`` = 0 and 1, where
``x`` is the oldest bit ``b(k-3)``.

**Branch metrics (stage 7).** For each of the five values of ``d`` the stage registers ``e_d = |y - 16*d|``
(8 bits, at most 192). It also registers the prior costs ``q1 = max(0, -r)`` and ``q0 = max(0, r)``, where ``r`` is the
6-bit signed prior of the symbol (positive favours ``b = 1``). The live channel has no priors (``r = 0``). The branch
metric of the transition from ``p_x`` with input ``b`` is ``e_d + q_b``.

**Add-compare-select (stage 8, one cycle).** Path metrics ``pm[s]`` are 12 bits and wrap modulo 4096; comparisons use
the sign of the 12-bit difference. For each ``s'`` with ``b = s' >> 2``::

    m_x   = pm[p_x] + e_d(s', x) + q_b            (mod 4096), x = 0, 1
    sel   = 1 if (m_1 - m_0) mod 4096 >= 2048 else 0     (a tie selects x = 0)
    pm'   = m_sel
    delta = min(|m_0 - m_1|, 31)   using the 12-bit signed difference
    w     = p_sel,  l = p_(1 - sel)

**Survivors and reliabilities (register exchange, 24 positions).** Each state holds 24 entries, positions 0 to 23,
each a decision bit ``u`` and a 5-bit reliability ``rel``. In a cycle with a valid interpolant::

    u'[s'][0]   = b                 rel'[s'][0] = 31
    u'[s'][j]   = u[w][j-1]                                   for j = 1..23
    rel'[s'][j] = min(rel[w][j-1], delta) if u[w][j-1] != u[l][j-1] and j < REL_WINDOW
                  rel[w][j-1]                                 otherwise

In a cycle with no interpolant the path metrics hold, every row shifts by one (``u'[s][j] = u[s][j-1]``,
``rel'[s][j] = rel[s][j-1]``) and position 0 takes ``u = 0``, ``rel = 0``. A single valid bit for each position shifts
alongside, so every state shares the valid pattern. At reset all path metrics, entries and valid bits are 0.

Position 23 of state 0 is the detector's output, and position 8 of state 0 feeds the error detectors.

Timing and gain error detectors (stage 17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolant is delayed 10 cycles so that it lines up with position 8. For each valid position-8 entry, with
``a(k) = 2*u[0][8] - 1`` and the three previous valid decisions kept in a short history, the stage forms
``d(k)`` as above and registers::

    timing error  et = y(k-1) * d(k) - y(k) * d(k-1)          (12 bits signed)
    gain error    eg = (y(k) - 16 * d(k)) * d(k)              (12 bits signed, saturated)

``y(k-1)`` and ``d(k-1)`` are those of the previous valid entry. At reset the history holds decision bits 0
(``a = -1``) and ``y(k-1)`` and ``d(k-1)`` are 0. The history, ``y(k-1)`` and ``d(k-1)`` advance only on
valid entries, and an error is valid only when its entry is. This is the Mueller and Mueller detector for the EPR4
target, signed so that a positive error means the interpolants lie late. For small offsets its mean is about 96 times
the offset in symbols, because the target's autocorrelation falls from 4 at lag 0 to -2 at lag 2.

Loop filter and gain loop (stage 18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop filter is proportional and integral, with gains set by shifts. Each gain is a power of two,
``2^(8 - K)`` for a shift setting K of 0 to 15, and the shift rounds to nearest, halves upward::

    scale(e, K) = ((e <<< 8) + ((1 << K) >> 1)) >>> K

For K up to 8 the result is exact. Above 8 this equals the plain shift plus the first bit that it drops, which is how
the RTL adds it, as a carry. For example ``scale(-104, 12) = -6`` and ``scale(1, 9) = 1``, where the plain shift gives
-7 and 0. On a valid timing error with the timing loop enabled::

    integ <= clamp(integ + scale(et, KI), -512, 511)     (a 16-bit register)
    adv   <= clamp(nominal + integ + scale(et, KP), 0, 65535)

using the value of ``integ`` before the update. In other cycles ``integ`` holds and
``adv <= clamp(nominal + integ, 0, 65535)``. At reset ``adv`` is ``nominal``'s reset value. ``nominal`` defaults to
64888, the advance for 1.01 samples per symbol, and tape speed from -0.5% to +0.5% moves the needed advance over
about 64560 to 65210. The clamp keeps the advance below one symbol even when the proportional term adds to the fastest
speed after a dropout or a phase step.

The gain accumulator ``gacc`` is 16 bits unsigned with ``G = gacc[15:6]``. On a valid gain error with the gain loop
enabled, ``gacc <= clamp(gacc - scale(eg, KG), 0, 65535)``. Its reset value is 256 * 64 (unity gain). A register write
of the gain loads ``gacc = G_written * 64`` and takes precedence over the loop's update in the same cycle.

The integrator's range of -512 to 511 covers about 0.8% of the nominal advance, more than the tape's 0.5%. The model
needs about -310 at -0.5% speed and +410 at +0.5%. The default shifts are KP 4, KI 13 and KG 9 (``CONTROL`` reset
0x9D43, the engine's ``RT_LOOP`` reset 0x00D4).

**Why the loop rounds to nearest and runs freely.** The first design shifted toward minus infinity, with KI at 10 and
an accumulator that stopped in a dropout. At 7.5 LSB rms noise and +0.5% speed with a dropout every few hundred
samples, the model showed tracks that ended locked on the wrong integrator sign, slipping about 1.1% off frequency.
Three faults added up. The floor of each shift walks the integrator downward by about half an LSB an update while the
loop slips and the errors average zero. At KI 10 the integrator wanders by 100 to 200 LSB within 100 symbols, enough to
kick the loop out of lock, after which it can walk to the wrong side of its range. And an accumulator that stops in a
dropout while the ADC runs on turns every dropout into a phase jump of up to half a symbol, which the loop must
re-acquire from near the dead zone of its detector, since the detector gives almost no error beyond about 0.3 symbol.
Rounding to nearest removes the drift, KI 13 cuts the integrator's step to an eighth, and the free-running
accumulator carries the phase across dropouts of up to 64 cycles. The model's figures over the acceptance below (948
acquisitions on 96 tracks, 16 seeds a speed) are:

.. list-table::
   :header-rows: 1

   * - Loop
     - Acquisitions never locked
     - Tracks ending on the wrong sign
     - Bit error rate with frequent dropouts, all symbols
   * - floor, KI 10, accumulator stops (first design)
     - 102
     - 5
     - 3.2% to 3.6%
   * - nearest, KI 12, accumulator stops
     - 28
     - 0
     - 1.8% to 3.1%
   * - floor, KI 10, free-running accumulator
     - 51
     - 2
     - 2.0% to 3.1%
   * - nearest, KI 12, free-running accumulator
     - 1
     - 0
     - 0.7% to 1.4%
   * - nearest, KI 13, free-running accumulator (chosen)
     - 2
     - 0
     - 0.7% to 1.8%

KI 12 and KI 13 differ little at 16 seeds, so both were run at 64 seeds a speed (3,807 acquisitions on 384 tracks).
KI 12 missed 33 locks and left 2 tracks on the wrong sign, one of them a false lock from reset at -0.5%. KI 13 missed 5
and left none on the wrong sign, so KI 13 is the default. The misses that remain are slow acquisitions from reset at
+0.5% (up to 2,700 symbols) and slips from noise in a clean stretch with the integrator near its limit, after which
the loop hangs near half a symbol for several hundred symbols. The loop therefore still misses its acceptance by a
few events in a thousand.
**Acceptance.** The loop is judged in the reference model at 7.5 LSB rms noise, at tape speeds of -0.5%, nominal and
+0.5%, with 16 seeds a speed, on two patterns of one track each:

* the pattern of the first loop study: 10,000 samples, a phase step of half a symbol at sample 4,000 and dropouts of 50
  and 23 cycles at samples 6,500 and 8,500;
* frequent dropouts: 14,000 samples, continuous for the first 4,000, then dropouts of 5 to 60 cycles, the next one
  starting 300 to 900 samples after the start of the last, until sample 12,800.

The loop is locked at a symbol when the 100 interpolants from that one on have an rms phase error below 0.12 symbol,
against the recorded symbol instants. Every event (reset, phase step or dropout) must be followed by a lock that starts
after the event and whose 100 symbols end before the next event. A track ends on the wrong sign when the median of
``integ`` over its last 1,000 symbols has the opposite sign to the speed error, or, at nominal speed, lies beyond
half the value for 0.5% (162). No event may miss its lock and no track may end on the wrong sign. A cycle slip can hide inside this rule, since the phase error is taken to the nearest symbol, so the check also counts slips: neighbouring interpolants in lock, with no dropout in their windows, whose nearest recorded symbols are not consecutive. The new loop shows none in the acceptance, and the first design one. The figures of each
run are in the run record of the loop lock.

Soft output and buffer tap (stage 32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The soft-output register at the east edge takes position 23 of state 0: ``soft_data = {~u, max(rel, 1)}`` (sign and
magnitude, sign 1 for ``b = 0``) with ``soft_valid`` the position's valid bit. The floor of 1 on the reliability is
release 2.1's (see Release 2.1 as a metal-only ECO): up to release 2.0 the register took ``{~u, rel}``. When the
position is not valid,
``soft_data`` is 0.

The buffer tap registers the gain-corrected sample once more at the east edge (``buf_data``, ``buf_valid``) together
with the loop state that applied just before that sample: ``lp_phase`` is ``acc``, ``lp_symbol`` is ``symbols`` and
``lp_integ`` is ``integ``, each as it stood in the cycle when the sample was ``x0``. The engine can then restart the
loop at that sample.

The soft-output register is reset synchronously and stays on the partition's free clock, while the buffer tap is part
of the gated datapath.

Erasures
~~~~~~~~

A carry of the accumulator in a cycle without a valid ``x0`` is a lost symbol. For each one the partition emits an
erasure: ``soft_valid`` high with ``soft_data`` 0 (``000000``, zero reliability), at the time the soft output of an
interpolant made in that cycle would have left. The decoder therefore receives exactly one output for every symbol
instant that the accumulator steps over, in symbol order, at the fixed latency, and its deskew stays aligned across
a dropout.

The lost symbol is flagged beside the carry, as ``lost = running && !x0_valid && sum[16]``, where ``running`` is the
condition under which the accumulator steps rather than reloading its own value (see Datapath clock gate). It enters a
28-stage delay line ``erasure_q`` on the datapath clock at the edge that would have registered a detected carry into
the coefficient stage, and moves one stage an edge. The 28 stages match the coefficient, product, interpolant and
branch-metric registers, survivor position 0 and positions 1 to 23, so the last stage is high exactly where survivor
position 23 would have held the symbol. The soft-output register takes ``soft_valid = detector valid || erasure_q[27]``.
``soft_data`` needs no change, because the detector gives 0 for a position that is not valid, and the detector's
position 23 is never valid in an erasure's cycle: a cycle has a valid ``x0`` or not, and only one carry.

Erasures never enter the detector, the error detectors, the loop filter, the gain loop, the symbol counter or the
buffer tap. The detector sees the lost symbol's cycle as a bubble, exactly as in release 1.0, so detected symbols keep
their values and their latency (34, and 33 for the second of a pair). The checkpoints, ``SYMBOLS`` and the loop state
are those of release 1.0.

Since release 2.1 no detected output reads ``000000``, since a detected output's reliability is at least 1, so the
number of ``000000`` outputs between two detected outputs of a track is the number of erasures between them. Up to
release 2.0 a detected symbol of bit 1 with reliability 0 also read ``000000``, and the erasures of a dropout could not
be counted at the ports (design review, E1).

**At the gate's 64-cycle edge.** Erasures follow the accumulator's steps, and the accumulator steps only while the gate
passes edges with ``running`` high. A dropout of L cycles is L cycles with ``smp_valid`` low (or ``TRACK_OFF`` set)
between two samples at the pins. With the last sample before it at the pins in cycle 1000, that sample is ``x0`` in
cycle 1003, the L cycles without ``x0`` are cycles 1004 to 1003 + L, and ``running`` is high up to cycle 1064 and again
from the cycle of the next sample, 1001 + L.

.. list-table::
   :header-rows: 1

   * - Dropout (cycles)
     - Accumulator steps without ``x0``
     - Lost symbols with an erasure
   * - 1 to 63
     - L, every cycle of the dropout
     - all
   * - 64
     - 64, cycles 1004 to 1067, since the next sample at 1065 keeps ``running`` high
     - all
   * - 65
     - 64, all but cycle 1065, in which ``running`` is low (the gate passes that edge only while an erasure drains,
       and the accumulator then reloads its own value)
     - all but a carry of cycle 1065 (0 or 1 symbol)
   * - more than 65
     - 64, cycles 1004 to 1064 and the three cycles 1001 + L to 1003 + L while the next sample moves to ``x0``
     - the carries of those 64 steps; the instants in between give no output

After a dropout of more than 64 cycles the accumulator is behind the ADC by the L - 64 cycles that it did not step,
as in release 1.0, and the loop re-acquires. The same three steps follow the first sample after a reset or after
``TRACK_OFF`` is cleared: from reset the accumulator goes 0, 64888, 64240 (a carry), 63592 (a carry) before the first
sample reaches ``x0``, so the first detected output of a track is preceded by two erasures.

**The gate stays open until the last erasure has left.** The gate's enable also holds while any stage of ``erasure_q``
is set. In those edges ``running`` is low, so the accumulator reloads its own value, exactly as at a ``GAIN`` write
while idle, and the loop state stays as in release 1.0. The last step of a stop is in cycle 1064 (with the last sample
at the pins in cycle 1000); an erasure from it enters the line at edge 1065 and reaches the last stage at edge 1092, so
the gate passes edge 1093, which moves it into the soft-output register, and holds edge 1094 and later. Without an
erasure in the line the gate closes as in release 1.0.

**Rate at the handoff.** Because ``adv`` is below 65536, the accumulator carries at most once a step, and a step's
carry is either detected (valid ``x0``) or lost. Detected symbols and erasures together are therefore at most one a
sclk cycle, which is the rate that the handoff already carries: each sclk cycle's output has its own half of the dclk
word and its own valid bit (the first of a pair through the pair register, the second straight into the output
register), so the packing never drops or reorders an output. For example, at the largest advance of 65535 every step
carries except one in 65536, and each of those sclk cycles fills its half of a dclk word whether it is detected or an
erasure.

**Throughput figure.** The bench's ``FIGURE soft_per_kcycle`` counts detected outputs only, as in release 1.0.

**A re-timing pass over a dropout.** The buffer records one marker for each step that the accumulator takes without a
sample, and the engine steps its own accumulator at each marker, so a pass makes erasures where its accumulator
carries in those steps, as the live channel does (see Sample buffer and Re-timing engine). In release 1.1 the buffer
held only samples and a pass made no erasures.

Datapath clock gate
~~~~~~~~~~~~~~~~~~~

A track whose tape has stopped, or whose buffer is frozen for a long re-timing pass, has nothing to do, so the
partition gates the clock of its datapath. The input register, gain stage, interpolator, detector, error detectors,
loop filter, gain loop and buffer tap run on the output of ``u_datapath_gate``, an instance of the clock-gate wrapper
(the kit's latch gate, test enable on ``scan_en``). The register block, the soft-output register and a 7-bit idle
counter ``idle_count`` stay on ``clk``.

``idle_count`` is set to 0 by an edge that takes a sample into the input register and otherwise counts edges up to 64,
where it stays. Reset sets it to 64. The condition ``running`` is high in a cycle when a sample is accepted at the pins
(``smp_valid`` high, ``TRACK_OFF`` clear) or when ``idle_count`` is below 64. The gate's enable ``datapath_enable`` is
high when ``running`` is, when a ``GAIN`` write is applied at the coming edge, or when an erasure is in the delay line
(see Erasures). The gate therefore passes the edge that takes each sample, the 64 edges after the last one, and the
edges that the last erasure needs to leave. For example, with the last sample at the pins in cycle 1000, edges 1001 to
1065 pass with ``running`` high, then edges up to 1093 pass if the step of cycle 1064 carried, and the first edge that
is held follows. A sample at the pins in cycle 2000 opens edge 2001 for itself, so the latency is unchanged. In release
1.0 the enable had no erasure term and edge 1066 was always the first held. Every edge that the gate passes also
loads ``adv`` with ``nominal + integ``, as in release 1.0, so a ``NOMINAL`` write during the drain reaches the advance
at the next drain edge instead of when samples resume (design review, E3). The first steps after the next sample then
use the new advance, which is what the write asks for.

The 64 cycles cover the 32-stage pipeline, so every valid bit has cleared and the soft-output register holds an invalid
output before the gate closes. They also let the free-running accumulator carry the phase across a dropout of up to 64
cycles, the same number of cycles for which the top's buffer writer records dropout markers. A longer gap stops the accumulator 64
cycles after the last sample, and the loop re-acquires when samples return.

After reset the gate stays closed until the first sample, so ``PHASE`` reads 0 until then. ``GAIN`` is the only
register held in the datapath that a write changes, so a ``GAIN`` write opens the gate for the one edge that loads the
gain accumulator. At that edge, and at every edge that passes with ``running`` low, the interpolator's accumulator is
loaded with its own value, so that neither a register write nor a draining erasure moves the phase. ``CONTROL`` and ``NOMINAL`` are in the register block on ``clk``. The advance register follows
``NOMINAL`` at the next edge that the gate passes.

``datapath_enable`` is formed from the ``smp_valid`` pin, so the gate's enable takes the sample ports' input budget.
In ``shift`` the test enable holds the gate open, so every datapath register shifts on tclk, and in capture the gate
works as in function.

Latency from sample pin to soft-output pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Latency is counted in sclk cycles from the edge that launches a sample at the ``smp_data`` pin to the dclk edge that
presents, at ``soft_data``, the soft output of the first interpolant that used that sample as its newest tap ``x0``.
It is the same on every track, because all tracks run in step from one reset. The limit is 36.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Total
   * - Partition input register
     - 1
     - 1
   * - Gain multiply, then round and saturate
     - 2
     - 3
   * - Phase accumulator with coefficient select, products, sum
     - 3
     - 6
   * - Branch metrics
     - 1
     - 7
   * - Add-compare-select into survivor position 0
     - 1
     - 8
   * - Survivor positions 1 to 23
     - 23
     - 31
   * - Soft-output register at the partition's east edge
     - 1
     - 32
   * - Pair register at the top (first of a pair only)
     - 1
     - 33
   * - dclk output register
     - 1
     - 34

The second output of a pair skips the pair register, so its latency is 33. The largest latency is therefore 34, with two
cycles spare.

Timing loop
~~~~~~~~~~~

The loop is counted from the cycle in which an interpolant is registered to the cycle in which the first interpolant
that the correction changes is registered. The limit is 18.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Total
   * - Interpolant registered
     - 0
     - 0
   * - Branch metrics, add-compare-select
     - 2
     - 2
   * - Survivor positions 1 to 8
     - 8
     - 10
   * - Timing and gain error
     - 1
     - 11
   * - Loop filter
     - 1
     - 12
   * - Phase accumulator with coefficient select
     - 1
     - 13
   * - Products, sum of the corrected interpolant
     - 2
     - 15

The phase accumulator's add and the coefficient lookup share one stage, which leaves three cycles spare for wire stages
across the partition.

Partition register block
~~~~~~~~~~~~~~~~~~~~~~~~

The top writes a partition register with a one-cycle ``cfg_write`` pulse carrying ``cfg_addr`` and ``cfg_wdata``.
The partition registers ``sts_rdata`` from the register that ``cfg_addr`` selects in every cycle, so read data is valid
two cycles after ``cfg_addr`` settles. The register map is in the ports and registers document.

Shared modules
~~~~~~~~~~~~~~

The engine reuses the partition's modules. Each of them (gain stage, interpolator with its phase accumulator,
detector, error detectors with loop filter) has an ``enable`` input and a synchronous ``clear``. When ``enable`` is low, no register of the module
changes. The partition ties it high, and the engine lowers it to stall. The interpolator and the loop filter also take
a load strobe that sets ``acc``, ``integ`` and ``adv`` at the start of a pass, and the detector takes the prior ``r``.
The interpolator's parameter ``FREE_RUNNING`` makes its accumulator advance in cycles without a valid ``x0``. It is off
by default and only the partition's instance sets it.

Top
---

Sample buffer
~~~~~~~~~~~~~

Each track has a buffer writer and three SRAMs, 768 words of eight bytes (6,144 bytes). A byte is either a sample or
a dropout marker. The writer packs the bytes of its track into a 64-bit word, the first byte in bits 7:0, and writes the
word when it holds eight. Words go to the write pointer ``wp`` (0 to 767, SRAM ``wp / 256`` of the track's three,
address ``wp mod 256``), which then advances and wraps. The writer counts the valid words ``words`` (saturating at
768) and keeps a free-running 16-bit index of valid samples ``sample_index``.

**Samples and markers.** The writer stores each valid ``buf_data`` sample clamped to -127..127, so a sample of -128
is stored as -127, and the code 0x80 is free to mark a dropout. A 7-bit counter ``gap`` is cleared by each valid
sample, counts the cycles without one, and stops at 64 (its reset value). In a cycle without a sample in which
``gap`` is below 64, and once the track holds a sample since it last resumed, the writer records a marker. A dropout
of L cycles therefore gives exactly min(L, 64) markers, one for each step that the live accumulator takes without
``x0`` in that dropout (see Erasures). For L above 64 the live accumulator steps 61 times after the last sample and
3 times while the next sample moves to ``x0``. The loop state holds in between, so 64 steps in a row end in the same
place. ``sample_index`` counts samples only.

The clamp means that the engine reads -127 where the live channel read -128. Only a sample at the negative rail
changes, by one step, and the stored range becomes symmetric.

**Capacity.** A segment of a full buffer holds 6,144 bytes. Without dropouts that is 6,144 samples, as in release
1.1. A dropout of L cycles takes min(L, 64) bytes, so a full buffer holds 6,144 minus the sum of min(L, 64) over its
dropouts in samples. There is no limit on the number of dropouts in a segment. The most that fit are 3,072, a
dropout of one cycle after every sample, and then the buffer holds 3,072 samples. This departs from the requirements'
6,144 samples wherever the buffer holds dropouts: each marker stands for a symbol instant that the live channel
stepped over, and the pass needs it to replay that step, while the word has no spare bit to mark a dropout in place.
Samples around a dropout are the ones a failed segment most needs, and a dropout of 64 cycles or more costs 64 of
6,144 bytes (1%). A dropout that no longer fits pushes the oldest words out, as samples do, and the segment then
starts at a later checkpoint. The partial-word padding happens only on the way to a freeze, as in release 1.1, so a
word is never padded while the track records.

**Checkpoints.** A checkpoint belongs to the word started at a pointer that is a multiple of 64. It saves the loop
state that came with the first sample recorded from that word on (``lp_phase``, ``lp_integ``, ``lp_symbol``) and
that sample's index. When the word starts with a sample this is the word's first byte, as in release 1.1. When it
starts with markers, the writer arms the checkpoint and saves it at the next sample, which lies in the same 64-word
region because a dropout gives at most 64 markers. There are twelve checkpoints a track. A pass starts at the oldest
checkpoint whose word is still among the valid words, so that the engine starts in phase with the live channel and
each prior meets its own symbol. At most 63 of the oldest words are left out in steady running. None is left out soon
after a reset or a resume, because the writer then starts again at pointer 0, which is a checkpoint, and records no
marker before its first sample.

**Valid-output count.** Each checkpoint also keeps ``valid``, the count of the track's valid soft outputs since
``srst_n`` (detected and erasures, 16 bits, wrapping) that came from steps before the step of its sample. The writer
counts the cycles in which the track's ``soft_valid`` is high. A step's output reaches the top 28 cycles after that
step's sample appears on ``buf_valid``, so with the checkpoint saved in cycle T, ``valid`` is the count as it stands in
cycle T + 28. The writer holds the checkpoint's number for those 28 cycles and then writes the count. For example, a
segment that starts with the first sample after reset at the nominal advance has ``valid`` = 2, the two erasures of
the steps before that sample reaches ``x0``.

**Freeze.** A re-timing request for a track that records and has at least one sample since it last resumed freezes
the track. The writer freezes in the first cycle after the request in which its pack register is empty, so the segment
ends on a whole word at most eight bytes after the request, and a byte arriving in the cycle of the freeze is not
recorded. If the bytes stop with the pack register partly full, the writer counts the cycles without a byte from the
request on (a byte restarts the count), and in the 64th such cycle it pads the word with zeros, writes it and freezes.
It records how many of the segment's last word's bytes are real (1 to 8, so 8 for a full word) so that the pass stops
there. A frozen writer records nothing, while ``sample_index`` and the valid-output count go on. At the freeze the
writer latches the segment for the decoder: its first checkpoint, its length in words, the index of its first sample,
the index that the next sample would have had, the symbol number of its first sample (the checkpoint's ``lp_symbol``)
and the checkpoint's ``valid``. A freeze less than 28 cycles after that checkpoint was saved latches ``valid`` when it
is written. When the track's pass ends, the writer resumes at pointer 0 with ``words`` at 0.

A track's SRAMs see only writes while it records and only reads while it is frozen, so the single port never has to
choose. The SRAM wrapper ties ``A_DLY`` to 1, the bit mask to all ones and the BIST inputs to 0.

Re-timing engine
~~~~~~~~~~~~~~~~

A request is a ring write that names the track, whether priors are used, and an even symbol count ``N`` (2 to 16382)
from register ``RT_COUNT``. A request is refused, with a sticky flag, when ``N`` is odd or 0, when the track is
already frozen or queued, or when it holds no sample since it last resumed. Accepted requests join a queue of up to
four tracks and are served in request order, one pass at a time, once their track is frozen.

A pass reads the segment oldest first, one sample a cycle, through the engine's own interpolator, detector and timing
loop, with the gain stage left out because the buffer holds gain-corrected samples. At the start it loads ``acc`` and
``integ`` from the segment's checkpoint and sets ``adv = clamp(nominal + integ, 0, 65535)``, with ``nominal`` from
register ``RT_NOMINAL``; the window, the detector and the error detectors start from reset values. The engine reads one
byte a cycle. A sample enters the engine's own ``x0`` register, so the engine's loop has the live channel's delay. Its
timing loop is always on, rounds like the live channel's, and it has no gain loop. The engine emits exactly ``N`` soft
outputs, taken like the live channel's from position 23 of state 0. If the segment gives fewer valid outputs, the
engine waits until its last interpolant and its last erasure have left the detector and then emits zero outputs
(``000000``, zero reliability) up to ``N``, and sets the short-segment flag. If the segment gives more, the pass ends
with the ``N``-th output and the rest are dropped.

**Dropouts in a pass.** The engine's accumulator steps in the cycle of each sample and of each marker, and holds in
every other cycle of a pass. A marker is a step without ``x0``: the window does not shift, and a carry is a lost symbol,
which travels down a 28-stage delay line beside the engine's pipeline exactly as in the partition and leaves as an
erasure (``000000``) at the place that a detected output would have had. The engine's loop filter sees the same bubbles
as the live one, so the steps through a dropout use the advance that the engine's loop holds then, as the live steps
use the live loop's. Markers before the segment's first sample belong to a dropout that ended at the checkpoint. The
engine reads them as cycles with no step, and their erasures lie before the segment and are counted in the
checkpoint's ``valid``. The rule for each case:

.. list-table::
   :header-rows: 1

   * - Case
     - In the buffer
     - In the pass
   * - Dropout of 1 to 64 cycles
     - L markers between the two samples
     - L steps without ``x0``, an erasure for each carry
   * - Dropout of 65 cycles or more
     - 64 markers
     - 64 steps without ``x0``, the live accumulator's 61 steps after the last sample and 3 before the next
   * - Reset, or resume after a pass
     - the buffer starts at pointer 0 with the first sample, no marker before it
     - the erasures after reset (two at the nominal advance) lie before the segment, in ``valid``
   * - ``TRACK_OFF`` set while recording
     - as a dropout of the same length
     - as a dropout
   * - Freeze in mid-dropout
     - the markers recorded before the freeze, up to a word boundary or the 64th marker
     - the steps of those markers; the dropout's later steps lie after the segment
   * - Pass from a checkpoint just after a dropout
     - markers at the start of the checkpoint's word, before its sample
     - no step; their erasures lie before the segment, in ``valid``

**Alignment with the live stream.** The pass replays the live accumulator's steps one for one, from the live phase at
the checkpoint. Its k-th output and the live stream's k-th output of the segment stand for the same symbol instant as
long as the engine's accumulator and the live one stay within half a symbol of each other. Near a symbol instant the
two can carry one step apart, so one of them gives an erasure where the other gives a detected output, but the order
and the count stay the same. The two loops differ only in their inputs: the engine's detector and error detectors
restart at the checkpoint, and priors change its decisions. A slip of one loop against the other is the only case that
shifts the count, by one symbol for each slip, until a slip back. After a dropout of more than 64 cycles both
accumulators resume from the same phase, but that phase is off from the signal's by the L - 64 cycles that neither
stepped (for L = 300, 0.485 symbol at -0.5% speed, 0.333 at nominal and 0.174 at +0.5%). Near half a symbol the two
loops can settle on neighbouring instants, since their decisions differ, and then the count differs by one for the
rest of the segment. Such a dropout is where a pass is most likely to lose alignment. ``RT_NOMINAL`` must equal the track's ``NOMINAL``,
and a ``NOMINAL`` write on the live track during the segment is not replayed. The model's alignment check measures how
often outputs line up (see Verification).

**Placing a segment.** ``SEG_VALID`` gives the checkpoint's ``valid``. The decoder counts the valid soft outputs of the
track that it receives after ``srst_n``, so the pass's k-th output stands for the live output numbered
``SEG_VALID`` + k in that count (from 1, modulo 2^16). ``SEG_SYMBOL`` still counts detected symbols only.
The count runs from ``srst_n`` and counts every output that left the track's partition, so the decoder must start
its own count when the chip asserts ``srst_n``. A decoder reset alone (``drst_n``) drops the outputs that arrive
while it lasts, and the decoder cannot count them, so it cannot place a pass again until the next ``srst_n``. A
count that restarts with ``drst_n`` would have to be kept on dclk behind the pair registers, where an output of the
checkpoint's step can be counted in the same dclk edge as the last one before it, and release 1.2 does not do so.

**Priors.** With priors, each interpolant takes one prior from the prior FIFO as its branch metrics are formed,
the low half of a FIFO word first. An erasure takes one prior at the same stage and discards it, so the k-th prior
goes with the k-th output. The FIFO holds 16 words of two 6-bit priors and takes both priors of a dclk word in
one write. Only the first ``N`` outputs take priors; later ones use 0. In a short segment one prior is taken and
discarded for each padding output, so exactly ``N`` priors are taken in every pass that ends normally. ``prior_ready``
is high only during a pass with priors, while the FIFO has room, until ``N`` priors (``N / 2`` words) have been
accepted, so no prior crosses from one pass into the next. When an output that takes a prior (an interpolant, an
erasure or a padding output) finds the FIFO empty, the whole engine stalls. Without priors it never stalls.

**Early end.** A pass ends early on an abort command over the ring, on a stall of more cycles than ``RT_STALL_LIMIT``
(0 turns the limit off), or when ``drst_n`` is asserted. The engine then stops its outputs, empties the FIFO and the
output packer, releases the track and sets a flag with the cause. It stays idle with ``prior_ready`` low until the
decoder acknowledges the early end with a ring write, because a decoder that learns of it only over the ring could
otherwise send the rest of the old pass's priors into the next pass.

**Pass length.** With bytes at one a cycle and priors at full rate, a full 768-word segment takes 6,144 cycles plus
the pipeline, about 6,185, within the 6,200 planned, with or without dropouts, because each marker takes the place of a
sample in the buffer.

The engine's outputs are packed two to a word, the earlier in the low half, and presented on ``rt_data`` with
``rt_valid`` on dclk. Because ``N`` is even, a pass never leaves half a word in the packer.

Handoff to dclk
~~~~~~~~~~~~~~~

dclk is sclk divided by two at the generator and arrives edge-aligned within 0.2 ns, so the handoff is synchronous and
timed in both directions, with no synchronizer. A toggle register on dclk is sampled on sclk, and the resulting phase
flag tells the sclk side which of its edges coincides with a dclk edge.

Each track's soft outputs are paired. The output presented in the sclk cycle after a dclk edge is the first of a pair
and is held one sclk cycle in the pair register. At the next dclk edge the output register takes the pair, the first in
the low half of the track's 12 bits, each with its own valid bit. The engine's packer hands a full word to the
``rt_data`` register in the same way. Priors are registered on dclk at the pins, qualified by ``prior_ready``, and
written into the FIFO on the sclk edge that coincides with the next dclk edge.

Registers that launch from one of sclk and dclk into the other are reset synchronously from their own domain's
synchronized reset, and each side ignores the other while the other's synchronized reset is active. An asynchronous
reset would otherwise change them in mid-cycle on a path that is timed as synchronous, and the dclk registers at the
decoder's pins could then take a word made of old and cleared bits. The rule covers every register that reaches a
register of the other domain through logic, not only those that feed it directly: on the sclk side the pair registers,
the held re-timing word, the engine's ``rt_word``, ``rt_word_valid``, ``prior_enable`` and ``prior_wanted`` and the
FIFO's ``space``, and on the dclk side the prior input register and the toggle. A gated register takes a synchronous
reset only on an edge that its gate passes, so the engine's control gate is open while the sclk reset is asserted, which
costs its clock power only then. ``prior_ready`` is cleared at once by either domain's synchronized reset, so that no
word is taken by a FIFO that is in reset. The sclk reset is released on an sclk edge, which a dclk edge can share, and
that release is timed.

Register ring
~~~~~~~~~~~~~

The ring node runs on rclk. Frames, their forwarding and the error codes are given in the ports and registers document. Registers live
in the sclk domain, in each partition and at the top. The node reaches them through a four-phase request and
acknowledge handshake with two-flop synchronizers, with the address, write data and read data held stable in
registers that have no reset. Only the request, acknowledge and state registers are reset, so a reset on one side in
mid-transfer cannot change what the other side is committing. The node watches the synchronized reset of the sclk
domain until it answers a frame, and answers with an error code if that domain is or was in reset. A reset of rclk
alone keeps the configuration. The bridge at the sclk end selects the addressed track's read data with a registered copy
of the address's track bits and registers them on every cycle ahead of its read mux, so that only 16 wires cross the
SRAM column and they end in a register of their own; an access takes five sclk cycles from the synchronized request to
the acknowledge.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
     - Reaches
   * - sclk
     - 7.142
     - 0.21
     - 0.05
     - partitions, SRAMs, buffer writers, engine, pair registers
   * - dclk
     - 14.284
     - 0.43
     - 0.05
     - handoff and prior port
   * - rclk
     - 50
     - 0.21
     - 0.05
     - ring node
   * - tclk
     - 40
     - 0.21
     - 0.05
     - every register, in scan shift only

The 0.2 ns alignment of sclk and dclk is added to the uncertainty between them. rclk is asynchronous to all others.

Each domain has its own reset (``srst_n``, ``drst_n``, ``rrst_n``), asserted asynchronously and released through a
two-flop synchronizer at the top. The synchronized sclk reset reaches every partition's ``rst_n``, so that all sclk
logic leaves reset in the same cycle. No port accepts a transfer while the logic behind it is in reset.

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_mode`` and ``scan_en`` are 1, a clock mux at the
top puts tclk on each of the sclk, dclk and rclk trees, and the reset synchronizers are bypassed with reset inactive.
Every register is a scan flop. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with their test enable on
``scan_en``. There are 16 chains: chain k enters at ``scan_in[k]``, passes through chain ``k mod 4`` of partition
``k / 4`` and then a segment of top registers, and leaves at ``scan_out[k]``. A chain changes tree only through a
lockup latch, so each partition chain ends in one, and top segments have one where they pass from one domain's tree to
another. No chain ends on a synchronizer's first stage. In the RTL the scan ports of the partitions are joined to the
top's ports and the chains themselves are added after synthesis.

Floorplan
---------

The sizes were first estimated from the planned counts and then recomputed from the first synthesis. The estimate
took a fifth of the cells as scan flops of 64 to 69 um2 and the rest at about 10 um2, so 21.4 um2 a cell, a partition
of 0.34 mm2 of cells and a die of about 2,900 by 1,820 um.

The first synthesis gave 14,360 cells in a partition, 225,234 um2 after the scan swap (15.7 um2 a cell), and 27,567
cells at the top, 607,977 um2 after the scan swap (22.1 um2 a cell), beside 1.118 mm2 of SRAM. At the starting
utilization of 58% a partition needs 0.388 mm2. Top utilization counts the top's cells and SRAMs over the core less the
partition outlines, and 52% needs 3.32 mm2 there. Keeping both utilizations and a 1.6 to 1 die gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Partition outline
     - 970.08 by 412.02 um
   * - Die
     - 2,863.20 by 1,795.50 um (1.595 to 1), long west to east
   * - Hold-buffer budget, 8% of standard-cell area
     - about 18,000 um2 in a partition, 48,600 um2 at the top

At the planned partition height of 420 um the die would come out 1.52 to 1, so the partitions are shorter and the east
column wider (about 1,018 um) than first planned.

* The four partitions form a column on the west, track 0 at the south, with 30 um plain channels between them.
  Samples enter their west edges straight from the die's west pins, through a strip of rows 10 um wide that holds
  only the port buffers.
* Each partition has ``clk`` and ``rst_n`` at the middle of its east edge, facing the clock trunk, and all other ports
  except the samples on its east edge. The partition routes on Metal1 to Metal5, power included, with Metal4 and
  Metal5 straps and its supply pins on Metal5.
* A 40 um channel east of the partition column carries the sclk trunk, the reset and the register bus.
* The SRAM column, 784 um wide, is next. Its twelve SRAMs form six pairs. In each pair the lower SRAM is mirrored so
  that its pins face up, and the upper faces down, across a 40 um channel. Backs of adjacent pairs stand about 10 um
  apart, and the halo on a pin side is a few microns, so that the channels keep their rows (12 SRAMs and six channels
  take 1,665 um of the 1,770). Track t uses SRAMs 3t to 3t+2, beside its partition. Its pack register, address
  register and read register sit in its channels, about 150 flops and 40% of a channel. The SRAMs block Metal1 to
  Metal4, so signals from the partitions to the east cross them on Metal5.
* The east column holds the engine in the middle, the handoff and prior FIFO along the east edge
  with each track's soft outputs at its own height, and the ring node at the north-east under its pins. The writers'
  checkpoints (768 flops a track) do not fit the SRAM channels and are placed in the east column too.
* The top's grid has TopMetal1 straps north to south over everything and TopMetal2 straps west to east as the block's
  supply pins, Metal5 straps over the SRAMs to reach their Metal4 supply pins, and TopVia1 down to the partitions'
  Metal5 straps. Top signals route up to Metal5.

The static IR-drop limit of 3% per rail is shared as 1% in the partition and 2% at the top, since the drops add.

Clock tree and hold
-------------------

Every sclk and dclk sink, the partitions' included, is balanced to one insertion delay of about 2.5 ns at the slow
corner, within the 5.1 ns limit. Each partition's tree is built to its own target of about 1.2 ns, and the top's tree
delivers each partition's ``clk`` pin that much earlier than its own registers. The partition's latency comes from its
own timing view, and the top's tree uses repeaters of the same kinds so that the two track across corners. dclk sinks
at crossing endpoints lie within 0.3 ns of the sclk sinks that feed them. Skew is held to 0.5 ns within a partition and
0.8 ns across all of sclk.

The sample inputs reach the partitions straight from the west pins, where the top has no room for delay cells. With the
top's tree reaching a partition's ``clk`` about 1.3 ns after the pin at the slow corner, and the ports allowed to change
0 ns after the edge, the partition's hold on its sample inputs must absorb that latency. The partition's constraints
therefore set the samples' minimum input delay to minus the top's latency to ``clk`` at each corner, so that any delay
cells are placed inside the partition.

An SRAM reads in 5.2 ns at the slow corner and, with a realistic clock slew, needs 0.94 to 1.02 ns of hold on its
address and 1.08 to 1.11 ns on its write data there, 0.39 to 0.43 ns at the fast corner. Its clock pin is taken about
0.5 ns ahead of the registers, which gives the read data more time and covers about half of that hold, and the advance
keeps all sclk sinks, SRAM clock pins included, within the 0.8 ns skew. The rest of the hold is fixed with delay cells
on each track's address and write-data buses ahead of their fan-out to three SRAMs, about 300 cells or 5,000 um2.

Hold buffers must stay under 8% of standard-cell area at each level, about 18,000 um2 in a partition and 48,600 um2
at the top with the first synthesis's areas. In ``shift`` every tree carries tclk, and lockup latches keep the chains safe against the skew between
trees at the fast corner.

Release 1.1 as an ECO
---------------------

Release 1.0 is signed off and handed over, so release 1.1 is built the way a block in hand-off is changed: as a
functional ECO on release 1.0's routed databases, while release 1.0's RTL, scripts and constraints stay as they are and
still rebuild its databases. The RTL, model, bench and check changes are patches in ``eco/``, applied to a copy of the
project. The design has no spare cells, so the partition's ECO places new cells on the base layers, in free sites
beside the logic they join, and routes them incrementally. Every cell of release 1.0 keeps its place.

The change needs these cells in each partition:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - For
   * - Scan flops with reset (``erasure_q``)
     - 28
     - the delay line, one a pipeline stage from the coefficient register to survivor position 23
   * - Gates for ``lost``
     - 2
     - the existing carry of the accumulator's adder, taken without ``x0_valid`` and with ``running``
   * - OR of the delay line
     - 10
     - ``erasure_pending`` from 28 bits, in four-input and two-input gates
   * - OR into the gate's enable and into ``soft_valid``
     - 2
     - one gate each
   * - Clock, scan-enable and reset buffers
     - up to 15
     - 28 new loads on each of the three nets, at the library's fanout limit of 8 four buffers a net and a parent
   * - Hold and repair buffers
     - up to 33
     - the delay line is a shift register from flop to flop, each stage a hold path, and ``lost`` starts at the
       ``smp_valid`` pin through ``running``, which gives ``erasure_q[0]`` the sample port's hold budget
   * - **Total**
     - **at most 90**
     -

The 28 flops join one of the partition's scan chains as one segment, between two flops of the gated datapath clock
(the interpolator's coefficient and product registers), so no chain changes tree where it did not before. That chain
grows from 426 to 454 flops, and the four chains stay within the 10% of each other that the scan check allows.

The 28 flops with their gates take about 2,000 um2, under 1% of the partition's area, so its utilization stays near
release 1.0's 64.4%. The partition's pins, pin shapes and outline do not change, so its LEF abstract stays the same
and the top needs only the new timing views and GDS. The top's ECO therefore repairs timing and hold only and adds no
sclk sink, since its skew (0.742 ns against the limit of 0.8 ns) and its tightest setup path (+0.058 ns) leave no room
for a new branch of the tree.

Release 1.2 as an ECO
---------------------

Release 1.1 is signed off, so release 1.2 is built the same way: its RTL, model and bench changes are patches in
``eco/release-1.2``, applied after release 1.1's to a copy of the project, and the top's ECO is a scripted stage on
release 1.1's routed top. The partition is release 1.1's, with its database, views and GDS. Releases 1.0 and 1.1 still
rebuild from their own files.

The change is larger than release 1.1's, and it is made by a tool of the project's own, ``flow/eco/netlist_patch.py``,
rather than cell by cell. It reads the routed top's netlist and the synthesized netlist of the patched RTL into one
graph, with the registers (matched by name), ports and macro pins as common inputs, and finds which nets of the two
are equal, by simulation first and then by proof. A register, macro pin or port whose input function changed is a
changed sink. Where one changed net feeds many unchanged next-state functions, it is a patch point: the routed net's
loads move to a new net with the new function, and the rest of the logic stays. The engine's ``stall`` is the main
one, since its new erasure term reaches about 1,800 registers through their enables. What no patch point covers is
copied from the new netlist as a cone, down to routed nets of the same function. Cells that then drive nothing are
removed. The tool checks its edit by simulation and proof of every sink before the layout is touched, and the ECO'd
top is proved equivalent to the patched RTL at the end.

Where a routed cell computes a changed register's next state with the same function as the new netlist's cell, the
cell stays and only its differing pins move, which keeps the buffer writers' pack logic in the SRAM channels as it is.
A routed net may also stand in for a new one where the two differ only in cases that no sink can see. The engine
tells a marker from the byte once it is in ``x0_q``, a cycle after the read word's byte select, which takes most of
the cycle in the routed top (run 024), so the compare neither lengthens that path nor taps the read words in the
channels.

The edit of release 1.2 (synthesis of the patched top against release 1.1's routed top):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - New registers: per track 192 checkpoint counts, 16 valid-output count, 16 ``SEG_VALID``, 7 gap counter and
       11 for arming and the 28-cycle capture; 29 in the engine (erasure line and the flag of a first sample)
     - 997
   * - Their logic, the patch points (the engine's ``stall`` and ``detector_emit`` and each writer's
       ``checkpoint_save`` and ``record`` among them), the new functions of 453 moved pins (the pack registers'
       selects, data and pads among them) and 15 copied cones (``fill_q``, ``pack_q``, bits of the engine's ``acc``,
       the read data)
     - 3,557
   * - **Added by the edit**
     - **4,554**
   * - Removed, the dead cells of the replaced logic
     - 285

The 998 registers take about 66,000 um2 as scan flops and their logic about 25,000 um2, 13% of the top's cell area,
in the free sites beside the logic that they join: each writer's counts beside its checkpoints, the engine's erasure
line beside its interpolator. No new logic goes into the SRAM column or its pin channels, whose routing release 1.1
has nearly filled: a placement blockage west of x = 1,830 um keeps the placer out, because new writer logic placed at
the mean of its pins lands over the SRAMs, between the partitions' outputs and the east column (runs 022 and 023).

The pack registers' loads stay in the channels, so their new selects and data still come in from the east column:
24 new nets into the channel between track 2's and track 3's SRAMs, fewer into the others. Release 1.1 left both
mouths of that channel full, about 90 wires on each of Metal3 and Metal5 across its 40 um (225 nets across the east
mouth), and the edit's route failed there in runs 022 to 025. Release 1.1's repair had also put buffers in the
channels on nets that only pass between a partition and the east column, each taking a track through both mouths of
its channel. In each channel that the edit brings new nets into, those buffers (input from a partition and every load
east of the column, or the reverse) move with the antenna cells beside their inputs to the trunk channel, beside the
partition pin that they serve: 140 buffers and 71 antenna cells. Their nets and sizes stay, and their wires now cross
the SRAMs on Metal5, which the routed top leaves nearly empty (10 to 12 wires over each SRAM). The edit's own buffers
for new east loads of a partition output (40) stand beside the pin too, so that the partition drives a short wire and
the buffer the long one. At global route the east mouth between tracks 2 and 3 then carries 198 nets (212 without the
move, 201 in release 1.1), and the detailed route is clean in one call (run 026). The setup repair after the route
only resizes cells, and a resized cell that no longer fits moves to the nearest legal place (19 in run 027). Every
other cell of release 1.1 keeps its place; the sign-off's frozen table lists the removed, moved and resized cells, and
``flow/eco/frozen_except.py`` fails on any other start cell that moved.

The new registers hang on leaves of the trees that clock their neighbours (sclk for the writers, the engine's gated
clock for its line), with new leaf buffers where a leaf has no fanout to spare, and join the scan chains of their own
tree. Leaves that lie together hang under a twig buffer, which stands beside the loads of the net that feeds it and
drives the long wire to its leaves itself; the feed is chosen on its arrival plus the twig's and leaf's delays and a
0.2 ns allowance, so that the new sinks fall inside sclk's 0.8 ns skew (0.743 ns after the ECO, run 027). New leaves are
at least ``sg13g2_buf_4``, which keeps their registers' clock slew inside the limit. The clock
leaves, the scan chains and the repair after routing add cells of their own: a leaf buffer for every eight new
registers at the library's fanout limit (at most 125), buffers for the 998 new loads on the reset and scan-enable nets
(at most 250), and hold, repair and antenna cells for the new paths, allowed up to 800. The sign-off's goal for the
cells that the ECO adds is therefore at most 6,000 (4,554 + 125 + 250 + 800 = 5,729, with room for the clock twigs).

Release 2.0
-----------

Release 2.0 is a base-layer revision of release 1.2, with the same function, ports, pins and outlines. Releases 1.1
and 1.2 were built as ECOs on routed databases, so their changes lived as patches beside the sources. In release 2.0
they are part of the sources, and both levels are laid out anew from release 2.0's netlist. The revision recovers the
power that the ECOs cost, adds spare cells for the next metal-only change, and sizes the floorplan for the traffic
that release 1.2 brought. Releases 1.0 to 1.2 stay buildable as released from a frozen copy of release 1.2's tree.

Power
~~~~~

Release 1.2 takes 88.2 mW at the workload and 22.95 mW with idle tracks (typical corner, run 027). The partitions take
4 x 14.22 mW and 4 x 0.38 mW, since their datapath is gated. The top's own logic takes 27.5 mW and 20.9 mW. The top's
registers have enables but mostly no clock gate, so with idle tracks they still clock every cycle, and the clock tree
that feeds them runs on. ``scripts/power_groups.py`` splits the top's power by register group from sign-off's power
report by instance (``power/instances.tsv``), with each register's activity from the run's annotation. Combinational
cells are charged to the registers whose inputs they reach. The table sums the four tracks' writers.

.. list-table:: Release 1.2's top by group (run 027, mW)
   :header-rows: 1

   * - Group
     - Flops
     - Workload
     - Idle
     - Loads (Q toggles per cycle at the workload)
   * - Pack registers and fill count (4 writers)
     - 268
     - 2.52
     - 1.60
     - a lane every eighth sample (0.06)
   * - Address and SRAM port registers
     - 88
     - 0.58
     - 0.53
     - once a word or read
   * - Rest of the writers (read register, sample index, counts, state)
     - 384
     - 2.26
     - 2.30
     - ``read_word`` only during a pass
   * - Dropout registers (gap counter, timeout, last word)
     - 68
     - 0.42
     - 0.41
     - in gaps only
   * - Checkpoint values (12 slots a track, gated)
     - 3,076
     - 2.74
     - 0.03
     - once every 512 samples, but their data toggle every cycle
   * - Checkpoint valid-output counts
     - 868
     - 4.57
     - 5.23
     - once every 512 samples
   * - Segment registers (``SEG_VALID`` ungated)
     - 332
     - 0.45
     - 0.41
     - at a freeze
   * - Engine interpolator, detector and loop (gated by ``running``)
     - 1,489
     - 2.55
     - 0.01
     - during a pass
   * - Engine control and prior path
     - 250
     - 0.97
     - 0.91
     - during a pass, and at requests
   * - Prior FIFO
     - 207
     - 0.14
     - 0.09
     - on priors
   * - dclk handoff
     - 131
     - 0.62
     - 0.55
     - every cycle
   * - Register ring and bridge
     - 127
     - 0.26
     - 0.25
     - on ring frames
   * - Re-timing registers
     - 104
     - 0.58
     - 0.61
     - on register writes
   * - Clock trees (sclk 7.35, of which 0.43 behind gates; dclk 0.34; rclk 0.08)
     -
     - 8.21
     - 7.78
     -
   * - Clock gates (75), muxes, reset, scan, port buffers
     - 8
     - 0.63
     - 0.20
     -
   * - **Top logic**
     - **7,400**
     - **27.50**
     - **20.89**
     -

An ungated flop that clocks without a change costs about 5.6 uW. Of release 1.2's 7,400 top flops, 3,076 checkpoint
flops, 1,489 in the engine's data path and about 520 request, segment and FIFO registers are already gated, and 131 are
on dclk, so the sclk tree feeds about 2,200 flops directly, with 75 gates, 12 SRAM clock pins and the 4 partitions'
clock pins: about 3.2 uW of tree for each of these 2,300 sinks. Release 1.2's 997 new registers alone take about 8 mW
at idle. Each group below gets the enable that stops
its clock in the cycles where none of its registers can change. An enable may be wider than the group's change
conditions, never narrower.

.. list-table:: Clock gates of release 2.0's top
   :header-rows: 1

   * - Group
     - Enable
     - Gates
     - Flops
     - Saving, workload / idle (mW)
   * - Pack register, per byte lane
     - ``record`` with ``fill_q`` at the lane, or the lane's pad at a timeout
     - 8 a writer, 32
     - 256
     - 1.3 / 1.4
   * - Writer state: gap, fill, timeout, pointer, counts, sample index, valid-output count and capture
     - ``active``: a sample, a gap not yet at 64, a freeze request or pending freeze, a release, a read, a soft
       output, a running capture delay or timeout
     - 1 a writer, 4
     - about 380
     - 0 / 2.1
   * - SRAM port and read bank registers, in the pin channels
     - ``port_active``: a word closing, a read issued, or an SRAM enable or write still high
     - 1 a writer, 4
     - 20
     - 0.1 / 0.1
   * - Read register
     - ``read_load``
     - 1 a writer, 4
     - 256
     - 1.4 / 1.4
   * - Checkpoint valid-output counts, per slot
     - the slot's count write (``valid_write`` at the slot)
     - 12 a writer, 48
     - 768
     - 4.3 / 4.3
   * - ``SEG_VALID``
     - a freeze, or its waiting write
     - 1 a writer, 4
     - 64
     - 0.4 / 0.4
   * - Engine control and prior path, the whole engine between passes
     - ``control_active``: a request, a pass starting, running or ending, an acknowledge or abort awaited
     - 1
     - about 250
     - 0.7 / 1.4
   * - Clock tree
     - about 1,900 fewer sinks that clock every cycle, the gated branches running only while enabled
     -
     -
     - 4.7 / 6.1
   * - New gates' own power
     -
     - 97
     -
     - -0.2 / -0.2

Two more savings need no gate. The SRAMs' read enable ``A_REN`` is high on every idle clock today, which the SRAM's
Liberty charges 0.31 pJ, 0.52 mW for the twelve (run 012). Release 2.0 drives it with the SRAM enable and the inverse
of the write, so a read still has both enables high (0.4 / 0.5 mW). The checkpoint slots' data (the loop state and
sample index) and the valid-output counts' data toggle at every sample although a slot loads once in 512, and their
D pins take 2.0 mW at the workload. Both data buses are ANDed with the save strobe before they fan out to the slots,
the slots' data with the save strobe (``checkpoint_save``, the actual save, which a marker word may defer to its first
sample) and the counts' data with the count write (``valid_write``), exactly the strobes under which the slots load.
A slot so loads the same value, and its D pins stay still in between (about 1.8 / 0 mW). ``SEG_VALID`` reads the
count itself, not the ANDed bus.

The dclk handoff, the prior FIFO's pointers, the ring, the bridge and the re-timing registers stay on their trees.
The handoff registers load in every cycle by design, and the rest take under 1 mW together, which does not justify
gates on the register path.

With these estimates the slice takes about 73.5 mW at the workload (target 78.0 mW) and about 5.4 mW with idle
tracks (target 7.5 mW): the top's logic about 3.8 mW, the partitions 1.53 mW, the SRAMs under 0.05 mW. The margins,
4.5 mW and 2.1 mW, also cover a new layout's repair buffers and a clock tree that may end larger than estimated. If
the placed estimate shows less, the re-timing registers (104 flops, about 0.7 mW with their share of the tree) are
the next group to gate. The partition is
unchanged in function and is laid out anew in the same outline, at 14.22 mW today against its limit of 14.5 mW.

Every gate is the live channel's ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with its test enable on
``scan_en``, so in ``shift`` every gate is open and scan reaches every flop behind one. A gated branch is part of its
clock's tree, so a chain passes between gated and free flops of one clock without a lockup latch, and shift-mode
hold on such steps is repaired and counted like any other. No gate changes a register's value in any cycle, because
its enable covers every condition under which a register behind it would change, a synchronous reset or clear
included: a register cleared while its domain's synchronized reset is active has that reset in its gate's enable. The own
check ``make check-gate-top`` shows this on every bench run: it drives release 1.2's RTL beside release 2.0's with the
same inputs and compares every register of the top's own modules in every cycle, and it checks that no gated clock
passes an edge while its enable is low. The locked bench passes unchanged, and the flow's equivalence proof and
sign-off's ``equiv`` compare each netlist with the RTL that holds the gates.

The gating is judged at placement, before any detailed route: a power estimate of the placed netlist with the
workload's activity, against this table.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a later fix can be made in metal alone. A group holds two ``nand2_2``, two
``nor2_2``, two ``inv_2``, two ``buf_2``, a ``buf_4`` to serve as a new clock leaf (leaves are at least ``buf_4`` for
their slew), a ``mux2_1``, an ``a21o_1``, an ``a21oi_1`` and one ``sdfrbpq_1``, the design's only kind of flop
(asynchronous reset, scan), 13 cells. Every input is tied (the flop's reset high, all else low) through five tie-low
cells and a tie-high of the group's own, so that no tie drives more than seven pins, below the kit's fanout limit of
eight. Every output is open. The group is the module ``spare_cells``, which synthesis keeps whole.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of the level's cells
     - Clusters
     - Largest distance to a spare of each kind, along the axes
   * - ``track_channel``
     - 15 (``u_spares``)
     - 195
     - 1.1% of about 17,100 placed cells
     - a 5 by 3 grid over the core
     - about 170 um
   * - ``yachats_tr``
     - 34 (``u_spares_east`` 20, ``u_spares_trunk`` 8, ``u_spares_channel`` 6)
     - 442
     - 1.0% of about 45,900 placed cells
     - a 4 by 5 grid over the east column, two groups beside each partition's pins in the trunk channel, one at the
       middle of each SRAM pin channel
     - about 300 um in the east column, 400 um at the far end of a pin channel

The pin channels take one group each, an exception to their rule that only the writers' channel registers stand
there, because the channel registers are the top's cells farthest from the east column. The 10 um strip west of the
partitions holds only the sample port buffers and has no room for a group (the flop alone is 16.8 um wide). The sample
wires run from there straight into the partitions, whose own spares (the grid's west column, about 100 um from the
edge) serve a fix on those paths, so the distance figure of the top leaves the strip out.

The flow places each group as a cluster at its planned point after global placement, detailed placement legalizes
it, and it is fixed before the tree. Spare instances are named ``*u_spares*``, and from the floorplan on they and
their tie nets are marked do-not-touch, so that neither dead-logic removal nor tie repair nor any later repair step
takes them. The scan stitch leaves the spare flops off the chains, and the own scan coverage check counts them apart.
``make check-spares`` reports each level's count, mix and largest distance from any logic cell to a spare of each
kind, and fails on a layout without them. A metal-only fix cuts the tie on the inputs that it needs, connects them
and the output by new wires and vias, and for the flop connects its clock to a spare ``buf_4`` hung on the nearest
twig of the right clock as a new leaf, since the tree's leaves are filled to the fanout limit of eight.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The outlines stay: die 2,863.20 by 1,795.50 um, partition 970.08 by 412.02 um, and the top's pins are release 1.2's.
The top's floorplan changes in three places.

* SRAM pin channels. Metal3 and Metal5 run west to east at a 0.42 um pitch, so a 40 um channel gives about 95 tracks a
  layer across its mouth. Release 1.1 left 225 nets across the east mouth of the channel that tracks 2 and 3 share,
  where release 1.1's routed top had nearly filled both layers (run 026). The plan first widened the two shared
  channels (between SRAMs 2 and 3 and between SRAMs 8 and 9) to 54.4 um; release 2.0's trial placement counted 344
  and 347 nets leaving them (two tracks' write and read data, 256, with addresses, controls, scan and repair
  buffers) against about 258 tracks, and its global route detoured read paths round the column (run 030). They are
  therefore 68.8 um, about 163 tracks a layer, and the four channels of one track stay at 40 um. Both widths keep
  each pin edge 1.6 um inside a global-route cell of 7.2 um. Each pair's pitch is a whole number of such cells with
  at least 3 um behind it, so the backs of adjacent pairs stand 3.2 um apart. The column is then 1,739.2 um tall in a
  core of 1,742.6 um.
* Pass-through nets. Nets from a partition's east pins to loads in the east column cross the SRAMs on Metal5. Each
  gets a buffer in the trunk channel beside its pin after global placement and one east of the column, in three
  columns 10 um apart so that neighbouring pins' buffers do not pile up, with the net between the two kept from
  repair, so the partition drives a short wire and the buffer the long one, and no repair buffer for such a net goes
  into a pin channel.
* The pin channels hold SRAM port logic alone. The placer reads distance as the crow flies, but a wire between two
  channels has to leave by one mouth, run along the column and enter by another: the first trial placement, with no
  rule, put the engine's marker compare across three channels and missed setup by 2.0 ns at global route (run 030).
  The flow therefore blocks the channels for the global placement, so that all logic stands outside them, and then
  places the SRAM port logic of one channel alone (the cells within three logic levels of its SRAMs' pins, up to the
  first register) again into it, with every other cell held. A track's three SRAMs stand in two channels, so its
  write data and address registers, its read register and the last stage of its bank multiplexer serve both and
  stay at their mouths. Later repair and clock buffers may stand in the channels.
* Engine and records. With the channels kept to port logic, the records and the engine stand in the east column,
  where the global placement puts them by their data flow: each track's checkpoint records and valid-output counts
  by the pass-through buffers of the partition data that they take, at the track's height, and the engine between
  the four tracks' read registers.

The top's sclk tree now feeds about 170 gates and about 200 ungated flops directly, with the SRAMs' and partitions'
clock pins, and the gated registers through the gates. The tree builder balances through the gates. Each gate serves
registers of one place, which is why the writer's SRAM port registers in the pin channels have a gate apart from its
state registers in the east column, so a gate's subtree is short. The engine's control gate feeds about 250 flops,
two buffer levels below it, and its registers stand beside the engine. The SRAM clock pins keep their advance of
0.5 ns, which leaves about 0.3 ns of the 0.8 ns for the rest, the gate delays included. The skew target is met from
the tree as built. The resizing step after the route that release 1.2 needed stays in the flow as a fallback, and if
a layout needs it, its skew before and after is reported with the cause. The partitions' trees are unchanged in plan
(0.5 ns), and the insertion delay targets are as in release 1.0.

The SRAM's ``A_REN`` comes from the enable and write registers in release 2.0, where it came from the write register
alone, so it was a timed SRAM input before too. Its hold is fixed with the address and write-data pins (see Clock tree
and hold).

Trial placement
~~~~~~~~~~~~~~~

The gating is judged on the placed top before any detailed route (run 030): ``make power-trial`` runs sign-off's power
simulation of the placed netlist on the workload (sign-off's check itself stops at extraction, since nothing is
routed yet) and takes the wires from the global routes (``scripts/power_trial.tcl``), and ``make power-trial-idle``
does the same on the idle window. The partitions count with their own sign-off runs (run 031). Against the plan's
table:

.. list-table:: Power of release 2.0's placed top against the plan (mW, typical corner)
   :header-rows: 1

   * - Part
     - Release 1.2, workload / idle (run 027)
     - Plan, workload / idle
     - Release 2.0 placed, workload / idle (run 030)
   * - Top logic
     - 27.50 / 20.89
     - not split / 3.8
     - 10.93 / 4.49
   * - of which clock trees and gates
     - 8.21 / 7.78
     - 3.5 / 1.7 (release 1.2's less the gate table's saving)
     - 4.93 / 3.65
   * - SRAMs (12)
     - 3.8 / 0.52
     - not split / under 0.05
     - 1.12 / 0.002
   * - Partitions (4)
     - 56.88 / 1.53
     - 56.88 / 1.53
     - 55.20 / 1.81
   * - **Slice**
     - **88.2 / 22.95**
     - **73.5 / 5.4**
     - **67.25 / 6.31**

Both figures meet their targets (78.0 mW and 7.5 mW) at placement, so no further group is gated. With idle tracks
the ungated sclk tree (2.92 mW), the gates' own clock pins (0.36 mW) and the dclk handoff (0.28 mW) are most of what
the top still takes. The clock trees and gates take more than the plan's estimate (4.93 against 3.5 mW at the workload),
and the registers' own power less. The SRAMs take 1.12 mW at the workload against release 1.2's 3.8 mW: their read
enable now stays low on writes as well as on idle clocks.

Power as signed off
~~~~~~~~~~~~~~~~~~~

The routed top (run 031) takes 69.29 mW at the workload by sign-off's ``power_mw`` (top logic 12.97 mW, SRAMs 1.12 mW,
partitions 4 x 13.80 mW) and 6.88 mW with idle tracks by ``make power-idle`` (top logic 5.06 mW, partitions 1.82 mW,
SRAMs 0.002 mW). ``make power-groups`` splits the top's logic as the release 1.2 table above does:

.. list-table:: The top's power by group, release 1.2 (run 027) against release 2.0 (run 031), workload / idle in mW
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 2.0
   * - Pack registers and fill count (4 writers)
     - 2.52 / 1.60
     - 1.17 / 0.00
   * - Address and SRAM port registers
     - 0.58 / 0.53
     - 0.31 / 0.00
   * - Rest of the writers
     - 2.26 / 2.30
     - 0.56 / 0.00
   * - Dropout registers
     - 0.42 / 0.41
     - 0.30 / 0.00
   * - Checkpoint values
     - 2.74 / 0.03
     - 0.52 / 0.00
   * - Checkpoint valid-output counts
     - 4.57 / 5.23
     - 0.50 / 0.00
   * - Segment registers
     - 0.45 / 0.41
     - 0.07 / 0.00
   * - Engine interpolator, detector and loop
     - 2.55 / 0.01
     - 2.54 / 0.00
   * - Engine control and prior path
     - 0.97 / 0.91
     - 0.24 / 0.03
   * - Prior FIFO
     - 0.14 / 0.09
     - 0.14 / 0.09
   * - dclk handoff
     - 0.62 / 0.55
     - 0.63 / 0.55
   * - Register ring and bridge
     - 0.26 / 0.25
     - 0.25 / 0.25
   * - Re-timing registers
     - 0.58 / 0.61
     - 0.58 / 0.61
   * - Clock trees
     - 8.21 / 7.78
     - 4.32 / 3.12
   * - Clock gates, muxes, reset, scan, port buffers
     - 0.63 / 0.20
     - 0.84 / 0.40
   * - **Top logic**
     - **27.50 / 20.89**
     - **12.96 / 5.06**

The routed top takes 2.0 mW more at the workload than its placed estimate (run 030): its routed wires and the repair's
hold buffers. With idle tracks the ungated root of the sclk tree (2.77 mW), the re-timing registers (0.62 mW), the
dclk handoff (0.55 mW) and the gates' own clock pins (0.36 mW) are most of what the top still takes.

RTL freeze of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL is frozen at the trial placement, as committed in ``d0fcc14`` (run 030). A later change of
``rtl/`` needs a reason from a report, a review or a failing test, and is recorded with it.

Release 2.1 as a metal-only ECO
-------------------------------

Release 2.1 gives the erasure a code of its own, so that the decoder can count the erasures of a dropout from the
ports (design review, E1). Up to release 2.0 a detected symbol of bit 1 with reliability 0 reads ``000000``, the
erasure's code, and the same holds for a re-timing pass, whose erasures and padding outputs are also ``000000``.
Release 2.1 is built as a metal-only ECO on release 2.0's routed partition and routed top, on their spare cells.

**The code.** A detected output of reliability 0 leaves with reliability 1 and keeps its decision. Every other output
is unchanged.

.. list-table::
   :header-rows: 1

   * - Output
     - Up to release 2.0
     - Release 2.1
   * - Detected, reliability ``rel`` of 1 to 31
     - ``{~u, rel}``
     - ``{~u, rel}``
   * - Detected, reliability 0, bit 1
     - ``000000``
     - ``000001``
   * - Detected, reliability 0, bit 0
     - ``100000``
     - ``100001``
   * - Erasure (live or pass), a pass's padding
     - ``000000``
     - ``000000``

``000000`` then stands for an erasure, or for a pass's padding after a short segment (see Re-timing engine), and for
nothing else, and ``100000`` is never sent. Both decisions take the floor, so that the change treats them alike. The
detector gives reliability 0 where its two best paths tie, which happens for about one detected output in 2,300 in
the workload (23 of 53,642 across the four tracks). Such an output still carries its hard decision, which is the best
the detector has, and the decoder now reads it as the least confident detected value rather than as no information.
The decoder sees the reliability of a detected output as ``max(rel, 1)``: magnitudes 0 and 1 of detected outputs merge
into 1, all others are as before, and only an erasure or padding reads 0. In the live stream nothing merges: without
priors every branch metric has the parity of its interpolant, so the metric differences are even and the detector
never gives reliability 1 (none of 592,836 outputs in ``scripts/reliability_study.py``, none of 350,851 detected
outputs in release 2.0's cases), and a live reliability of 1 always means a tie. A pass with priors can give odd
differences, and there 0 and 1 merge (82 outputs of reliability 1 among 83,490 pass outputs of release 2.0's cases).
A tie's decision is a tie-break, wrong for 52% of such outputs in the study (124 of 239), against 0.30% of all
detected outputs, so the decoder gives weight 1 of 31 to a decision that is right about half the time, where it used
to give 0. The other way to free ``000000``, sending every detected output of reliability 0 as ``100000``, keeps
every reliability exact but changes the hard decision of each such bit 1, and the ports must keep every detected
decision. In the RTL the rule is the detector's output, ``soft_data = valid ? {~u, max(rel, 1)} : 0``, which feeds
the partition's stage-32 register and the engine's pair packer. In the ECO the logic stands at the inputs of those
registers (see Logic below). Latency, ``soft_valid``, ``rt_valid``, the
throughput figure (detected outputs only), ``SYMBOLS``, ``SEG_VALID``, the loop state and the checkpoints are those of
release 2.0, since none of them reads the reliability.

Some cases, worked through:

- A detected output of reliability 0 next to an erasure, for example the first detected symbol after a dropout:
  ``000000`` in the cycle of the erasure, then ``000001`` or ``100001``. At the dclk handoff the two can share a word,
  each in its own half.
- Dropouts of 1, 2, 64 and 65 cycles: their erasures follow the rule at the gate's 64-cycle edge (see Erasures), each
  one ``000000``, and the number of ``000000`` outputs of the track between the detected outputs on either side equals
  the number of erasures.
- A pass with priors: the engine's detector adds the priors to its branch metrics and can also give reliability 0,
  which leaves as 1. An erasure of the pass is ``000000`` and discards its prior, and the padding after a short segment
  is ``000000`` and takes its prior. A short segment often ends in a dropout, since a freeze waits for a whole word,
  which markers may fill. Its last erasures and the padding then form one run of ``000000`` on ``rt_data``, and the
  decoder cannot tell from ``rt_data`` alone where the erasures end. Both carry no information, and the pass's k-th
  output still stands for live output ``SEG_VALID`` + k, so the live stream, where every erasure is counted, gives the
  segment's length. Padding keeps the code ``000000`` that the specification gives it (design review, K3).
- Each reset alone, with an output of reliability 0 in flight. ``srst_n`` clears the partition's detector and the
  engine asynchronously and the soft-output register at the next edge, so the output never leaves: the new input of
  bit 0 is ``rst_n && valid``, which is 0 in reset like the other bits. ``drst_n`` clears the handoff's registers, so
  an output of reliability 0 that was waiting there is lost as any output is, and it ends a running pass early, whose
  packer then drops its half word. At the top the new term ``load && e`` takes ``load`` from the register's own input
  logic, which already holds the early end, so an early end or a ``drst_n`` leaves the packer as in release 2.0. The
  registers' resets are asynchronous. ``rrst_n`` reaches neither path.

**Logic.** Bit 0 of the soft output becomes ``valid && (rel[0] || rel[4:1] == 0)``. No register is added.

In the partition, bit 0 of the stage-32 register takes ``rst_n && valid`` wherever bits 4:1 of its inputs are all 0,
and its old input otherwise. Its inputs for bits 4:1 are ``rst_n && valid && rel[i]``, so the zero detect reads them
directly: they are all 0 when the output is not valid, and the selected ``rst_n && valid`` is then 0 as well. Five
cells of spare group 3, 50 um north of the soft-output registers:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Inputs
   * - ``u_nor2_0``, ``u_nor2_1``
     - no bit among 1, 2 and among 3, 4
     - the register's inputs for bits 1 to 4
   * - ``u_nand2_0``
     - a bit among 1 to 4
     - the two ``nor2`` outputs
   * - ``u_a21o`` (``B1`` stays tied low)
     - ``rst_n && valid``
     - the detector's position-23 valid bit, a buffered copy of ``rst_n``
   * - ``u_mux2``
     - the register's new input for bit 0
     - select: the ``nand2``; 1: the old input; 0: the ``a21o``

At the top the engine's soft bit 0 reaches the packer on a net with a Metal4 segment, so that net keeps its wires and
the two registers that take bit 0, ``pair_low_q[0]`` and ``rt_word[6]``, get new inputs instead:
``D = D_old || (load && e)``, with ``load`` the condition under which the packer takes that register from the detector
and ``e = valid && rel[4:1] == 0``, where ``valid`` is the engine detector's position-23 valid bit (a buffered copy),
so ``e`` is 0 in every erasure and padding cycle. ``load`` is the net that selects the detector's bit in the register's
own input logic, which is high only when the packer takes an output and no early end is due. The engine's soft bits 1
to 4 are ``valid && rel[i]``. Seven cells of spare group
11 of the east column, 170 um north-east of the packer:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Inputs
   * - ``u_nor2_0``, ``u_nor2_1``, ``u_nand2_0``
     - a bit among 1 to 4, as in the partition
     - the engine's soft bits 1 to 4
   * - ``u_mux2`` (``A1`` stays tied low)
     - ``e``
     - select: the ``nand2``; 0: the engine's valid bit
   * - ``u_a21o``
     - ``pair_low_q[0]``'s new input
     - its load condition, ``e``, its old input
   * - ``u_a21oi`` and ``u_inv_0``
     - ``rt_word[6]``'s new input
     - its load condition, ``e``, its old input

**Changed nets and masks.** A changed net is one that gains or loses a pin: the spares' outputs, the nets that they
now read, the cut register inputs, and the spares' tie nets, which lose pins. The partition changes 15 nets (five
spare outputs, seven nets read or cut, three ties), the top 21 (seven spare outputs, nine nets read or cut, five
ties). The nets read were chosen among equivalent ones so that none of them has wires above Metal3: the partition
reads the register inputs of bits 1 to 4 and a local copy of ``rst_n`` rather than the reliability registers and the
reset net of the output gate, which run on Metal4 and Metal5, and the top reads the engine's soft bits 1 to 4, the
buffered valid bit and the two load nets, and cuts two register inputs, all of them routed on Metal1 to Metal3 in
release 2.0 (the engine's soft bit 0, whose net has a Metal4 segment, is left alone). The run record lists every
changed net's layers before and after, and the tie nets. Each changed net loses its wires and is routed again on
Metal2 and Metal3, reaching the pins through Via1, and every other net keeps its wires. So the change needs Metal1 to
Metal3 and Via1 to Via2. Metal4, Metal5, Via3, Via4 and the top metals are held at both levels, and TopMetal1,
TopVia1, TopMetal2 and TopVia2 carry only power. The base layers are unchanged: no cell is added, removed, moved or
resized, fill cells included. The flow adds no metal fill, and the new wires must pass the antenna check as routed,
since no diode can be added.

**Timing.** The new logic lengthens paths that end at the soft-output register and at the packer, all on sclk, which
stay well inside the period. The changed nets that were routed again also feed their other loads, among them the
reset pins on the copy of ``rst_n`` (recovery and removal) and the partition's ``soft_valid``, so setup, hold,
recovery and removal are judged again at every corner in both modes at both levels (see the run record). No delay
cell is needed.

**Views.** The partition's pins and obstructions are unchanged, so its LEF abstract is the same apart from the order
of its pins. Its Liberty views change in the wire loads of the changed nets only. The top's ECO is made with the views
of the ECO'd partition.

Verification
------------

The reference model in ``model/`` is written from this document and is bit-exact and cycle-exact for a track channel,
and bit-exact for a re-timing pass. A channel generator, also in ``model/``, writes the test inputs in ``tests/cases/``:
an EPR4 read-back signal at 1.01 samples per symbol with noise, tape speed from -0.5% to +0.5%, phase steps and valid
gaps, with the model's expected outputs. The loop check in ``model/`` runs the timing loop's acceptance (see Loop filter
and gain loop) and exits with an error when it is not met.

The self-checking testbench in ``tb/`` drives the top, compares every soft output and every re-timing output with the
model bit for bit, and measures the pin-to-pin latency of every soft output. It has at most twelve runs, under 40 s
together in Verilator, each with a watchdog and ending in ``BENCH PASS``. The sustained workload runs all four tracks at
nominal speed with a full re-timing pass with priors, and prints ``FIGURE soft_per_kcycle``, ``FIGURE rt_pass_cycles``
and ``FIGURE latency_cycles``. Other runs cover each reset alone in mid-traffic with an access in the first cycle after
it ends, the tape-speed extremes with a phase step and valid gaps, re-timing collisions and errors, and ring access to
every register. The design review names the run for each review finding.

For release 1.1 the model and the bench emit and check erasures, and the run ``erasures`` drives every track at both
speed extremes with dropouts of each length from 1 to 64 cycles and one of several hundred, resets each domain alone
in mid-dropout with a sample or an access in the first cycle after it ends, and accesses registers while the gate is
closed. It checks that every symbol instant that the model's accumulator steps over gives exactly one output, that
erasures sit where the model puts them, and that detected outputs keep their values and latency. It fails on release
1.0's RTL already at the two erasures that come after reset, and short by the lost symbols after each dropout. The run
also writes ``NOMINAL`` and ``GAIN`` while erasures drain, and has dropouts of 65, 92 and 93 cycles, at the edges of the
drain (design review, E3).

For release 1.2 the model records markers and replays them in a pass, and the run ``retime_dropouts`` makes passes
with and without priors at -0.5%, nominal and +0.5% speed over segments with dropouts of 1, 2, 40, 63, 64, 65 and
300 cycles, with a dropout after every sample and with one more than fits, with a freeze in mid-dropout and from a
checkpoint just after a dropout, and resets each domain alone during a pass over a dropout with an access in the first
cycle after it ends. It checks every pass output bit for bit against the model, with priors chosen so that a prior
that meets the wrong symbol changes the pass's decisions, checks ``SEG_VALID`` against the valid soft outputs that it
received, and prints ``FIGURE rt_aligned_pct``, the share of pass outputs whose symbol instant is that of the live
output in the same position (within half a symbol). It also writes ``NOMINAL`` and ``GAIN`` while erasures drain and
checks the outcome against the model (design review, E3). A third session covers the design review's corner cases:
``TRACK_OFF`` set while a track records, a freeze less than 28 cycles after a checkpoint, a sample of -128 in a
replayed segment, an erasure of a pass with priors that meets an empty prior FIFO, and a 300-cycle dropout whose
markers leave a partial word while the track records. The run fails on release 1.1's RTL. To keep the bench at twelve
runs, release 1.2 runs the scan capture check at the end of the run ``registers``, after a reset of its own. The
deliberate faults of ``tests/faults/release-1.2`` (``make eco12-faults``) must each make the run fail.

For release 2.1 the patches in ``eco/release-2.1`` change the RTL, the model, the bench and two of the own checks,
and ``make eco21-sources`` applies them to a copy in ``build/eco21/src``, where the patched generator writes the copy's
cases. Every case then carries each detected output's reliability before the floor, so that a run can tell a floored
output from a detected one of reliability 1. To keep the bench at twelve runs, the run ``erasures`` ends with a session
of its own after a reset, on the case ``erasure_code``: four tracks with more noise (11 LSB rms), so that outputs of
reliability 0 come often, dropouts of 1, 2, 3, 63, 64 and 65 cycles on every track, and passes over them with priors
and without, one of which ends on padding. From the ports alone it places each run of ``000000`` on ``soft_data`` by
its port cycle and counts it against the model's erasures of that dropout, does the same on ``rt_data``, finds no
detected output of ``000000``, checks every output of reliability 0 against ``x00001``, and prints ``FIGURE
floored_soft_outputs`` and ``FIGURE floored_rt_outputs``; it fails if it reaches no such output on either, or none
next to an erasure. The run fails on release 2.0's RTL (``make eco21-against-2.0``). ``make check-gate-top`` compares
release 2.1's top with release 1.2's except bit 0 of a soft code whose bits 4:1 are 0, which is the change itself.
Release 2.2 takes these patches into the tree.

For release 2.2 a bench of its own, ``tb/handoff_reset_tb.sv``, sits beside the locked one. It runs one pass with
priors at full rate thirteen times from the same ``srst_n`` release, once without a reset as the reference and twelve
times with ``srst_n`` asserted at six points of a dclk period (1 ps, half a cycle and 1 ps before the middle sclk edge,
and 1 ps, half a cycle and 1 ps before the next dclk edge), around two dclk edges on either side of a gap in
``rt_valid``, so that the word at the edge was completed on either phase. ``prior_ready`` must read 0 3 ps after the
assertion and at every later dclk edge, every word at the dclk pins up to the next dclk edge must equal the
reference's, the word at that edge must be the same for the three points of the first half, and every valid must be
0 from the second dclk edge on. ``make handoff-reset`` runs it on the RTL and on release 2.1's handoff, restored in a
copy by ``tests/handoff_reset/release-2.1.patch``, where it must fail. The top's sign-off configuration lists it as an
extra bench for coverage and mutants. ``make check-gate-top`` also allows each register that the repair reaches to
differ from release 1.2 by its own rule at an sclk reset.

Sign-off is the ``signoff`` command at both levels, with configurations ``signoff/track_channel.toml`` and
``signoff/yachats_tr.toml`` for release 1.0 and ``signoff/track_channel_eco.toml`` and ``signoff/yachats_tr_eco.toml``
for release 1.1, ``signoff/yachats_tr_eco12.toml`` for release 1.2's top, whose partition is release 1.1's,
``signoff/track_channel_r2.toml`` and ``signoff/yachats_tr_r2.toml`` for releases 2.0 and 2.2, and
``signoff/track_channel_eco21.toml`` and ``signoff/yachats_tr_eco21.toml`` for release 2.1, on the patched copy. The
ECO configurations have the same limits, the ECO's own targets, and a ``[frozen]`` table that compares each ECO'd
layout with the release it started from. The project's own scripts cover a scan shift simulation through every chain, a short
four-state reset simulation, flat timing across the levels, and the targets that the command does not measure
(utilization, skew, insertion delay, hold-buffer area, channel widths, the outline).
