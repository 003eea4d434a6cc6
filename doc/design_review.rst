Design review
=============

The plan was reviewed against the requirements before design work started. Each finding below gives the failing case
that was shown, its severity, the fix now in the plan or the reason for none, and the test or run that covers it.
Bench runs are the ``+test=`` runs of the top-level testbench (``tb/``). A second reading of the plan found the cases
R1 to R4, listed after the first review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR1
     - serious
     - A full segment gives 6,052 to 6,113 symbols, which the decoder can't know. At +0.5% speed the engine would wait
       for a prior that never comes, at -0.5% surplus priors would open the next pass, and an odd count would leave half
       an ``rt_data`` word for the next pass.
     - The request carries an even N; exactly N outputs are emitted, padded or cut; ``prior_ready`` falls after N
       priors.
     - Bench runs ``speed_fast`` and ``speed_slow``: a pass at each extreme, then a second pass whose first priors and
       outputs are checked against the model as its own.
   * - DR2
     - serious
     - The decoder stops sending priors, or ``drst_n`` alone is asserted in mid-pass. The engine would stall for ever
       with its track frozen.
     - Abort command, stall limit and abort on ``drst_n``; each empties the FIFO, releases the track and sets a flag.
     - Bench runs ``early_end`` (priors stopped beyond the stall limit, an abort, the queued pass started right after
       the acknowledge) and ``reset_dclk`` (``drst_n`` alone in mid-pass, then the queued pass checked against the
       model).
   * - DR3
     - serious
     - A request soon after ``srst_n`` reads words never written; soon after a resume it splices new samples onto old
       ones; a freeze just after a word fills blocks its write.
     - The writer counts valid words since reset or resume and the segment is those words only; the freeze waits for
       an empty pack register and latches the segment.
     - Bench runs ``reset_sclk`` (a case replayed from its first line in the first accepted cycle after ``srst_n``,
       over stale SRAM words), ``retime`` and ``speed_fast``/``speed_slow`` (requests soon after a pass ends).
       ``check-reset``: the four-state reset simulation of the RTL and both netlists, no control output unknown.
   * - DR4
     - serious
     - At +0.5% speed the proportional term after a dropout can take the advance above one symbol, so the accumulator
       wraps twice and every later prior slips by one.
     - The advance is clamped to 0 .. 65535, below one symbol.
     - Bench run ``speed_fast`` (phase step and dropouts at +0.5%), compared with the model cycle for cycle.
   * - DR5
     - serious
     - ``clk`` and ``rst_n`` on the partition's west edge would need 1,300 um of unbuffered wire in a channel, whose
       delay drifts between corners against the cells'.
     - ``clk`` and ``rst_n`` sit at the middle of the partition's east edge, facing the trunk.
     - CI floorplan check (pin sides); ``check-flat-timing`` across the levels at every corner and in both modes,
       passing on run 009's layouts (func setup +0.300 ns at slow, hold +0.100 ns at fast).
   * - DR6
     - serious
     - Per-SRAM address, write-data and read registers would fill 85 to 92% of a pair channel, and the platform's
       40 um halo would leave no rows.
     - One pack, one address and one read register a track, behind a three-way mux; halos of a few microns on pin
       sides and 10 um between backs.
     - Run 003 (top placement on six facing pairs with 4 um pin-side halos) and the floorplan check of keep-outs; the
       checkpoints, which the channels cannot hold, are placed in the east column.
   * - DR7
     - serious
     - With a realistic clock slew the SRAM needs about 1 ns of hold at the slow corner; with the clock 0.5 ns early
       and no delay cells, ``A_DIN`` misses by about 0.3 ns.
     - SRAM clock advance within the 0.8 ns skew; delay cells on each track's address and write-data buses ahead of
       their fan-out.
     - Run 009: the top's sign-off hold passes in both modes at every corner (+0.097 ns func fast, +0.107 ns shift
       fast), with delay cells on each track's address and write-data buses; ``check-layout`` reports hold-buffer
       area by level (0.38% and 1.62%).
   * - DR8
     - serious
     - ``rrst_n`` alone while the sclk side commits a ring write would clear the held address and data; ``srst_n``
       alone during a read would return a reset value with a success code.
     - Holding registers have no reset; the node watches the synchronized sclk reset until it answers and reports
       status 1.
     - Bench runs ``reset_ring`` (``rrst_n`` swept across a write, first frame in the first cycle after) and
       ``reset_sclk`` (``srst_n`` during a read answers status 1; pulses swept against reads).
   * - DR9
     - minor
     - ``drst_n`` alone could clear the prior input register in mid-cycle on a path timed as synchronous; ``srst_n``
       alone could give a false ``soft_valid``.
     - Registers between sclk and dclk reset synchronously from their own domain, and each side ignores the other
       during its reset.
     - Bench reset runs: each of ``drst_n`` and ``srst_n`` alone in mid-traffic, checking that no false valid appears.
   * - DR10
     - minor
     - A rule for a read meeting a write could never fire, and its logic would be untestable.
     - Removed: a track's SRAMs are written only while it records and read only while it is frozen.
     - The coverage check, in CI: 99.6% of lines and 98.6% of branches at the top (run 009), the writer and engine
       included.
   * - DR11
     - minor
     - The plan's own mix gives 21.4 um2 a cell, not 20, so the partitions and die were too small.
     - Sizes recomputed: partitions about 1,400 by 420 um, die about 2,900 by 1,820 um, hold budgets 27,400 and
       29,100 um2.
     - First synthesis cell counts in ``runs/`` and the utilization check at each level.
   * - DR12
     - minor
     - One prior a ``prior_data`` word would halve the prior rate and double the pass.
     - Two priors a word, both written in one FIFO write.
     - Workload's ``FIGURE rt_pass_cycles``: 6,176 against the 6,200 goal.
   * - R1
     - serious
     - The engine started from the integrator alone at an unrelated phase, so it could pull in one symbol off and add
       every prior to the wrong symbol.
     - Checkpoints of phase, integrator and symbol number every 64 words; a pass starts at the oldest checkpoint in the
       segment and reports its first symbol number.
     - Bench runs ``workload``, ``segments`` (full passes on every track from checkpoints 0, 1, 2 and 7) and
       ``retime``: ``SEG_SYMBOL`` and the pass outputs compared with the model.
   * - R2
     - serious
     - After an early end the decoder, told only over the ring, would send the rest of the old priors into the next
       pass; in a short segment surplus priors were never removed.
     - The engine stays idle with ``prior_ready`` low until a ring acknowledge; one prior is taken and discarded for
       each padding output.
     - Bench runs ``early_end`` and ``reset_dclk`` (``prior_ready`` low until the acknowledge) and ``speed_fast``
       (short segment with exactly N priors taken).
   * - R3
     - serious
     - Samples stopping part-way through a word would leave a request unserved for ever.
     - After 64 cycles the partial word is padded and written, the track freezes, and the count of real samples stops
       the pass there.
     - Bench runs ``retime``, ``speed_fast`` and ``speed_slow`` (partial words padded after the timeout).
   * - R4
     - serious
     - The samples may change 0 ns after the edge at the top's pins, but the top's tree reaches a partition's ``clk``
       about 1.3 ns later at the slow corner, and the top has no room for delay cells on the west edge.
     - The partition's constraints set the samples' minimum input delay to minus the top's latency to ``clk``, so that
       hold is fixed inside the partition.
     - Partition constraints (``constraints/track_channel/func.sdc``); run 006 (partition hold at every corner with
       that minimum delay; run 009 again) and ``check-flat-timing``, whose hold passes at every corner on run 009's
       layouts.

