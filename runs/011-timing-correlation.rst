Run 011: the flow's timing against sign-off's
=============================================

On run 009's layouts the top's tightest setup path runs from an SRAM's read data into its track's read register
(``u_retiming.g_track[3].g_bank[0].u_sram.u_macro/A_DOUT[43]`` into ``u_writer.read_word[43]``). Sign-off found it
at +0.094 ns at the slow corner. The flow's own report of the final stage put the same path at +0.385 ns and its worst
path at +0.300 ns, and the flat check, which timed the flow's own extraction, also gave +0.300 ns. The routed ECO
therefore worked on figures that were 0.3 ns too good. No layout was rebuilt for this run: every figure below comes
from run 009's databases and sign-off outputs, timed again.

Cause
-----

The vias were extracted at a tenth of their resistance. The platform's wire estimates (``setRC.tcl``) give each via
layer a resistance with ``set_layer_rc -via``, 2 ohms for Via1 to Via4, 0.4 for TopVia1 and 0.22 for TopVia2. That
command writes the value into the database's cut layer, every saved stage keeps it, and the extraction reads each cut's
resistance from there. The technology LEF gives 20, 4.0 and 2.2 ohms, and sign-off's extraction uses those. On the
long net from ``rebuffer14609`` to the read mux the flow extracted 1,079 ohms and sign-off 2,612. Over all of the
top's nets the flow's resistance was a median 0.19 of sign-off's.

The rest was found equal on both sides: the extraction rules, the spread by corner (the three SPEFs of each level
differ only in ``*C_UNIT``, 1.12, 1 and 0.88 pF), the SRAM's Liberty (the kit's own), the partition's timing views
(the same files), the constraints with their 5% derates, and propagated clocks. The layout tool's timer, given
sign-off's SPEF of the top, put the path at +0.0936 ns against sign-off's +0.0944 ns, so the timer is not the cause.

Fix
---

``flow/scripts/extraction.tcl`` sets each cut layer back to the technology LEF's resistance before every extraction
of the flow: the stage reports, the routed ECO and the partition's views. ``flow/scripts/layer_rc.tcl`` does the same
after the platform's estimates, so the saved databases carry the LEF's values and the router step's own repair
extracts with them too. The estimates before routing do not read these values. Timing the partition's global route
gave +0.745 ns with either value.

A smaller difference remains. On the same wires and rules the layout tool's extractor finds more capacitance than
sign-off's, a median 5.0% more per net at the top and 5.7% in the partition (from under 1% to 13% between the tenth
and ninetieth percentiles), with more of it as coupling. A single scale factor does not fit. At 0.952 the partition's
worst difference fell to -31 ps, but the engine's path into ``x0_q[5]`` then read 128 ps better than sign-off. We left
the capacitance as extracted, so the flow now reads setup up to 91 ps worse than sign-off. It never reads more than
20 ps better.

Correlation
-----------

``make correlation`` times every level, mode and corner twice. The first session is the flow's own report session
on the final database. The second runs in OpenSTA, the timer that sign-off runs, on sign-off's netlist and SPEF, with
the partition by its timing views at the top. Our own session reproduces sign-off's worst slacks to 0.1 ps, except the
top's setup in the shift mode, which is within 1.7 ps. The table covers sign-off's 20 worst setup and hold
endpoints with the flow's 20 worst added, and the difference is the flow's slack less sign-off's.

