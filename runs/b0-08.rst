b0-08: B0 on full-13's A0, with a 12 ps setup margin in the swap choice
========================================================================

B0's ECO of ``eco/`` at a37b532 (b0-07's steps; the swap choice goes on to
12 ps of setup slack instead of stopping at 0) on full-13's A0
(``runs/full-13.rst``), run alone with ``make b0-gds`` from 06:03 to 07:42
(5,931 s), router at 14 threads. Its sign-off and own scripts ran inside
``make signoff`` (below).

Cause and change
----------------

b0-07 missed setup at SS by 1.7 ps on the output path to
``rp_ats_inv_data[94]``, which the swap choice's own timing read at +5.2 ps:
sign-off's extraction read that path 6.9 ps slower than the ECO's SPEF, and
the choice stopped at its 5 ps repair margin. The rounds now go on until the
worst slack in the session's timing is 12 ps or a round gains nothing.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - b0-08
     - b0-07
   * - func round
     - 958 slew violations before (A0's setup at SS +5.7 ps, hold at FF
       -0.5 ps with 10 ps uncertainty); 2,303 added, 272 resized; 183 moved
       clear of a macro, 182 placed more than 5 um from repair's point;
       legalized: setup at SS -27.6 ps, hold FF +5.0; every signal net
       routed again: setup at SS -104.0 ps, hold FF +2.4 ps, 98 slew
       violations
     - 354 slew violations before; 1,828 added, 192 resized; routed: setup
       -81.6 ps, 85 slew violations
   * - shift round
     - 326 added, 17 resized; 45 placed far; 608 nets routed with the other
       wires kept: 51 slew violations, hold FF +4.5
     - 304 added, 19 resized; 30 slew violations
   * - post-route func step
     - 51 slew violations on the routed wires, hold FF -5.2 ps; 279 added
       (61 placed far); 543 nets routed again
     - 175 added; setup -62.3 ps
   * - post-route shift step
     - 15 added; 0 slew violations
     - 7 added
   * - setup step
     - no stacked buffer on the paths that miss setup; hold repair added 8
       cells; setup at SS -73.4 ps
     - -62.5 ps
   * - swap choice and swap
     - setup rounds -73.4, then +12.0 ps; no slew driver swapped; 144
       cells swapped; setup at SS +12.0 ps, hold SS +16.4, FF +4.5; 0 slew
       violations in the step's own timing
     - +5.2 ps; 54 swapped
   * - against A0
     - 2,931 added, 408 resized, 99 moved, 0 removed: 3,339 of A0's 100,007
       cells (3.34%), largest move 2.160 um (``place31946``)
     - 2,578 of 93,442 (2.76%), 3.078 um

.. image:: b0-08/b0_eco.png
   :width: 700

The picture marks the 3,339 touched cells on B0's final placement (``make
image IMAGE_STAGE=6_final IMAGE_RESULTS=build/b0/results/...
IMAGE_HIGHLIGHT=.../b0_eco_cells.csv``).

A0 of full-13 came to B0 with 958 slew violations against 110 ps (b0-07:
354), about as many new cells and 2,931 additions in all. The touched share
(3.34%) is still under the 4% of B0's scope.

Sign-off
--------

``signoff run signoff/douro_iommu_b0.toml -j 7`` inside ``make signoff``
(commit b90039c), 07:42 to 08:23 beside A0's: **SIGNOFF FAIL
douro_iommu_b0 (not signed off): 28 passed; failed: slack, record; not
applicable: antenna, rebuilt, levels, faults**.

- ``slack``: 42 of 43 items. Every timing item passes; the one failure is
  the pending row of b0-07's miss ("nothing fails under the pending row
  douro_iommu_b0:slack: remove the row"), removed since (commit 665fd61).
  Setup func SS / TT / FF +12.0 / +115.5 / +166.0 ps, shift +430.4 / +595.7
  / +690.3 ps; hold SS / TT / FF +16.4 / +8.9 / +4.5 ps in both modes with
  10 ps of uncertainty. The 12 ps margin held: the ECO's own timing and
  sign-off agree at +12.0 ps on ``u_walker.start_slot[1]`` to
  ``u_walker.gen_context[4].addr[9]``.
- ``record``: cell area 13,606 um2 against 13,126 (within 263), touched
  share 3.438% against 2.900% (within 0.058), wire length 929,991 um against
  907,900 (within 18,200), all moved by the new A0.
- ``electrical`` passes: no data pin and no input of the tree's buffers is
  over 110 ps. Register clock-pin slew at TT 49.9 ps. IR drop 1.37%.
  ``equiv``, ``frozen``, ``drc``, ``lvs``, ``routing`` pass.

Own scripts in the same command (logs in
``build/signoff/douro_iommu_b0_checks``):

- scan shift on B0's final netlist: **PASS, all 16 chains** (the first
  flush of a B0 netlist; 859 or 860 flops a chain and 135 in the last);
- ``checks/b0_scope.sh``: largest move 2.160 um, touched 3.339%, none
  removed pass; hold buffers 8.157% of cell area (14,465 buffers, 1,109.8
  um2) against 8% **miss**;
- ``checks/clock_slew.sh`` with B0's SDC and B0's sign-off wires: 79.0 /
  75.9 / 75.9 ps at SS / TT / FF, **miss** (A0's tree, which B0 keeps);
- ``checks/timing_targets.sh`` with B0's settings: skew 115.1 ps, insertion
  493.6 ps, rp_ 27.1 and axi_ 30.5 ps, hold buffers 8.2% against 8% and
  utilization 62.7% miss; cfg_ 11.7 ps and SLVT 6.3% pass.

``signoff run signoff/douro_iommu_b0.toml -j 7 --record --out
build/signoff/record_b0`` at commit 665fd61 (the pending row removed),
08:29 to 09:07, beside A0's: **SIGNOFF PASS douro_iommu_b0: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record**. It wrote B0's
figures to ``runs/signoff.csv`` (cell area 13,606 um2, touched share
3.438%, setup +12.031 ps, hold +4.514 ps). B0's own scope, clock-slew and
target scripts miss as listed above, so B0 passes sign-off with those own
targets open.
