Hold report
===========

Hold in yachats-tr is set by its clock trees. There are seven of them in the functional mode: one sclk tree in each
of the four partitions, the top's sclk tree, which also drives the partitions' ``clk`` pins and the SRAMs, and the
dclk and rclk trees at the top. In scan shift all of them carry tclk. Inside each partition the datapath's registers
sit behind a clock gate that closes 64 cycles after the last sample, or when the last erasure has left if that is
later, and the gate is part of the partition's tree. A path whose launch and capture registers sit on different trees
sees the whole latency difference between them as hold slack, so most hold cells sit where paths cross trees or meet
the SRAMs, whose address and write-data pins need about a nanosecond of hold at the slow corner.

Release 2.2
-----------

Release 2.2 lays both levels out again from RTL (run 035), so its figures replace those of the releases below for
its layouts. The repair's new paths from the sclk reset synchronizer hold by +0.47 ns or more at the fast corner.
Hold binds at the fast corner: +0.127 ns in the partition, on ``rst_n`` into the detector (removal), and +0.135 ns
at the top, on the handoff's prior word into a scan lockup latch, in both modes. The tables below are those that
``make hold-report`` wrote into ``build/hold/hold_tables.rst`` from run 035's layouts and sign-off runs, as generated.

.. list-table:: Hold and delay cells by cause (run 035, track_channel 6_final, yachats_tr 6_final)
   :header-rows: 1

   * - Cause
     - Partition cells
     - um2
     - Share
     - Top cells
     - um2
     - Share
   * - SRAM address, write data and controls
     - 0
     - 0
     - 0.00%
     - 302
     - 3,859
     - 0.45%
   * - sclk to dclk handoff, both ways
     - 0
     - 0
     - 0.00%
     - 185
     - 1,940
     - 0.23%
   * - crossings between trees timed in shift
     - 0
     - 0
     - 0.00%
     - 28
     - 218
     - 0.03%
   * - sample and scan inputs
     - 66
     - 929
     - 0.37%
     - 0
     - 0
     - 0.00%
   * - the rest: partition outputs into top registers
     - 87
     - 668
     - 0.27%
     - 0
     - 0
     - 0.00%
   * - the rest: other ports
     - 25
     - 337
     - 0.13%
     - 210
     - 1,680
     - 0.20%
   * - the rest: paths inside one tree
     - 0
     - 0
     - 0.00%
     - 1384
     - 10,059
     - 1.17%
   * - all hold and delay cells
     - 178
     - 1,934
     - 0.77%
     - 2109
     - 17,756
     - 2.06%
   * - budget, 8% of standard-cell area
     - 
     - 20,043
     - 8%
     - 
     - 68,789
     - 8%

.. list-table:: Worst hold slack in ns (run 035)
   :header-rows: 1

   * - Level
     - From
     - func slow
     - func typical
     - func fast
     - shift slow
     - shift typical
     - shift fast
   * - Partition
     - sign-off
     - +0.322
     - +0.205
     - +0.127
     - +0.322
     - +0.205
     - +0.138
   * - Top, partitions by their timing views (estimate)
     - sign-off
     - +0.380
     - +0.227
     - +0.135
     - +0.372
     - +0.225
     - +0.135
   * - Flat, both levels' netlists
     - flat check
     - +0.380
     - +0.227
     - +0.135
     - +0.372
     - +0.226
     - +0.135

.. list-table:: Clock arrival in ns, shortest / mean / longest, flat (run 035)
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
     - Limit
   * - sclk, top registers
     - 2.130 / 2.329 / 2.457
     - 1.368 / 1.475 / 1.569
     - 0.934 / 0.989 / 1.064
     - 5.1
   * - sclk, SRAM clock pins
     - 1.788 / 1.875 / 1.985
     - 1.118 / 1.171 / 1.237
     - 0.754 / 0.791 / 0.836
     - 5.1
   * - sclk, u_track0 clk pin
     - 1.044 / 1.044 / 1.044
     - 0.669 / 0.669 / 0.669
     - 0.460 / 0.460 / 0.460
     - 
   * - sclk, u_track0 registers
     - 2.308 / 2.364 / 2.408
     - 1.450 / 1.505 / 1.534
     - 0.968 / 1.022 / 1.042
     - 5.1
   * - sclk, u_track1 clk pin
     - 1.045 / 1.045 / 1.045
     - 0.670 / 0.670 / 0.670
     - 0.460 / 0.460 / 0.460
     - 
   * - sclk, u_track1 registers
     - 2.309 / 2.366 / 2.409
     - 1.451 / 1.506 / 1.535
     - 0.968 / 1.023 / 1.043
     - 5.1
   * - sclk, u_track2 clk pin
     - 1.054 / 1.054 / 1.054
     - 0.675 / 0.675 / 0.675
     - 0.463 / 0.463 / 0.463
     - 
   * - sclk, u_track2 registers
     - 2.319 / 2.375 / 2.419
     - 1.457 / 1.511 / 1.540
     - 0.971 / 1.026 / 1.046
     - 5.1
   * - sclk, u_track3 clk pin
     - 1.056 / 1.056 / 1.056
     - 0.677 / 0.677 / 0.677
     - 0.465 / 0.465 / 0.465
     - 
   * - sclk, u_track3 registers
     - 2.322 / 2.378 / 2.422
     - 1.459 / 1.514 / 1.543
     - 0.973 / 1.028 / 1.047
     - 5.1
   * - dclk registers
     - 2.323 / 2.334 / 2.354
     - 1.487 / 1.494 / 1.503
     - 1.027 / 1.031 / 1.034
     - 5.1
   * - rclk registers
     - 3.000 / 3.002 / 3.004
     - 1.942 / 1.944 / 1.947
     - 1.354 / 1.356 / 1.359
     - 5.1
   * - tclk, every register (shift)
     - 1.890 / 2.451 / 2.559
     - 1.180 / 1.553 / 1.631
     - 0.799 / 1.051 / 1.108
     - 5.1

.. list-table:: Skew and alignment in ns, flat (run 035)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - u_track0 skew
     - 0.100
     - 0.084
     - 0.074
     - 0.5
   * - u_track1 skew
     - 0.100
     - 0.084
     - 0.075
     - 0.5
   * - u_track2 skew
     - 0.100
     - 0.083
     - 0.075
     - 0.5
   * - u_track3 skew
     - 0.100
     - 0.084
     - 0.074
     - 0.5
   * - partition's own tree, clk pin to registers (mean)
     - 1.320 to 1.322
     - 0.836 to 0.837
     - 0.562 to 0.563
     - 
   * - partition registers less top registers (means)
     - +0.035 to +0.049
     - +0.030 to +0.039
     - +0.033 to +0.039
     - 
   * - SRAM clock pins less top registers (means)
     - -0.454
     - -0.304
     - -0.198
     - 
   * - sclk skew, every sink
     - 0.669
     - 0.451
     - 0.310
     - 0.8
   * - dclk less sclk, sclk to dclk endpoints
     - -0.045 to +0.220
     - +0.009 to +0.133
     - +0.030 to +0.100
     - 0.3
   * - sclk less dclk, dclk to sclk endpoints
     - -0.184 to +0.011
     - -0.111 to -0.008
     - -0.087 to -0.034
     - 0.3

