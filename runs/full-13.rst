full-13: stale completions tracked to L5, the clock network held to 60 ps, B0 flushed through its chains
========================================================================================================

A0 and B0 laid out again from an empty build folder (``build/`` a link to a
new folder under ``/var/cache``), flow at 8 threads, router at 14. Three
changes against full-12 (commit 7058569):

- **RTL** (commit d7074be). The walker's stale bit now rides with a walk
  completion from its grant, and each lookup-pipeline stage from L1 to L5
  keeps an old bit, so that ``pipe_old_busy`` holds for a stale completion
  after the 4-bit invalidation count has wrapped back to its stamp. Review
  case 9 of ``test=review_cases`` fails on the RTL before the change and
  passes after it (``doc/spec.rst``, Changes after freeze).
- **Clock network at 60 ps.** The tree stage splits a clock net at 45 ps on
  the placement estimate (was 85), puts a buffer halfway on a long net with
  one load, and gives a clock gate that is too weak for its net the kit's
  ICGx8DC (commits ba47cb1, bd50c37, 4db09f4). The ECO stage splits the
  clock nets that still read over 50 ps at SS on the routed wires (commits
  d1d3fce, 48c5b34), and a new stage after it repairs hold with B0's round
  script and A0's constraints in func mode (commits 2c98b5e, 8a1c132). ``checks/clock_slew.sh`` reads every pin of
  the clock network at SS, TT and FF with sign-off's wires.
- **B0's sign-off** runs the scan shift simulation on B0's final netlist and
  the clock check on B0's database (commit cfde7d8). B0's swap choice goes
  on to a 12 ps setup margin (commit a37b532).

Starts
------

The flow was started at 02:20 and stopped three times, each time at the
stage whose result showed a cause:

#. At global routing (02:49): the tree stage had split 69 nets in five
   rounds and left ``net34225``, a wire buffer that placement repair had put
   on the clock port's net, driving its one load at 61.1 ps on the estimate.
   A one-load net now gets a buffer halfway, and the split has six rounds.
#. At global routing (03:04): on that tree's estimate the only clock pins
   over 45 ps were the two loads of ``_069852_`` (51.6 ps), the output of a
   clock gate, which the split (made for buffer drivers) left alone. A gate
   over the limit now becomes ICGx8DC.
#. In the ECO stage (04:33, and again at 04:37 on EST-0104, the resizer
   stopping on nets that the database-level split had changed): the routed
   tree read 117.6 ps at SS (below). The ECO now splits clock nets on the
   routed wires.

Synthesis, floorplan and placement were kept by content from the first
start, the tree stage and global route from the third, and the route stage
from 04:28.

A0 stages
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - full-13
     - full-12
   * - synthesis, floorplan, global placement, placement
     - 129, 203, 356, 91 s; 73,309 cells at synthesis
     - 247, 362, 748, 190 s; 72,806 cells
   * - clock tree
     - 554 s. Split rounds at 45 ps: 41 nets (``net34225``, one load, by a
       buffer halfway), 18, 6 and the gate of ``_069852_`` to ICGx8DC, 3,
       2, none. Leaf balancing: leaves 341.2 to 437.7 ps, target 410.7,
       2,080 buffers, then 395.8 to 457.8 ps. Hold repair after the tree:
       9,433 hold buffers on 5,536 endpoints
     - 663 s; 7 nets split at 85 ps; leaves to 405.0 ps, 655 buffers;
       7,847 hold buffers
   * - global route with repair
     - 3,023 s; no overflow. Leaf balancing on the routes: 1,232 buffers,
       leaves 423.5 to 492.3 ps. 799 slew buffers on 471 nets; setup +10.2
       ps after repair; hold repair on 2,649 endpoints with 124 buffers
     - 2,744 s; 27 hold buffers
   * - detailed route
     - 1,372 s; passes 28,493, 4,462, 2,836, 42, 7, 4, 4, 0
     - 2,131 s
   * - ECO stage
     - 2,121 s. 22 clock nets over 50 ps at SS on the routed wires: 21
       drivers added (``eco_clksplit_*``), the gated net ``_069852_``
       (67.8 ps, already ICGx8DC) left; no slow register clock pin; output
       buffers on 18 ports; every signal net routed again (passes 28,939,
       4,295, 2,990, 83, 13, 13, 0); setup at SS -40.6 ps on the routed
       wires, +5.2 ps after 43 swaps; 1,403 cells added, 69 resized. Hold
       on the routed result: -30.3 ps at the fast corner
     - 3,249 s; 801 added, 148 resized; setup +5.6 ps
   * - hold stage (new)
     - 1,026 s, func mode with A0's SDC: before, hold -16.9 ps at SS and
       -30.3 ps at FF; 176 cells added, 2 resized, 359 nets routed again
       with the other wires kept; routed: setup at SS +5.7 ps, hold +16.5
       ps at SS and +4.5 ps at FF (this session's timing, with the SDC's
       5 ps uncertainty)
     -
   * - final stage, GDS
     - 137 s, 13 s; GDS at 06:02
     - 212 s, 29 s

