Integration notes
=================

These notes are for placing ``yachats_tr`` in the read channel chip, which carries eight of these slices for a
32-track head. The hand-off views are built by ``make`` into ``build/flow/``: the GDS, LEF abstract, Liberty at the
slow, typical and fast corners, the netlist, SPEF and the SDC of each mode, for the top and for the partition
``track_channel`` inside it.

Clocks and resets
-----------------

The chip's clock generator drives ``sclk`` at 140 MHz and ``dclk`` at 70 MHz, divided from sclk and edge-aligned
within 0.2 ns at our pins, because the handoff between them is synchronous with no synchronizer. ``rclk`` (20 MHz)
is the register ring's clock and may have any phase. ``tclk`` (25 MHz) is used only in scan shift. Our insertion delay
at the slow corner is 2.2 to 2.4 ns on the sclk and dclk registers of both levels, with the SRAMs' clock pins about
0.4 ns earlier (run 009, within the planned 2.5 ns), and the chip's tree should deliver sclk and dclk to our pins with
the same skew budget between them.

``srst_n``, ``drst_n`` and ``rrst_n`` may be asserted asynchronously. Each is released through a synchronizer inside,
so release need not be timed. A reset of one domain alone is allowed at any time; what each does is in the ports and
registers document, section Resets. With the clocks stopped, bring ``srst_n`` high for two sclk edges before asserting
it, so that registers behind clock gates see the reset edge in simulation.

Ports and timing
----------------

The samples enter on the west edge, soft outputs, re-timing outputs and priors are on the east edge at each track's
height, and the ring is on the north edge. The budgets are counted from the mean clock arrival at our registers:
2.9 ns input on the samples, 7.1 ns each way on the decoder port, 22 ns each way on the ring. The samples may change
as early as 0 ns after the sclk edge at our pins, and the hold cells that this needs are inside the partitions.

The soft-output latency from ``smp_data`` to ``soft_data`` is 34 sclk cycles for the first output of a pair and 33 for
the second, the same on every track, which the downstream deskew relies on.

Register ring
-------------

The slice is one node of the ring. A request frame carries a hop count, which each node decrements as it forwards the
frame, so the slices need no address straps: the n-th slice on the ring is reached with hop count n-1. Only one
request may be outstanding on the ring at a time.

Scan
----

With ``scan_mode`` and ``scan_en`` high, every clock tree carries tclk and the 16 chains run from ``scan_in[k]`` to
``scan_out[k]``, each through one partition chain and a segment of top registers, with lockup latches where a chain
changes tree. The chip's scan controller shifts at 25 MHz.

Power
-----

The supply pins are TopMetal2 straps running west to east. The static IR-drop budget of 3% per rail is shared as 2% at
this level and 1% in the partitions, measured with the pins as the sources, so the chip's grid must add no more drop to
them than its own budget allows.