.. list-table:: Latency at the ports in simulation (run 035 netlists)
   :header-rows: 1

   * - Figure
     - RTL
     - Routed netlist
   * - smp_data to soft_data, first of a pair (sclk cycles)
     - 34
     - 34
   * - smp_data to soft_data, second of a pair
     - 33
     - 33
   * - partition smp_data to soft_data
     - 32
     - 32
   * - timing loop, through the error detectors
     - 17
     - 17
   * - timing loop, earliest answer through revised decisions
     - 9
     - 9
   * - partition timing loop, through the error detectors
     - 17
     - 17
   * - re-timing pass, workload case
     - 6176
     - 6176

Release 2.1
-----------

Release 2.1 is a metal-only ECO on release 2.0's routed levels (run 033): no cell was added, moved or resized, so the
hold and delay cells and the clock trees are release 2.0's. The ECO's new logic lengthens the paths that it joins,
and hold through every changed net rose or stayed (``make eco21-paths``): the least, at the fast corner, from +0.214 to
+0.266 ns in the partition and from +0.278 to +0.345 ns at the top. Hold still binds at the fast corner: +0.120 ns
in the partition, +0.116 ns at the top by the partitions' views and +0.118 ns in the flat check, on the ring's input
``ring_in_data[3]``, as in release 2.0. The tables below are those that ``make eco21-hold-report`` wrote from run
033's layouts and sign-off runs, as generated.

.. list-table:: Hold and delay cells by cause (run 033, track_channel 6_final, yachats_tr 6_final)
   :header-rows: 1

   * - Cause
     - Partition cells
     - um2
     - Share
     - Top cells
     - um2
     - Share
   * - SRAM address, write data and controls
     - 0
     - 0
     - 0.00%
     - 221
     - 2,651
     - 0.31%
   * - sclk to dclk handoff, both ways
     - 0
     - 0
     - 0.00%
     - 164
     - 1,706
     - 0.20%
   * - crossings between trees timed in shift
     - 0
     - 0
     - 0.00%
     - 77
     - 586
     - 0.07%
   * - sample and scan inputs
     - 63
     - 880
     - 0.35%
     - 0
     - 0
     - 0.00%
   * - the rest: partition outputs into top registers
     - 52
     - 468
     - 0.19%
     - 2
     - 22
     - 0.00%
   * - the rest: other ports
     - 31
     - 383
     - 0.15%
     - 174
     - 1,609
     - 0.19%
   * - the rest: paths inside one tree
     - 0
     - 0
     - 0.00%
     - 1339
     - 9,732
     - 1.12%
   * - all hold and delay cells
     - 146
     - 1,731
     - 0.69%
     - 1977
     - 16,306
     - 1.88%
   * - budget, 8% of standard-cell area
     - 
     - 20,080
     - 8%
     - 
     - 69,224
     - 8%

.. list-table:: Worst hold slack in ns (run 033)
   :header-rows: 1

   * - Level
     - From
     - func slow
     - func typical
     - func fast
     - shift slow
     - shift typical
     - shift fast
   * - Partition
     - sign-off
     - +0.359
     - +0.205
     - +0.120
     - +0.359
     - +0.205
     - +0.120
   * - Top, partitions by their timing views (estimate)
     - sign-off
     - +0.356
     - +0.216
     - +0.116
     - +0.356
     - +0.226
     - +0.128
   * - Flat, both levels' netlists
     - flat check
     - +0.357
     - +0.205
     - +0.118
     - +0.357
     - +0.205
     - +0.120

.. list-table:: Clock arrival in ns, shortest / mean / longest, flat (run 033)
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
     - Limit
   * - sclk, top registers
     - 2.313 / 2.404 / 2.472
     - 1.471 / 1.533 / 1.576
     - 0.998 / 1.042 / 1.077
     - 5.1
   * - sclk, SRAM clock pins
     - 1.785 / 1.869 / 1.966
     - 1.121 / 1.172 / 1.230
     - 0.759 / 0.794 / 0.833
     - 5.1
   * - sclk, u_track0 clk pin
     - 1.032 / 1.032 / 1.032
     - 0.662 / 0.662 / 0.662
     - 0.456 / 0.456 / 0.456
     - 
   * - sclk, u_track0 registers
     - 2.232 / 2.319 / 2.351
     - 1.406 / 1.470 / 1.494
     - 0.947 / 1.000 / 1.025
     - 5.1
   * - sclk, u_track1 clk pin
     - 1.032 / 1.032 / 1.032
     - 0.662 / 0.662 / 0.662
     - 0.456 / 0.456 / 0.456
     - 
   * - sclk, u_track1 registers
     - 2.232 / 2.319 / 2.351
     - 1.407 / 1.471 / 1.494
     - 0.947 / 1.001 / 1.025
     - 5.1
   * - sclk, u_track2 clk pin
     - 1.036 / 1.036 / 1.036
     - 0.665 / 0.665 / 0.665
     - 0.457 / 0.457 / 0.457
     - 
   * - sclk, u_track2 registers
     - 2.236 / 2.323 / 2.355
     - 1.409 / 1.473 / 1.496
     - 0.949 / 1.002 / 1.027
     - 5.1
   * - sclk, u_track3 clk pin
     - 1.036 / 1.036 / 1.036
     - 0.665 / 0.665 / 0.665
     - 0.457 / 0.457 / 0.457
     - 
   * - sclk, u_track3 registers
     - 2.236 / 2.323 / 2.355
     - 1.409 / 1.473 / 1.496
     - 0.949 / 1.002 / 1.027
     - 5.1
   * - dclk registers
     - 2.416 / 2.442 / 2.462
     - 1.521 / 1.544 / 1.556
     - 1.027 / 1.050 / 1.056
     - 5.1
   * - rclk registers
     - 2.928 / 2.930 / 2.932
     - 1.885 / 1.888 / 1.890
     - 1.308 / 1.310 / 1.313
     - 5.1
   * - tclk, every register (shift)
     - 1.887 / 2.466 / 2.575
     - 1.183 / 1.565 / 1.638
     - 0.804 / 1.067 / 1.122
     - 5.1

