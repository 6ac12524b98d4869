full-10: make signoff from an empty build folder, A0 and B0
===========================================================

``make signoff`` at commit eb0ae97 (RTL e3534e2, flow 832e942 for every A0
stage, ``eco/`` of 954842c and the b0-04 fixes for B0) on a new machine with
an empty build folder (``build/`` a link to a new folder under
``/var/cache``). The command rebuilt A0 to GDS, ran A0's sign-off and own
scripts, and beside them built B0 (run b0-05, ``runs/b0-05.rst``) and then
ran B0's sign-off and own scripts.

A0 stages
---------

8 threads, router 14, as in full-09. The stage times are those of
``build/hash`` (each file's time is when its stage ended); the figures are
read from the stage logs. This machine is about 1.7 times as fast as
full-09's.

.. list-table::
   :header-rows: 1

   * - Stage
     - full-10
     - full-09
   * - synthesis
     - 133 s; 72,806 cells with buffers and ties
     - 245 s; 72,806
   * - floorplan, global placement, placement
     - 214, 383, 103 s
     - 363, 776, 182 s
   * - clock tree
     - 310 s
     - 583 s
   * - global route with repair
     - 3,062 s (51 min 1 s in the flow's log); 532 slew violations, 780
       buffers in 450 nets; 320 setup endpoints; hold repair on 2,790
       endpoints with 2,231 hold buffers
     - 5,340 s; the same figures
   * - detailed route
     - 1,070 s; last pass 0 violations, no antenna violation
     - 2,535 s; passes ending 5, 5, 0
   * - ECO stage
     - 1,878 s; slew 249 buffers in 227 nets and 33 resized; setup 4
       buffers and 97 resized; 607 hold buffers; every signal net routed
       again: passes 28,417, 4,215, 3,052, 71, 2, 2, 0; setup at SS +5.074
       ps after 43 swaps
     - 3,172 s; the same figures
   * - final stage, GDS
     - 112 s, 13 s
     - 174 s, 18 s

Commands began at 20:05:48; A0's GDS stood at 22:07:06, 2 h 1 min later,
and every figure above equals full-09's (and full-07's, whose stages full-08
kept).

A0 sign-off
-----------

``signoff run signoff/douro_iommu.toml -j 7`` inside ``make signoff``, beside
the B0 ECO, 22:07 to 22:38 (31 minutes): **SIGNOFF PASS douro_iommu: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults**,
``record`` 22 of 22. Setup func SS / TT / FF +5.7 / +100.3 / +147.8 ps,
shift +446.1 / +605.3 / +695.0 ps; hold +16.3 / +13.2 / +7.7 ps at SS / TT /
FF in both modes; IR drop 1.75% (VDD, the worse rail); clock-pin slew 53.1
ps; router violations 0; DRC 0 judged violations; 95,678 placed cells, cell
area 12,848.5 um2. These are full-08's and full-09's figures.

Own scripts in the same command: scan shift PASS (16 chains of 64 bits),
four-state simulation PASS, reset use PASS (169 flop inputs),
``checks/timing_targets.sh`` FAIL with the four misses that
``signoff/pending`` lists: skew 85.8 ps against 80, insertion 473.0 ps
against 350, hold buffers 6.7% of cell area against 6, utilization 61.0%
against 60; port windows rp_ 14.9, axi_ 13.7, cfg_ 9.8 ps and SLVT 5.0%
pass.

A0 release run
--------------

``signoff run signoff/douro_iommu.toml --release -j 7 --out
build/signoff/douro_iommu_release`` on the same database at commit eb0ae97,
23:05 to 23:32, beside the B0 ECO: **SIGNOFF PASS douro_iommu: 29 passed**
(``report.json`` has ``release`` true). A first try with ``--release
--record`` together stopped at once with SIGNOFF ERROR ("CI and releases
compare figures with the record; write it in a run of your own"); A0's
recorded figures already stood in ``runs/signoff.csv`` and ``record``
passed 22 of 22.

B0 and the end of the command
-----------------------------

B0's ECO (b0-05, ``runs/b0-05.rst``) started at 22:07 beside A0's sign-off
and stood as GDS at 23:35 (87.5 minutes). B0's sign-off in the command
(23:35 to 00:02) gave **SIGNOFF FAIL douro_iommu_b0: 27 passed; failed:
slack, record; open: electrical**: setup at SS in func mode -14.7 ps on two
output ports, and ``record`` because B0's figures had changed since b0-03.
``checks/b0_scope.sh`` passed (largest move 3.348 um, touched 2.835%, no
cell removed, hold buffers 6.798%), and ``checks/timing_targets.sh`` with
B0's settings missed skew (93.0 ps), insertion (473.4 ps) and utilization
(61.6%), as the frozen tree and the added cells give.

``make signoff`` therefore ended with exit status 2 at 00:02, 3 h 56 min
after it started: A0's sign-off passed, B0's did not. On this machine the clean-checkout
command fits a session; on full-09's it took about 8.5 hours.

.. image:: full-10/routed_clock.png

The routed A0 block of full-10 (``6_final.odb``), with each clock net drawn
as straight lines from its driver to its loads (``make image
IMAGE_STAGE=6_final IMAGE_CLOCK=1``).

Slew inside A0's tree
---------------------

Read after the run (``scripts/clock_net_slew.tcl`` on full-10's
``6_final.odb`` with A0's sign-off wires, ``parasitics/SS.spef``, and A0's
SDC; 3,917 clock nets): 16 clock nets have a load over 60 ps and 4 over 110
ps, and every one of those loads is the input of a clock buffer, not a
register clock pin. The four over 110 ps are sixth-level nets of the
register tree, each driven by a BUFx16f (SLVT) across 83 to 118 um of
bounding box to 4 to 14 leaf buffers: ``clknet_6_56`` 140.1 ps, ``6_61``
122.0, ``6_25`` 114.7, ``6_60`` 110.9 ps. A0's data limit (150 ps) and
sign-off's clock-pin check (register clock pins at TT, 53.1 ps) pass; B0's
110 ps does not, and B0's scope freezes these nets. ``full-10/clock_net_slew.csv``
holds the 16 rows over 60 ps, sorted by slew (the script's output, cut).