Two effects of the 45 ps split show in the table. The split made many
leaves earlier, the leaf balancer then added 2,080 buffers at the tree stage
and 1,232 more on the global routes (full-12: 655 at the tree stage), and each round
loaded the nets above and made the latest leaves later: the latest leaf on
the routes went from 470.9 to 492.3 ps. The clock port's net, buffered by
placement repair, now runs through four BUFx6f before the root buffer.

Hold after the ECO: the ECO's hold repair was judged with the split nets'
old wires, and the routed result launched
``u_walker.ctxf_entry[26]`` through the split ``clknet_0__069847_`` at
243.3 ps and captured ``u_lookup_pipe.l3_result[21]`` (SI) at 320.3 ps
through four balancing buffers, -30.3 ps at the fast corner. The hold stage
added hold buffers on the routed wires.

Clock network slew
------------------

``checks/clock_slew.sh`` (every pin of a clock net, SS, TT and FF, each
corner alone), on three databases of this run:

.. list-table::
   :header-rows: 1

   * - Database and wires
     - SS
     - TT
     - FF
   * - route stage (``5_3_fillcell.odb``), the ECO's extraction before it
       changed anything
     - 117.6 ps, 30 pins over 60
     - 115.1 ps, 26 pins
     - 115.9 ps, 24 pins
   * - ECO result (``5_route.odb``), the ECO's extraction of its routing
     - 80.8 ps, 11 pins
     - 77.6 ps, 6 pins
     - 77.5 ps, 6 pins
   * - final (``6_final.odb``), the final stage's SPEF
     - 80.8 ps, 11 pins
     - 77.6 ps, 6 pins
     - 77.5 ps, 6 pins

On the placement estimate with clock wires on M5, no clock pin of the
global route stage's database read over 45 ps at SS. The routed nets read
far slower:
``clknet_0__069847_`` (seven pins over 91.3 um) has 31 fF and 3.9 kOhm
routed and 117.6 ps at its worst load, and its wires use M2 and M3 as well
as M4 to M7 although the global router's clock range is M4 to M7 (segment
counts of the routed wire: M2 42, M3 55, M4 102, M5 64, M6 12, M7 5). The
ECO's split, one round on the routed wires, took the worst from 117.6 to
80.8 ps, but the new drivers load the nets above them: the worst pins are
now the new drivers' own inputs (``eco_clksplit_20/A`` on the root net
``core_clk_regs``, 80.8 ps; ``eco_clksplit_0/A``, 78.3 ps;
``eco_clksplit_9/A`` behind a clock gate, 71.9 ps), and ``_069852_``
behind the strongest gate still reads 68.7 ps. The 60 ps limit is missed
after three attempts (split at 45 ps on the estimate; one-load buffers and
gate sizing; a split on the routed wires) and stands in
``signoff/pending``. What would address the causes: a clock wire model at
the tree stage that matches the routed clock nets, a split of gated nets
(a second gate), and rounds of the routed split with routing between them.

.. image:: full-13/routed_clock.png
   :width: 700

The routed A0 block of full-13 with each clock net drawn as straight lines
from its driver to its loads (``make image IMAGE_STAGE=6_final
IMAGE_CLOCK=1``). ``full-13/clock_slew_SS.csv`` holds the check's list of
the 20 worst clock-network pins at SS with sign-off's wires (its output,
unedited).

