Run 025: the engine's marker compare moved one cycle later
==========================================================

Run 024 showed that the engine compared the fed byte with the marker in the same cycle as the read word's byte
select, behind the 6.6 ns that the select takes in the routed top, and missed setup by 2 ns at ``x0_valid_q``,
``sample_fed_q`` and ``free_step_q`` whatever the layout did. The RTL patch (commit 2b2de1e) now registers every fed
byte into ``x0_q`` with ``x0_valid_q`` set, as release 1.1 did, and tells a marker from ``x0_q`` in the next cycle: a
sample is ``x0_valid_q`` with ``x0_q`` not 0x80, a free step is ``x0_valid_q`` with ``x0_q`` equal to 0x80 once a
sample has been fed. ``sample_fed_q`` is set from the sample in ``x0_q``, a cycle later than before, which still
covers exactly the samples fed before the byte now in ``x0_q``, stalls included. Every cycle of the engine's pipeline
is as before, and ``free_step_q`` is gone.

.. list-table::
   :header-rows: 1

   * - Check, on release 1.2's patched sources
     - Result
   * - ``make eco12-bench``
     - PASS, twelve runs at the top; soft_per_kcycle 990, rt_pass_cycles 6176, latency_cycles 34, rt_aligned_pct
       93.1, as in run 021
   * - ``make eco12-faults``
     - the unchanged RTL passes, 14 of 14 faults caught at the same lines as in run 021 (fault 04, a marker before the
       first sample stepped, rewritten for the new line)
   * - ``make eco12-against-1.1``
     - ``BENCH FAIL at cycle 2739: pass 0 (track 1) output 490 is 1f, model 30``, as before
   * - ``make eco12-mutants``
     - top: lines 99.4%, branches 98.4%, mutants 96.7%, control 100%, survivor 6 as before; partition as before
   * - Synthesis of the patched top
     - 702,454 um2 after the scan swap, 30,583 logic cells
   * - Edit list against release 1.1's routed top
     - 3,557 cells, 997 registers, 15 changed registers, 453 moved pins, 285 removed; self-check PASS on 18,434
       sinks

``x0_valid_q`` now keeps release 1.1's next state, so the ECO no longer changes that register, and the compare reads
``x0_q`` in the east column. The edit's incremental global route left an overflow of 570.

The stage then ran on the new list (``make eco12-yachats_tr TOOL_THREADS=8``, started at commit 2b2de1e). Its detailed
route took 34 minutes over four calls (684, 598 and 598 violations after the second to fourth) and stopped with
598 violations and 13 antenna violations, against 52 and 25 in run 024. Nearly all lie again at the east mouth of the
channel between tracks 2 and 3 (x = 1,700 to 1,850 um, y = 1,300 to 1,350 um), mostly on Metal4 and Metal5. The
router's outcome at that mouth varies between edits of nearly the same size, so the mouth itself, not the marker
compare, is what stops the route now. Nothing after the edit ran.
