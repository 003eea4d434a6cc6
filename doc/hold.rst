Hold report
===========

Hold in yachats-tr is set by its clock trees. There are seven of them in the functional mode: one sclk tree in each
of the four partitions, the top's sclk tree, which also drives the partitions' ``clk`` pins and the SRAMs, and the
dclk and rclk trees at the top. In scan shift all of them carry tclk. A path whose launch and capture registers sit
on different trees sees the whole latency difference between them as hold slack, so most hold cells sit where paths
cross trees or meet the SRAMs, whose address and write-data pins need about a nanosecond of hold at the slow corner.

Every figure below is from run 009, the signed-off layouts of both levels at their final stage. ``make hold-report``
prints the same tables, with the run's name in each caption, into ``build/hold/hold.txt`` and, as reStructuredText,
into ``build/hold/hold_tables.rst``. Figures that rest on the partition's timing view rather than its netlist are
marked as estimates. No figure here rests on a typical-only SRAM model, because the kit's SRAM has Liberty at all
three corners.

Hold cells by cause
-------------------

A hold cell is any cell that hold repair inserted (its name begins with ``hold``) and every delay cell, because a
delay cell serves nothing but hold. The standard-cell area that the budget is counted against is that of every placed
cell of the level that the cell library classes as plain core logic, so fill, decap and antenna cells, SRAMs and
partitions are left out. Each level counts its own cells only, so the
partition's cells are counted once, at the partition.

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

.. list-table:: Hold and delay cells by cause (run 009)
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
     - 566
     - 7,085
     - 0.96%
   * - sclk to dclk handoff, both ways
     - 0
     - 0
     - 0.00%
     - 100
     - 1,248
     - 0.17%
   * - Crossings between trees timed in shift
     - 0
     - 0
     - 0.00%
     - 17
     - 167
     - 0.02%
   * - Sample and scan inputs
     - 40
     - 642
     - 0.26%
     - 0
     - 0
     - 0.00%
   * - The rest: partition outputs into top registers
     - 0
     - 0
     - 0.00%
     - 142
     - 1,321
     - 0.18%
   * - The rest: other ports
     - 21
     - 305
     - 0.12%
     - 244
     - 2,047
     - 0.28%
   * - The rest: paths inside one tree
     - 0
     - 0
     - 0.00%
     - 4
     - 29
     - 0.00%
   * - All hold and delay cells
     - 61
     - 947
     - 0.38%
     - 1,073
     - 11,897
     - 1.62%
   * - Budget, 8% of standard-cell area
     -
     - 19,861
     - 8%
     -
     - 58,858
     - 8%

The standard-cell area is 248,259 um2 in the partition and 735,719 um2 at the top. Both levels stay far inside the
budget. The whole slice, with its four partitions, carries 15,685 um2 of hold cells, 0.91% of its 1,728,755 um2 of
standard cells.

In the partition, the 40 cells on the sample and scan inputs are the ones its constraints ask for, since those
inputs may change ahead of the partition's clock edge by as much as the top's latency to ``clk`` (1.3 ns at the slow
corner). The other 21
are on the register bus from the top (``cfg_*``). At the top, the SRAMs take most cells. Their pins need
0.94 to 1.11 ns of hold at the slow corner, and the planned delay chains on each track's address and write-data
buses carry the bulk of it. This came to 566 cells and 7,085 um2 against the 300 cells and 5,000 um2 that the plan
estimated. The partitions' outputs into the buffer writers' pack and checkpoint registers take the next largest
share, because the partitions' registers are clocked 0.07 to 0.09 ns later than the top's at the slow corner (see
below). The other ports are mostly the soft and re-timing outputs to the decoder and the priors and ring inputs.

Worst hold slack
----------------

Sign-off times each level alone, the top with the partitions by their timing views, so its figures are estimates
of the partitions' share. The flat check times both levels' routed netlists and parasitics together, the partitions'
own trees included.

.. list-table:: Worst hold slack in ns (run 009)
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
     - +0.319
     - +0.183
     - +0.098
     - +0.319
     - +0.183
     - +0.098
   * - Top (estimate)
     - sign-off
     - +0.338
     - +0.192
     - +0.097
     - +0.338
     - +0.192
     - +0.107
   * - Flat
     - flat check
     - +0.309
     - +0.192
     - +0.100
     - +0.309
     - +0.192
     - +0.107

Hold binds at the fast corner everywhere. The top's worst paths are in the handoff, from the re-timing output's
holding register on sclk into its dclk output register (``u_handoff.rt_held`` to ``u_handoff.rt_data``), and in
shift between the pair registers. The flat check finds the same paths within 3 ps.

Clock latencies
---------------

Arrivals are taken midway between a sink's early and late arrival, so that the derates do not count as skew. The
partitions' ``clk`` pins are read at the first cell inside. Clock gates are part of their trees, not sinks.

.. list-table:: Clock arrival in ns, shortest / mean / longest, flat (run 009)
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
   * - sclk, top registers
     - 2.196 / 2.296 / 2.413
     - 1.383 / 1.445 / 1.506
     - 0.930 / 0.967 / 0.999
   * - sclk, SRAM clock pins
     - 1.891 / 1.925 / 1.981
     - 1.163 / 1.185 / 1.222
     - 0.763 / 0.785 / 0.815
   * - sclk, partition ``clk`` pins
     - 1.141 to 1.158
     - 0.713 to 0.724
     - 0.475 to 0.481
   * - sclk, partition registers
     - 2.348 / 2.379 / 2.425
     - 1.457 / 1.477 / 1.505
     - 0.973 / 0.987 / 1.003
   * - dclk registers
     - 2.188 / 2.223 / 2.249
     - 1.396 / 1.417 / 1.432
     - 0.956 / 0.972 / 0.984
   * - rclk registers
     - 3.022 / 3.024 / 3.025
     - 1.958 / 1.959 / 1.961
     - 1.372 / 1.373 / 1.374
   * - tclk, every register in shift
     - 1.995 / 2.441 / 2.529
     - 1.225 / 1.524 / 1.602
     - 0.808 / 1.022 / 1.111

