Hold report
===========

Hold in yachats-tr is set by its clock trees. There are seven of them in the functional mode: one sclk tree in each
of the four partitions, the top's sclk tree, which also drives the partitions' ``clk`` pins and the SRAMs, and the
dclk and rclk trees at the top. In scan shift all of them carry tclk. Inside each partition the datapath's registers
sit behind a clock gate that closes 64 cycles after the last sample, and the gate is part of the partition's tree. A
path whose launch and capture registers sit on different trees sees the whole latency difference between them as hold
slack, so most hold cells sit where paths cross trees or meet the SRAMs, whose address and write-data pins need about a
nanosecond of hold at the slow corner.

Every figure below is from run 014, the signed-off layouts of both levels at their final stage. ``make hold-report``
prints the same tables, with the run's name in each caption, into ``build/hold/hold.txt`` and, as reStructuredText,
into ``build/hold/hold_tables.rst``. Figures that rest on the partition's timing view rather than its netlist are
marked as estimates. No figure here rests on a typical-only SRAM model, because the kit's SRAM has Liberty at all
three corners.

Hold cells by cause
-------------------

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

.. list-table:: Hold and delay cells by cause (run 014, track_channel 6_final, yachats_tr 6_final)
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
     - 53
     - 760
     - 0.30%
     - 0
     - 0
     - 0.00%
   * - the rest: partition outputs into top registers
     - 99
     - 719
     - 0.29%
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
     - 186
     - 1,878
     - 0.75%
     - 1173
     - 13,354
     - 1.81%
   * - budget, 8% of standard-cell area
     - 
     - 20,016
     - 8%
     - 
     - 59,084
     - 8%

The standard-cell area is 250,199 um2 in the partition and 738,548 um2 at the top. Both levels stay far inside the
budget. The whole slice, with its four partitions, carries 20,866 um2 of hold cells, 1.20% of its 1,739,342 um2 of
standard cells.

In the partition, the 53 cells on the sample and scan inputs are the ones its constraints ask for, since those inputs
may change ahead of the partition's clock edge by as much as the top's latency to ``clk`` (1.2 ns at the slow corner).
``smp_valid`` also opens the datapath clock gate in the cycle it arrives, so some of these cells sit on its way to the
gate, the idle counter and the phase accumulator. The 34 cells on other ports are on the register bus from the top
(``cfg_*``). The row of partition outputs holds 99 cells here, where run 009 had none. At the partition level this row
takes every cell whose path starts at one of the partition's own registers, because the partition's tree is not the
top's. 75 of them are on the outputs to the top: the buffer tap behind the datapath gate (``buf_*`` and ``lp_*``, 39
cells), the register read data (``sts_rdata``, 31) and the soft output (5). The other 24 are on scan connections
between the registers on the free clock (the register block, the gate's idle counter and the soft output register) and
the gated datapath.

At the top, the SRAMs take most cells. Their pins need 0.94 to 1.11 ns of hold at the slow corner, and the planned
delay chains on each track's address and write-data buses carry the bulk of it. This came to 487 cells and 6,789 um2
against the 300 cells and 5,000 um2 that the plan estimated. The handoff's 149 cells are mostly on the pair registers
into the dclk soft output registers, the held priors into the prior FIFO and the held re-timing output into its dclk
register. The 155 cells on paths inside one tree are nearly all on scan connections among the buffer writers'
checkpoint, segment and read registers, which sit behind different clock gates of the top's tree. The 89 crossings
timed in shift are mostly between the ring node on rclk and the register bridge on sclk. The partitions' buffer taps
into the buffer writers' pack registers take 92 cells, and the other ports are mostly the soft and re-timing outputs
to the decoder and the priors and ring inputs.

Worst hold slack
----------------

Sign-off times each level alone, the top with the partitions by their timing views, so its figures are estimates
of the partitions' share. The flat check times both levels together on the netlists and parasitics that sign-off
wrote, one corner per session, with the partitions' own trees included.

.. list-table:: Worst hold slack in ns (run 014)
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
     - +0.355
     - +0.215
     - +0.127
     - +0.355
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
``A_DIN[25]``), at +0.195 ns slow. The flat check finds the same paths within 2 ps. In the partition the worst paths at
the fast corner run from the buffer tap's registers into the chains' lockup latches (+0.127 ns), followed by
``smp_valid`` into the phase accumulator and the input valid register (+0.142 ns).