.. list-table:: Skew and alignment in ns, flat (run 033)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - u_track0 skew
     - 0.119
     - 0.088
     - 0.078
     - 0.5
   * - u_track1 skew
     - 0.119
     - 0.087
     - 0.078
     - 0.5
   * - u_track2 skew
     - 0.119
     - 0.087
     - 0.078
     - 0.5
   * - u_track3 skew
     - 0.119
     - 0.087
     - 0.078
     - 0.5
   * - partition's own tree, clk pin to registers (mean)
     - 1.287 to 1.287
     - 0.808 to 0.809
     - 0.544 to 0.545
     - 
   * - partition registers less top registers (means)
     - -0.085 to -0.081
     - -0.063 to -0.060
     - -0.042 to -0.040
     - 
   * - SRAM clock pins less top registers (means)
     - -0.535
     - -0.361
     - -0.248
     - 
   * - sclk skew, every sink
     - 0.687
     - 0.455
     - 0.318
     - 0.8
   * - dclk less sclk, sclk to dclk endpoints
     - +0.014 to +0.219
     - -0.001 to +0.141
     - -0.008 to +0.107
     - 0.3
   * - sclk less dclk, dclk to sclk endpoints
     - -0.095 to +0.016
     - -0.047 to +0.012
     - -0.030 to +0.005
     - 0.3

.. list-table:: Latency at the ports in simulation (run 033 netlists)
   :header-rows: 1

   * - Figure
     - RTL
     - Routed netlist
   * - smp_data to soft_data, first of a pair (sclk cycles)
     - 34
     - 34
   * - smp_data to soft_data, second of a pair
     - 33
     - 33
   * - partition smp_data to soft_data
     - 32
     - 32
   * - timing loop, through the error detectors
     - 17
     - 17
   * - timing loop, earliest answer through revised decisions
     - 9
     - 9
   * - partition timing loop, through the error detectors
     - 17
     - 17
   * - re-timing pass, workload case
     - 6176
     - 6176

Release 2.0
-----------

Release 2.0 lays both levels out anew (run 031), so its figures replace those of the releases below for its
layouts. The tables of this section are those that ``make hold-report`` wrote into ``build/hold/hold_tables.rst``
from run 031's layouts and sign-off runs, as generated.

The partition has 146 hold and delay cells, 0.69% of its cell area, nearly all on its sample, scan and other port
paths. The top has 1,977, 1.88% of its cell area (limit 8%). The repair on the routed and extracted top added 1,433
of them, with its hold margin of 0.1 ns at both corners, and the route's hold step in the shift mode 219 more. By
cause, 1,339 cells sit on paths inside one tree, between registers whose clocks come through different branches of
the top's sclk tree, which now has the 172 gates' branches; the SRAMs' address, write-data and control pins take 221
and the sclk to dclk handoff 164. Hold binds at the fast corner: +0.120 ns in the partition, +0.116 ns at the top by the partitions'
views, and +0.118 ns in the flat check across both levels, on the ring's input ``ring_in_data[3]``. The SRAM clock
pins stand 0.494 ns ahead of the top's registers at the slow corner, as planned, and the sclk tree reaches every
sink of both levels within 0.687 ns with no clock step after the route.

.. list-table:: Hold and delay cells by cause (run 031, track_channel 6_final, yachats_tr 6_final)
   :header-rows: 1

   * - Cause
     - Partition cells
     - um2
     - Share
     - Top cells
     - um2
     - Share
   * - SRAM address, write data and controls
     - 0
     - 0
     - 0.00%
     - 221
     - 2,651
     - 0.31%
   * - sclk to dclk handoff, both ways
     - 0
     - 0
     - 0.00%
     - 164
     - 1,706
     - 0.20%
   * - crossings between trees timed in shift
     - 0
     - 0
     - 0.00%
     - 77
     - 586
     - 0.07%
   * - sample and scan inputs
     - 63
     - 880
     - 0.35%
     - 0
     - 0
     - 0.00%
   * - the rest: partition outputs into top registers
     - 52
     - 468
     - 0.19%
     - 2
     - 22
     - 0.00%
   * - the rest: other ports
     - 31
     - 383
     - 0.15%
     - 174
     - 1,609
     - 0.19%
   * - the rest: paths inside one tree
     - 0
     - 0
     - 0.00%
     - 1339
     - 9,732
     - 1.12%
   * - all hold and delay cells
     - 146
     - 1,731
     - 0.69%
     - 1977
     - 16,306
     - 1.88%
   * - budget, 8% of standard-cell area
     - 
     - 20,080
     - 8%
     - 
     - 69,224
     - 8%

.. list-table:: Worst hold slack in ns (run 031)
   :header-rows: 1

   * - Level
     - From
     - func slow
     - func typical
     - func fast
     - shift slow
     - shift typical
     - shift fast
   * - Partition
     - sign-off
     - +0.359
     - +0.205
     - +0.120
     - +0.359
     - +0.205
     - +0.120
   * - Top, partitions by their timing views (estimate)
     - sign-off
     - +0.356
     - +0.216
     - +0.116
     - +0.356
     - +0.226
     - +0.128
   * - Flat, both levels' netlists
     - flat check
     - +0.357
     - +0.205
     - +0.118
     - +0.357
     - +0.205
     - +0.120

.. list-table:: Clock arrival in ns, shortest / mean / longest, flat (run 031)
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
     - Limit
   * - sclk, top registers
     - 2.313 / 2.404 / 2.472
     - 1.471 / 1.533 / 1.576
     - 0.998 / 1.042 / 1.077
     - 5.1
   * - sclk, SRAM clock pins
     - 1.785 / 1.869 / 1.966
     - 1.121 / 1.172 / 1.230
     - 0.759 / 0.794 / 0.833
     - 5.1
   * - sclk, u_track0 clk pin
     - 1.032 / 1.032 / 1.032
     - 0.662 / 0.662 / 0.662
     - 0.456 / 0.456 / 0.456
     - 
   * - sclk, u_track0 registers
     - 2.232 / 2.319 / 2.351
     - 1.406 / 1.470 / 1.494
     - 0.947 / 1.000 / 1.025
     - 5.1
   * - sclk, u_track1 clk pin
     - 1.032 / 1.032 / 1.032
     - 0.662 / 0.662 / 0.662
     - 0.456 / 0.456 / 0.456
     - 
   * - sclk, u_track1 registers
     - 2.232 / 2.319 / 2.351
     - 1.407 / 1.471 / 1.494
     - 0.947 / 1.001 / 1.025
     - 5.1
   * - sclk, u_track2 clk pin
     - 1.036 / 1.036 / 1.036
     - 0.665 / 0.665 / 0.665
     - 0.457 / 0.457 / 0.457
     - 
   * - sclk, u_track2 registers
     - 2.236 / 2.323 / 2.355
     - 1.409 / 1.473 / 1.496
     - 0.949 / 1.002 / 1.027
     - 5.1
   * - sclk, u_track3 clk pin
     - 1.036 / 1.036 / 1.036
     - 0.665 / 0.665 / 0.665
     - 0.457 / 0.457 / 0.457
     - 
   * - sclk, u_track3 registers
     - 2.236 / 2.323 / 2.355
     - 1.409 / 1.473 / 1.496
     - 0.949 / 1.002 / 1.027
     - 5.1
   * - dclk registers
     - 2.416 / 2.442 / 2.462
     - 1.521 / 1.544 / 1.556
     - 1.027 / 1.050 / 1.056
     - 5.1
   * - rclk registers
     - 2.928 / 2.930 / 2.932
     - 1.885 / 1.888 / 1.890
     - 1.308 / 1.310 / 1.313
     - 5.1
   * - tclk, every register (shift)
     - 1.887 / 2.466 / 2.575
     - 1.183 / 1.565 / 1.638
     - 0.804 / 1.067 / 1.122
     - 5.1

