Run 035: release 2.2, the handoff's reset mended and both levels laid out again
===============================================================================

An ``srst_n`` asserted alone during a re-timing pass with priors had two faults at the top's handoff to dclk.
``prior_ready`` was cleared by ``drst_n`` alone, so it stayed high up to the next dclk edge and the decoder's word was
taken into a FIFO in reset. And five sclk registers that reach the dclk output registers through logic, the engine's
``rt_word``, ``rt_word_valid``, ``prior_enable`` and ``prior_wanted`` and the FIFO's ``space``, were cleared at once by
the synchronized sclk reset, so the inputs of ``rt_valid``, ``rt_data`` and ``prior_ready`` could change inside a dclk
edge's sampling window. The fix follows the plan's rule (Handoff to dclk): the five reset synchronously, the engine's
control gate is open while the reset is asserted so that they take it, and ``prior_ready`` is cleared by either
domain's synchronized reset. The audit of every register that reaches the other domain found no other: the pair
registers, the held re-timing word, the partition's soft-output register, the prior input register and the toggle
were already reset on an edge.

Release 2.1's patches were taken into the tree first (commit ``c84074b``), with the locked bench of release 2.1 and
the regenerated cases, and both levels were laid out again from RTL with the unchanged flow.

Sources
-------

- ``rtl/retiming_engine.sv``: the packer's ``rt_word`` and ``rt_word_valid`` in a block of their own without the
  asynchronous reset, and likewise ``prior_enable`` and ``prior_wanted``; ``control_active`` gains ``!rst_n``.
- ``rtl/prior_fifo.sv``: ``space`` reset on an edge, ``empty`` as before.
- ``rtl/dclk_handoff.sv``: ``prior_ready`` cleared by ``drst_n & srst_n`` (both synchronized).
- Synthesis of the top: 33,380 cells against release 2.1's 33,221.
- ``tests/model/test_model.py``: the test of release 1.0's detected outputs failed on release 2.1's model, which no run
  of release 2.1 had tried (its ECO flow ran the bench, not the model's tests). It now checks that no detected output
  has reliability 0, that the live reliabilities below 31 are even besides the floored 1, and that with the floor
  undone the digest is still release 1.0's. 54 model tests pass.

Bench
-----

``tb/handoff_reset_tb.sv`` was written from the ports document, not from the RTL. It releases
``srst_n`` at a fixed dclk phase, drives the same EPR4 signal on all tracks, writes ``RT_COUNT`` = 2000 and requests a
pass on track 1 with priors, and offers a prior word at every dclk edge with ``prior_ready`` high. A reference run
records every word at the dclk pins; twelve runs then assert ``srst_n`` at 1 ps, half a cycle and 1 ps before the
middle sclk edge and at 1 ps, half a cycle and 1 ps before the next dclk edge, after dclk edges 1186 and 1188, which lie
on either side of a gap in ``rt_valid`` (108 and 110 words taken). ``make handoff-reset``::

    RTL: pass, 12 assertions judged
    release 2.1's handoff: fails as it must, 23 on prior_ready and 3 on the words at the edge
    BENCH FAIL [reference] prior_ready reads 1 3 ps after srst_n was asserted
    BENCH FAIL [A+1ps, A = 1186] prior_ready reads 1 3 ps after srst_n was asserted
    BENCH FAIL [M+1ps, A = 1186] dclk edge 1187 (assertion after edge 1186): rt_valid 0 rt_data 000 soft_valid ff
      soft_data ffffdf7dffff, without reset rt_valid 1 rt_data 7df soft_valid ff soft_data ffffdf7dffff
    handoff-reset PASS

Restoring one file of release 2.1 at a time: its engine alone fails only the word check (3 failures), its handoff
alone only the ``prior_ready`` check (25). Its FIFO alone passes, since ``prior_ready`` is now held at 0 through the
reset whatever ``space`` does, so the change to ``space`` has no test of its own at the ports. The bench stops rclk
while ``srst_n`` is low, so that the ring writes reach the sclk domain in the same cycle of every run; rclk still runs
about 4.5 periods in each reset. It passes in Verilator and in the project's simulator, at sclk periods of 7.0 to 7.2
ns and from random register starts. The locked bench's 12 runs pass unchanged (``bench 18 of 18``), and sign-off lists
the new bench as an extra bench for coverage and mutants.

``make check-gate-top`` compares the top with release 1.2 in lockstep, and failed on the repair itself: 7,229
mismatches in ``retime_dropouts``, where an ``srst_n`` in a pass left ``prior_held`` holding its old word while release
1.2 took the decoder's. Each register the repair reaches now has a rule (plan, Verification): the five registers may
differ up to the first sclk edge after the assertion, ``prior_ready`` and ``prior_held_valid`` while the reset is
asserted with 0 in the design, ``prior_held`` until the design takes a word after the release. All 12 runs pass, with
7,290 compares narrowed, 7,216 of them ``prior_held``. With the control gate's ``!rst_n`` taken out of a copy of the
RTL the check fails on ``prior_wanted`` and ``prior_enable``.

Layout
------

Partition: RTL to GDS and its three views in 1 min 21 s on 8 threads, setup +0.451 ns and hold +0.125 ns in the
flow's own report. Top: RTL to GDS in 6 min 15 s. After detailed routing the flow's setup was -0.161 ns; the routed
ECO's setup step resized 53 cells to +0.049 ns, and its hold step, in the shift mode, added 199 buffers, hold +0.135 ns.
No stage was changed and no setting moved.

.. image:: ../doc/images/yachats_tr_routed.png

Sign-off
--------

Each level once, with ``--record``, the partition first (``runs/signoff.csv`` renewed for ``track_channel_r2`` and
``yachats_tr_r2``; a first partition run without it failed only ``record``, on the new wire length and the two floored
figures that the old rows lacked)::

    SIGNOFF PASS track_channel_r2: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    figures: ... power_mw=13.766 setup_slack_ns=0.54234 hold_slack_ns=0.12729 ...

    PASS  crossings    8 of 8 items passed, 162 s
    PASS  frozen       4 of 4 items passed, 255 s
    PASS  lvs          11 of 11 items passed, 1010 s
    PASS  mutants      2 of 2 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 3051 s
    SIGNOFF PASS yachats_tr_r2: 31 passed; not applicable: rebuilt, faults, record
    figures: ... synth_cells=33380 ... power_mw=69.332 period_ns=7.142 setup_slack_ns=0.042983 hold_slack_ns=0.13494 ...

The top's worst setup is the SRAM read into track 1's read register, as in release 2.0, and its worst hold the handoff's
prior word into a lockup latch. The paths that the repair adds, at the slow corner for setup and the fast one for hold,
timed on the routed top::

    rt_word D               12 pins  from u_srst_sync.second_stage: setup +3.230  hold +0.841
    rt_word_valid D          1 pin                                   setup +4.025  hold +0.869
    prior_enable D           1 pin                                   setup +3.591  hold +0.749
    prior_wanted D          14 pins                                  setup +3.348  hold +0.717
    space D                  5 pins                                  setup +4.774  hold +0.569
    control gate GATE        1 pin                                   setup +2.119  hold +1.311
    prior_ready RESET_B      1 pin                                   recovery +3.753  removal +0.474

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 033)
     - Release 2.2 (run 035)
   * - Partition setup, hold
     - +0.572, +0.120 ns
     - +0.542, +0.127 ns
   * - Top setup, hold
     - +0.070, +0.116 ns
     - +0.043, +0.135 ns
   * - Power, partition and top
     - 13.80, 69.29 mW
     - 13.77, 69.33 mW
   * - IR drop at the top
     - 0.254%
     - 0.253%
   * - Top cells after synthesis
     - 33,221
     - 33,380
   * - Hold cells, partition and top
     - 0.69%, 1.88%
     - 0.77%, 2.06%
   * - Flat sclk skew, insertion
     - 0.687 ns, 1.785 to 2.472 ns
     - 0.669 ns, 1.788 to 2.457 ns
   * - Top utilization at the floorplan, routed
     - 55.4%, 59.8%
     - 55.4%, 59.7%
   * - Mutants, partition and top
     - 27 of 30, 20 of 20 in control
     - the same, with the same survivors

