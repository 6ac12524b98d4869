b0-02: the B0 ECO on A0's signed-off database
==============================================

B0 exists because a sister block's A0 silicon showed hold escapes at the fast
corner, and because reliability tightened data slew for B0's lifetime: hold
uncertainty 10 ps instead of 5 on both clocks, data slew at most 110 ps
instead of 150, hold buffers at most 8% of cell area; the tree, the RTL and
every other target stay A0's. This run is ``make b0-gds`` inside ``make
signoff`` at commit 832e942, on full-08's final database (the A0 that signs
off; its cell record is full-07's byte for byte). The ECO of ``eco/b0.tcl``
ran one round a mode, func and then shift; the shift round then routed every
signal net again from its guides, not only the touched ones (with A0's other
wires kept, the router stopped with DRT-1231 in b0-01); ``eco/b0_choose.tcl`` chose threshold-flavour swaps in func mode on
the routed wires, and ``eco/b0_swap.tcl`` set them by odb in a session of
its own. Stage time 5,266 s (router 46 min 43 s), with A0's sign-off beside
it.

A trial of the func round on a copy of full-07's final database, started
before A0's ECO stage had been rebuilt, gave the same figures line for line;
its shift round was stopped in the router to free memory for this run.

Hold at FF and SS, per mode, before and after
---------------------------------------------

"Before" is A0's database timed with B0's constraints. Only the hold
uncertainty changes between A0's and B0's hold checks, by 5 ps on every
path, so the worst paths before are those of full-08's A0 sign-off with 5 ps
taken off (``scripts/worst_paths.py build/signoff/douro_iommu hold 3 -5``);
the ECO's own timing on the same database read the same figures (func: 11.3
ps at SS, 2.7 ps at FF). "After" is B0's sign-off (see below). Slack in ps,
10 ps uncertainty included.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Before
     - Worst paths before
     - After
     - Worst paths after
   * - func, FF
     - +2.7
     - ``u_walker.fill_key[42]`` to the walk cache's bank 3 and bank 2
       macros (+2.7, +2.8); ``u_inv_seq.line[2][43]`` to ``line[0][43]``
       (+3.3)
     - +3.0
     - ``u_walker.gen_entry[2].req[14]`` to ``gen_entry[3].req[12]`` (+3.0); ``gen_entry[2].req[11]`` to ``gen_entry[3].req[10]`` (+3.4); ``rp_prq_data[30]`` to ``u_prq.in_data[30]`` (+3.7)
   * - func, SS
     - +11.3
     - ``u_iotlb.way_gen[2].valid_q[181]`` to ``valid_q[190]`` (+11.3);
       ``u_ctx_cache.valid1_q[39]`` to ``u_walker.ctxf_entry[59]`` (+12.6)
     - +10.4
     - ``u_ctx_cache.valid1_q[39]`` to ``u_walker.ctxf_entry[59]`` (+10.4); ``u_iotlb.way_gen[2].valid_q[181]`` to ``valid_q[190]`` (+13.2)
   * - shift, FF
     - +2.7
     - the same paths as func
     - +3.0
     - the same paths as func
   * - shift, SS
     - +11.3
     - the same paths as func
     - +10.4
     - the same paths as func

So A0's database already met B0's hold uncertainty in sign-off's timing, by
2.7 ps at FF. The ECO repairs hold to a margin of 5 ps past the 10 ps
uncertainty for the difference between its extraction and sign-off's, and
that margin, not a miss, gave the 97 hold cells below. Data slew was the real
change: 499 pins over 110 ps in func mode before the ECO, in the ECO's
timing.

The ECO's own timing
--------------------

On the SPEF that each session extracts and reads for both corners (slack in
ps with B0's constraints; violations count every pin over its limit, clock
pins at SS and FF included):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Slew violations
   * - func, before
     - +5.7
     - +11.3
     - +149.0
     - +2.7
     - 499
   * - func, after repair
     - -2.7
     - +11.3
     - +154.0
     - +5.0
     - 44
   * - shift, before (after the func round)
     - +821.2
     - +12.1
     - +902.4
     - -5.1
     - 37
   * - shift, after repair
     - +821.2
     - +12.1
     - +902.4
     - +5.1
     - 37
   * - shift, routed
     - +820.2
     - +13.2
     - +903.2
     - +4.7
     - 109
   * - func, routed
     - -12.3
     - +10.4
     - +150.9
     - +1.5
     - 109
   * - func, after the swaps
     - +5.3
     - +10.4
     - +150.9
     - +1.5
     - 37