A0 sign-off
-----------

``make signoff`` at commit b90039c (A0 and B0 built and kept by content),
07:42 to 08:23, A0's and B0's runs side by side at 7 jobs each:
**SIGNOFF FAIL douro_iommu (not signed off): 28 passed; failed: record;
not applicable: frozen, antenna, rebuilt, levels, faults**. ``record``
failed on two of 22 figures, which the new tree moved from the figures
recorded in full-10: cell area 13,269 um2 against 12,848 (within 257) and
wire length 927,729 um against 906,950 (within 18,100).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-13
     - full-12
   * - Setup func SS / TT / FF (ps)
     - +5.7 / +108.5 / +162.3
     - +5.6 / +106.5 / +154.0
   * - Setup shift SS / TT / FF (ps)
     - +431.0 / +596.6 / +691.2
     - +450.3 / +606.9 / +694.8
   * - Hold SS / TT / FF, both modes (ps)
     - +16.5 / +9.7 / +4.5
     - +16.9 / +14.2 / +7.5
   * - Register clock-pin slew at TT (60 ps)
     - 48.3 ps
     - 47.4 ps
   * - Sign-off's clock skew; port-register window (50 ps)
     - 79.5 ps; 46.6 ps
     - 46.2 ps; 26.5 ps
   * - IR drop, worst rail (2%)
     - 1.37%
     - 1.69%
   * - Router violations, DRC, LVS
     - 0; pass; pass
     - 0; pass; pass
   * - Placed cells, cell area
     - 99,996; 13,269.3 um2
     - 93,431; 12,654.0 um2

Worst setup at SS in func mode: ``u_lookup_pipe.l4_req[45]`` to
``u_walker.gen_context[0].state[1]`` (+5.7 ps). Worst hold at FF, both
modes: ``u_walker.ctxf_entry[26]`` to ``u_lookup_pipe.l3_result[21]``
(+4.5 ps), the path that the hold stage mended
(``scripts/worst_paths.py build/signoff/douro_iommu setup 1`` and ``hold 1``).

Own scripts in the same command (logs in ``build/signoff/douro_iommu_checks``):
scan shift PASS (16 chains), four-state simulation PASS, reset use PASS (169
flop inputs), ``checks/clock_slew.sh`` FAIL (above), and
``checks/timing_targets.sh`` with sign-off's ``SS.spef``:

.. list-table::
   :header-rows: 1

   * - Own target
     - full-13
     - full-12
   * - Clock skew (80 ps)
     - 114.8 ps, miss
     - 63.0 ps, pass
   * - Insertion delay (350 ps)
     - 495.5 ps, miss
     - 429.8 ps, miss
   * - Port-register windows rp_ / axi_ / cfg_ (25 ps)
     - 28.3 / 30.4 / 11.8 ps, rp_ and axi_ miss
     - 12.5 / 16.2 / 9.3 ps, pass
   * - Hold buffers (6% of cell area)
     - 8.0%, miss (13,939 hold buffers, 1,056.4 um2)
     - 5.9%, pass
   * - SLVT share (32%)
     - 6.2%, pass
     - 4.4%, pass
   * - Utilization (60%)
     - 61.9%, miss
     - 60.5%, miss

The clock work of this run bought a lower worst clock-network slew (80.8
against 91.8 ps at SS) and cost skew, the port windows and the hold-buffer
share, which full-12 met. The earliest register clock now arrives at 380.7
ps (the context-cache SRAM) and the latest at 495.5 ps
(``u_walker.probe_row[5]``). A tree stage that judged clock nets on wires
like the routed ones would split the right nets once, without the balancing
that followed; that is not tried here.

Record
------

``signoff run signoff/douro_iommu.toml -j 8 --record --out
build/signoff/record_a0`` at commit 665fd61, 08:29 to 09:05, beside B0's:
**SIGNOFF PASS douro_iommu: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record**. It wrote A0's figures to
``runs/signoff.csv`` (cell area 13,269.3 um2, wire length 927,729 um, setup
+5.676 ps, hold +4.533 ps). The figures of every other check are those of
``make signoff`` above.
