Run 014: both levels signed off after the loop and clock-gate change
====================================================================

Both levels were rebuilt from RTL to GDS at commit ``bff10d1`` (RTL at ``9de0b2d``) and judged by ``signoff run``
whole, each with ``--record``: ``signoff/track_channel.toml`` first, then ``signoff/yachats_tr.toml``. Both ended in
SIGNOFF PASS, with the die-area goals of the frozen outline. The project's own checks (``make checks``) passed on the
same layouts, and the hand-off views were built and checked from them (``make handoff check-views``).

Changes since run 009, each from a report
-----------------------------------------

* **Timing loop (RTL).** Rounding to nearest in the loop gains, KI 13 and a phase accumulator that runs through
  dropouts, from the loop check of run 010. The bench cases ``dropouts_slow`` and ``dropouts_fast`` and the mutants of
  run 013 came with it.
* **Datapath clock gate (RTL).** The partition's datapath stops 64 cycles after the last sample, and ``CONTROL`` bit 2
  switches a track off. ``make check-gate`` compares every gated edge with the plan's rule in all eleven bench runs.
* **Extraction.** The flow extracts vias at the technology LEF's resistance (run 011), and the routed ECO's setup margin
  came down from 0.3 to 0.05 ns.
* **Routed skew step.** The first top of this run failed ``check-layout`` with 0.892 ns of skew across sclk against
  0.8. The late sinks were the buffer writers' read and pack registers under one branch of the tree: the net feeding
  it was routed 3,509 um long for sinks 590 um apart, because vertical wires cannot cross the SRAM column and go round
  it, which the tree builder's estimate does not see (0.31 ns on that net alone). A step between the routed ECO's setup
  and hold steps now gives the buffers ahead of late sinks larger sizes until every sclk sink, SRAM clock pins
  included, lies within 0.7 ns of the earliest. It resized 34 buffers, and the skew fell to 0.742 ns. The hold step
  then added 320 buffers.
* **Crossings.** The scan chain that ends on the ring's output registers may end on any of them, as the stitch by
  location places it. Chain 15 ended on ``ring_out_frame`` in this run.

Results
-------