Func round: repair_design found 368 slew violations, resized 26 cells and
inserted 430 buffers in 362 nets; hold repair (HB1xp67 to HB4xp67 freed for
it, as in A0's ECO) found 99 endpoints and inserted 95 hold cells; no
endpoint was left for the delay buffers at the endpoint pin. Shift round: 23
slew violations, 1 buffer; 2 endpoints, 2 hold cells. 995 and 6 nets lost
their wires; the shift round routed every signal net again from its guides
(passes 28,736, 4,517, 3,100, 78, 3, 3, 0 violations). On the new wires the
choice step swapped 41 cells to a faster flavour for setup (two rounds,
-12.3 to +5.3 ps) and 25 drivers of pins over the slew limit, 66 swaps in
all, which the swap step set by odb: every net with two or more pins kept its
wires. The 37 slew violations left in the ECO's count are pins that sign-off also finds (see below): the inputs of leaf clock buffers, whose nets the ECO keeps, and a few data pins.

Cells touched
-------------

``eco/b0_swap.tcl`` compares every cell with A0's database (fill, decap and
taps aside) and writes ``b0_eco_cells.csv``:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - added
     - 528: 97 hold cells (96 HB4xp67, one BUFx2), 431 slew buffers (BUFx2 to BUFx16f)
   * - resized
     - 86 (79 resized in place, 7 resized and moved)
   * - moved
     - 7, the largest 2.484 um (``_126970_``)
   * - removed
     - 0
   * - touched
     - 614 of A0's 95,689 cells, 0.64% (621, 0.65%, when a cell both resized
       and moved counts twice, as sign-off's goal does)

Two of A0's HB4xp67 hold cells were resized to BUFx2 by the slew repair.

Room near the flops
-------------------

``scripts/eco_room.tcl`` on A0's final database (full-07's, the same cells):
13,029 flops, free area within 5 um of each: at least 9.9 um2, 16.8 um2 at
the first percentile, 30.5 um2 at the tenth, median 44.4 um2. The ECO
records, for every new cell, where repair put it and where the legalizer
placed it (``reports/.../b0_func_placed.csv`` and ``b0_shift_placed.csv``):

.. list-table::
   :header-rows: 1

   * - New cells
     - Count
     - Placed more than 5 um away
     - Farthest
   * - hold cells (``hold*``)
     - 97
     - 0
     - 3.4 um
   * - slew buffers at a load (``load_slew*``)
     - 137
     - 0
     - 2.2 um
   * - slew buffers along a wire (``wire*``)
     - 294
     - 54
     - 18.2 um

Every hold cell sat within 5 um of where repair put it. The 54 buffers that
did not are wire buffers that repair_design put on the straight line of a
long net, over a macro or in a macro channel, and the legalizer took them to
the nearest free row: the farthest are ``wire48239`` (BUFx6f, 18.2 um),
``wire48270`` (BUFx3, 17.8 um) and ``wire48295`` (BUFx3, 17.8 um); the full
list is the ECO's log (``B0: ... placed ... um from where repair put it``).
They are new cells, which the 5 um move limit does not cover, and the slew
and setup checks below are on their legalized places.

The picture marks the 614 touched cells in magenta on B0's final placement
(``make image`` with ``IMAGE_HIGHLIGHT`` set to the record):

.. image:: b0-02/b0_eco.png
   :width: 700

B0 sign-off
-----------

