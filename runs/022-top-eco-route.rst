Run 022: first routes of release 1.2's top ECO
==============================================

Release 1.2's top ECO (``make eco12-yachats_tr``) starts from release 1.1's routed top before fill. Its edit list
comes from ``flow/eco/netlist_patch.py``, comparing the routed netlist with the synthesis of the patched RTL (run
021). The first routes of the edit did not close. The work was done on scratch copies of the start database, outside
the build folder.

Edit list
---------

.. list-table::
   :header-rows: 1

   * - Edit list
     - Cells added
     - Registers added
     - Registers with a changed input
     - Cells removed
   * - Cone copies only
     - 11,140
     - 998
     - 2,363
     - 8,951
   * - With patch points (71)
     - 4,150
     - 998
     - 170
     - 755

With cone copies alone the edit rebuilt the next-state logic of about 1,800 engine registers, because the engine's
``stall``, their common enable, gained the erasure term. With patch points the routed ``stall`` logic takes the new
term at one net (``y_valid``'s load in the prior-need gate) and those registers keep their cones. The tool's
self-check (4,096 random patterns and a proof of each of 18,436 sinks) passed on both lists.

Routes
------

With the smaller list the edit added 6,417 cells: the 4,150 of the list, 998 scan flops, 111 new clock leaves and
1,158 buffers from the repair of fanout and slew, most of them on the new registers' reset and scan-enable loads.
Incremental global routing left an overflow of 3,716, against 561 in release 1.0's own global route, with the
tightest spot at the mouth of the pin channel between track 2's and track 3's SRAMs (373% of capacity, 150% in release
1.0). Detailed routing ended with 4,113 to 8,582 violations, depending on density (0.5 to 0.9) and effort, about
95% of them in the SRAM column and most of them shorts between old nets on Metal4 and Metal5. Keeping the wires of
untouched nets, a full global reroute and a full reroute did not close it either.

Cause
-----

In the failed layout 660 of the 4,150 new cells sat west of the SRAMs' east edge, in the pin channels, where about
17,000 um2 was free. The placer put the new writer logic at the mean of its pins, and that logic joins the
partitions' outputs at x = 1,000 um with the east column beyond x = 1,830 um, so the mean fell over the SRAM column.
The east column holds 632,669 um2 of cells on 1.77 mm2 (36%) and has room for the whole change. The copied cones of
117 pack registers, which do sit in the channels, added to it.

Next: place the new cells in the east column behind a placement blockage over the SRAM column, and turn the pack
registers' cones into patch points at their shared data, select and hold nets.

No timing or sign-off figure exists for these layouts. At the global-route estimate the sclk skew was about 1.04 ns
and setup about -4.2 ns, against 0.53 ns and -0.42 ns for the untouched top in the same estimate, which the detours
around the congestion explain; nothing was extracted.