Clock latencies
---------------

Arrivals are taken midway between a sink's early and late arrival, so that the derates do not count as skew. The
partitions' ``clk`` pins are read at the first cell inside. Clock gates, the partitions' datapath gates included, are
part of their trees, not sinks.

.. list-table:: Clock arrival in ns, shortest / mean / longest, flat (run 014)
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
     - 2.421 / 2.469 / 2.493
     - 1.520 / 1.572 / 1.592
     - 1.018 / 1.071 / 1.087
     - 5.1
   * - sclk, u_track1 clk pin
     - 1.193 / 1.193 / 1.193
     - 0.765 / 0.765 / 0.765
     - 0.524 / 0.524 / 0.524
     - 
   * - sclk, u_track1 registers
     - 2.421 / 2.469 / 2.493
     - 1.520 / 1.572 / 1.591
     - 1.017 / 1.070 / 1.086
     - 5.1
   * - sclk, u_track2 clk pin
     - 1.207 / 1.207 / 1.207
     - 0.776 / 0.776 / 0.776
     - 0.534 / 0.534 / 0.534
     - 
   * - sclk, u_track2 registers
     - 2.435 / 2.483 / 2.507
     - 1.531 / 1.583 / 1.603
     - 1.026 / 1.079 / 1.095
     - 5.1
   * - sclk, u_track3 clk pin
     - 1.199 / 1.199 / 1.199
     - 0.769 / 0.769 / 0.769
     - 0.527 / 0.527 / 0.527
     - 
   * - sclk, u_track3 registers
     - 2.428 / 2.476 / 2.499
     - 1.524 / 1.576 / 1.596
     - 1.020 / 1.073 / 1.089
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
     - 2.025 / 2.544 / 2.767
     - 1.265 / 1.619 / 1.860
     - 0.857 / 1.104 / 1.346
     - 5.1

Every insertion delay is within the specification's 5.1 ns. The four partitions' register means lie within 0.014 ns
of one another. ``u_track2`` is the latest, because the top's tree reaches its ``clk`` pin up to 0.014 ns after the
others'.

.. list-table:: Skew and alignment in ns, flat (run 014)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - u_track0 skew
     - 0.072
     - 0.072
     - 0.069
     - 0.5
   * - u_track1 skew
     - 0.072
     - 0.071
     - 0.069
     - 0.5
   * - u_track2 skew
     - 0.072
     - 0.072
     - 0.069
     - 0.5
   * - u_track3 skew
     - 0.071
     - 0.072
     - 0.069
     - 0.5
   * - partition's own tree, clk pin to registers (mean)
     - 1.276 to 1.277
     - 0.807 to 0.807
     - 0.545 to 0.546
     - 
   * - partition registers less top registers (means)
     - +0.059 to +0.073
     - +0.032 to +0.043
     - +0.024 to +0.033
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
     - -0.137 to +0.046
     - -0.054 to +0.031
     - -0.019 to +0.035
     - 0.3
   * - sclk less dclk, dclk to sclk endpoints
     - -0.059 to +0.065
     - -0.043 to +0.040
     - -0.045 to +0.014
     - 0.3

The partition's own tree takes 1.28 ns at the slow corner, and the top's tree reaches its ``clk`` pin about that much
earlier than the top's registers, as planned. The partitions' registers then come 0.059 to 0.073 ns after the top's
at the slow corner and 0.024 to 0.033 ns after them at the fast corner. The two trees track across corners, because
the top's tree uses repeaters of the same kinds. The SRAM clock pins are advanced 0.445 ns at the slow corner, against
the 0.5 ns planned.

