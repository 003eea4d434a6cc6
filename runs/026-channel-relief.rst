Run 026: the top's ECO routes once the pin channels are relieved; first sign-off of release 1.2's top
=====================================================================================================

Runs 022 to 025 stopped in detailed routing at the east mouth of the SRAM pin channel between track 2's and track 3's
SRAMs. This run found why, changed the ECO stage, and took release 1.2's top through the whole stage and a first
whole sign-off (signoff 1.6d), which failed on a mistake of the stage that is fixed in run 027.

The mouth
---------

Counted on release 1.1's routed top (``build/flow/yachats_tr/def/eco/6_final.def``), the wires that cross the line
x = 1,826 um between y = 1,312 and 1,352 um, the channel's east mouth, are 88 on Metal3 and 88 on Metal5, with about
95 tracks on each in the 40 um, and 25 and 27 wrong-way pieces on Metal2 and Metal4: 225 nets. The west mouth
(x = 1,045 um) carries 188. Over the SRAMs Metal5 is nearly empty: 10 and 12 wires cross x = 1,500 um over track 3's
first SRAM and track 2's last. The other channels' east mouths carry 137 to 191 nets.

The edit brings 24 new signals into that channel, the pack registers' new selects and data, and no placement of the
new cells lowers that: duplicating the cones that drive them into the channel would need 36 to 42 inputs from the
east column. A trial with a minimum-cut placement of new cells into the channels (46 cells) left 20 of the edit's
nets across the mouth and raised the global-route overflow inside the channel from 32 to 190.

Of the nets across the mouth, 119 join the channel to the east column and 87 join it to the neighbouring channels.
Among the first are the outputs of 33 buffers that release 1.1's repair had put in the channel on nets that only pass
from a partition to the east column: input from a partition pin, every load east of the column. Each such buffer
takes a track through both mouths.

Channel relief
--------------

The edit stage (``flow/eco/eco12_yachats_tr_edit.tcl``) now moves those pass-through buffers, in each channel that
the edit brings new nets into, to the trunk channel beside the partition pin that they serve, with the antenna cells
beside their inputs: 140 buffers and 71 antenna cells. Their nets and sizes stay. The edit's own 40 buffers for new
east loads of a partition output go there too: placed among their loads, they left the partition pins driving a wire
across the whole column (0.19 pF, a slew of 1.2 ns at ``u_track2/buf_valid``), which cost the writers' new paths up to
0.6 ns.

Global-route guides across the east mouth between tracks 2 and 3 (x = 1,826 um):

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets
     - Overflow of the incremental global route (whole die)
   * - Release 1.1's routed top
     - 201
     - (routed)
   * - Run 025's edit
     - 212
     - 570
   * - Edit with the relief
     - 198
     - 397

The detailed route of the edit with the relief ended with no violation and no antenna violation in one call of 2.7
minutes (trial, 8 threads), against 598 violations after 34 minutes in run 025.

Clock twigs
-----------

With the route clean, sclk's skew came out at 1.114 ns over all sinks (limit 0.8): new leaves under the twig
``clkbuf_eco12_twig_10`` reached 3.18 ns at the slow corner. The twigs stood among their leaves, so their feeds
drove wires of up to 270 um to them, and ``clkbuf_7_26__f__01121_``'s output moved from 2.247 to 2.599 ns for its
old sinks too. A twig now stands beside its feed's loads and drives the long wire itself, and the feed is chosen on
its arrival plus the twig's and leaf's median delays and an allowance of 0.2 ns, measured from the twigs' chains
(0.45 to 0.64 ns from the twig's input to its latest register). A second placement fix put twigs on one feed beside
the previous twig's leaves rather than the feed's own loads (one trial had three twigs on a ``sg13g2_buf_1`` feed).
After both, the trial's skew was 0.733 ns.

The stage through make
----------------------

``make eco12-yachats_tr`` (commit 57b96dc, with the setup sessions sizing to 0.05 ns) gave a clean route in one call,
sclk skew 0.747 ns and setup -0.534 ns after the edit; the skew step resized 25 clock buffers and the setup session 41
cells, which left +0.046 ns, under the ECO table's 0.05 ns margin. With the sessions sizing to 0.1 ns the stage ended
at +0.106 ns setup and 0.065 ns hold (fast corner), skew 0.747 ns and check-layout PASS.

First sign-off of release 1.2's top
-----------------------------------

``signoff run signoff/yachats_tr_eco12.toml`` on that layout::

    SIGNOFF FAIL yachats_tr_eco12 (not signed off): 24 passed; failed: gatesim, equiv, rtl, frozen, power, ir, clocks, record; not applicable: rebuilt, faults

drc (2,521 s), lvs, routing, antenna, placement, slack (42 of 42), electrical, bench, coverage, mutants, crossings,
macros, grid and goals passed. The failures:

- equiv: 68 of 7,398 registers' next states differ from the synthesised netlist, 64 of them whole byte lanes of the
  writers' ``pack_q``; rtl, gatesim (``BENCH FAIL at cycle 8035: pass 0: TRACK_STATE bits 11:8 are 10, model 8``),
  power and ir (whose workload simulation fails) follow from it. ``flow/eco/netlist_patch.py`` run on the final
  netlist against the new synthesis found 18 cells, 65 pins, one register and 33 removals still to edit. The cause was
  the stage's fanout trees: a last load that found no net of the tree with room went onto the tree's root, which is
  the complement of the load's own net where the tree has an inverter on the way, so ``eco12_g103/B`` took
  ``fill_q[2]`` for ``_04920_``, its complement. Runs 022 to 025 never reached the check.
- clocks: 24 register clock pins with 243 ps of slew at the typical corner (limit 150), under new leaves of
  ``sg13g2_buf_2`` over eight spread registers.
- frozen: 53 placement changes beyond the except list, release 1.1 cells moved by up to 6 um. The skew step, the
  flow's ``route_eco.tcl``, legalizes the whole design after resizing clock buffers.
- record: ``runs/signoff.csv`` had no row for the configuration.

Changes for run 027 (commit 6bac9be): the last load goes back to its own net; new clock leaves are at least
``sg13g2_buf_4``; ``flow/eco/eco12_skew.tcl`` runs the skew step with every cell that keeps its size held; the edit
stage writes its netlist and runs ``netlist_patch.py`` against the new synthesis, failing unless nothing is left to
edit (it failed on this run's layout and passed on the fixed edit, 18,434 sinks proved equal); the frozen except list
also takes the cells that the sessions resized and the legalizer moved, from the start and final DEFs, and fails on
any other moved start cell.
