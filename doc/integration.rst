Integration notes
=================

These notes are for placing ``yachats_tr`` in the read channel chip, which carries eight of these slices for a
32-track head. The slice is a hard block of 2,863.20 by 1,795.50 um, routed on Metal1 to Metal5 with its supplies on
TopMetal1 and TopMetal2. It contains four copies of the hardened partition ``track_channel``, which the chip never
needs to see apart from the block. Figures below name the run they come from.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts into ``build/handoff/LEVEL/``, for
``yachats_tr`` and for the partition ``track_channel``. It needs the final layouts, so on a fresh checkout it runs
after ``make signoff`` and rebuilds only views whose inputs have changed. The views are build products and are not
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - the top's includes the partitions
   * - Abstract
     - ``LEVEL.lef``
     - pins on their planned edges, supply pins on TopMetal2 at the top (Metal5 in the partition), obstructions over
       the whole die on every layer in use
   * - Timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - functional mode, one corner each
   * - Netlist
     - ``LEVEL.v``
     - without fill and decap cells
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extracted from the final layout, matching the netlist's names
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - standalone, one file a mode

Each Liberty view is written in a session that has only its own corner loaded, from the functional constraints
without the boundary drivers and with ``scan_en`` left free. The partition's views are the ones the top was built
and signed off with. The top's scan inputs reach only the partitions' scan inputs, so their setup exception is given
from the ports when the top's view is written, because the timing model drops exceptions that use ``-through``.

Our own constraints give port budgets against the mean clock arrival at our registers. In the hand-off SDC every such
delay is a plain number against the clock edge at our pin. The ``-max`` delays are taken at the slow corner and the
``-min`` delays at the fast corner, and the file header lists the clock arrivals at each corner that they were
derived from. Output slack under these files is a few tens of picoseconds smaller than at sign-off, because the shared
clock path between the launching register and the reference register is no longer credited.

``make check-views`` checks the views against each other. At each level and corner it times the ports twice under
the functional constraints, once through the Liberty view, with the block as one cell in a wrapper, and once through
the netlist with the corner's SPEF. The worst input-to-register, register-to-output and clock-to-output figures for
setup and for hold must agree within 2% or 20 ps, whichever is larger. It also reads each LEF back and checks the pins
and obstructions against the floorplan. The check fails on a missing view or an unreadable report.

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), with the SRAM's own fast
corner at -55 C. The hold report gives the hold cells, hold slack and clock latencies behind these views.

Pins
----

Every signal pin sits on the edge that its data flow comes from, so the chip's wiring to the slice stays short.

.. list-table:: Pins of ``yachats_tr`` (run 014)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``smp_data[31:0]``, ``smp_valid[3:0]``, each track's at its partition's height, track 0 at the south
     - Metal3
   * - East
     - ``soft_data[47:0]``, ``soft_valid[7:0]``, each track's at its own height, ``rt_data[11:0]``, ``rt_valid``,
       ``prior_data[11:0]``, ``prior_valid``, ``prior_ready``
     - Metal3
   * - North
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``, ``rclk``, ``rrst_n``
     - Metal2
   * - South
     - ``sclk``, ``dclk``, ``tclk``, ``srst_n``, ``drst_n``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - Metal2
   * - Over the block
     - ``VDD``, ``VSS``, straps running west to east
     - TopMetal2

Clocks
------

The chip's clock generator drives ``sclk`` at 140 MHz and ``dclk`` at 70 MHz. dclk must be sclk divided by two,
with its rising edges on sclk's rising edges, edge-aligned within 0.2 ns at our pins, because the handoff between
them is synchronous with no synchronizer. ``rclk`` (20 MHz) is the register ring's clock and may have any phase.
``tclk`` (25 MHz) is used only in scan shift.

Our trees start at the clock pins, and the chip's tree must deliver sclk and dclk to them with no more than the
0.2 ns between them. The insertion delay from our pins to our registers, which the chip's tree must balance against
the rest of the chip, is given below as the mean over each clock's registers, with the range in brackets. The means
of the top's and the partitions' sclk registers are within 0.08 ns of each other at every corner.

.. list-table:: Insertion delay in ns from our pins, flat (run 014)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - sclk, every register
     - 2.44 (2.31 to 2.67)
     - 1.56 (1.47 to 1.80)
     - 1.06 (1.00 to 1.30)
   * - sclk, SRAM clock pins
     - 1.97 (1.92 to 2.01)
     - 1.23 (1.20 to 1.26)
     - 0.83 (0.81 to 0.85)
   * - dclk
     - 2.36 (2.34 to 2.37)
     - 1.51 (1.50 to 1.52)
     - 1.04 (1.04 to 1.05)
   * - rclk
     - 2.98
     - 1.94
     - 1.35
   * - tclk, in shift
     - 2.54 (2.03 to 2.77)
     - 1.62 (1.27 to 1.86)
     - 1.10 (0.86 to 1.35)

