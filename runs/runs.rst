Runs
====

One row a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with scan flops, clock gates, 5% OCV and 30 ps uncertainty,
ideal clocks and placement parasitics; hold is at the fast corner. Overflow is
global routing overflow; DRC is the router's count. Cells count buffers and
tie cells; area is the standard-cell area after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-01
     - 73d7d86
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 75,386 (8 contexts), 70,270 (6)
     - 9,687, 9,138
   * - place-01
     - 4d2151c
     - detailed placement
     - -216.1
     - -408.6
     - -11.3
     - 3,154 (trial)
     - not run
     - 75,668 at synthesis
     - 56.6% utilization
   * - place-02
     - ae66e07
     - detailed placement
     - -281.6
     - -223.8
     - -11.4
     - not run
     - not run
     - 70,270 at synthesis
     - 24,679 with macros (56.7%)
   * - place-03
     - e3f9038
     - detailed placement
     - -38.3
     - -0.081
     - -11.2
     - not run
     - not run
     - 73,341 at synthesis
     - 24,678 with macros (56.7%)
   * - place-04
     - 6d1a1fd
     - detailed placement
     - -42.9
     - -0.047
     - -11.2
     - not run
     - not run
     - 73,341 at synthesis
     - 24,692 with macros (56.7%)
   * - route-01
     - 6d1a1fd RTL, e3347ff flow
     - global route, timing repair (stopped)
     - 0.0 (after the tree)
     - 
     - 0.0 (after the tree)
     - 0
     - not run
     - 92,667 after the tree
     - 
   * - cts-01
     - e3347ff to 0d3b055
     - clock tree trials
     - 
     - 
     - 
     - 
     - 
     - 
     - see the record
   * - full-01
     - d7c639a RTL, f4d40c5 flow
     - detailed route, first pass (stopped)
     - 0.0 (placed)
     - 0.0 (placed)
     - -11.6 (placed)
     - 0
     - 45,955 after the first pass
     - 72,508 at synthesis, 93,687 after the tree
     - 60.3% after the tree
   * - full-02
     - d7c639a RTL, 0d3b055 flow
     - global route (stopped)
     - 
     - 
     - 
     - 0
     - not run
     - 91,288 after the tree
     - 59.9% after the tree
   * - full-03
     - d7c639a RTL, 20d3ae0 flow
     - GDS and sign-off (one routing pass)
     - -220.6 (sign-off, func SS)
     - 
     - -135.5 (sign-off, FF)
     - 0
     - 20,400 router, 874 DRC markers
     - 93,488 placed
     - 12,558 (60.3%)
   * - cts-02
     - d7c639a RTL, 20d3ae0 flow and trial scripts
     - clock tree trials on full-03's placement
     - 
     - 
     - 
     - 0 (two trials), overflow (ribs on every clock net)
     - not run
     - 
     - see the record
   * - full-04
     - e3534e2 RTL, 6ea8388 flow
     - global route (a first-pass trial was killed at 50%)
     - -335.8 (global routes)
     - -86.4 (global routes)
     - -177.3 (global routes)
     - 0
     - 6,975 at 50% of the first pass (trial)
     - 72,806 at synthesis
     - 60% after the tree
   * - pdn-01
     - d7c639a RTL, full-03's tree, trial grids
     - global route on full-03's clock-tree database
     - 
     - 
     - 
     - 0
     - not run
     - 
     - see the record
   * - full-05
     - e3534e2 RTL, 6ae5103 and 5b577af flow
     - global route with repair; detailed routing stopped in its third pass
     - -16.3 (global routes, after repair)
     - -0.06
     - -48.0 (global routes, after repair)
     - 0
     - 4,908 after the second pass
     - 72,806 at synthesis
     - 
   * - cts-03
     - full-05's tree and trials on its placement
     - tree, global route (judged, no repair)
     - -95.0 (rule-free tree on the global routes, before repair)
     - 
     - -76.7 (same)
     - 
     - not run
     - 
     - 
   * - full-06
     - e3534e2 RTL, flow 333e8b3 to 83911fe
     - sign-off, ECO stage off
     - -19.2 (sign-off, func SS)
     - -0.60
     - -0.01 (sign-off, func FF)
     - 0
     - 0 router violations, 0 DRC markers
     - 94,771
     - 12,746.0
   * - hold-01
     - trial on full-06's placement, flow 83911fe with the HB cells freed for hold repair
     - global route with repair
     - 0.0 (global routes)
     - 0.0
     - -2.5 (global routes)
     - 0
     - not run
     - 90,351 after global route
     - 12,612.4
   * - b0-01
     - B0 ECO on a copy of full-03's final database
     - ECO repair both modes, routing (running)
     - -107.2 (func SS, ECO's timing)
     - 
     - 5.0 (func FF, ECO's timing)
     - 
     - 7,929 at 30% of the first pass
     - 8,174 added, 533 resized
     - 
   * - eco-01
     - ECO stage trials on full-06's routed database, flow 83911fe to f09c3de
     - ECO repair, rerouting; post-route swaps tried by hand
     - -25.1 after rerouting, +5.1 after swaps (ECO's timing, SPEF per corner)
     - -0.33
     - 0.0 (ECO's timing)
     - 
     - 0 router violations
     - 865 added, 127 resized
     - 
   * - full-07
     - e3534e2 RTL, flow f09c3de to 18cdb1d (first ECO attempt), b53db43 (second)
     - sign-off of both ECO attempts; the second passes every judged check
     - +5.7 (sign-off, func SS; first attempt: met, layout broken)
     - 0.0
     - +7.7 (sign-off, FF; first attempt: -4.7)
     - 0
     - 0 router violations, DRC and LVS pass (first attempt: 28,300 V1.M2.EN.2, 236 open nets)
     - 94,771 before the ECO; 910 added, 166 resized, 3 removed by it
     - 12,848.5
   * - full-08
     - e3534e2 RTL, flow 832e942 (ECO stage, final and GDS again from full-07's routed stages)
     - ``make signoff``: A0 sign-off and own checks, then A0 ``--release``
     - +5.7 (sign-off, func SS)
     - 0.0
     - +7.7 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass; cell record identical to full-07's
     - 910 added, 166 resized, 3 removed by the ECO (as full-07)
     - 12,848.5
   * - b0-02
     - flow 832e942 (ECO), 06cf4ee (B0 configuration); on full-08's final database
     - B0 ECO to GDS, B0 sign-off (fails electrical and record), own scripts, B0 views
     - +5.3 (sign-off, func SS)
     - 0.0
     - +3.0 (sign-off, FF, 10 ps uncertainty)
     - 0
     - 0 router violations, DRC and LVS pass; 28 clock-tree and 9 data pins over 110 ps
     - 528 added, 86 resized, 7 moved (0.64% of A0's cells)
     - 12,907.8
   * - b0-03
     - eco/b0.tcl of 8689dc7 (slew 15% under the limit, again after legalization); on full-08's final database
     - B0 ECO to GDS, B0 sign-off with ``--record`` (electrical open, record failed on a stale pending row), scope script, views
     - +2.5 (sign-off, func SS)
     - 0.0
     - +2.2 (sign-off, FF, 10 ps uncertainty)
     - 0
     - 0 router violations, DRC and LVS pass; 28 clock-tree and 13 data pins over 110 ps
     - 1,827 added, 273 resized, 76 moved (2.19% of A0's cells)
     - 13,060.2
   * - b0-04
     - eco/ of 954842c (each round routes its own nets; post-route slew step with halfway buffers); on full-08's final database
     - B0 ECO, cut off in the swap choice by the end of its session; results lost with the machine, no sign-off
     - -47.0 (estimate on the post-route step's wires, func SS, before swaps)
     - not read
     - +4.5 (estimate, FF, 10 ps uncertainty)
     - not read
     - 0 router violations at the end of each routing step; 29 slew violations on estimates after the func post-route step, not sorted
     - not counted (the cell record is written at the end)
     - not read
   * - full-09
     - 52bfab2 (RTL e3534e2, flow 832e942)
     - ``make signoff`` from an empty build folder: A0 to GDS and SIGNOFF PASS (29 checks); B0 stopped
     - +5.7 (sign-off, func SS)
     - 0.0
     - +7.7 (sign-off, FF)
     - 0 (global route)
     - 0 router violations (passes as full-07's)
     - 94,771 after global route; ECO 910 added, 166 resized, 3 removed (as full-07)
     - 12,848.5 is full-08's; not read here
   * - full-10
     - eb0ae97 (RTL e3534e2, flow 832e942)
     - ``make signoff`` from an empty build folder, both revisions: A0 to GDS in 2 h 1 min, SIGNOFF PASS (29 checks) and ``--release`` PASS; B0 built (b0-05), its sign-off FAIL; own scripts as listed
     - +5.7 (A0 sign-off, func SS)
     - 0.0
     - +7.7 (A0 sign-off, FF)
     - 0 (global route)
     - 0 router violations (A0 passes as full-07's)
     - 94,771 after global route; ECO 910 added, 166 resized, 3 removed (as full-07)
     - 12,848.5
   * - b0-05
     - eco/ of eb0ae97 (b0-04's method); on full-10's final database
     - B0 ECO to GDS in 87.5 min inside ``make signoff``; B0 sign-off FAIL (slack, record) and, with ``--record``, FAIL (slack); electrical open
     - -14.7 (sign-off, func SS, output ports ``axi_wdata[30]`` and ``[158]``)
     - 0.028 (output setup)
     - +5.0 (sign-off, FF, 10 ps uncertainty)
     - 0
     - 0 router violations, DRC and LVS pass; 2 data pins over 110 ps (121.3 ps), 22 to 24 clock-tree leaf inputs
     - 2,399 added, 314 resized, 86 moved (2.84% of A0's cells)
     - 13,127.8
   * - b0-06
     - eco/ of ade5d23 (setup step takes the ECO's stacked buffers out); on full-10's final database; sign-off at 200b14a
     - B0 ECO to GDS in 91 min, sign-off with ``--record`` (FAIL only on a stale pending row, now removed; electrical open), ``--release``, scope and target scripts, views
     - +1.2 (sign-off, func SS)
     - 0.0
     - +5.0 (sign-off, FF, 10 ps uncertainty)
     - 0
     - 0 router violations, DRC and LVS pass; 2 data pins over 110 ps (120.9 ps), 22 to 24 clock-tree leaf inputs
     - 2,394 added, 295 resized, 86 moved (2.81% of A0's cells)
     - 13,126.5
   * - full-11
     - 9577f2c (release inputs; one comment in eco/b0_setup.tcl)
     - ``make signoff`` from a clean checkout, one command, 4 h 5 min: A0 SIGNOFF PASS (28 checks, ``lock`` not applicable in the clone); B0 SIGNOFF OPEN (electrical alone); own scripts as full-10 and b0-06; views of both revisions rebuilt
     - +5.7 (A0 sign-off, func SS); +1.2 (B0)
     - 0.0
     - +7.7 (A0 sign-off, FF); +5.0 (B0, 10 ps uncertainty)
     - 0
     - 0 router violations, DRC and LVS pass (both); B0: 2 data pins over 110 ps (120.9 ps), 21 to 24 clock-tree leaf inputs
     - as full-10 (A0) and b0-06 (B0): 2,394 added, 295 resized, 86 moved (2.81%)
     - 12,848.5 (A0), 13,126.5 (B0)
   * - full-12
     - 7058569 (tree stage splits clock nets over 85 ps; B0 moves new cells clear of the SRAMs)
     - ``make signoff`` in the work checkout from an empty build folder: A0 to GDS (tree stage onwards at 7058569), A0 SIGNOFF PASS (29 checks); own targets: skew 63.0 and hold buffers 5.9% now met, insertion 429.8 ps and utilization 60.5% missed; B0 as b0-07
     - +5.6 (A0 sign-off, func SS)
     - 0.0
     - +7.5 (A0 sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass; no clock net over 91.8 ps at its loads (full-10: 4 over 110)
     - 93,431 placed (A0)
     - 12,654.0 (A0)
   * - b0-07
     - eco/ of 5cc1485 on full-12's A0, inside full-12
     - B0 ECO to GDS (3 h 1 min beside A0's sign-off), B0 sign-off: data slew met everywhere; setup missed on two output ports
     - -1.7 (sign-off, func SS, ``rp_ats_inv_data[94]``)
     - 0.002 (output setup)
     - +5.0 (sign-off, FF, 10 ps uncertainty)
     - 0
     - 0 router violations (routing passes), DRC and LVS pass; 0 pins over 110 ps
     - 2,317 added, 261 resized, 85 moved (2.76% of A0's 93,442 cells)
     - 12,925.1
   * - full-13
     - 8a1c132 (stale completions tracked to L5; clock nets split at 45 ps at the tree stage and over 50 ps on the routed wires in the ECO; hold stage after the ECO)
     - ``make signoff`` (b90039c) from an empty build folder: A0 sign-off fails only ``record`` (figures moved), then SIGNOFF PASS with ``--record`` (665fd61); own targets: clock-network slew 80.8 ps (60), skew 114.8, rp_/axi_ windows 28.3/30.4, hold buffers 8.0%, insertion 495.5, utilization 61.9% miss
     - +5.7 (A0 sign-off, func SS)
     - 0.0
     - +4.5 (A0 sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 99,996 placed (A0)
     - 13,269.3 (A0)
   * - b0-08
     - eco/ of a37b532 (swap choice to a 12 ps margin) on full-13's A0
     - B0 ECO to GDS alone (5,931 s), B0 sign-off: every timing item passes (stale pending row failed, removed), ``record`` moved, then SIGNOFF PASS with ``--record`` (665fd61); scan shift of B0's netlist passes; scope misses the 8% hold-buffer share (8.157%)
     - +12.0 (sign-off, func SS)
     - 0.0
     - +4.5 (sign-off, FF, 10 ps uncertainty)
     - 0
     - 0 router violations, DRC and LVS pass; 0 data pins over 110 ps
     - 2,931 added, 408 resized, 99 moved (3.34% of A0's 100,007 cells)
     - 13,606.0
   * - full-14
     - 990108d (full-12's tree settings on the current RTL; leaf balancer buffers ahead of a shared driver's registers only; ECO setup repair without buffer removal); not kept, patch in ``flow/unused``
     - A0 from full-13's placement to GDS; ``signoff run --record``: SIGNOFF FAIL on ``clocks`` (port window 50.071 ps at SS); own targets: skew 113.6, rp_ 35.8, hold buffers 7.2%, clock-network slew 144.6 ps miss; B0 stopped
     - +5.0 (A0 sign-off, func SS)
     - 0.0
     - +4.4 (A0 sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 98,131 (A0, own target script)
     - 13,090.4 (A0)
   * - full-15
     - 2c19dbb (clock rounds on the routed ECO result resize clock drivers and move slow clock buffers towards them; setup stage of threshold swaps after the hold stage; clock check in both modes)
     - ``make route`` and ``make signoff`` from an empty build folder: A0 SIGNOFF PASS (29 checks, ``record`` within its bounds); own targets: clock-network slew met (56.9 ps worst, both modes, every corner); skew 105.0, insertion 481.2, rp_/axi_ windows 29.7/39.4, hold buffers 8.0%, utilization 62.0% miss
     - +12.8 (A0 sign-off, func SS)
     - 0.0
     - +4.9 (A0 sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 100,070 placed (A0)
     - 13,278.0 (A0)
   * - b0-09
     - eco/ of a37b532 on full-15's A0, inside full-15
     - B0 ECO to GDS (5,769 s beside A0's sign-off); B0 SIGNOFF FAIL on ``electrical`` (2 data pins over 110 ps, 140.7 ps at SS, every corner and mode) and ``record`` (touched share 3.32% against 3.44%); clock-network slew met (50.5 ps); scope misses the 8% hold-buffer share (8.140%)
     - +12.0 (sign-off, func SS)
     - 0.0
     - +4.2 (sign-off, FF, 10 ps uncertainty)
     - 0
     - 0 router violations, DRC and LVS pass; 2 data pins over 110 ps
     - 2,842 added, 380 resized, 104 moved (3.22% of A0's 100,081 cells)
     - 13,608.4
   * - b0-10
     - eco/ of b40fc99 (last slew stage after the swap step, stopping on any pin over 110 ps) on full-15's A0
     - ``make b0`` and ``make b0-signoff`` (B0 ECO 5,635 s, slew stage 1,129 s): every sign-off check passes (``electrical`` 13 of 13, worst data pin 104.2 ps at SS); ``record`` open on the touched share (3.33% against b0-08's 3.44%), then SIGNOFF PASS with ``--record`` (9cbaf69) and SIGNOFF PASS, 30 checks with ``record``, against the renewed figures (3c5415d); clock-network slew met (50.5 ps); scope misses the 8% hold-buffer share (8.139%)
     - +12.0 (sign-off, func SS)
     - 0.0
     - +4.2 (sign-off, FF, 10 ps uncertainty)
     - 0
     - 0 router violations, DRC and LVS pass; 0 data pins over 110 ps
     - 2,849 added, 380 resized, 104 moved (3.23% of A0's 100,081 cells)
     - 13,609.2
