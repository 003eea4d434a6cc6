Run 023: release 1.2's top ECO with the new cells in the east column
====================================================================

After run 022 the edit list was made smaller again: a pin-alignment pass keeps a routed cell whose function matches
the new netlist's and moves only its differing pins, so the pack registers' logic stays in the SRAM channels. The list
has 3,810 cells, 998 registers, 19 copied cones, 503 moved pins and 342 removals. The stage (``make
eco12-yachats_tr``, commit 3f19a3b) now keeps every new cell east of x = 1,830 um behind a placement blockage, puts the
new registers' reset and scan enable on nearby nets with room, repairs limits on new nets only, and hangs nearby new
clock leaves under a shared buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 023
   * - Cells added
     - 6,417
     - 5,837 (3,810 of the list, 998 scan flops, 128 clock buffers, 901 limit buffers)
   * - New cells west of x = 1,830 um
     - 660
     - 0
   * - Incremental global-route overflow
     - 3,716
     - 1,500 (hot spot 316% at the east mouth of the channel between tracks 2 and 3)
   * - sclk at the global-route estimate
     - skew about 1.04 ns
     - 1.919 to 2.620 ns, skew 0.701 ns (untouched top in the same estimate 0.533 ns)
   * - Setup at the global-route estimate
     - about -4.2 ns
     - -1.66 ns (untouched top -0.42 ns)
   * - Detailed route
     - 4,113 to 8,582 violations
     - 3,253 violations
   * - Scan chains
     -
     - 825 to 854 registers before, 894 to 895 after

The make chain stopped at the edit (``5_2_edit.log``, 6 minutes, 3.6 of them in detailed routing)::

    detailed route: 3253 violations, 22 antenna violations
    Error: eco12_yachats_tr_edit.tcl, 1629 ECO: the route is not clean

Of the 3,253 violations, 1,163 lie at the east end of the channel at y = 448 to 488 um, 696 at the east end of the
channel at y = 1,312 to 1,352 um and 388 at the west end of the first. Most are shorts between old nets that the router
moved to make room.

Cause. The new engine computes ``feed_marker``, whether the byte fed this cycle is the marker. The edit rebuilt the
256-to-8 byte select of the read words for it in the east column (202 cells), tapping 246 ``read_word`` bits in the
channels, although the same byte already reaches the engine's ``x0_q`` register in the routed top. In the channel at
y = 448 to 488 um, 67 of the 76 extra crossings come from it. A routing trial with that cone cut out (function not
kept) left an incremental overflow of 120 and 1,325 violations, all but a few at the channel at y = 1,312 to 1,352 um,
which was at 150% already in release 1.1 and still gains about 35 crossings. Putting the read select beside the read
words in the channels raised the overflow to 4,887, and keeping the wires of nets that only gained loads, or giving
the router more time, did not help.

Next: reuse the routed byte into ``x0_q`` for ``feed_marker``, which is equal to the new byte wherever ``feeding``
holds, the only case in which the marker is used, and lighten the channel between tracks 2 and 3.

Nothing after the edit ran: no setup or hold session, fill, GDS, DEF, timing table, equivalence or sign-off.