The budgets at our ports are counted from the mean clock arrival at our registers, so they already take in this
delay.

Resets
------

``srst_n``, ``drst_n`` and ``rrst_n`` may be asserted asynchronously. Each is released through a synchronizer inside,
so release need not be timed. A reset of one domain alone is allowed at any time, and what each does is given in the
ports and registers document, section Resets. A sample is accepted in the first sclk cycle after the synchronized
release of ``srst_n``. With the clocks stopped, bring ``srst_n`` high for two sclk edges before asserting it, so that
registers behind clock gates see the reset edge in simulation.

Ports and timing
----------------

The samples enter on the west edge. The soft outputs, re-timing outputs and priors are on the east edge, and the
ring is on the north edge. The budgets are counted from the mean clock arrival at our registers: 2.9 ns input on the
samples, 7.1 ns each way on the decoder port and 22 ns each way on the ring. The samples may change as early as 0 ns
after the sclk edge at our pins, and the hold cells that this needs are inside the partitions.

The soft-output latency from ``smp_data`` to ``soft_data`` is 34 sclk cycles for the first output of a pair and 33
for the second, the same on every track, which the downstream deskew relies on. It was measured on the routed netlist
of run 014 as well as on the RTL.

Erasures
--------

From release 1.1 each track gives the decoder one soft output for every symbol instant, also in a dropout. A symbol
whose instant falls where the ADC gave no sample leaves as an erasure, ``soft_valid`` high with ``soft_data`` 0, at
the latency that a detected symbol of that instant would have had, in symbol order among the detected outputs. A
dropout of 40 cycles at the nominal rate, for example, gives 39 or 40 erasures in a row, and the deskew stays aligned
after it. The decoder should take an erasure as a bit of zero reliability. From release 2.1 ``000000`` is an
erasure's code alone on ``soft_data``: a detected output of reliability 0 leaves as reliability 1 (``000001`` or
``100001``) with its decision, so the number of ``000000`` outputs between two detected outputs is the number of
erasures of the dropout between them. The live stream never gave reliability 1, so on ``soft_data`` a detected
reliability of 1 means the detector's tie, whose decision is right about half the time; on ``rt_data`` a pass with
priors can also give a true 1, so there it means 0 or 1. ``100000`` is never sent. Up to release 2.0 a detected bit 1 of reliability 0 read
``000000``, and the erasures of a dropout could not be counted at the ports.

A track that restarts after reset, after ``TRACK_OFF`` or after a dropout of more than 64 cycles steps its
accumulator three times before its first sample reaches the interpolator, and gives an erasure for each carry there:
after reset the first detected output comes after two erasures. A dropout of more than 64 cycles gives 64 steps'
worth of erasures, not one for every instant of the dropout, since the datapath's clock stops after 64 cycles. The
design plan, section Erasures, gives the rule at each dropout length.

Detected outputs and erasures together are at most one a track a sclk cycle, two a dclk cycle, which the soft-output
ports carry as before.

Re-timing passes over dropouts
------------------------------

From release 1.2 a re-timing pass gives the decoder what the live channel gave for the segment, erasures included.
The buffer marks each step that the live accumulator took without a sample, and the engine steps its own accumulator
there, so its k-th output stands for the same symbol instant as the live stream's k-th valid output of the segment.
An erasure of a pass is ``000000``, as in the live stream, and so is a padding output after a short segment. From
release 2.1 a detected pass output is never ``000000``. A short segment that ends in a dropout gives its last erasures
and the padding as one run of ``000000``, which ``rt_data`` alone cannot split: the live stream's count places the
segment's end. Where the two loops drift apart by more than half a symbol
the count shifts by one. This is most likely after a dropout of more than 64 cycles, after which both loops
re-acquire. The design plan, section Re-timing engine, gives the rule for each case.

To place a pass, the decoder counts every valid soft output of the track that it receives from ``srst_n`` on,
detected or erasure. After the freeze, ``SEG_VALID`` (0x16 + 8t) gives that count just before the segment's first
sample, so the pass's k-th output is the live output numbered ``SEG_VALID`` + k (from 1, modulo 2^16). For example,
a segment that starts with the first sample after reset has ``SEG_VALID`` = 2 at the nominal advance, because the
track gives two erasures before its first detected output. ``SEG_SYMBOL`` still numbers detected outputs only. A
decoder reset alone (``drst_n``) loses the outputs that arrive while it lasts, so the decoder can place passes again
only after the next ``srst_n``.

For a pass with priors, the decoder sends one prior for each of the N outputs, in the order of the live outputs that
they stand for, erasures included. The engine takes the prior of an erasure and discards it, so its value does not
matter, but it must be sent, or every later prior meets the wrong symbol. The engine waits for the FIFO at each
output, erasures and padding outputs included.