The sclk skew over every sink is 0.742 ns at the slow corner, from the earliest SRAM clock pin (1.923 ns) to the
latest top register (2.665 ns). Routing leaves some of the top's sinks late, and the flow's routed skew step pulls them
in by taking larger sizes for the buffers ahead of them. On the first top layout of run 014, routed before that step
was added, the same figure was 0.892 ns, over the 0.8 ns limit.

Latencies in simulation
-----------------------

A testbench of its own measures the latencies at the ports on the RTL and on both levels' routed netlists, which run
from X with the kit's cell and SRAM models and no timing. It drives four lanes (the top's four tracks, or four copies
of the partition) with the same samples, track 0's of the workload case, all valid. In each of eight rounds, started
from reset, one lane is the reference, two lanes each miss one sample (launched at sclk edges of opposite dclk
phase), and the fourth takes one sample with bits 6 and 5 inverted.

* A missed sample shows first as a missing output where the reference has one. The cycles from the edge that
  launched it to the edge that presents that output are the pin-to-pin latency. The check requires the same figure on
  every track for each output of a pair. Because the phase accumulator runs on through a missed sample, about one
  missed sample in a hundred ends no symbol and loses no output. The bench then tries the round again two cycles
  later, as it did in round 7 of run 014.
* The disturbed sample reaches the buffer tap (``buf_data``) 4 cycles after launch, so it is the interpolator's
  ``x0`` 3 cycles after launch and its interpolant is registered 3 cycles later. The tap also shows ``integ`` one
  cycle and the phase accumulator two cycles after a correction is registered, and that correction reaches an
  interpolant three cycles after it is registered. The timing loop is the time from the disturbed interpolant to the
  first interpolant that its correction changes.
* The re-timing pass is the workload case's full pass with priors (6,082 symbols of track 1), counted from the
  dclk edge that first shows ``prior_ready`` high to the one with the last ``rt_valid``, as the top-level testbench
  counts it.

.. list-table:: Latency at the ports in simulation (run 014 netlists)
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

The latencies match the design plan on every track and at both levels: 34 cycles for the first output of a pair
against the specification's 36 at most, 33 for the second, and 32 in the partition alone. The re-timing pass took
6,176 cycles against the 6,200 allowed.

The timing loop is 15 cycles by construction in the plan, and at the ports we measured 9 to 17. The eight rounds gave
13, 16, 16, 15, 9, 14, 14 and 17 cycles, the same on the RTL and the routed netlists at both levels. An answer under
15 cycles comes through revised decisions. The disturbed interpolant can change the survivor of state 0 as soon as it
enters the add-compare-select, and with it the decisions at position 8 of earlier symbols and their timing errors.
An answer over 15 cycles comes when the disturbed interpolant's neighbouring level is zero. The timing error weights
an interpolant by the decision before it, so its own error then carries none of the disturbance, which reaches the
loop through the next error instead. The bench reports the longest answer as the loop's delay and checks it against
the 18-cycle limit, which holds.

Making the report
-----------------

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

What is not covered
-------------------

* The top's sign-off figures rest on the partition's timing view, and are estimates. The flat figures do not.
* The clock tables come from the layout tool's extraction of the saved stages, and the flat slack from sign-off's. On
  the top the flow reads hold at the slow corner up to 44 ps better than sign-off (runs 011 and 014). At the fast
  corner, where hold binds, the two agree within 4 ps.
* The routed ECO repairs hold with a margin of 0.05 ns, in the shift mode, whose crossings between trees the
  functional mode does not time. That margin covers the few picoseconds by which the flow's hold can read better than
  sign-off's at the fast corner and the 44 ps at the slow corner, where the slack is larger anyway.
* The skew step works at the slow corner only and stops when no buffer ahead of a late sink can grow. In run 014 it
  stopped with 103 sinks still more than 0.7 ns after the earliest by their late arrival. The flat skew is within its
  0.8 ns limit at every corner, but the step itself does not guarantee it.
* The cause of a cell follows its logic through at most 400 nets each way, and the report does not say when a walk
  reaches that bound.
* The report gives the worst hold slack of each level, not of each cause.
* The latency bench runs without timing, so it shows the cycles of the design and not its timing margins, which
  the slack tables cover.
