full-09: make signoff from an empty build folder
=================================================

``make signoff`` at commit 52bfab2 (RTL e3534e2, flow 832e942 for every A0
stage) on a new machine with an empty build folder: the first time A0 and
B0 are rebuilt from the committed files in one command.

The first two tries stopped in synthesis within a minute: ``ERROR: File
`.../1_1_yosys_canonicalize.rtlil' not found``. ``make signoff`` runs its
two revisions at ``-j 2``, the flow's sub-make inherited the jobserver, and
the synthesis stage, which names ``do-yosys-canonicalize do-yosys`` in that
order, ran the two side by side: the log shows both scripts starting at
once, and the file stood on disk a moment later. ``make gds`` alone, without
``-j``, had never met it. The flow's sub-make now runs at ``-j1``
(``ORFS_MAKE`` in the Makefile; commit 52bfab2), and the third try went on.

Stages (8 threads, router 14), with the figures of full-07, whose stages
full-08 kept, beside them:

.. list-table::
   :header-rows: 1

   * - Stage
     - full-09
     - full-07
   * - synthesis
     - 245 s; 72,806 cells with buffers and ties
     - 249 s; 72,806
   * - floorplan, global placement, placement
     - 363, 776, 182 s
     - 340, 778, 188 s
   * - clock tree
     - 583 s
     - 623 s
   * - global route with repair
     - 5,340 s (beside ``.ci/run`` in a clone for 32 minutes); 532 slew
       violations, 151 resized and 780 buffers; 320 setup endpoints; hold
       repair on 2,790 endpoints with 2,231 hold buffers; 94,771 cells
     - 5,595 s; 532 slew violations; 2,790 endpoints, 2,231 hold buffers;
       94,771 cells
   * - detailed route
     - 41 min 46 s elapsed, peak 19.1 GB; passes 27,718, 4,285, 3,092, 55,
       6, 5, 5, 0 violations; 906,783 um of wire, 1,059,891 vias
     - 2,706 s; passes 27,718, 4,285, 3,092, 55, 6, 5, 5, 0
   * - ECO stage: repair and routing
     - 5 clock buffers, 45 buffers on output ports; slew repair 249 buffers
       in 227 nets and 33 resized; setup 4 buffers and 97 resized; 607 hold
       buffers (910 added); every signal net routed again: passes 28,417,
       4,215, 3,052, 71, 2, 2, 0 violations
     - 5 clock buffers, 45 port buffers, 910 added; passes 28,417, 4,215,
       3,052, 71, 2, 2, 0

   * - ECO stage: swaps, final stage, GDS
     - setup at SS -47.8 ps after rerouting, +5.1 ps after the swaps, 43
       cells swapped; cell record 910 added, 166 resized, 3 removed; ECO
       stage 3,172 s, final 174 s, GDS 18 s
     - -47.8 and +5.1 ps, 43 swapped; 910 added, 166 resized, 3 removed;
       ECO stage 3,569 s

So the rebuild from committed files repeats the signed-off run's stages
figure for figure through the ECO stage's routing, at the same thread
counts.

Where it stands
---------------

A0's GDS stood at 18:00, 4 h 20 min after the command started (3 h 15 min of
it in global route, detailed route and the ECO stage). A0's sign-off then
started beside the B0 ECO. B0 takes about three hours (b0-04) and is one
stage, which a stop reruns whole, so it could not end within the session:
its round was stopped after 40 s to leave the cores to A0's sign-off, and
``make signoff`` therefore fails on ``b0-signoff`` in this run.

A0's sign-off in the same command (``signoff run signoff/douro_iommu.toml
-j 7``): **SIGNOFF PASS douro_iommu: 29 passed** (not applicable: frozen,
antenna, rebuilt, levels, faults), about 3,000 s, ``record`` 22 of 22 against
``runs/signoff.csv``. Setup func SS / TT / FF +5.7 / +100.3 / +147.8 ps,
shift +446.1 / +605.3 / +695.0 ps; hold +16.3 / +13.2 / +7.7 ps in both
modes: full-08's figures. Own scripts: scan shift PASS (16 chains), xprop
PASS, reset use PASS (169 flop inputs), ``checks/timing_targets.sh`` FAIL as
before (skew 85.8 ps against 80, insertion 473.0 against 350, hold buffers
6.7% against 6, utilization 61.0% against 60; port windows 14.9 / 13.7 /
9.8 ps and SLVT 5.0% pass), which ``signoff/pending`` lists. So ``make
a0-signoff`` from an empty build folder gives SIGNOFF PASS for A0. A
clean-checkout ``make signoff`` takes about 4 h 20 min to A0's GDS, then B0
(about 3 h) beside A0's sign-off, then B0's sign-off: about 8.5 hours in
all, longer than a working session lands within.

.. image:: full-09/routed_clock.png

The routed block of full-09 (``6_final.odb``), with each clock net drawn as
straight lines from its driver to its loads (``make image IMAGE_STAGE=6_final
IMAGE_CLOCK=1``).
