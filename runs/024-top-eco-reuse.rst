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
sign-off.

Setup paths. The failed layout was timed at the slow corner with global-route parasitics and ideal clocks
(``estimate_parasitics -global_routing``): the worst setup slack is -2.073 ns, at the engine's ``x0_valid_q``
(-2.073), ``sample_fed_q`` (-2.019) and ``free_step_q`` (-1.837), then a writer's ``valid_count_q`` (-0.448). The
worst path::

    u_engine.step_q[1]/Q                 0.384
    ... read-word byte select            6.645   (the routed data into x0_q, which has +0.578 ns at x0_q itself)
    eco12_g705 .. eco12_g709             7.593   marker compare, nand3, nor4, nand2
    load_slew21266, load_slew21267       8.151   to the engine's flags
    eco12_g710, _43934_                  8.633   x0_valid_q/D, required 6.560

The RTL asks for the marker compare in the same cycle as the byte select, behind the 6.6 ns that the select already
takes in the routed top, so the path misses by 2 ns whatever the layout does. Synthesis alone had not shown it (run
021: none of its 400 worst endpoints was new). The RTL must take the compare out of that cycle: register the fed byte
into ``x0_q`` as now, with a flag that a byte was fed, and form ``x0_valid`` and the free step from ``x0_q`` and that
flag in the next cycle, which keeps every cycle of the engine's pipeline as it is. The compare then reads ``x0_q`` in
the east column, so it taps nothing in the channels either. The writers' ``valid_count_q`` paths (-0.448 ns) come
from a 16-bit count placed far from its ``soft_valid`` input.

Next: take track 3's partition outputs to the east column over the SRAM above rather than through the channel, give
each split net its own buffer at the mouth instead of one a band, keep Metal5 jogs off the SRAM edges at that mouth,
and read the setup paths of the global-route estimate before the next detailed route.
