Runs
====

Each row is a run that decided something; its record is the file named in the first column. Times are at the slow
corner unless stated. Setup and hold are worst slacks in ns, TNS in ns, area in um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 001-first-synthesis
     - 35c1a47
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 225,234 / 607,977
   * - 002-loop-defaults
     - 28c72b3
     - model
     - reference model
     - 
     - 
     - 
     - 
     - 
     - 
   * - 003-placement
     - 6fe081d
     - track_channel
     - placement
     - +0.59
     - 0
     - -0.79
     - 
     - 
     - 239,807
   * - 003-placement
     - 6fe081d
     - yachats_tr
     - placement
     - +0.01
     - 0
     - -0.67
     - 
     - 
     - 
   * - 004-partition-first-signoff
     - 35c1a47
     - track_channel
     - sign-off (netlist checks stopped)
     - +0.185
     - 0
     - +0.026
     - 0
     - 0
     - 241,486
   * - 006-partition-signoff-pass
     - 35c1a47
     - track_channel
     - SIGNOFF PASS
     - +0.254
     - 0
     - +0.026
     - 0
     - 0
     - 241,876
   * - 007-top-first-signoff
     - 35c1a47
     - yachats_tr
     - sign-off (slack, electrical fail)
     - -0.708
     - -2.906
     - +0.003
     - 0
     - 0
     - 715,086
   * - 008-top-repair
     - 5daec76
     - yachats_tr
     - routed, partial sign-off
     - -0.280
     - -0.515
     - 
     - 0
     - 
     - 
   * - 009-both-levels-signoff-pass
     - 73b2f87
     - track_channel
     - SIGNOFF PASS
     - +0.564
     - 0
     - +0.098
     - 0
     - 0
     - 248,308
   * - 009-both-levels-signoff-pass
     - 73b2f87
     - yachats_tr
     - SIGNOFF PASS
     - +0.094
     - 0
     - +0.097
     - 0
     - 0
     - 738,522
   * - 010-loop-lock
     - 9de0b2d
     - model
     - reference model, bench on RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - 011-timing-correlation
     - 7e6e7f0
     - both
     - flow and sign-off timing on run 009's layouts
     - 
     - 
     - 
     - 
     - 
     - 
   * - 012-sram-power
     - 07db2d9
     - yachats_tr
     - power on run 009's layouts
     - 
     - 
     - 
     - 
     - 
     - 
   * - 013-bench-mutants
     - 9de0b2d
     - both
     - bench, coverage and mutants on RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - 014-both-levels-signoff-after-loop-and-gate
     - bff10d1
     - track_channel
     - SIGNOFF PASS
     - +0.672
     - 0
     - +0.127
     - 0
     - 0
     - 250,247
   * - 014-both-levels-signoff-after-loop-and-gate
     - bff10d1
     - yachats_tr
     - SIGNOFF PASS
     - +0.058
     - 0
     - +0.106
     - 0
     - 0
     - 741,389
   * - 015-release
     - edcca78
     - both
     - SIGNOFF PASS, release 1.0 from a clean clone
     - +0.672 / +0.058
     - 0
     - +0.127 / +0.106
     - 0
     - 0
     - 250,247 / 741,389
   * - 016-partition-eco
     - afab212
     - track_channel
     - SIGNOFF PASS, release 1.1's ECO on release 1.0's routed partition
     - +0.443
     - 0
     - +0.127
     - 0
     - 0
     - 252,238
   * - 017-top-eco
     - adca2bf
     - yachats_tr
     - all sign-off checks pass but frozen and one goal, which cannot run on an unchanged top (tool rows)
     - +0.058
     - 0
     - +0.106
     - 0
     - 0
     - 741,389
   * - 018-erasure-bench
     - ca55f63
     - both
     - model, bench and checks of release 1.1 on the patched sources
     -
     -
     -
     -
     -
     -
   * - 019-release-attempt
     - ca55f63
     - both
     - failed: the top's sign-off and check-reset lacked the patched top's synthesis
     - +0.443 / +0.058
     - 0
     - +0.127 / +0.106
     - 0
     - 0
     - 252,238 / 741,389
   * - 020-release-1.1
     - aa581a1
     - both
     - release 1.1 from a clean clone: partition SIGNOFF PASS, top SIGNOFF OPEN (two tool rows)
     - +0.443 / +0.058
     - 0
     - +0.127 / +0.106
     - 0
     - 0
     - 252,238 / 741,389
   * - 021-retiming-bench
     - 01e519b
     - top
     - model, bench, faults and mutants of release 1.2 on the patched sources
     -
     -
     -
     -
     -
     - 700,988 (synthesis)
   * - 022-top-eco-route
     -
     - top
     - failed: detailed route of the ECO left 4,113 to 8,582 violations in the SRAM column
     - 
     -
     -
     - 3,716
     - 4,113
     -
   * - 023-top-eco-east
     - 3f19a3b
     - top
     - failed: ECO detailed route left 3,253 violations at two channel mouths
     - -1.66 (global-route estimate)
     -
     -
     - 1,500
     - 3,253
     -
   * - 024-top-eco-reuse
     - e736618
     - top
     - failed: ECO detailed route left 52 violations and 25 antenna violations at one channel mouth
     - -2.585 (global-route estimate)
     -
     -
     - 566
     - 52
     -
   * - 025-marker-on-x0
     - 2b2de1e
     - top
     - RTL: marker compare moved onto x0_q; bench, faults and mutants as in run 021; ECO detailed route left 598
       violations at the track 2/3 channel mouth
     -
     -
     -
     - 570
     - 598
     - 702,454 (synthesis)
   * - 026-channel-relief
     - 57b96dc
     - top
     - ECO routed clean after the channel relief; first whole sign-off of release 1.2's top FAIL (equiv, rtl,
       gatesim, power, ir from the fanout trees' polarity; clock slew; frozen placement; record)
     - +0.106
     - 0
     - +0.065 (fast)
     - 397 (trial)
     - 0
     -
   * - 027-release-1.2-top-signoff
     - 6bac9be
     - top
     - release 1.2's top: SIGNOFF PASS, frozen table included; own checks PASS; equivalence proved
     - +0.117
     - 0
     - +0.054 (fast)
     - 341
     - 0
     - 839,525
   * - 028-release-1.2
     - 770f037
     - both
     - release 1.2 from a clean clone: SIGNOFF PASS at both levels, DEFs of releases 1.0 and 1.1 equal to runs 015 to
       017 and the top's to run 027's, own checks and equivalence passed
     - +0.117
     - 0
     - +0.054 (fast)
     -
     - 0
     - 839,525
   * - 029-fold-and-older-releases
     - a7736a0
     - both
     - releases 1.1 and 1.2 folded into the sources; ``make signoff-1.2`` from an empty build folder: the DEFs of
       runs 015, 016, 017 and 027 rebuilt byte for byte, footprint equal; faults and the top's gate check pass
     -
     -
     -
     -
     -
     -
   * - 030-trial-placement
     - 864a0e8
     - top
     - release 2.0's trial placements: four floorplans judged at global route; the last with no overflow; placed
       power 67.25 mW at the workload and 6.31 mW with idle tracks
     - -0.002 (global route)
     - -0.002
     - +0.080 (fast)
     - 0
     -
     - 847,700 (global route)
   * - 031-release-2.0-signoff
     - e9bfe71
     - both
     - release 2.0 laid out anew: SIGNOFF PASS at both levels (the top's footprint frozen to release 1.2's); power
       13.80 and 69.29 mW; sclk skew 0.687 ns flat from the tree as built; own checks, views and the top's
       equivalence proof passed
     - +0.070
     - 0
     - +0.116 (fast)
     - 0
     - 0
     - 251,044 / 868,203
   * - 032-release-2.0
     - 1fbbffb
     - both
     - release 2.0 from a clean clone: SIGNOFF PASS at both levels with the records compared, DEFs equal to run
       031's, own checks passed; releases 1.0 to 1.2 rebuilt equal to runs 015, 016, 017 and 027; views checked
     - +0.070
     - 0
     - +0.116 (fast)
     - 0
     - 0
     - 251,044 / 868,203
   * - 033-release-2.1-eco
     - 28687e7
     - both
     - release 2.1 as a metal-only ECO on release 2.0's routed levels: 5 and 7 spare cells, 15 and 21 nets rerouted on
       Metal1 to Metal3, Metal4 and above and the base layers unchanged; SIGNOFF PASS at both levels; power 13.80 and
       69.29 mW; both equivalence proofs EQUIVALENT; own checks and views passed
     - +0.070
     - 0
     - +0.116 (fast)
     - 0
     - 0
     - 251,044 / 868,203
   * - 034-release-2.1
     - a196f86
     - both
     - release 2.1 from a clean clone: release 2.0's DEFs equal to run 031's, the ECO'd DEFs to run 033's, SIGNOFF
       PASS at both levels with the records compared, own checks, LEF comparison and the ECO's fault passed; releases
       1.0 to 1.2 rebuilt equal to runs 015, 016, 017 and 027; views checked
     - +0.070
     - 0
     - +0.116 (fast)
     - 0
     - 0
     - 251,044 / 868,203
   * - 035-release-2.2
     - 4c9c556
     - both
     - release 2.2: the handoff's reset mended (five registers into dclk reset on an edge, ``prior_ready`` cleared by
       either reset), release 2.1's patches in the tree, both levels laid out again from RTL; SIGNOFF PASS at both
       levels; power 13.77 and 69.33 mW; own checks, faults and views passed; the handoff reset bench fails on
       release 2.1's handoff
     - +0.043
     - 0
     - +0.135 (fast)
     - 0
     - 0
     - 250,599 / 862,823
   * - 036-release-2.2
     - 8f2e1d0
     - both
     - release 2.2 from a clean clone: DEFs equal to run 035's, SIGNOFF PASS at both levels with the lock and records
       compared, own checks and the handoff reset bench passed; releases 1.0 to 1.2 rebuilt equal to runs 015, 016,
       017 and 027; views checked
     - +0.043
     - 0
     - +0.135 (fast)
     - 0
     - 0
     - 250,599 / 862,823