Sign-off figures of both levels, run 009 against run 014 (slacks in ns at the corner where they bind, slow for setup,
fast for hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 009
     - Partition, 014
     - Top, 009
     - Top, 014
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, func slow
     - +0.564
     - +0.672
     - +0.094
     - +0.058
   * - Hold, fast (func / shift)
     - +0.098
     - +0.127 / +0.127
     - +0.097 / +0.107
     - +0.106 / +0.106
   * - Hold, slow and typical (func)
     - +0.319, +0.183
     - +0.355, +0.215
     - +0.338, +0.192
     - +0.195, +0.165
   * - Clock skew, own registers
     - 0.130
     - 0.104
     - 0.347
     - 0.456
   * - Cells (logic)
     - 14,360 (13,958)
     - 14,382 (13,983)
     - 27,634 (26,502)
     - 27,872 (26,710)
   * - Utilization routed
     - 63.9%
     - 64.4%
     - 55.9%
     - 56.0%
   * - Static IR drop
     - 0.053%
     - 0.045%
     - 0.317%
     - 0.258%
   * - Power at the workload, typical
     - 17.2 mW
     - 14.0 mW
     - 95.3 mW
     - 79.7 mW
   * - Coverage, lines / branches
     - 98.6% / 98.1%
     - 100% / 98.8%
     - 99.6% / 98.6%
     - 99.6% / 98.4%
   * - Mutants, all / control
     - 86.7% / 100%
     - 90% / 100%
     - 96.7% / 95%
     - 96.7% / 95%

The workload run grew by the two dropout cases of run 013, which stop every track for a while, so the workload power
is not a like-for-like comparison of the clock gate. With idle tracks, over the same stretch of the workload run
(112 to 124 us, ``make power-idle``), each partition fell from 12.91 mW on run 009's layouts to 0.38 mW, and the
slice from 64.4 mW to 14.9 mW. The twelve SRAMs take 3.77 mW at the workload (run 012 explains the earlier
reading of 72.8 mW).

Excerpt of the partition's report::

    PASS  slack        36 of 36 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 575 s
    PASS  drc          3 of 3 items passed, 512 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS track_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

Excerpt of the top's report (33 minutes on 12 cores)::

    PASS  slack        42 of 42 items passed, 126 s
    PASS  crossings    8 of 8 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 246 s
    PASS  lvs          11 of 11 items passed, 709 s
    PASS  drc          3 of 3 items passed, 1865 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... setup_slack_ns=0.057692 hold_slack_ns=0.10552 ... power_mw=79.669 ...
    SIGNOFF PASS yachats_tr: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's tightest setup path is now ``g_track[2].g_bank[2]``'s ``A_DOUT[19]`` into ``g_track[2].u_writer.read_word[19]``.
The skew step took 0.035 ns from it, since its read register was among the late sinks, and the path still passes.

Own checks
----------

``make checks`` passed on the same layouts::

    check-reset PASS
    check-gate PASS
    yachats_tr shift: SCAN PASS: 16 chains shift at 40 ns
    check-scan PASS
    func  slow    setup WNS   +0.058 ns  ok   ...g_bank[2].u_sram.u_macro/A_DOUT[19] -> ...u_writer.read_word[19]$_DFFE_PP0P_/D
    func  fast    hold  WNS   +0.105 ns  ok   ...checkpoint_q[25]$_DFF_PP0_/Q -> ...u_timing_loop.adv[0]$_DFFE_PP0P_/SCD
    check-flat-timing PASS
    ok   hold cells 1173, 13354 um2, 1.81% of 738548 um2 of standard cells (limit 8%)
    ok   sclk insertion delay 1.923 to 2.665 ns over 13080 sinks (limit 5.1)
    ok   sclk skew 0.742 ns (limit 0.8)
    ok   sclk to dclk crossings: 72 endpoints, worst dclk minus sclk -0.137 ns ... (limit 0.3)
    check-layout PASS

The flat check now times sign-off's own netlists and parasitics, so its setup figure equals sign-off's. Chains are 16
of 825 to 827 flops at the top and 4 of 425 to 426 in each partition. The partition holds 186 hold and delay cells
(0.75% of its cell area). The hold report (``make hold-report``, ``doc/hold.rst``) breaks the hold cells down by cause
and gives the latencies measured in simulation: 34 and 33 sclk from pin to pin on RTL and routed netlists, the timing
loop answering 9 to 17 cycles after a disturbed interpolant, and a 6,176-cycle pass.

The hand-off views of both levels were written and checked against flat timing (``make handoff check-views``): each
level's Liberty agrees with its netlist and parasitics within the 2% or 20 ps bar at every corner, and both LEFs carry
their pins on the planned edges.

Correlation
-----------

``make correlation`` on run 014's layouts, the flow's slack less sign-off's over the 20 worst setup and hold endpoints
of each mode and corner::

    track_channel func slow setup  flow +0.626 sign-off +0.672 worst difference -0.087 FAIL
    track_channel func slow hold  flow +0.342 sign-off +0.355 worst difference -0.017 ok
    track_channel func typical setup  flow +1.732 sign-off +1.736 worst difference -0.054 FAIL
    track_channel func typical hold  flow +0.216 sign-off +0.215 worst difference -0.037 FAIL
    track_channel func fast setup  flow +2.056 sign-off +2.076 worst difference -0.044 FAIL
    track_channel func fast hold  flow +0.127 sign-off +0.127 worst difference -0.009 ok
    track_channel shift slow setup  flow +8.982 sign-off +9.031 worst difference -0.105 FAIL
    track_channel shift slow hold  flow +0.342 sign-off +0.355 worst difference -0.017 ok
    track_channel shift typical setup  flow +9.293 sign-off +9.325 worst difference -0.054 FAIL
    track_channel shift typical hold  flow +0.216 sign-off +0.215 worst difference -0.038 FAIL
    track_channel shift fast setup  flow +9.485 sign-off +9.505 worst difference -0.044 FAIL
    track_channel shift fast hold  flow +0.127 sign-off +0.127 worst difference -0.010 ok
    yachats_tr func slow setup  flow +0.065 sign-off +0.058 worst difference -0.092 FAIL
    yachats_tr func slow hold  flow +0.228 sign-off +0.195 worst difference +0.044 FAIL
    yachats_tr func typical setup  flow +1.706 sign-off +1.698 worst difference -0.126 FAIL
    yachats_tr func typical hold  flow +0.186 sign-off +0.165 worst difference +0.022 ok
    yachats_tr func fast setup  flow +2.157 sign-off +2.136 worst difference -0.079 FAIL
    yachats_tr func fast hold  flow +0.105 sign-off +0.105 worst difference +0.004 ok
    yachats_tr shift slow setup  flow +16.294 sign-off +16.299 worst difference -0.045 FAIL
    yachats_tr shift slow hold  flow +0.228 sign-off +0.195 worst difference +0.044 FAIL
    yachats_tr shift typical setup  flow +17.686 sign-off +17.650 worst difference +0.036 FAIL
    yachats_tr shift typical hold  flow +0.186 sign-off +0.165 worst difference +0.022 ok
    yachats_tr shift fast setup  flow +18.410 sign-off +18.403 worst difference +0.008 ok
    yachats_tr shift fast hold  flow +0.105 sign-off +0.105 worst difference +0.004 ok

    correlation: 15 of 24 over 0.030 ns, table in build/corr/014/correlation.txt

The flow never reads setup more than 36 ps better than sign-off (the shift mode's setup, with 17 ns to spare), and hold at
the fast corner, where it binds, within 4 ps. Elsewhere it reads setup up to 126 ps worse, from the 5% more coupling
capacitance its extractor finds (run 011), and the top's hold at the slow corner 44 ps better.

Open and unchecked
------------------

* The flow reads setup worse than sign-off almost everywhere, and the top's hold better at the slow and typical
  corners. The routed ECO's hold margin of 0.05 ns covers the 44 ps at the slow corner, where the top's hold has
  0.195 ns at sign-off. At the fast corner, where hold binds, the two agree within 4 ps.
* The skew step leaves 0.058 ns of margin to the 0.8 ns limit by the check's measure. A later layout can need more
  rounds or a restructured branch, since sizing cannot shorten a wire that goes round the SRAM column.
* The loop's acceptance is not met (run 010, listed in ``signoff/pending``).