``make b0-signoff`` (``signoff run signoff/douro_iommu_b0.toml -j 5``, then
``checks/b0_scope.sh`` and ``checks/timing_targets.sh`` with B0's settings)
at commit 06cf4ee: **SIGNOFF FAIL**, 28 checks passed, failed ``electrical``
and ``record``, 4,302 s. (The same run inside ``make signoff`` had stopped on
``structure``, before the configuration listed A0's constant outputs and
unread inputs; see full-08. A ``--release`` run of B0 started beside it was
killed by the kernel for memory, with three sign-off runs and the router on
the machine, and is not counted.)

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (b0-02)
     - A0 (full-08)
   * - setup, func SS / TT / FF
     - +5.3 / +99.8 / +150.7 ps
     - +5.7 / +100.3 / +147.8 ps
   * - setup, shift SS / TT / FF
     - +445.0 / +604.1 / +693.6 ps
     - +446.1 / +605.3 / +695.0 ps
   * - hold, SS / TT / FF, both modes
     - +10.4 / +7.3 / +3.0 ps (10 ps uncertainty)
     - +16.3 / +13.2 / +7.7 ps (5 ps)
   * - data slew over 110 ps (B0) / 150 ps (A0)
     - 32 pins at SS, 25 at TT, 31 at FF, both modes
     - none
   * - clock-pin slew at TT
     - 53.6 ps
     - 53.1 ps
   * - IR drop
     - 1.75%
     - 1.75%
   * - cell area
     - 12,907.8 um2
     - 12,848.5 um2
   * - power
     - 89.5 mW
     - 89.4 mW

``frozen`` passed (clock tree, logic, ports, pins and outline as A0's), and
``equiv``, ``rtl``, ``lvs``, ``drc``, ``routing``, ``slack``, ``clocks`` and
the goals (cells added, resized and moved against 4% of A0's cells; none
removed) passed. ``record`` failed because ``runs/signoff.csv`` has no B0
rows yet: B0 has not had a run with ``--record``.

``electrical`` failed in both modes at every corner. The pins over 110 ps
are of two kinds (``timing/MODE/CORNER/max_slew.rpt``; pins over the limit
at some corner):

* 9 data pins, worst ``place26281/A`` at 143.8 ps at SS. Its net comes from
  ``wire48330``, a BUFx10 that the func round added 92 um away. The ECO
  timed such new nets on estimates from their placement and repaired them
  to 5% under the limit; on the routed wires they came out over it.
* 28 inputs of leaf clock buffers (``clkbuf_leaf_*_core_clk_regs/A``), up to
  140.1 ps at FF, on four nets of the tree's sixth level
  (``clknet_6_25``, ``6_56``, ``6_60`` and ``6_61__leaf_core_clk_regs``),
  each driven by a BUFx16f over 27 to 78 um by 35 to 89 um. These nets are
  A0's and unchanged. Sign-off holds the inputs of tree buffers to the SDC's
  general limit, 150 ps in A0, which they meet, and 110 ps in B0. B0's scope
  keeps the clock tree (its cells, places and sinks, ``[frozen]`` keep
  ``clock_tree``), so these pins cannot be brought under 110 ps without
  breaking the scope. This conflict between B0's slew target and its frozen
  tree stands open in ``signoff/pending``.

The own scripts on B0's database: ``checks/b0_scope.sh`` passed (largest move
2.484 um against 5, touched 0.642% against 4, none removed, hold buffers
6.769% of cell area against 8). ``checks/timing_targets.sh`` with B0's
settings missed skew (89.3 ps against 80), insertion (471.5 ps against 350)
and utilization (61.1% against 60), which are A0's tree and placement, and
passed port windows (rp_ 16.7, axi_ 15.0, cfg_ 9.7 ps), the hold-buffer share
against B0's 8% (6.8%) and SLVT (5.1%).

Views
-----

``make views-b0`` wrote B0's views from this database (GDS, LEF, Liberty and
SPEF per corner, netlist, SDC per mode). In each corner's Liberty view the
627 clocked outputs all have a faster clock-to-output at FF than at SS (a
one-off comparison of the two files, not a committed check); the fastest is
139.8 ps at FF and 229.4 ps at SS (A0's views of full-07: 138.9 and 228.4 ps).

Next
----

b0-03 repairs slew 15% under the limit and again on the legalized places,
for the data pins. The 28 clock-tree pins stay until the scope or the limit
is decided.
