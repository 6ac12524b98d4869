full-12: A0 with the long clock nets split, and B0 with new cells taken clear of the SRAMs
=========================================================================================

``make signoff`` at commit 7058569 in the work checkout with an empty build
folder (``build/`` a link to a new folder under ``/var/cache``), router at 14
threads, sign-off at 7 jobs a revision. Two changes against full-11 (commit
9577f2c), each at the cause of one of B0's two kinds of data slew miss:

- **A0's clock tree** (``flow/cts_balance.tcl``, ``split_long_clock_nets``,
  commit 7058569). B0's 110 ps data slew applies to the inputs of the tree's
  own buffers, and B0's scope freezes the tree, so the fix can only stand in
  A0. In full-10 four sixth-level nets of the register tree, each a BUFx16f
  across 83 to 118 um of bounding box, read 110.9 to 140.1 ps at their leaf
  buffers (``runs/full-10/clock_net_slew.csv``). The tree stage now splits
  every clock net whose worst load slew on the placement estimate exceeds
  85 ps between its driver and a second driver of the same master on the
  same input net, each at the centre of its half of the loads, and repeats
  so that an input net loaded too much by the new drivers is split in turn.
- **B0's placement of new cells** (``eco/b0_procs.tcl``, ``clear_of_macros``,
  commit 5cc1485). In b0-06, 173 of the 178 new cells placed more than 5 um
  from where repair put them had been put over an SRAM or its halo, and the
  legalizer took such a cell to the nearest free site, which can lie behind
  its driver; the two data pins that missed 110 ps were fed that way. Each
  new cell over a macro (its box grown by 2.5 um) is now moved, before
  legalization, along the line to the centre of its loads to just past the
  macro's edge.

The command was first started at 09:06 at commit 5cc1485 (B0's change
alone); it was stopped at 10:02 during global routing, once the tree stage's
estimate (``scripts/clock_split_estimate.tcl`` on that run's ``4_cts.odb``:
three register-tree nets over 85 ps, 135.9 ps at most; splitting them took
the sinks' spread from 61.8 to 44.7 ps and the latest sink from 443.8 to
426.7 ps) made the tree change worth a run of its own. It was started again
at 10:03 at commit 7058569; synthesis, floorplan and placement were kept by
content (the stage script found their inputs unchanged), the tree stage
onwards ran again.

A0 stages
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - full-12
     - full-10 (the same stages as full-11)
   * - synthesis, floorplan, global placement, placement
     - 247, 362, 748, 190 s (kept from the first start)
     - 133, 214, 383, 103 s
   * - clock tree
     - 663 s. Split round 1: ``clknet_6_60`` (101.8 ps, 7 of 14 loads
       moved), ``clknet_6_56`` (135.9 ps, 4 of 9), ``clknet_6_61`` (134.6
       ps, 6 of 11); round 2: their input ``clknet_5_30_0`` (111.8 ps, 3 of
       6); round 3: none over 85 ps. Leaf balancing: leaves from 345.8 to
       405.0 ps, target 381.3, 655 buffers (the first start, without the
       split: 345.8 to 415.6 ps, 626 buffers). Hold repair after the tree:
       7,847 hold buffers on 4,915 endpoints (first start: 7,804 on 4,909)
     - 310 s
   * - global route with repair
     - 2,744 s; 433 slew violations; 203 setup endpoints; hold repair on
       1,746 endpoints with 27 hold buffers; setup and hold WNS 0.0 after it
     - 3,062 s; 532 slew violations, 320 setup endpoints, hold repair on
       2,790 endpoints with 2,231 hold buffers
   * - detailed route
     - 2,131 s; passes 27,336, 4,212, 3,048, 97, 0; no antenna violation
     - 1,070 s; last pass 0
   * - ECO stage
     - 3,249 s; 6 clock buffers for slow clock pins; slew 279 buffers in 250
       nets and 35 resized; 430 hold buffers; every signal net routed again
       (passes 27,701, 4,328, 3,079, 53, 3, 3, 0); setup at SS -22.8 ps on
       the routed wires, +5.6 ps after a setup round and 32 swaps; 801 cells
       added, 148 resized, none removed
     - 1,878 s; 910 added, 3 removed; setup at SS +5.074 ps after 43 swaps
   * - final stage, GDS
     - 212 s, 29 s; GDS at 12:33
     - 112 s, 13 s

The stages ran beside nothing else until A0's GDS; from then on A0's
sign-off and B0's ECO shared the machine, so their times are not comparable
with full-10's one for one.

Slew inside A0's tree
---------------------

