Run 009: both levels signed off
===============================

Both levels were rebuilt from RTL to GDS at commit ``73b2f87`` (RTL at ``1ad3025``) and judged by ``signoff run``
whole, each with ``--record``: first ``signoff/track_channel.toml`` on the flow's products, then
``signoff/yachats_tr.toml`` on a copy of them (``-D flow=build/snap/yachats_tr_e -D
partition=build/snap/track_channel_c -D views=build/snap/track_channel_c/views``, the same files as the flow's). Both
ended in SIGNOFF PASS. The project's own checks (``make checks``) passed on the same layouts.

Changes since run 008, each from a report
-----------------------------------------

* **Register bridge (RTL).** Run 008's worst path ran from the bridge's address register through the read mux, which
  gathered the four partitions' ``sts_rdata`` across the SRAM column, into ``read_data``. The bridge now copies the
  address's track bits into ``track_q`` and registers the addressed track's 16 bits in ``track_rdata_q`` on every
  cycle, ahead of the read mux; an access takes one sclk cycle more (state ``GATHER``). Bench, coverage and mutants were
  run again on it (figures below).
* **A first form of the same change was dropped.** Registering all 64 bits of ``sts_rdata`` (and, in the engine, a copy
  of the pass's 64-bit read word) put 64 and 256 more wires across the SRAM column. The placer put the new registers
  beside the partitions, and global routing then left 2,627 gcell edges short of tracks at the mouths of the pair
  channels next to the bridge; detailed routing stopped at 7,420 violations. With the engine's copy removed it stopped
  at 307. With only the track's 16 bits crossing, 627 edges were short after global routing and detailed routing ended
  with 0 violations.
* **Flow.** The partitions' reset leaves the top's reset tree for a trunk of its own up the channel; the top's useful
  skew works to a 0.35 ns margin; the partition's insertion target is 1.3 ns. A routed ECO stage follows detailed
  routing at the top: a setup step in the functional mode (sizing in place at a 0.3 ns margin: 35 cells resized) and a
  hold step in the shift mode (0.05 ns margin: 370 buffers, 81 cells resized). The hold step came from this run's own
  first top: sign-off found ``hold/shift/fast`` at -0.023 ns on two endpoints, ``u_bridge.running`` and
  ``u_bridge.acknowledge`` into the ring node's synchronizer first stages. In the shift mode every tree runs on tclk,
  and the rclk tree reaches the ring node 0.23 ns after the sclk tree reaches the bridge; the functional mode, which the
  clock tree's repair works in, does not time these crossings.
* **Constraints.** The top's setup exception on the scan inputs now names the partitions' pins with ``-through``, so
  that the flat timing check sees it as the block-level timing does.
* The flow rebuilds a stage when its inputs' content changes: each group of source files has a checksum stamp under
  ``build/flow/stamps``. Rebuilding the top's routed stage with an unchanged database gave a DEF equal byte for byte to
  the one before.

Excerpt of the partition's report::

    PASS  drc          3 of 3 items passed, 380 s
    PASS  lvs          9 of 9 items passed, 194 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  ir           2 of 2 items passed, 282 s
    PASS  mutants      2 of 2 items passed, 393 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS track_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Excerpt of the top's report (30 minutes on 10 cores)::

    PASS  slack        42 of 42 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 233 s
    PASS  crossings    8 of 8 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  gatesim      22 of 22 items passed, 276 s
    PASS  ir           2 of 2 items passed, 498 s
            note: static, with ideal supplies: VDD over its 23 pin shapes on TopMetal2; VSS over its 23 pin shapes on TopMetal2
    PASS  lvs          11 of 11 items passed, 692 s
            note: black boxes, not checked inside: track_channel (passed in .../track_channel/report.json)
    PASS  drc          3 of 3 items passed, 1807 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 535 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yachats_tr: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - track_channel
     - yachats_tr
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.564 / +1.783 / +2.102
     - +0.094 / +1.727 / +2.195
   * - Hold slack, func, slow / typical / fast (ns)
     - +0.319 / +0.183 / +0.098
     - +0.338 / +0.192 / +0.097
   * - Setup slow, hold fast, shift (ns)
     - +9.105, +0.098
     - +16.317, +0.107
   * - Clock latency, skew, port skew (ns); clock slew (ps)
     - 1.253, 0.130, 0.099; 89
     - 3.220, 0.347, 0.098; 99
   * - Cells: synthesized (logic), placed
     - 14,360 (13,958), 17,054
     - 27,634 (26,502), 41,633; all levels' logic cells 82,334
   * - Utilization (cells and macros over the core)
     - 63.9%
     - 70.2%
   * - Wire length (um), router violations, DRC markers
     - 604,573, 0, 0
     - 2,995,885, 0, 0
   * - Power at the workload; static IR drop
     - 17.2 mW; 0.053% (limit 1%)
     - 95.3 mW (72.8 mW in the SRAMs); 0.317%, 3.8 mV (limit 2%)
   * - Coverage, lines / branches; mutants, all / control
     - 98.6% / 98.1%; 86.7% / 100%
     - 99.6% / 98.6%; 96.7% / 95%

The mutant survivors are the ones run 005 explains: at the partition the interpolator's ``product_valid_q`` and the
detector's ``reliability_q`` (three draws) without their resets; at the top a prior FIFO entry's clock gate with its
clock inverted and the engine's ``step_q`` without its reset.

The project's own checks on the same layouts (``make checks``)::

    check-reset PASS        RTL and both synthesized netlists: no unknown control output in 4083 sclk cycles
    check-scan PASS         16 chains of 823 to 825 scan flops, 0.2% apart; all 16 shift at 40 ns on the routed netlists
    check-flat-timing PASS  func slow setup +0.300 ns (SRAM A_DOUT to read_word), func fast hold +0.100 ns,
                            shift fast hold +0.107 ns; 0 failures in either mode at any corner
    check-layout PASS       partition 63.9% (58% at start), top 55.9% of the free core (52% at start);
                            hold cells 0.38% and 1.62% of cell area (limit 8%); channels 30 um;
                            die 2,863.20 x 1,795.50 um, 1.595 to 1; sclk 1.891 to 2.425 ns over 13,048 sinks,
                            skew 0.534 ns (limit 0.8), SRAM clock pins 0.414 ns ahead of the registers;
                            partition skew 0.060 ns; sclk to dclk crossings -0.171 ns at worst (limit 0.3)

The flat timing check reads the flow's own extraction, so its figures differ from sign-off's: on the same worst path,
an SRAM's read data into its track's read register, setup at slow is +0.300 ns flat and +0.094 ns in sign-off. That
path is the top's tightest: the SRAM's access takes 5.46 ns of the 7.14 ns period at the slow corner, and its clock
pin is 0.41 ns ahead of the registers' (sign-off's report, ``timing/func/slow_1p08V_125C/setup.rpt``).

Reproduced from a clean clone of commit ``08c47b1`` with an empty build folder: ``make signoff SIGNOFF_CORES=10
TOOL_THREADS=8`` rebuilt both levels (final DEFs equal byte for byte to the ones signed off above), ended in SIGNOFF
PASS at both levels with the record check comparing against ``runs/signoff.csv`` (28 and 31 checks passed), and
passed ``check-reset``, ``check-scan``, ``check-flat-timing`` and ``check-layout``, in 48 minutes.

The project's own equivalence proof of the top (``make flow-equivalence-yachats_tr``, the equivalence step of ``tools/``, with the SRAMs and
partitions compared at their pins and ``scan_en`` held at 0) gave EQUIVALENT in 10 s on the routed netlist
(``6_final``) and on the placed one (``3_place``); run 007 had given no answer. The same job on a copy of the routed
netlist with one ``nand2`` changed into a ``nor2`` gave NOT-EQUIVALENT (exit 1).

.. image:: ../doc/images/yachats_tr_routed.png

.. image:: ../doc/images/track_channel_routed.png