.. list-table:: Skew and alignment in ns, flat (run 031)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - u_track0 skew
     - 0.119
     - 0.088
     - 0.078
     - 0.5
   * - u_track1 skew
     - 0.119
     - 0.087
     - 0.078
     - 0.5
   * - u_track2 skew
     - 0.119
     - 0.087
     - 0.078
     - 0.5
   * - u_track3 skew
     - 0.119
     - 0.087
     - 0.078
     - 0.5
   * - partition's own tree, clk pin to registers (mean)
     - 1.287 to 1.287
     - 0.808 to 0.809
     - 0.544 to 0.545
     - 
   * - partition registers less top registers (means)
     - -0.085 to -0.081
     - -0.063 to -0.060
     - -0.042 to -0.040
     - 
   * - SRAM clock pins less top registers (means)
     - -0.535
     - -0.361
     - -0.248
     - 
   * - sclk skew, every sink
     - 0.687
     - 0.455
     - 0.318
     - 0.8
   * - dclk less sclk, sclk to dclk endpoints
     - +0.014 to +0.219
     - -0.001 to +0.141
     - -0.008 to +0.107
     - 0.3
   * - sclk less dclk, dclk to sclk endpoints
     - -0.095 to +0.016
     - -0.047 to +0.012
     - -0.030 to +0.005
     - 0.3

.. list-table:: Latency at the ports in simulation (run 031 netlists)
   :header-rows: 1

   * - Figure
     - RTL
     - Routed netlist
   * - smp_data to soft_data, first of a pair (sclk cycles)
     - 34
     - 34
   * - smp_data to soft_data, second of a pair
     - 33
     - 33
   * - partition smp_data to soft_data
     - 32
     - 32
   * - timing loop, through the error detectors
     - 17
     - 17
   * - timing loop, earliest answer through revised decisions
     - 9
     - 9
   * - partition timing loop, through the error detectors
     - 17
     - 17
   * - re-timing pass, workload case
     - 6176
     - 6176

Release 1.2
-----------

Release 1.2 changes the top alone, as a functional ECO on release 1.1's routed top (runs 026 and 027); the partition
is release 1.1's, so its figures are those of the sections that follow. The tables of this section are those that
``make eco12-hold-report`` wrote into ``build/hold_eco12/hold_tables.rst`` from run 027's layouts and sign-off runs,
as generated.