Samples are stored clamped to -127..127, so a pass reads a sample of -128 as -127. A dropout takes buffer space,
min(L, 64) bytes for a dropout of L cycles, so a segment that spans dropouts holds fewer samples than 6,144.

Idle tracks
-----------

Each track stops the clock of its datapath 64 sclk cycles after its last sample, once the last erasure has left (up
to 28 cycles more in release 1.1), and starts it again with the next valid sample, which is taken at the next edge and leaves with the usual latency. Dropouts and idle tracks therefore
need nothing from the chip. After ``srst_n`` the clock stays stopped until the track's first sample. A track that the
chip does not use can be switched off with ``TRACK_OFF``, bit 2 of the track's ``CONTROL`` register at ``0x40 + 16t``.
The track then ignores its samples, and its datapath clock stops 64 cycles later. Register accesses work with the clock
stopped, and the ports and registers document, section Datapath clock gate, gives what the registers read then.

Register ring
-------------

The slice is one node of the ring. A request frame carries a hop count, which each node decrements as it forwards the
frame, so the slices need no address straps: the n-th slice on the ring is reached with hop count n-1. Only one
request may be outstanding on the ring at a time. Inside a slice, the top's registers are at 0x00 to 0x08, track t's
buffer and segment registers at 0x10 + 8t and its partition's registers at 0x40 + 16t.

Scan
----

With ``scan_mode`` and ``scan_en`` high, every clock tree carries tclk and the 16 chains run from ``scan_in[k]`` to
``scan_out[k]``. Chain k passes through chain k mod 4 of partition k / 4, of 432 or 433 flops, and then a segment of
462 or 463 top registers, 894 to 896 scan flops in all in release 2.0 (run 031; 825 to 827 in release 1.0, run 014).
The spare flops stand off the chains. The top's clock gates are open while ``scan_en`` is high. Lockup latches sit where a chain changes tree, and
the partitions' datapath clock gates are held open while ``scan_en`` is high. The chip's scan controller shifts at
25 MHz, with 10 ns each way on ``scan_in`` and ``scan_out``, counted like the other budgets.

Power
-----

The supply pins are TopMetal2 straps running west to east, over TopMetal1 straps that run north to south over the
whole block. The static IR-drop limit of 3% per rail is shared as 2% at the top and 1% in the partitions, measured
with our pins as the sources. Run 014 measured 0.258% at the top (3.1 mV) and 0.045% in a partition (0.54 mV), in the
sustained workload. The drop of the chip's own grid up to our pins is outside these 3% and must be held to the chip's
budget.

Release 2.0
-----------

Release 2.0 replaces release 1.2 in place. Its ports, pin shapes, pin order and die outline are release 1.2's, which
the top's sign-off checks against a DEF of release 1.2's footprint (``signoff/yachats_tr_footprint.def``), and its
function, registers and interface timing are unchanged: every register of the top keeps release 1.2's value in
every cycle of the bench (``make check-gate-top``), and the soft outputs keep their latency of 34 and 33 cycles. The
hand-off views keep their names.

Power. Release 2.0 gates the top's registers by group (plan, Release 2.0) and holds the SRAMs' read enable low except
on reads. At the typical corner it takes 69.29 mW at the workload and 6.88 mW with idle tracks, against 88.2 and
22.95 mW in release 1.2 (runs 031 and 027). The supply grid and its pins are as before.