Worst difference in ns, before the fix and after it:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - track_channel func slow
     - -0.078
     - -0.091
     - -0.008
     - -0.005
   * - track_channel func typical
     - -0.047
     - -0.046
     - -0.009
     - -0.006
   * - track_channel func fast
     - -0.030
     - -0.030
     - -0.003
     - -0.002
   * - track_channel shift slow
     - -0.070
     - -0.068
     - -0.008
     - -0.005
   * - track_channel shift typical
     - -0.047
     - -0.046
     - -0.009
     - -0.006
   * - track_channel shift fast
     - -0.030
     - -0.030
     - -0.003
     - -0.002
   * - yachats_tr func slow
     - +0.326
     - -0.055
     - -0.106
     - -0.009
   * - yachats_tr func typical
     - +0.091
     - -0.081
     - -0.008
     - -0.005
   * - yachats_tr func fast
     - +0.084
     - -0.045
     - +0.041
     - +0.004
   * - yachats_tr shift slow
     - -0.028
     - -0.048
     - -0.106
     - -0.009
   * - yachats_tr shift typical
     - +0.087
     - -0.030
     - -0.008
     - -0.005
   * - yachats_tr shift fast
     - +0.091
     - -0.021
     - +0.041
     - +0.002

Before the fix the flow was 0.33 ns optimistic on the top's setup and 41 ps optimistic on its fast hold. After it no
difference on either level is optimistic by more than 20 ps for setup or 4 ps for hold. Hold is within 9 ps everywhere,
including the shift mode, where the flow read 23 ps to 106 ps worse before. The setup goal of 30 ps is met at the top
only in the shift mode's typical and fast corners. Elsewhere the flow reads up to 91 ps worse than sign-off, on the
partition's metric registers and the engine's ``x0_q`` registers.

The top's five worst setup endpoints in the functional mode at the slow corner, slacks in ns:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow before
     - Flow after
   * - ``g_track[3].u_writer.read_word[43]``
     - +0.094
     - +0.385
     - +0.067
   * - ``u_engine.x0_q[5]``
     - +0.275
     - +0.323
     - +0.219
   * - ``g_track[2].u_writer.read_word[29]``
     - +0.292
     - +0.382
     - +0.293
   * - ``u_engine.x0_q[1]``
     - +0.314
     - +0.321
     - +0.271
   * - ``u_track1/rst_n``
     - +0.334
     - +0.659
     - +0.335

Routed ECO margins
------------------

The ECO's setup margin of 0.3 ns was set to cover sign-off's via resistance, which the flow now extracts itself. What
is left is at most 20 ps of optimism, so a setup margin of 0.05 ns is enough. The hold margin of 0.05 ns covers the
4 ps that remain and can stay. Both margins are passed to ``route_eco.tcl`` by the flow's make rules, which still give
0.3 ns, and the routed repair in the router step still keeps its own setup margins (0.35 ns at the top).

Flat check
----------

``make check-flat-timing`` now reads the netlists and parasitics that sign-off wrote for each level, one corner per
session and both modes. It fails when a file is missing or when a driver has no parasitics. On run 009 it gives setup
+0.094 ns (func, slow) and hold +0.098 ns (func, fast) and +0.107 ns (shift, fast), all twelve cases at 0 or more. With
the top's typical SPEF removed it stopped before timing (``missing, sign-off has not run on this layout``). With the
partition's fast SPEF cut to its first 2,000 nets it failed on ``parasitics: 60328 drivers unannotated``. That case's
hold figure, +0.073 ns, would have passed on its own.

Commands
--------

::

    make check-flat-timing
    make correlation CORRELATION_DIR=build/corr/after
    mkdir -p build/corr/before/scripts
    for f in report_timing extraction clock_report; do git show 09ee63e:flow/scripts/$f.tcl > build/corr/before/scripts/$f.tcl; done
    make correlation CORRELATION_SCRIPTS=build/corr/before/scripts CORRELATION_DIR=build/corr/before

Each ``correlation`` took 5.5 minutes with two threads. Both end in FAIL, on the differences over 30 ps.

Not checked
-----------

No stage was rebuilt with the fix. The flow's repairs will now see more wire resistance, and how the rebuilt layouts
time, and what sign-off then finds, is unmeasured. The partition's views were not written again with the fix, so both
sides of the top's correlation use run 009's views. That the router step's repair reads the database's cut resistance
was not measured on its own, only that the extraction does. The capacitance difference between the two extractors is
left as found.
