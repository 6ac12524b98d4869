full-06: the clock changes of cts-03, from the tree onward
============================================================

This run takes full-05's database up to placement (RTL e3534e2, the grid of
pdn-01) and builds the tree and the global routes with the changes that
cts-03 found: SLVT ICGx4 clock gates, gate clusters of 4 within 30 um, no
double-spaced rule on the clock nets, clock layers M4 to M7 at global route,
a local buffer for leaf nets whose driver was legalized far from its
registers, and the leaf balancing again on the global routes, with the
constraints read again after it. Eight threads, the router fourteen.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree
     - 118 clock gates to ICGx4 (SLVT); 6 local leaf buffers; balancing on
       placement parasitics: leaf drivers from 345.8 to 415.6 ps, target
       380.7 ps, 626 buffers in three rounds; setup repair on 74 endpoints;
       hold repair on 4,909 endpoints (WNS -52.1 ps, TNS -22.5 ns) with
       7,804 buffers to the 10 ps margin; setup and hold WNS 0.0 ps after;
       729 s
   * - global route
     - no overflow after 8 extra iterations (M2 51.4%, M3 44.5%, M4 47.6%
       of capacity), 5.5 min
   * - balancing on the global routes
     - leaf drivers from 373.8 to 446.5 ps, target 414.2 ps; 1,249 buffers,
       then 5; leaf drivers after it from 393.2 to 446.5 ps
   * - global-route parasitics, before repair
     - setup WNS -87.5 ps (TNS -9.1 ns), hold WNS -35.1 ps (TNS -3.6 ns)
   * - slew and load repair
     - 532 slew violations, 780 buffers in 450 nets, 151 cells resized,
       571 s
   * - setup repair
     - 320 endpoints to +10.1 ps (the margin), 338 cells resized (268 to a
       faster threshold voltage), 37 buffers, 460 s
   * - hold repair
     - 2,790 endpoints, WNS -35.0 ps and TNS -3.6 ns to +10.0 ps, 2,231
       buffers, 2,662 s
   * - after the stage
     - setup and hold WNS 0.0 ps on the global routes; 6,186 s in all
   * - hold buffers after global route
     - 11,002 cells named by the hold repair, 802.0 um2 of 12,746.0 um2 of
       standard cells without taps (6.29%, target 6%)

Where the stage compares with full-05: before repair on the global routes,
setup -552.8 to -87.5 ps and hold -223.3 to -35.1 ps; the hold repair took
2,662 s instead of 7,788 s and closed to the margin, where full-05's stopped
at -48.0 ps.

Of the 11,002 hold buffers, 4,601 drive a scan input and 3,839 drive another
hold buffer; 743 drive a data input. Shift paths go from one register's QN
straight to the next one's scan input, so they take most of the hold repair.

Detailed routing
----------------

Fourteen threads, the router's normal passes, with nothing else routing:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - 1
     - 27,718 (M2 end-of-line keep-out and spacing most of them)
     - 15.5 min
   * - 2
     - 4,285
     - 15.6 min
   * - 3
     - 3,092
     - 8.7 min
   * - 4
     - 55
     - 3.5 min
   * - 5 to 8
     - 6, 5, 5, 0
     - under 1 min each

The router ended with no violations after 44 min (3,103 s), peak memory
18.1 GB; antenna check found no net or pin violation, so no repair pass ran.
The stage took 3,225 s with pin access and fill. full-05's database, routed
beside the global-route repair of this run, had needed 50 min for its first
pass alone (30,782 violations) and 38 GB.

ECO stage
---------

On the routed database's extracted parasitics, before the ECO: setup WNS
0.0 ps, hold WNS -46.9 ps (TNS -6.2 ns, 2,470 endpoints). No register clock
pin was over 55 ps of slew on the extracted wires, so the clock-pin step
added no buffer. The repair added 1,659 cells (136 of them at scan inputs)
and brought hold to 0.0 ps in the ECO's timing, and 3,267 nets were to be
routed again.

- First attempt: the incremental global route stopped with GRT-0116
  (congestion). The stage now allows it (commit 83911fe), as the B0 ECO does.
- Second attempt: with the untouched nets' wires kept, the router took up
  every net's guide (806,623 wires in track assignment) and stood at
  1,451,176 violations at 40% of its first pass. It was stopped. The stage
  now destroys every signal wire and routes from the guides, as the B0 ECO
  does; that version has not run.

The run went on without the ECO stage (``make gds ECO=0``), so its final
database is the routed one with fill.

Sign-off
--------

``signoff run signoff/douro_iommu.toml -j 13 --record`` on the final
database (flow 83911fe, ECO off). Passed: lock, size, design, placement,
structure, grid, crossings, equiv, bench, macros, coverage, parasitics,
corners, gatesim, power, IR (VDD 1.75%, VSS 1.36%), mutants, exceptions,
constrained, sdc, goals; routing, DRC, LVS and rtl pass outright, and fail
only because their pending rows from full-03 stood (removed since). The
verdict is SIGNOFF FAIL.

.. list-table:: Open items
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup func SS -19.2 ps, 69 of 40,590 endpoints
       (``u_walker.start_entry[2]`` to ``u_walker.gen_context[4].rid[7]``);
       output setup func SS -3.2 ps, 2 of 627 (``axi_wdata[27]``); hold func
       FF -0.01 ps, 1 of 40,558 (``scan_en`` to an SE pin). Every other mode
       and corner meets setup and hold.
   * - electrical
     - data slew over 150 ps on 33 pins at SS, 17 at TT, 15 at FF, in both
       modes; worst 354.1 ps at SS on the output ``rp_ats_inv_data[94]``
   * - clocks
     - clock-pin slew 65.2 ps at TT on ``u_walker.ctxf_entry[90]``, 9 of
       13,029 pins over 60 ps, both modes; the port windows pass

Each of these is what the ECO stage repairs on the routed database.

Own targets on the final database with sign-off's SS parasitics
(``checks/timing_targets.sh``): skew 88.0 ps (80), insertion 476.7 ps (350),
hold buffers 6.3% of cell area (6), utilization 60.7% (60) miss; port windows
rp_ 15.9, axi_ 14.1, cfg_ 10.1 ps (25) and SLVT 4.9% (32) pass. 94,771
standard cells, 12,746.0 um2.

``runs/full-06/routed_clock.png`` is the routed block with each clock net
drawn from its driver to its loads.
