Run 024: release 1.2's top ECO with the marker compare on the routed byte
=========================================================================

``flow/eco/netlist_patch.py`` gained reuse under don't-cares (commit e736618): a routed net stands in for a new one
where the two differ only in cases that no sink of the copy can see, once every sink behind it is proved. It made 11
such substitutions. Eight of them give the engine's marker compare the routed byte into ``x0_q``, which equals the fed
byte whenever a byte is fed, the only case in which the compare is used, so no new cell reads the SRAM channels' read
words any more (202 cells before). The edit list: 3,567 cells, 998 registers, 19 copied cones, 503 moved pins, 342
removals, self-check PASS (4,096 patterns and a proof of each of 18,436 sinks).

``make eco12-yachats_tr TOOL_THREADS=8`` (stage script as committed in 3f19a3b) ran the edit on release 1.1's routed top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024
   * - Cells added by the edit stage
     - 5,837
     - 5,459 (3,567 of the list, 998 scan flops, 128 clock buffers, 57 reset and scan-enable buffers, 99 split
       buffers for loads across the SRAM column, repair buffers)
   * - Nets rerouted
     -
     - 2,261
   * - Incremental global-route overflow
     - 1,500
     - 566, then 104 tracks on 98 gcell edges after the reroute passes
   * - Detailed route, six calls
     - 3,253 violations
     - 1,318, 1,078, 666, 239, 94, 52 violations and 25 antenna violations, 35 min
   * - sclk at the global-route estimate
     - skew 0.701 ns
     - 1.912 to 2.714 ns, skew 0.802 ns
   * - Setup at the global-route estimate
     - -1.66 ns
     - -2.585 ns

The stage stopped with ``ECO: the route is not clean``. Two more router calls on a copy left 41 and 41 violations: the
route has stopped improving. 45 of the 52 lie at the channel between tracks 2 and 3 (y = 1,312 to 1,352 um), 43 of
them Metal5 shorts on jogs over the SRAM edges beside it (x = 1,660 to 1,825 um), where the SRAMs block Metal1 to
Metal4 and a wire can change height only on Metal5. 174 nets cross that channel's mouth, against 139 in release 1.1:
17 are split nets from a buffer at the column's edge to loads in the channel, and 11 carry a partition output that
now also feeds the east column (track 3's ``buf_data`` and ``soft_valid``), which runs through the channel instead of
over the SRAM above. Rerouting the violating nets with a new global route pulled in their neighbours (324 violations
after 9 min).

A min-cut split that places channel-only new cells inside the channels, tried at global route only, left more
overflow on this list (255 and 277 tracks against 95 for the stage as it is), because those cells then take their
inputs from new buffers in the east column; it is not in the stage.

Not reached: the setup and hold sessions, fill, GDS, DEF, timing on extracted wires, the equivalence proof and
sign-off. The global-route estimate of setup (-2.585 ns) is far beyond what the sizing-only sessions of release 1.1's
top ECO can recover, and its paths have not been read yet.

Next: take track 3's partition outputs to the east column over the SRAM above rather than through the channel, give
each split net its own buffer at the mouth instead of one a band, keep Metal5 jogs off the SRAM edges at that mouth,
and read the setup paths of the global-route estimate before the next detailed route.