Review of the loop and clock-gate change
----------------------------------------

The change of the timing loop (rounding to nearest, KI 13, a phase accumulator that runs through dropouts) and the
live channel's datapath clock gate was reviewed from the requirements and the changed plan alone, before the RTL was
accepted. The findings C1 to C14 follow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Finding
     - Disposition
     - Test or run
   * - C1
     - must fix
     - With the gate closed through reset, registers that clear on a clock edge would stay stale or unknown.
     - Every gated register has an asynchronous reset, so the gate takes no part in reset. The soft-output register,
       which resets on an edge, stays on the free clock.
     - Bench runs ``reset_sclk`` and ``dropouts_slow`` (samples stop before ``srst_n`` falls and resume in the first
       cycle after it; ``drst_n`` with samples in the first cycle after release); the mutant that removes
       ``product_valid_q``'s reset is caught (run 013); ``check-reset`` on RTL and netlists.
   * - C2
     - must fix
     - The chosen loop misses its own acceptance by one or two events in a thousand.
     - Not fixed. KI 12 against 13, KP 3 and 5, wider integrators, a hold of the integrator after a dropout and a
       lock-gated integrator were tried in the model and did no better. Listed in ``signoff/pending`` with its figures.
     - ``model/loop_check.py`` (run 010): 2 of 948 events missed at 16 seeds, 5 of 3,807 at 64 seeds, no wrong-sign
       end in either.
   * - C3
     - must fix
     - The lock rule takes phase error to the nearest symbol, so it cannot see a cycle slip.
     - The loop check counts slips in lock between neighbouring interpolants. Slips across a dropout are not defined
       while lost symbols are not reported (C4).
     - ``model/loop_check.py``: no slip with the new loop, one with the first design's settings (run 010).
   * - C4
     - should clarify
     - Symbols lost in a dropout are neither output nor counted, so the decoder cannot tell how many were lost.
     - Unchanged from the first design, which also emitted nothing for a dropout. Release 1.1 closes it: every lost
       symbol that the accumulator steps over leaves as an erasure (see the review of the erasure change below).
       Lost symbols are still not counted in ``SYMBOLS``.
     - Bench run ``erasures`` (run 018).
   * - C5
     - must fix
     - The engine reads the buffer without the dropouts, so its accumulator still sees a phase jump at each one.
     - Closed by release 1.2: the buffer records a marker byte for each step that the live accumulator takes
       without a sample (samples are clamped to -127..127 to free the code), and the engine steps its own
       accumulator at each marker.
     - Bench run ``retime_dropouts`` (run 021), which fails on release 1.1's RTL.
   * - C6
     - should fix
     - The first interpolants after a dropout use window samples from before it, and their timing errors disturb the
       carried phase.
     - Not changed. The loop check's figures after each dropout include the effect (slowest relock 289 symbols).
     - ``model/loop_check.py`` (run 010).
   * - C7
     - should clarify
     - The 64-cycle rule is untested at its edge, and beyond it the phase is lost.
     - Gaps of 63, 64, 65, 66 and 100 cycles added around the edge. Beyond 64 cycles the track counts as stopped and
       re-acquires, as the plan states.
     - Bench cases ``dropouts_slow`` and ``dropouts_fast`` (run 013); ``check-gate`` compares every gated edge with
       the plan's rule in all bench runs.
   * - C8
     - should clarify
     - The integrator settles at -310 and +410 rather than the +/-324 that the speed needs, which leaves about 100 LSB
       below its limit at +0.5%.
     - Recorded in the plan. A wider integrator changed nothing in the loop check.
     - ``model/loop_check.py --integ-limit 767`` (run 010).
   * - C9
     - note
     - Halves round upward, which is not symmetric.
     - Accepted: the remaining bias is 1/32 LSB an update against the half LSB of the first design.
     - ``tests/model`` (rounding against the RTL's carry form).
   * - C10
     - must fix
     - The gate's enable comes straight from ``smp_valid`` and must meet the latch gate's setup and hold.
     - The path is timed as a clock-gating check at every corner.
     - Sign-off ``slack`` on the partition: ``u_datapath_gate`` enable from ``smp_valid``, setup +0.718 ns at slow
       and hold +0.300 ns at fast (run 014).
   * - C11
     - should clarify
     - Data crosses between the gated and free trees, which may cost skew and hold.
     - Both branches are built as one tree from ``clk``.
     - Sign-off ``clocks`` (skew within 0.5 ns) and hold at every corner in both modes; ``check-scan`` shifts every
       chain on the routed netlists (run 014).
   * - C12
     - should clarify
     - The rule for a ``GAIN`` write with the gate closed is incomplete.
     - The plan now states that such a write opens the gate for one edge and the accumulator reloads its own value.
     - Bench case ``dropouts_slow`` (``GAIN`` and ``NOMINAL`` written and read back with the gate closed).
   * - C13
     - should clarify
     - KI 13 slows the loop's answer to a speed change, and the acceptance has static speeds only.
     - The loop's delay from interpolant to phase correction is measured again on the new RTL and netlists against
       the 18-cycle limit. A speed ramp is not in the acceptance.
     - Hold report, latencies measured in simulation (run 014); speed ramps not run.
   * - C14
     - note
     - No register shows the gate state or lost symbols.
     - Not added. The gate is checked by ``check-gate`` in simulation.
     - ``check-gate``.

Review of the erasure change
----------------------------

Release 1.1 emits an erasure for every symbol instant that the accumulator steps over without a sample. The changed
plan was reviewed against the requirements alone, by a reviewer with no part in the change, before any of it was built.
Its findings E1 to E5 follow. The plan's rule at the gate's 64-cycle edge, the drain of the delay line, the reset case,
the handoff's rate and the area were worked through and found right.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - high
     - A detected bit 1 with reliability 0 reads ``000000``, like an erasure. After a dropout of 2 cycles the decoder
       may see three zeros in a row and cannot tell whether two or three are erasures, so it cannot count the erasures
       of a dropout from the ports.
     - Not fixed in releases 1.1 to 2.0, whose ports kept every detected value. Fixed in release 2.1 as a metal-only
       ECO: a detected output of reliability 0 leaves as reliability 1 with its decision, so ``000000`` stands only
       for an erasure or a pass's padding (plan, Release 2.1 as a metal-only ECO; review K1 to K12). Closed, with the
       limit of K3 on ``rt_data``.
     - Bench run ``erasures`` tells them apart by the model's record and checks both kinds. On release 2.1 its last
       session counts each dropout's erasures from the ports alone on ``soft_*`` and ``rt_*``, and fails on release
       2.0's RTL.
   * - E2
     - medium
     - A pass over a segment with a dropout of 40 cycles: the engine is left 0.6 symbol from the live accumulator and
       settles on the neighbouring instant, so its outputs after the dropout are offset by one from the live detected
       ones. The plan claimed they line up.
     - In release 1.1 the plan said that a pass lines up with the live stream only up to the segment's first dropout.
       Release 1.2 closes it: a pass replays each dropout's steps with their erasures, and its k-th output stands for
       the live stream's k-th valid output of the segment while the two loops stay within half a symbol (P4).
     - Bench runs compare every pass bit for bit with the model, passes over dropouts included; run
       ``retime_dropouts`` measures the alignment (``rt_aligned_pct`` 93.1, run 021).
   * - E3
     - low
     - A ``NOMINAL`` write during the drain reaches the advance at a drain edge, where release 1.0 took it when samples
       resumed, so the first interpolants after the next sample can differ.
     - Stated in the plan and the ports document as the rule: the advance follows ``NOMINAL`` at every edge that the
       gate passes, drain edges included.
     - Bench run ``erasures``: dropouts of 65, 92 and 93 cycles on every track at both speed extremes. In release 1.1 a
       ``NOMINAL`` or ``GAIN`` write that lands in a drain was not tested: a ring write lands somewhere in a window of
       about 170 cycles, which the 28-cycle drain cannot hold. Release 1.2's bench run ``retime_dropouts`` writes
       ``GAIN`` and ``NOMINAL`` while the erasures of a 300-cycle dropout drain, each after a read that times the
       ring and before a read of the value written, and checks the outcome against the model (run 021).
   * - E4
     - low
     - Text left from release 1.0: ``PHASE`` "advances until the gate closes", the gate "open 64 cycles", the
       65-cycle row said the gate holds the edge.
     - Reworded in the plan and the ports document.
     - Documents only.
   * - E5
     - low
     - The ECO's cell count left out fanout buffers for 28 new loads on the clock, scan enable and reset, the hold path
       from ``smp_valid`` through ``running`` to the first stage, and how the flops join the scan chains.
     - The plan's derivation now has up to 15 buffers and 33 hold and repair cells (at most 90), and says where the
       flops join the scan chains.
     - Frozen check and the goal ``cells_added`` in the partition's ECO sign-off; ``check-scan``.

Review of the re-timing change
------------------------------

Release 1.2 makes a re-timing pass replay the live accumulator's steps through each dropout. The changed plan was
reviewed against the requirements alone, by a reviewer with no part in the change, before any of it was built. Its
findings P1 to P7 follow. The step count of a dropout against its markers (1, 63, 64, 65 and 300 cycles), the 28-cycle
capture of the valid-output count, the count of 2 after reset, the armed checkpoint, the freeze at an aligned pointer,
the capacity and pass length, and the order of priors were worked through and found right.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - high
     - The plan named the ECO of release 1.2 without a section on it, while release 1.1's section said the top's skew
       and setup margin left no room for new sclk sinks. The change needs about 990 new flops, and the checkpoint
       counts in the plan's tables were stale.
     - Section Release 1.2 as an ECO added: the cells by part, where they are placed, their clock leaves and scan
       chains, and the figures before and after. The tables give the fifth checkpoint value.
     - Frozen check and the goal ``cells_added`` of the top's release-1.2 sign-off; ``make eco12-checks``.
   * - P2
     - high
     - A pass with priors whose first output is an erasure: the erasure reaches the prior stage before the first prior
       is in the FIFO. If only an interpolant waited for a prior, the erasure would take none, and every later prior
       would meet the wrong symbol, with one prior left over for the next pass.
     - Every output that takes a prior (interpolant, erasure or padding) stalls the engine on an empty FIFO. The plan
       said so only for interpolants.
     - Bench run ``retime_dropouts``: passes with priors over dropouts, and an erasure that meets an empty FIFO.
   * - P3
     - high
     - The count behind ``SEG_VALID`` runs from ``srst_n``. A decoder reset alone (``drst_n``) drops the outputs that
       arrive while it lasts, about 24 for a 10-cycle reset, and the decoder cannot count them; after ``srst_n`` alone
       the decoder sees only a gap in the outputs.
     - Not fixed. The plan and the ports document say that the decoder counts from ``srst_n``, which the chip's reset
       control asserts, and that after a decoder reset alone passes cannot be placed until the next ``srst_n``. A count
       that restarts with ``drst_n`` would have to be kept on dclk behind the pair registers. Open.
     - Bench run ``retime_dropouts`` checks ``SEG_VALID`` against the model's count, which includes the outputs lost
       in its ``drst_n`` case.
   * - P4
     - medium
     - After a dropout of 300 cycles both accumulators resume 0.485 symbol from the signal's phase at -0.5% speed, in
       the detector's dead zone, so the engine's loop and the live loop can settle on neighbouring instants and the
       count differs by one for the rest of the segment. The plan claimed alignment without this condition.
     - The plan states the case, and the model's alignment study and the bench measure how often outputs line up.
     - ``model/alignment_study.py``; ``FIGURE rt_aligned_pct`` of run ``retime_dropouts``.
   * - P5
     - medium
     - A dropout of one cycle after every sample leaves 3,072 samples in a full buffer, against the requirements'
       6,144.
     - Stated in the plan as a departure, with its reason: each marker stands for a step that the pass must replay,
       and the word has no spare bit.
     - Bench run ``retime_dropouts``: a buffer filled with one-cycle dropouts, and one more.
   * - P6
     - low
     - The plan said in one place that the writer pads a partial word after 64 cycles in general. Padded while
       recording, the zeros would read as samples.
     - Padding happens only on the way to a freeze, as before. The sentence is corrected.
     - Bench run ``retime_dropouts``: a 300-cycle dropout that leaves a partial word while the track records.
   * - P7
     - low
     - No test of ``TRACK_OFF`` while recording, of a freeze less than 28 cycles after a checkpoint, of a sample of
       -128 in a pass, or of P2's case.
     - Added to the bench.
     - Bench run ``retime_dropouts``.
   * - C5, E2
     - must fix, medium
     - A pass lined up with the live stream only up to the segment's first dropout.
     - Closed by release 1.2: the pass replays the dropouts' steps and gives the live stream's erasures.
     - Bench run ``retime_dropouts`` (run 021: passes on release 1.2, fails on release 1.1).

Review of release 2.0
---------------------

Release 2.0 folds releases 1.1 and 1.2 into the sources and lays both levels out anew, with clock gates at the top,
the SRAMs' read enable, spare cells and wider shared SRAM pin channels (plan, Release 2.0). The changed plan was
reviewed against the requirements alone, by a reviewer with no part in it, before the gates and spares were built.
Its findings G1 to G10 follow. The enables of the pack lanes, the writer state, the read register and ``SEG_VALID``
were traced through a freeze, a release, a timeout, markers and a drain and found to cover every change. The vertical
budget of the SRAM column, the track pitch and the insertion delay were found right.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - high
     - The plan counted about 4,000 fewer tree sinks at 1.55 uW each. Release 1.2's sclk tree feeds only about 2,300
       sinks directly, so at that figure the gates save 3.1 mW of tree power, and idle power comes to 8.35 mW against
       the target of 7.5 mW.
     - The per-sink figure was wrong, not the tree's power: 7.35 mW over about 2,300 sinks is 3.2 uW a sink, and
       about 1,900 of them go behind gates, 6.1 mW at idle and 4.7 mW at the workload. The plan now derives both
       from the sink count, gives 73.5 and 5.4 mW with margins of 4.5 and 2.1 mW, and names the re-timing registers
       as the next group to gate.
     - The power estimate of the trial placement; sign-off's ``power_mw`` at both levels; ``make power-idle``.
   * - G2
     - high
     - A register behind a gate with a synchronous reset or clear would keep its value while its domain is in reset,
       if the reset were not in the gate's enable (the case worked: an sclk reset in a pass with priors).
     - The plan's rule now names synchronous resets and clears among the changes that an enable must cover. The
       gated registers of release 2.0 have asynchronous resets only, and the engine's enable covers its clears
       (``start``, ``finish``, ``acknowledge``).
     - ``make check-gate-top``: every register of the top against release 1.2's in every cycle of the reset runs
       ``reset_sclk``, ``reset_dclk``, ``reset_ring`` and of ``erasures`` and ``retime_dropouts``.
   * - G3
     - high
     - If the count slots' data were ANDed with the checkpoint save strobe, a slot written 28 cycles after its save
       would load 0, and so would ``SEG_VALID``'s waiting write.
     - Each bus is ANDed with exactly the strobe under which its registers load: the slot values with
       ``checkpoint_save``, the counts with ``valid_write``. ``SEG_VALID`` reads the count itself.
     - ``make check-gate-top``; bench run ``retime_dropouts``, which checks ``SEG_VALID`` against the outputs
       received, a freeze within 28 cycles of a save included.
   * - G4
     - high
     - One tie-low cell drove 25 inputs of a spare group, against the kit's fanout limit of 8, and the repair steps
       are told to leave spares alone.
     - Five tie-low cells a group, each driving at most seven pins, and a tie-high for the flop's reset.
     - Sign-off's ``electrical`` check at both levels; synthesis adds no buffer on the tie nets.
   * - G5
     - medium
     - The SRAM clock advance takes 0.5 ns of the 0.8 ns skew, and the writer's state gate mixed registers in the pin
       channels with registers in the east column, up to 800 um apart, so its subtree could not be short.
     - The writer's SRAM port and read bank registers have a gate of their own (``u_port_gate``). The resizing step
       after the route stays as a fallback, reported with the skew before and after if a layout needs it.
     - ``make check-layout`` on the tree as built; the run record of the first routed top.
   * - G6
     - medium
     - The plan did not say how a scan chain passes between a gated branch and a free one.
     - A gated branch is part of its clock's tree (in ``shift`` every gate is open), so chains pass without a lockup
       latch, and shift-mode hold on such steps is repaired and counted in the hold cells.
     - ``make check-scan`` (shift through every chain at tclk); sign-off's ``slack`` in ``shift`` at the fast corner;
       the hold report.
   * - G7
     - medium
     - The 10 um strip west of the partitions is about 1,000 um from the top's nearest spare, distances were given
       in straight lines, and spares in the pin channels broke the channels' own rule.
     - The strip holds only the sample port buffers, and the sample paths are served by the partitions' spares. The
       plan gives distances along the axes, and states the pin-channel groups as an exception.
     - ``make check-spares``, which measures along the axes and leaves the strip out of the top's figure.
   * - G8
     - medium
     - A spare flop cannot be clocked in metal alone: the tree's leaves are full at the fanout limit, and the only
       spare buffer was a ``buf_2``, below the ``buf_4`` that clock leaves need.
     - Each group has a ``buf_4`` to serve as a new leaf hung on a twig.
     - ``make check-spares`` (the kind ``clock leaf`` in every group).
   * - G9
     - low
     - ``A_REN`` becomes a timed SRAM input that the hold plan does not list.
     - It was timed before too (from the write register); it now comes from the enable and write registers, and its
       hold is fixed with the address and data pins.
     - Sign-off's ``slack`` (hold at the fast corner).
   * - G10
     - low
     - The plan gave the 225 nets at the shared channel's east mouth to release 1.2, where its own ECO section gives
       198 at global route and release 1.1's routed top 225.
     - Corrected: the 225 nets are release 1.1's routed top's (run 026).
     - None needed.

The tests and runs of the table, as they came out on release 2.0's signed-off layouts (runs 030 and 031):

- G1: the placed top's estimate gave 67.25 mW at the workload and 6.31 mW with idle tracks (run 030); sign-off's
  ``power_mw`` is 13.80 mW for the partition and 69.29 mW for the top, and ``make power-idle`` 6.88 mW with idle tracks (run 031).
- G2 and G3: ``make check-gate-top`` compared every register of the top's own modules with release 1.2's in every
  cycle of the 12 bench runs, the reset runs, ``erasures`` and ``retime_dropouts`` included, with no mismatch, and
  ``retime_dropouts`` passes at both levels. Of its five deliberate faults, it catches the gate held open, the gate
  that drops an enabled edge, the gate clocked inverted and the stuck timeout bit; the stuck bit of the count that
  ``SEG_VALID`` takes at a freeze is reached by no run, a listed miss (run 031).
- G4: sign-off's ``electrical`` passes at both levels.
- G5: ``make check-layout`` gives sclk skew 0.687 ns flat from the tree as built; no clock step after the route
  remains (run 031 gives the skew step's figures, 0.722 ns before and 0.740 ns after, and why it was left out).
- G6: ``make check-scan`` shifts all chains at tclk; sign-off's ``slack`` passes in ``shift`` at the fast corner, and
  flat hold in the shift mode is +0.120 ns.
- G7 and G8: ``make check-spares`` passes at both levels, with the kind ``clock leaf`` in every group; the largest
  distances are 166.4 um in the partition and 373.1 um at the top, along the axes.
- G9: sign-off's ``slack`` passes at the fast corner in both modes; the top's hold slack is +0.116 ns.

Review of release 2.1
---------------------

Release 2.1 floors a detected output's reliability at 1, so that ``000000`` stands only for an erasure or a pass's
padding, as a metal-only ECO on release 2.0's spare cells (plan, Release 2.1 as a metal-only ECO). The changed plan
was reviewed against the requirements alone, by a reviewer with no part in the change, before any of it was built.
Its findings K1 to K12 follow. The cases that the review was asked to work (an output of reliability 0 next to an
erasure, dropouts of 1, 2, 64 and 65 cycles, a pass with priors and its padding, each reset alone) are K1 to K4.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - K1
     - none
     - A detected output of reliability 0 in the cycle before or after an erasure: the two never share a cycle, since a
       step carries at most once. The erasure stays ``000000`` and the detected output reads ``000001`` or ``100001``,
       also where the two share a dclk word. Found right.
     - None needed.
     - Bench run ``erasures``, its release 2.1 session: every valid ``000000`` at ``soft_data`` and ``rt_data`` must be
       an erasure or padding of the model's record, every output of reliability 0 must read ``x00001``, and the run
       fails unless it reaches such outputs next to an erasure on both outputs.
   * - K2
     - none
     - Dropouts of 1, 2, 64 and 65 cycles, with the last sample at the pins in cycle 1000: 0 or 1 erasure, 1 or 2, 64
       (steps 1004 to 1067) and 64 (steps 1004 to 1064 and 1066 to 1068). Each leaves where a detected output of its
       step would, and the run of ``000000`` between the detected outputs on either side has exactly that length.
       Found right.
     - None needed.
     - Bench run ``erasures``, its release 2.1 session: from the ports alone, each dropout's run of ``000000`` on every
       track is placed by its port cycle and counted against the model, with dropouts of 1, 2, 3, 63, 64 and 65 cycles
       on each track.
   * - K3
     - low
     - A short segment that ends in a dropout: its last erasures and the padding form one run of ``000000`` on
       ``rt_data``, so the decoder cannot split them from ``rt_data`` alone. Segments that end on markers are common.
     - The plan, the ports document and the integration notes state the limit. Padding keeps ``000000``, the code that
       the specification gives it, and the pass's k-th output still stands for live output ``SEG_VALID`` + k, so the
       live stream, where every erasure is counted, places the segment's end. Open, as a stated limit.
     - Bench run ``erasures``, its release 2.1 session: a pass that asks for 32 more outputs than its segment gives
       ends on padding right after the erasures of its stop, and both runs are checked against the model's record.
   * - K4
     - medium
     - Each reset alone with an output of reliability 0 in flight. ``srst_n`` and ``rrst_n`` were found right. For
       ``drst_n`` the review asked whether the top's new input ``D_old || (load && e)`` could set bit 0 of a packer
       register around an early end or a reset inside ``D_old``.
     - It cannot: ``load`` is the net of the register's own input logic that selects the detector's bit, which is low
       at an early end, and the packer's resets are asynchronous. The plan now says so and works the case. The
       wording of the ``srst_n`` case was narrowed.
     - The equivalence proof of the ECO'd top against the patched RTL, over every state, ``drst_active`` and the early
       end included; bench run ``reset_dclk`` on the ECO'd top's netlist (sign-off's ``gatesim``).
   * - K5
     - medium
     - The plan built ``e`` from "the engine's valid bit" without naming the net. The packer's output valid is also
       high for erasures and padding, which would then read ``000001``.
     - The plan names the engine detector's position-23 valid bit (its buffered copy), so ``e`` is 0 in every erasure
       and padding cycle.
     - Bench runs ``retime_dropouts`` and ``erasures`` on the ECO'd top's netlist (sign-off's ``gatesim``), bit for bit
       with the model; the equivalence proof of the ECO'd top.
   * - K6
     - medium
     - Stale text: Soft output still gave ``{~u, rel}``, Erasures still said that detected outputs can read
       ``000000``, the introduction called ``000000`` the erasure's code alone, the section placed the logic where the
       detector forms its output, and the integration notes repeated the old limit.
     - All corrected, and the section says where the ECO's logic stands (at the register inputs).
     - Documents only.
   * - K7
     - medium
     - Release 2.1 had no verification or sign-off in the plan, and an output of reliability 0 comes about once in
       2,300 outputs, so random runs barely reach the new cells. ``make check-gate-top`` would flag the changed
       registers against release 1.2.
     - Verification now covers release 2.1: the patches in ``eco/release-2.1``, a directed session with noisier tracks,
       sign-off configurations with the locked limits and a ``[frozen]`` table, equivalence of each ECO'd netlist with
       the patched RTL, and ``check-gate-top`` narrowed to the changed bits.
     - ``make eco21-bench``, ``make eco21-mutants``, the two ``eco21`` sign-off runs and the own checks on release
       2.1's layouts.
   * - K8
     - medium
     - The masks' derivation did not show that the top's nets read and cut stay below Metal4, nor the tie assignment,
       nor metal fill and antennas.
     - Every changed net was routed on Metal1 to Metal3 in release 2.0 (the run record lists each with its layers before
       and after, and the tie nets). The flow adds no metal fill, and the new wires take no diode, so they must pass
       the antenna check as routed.
     - Sign-off's ``frozen`` with Metal4, Via3, Metal5, Via4 and the top metals held and the base layers kept, ``drc``
       and ``antenna`` at both levels.
   * - K9
     - low
     - Hold was argued only for the paths into the changed registers, while the rerouted nets have other loads, among
       them reset pins (recovery and removal).
     - The plan says that setup, hold, recovery and removal are judged again everywhere. The packer's registers and the
       engine are on sclk, so no new crossing arises.
     - Sign-off's ``slack`` at every corner in both modes at both levels; the run record's before-and-after table.
   * - K10
     - low
     - The code's effect on the decoder was not given, nor why ``100000`` for every output of reliability 0 was not
       chosen.
     - The plan now weighs the two: the other code changes the hard decision of each such bit 1, and the ports must
       keep every detected decision. A tie's decision now weighs 1 of 31 on about one output in 2,300.
     - ``scripts/reliability_study.py`` on the model: reliability 0 on 0.040% of 592,836 detected outputs, wrong
       for 52% of them against 0.30% of all; reliability 1 on none, since without priors the metric differences are
       even, so in the live stream the floor merges nothing.
   * - K11
     - none
     - No other part of the design reads the reliability: the loops, counters, ``SEG_VALID``, ``RT_OUTPUTS``, the
       checkpoints and the gate enables use decisions, errors and valid bits. Found right.
     - None needed.
     - The existing bench runs, which check ``SYMBOLS``, ``SEG_VALID`` and the checkpoints against the model, on the
       patched copy.
   * - K12
     - none
     - The logic equations at both levels, in reset, when not valid and in erasure cycles. Found right.
     - None needed.
     - The equivalence proofs of the ECO'd partition and top against the patched RTL.

The tests and runs of the table, as they came out on release 2.1's signed-off layouts (runs 033 and 034):

- K1, K2 and K3: the run ``erasures`` passes at both levels on the patched copy, on RTL and on gates. Its release 2.1
  session counted 3,624 erasures in 111 dropouts on ``soft_data`` and 1,617 in 46 dropouts and 32 padding outputs on
  ``rt_data``, each equal to the model, and reached 121 and 50 floored outputs, 4 and 1 of them next to an erasure.
  The run fails on release 2.0's RTL (``make eco21-against-2.0``).
- K4, K5 and K12: ``make eco21-equivalence-track_channel`` and ``make eco21-equivalence-yachats_tr`` end EQUIVALENT,
  and sign-off's ``equiv``, ``rtl`` and ``gatesim`` pass at both levels, the run ``reset_dclk`` on gates included.
- K7: ``make eco21-bench`` passes with twelve runs, and ``check-gate-top`` narrowed to the changed bit passes with 0
  mismatches and fails on a detector that floors to 2. Coverage and mutants pass sign-off's bars at both levels with
  release 2.0's survivors only.
- K8: sign-off's ``frozen`` finds 0 changes on the base layers and on Metal4, Via3, Metal5, Via4 and the top metals
  at both levels, and ``drc`` and ``antenna`` pass.
- K9: sign-off's ``slack`` passes in both modes at every corner, with release 2.0's worst slacks; ``make eco21-paths``
  gives the slack through each changed net before and after (run 033).
- K10: ``scripts/reliability_study.py`` as in the table.
- K11: the existing runs pass on the patched copy.
