full-05: the grid of pdn-01 and repair on the global routes
============================================================

This run takes full-04's RTL and clock-tree settings, the grid of pdn-01
(commit 6ae5103) and the repair hook of the global-route stage (commit
5b577af). The stages up to the tree ran on the grid commit. The global-route
stage was started again once the hook existed, so the tree and everything
before it were not run twice.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - floorplan
     - IR estimate at the slow corner VDD 1.58%, VSS 1.85%; at the typical
       corner VDD 1.64%, VSS 1.53%; 349 s
   * - global placement, placement
     - 842 s and 202 s
   * - clock tree
     - 630 s
   * - global route
     - no overflow, 16 min
   * - global-route parasitics, before repair
     - setup WNS -552.8 ps (TNS -71.5 ns), hold WNS -223.3 ps (TNS
       -54.2 ns)
   * - slew and load repair
     - 1,115 slew violations, 2,046 buffers in 1,044 nets, 346 cells
       resized, 1,260 s
   * - setup repair
     - 824 endpoints from -449.3 ps to -16.3 ps (56 endpoints left), 2,187
       cells resized (1,848 of them to a faster threshold voltage), 99
       buffers, 1,261 s
   * - hold repair
     - 3,494 endpoints; after 790 iterations and 873 buffers the TNS had gone
       from -52.0 to -30.0 ns, while the WNS stayed at -154.1 ps on the scan
       input of ``u_walker.ctxf_entry[59]``

The hold repair was still running when this record was first written. It
ended after 4,700 iterations and 7,788 s with WNS -48.0 ps and TNS -0.50 ns
(RSZ-0064 on the same scan input), setup at -16.3 ps, and the stage wrote its
database after 12,147 s.

Detailed routing of that database (14 threads) reported 30,782 violations
after the first pass (50 min; 9,982 of them M2 end-of-line keep-out) and
4,908 after the second (about 75 min; peak memory 38 GB). It was stopped in
the third pass to free the memory for full-06, so this run has no routed
database.

Finding
-------

The hold misses that the repair cannot close sit on the walker's
context-fetch registers (``ctxf_entry``, ``ctxf_rid``). full-04 showed the same
group as the latest clock sinks on the global routes (653 ps): its registers
are spread over 100 x 45 um behind one clock gate, and the gated tree's upper
nets are long. A scan input there has a short path from the previous register
of its chain, which is clocked about 200 ps earlier. Hold repair adds one
buffer at a time on these paths, and the margin does not move. The next
attempt keeps that gate's registers together, or gives the group its own
subtree from the tap, before the tree is built.

Not run
-------

Detailed routing to the end, the ECO stage, GDS and sign-off.
