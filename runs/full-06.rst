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
added no buffer.
