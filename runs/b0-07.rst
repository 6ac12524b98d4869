b0-07: B0 on full-12's A0, with new cells taken clear of the SRAMs
==================================================================

B0's ECO of ``eco/`` at 5cc1485 (b0-06's steps with ``clear_of_macros``)
inside full-12's ``make signoff`` (commit 7058569), on full-12's A0, whose
tree stage splits the long clock nets (``runs/full-12.rst``). Router at 14
threads, beside A0's sign-off until 13:45. The stage ran from 12:34 to
15:35 (3 h 1 min, against 91 minutes for b0-06 with the machine to itself
after A0's sign-off; the post-route func step's detailed routing alone took 14 minutes here).

Cause and change
----------------

b0-06 left two data pins over 110 ps, ``place26347/A`` (120.9 ps at SS) and
``place26331/A`` (120.6 ps). Each was fed along the south edge by a wire
buffer that repair had put over the SRAM ``u_prq.u_ram_low``; the legalizer
took it to the nearest free site, 22.4 um west, behind its driver, so the
load stayed about 95 um away. 173 of b0-06's 178 new cells placed more than 5
um from where repair put them had been put over a macro (macro boxes grown by
0.5 um). ``clear_of_macros`` (``eco/b0_procs.tcl``) moves each new cell that
lies over a macro or within 2.5 um of it, before legalization, along the line
to the centre of its loads to 0.5 um past the macro's edge (through abutting
macros, up to four steps); a cell whose loads lie over the same macro stays.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - b0-07
     - b0-06
   * - func round
     - 354 slew violations before; 1,828 added, 192 resized; 175 cells moved
       clear of a macro; 163 placed more than 5 um from repair's point (the
       move out included); legalized: setup at SS -19.1 ps, hold SS +12.7,
       FF +5.0; every signal net routed again: setup at SS -81.6 ps, hold FF
       +2.0 ps, 85 slew violations
     - routed: setup at SS -41.3 ps, hold FF +0.4, 72 slew violations
   * - shift round
     - 304 added, 19 resized; 36 moved clear; 31 placed far; routed: 30
       slew violations, hold FF +5.2
     - 49 hold and 11 slew buffers in its post-route step
   * - post-route func step
     - 30 slew violations on the routed wires, hold FF -8.7 ps; 175 added
       (3 placed far); routed again: setup at SS -62.3 ps, hold FF +4.8, 2
       slew violations
     - setup at SS -47.0 ps, hold FF +4.5
   * - post-route shift step
     - 7 added; 2 slew violations
     -
   * - setup step
     - no stacked buffer on the paths that miss setup; hold repair added 3
       cells; setup
       at SS -62.5 ps
     - 8 stacked buffers taken out; -46.8 ps
   * - swap choice and swap
     - setup rounds -62.5, then +5.2 ps; 2 slew drivers (``axi_awaddr[9]``
       and ``[11]``) to SLVT; 54 cells swapped; setup at SS +5.2 ps, hold SS
       +17.8, FF +5.0; 0 slew violations in the step's own timing
     - +5.0 ps; 86 swapped; 27 slew violations in the step's timing
   * - against A0
     - 2,317 added, 261 resized, 85 moved, 0 removed: 2,578 of A0's 93,442
       cells (2.76%), largest move 3.078 um (``_115113_``)
     - 2,394 added, 295 resized, 86 moved: 2,689 of 95,689 (2.81%), 3.348
       um

Sign-off
--------

``signoff run signoff/douro_iommu_b0.toml -j 7`` inside ``make signoff``,
from 15:36 to 16:26: **SIGNOFF FAIL douro_iommu_b0 (not signed off): 28
passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels,
faults**. ``make signoff`` then ended with exit status 2 at 16:27.