Spare cells. Both levels carry spare cells for metal-only changes: groups of 13 cells (two ``nand2_2``, two
``nor2_2``, two ``inv_2``, two ``buf_2``, a ``buf_4`` for a new clock leaf, a ``mux2_1``, an ``a21o_1``, an
``a21oi_1`` and a scan flop ``sdfrbpq_1``, the design's only kind of flop), each with its own five tie-low cells and
a tie-high. The partition has 15 groups in a 5 by 3 grid; the top has 34: a 4 by 5 grid in the east column
(``u_spares_east``), two beside each partition's pins in the trunk channel (``u_spares_trunk``) and one in the middle
of each SRAM pin channel (``u_spares_channel``). ``make check-spares`` reports the count and the largest distance
from any logic cell to a spare of each kind, along the axes. Spares are named ``*u_spares*``, placed fixed before the
clock tree, kept from every repair step, and off the scan chains, with their inputs tied and their outputs open.

A metal-only change uses them so: cut the tie connection of each input that the fix needs, connect those inputs and
the spare's output by new wires and vias on the routing layers, and leave the rest tied. A spare flop needs a clock:
connect the group's ``buf_4`` to the nearest twig of the right clock tree as a new leaf (the tree's leaves are full at
the kit's fanout limit of eight), drive the flop's clock from it, and its reset from the level's reset trunk. Timing,
DRC and LVS are then signed off again on the changed layout.

Release 2.1
-----------

Release 2.1 replaces release 2.0 in place, as a metal-only change of both levels. Its soft codes differ from release
2.0's in one case alone: a detected output of reliability 0 reads ``000001`` or ``100001`` where it read ``000000`` or
``100000``. ``000000`` is now an erasure or a pass's padding, and the decoder can count a dropout's erasures as the
run of ``000000`` between two detected outputs (see Erasures). Latency, valid bits, ``SYMBOLS``, ``SEG_VALID`` and
every register of the ring are as in release 2.0.

Masks. Release 2.1 changes Metal1, Metal2, Metal3, Via1 and Via2 at both levels. Every cell stands where release 2.0
placed it, fill cells included, so the base layers are release 2.0's, and Metal4, Metal5, Via3, Via4, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged, as sign-off's frozen check shows against release 2.0's routed DEFs
(runs 033 and 034). The partition uses 5 spare cells of its group 3 and the top 7 of its east group 11; 190 and 435
spare cells are left (``make check-spares``).

Hand-off views. The names and formats are release 2.0's; ``make handoff-2.1``, at release 2.1's commit, writes them
into ``build/handoff_eco21`` and checks them (8 of 8 view checks pass, run 034). Both LEFs have release 2.0's pins and
obstructions (``flow/eco21/compare_lef.py``); the partition's lists its supply pins first. In the partition's
Liberty views the setup arc from ``rst_n`` grows by 0.467 ns at the slow corner, since ``rst_n`` now also reaches bit
0 of the soft-output register through the spare ``a21o`` and ``mux2``; it stays inside ``rst_n``'s budget, and the
clock latency is unchanged (slow 1.209 to 1.328 ns). The top's Liberty values at the slow and typical corners move
by 0.3 ps at most, and at the fast corner some tables of both levels have other index points.

Release 2.2
-----------

Release 2.2 replaces release 2.1 in place. Both levels are laid out again from RTL in release 2.0's outline and
floorplan, with release 1.2's ports, pin shapes, pin order and die outline, which the top's sign-off checks against
the footprint DEF as before. Every mask changes. Soft codes, latency, valid bits and registers are release 2.1's.

Only an ``srst_n`` asserted alone, during a pass with priors, behaves differently. The registers that feed ``rt_valid``
and ``rt_data`` take the reset on an sclk edge, so those pins, like the soft outputs, change only at dclk edges when the
reset is asserted. ``prior_ready`` falls with the assertion itself, at any point of a dclk cycle, so the decoder must
treat that fall as asynchronous, and the decoder's word at the next dclk edge is not taken. The word offered at that
edge is lost with the pass either way. The word registered at the first dclk edge after the assertion is either the one
that was due, complete, or none, and from the second edge on ``soft_valid`` and ``rt_valid`` are 0, as the ports and
registers document gives in its Resets table. A decoder that samples ``rt_valid`` and ``rt_data`` without a synchronizer
relies on this.

Timing and power at the top are those of run 035: setup +0.043 ns at the slow corner, hold +0.135 ns at the fast
corner, 69.33 mW at the workload at the typical corner (release 2.1: +0.070 ns, +0.116 ns, 69.29 mW). The supply
grid and its pins are as before. The partition has 195 spare cells and the top 442, all unused.

Hand-off views. The names and formats are unchanged, and ``make handoff check-views`` writes and checks them (8 of 8
view checks pass, run 035). The new stitch ends scan chain 15 on a ring output register on rclk. In the functional
mode ``scan_out[15]`` is then held by the rclk-to-sclk maximum delay, which ignores clock latency, and the top's
Liberty arc for it carries the top's rclk latency, so a timer reading the view finds about 3 ns less slack on that
output than the netlist gives (1.31 against 4.38 ns at the slow corner). ``scan_out`` carries no functional data in
that mode.

What the chip must guarantee
----------------------------

* sclk and dclk from one generator, dclk sclk divided by two and edge-aligned within 0.2 ns at our pins, in every
  corner. The handoff's hold margins (0.13 ns at the fast corner in run 014, with the 0.2 ns already counted) assume
  it.
* The resets asserted and released as given above, and no ring request while an earlier one is outstanding.
* In shift, ``scan_mode`` and ``scan_en`` high and the three resets held high, so that the synchronizers are
  bypassed with reset inactive.
* Quiet functional inputs in shift. ``smp_data``, ``smp_valid``, ``prior_data``, ``prior_valid``, ``ring_in_data``
  and ``ring_in_frame`` must be held steady, because the registers behind them run on tclk and are timed against
  steady inputs only. The functional outputs toggle as the chains shift and must be ignored.
* The functional clocks stopped low before ``scan_mode`` changes, sclk and dclk after a dclk fall, so that the clock
  muxes switch without an edge.