Own checks and views
--------------------

``make checks`` on the new layouts and sign-off runs, then ``make hold-report`` (``doc/hold.rst``, Release 2.2)::

    check-reset PASS
    check-gate PASS
    check-gate-top PASS
    check-scan PASS
    check-scan-coverage PASS
    func  slow    setup WNS   +0.042 ns  ok   u_retiming.g_track[1].g_bank[2].u_sram.u_macro/A_DOUT[25] -> ...
    func  fast    hold  WNS   +0.135 ns  ok   u_handoff.prior_held[11]$_DFFE_PP_/Q -> scan_lockup_0_0/D
    check-flat-timing PASS
    ok   utilization 59.7%, started at 52% (cells 862823 um2, SRAMs 1118166 um2, free core 3320325 um2)
    ok   hold cells 2109, 17756 um2, 2.06% of 859862 um2 of standard cells (limit 8%)
    ok   sclk skew 0.669 ns (limit 0.8)
    check-layout PASS
    track_channel: 0 spare cells used, 195 left
    yachats_tr: 0 spare cells used, 442 left
    check-spares PASS
    hold report: 0 failures

``make faults``: all 21 deliberate faults of the erasure and re-timing logic caught, with both runs passing unchanged.

``make handoff check-views`` failed at first on the top's slow corner: ``register to output, setup slack 1.314
(Liberty) 1.379 (netlist) MISMATCH``. The new stitch ends scan chain 15 on ``u_ring.ring_out_data[4]``, on rclk, so
in the functional mode ``scan_out[15]`` is held by the rclk-to-sclk maximum delay, which ignores clock latency; through
the Liberty view the arc carries the top's rclk latency (4.540 ns against 1.471 from the register's clock pin), so its
slack read 1.314 ns against 4.384. The check now leaves output slack under such a delay out on both sides, counts
those outputs on both (1 at each corner of the top, 0 in the partition) and still compares their arrival. Then all 8
view checks pass.

CI (``.ci/run`` from a clean clone with an empty home folder, 8 threads) passed in 10 minutes.

What was not checked
--------------------

- A metastable or mid-cycle change is not simulated: the bench judges the words at the pins in zero-delay simulation,
  and timing analysis the new paths. Sign-off's crossing check does not judge reset crossings.
- The change to ``space`` has no port-level test of its own (above).
- No design review of the change was made. The bench was written from the ports document and the case, not from the
  RTL.