``scripts/clock_net_slew.tcl`` on this run's ``6_final.odb`` with A0's
sign-off wires (``parasitics/SS.spef``) and B0's func SDC, as for full-10:
3,338 clock nets, 10 with a load over 60 ps (full-10: 16) and **none over
110 ps** (full-10: 4). The worst is ``clknet_6_57`` at 91.8 ps, then
``clknet_3_7_0`` at 89.9 ps (an input net of the split, now loaded by
``clksplit_3``). The four nets of full-10 read ``clknet_6_56`` 17.9 ps,
``6_60`` 18.4, ``6_61`` 59.8 and ``6_25`` 58.0 ps (the last was not split:
its estimate stayed under 85 ps in this tree). ``full-12/clock_net_slew.csv``
holds the 10 rows over 60 ps, sorted by slew (the script's output, cut).

.. image:: full-12/routed_clock.png
   :width: 700

The routed A0 block of full-12 with each clock net drawn as straight lines
from its driver to its loads (``make image IMAGE_STAGE=6_final
IMAGE_CLOCK=1``).

A0 sign-off
-----------

``signoff run signoff/douro_iommu.toml -j 7`` inside ``make signoff``, beside
the B0 ECO, 12:34 to 13:45 (71 minutes; the ECO's router held 14 threads
throughout): **SIGNOFF PASS douro_iommu: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults**, ``record`` 22 of 22 (against the figures
that full-10 recorded; this run did not write ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-12
     - full-10 and full-11
   * - Setup func SS / TT / FF (ps)
     - +5.6 / +106.5 / +154.0
     - +5.7 / +100.3 / +147.8
   * - Setup shift SS / TT / FF (ps)
     - +450.3 / +606.9 / +694.8
     - +446.1 / +605.3 / +695.0
   * - Hold SS / TT / FF, both modes (ps)
     - +16.9 / +14.2 / +7.5
     - +16.3 / +13.2 / +7.7
   * - Clock-pin slew at TT (60 ps)
     - 47.4 ps
     - 53.1 ps
   * - Worst data slew (150 ps)
     - 141.8 ps at SS (``wire22918/A``)
     - under 150 ps
   * - Sign-off's clock skew figure; port-register window (50 ps)
     - 46.2 ps; 26.5 ps at SS
     - as recorded in ``runs/signoff.csv``
   * - IR drop VDD / VSS (2%)
     - 1.37% / 1.69%
     - 1.75% / 1.36%
   * - Router violations, DRC, LVS
     - 0; pass (258 rules); pass
     - 0; pass; pass
   * - Placed cells, cell area
     - 93,431; 12,654.0 um2
     - 95,678; 12,848.5 um2

Worst setup at SS in func mode: ``u_lookup_pipe.l4_req[101]`` to
``u_walker.gen_context[3].state[2]`` (+5.6 ps). Worst hold at FF, both
modes: ``u_walker.fill_key[28]`` to the walk cache's bank 3 macro (+7.5 ps)
(``scripts/worst_paths.py build/signoff/douro_iommu setup 1`` and ``hold 1``).

Own scripts in the same command: scan shift PASS (16 chains), four-state
simulation PASS, reset use PASS (169 flop inputs), and
``checks/timing_targets.sh`` on this run's ``6_final.odb`` with sign-off's
``SS.spef``:

.. list-table::
   :header-rows: 1

   * - Own target
     - full-12
     - full-10 and full-11
   * - Clock skew (80 ps)
     - **63.0 ps, pass**
     - 85.8 ps, miss
   * - Insertion delay (350 ps)
     - 429.8 ps, miss
     - 473.0 ps, miss
   * - Port-register windows rp_ / axi_ / cfg_ (25 ps)
     - 12.5 / 16.2 / 9.3 ps, pass
     - 14.9 / 13.7 / 9.8 ps, pass
   * - Hold buffers (6% of cell area)
     - **5.9%, pass** (10,133 hold buffers, 752.2 um2)
     - 6.7%, miss
   * - SLVT share (32%)
     - 4.4%, pass
     - 5.0%, pass
   * - Utilization (60%)
     - 60.5%, miss
     - 61.0%, miss

The split took the loads of the long nets, which were among the latest
leaves, earlier: the leaf balancer's spread ended at 405.0 ps instead of
415.6 ps at the tree stage. In the same run global route repaired hold on
1,746 endpoints with 27 buffers (full-10: 2,790 with 2,231), and skew and the
hold-buffer share now pass. This run alone does not show how much of that
the split made and how much other stages' changes from it did. Insertion
delay (latest sink 429.8 ps) and utilization still miss.

B0 and the end of the command
-----------------------------

B0's ECO (b0-07, ``runs/b0-07.rst``) ran from 12:34 to 15:35 and its
sign-off from 15:36 to 16:26: SIGNOFF FAIL (slack: output setup -1.7 ps at
SS in func mode; electrical: only the stale pending row, no pin over 110 ps).
``make signoff`` ended with exit status 2 at 16:27, 6 h 24 min after its
restart at 10:03: A0's sign-off passed, B0's did not.