- **Data slew met at every corner and mode.** ``electrical`` failed only on
  the pending row written for b0-02 to b0-06 ("nothing fails under the
  pending row douro_iommu_b0:electrical: remove the row"): no data pin and no
  input of the tree's buffers is over 110 ps. The row is removed. Both causes
  of b0-06's misses are gone: A0's tree now has no clock net over 91.8 ps
  at its loads (``runs/full-12.rst``), and the two data pins fed from behind
  the SRAMs are no longer over the limit.
- **Setup missed by 1.7 ps** at SS in func mode on two output ports
  (``output_setup/func/SS``: 2 of 627 endpoints, 2.0 ps in all):
  ``_129076_`` to ``rp_ats_inv_data[94]`` -1.7 ps and ``_129007_`` to
  ``axi_wdata[13]`` -0.3 ps. The first path runs from the register through
  A0's buffers, the B0 slew buffer ``load_slew46572`` (BUFx12, LVT, 45.8 ps
  on a net of 17 loads) and A0's three port buffers. The ECO's swap step
  read +5.2 ps on the same database, so its setup round did not see these
  paths as failing; why its timing of these output paths differs from sign-off's
  by at least 6.9 ps was not examined in this run. A pending row
  ``douro_iommu_b0:slack`` lists the miss.
- Setup elsewhere: func TT +102.5, FF +153.7 ps; shift SS +432.7, TT +598.0,
  FF +691.6 ps (``scripts/worst_paths.py build/signoff/douro_iommu_b0 setup
  2``).
- Hold (10 ps uncertainty): SS +13.9, TT +9.8, FF +5.0 ps, the same in both
  modes. Worst at FF: ``u_fabric_port.aw_slot_addr[0][36]`` to
  ``aw_slot_addr[1][33]`` and ``u_inv_seq.line[2][52]`` to ``line[3][7]``
  (+5.0, the ECO's hold margin); at SS: ``rp_prq_data[91]`` to
  ``u_prq.in_data[91]`` (+13.9).
- ``frozen`` (clock tree, logic, ports, pins, outline), ``equiv``, ``lvs``,
  ``bench``, ``coverage``, ``crossings``, ``macros``, ``power``,
  ``parasitics``, ``corners``, ``gatesim``, ``ir``, ``routing``, ``drc``,
  ``mutants``, ``rtl`` and ``record`` passed (``record`` against b0-06's
  figures; this run did not write ``runs/signoff.csv``).
- Worst data slew: ``axi_awaddr[11]`` 107.6 ps at SS (110); at FF the worst
  is a leaf clock buffer's input, 89.9 ps. Clock-pin slew 52.4 ps at TT; IR
  drop VDD 1.36%, VSS 1.68%; 95,748 placed cells, cell area 12,925.1 um2.

Own scripts in the same command: ``checks/b0_scope.sh`` SCOPE PASS (largest
move 3.078 um, touched 2.759%, removed 0, hold buffers 5.969% of cell area
against 8%); ``checks/timing_targets.sh`` with B0's settings: skew 64.9 ps,
port windows rp_ 12.9, axi_ 15.4, cfg_ 10.6 ps, hold buffers 6.0% and SLVT
4.6% pass, insertion 431.6 ps and utilization 61.1% miss.

Hold at FF and SS, per mode, before and after
---------------------------------------------

"Before" is full-12's A0 sign-off, timed with A0's 5 ps hold uncertainty,
with 5 ps taken off to stand for B0's 10 ps (as in b0-05 and b0-06); "after"
is this run's sign-off. Slack in ps with 10 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Before
     - Worst path before
     - After
     - Worst paths after
   * - func and shift, FF
     - +2.5
     - ``u_walker.fill_key[28]`` to the walk cache's bank 3 macro
     - +5.0
     - ``aw_slot_addr[0][36]`` to ``aw_slot_addr[1][33]``; ``line[2][52]``
       to ``line[3][7]``
   * - func and shift, SS
     - +11.9
     - ``rp_prq_data[91]`` to ``u_prq.in_data[91]``
     - +13.9
     - ``rp_prq_data[91]`` to ``u_prq.in_data[91]``

Room near the flops
-------------------

197 of the ECO's 2,317 new cells were placed more than 5 um from where repair
put them (``runs/b0-07/placed_far.csv``, ``scripts/eco_far.py``): 163 in the
func round, 31 in the shift round, 3 in the post-route func step, against 178
in b0-06. The distance now includes the move out of a macro, which is the
intended change, so the count does not measure the legalizer alone; the
farthest is ``load_slew46766``, 53.8 um. A0's free area near the flops
(``scripts/eco_room.tcl``) was not measured again on full-12's A0.

.. image:: b0-07/b0_eco.png
   :width: 700

The picture marks the 2,578 touched cells on B0's final placement (``make
image IMAGE_STAGE=6_final IMAGE_RESULTS=build/b0/results/...
IMAGE_HIGHLIGHT=.../b0_eco_cells.csv``).