Every insertion delay is within the specification's 5.1 ns. The partition rows cover all four partitions, whose
means lie within 0.02 ns of one another.

.. list-table:: Skew and alignment in ns, flat (run 009)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - Skew inside each partition, largest
     - 0.060
     - 0.038
     - 0.024
     - 0.5
   * - Partition tree, ``clk`` pin to registers
     - 1.228
     - 0.757
     - 0.507
     -
   * - Partition registers less top registers (means)
     - +0.073 to +0.090
     - +0.026 to +0.036
     - +0.016 to +0.022
     -
   * - SRAM clock pins less top registers (means)
     - -0.371
     - -0.260
     - -0.182
     -
   * - sclk skew over every sink
     - 0.534
     - 0.343
     - 0.240
     - 0.8
   * - dclk less sclk at sclk-to-dclk endpoints
     - -0.171 to +0.041
     - -0.072 to +0.044
     - -0.024 to +0.054
     - 0.3
   * - sclk less dclk at dclk-to-sclk endpoints
     - -0.036 to +0.088
     - -0.041 to +0.034
     - -0.049 to 0.000
     - 0.3

The partition's own tree takes 1.23 ns at the slow corner, and the top's tree reaches its ``clk`` pin that much
earlier than the top's registers, as planned. The two track across corners to within 0.09 ns, because the top's tree
uses repeaters of the same kinds. The SRAM clock pins are advanced 0.37 ns at the slow corner, against the 0.5 ns
planned, which keeps the sclk skew over every sink at 0.534 ns. The SRAMs set that figure.

Latencies in simulation
-----------------------

A testbench of its own measures the latencies at the ports on the RTL and on both levels' routed netlists, which run
from X with the kit's cell and SRAM models and no timing. It drives four lanes (the top's four tracks, or four copies
of the partition) with the same samples, track 0's of the workload case, all valid. In each of eight rounds, started
from reset, one lane is the reference, two lanes each miss one sample (launched at sclk edges of opposite dclk
phase), and the fourth takes one sample with bits 6 and 5 inverted.

* A missed sample shows first as a missing output where the reference has one. The cycles from the edge that
  launched it to the edge that presents that output are the pin-to-pin latency. The check requires the same figure on
  every track for each output of a pair.
* The disturbed sample reaches the buffer tap (``buf_data``) 4 cycles after launch, so it is the interpolator's
  ``x0`` 3 cycles after launch and its interpolant is registered 3 cycles later. The tap also shows ``integ`` one
  cycle and the phase accumulator two cycles after a correction is registered, and that correction reaches an
  interpolant three cycles after it is registered. The timing loop is the time from the disturbed interpolant to the
  first interpolant that its correction changes.
* The re-timing pass is the workload case's full pass with priors (6,082 symbols of track 1), counted from the
  dclk edge that first shows ``prior_ready`` high to the one with the last ``rt_valid``, as the top-level testbench
  counts it.

.. list-table:: Latency at the ports in simulation (run 009)
   :header-rows: 1

   * - Figure
     - RTL
     - Routed netlist
     - Specification
   * - ``smp_data`` to ``soft_data``, first of a pair (sclk cycles)
     - 34
     - 34
     - 34, at most 36
   * - ``smp_data`` to ``soft_data``, second of a pair
     - 33
     - 33
     - 33
   * - Partition ``smp_data`` to ``soft_data``
     - 32
     - 32
     - 32
   * - Timing loop, through the error detectors
     - 15
     - 15
     - 15, at most 18
   * - Timing loop, earliest answer through revised decisions
     - 9
     - 9
     -
   * - Re-timing pass, workload case
     - 6,176
     - 6,176
     - about 6,185, at most 6,200

All figures match the latency and timing-loop tables of the design plan, on every track and at both levels. Note
that the loop state can answer a disturbed interpolant sooner than the plan's 15 cycles. The interpolant can change
the survivor of state 0 as soon as it enters the add-compare-select, and with it the decisions at position 8 of
earlier symbols and their timing errors. This path depends on the data, and its shortest answer was 9 cycles. The
path that the plan counts, through the interpolant's own timing error at position 8, is the longest answer and was
seen in five of the eight rounds. The bench reports the longest answer as the loop's
delay and checks it against the 18-cycle limit.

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
``HOLD_NETLIST_LEVEL`` (the routed netlists), ``HOLD_FLAT_TIMING`` (the flat timing check's logs) and
``HOLD_FLAT_ENVIRONMENT`` (the netlists and parasitics that the flat sessions load, by default those of the flat
timing check). The hold cells come from each level's latest saved stage, as the other checks take it, or from the
stage named in ``CHECK_STAGE_LEVEL``.

What is not covered
-------------------

* The top's sign-off figures rest on the partition's timing view, and are estimates. The flat figures do not.
* The cause of a cell follows its logic through at most 400 nets each way. No cell of run 009 came near that bound.
* The report gives the worst hold slack of each level, not of each cause.
* The latency bench runs without timing, so it shows the cycles of the design and not its timing margins, which
  the slack tables cover.