The ECO's own hold cells are few. The edit removed 10 of release 1.1's hold buffers (``hold19341`` to ``hold19519``),
all on partition outputs into top registers, with the pack logic of the buffer writers that it replaced. Its hold
sessions added two, both ``sg13g2_buf_1`` on scan paths inside the sclk tree: ``hold21293`` from track 3's new
``checkpoint_valid_q[64]`` into the scan input of ``seg_end[0]``, and ``hold21294`` from a checkpoint register of track
1 into the scan input of track 0's new ``valid_delay_q[3]``. The new registers join the scan chains of their own tree
next to registers that hang on other leaves, so their scan paths see the leaves' latency difference as hold slack, and
these two missed the ECO's 0.05 ns margin at the fast corner. The other new paths met it without cells: the new
registers sit on leaves of their neighbours' branches, and no path into an SRAM pin, where release 1.1's top keeps its
487 cells, fell under the margin. Hold binds at the fast corner at +0.054 ns, on the same kind of scan path
(``checkpoint_q[38]`` into ``checkpoint_valid_q[116]``'s scan input in track 2), and at the slow corner at
+0.204 ns on an SRAM's write data, as in release 1.1. The latencies in simulation are release 1.1's: the ECO changes
no soft-output path, and the re-timing pass still takes 6,176 cycles on the workload case.

.. list-table:: Hold and delay cells by cause (run 027, track_channel 6_final, yachats_tr 6_final)
   :header-rows: 1

   * - Cause
     - Partition cells
     - um2
     - Share
     - Top cells
     - um2
     - Share
   * - SRAM address, write data and controls
     - 0
     - 0
     - 0.00%
     - 487
     - 6,789
     - 0.81%
   * - sclk to dclk handoff, both ways
     - 0
     - 0
     - 0.00%
     - 149
     - 1,597
     - 0.19%
   * - crossings between trees timed in shift
     - 0
     - 0
     - 0.00%
     - 89
     - 655
     - 0.08%
   * - sample and scan inputs
     - 54
     - 777
     - 0.31%
     - 0
     - 0
     - 0.00%
   * - the rest: partition outputs into top registers
     - 99
     - 719
     - 0.28%
     - 82
     - 940
     - 0.11%
   * - the rest: other ports
     - 34
     - 399
     - 0.16%
     - 201
     - 1,949
     - 0.23%
   * - the rest: paths inside one tree
     - 0
     - 0
     - 0.00%
     - 157
     - 1,315
     - 0.16%
   * - all hold and delay cells
     - 187
     - 1,894
     - 0.75%
     - 1165
     - 13,245
     - 1.58%
   * - budget, 8% of standard-cell area
     - 
     - 20,175
     - 8%
     - 
     - 67,162
     - 8%

.. list-table:: Worst hold slack in ns (run 027)
   :header-rows: 1

   * - Level
     - From
     - func slow
     - func typical
     - func fast
     - shift slow
     - shift typical
     - shift fast
   * - Partition
     - sign-off
     - +0.356
     - +0.215
     - +0.127
     - +0.356
     - +0.215
     - +0.127
   * - Top, partitions by their timing views (estimate)
     - sign-off
     - +0.203
     - +0.118
     - +0.054
     - +0.203
     - +0.118
     - +0.054
   * - Flat, both levels' netlists
     - flat check
     - +0.204
     - +0.118
     - +0.054
     - +0.204
     - +0.118
     - +0.054

.. list-table:: Clock arrival in ns, shortest / mean / longest, flat (run 027)
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
     - Limit
   * - sclk, top registers
     - 2.199 / 2.425 / 2.658
     - 1.408 / 1.549 / 1.794
     - 0.961 / 1.050 / 1.298
     - 5.1
   * - sclk, SRAM clock pins
     - 1.915 / 1.953 / 2.002
     - 1.198 / 1.221 / 1.250
     - 0.807 / 0.823 / 0.845
     - 5.1
   * - sclk, u_track0 clk pin
     - 1.186 / 1.186 / 1.186
     - 0.761 / 0.761 / 0.761
     - 0.522 / 0.522 / 0.522
     - 
   * - sclk, u_track0 registers
     - 2.419 / 2.465 / 2.504
     - 1.518 / 1.569 / 1.594
     - 1.016 / 1.068 / 1.084
     - 5.1
   * - sclk, u_track1 clk pin
     - 1.187 / 1.187 / 1.187
     - 0.760 / 0.760 / 0.760
     - 0.521 / 0.521 / 0.521
     - 
   * - sclk, u_track1 registers
     - 2.419 / 2.465 / 2.505
     - 1.518 / 1.569 / 1.593
     - 1.015 / 1.067 / 1.083
     - 5.1
   * - sclk, u_track2 clk pin
     - 1.201 / 1.201 / 1.201
     - 0.772 / 0.772 / 0.772
     - 0.531 / 0.531 / 0.531
     - 
   * - sclk, u_track2 registers
     - 2.434 / 2.480 / 2.519
     - 1.530 / 1.581 / 1.605
     - 1.025 / 1.077 / 1.093
     - 5.1
   * - sclk, u_track3 clk pin
     - 1.193 / 1.193 / 1.193
     - 0.764 / 0.764 / 0.764
     - 0.524 / 0.524 / 0.524
     - 
   * - sclk, u_track3 registers
     - 2.426 / 2.472 / 2.511
     - 1.522 / 1.573 / 1.598
     - 1.018 / 1.070 / 1.086
     - 5.1
   * - dclk registers
     - 2.344 / 2.364 / 2.377
     - 1.502 / 1.512 / 1.519
     - 1.038 / 1.043 / 1.047
     - 5.1
   * - rclk registers
     - 2.992 / 2.994 / 2.997
     - 1.941 / 1.944 / 1.947
     - 1.352 / 1.354 / 1.357
     - 5.1
   * - tclk, every register (shift)
     - 2.017 / 2.547 / 2.760
     - 1.260 / 1.621 / 1.855
     - 0.852 / 1.104 / 1.342
     - 5.1

.. list-table:: Skew and alignment in ns, flat (run 027)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - u_track0 skew
     - 0.085
     - 0.076
     - 0.068
     - 0.5
   * - u_track1 skew
     - 0.086
     - 0.075
     - 0.068
     - 0.5
   * - u_track2 skew
     - 0.085
     - 0.075
     - 0.068
     - 0.5
   * - u_track3 skew
     - 0.085
     - 0.076
     - 0.068
     - 0.5
   * - partition's own tree, clk pin to registers (mean)
     - 1.278 to 1.279
     - 0.808 to 0.809
     - 0.546 to 0.546
     - 
   * - partition registers less top registers (means)
     - +0.040 to +0.055
     - +0.020 to +0.032
     - +0.017 to +0.027
     - 
   * - SRAM clock pins less top registers (means)
     - -0.472
     - -0.328
     - -0.227
     - 
   * - sclk skew, every sink
     - 0.743
     - 0.596
     - 0.491
     - 0.8
   * - dclk less sclk, sclk to dclk endpoints
     - -0.131 to +0.027
     - -0.049 to +0.020
     - -0.014 to +0.029
     - 0.3
   * - sclk less dclk, dclk to sclk endpoints
     - -0.023 to +0.103
     - -0.021 to +0.060
     - -0.033 to +0.023
     - 0.3

.. list-table:: Latency at the ports in simulation (run 027 netlists)
   :header-rows: 1

   * - Figure
     - RTL
     - Routed netlist
   * - smp_data to soft_data, first of a pair (sclk cycles)
     - 34
     - 34
   * - smp_data to soft_data, second of a pair
     - 33
     - 33
   * - partition smp_data to soft_data
     - 32
     - 32
   * - timing loop, through the error detectors
     - 17
     - 17
   * - timing loop, earliest answer through revised decisions
     - 9
     - 9
   * - partition timing loop, through the error detectors
     - 17
     - 17
   * - re-timing pass, workload case
     - 6176
     - 6176

Release 1.1
-----------

Every figure below is from release 1.1, the erasure ECO built on release 1.0's routed databases: the partition's
layout of run 016 and the top's of run 017, each at its final stage, with the sign-off runs of those two records. The
partition's ECO added 47 cells and ended in SIGNOFF PASS. The top's ECO changed no cell, so its layout is release
1.0's with the new partitions inside. Its sign-off passes every check but the frozen check and the goal taken from
it, which cannot run on a layout equal to its start, so the top of release 1.1 is not signed off by sign-off's verdict
alone (runs 017 and 020). Where the ECO changed a figure, release 1.0's figure from run 014 is given beside it. The
release run 020 rebuilt both layouts equal to those of runs 016 and 017, and ``make eco-hold-report`` there gave the
same tables.

``make eco-hold-report`` prints the same tables into ``build/hold_eco/hold.txt`` and, as reStructuredText, into
``build/hold_eco/hold_tables.rst``. Figures that rest on the partition's timing view rather than its netlist are
marked as estimates. No figure here rests on a typical-only SRAM model, because the kit's SRAM has Liberty at all
three corners.

Hold cells by cause
~~~~~~~~~~~~~~~~~~~

A hold cell is any cell that hold repair inserted (its name begins with ``hold``) and every delay cell, because a
delay cell serves nothing but hold. The standard-cell area that the budget is counted against is that of every placed
cell of the level that the cell library classes as plain core logic, so fill, decap and antenna cells, SRAMs and
partitions are left out. Each level counts its own cells only, so the partition's cells are counted once, at the
partition.

To find what a cell is for, we follow its fan-out through any logic to the registers, SRAM pins and output ports it
reaches, and its fan-in back to the registers and input ports that feed it. A register's tree is found by tracing
its clock pin back to a clock port, or is the partition it sits in. The cell then takes the first cause in this list
that one of its endpoints meets:

1. SRAM: an endpoint is an SRAM pin.
2. Handoff: an endpoint's functional clock is sclk and a start's is dclk, or the other way round, on a data input.
3. Crossing timed in shift: an endpoint and a start are on different trees, and either the endpoint is a scan input
   (``SCD``, a partition's ``scan_in``) or the two trees' clocks are asynchronous in the functional mode (rclk against
   sclk or dclk).
4. Sample and scan inputs: a start is an ``smp_*`` or ``scan_in`` port of the level.
5. The rest, split into the partitions' outputs into top registers, other ports, and paths inside one tree.

.. list-table:: Hold and delay cells by cause (runs 016 and 017, track_channel 6_final, yachats_tr 6_final)
   :header-rows: 1

   * - Cause
     - Partition cells
     - um2
     - Share
     - Top cells
     - um2
     - Share
   * - SRAM address, write data and controls
     - 0
     - 0
     - 0.00%
     - 487
     - 6,789
     - 0.92%
   * - sclk to dclk handoff, both ways
     - 0
     - 0
     - 0.00%
     - 149
     - 1,597
     - 0.22%
   * - crossings between trees timed in shift
     - 0
     - 0
     - 0.00%
     - 89
     - 655
     - 0.09%
   * - sample and scan inputs
     - 54
     - 777
     - 0.31%
     - 0
     - 0
     - 0.00%
   * - the rest: partition outputs into top registers
     - 99
     - 719
     - 0.28%
     - 92
     - 1,063
     - 0.14%
   * - the rest: other ports
     - 34
     - 399
     - 0.16%
     - 201
     - 1,949
     - 0.26%
   * - the rest: paths inside one tree
     - 0
     - 0
     - 0.00%
     - 155
     - 1,301
     - 0.18%
   * - all hold and delay cells
     - 187
     - 1,894
     - 0.75%
     - 1173
     - 13,354
     - 1.81%
   * - budget, 8% of standard-cell area
     - 
     - 20,175
     - 8%
     - 
     - 59,084
     - 8%

The standard-cell area is 252,189 um2 in the partition (250,199 um2 in release 1.0) and 738,548 um2 at the top. Both
levels stay far inside the budget. The whole slice, with its four partitions, carries 20,931 um2 of hold cells, 1.20%
of its 1,747,303 um2 of standard cells.

In the partition, the 54 cells on the sample and scan inputs are the ones its constraints ask for, since those inputs
may change ahead of the partition's clock edge by as much as the top's latency to ``clk`` (1.2 ns at the slow corner).
``smp_valid`` also opens the datapath clock gate in the cycle it arrives, so some of these cells sit on its way to the
gate, the idle counter and the phase accumulator. The 34 cells on other ports are on the register bus from the top
(``cfg_*``). The row of partition outputs holds 99 cells here, where run 009 had none. At the partition level this row
takes every cell whose path starts at one of the partition's own registers, because the partition's tree is not the
top's. 75 of them are on the outputs to the top: the buffer tap behind the datapath gate (``buf_*`` and ``lp_*``, 39
cells), the register read data (``sts_rdata``, 31) and the soft output (5). The other 24 are on scan connections
between the registers on the free clock (the register block, the gate's idle counter and the soft output register) and
the gated datapath.

The ECO added one of the 54, ``hold7777``, an ``sg13g2_dlygate4sd3_1`` of 16.3 um2 on ``lost`` in front of the first
stage of the erasure delay line. Its path runs from the advance register (``u_loop.adv[15]``) through the
accumulator's carry to ``erasure_q[0]/D``. ``lost`` also reads ``smp_valid`` through ``running``, so the sample port is
one of the cell's starts and the cell is counted under sample and scan inputs. This is the path that gives the first
stage the sample port's hold budget. It had -0.069 ns at the fast corner before the repair (run 016), and sign-off now
gives it +0.170 ns. The other 27 stages are a shift register from flop to flop on one tree and needed no hold cell, so
the ECO used one of the 33 hold and repair cells that the plan allowed for. Every other hold cell of the partition is
release 1.0's, unchanged.

At the top, the SRAMs take most cells. Their pins need 0.94 to 1.11 ns of hold at the slow corner, and the planned
delay chains on each track's address and write-data buses carry the bulk of it. This came to 487 cells and 6,789 um2
against the 300 cells and 5,000 um2 that the plan estimated. The handoff's 149 cells are mostly on the pair registers
into the dclk soft output registers, the held priors into the prior FIFO and the held re-timing output into its dclk
register. The 155 cells on paths inside one tree are nearly all on scan connections among the buffer writers'
checkpoint, segment and read registers, which sit behind different clock gates of the top's tree. The 89 crossings
timed in shift are mostly between the ring node on rclk and the register bridge on sclk. The partitions' buffer taps
into the buffer writers' pack registers take 92 cells, and the other ports are mostly the soft and re-timing outputs
to the decoder and the priors and ring inputs. The top's ECO timed the new partition views and found nothing to
repair, so these 1,173 cells are exactly those of run 014.

Worst hold slack
~~~~~~~~~~~~~~~~

Sign-off times each level alone, the top with the partitions by their timing views, so its figures are estimates
of the partitions' share. The flat check times both levels together on the netlists and parasitics that sign-off
wrote, one corner per session, with the partitions' own trees included.

.. list-table:: Worst hold slack in ns (runs 016 and 017)
   :header-rows: 1

   * - Level
     - From
     - func slow
     - func typical
     - func fast
     - shift slow
     - shift typical
     - shift fast
   * - Partition
     - sign-off
     - +0.356
     - +0.215
     - +0.127
     - +0.356
     - +0.215
     - +0.127
   * - Top, partitions by their timing views (estimate)
     - sign-off
     - +0.195
     - +0.165
     - +0.106
     - +0.195
     - +0.165
     - +0.106
   * - Flat, both levels' netlists
     - flat check
     - +0.197
     - +0.165
     - +0.105
     - +0.197
     - +0.165
     - +0.105

Hold binds at the fast corner at both levels. At the top, 122 of the 124 endpoints under 0.12 ns there are scan
inputs, most of them on the scan connections among the buffer writers' checkpoint registers. The worst runs from a
checkpoint register of track 1 into the scan input of the engine's advance register
(``g_checkpoint[10].checkpoint_q[25]`` to ``u_engine.u_timing_loop.adv[0]``) at +0.106 ns. At the slow and typical
corners the worst path is a buffer writer's write data into an SRAM (``g_track[0].u_writer.pack_q[25]`` to bank 1's
``A_DIN[25]``), at +0.195 ns slow. The flat check finds the same paths within 2 ps. These are run 014's figures and
paths, because the top's layout is unchanged and none of these paths enters a partition.

In the partition the worst paths at the fast corner still run from the buffer tap's registers into the chains' lockup
latches (+0.127 ns). They are followed by a scan connection in the detector (+0.147 ns) and by ``smp_valid`` into the
input valid register (+0.148 ns) and the phase accumulator (+0.149 ns, +0.142 ns in run 014). The ECO's paths come
later: ``smp_valid`` into ``erasure_q[0]`` at +0.170 ns and the delay line's own stages from +0.171 ns. At the slow
corner the partition's worst hold is +0.356 ns, against +0.355 ns in run 014.

Clock latencies
~~~~~~~~~~~~~~~

Arrivals are taken midway between a sink's early and late arrival, so that the derates do not count as skew. The
partitions' ``clk`` pins are read at the first cell inside. Clock gates, the partitions' datapath gates included, are
part of their trees, not sinks.

.. list-table:: Clock arrival in ns, shortest / mean / longest, flat (runs 016 and 017)
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
     - Limit
   * - sclk, top registers
     - 2.311 / 2.410 / 2.665
     - 1.470 / 1.540 / 1.798
     - 0.996 / 1.046 / 1.301
     - 5.1
   * - sclk, SRAM clock pins
     - 1.923 / 1.965 / 2.013
     - 1.203 / 1.229 / 1.257
     - 0.813 / 0.829 / 0.850
     - 5.1
   * - sclk, u_track0 clk pin
     - 1.193 / 1.193 / 1.193
     - 0.765 / 0.765 / 0.765
     - 0.525 / 0.525 / 0.525
     - 
   * - sclk, u_track0 registers
     - 2.425 / 2.471 / 2.511
     - 1.523 / 1.574 / 1.598
     - 1.019 / 1.071 / 1.088
     - 5.1
   * - sclk, u_track1 clk pin
     - 1.193 / 1.193 / 1.193
     - 0.765 / 0.765 / 0.765
     - 0.524 / 0.524 / 0.524
     - 
   * - sclk, u_track1 registers
     - 2.426 / 2.472 / 2.511
     - 1.522 / 1.573 / 1.598
     - 1.018 / 1.070 / 1.086
     - 5.1
   * - sclk, u_track2 clk pin
     - 1.207 / 1.207 / 1.207
     - 0.776 / 0.776 / 0.776
     - 0.534 / 0.534 / 0.534
     - 
   * - sclk, u_track2 registers
     - 2.439 / 2.485 / 2.525
     - 1.534 / 1.585 / 1.609
     - 1.028 / 1.080 / 1.096
     - 5.1
   * - sclk, u_track3 clk pin
     - 1.199 / 1.199 / 1.199
     - 0.769 / 0.769 / 0.769
     - 0.527 / 0.527 / 0.527
     - 
   * - sclk, u_track3 registers
     - 2.432 / 2.478 / 2.518
     - 1.526 / 1.577 / 1.602
     - 1.021 / 1.073 / 1.089
     - 5.1
   * - dclk registers
     - 2.342 / 2.361 / 2.374
     - 1.500 / 1.510 / 1.517
     - 1.036 / 1.041 / 1.045
     - 5.1
   * - rclk registers
     - 2.980 / 2.982 / 2.985
     - 1.932 / 1.935 / 1.938
     - 1.345 / 1.348 / 1.351
     - 5.1
   * - tclk, every register (shift)
     - 2.025 / 2.545 / 2.767
     - 1.265 / 1.620 / 1.860
     - 0.857 / 1.105 / 1.346
     - 5.1

Every insertion delay is within the specification's 5.1 ns. The four partitions' register means lie within 0.014 ns
of one another. ``u_track2`` is the latest, because the top's tree reaches its ``clk`` pin up to 0.014 ns after the
others'. Each partition now has 1,730 sinks on sclk, the 1,702 of release 1.0 and the 28 stages of ``erasure_q``.
The top's registers, SRAM clock pins, ``clk`` pins, dclk and rclk arrive exactly as in run 014.

.. list-table:: Skew and alignment in ns, flat (runs 016 and 017)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - u_track0 skew
     - 0.086
     - 0.075
     - 0.069
     - 0.5
   * - u_track1 skew
     - 0.085
     - 0.076
     - 0.068
     - 0.5
   * - u_track2 skew
     - 0.086
     - 0.075
     - 0.068
     - 0.5
   * - u_track3 skew
     - 0.086
     - 0.076
     - 0.068
     - 0.5
   * - partition's own tree, clk pin to registers (mean)
     - 1.278 to 1.279
     - 0.808 to 0.809
     - 0.546 to 0.546
     - 
   * - partition registers less top registers (means)
     - +0.061 to +0.075
     - +0.033 to +0.045
     - +0.024 to +0.034
     - 
   * - SRAM clock pins less top registers (means)
     - -0.445
     - -0.311
     - -0.217
     - 
   * - sclk skew, every sink
     - 0.742
     - 0.595
     - 0.488
     - 0.8
   * - dclk less sclk, sclk to dclk endpoints
     - -0.139 to +0.046
     - -0.055 to +0.031
     - -0.019 to +0.035
     - 0.3
   * - sclk less dclk, dclk to sclk endpoints
     - -0.059 to +0.065
     - -0.043 to +0.040
     - -0.045 to +0.014
     - 0.3

The partition's own tree takes 1.28 ns at the slow corner, and the top's tree reaches its ``clk`` pin about that much
earlier than the top's registers, as planned. The partitions' registers then come 0.061 to 0.075 ns after the top's
at the slow corner and 0.024 to 0.034 ns after them at the fast corner (0.059 to 0.073 ns and 0.024 to 0.033 ns in
run 014). The two trees track across corners, because the top's tree uses repeaters of the same kinds. The SRAM clock
pins are advanced 0.445 ns at the slow corner, against the 0.5 ns planned.

The ECO hung the 28 new flops on four new leaves of the datapath's gated clock, one on each of four branches near them
(run 016). The partition's skew rose from 0.072 to 0.085 ns at the slow corner in the partition's own check, whose
sinks now arrive at 1.233 to 1.319 ns against 1.229 to 1.301 ns in release 1.0. The flat figure is 0.085 to 0.086 ns
on the four tracks, against the specification's 0.5 ns.

The partition's slow timing view, by which the top's sign-off and the top's ECO time the partitions, gives its clock
latency as the midpoint of its shortest and longest clock paths. That figure follows the latest sinks, so it moved
from 1.278 to 1.289 ns (shortest 1.246 ns against 1.242 ns, longest 1.332 ns against 1.314 ns), while the flat mean
over every register went from 1.276 to 1.277 ns in run 014 to 1.278 to 1.279 ns. The 11 ps are inside the 0.05 ns
that the top's tree allows (run 017), and the top's tree is release 1.0's. The alignment rows above use the
partitions' netlists rather than the view, and changed only in the third decimal.

The sclk skew over every sink is 0.742 ns at the slow corner, from the earliest SRAM clock pin (1.923 ns) to the
latest top register (2.665 ns). It is unchanged, because the partitions' latest registers (2.525 ns) still come well
before the top's. Routing leaves some of the top's sinks late, and the flow's routed skew step pulls them in by taking
larger sizes for the buffers ahead of them. This is release 1.0's history, which the ECO left alone: on the first top
layout of run 014, routed before that step was added, the same figure was 0.892 ns, over the 0.8 ns limit.

Latencies in simulation
~~~~~~~~~~~~~~~~~~~~~~~

A testbench of its own measures the latencies at the ports on the RTL and on both levels' routed netlists, which run
from X with the kit's cell and SRAM models and no timing. For release 1.1 it runs in the patched copy of the project,
on the patched RTL and on the netlists of runs 016 and 017. It drives four lanes (the top's four tracks, or four
copies of the partition) with the same samples, track 0's of the workload case, all valid. In each of eight rounds,
started from reset, one lane is the reference, two lanes each miss one sample (launched at sclk edges of opposite
dclk phase), and the fourth takes one sample with bits 6 and 5 inverted.

* The accumulator runs on through a missed sample, so the symbol it would have given leaves as an erasure (a valid
  output of ``000000``) where the reference has a detected output that is not zero. The cycles from the edge that
  launched the sample to the edge that presents the erasure are the pin-to-pin latency. The check requires the same
  figure on every track for each output of a pair. About one missed sample in a hundred ends no symbol and gives no
  erasure, and an erasure beside a reference output that itself reads zero cannot be seen. The bench then tries the
  round again two cycles later, as it did in round 7 of both levels here and of run 014.
* From reset the accumulator carries twice before the first sample reaches ``x0``, so the first two outputs of every
  lane after each restart are erasures. The bench requires both to read zero and each to leave at the latency of its
  own instant, which is two and one cycles before the first sample's. All 64 of them (two a lane in each round)
  were in place on the RTL and the netlists at both levels.
* The disturbed sample reaches the buffer tap (``buf_data``) 4 cycles after launch, so it is the interpolator's
  ``x0`` 3 cycles after launch and its interpolant is registered 3 cycles later. The tap also shows ``integ`` one
  cycle and the phase accumulator two cycles after a correction is registered, and that correction reaches an
  interpolant three cycles after it is registered. The timing loop is the time from the disturbed interpolant to the
  first interpolant that its correction changes.
* The re-timing pass is the workload case's full pass with priors (6,082 symbols of track 1), counted from the
  dclk edge that first shows ``prior_ready`` high to the one with the last ``rt_valid``, as the top-level testbench
  counts it.

.. list-table:: Latency at the ports in simulation (runs 016 and 017 netlists)
   :header-rows: 1

   * - Figure
     - RTL
     - Routed netlist
   * - smp_data to soft_data, first of a pair (sclk cycles)
     - 34
     - 34
   * - smp_data to soft_data, second of a pair
     - 33
     - 33
   * - partition smp_data to soft_data
     - 32
     - 32
   * - timing loop, through the error detectors
     - 17
     - 17
   * - timing loop, earliest answer through revised decisions
     - 9
     - 9
   * - partition timing loop, through the error detectors
     - 17
     - 17
   * - re-timing pass, workload case
     - 6176
     - 6176

The latencies match the design plan on every track and at both levels, and are those of release 1.0: 34 cycles for the
first output of a pair against the specification's 36 at most, 33 for the second, and 32 in the partition alone. An
erasure leaves at the latency that a detected output of its instant would have had, both after a missed sample and
after a restart. The bench fails on release 1.0's RTL, which gives no erasure (run 018). The re-timing pass took
6,176 cycles against the 6,200 allowed. The engine makes no erasures, so its pass is release 1.0's.

The timing loop is 15 cycles by construction in the plan, and at the ports we measured 9 to 17. The eight rounds gave
13, 16, 16, 15, 9, 14, 14 and 17 cycles, the same on the RTL and the routed netlists at both levels, and the same as
in run 014, since erasures never enter the detector, the error detectors or the loop filter. An answer under 15 cycles
comes through revised decisions. The disturbed interpolant can change the survivor of state 0 as soon as it enters
the add-compare-select, and with it the decisions at position 8 of earlier symbols and their timing errors. An answer
over 15 cycles comes when the disturbed interpolant's neighbouring level is zero. The timing error weights an
interpolant by the decision before it, so its own error then carries none of the disturbance, which reaches the loop
through the next error instead. The bench reports the longest answer as the loop's delay and checks it against the
18-cycle limit, which holds.

Making the report
~~~~~~~~~~~~~~~~~

``make hold-report`` runs four steps and fails when any of them fails, when an input is missing or a line cannot be
read, or when a figure misses its limit:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Output in ``build/hold``
   * - ``hold-cells``
     - classifies every hold and delay cell of each level's saved stage (``scripts/hold_cells.tcl``)
     - ``LEVEL.cells``
   * - ``hold-clocks``
     - clock arrivals, skew and crossing alignment of the flat design, each mode and corner alone
       (``scripts/hold_clocks.tcl``)
     - ``clocks_MODE_CORNER.log``
   * - ``hold-latency``
     - the latency testbench (``scripts/latency_tb.sv``) on the RTL and the routed netlists of both levels
     - ``latency_KIND_LEVEL.log``
   * - ``hold-report``
     - the steps above, then the tables from them, sign-off's reports and the flat timing check
       (``scripts/hold_report.py``)
     - ``hold.txt``, ``hold_tables.rst``

The inputs are make variables, so that the report can be made from another run's folders: ``HOLD_RUN`` (the run
named in the captions, by default the newest run record), ``HOLD_SIGNOFF_LEVEL`` (each level's sign-off folder),
``HOLD_NETLIST_LEVEL`` (the routed netlists, by default sign-off's), ``HOLD_FLAT_TIMING`` (the flat timing check's
logs, one for each mode and corner) and ``HOLD_FLAT_ENVIRONMENT`` (the netlists and parasitics that the clock sessions
load, by default those that the layout check writes from each level's saved stage). The hold cells come from each
level's latest saved stage, as the other checks take it, or from the stage named in ``CHECK_STAGE_LEVEL``.

``make eco-hold-report`` makes release 1.1's report. It runs the same steps in the patched copy, with its latency
bench, on the ECO'd layouts and the sign-off folders ``build/signoff/track_channel_eco`` and
``build/signoff/yachats_tr_eco``, after bringing the flat timing check of those folders up to date, and writes into
``build/hold_eco``. The newest run record (run 018) is the bench's, not a layout's, so the runs are named on the
command line:

.. code-block:: text

    make eco-hold-report HOLD_RUN="016 and 017"

The report's verdict line takes each sign-off report as it stands. It read FAIL for the top after run 017, whose run
had no pending rows yet for the two checks that it explains, and reads OPEN after the release run 020.

What is not covered
~~~~~~~~~~~~~~~~~~~

* The top's sign-off figures rest on the partition's timing view, and are estimates. The flat figures do not.
* The clock tables come from the layout tool's extraction of the saved stages, and the flat slack from sign-off's. On
  the top the flow reads hold at the slow corner up to 44 ps better than sign-off (runs 011 and 014). At the fast
  corner, where hold binds, the two agree within 4 ps.
* The routed ECO of release 1.0 repairs hold with a margin of 0.05 ns, in the shift mode, whose crossings between trees
  the functional mode does not time. That margin covers the few picoseconds by which the flow's hold can read better
  than sign-off's at the fast corner and the 44 ps at the slow corner, where the slack is larger anyway. Release 1.1's
  ECOs repair with the same margin: the partition's in both modes on its extracted wires at the slow and fast corners,
  the top's wherever the margin is missed, which it was nowhere.
* The skew step works at the slow corner only and stops when no buffer ahead of a late sink can grow. In run 014 it
  stopped with 103 sinks still more than 0.7 ns after the earliest by their late arrival, and the top's ECO left that
  tree as it was. The flat skew is within its 0.8 ns limit at every corner, but the step itself does not guarantee it.
* The cause of a cell follows its logic through at most 400 nets each way, and the report does not say when a walk
  reaches that bound.
* The report gives the worst hold slack of each level, not of each cause.
* The latency bench runs without timing, so it shows the cycles of the design and not its timing margins, which
  the slack tables cover. It writes no register, and its erasures are those of single missed samples and of restarts.
  Longer dropouts are covered by the top-level testbench's run ``erasures`` (run 018).
* A ``NOMINAL`` or ``GAIN`` write that lands while erasures drain is not tested, because a ring write lands somewhere
  in a window of about 170 cycles, which the 28-cycle drain cannot hold (design review, E3).
