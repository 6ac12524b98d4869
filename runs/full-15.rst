full-15: clock-network slew met on the routed wires
====================================================

A0 laid out again from an empty build folder (``build/`` a link to a new
folder under ``/var/cache``), flow at 8 threads, router at 14:
``make route`` from 21:59, then ``make signoff`` at commit 2c19dbb. The
stages up to the ECO stage are full-13's (flow 8a1c132) and gave the same
results: the router's first pass held 28,493 violations in both runs, and
the ECO stage's routed result read the same 80.8 ps at
``eco_clksplit_20/A``. Two stages are new:

- **Clock rounds** (commit c13693f, ``flow/eco_clock.tcl``), at the start of
  the hold stage. A clock net with a pin over 55 ps at SS on the routed
  wires gets its driver's strongest master (a buffer ``BUFx24``, whose input
  capacitance equals ``BUFx16f``'s; a gate ``ICGx8DC``), and each of its
  clock buffers whose input is over 55 ps and more than 10 um from the
  driver moves halfway towards the driver. The changed nets are routed
  with every other wire kept, and the next round reads the extracted
  result; three rounds at most.
- **Setup stage** (commit 2c19dbb), after the hold stage: B0's swap choice
  and swap step with A0's constraints in func mode, threshold-flavour
  swaps to a 12 ps setup margin with the wires kept.

The clock check (``checks/clock_slew.sh``) reads func and shift mode since
commit 2e8ec0b.

A0 stages
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - full-15
     - full-13
   * - synthesis, floorplan, global placement, placement, clock tree
     - 124, 191, 350, 88, 465 s; 73,309 cells at synthesis
     - 129, 203, 356, 91, 554 s
   * - global route, detailed route, ECO stage
     - 2,601, 1,176, 1,823 s; the ECO's log lines equal full-13's (22
       clock nets over 50 ps, 21 drivers added, output buffers on 18 ports)
     - 3,023, 1,372, 2,121 s
   * - clock round 1
     - on the ECO's routed result: worst clock-network pin
       ``eco_clksplit_20/A`` 80.8 ps at SS, 11 pins over 60; 12 pins over
       55 ps; 5 drivers resized (``clkbuf_regs_0_core_clk``,
       ``clkbuf_0__069849_``, ``delaybuf_30_core_clk`` from BUFx16f,
       ``clkbuf_2_0_0_core_clk`` from BUFx12 to BUFx24; the gate
       ``_129947_`` from ICGx4 to ICGx8DC), 10 buffers moved (23.7 to
       117.7 um from their drivers); 22 nets routed again. Routed: worst
       ``_129947_/CLK`` 61.5 ps, 1 pin over 60; setup at SS -13.6 ps, hold
       -8.8 ps at SS and -18.5 ps at FF
     -
   * - clock round 2
     - 3 pins over 55 ps; ``clkbuf_leaf_27_core_clk``, moved 69.4 um in
       round 1, from BUFx12 to BUFx24, ``eco_clksplit_17`` moved; 3 nets
       routed again. Routed: worst ``_129947_/CLK`` 56.9 ps, 0 pins over 60
     -
   * - clock round 3
     - 1 pin over 55 ps (``_129947_/CLK``, on a BUFx24 net, a gate pin):
       no change; it still removed and put back the fill and ran the
       router and the extraction (10 minutes)
     -
   * - hold round (B0's round script, A0's SDC, func mode)
     - 250 added, 2 resized; 508 nets routed again; setup at SS -13.2 ps,
       hold +20.1 ps at SS and +4.9 ps at FF. Stage total with the clock
       rounds 3,045 s
     - 1,026 s; 176 added
   * - setup stage
     - 354 s: swap rounds -13.2, then +12.8 ps; 88 cells swapped, none
       added or moved
     -
   * - final stage, GDS
     - 119 s, 15 s; GDS at 00:58
     - 137 s, 13 s

The clock rounds' choices are in ``full-15/eco_clock_round_1.csv`` to
``_3.csv`` (each round's own record, unedited). Round 1 shows why the
ECO's split missed: its new drivers had been put at the centre of the
loads that they took over, up to 117.7 um from the driver of their input
net, so that net's wire ran out to them. Halfway towards the driver, each
sees half that wire.

A0 sign-off
-----------

``make signoff`` at commit 2c19dbb, A0's run from 00:58 to 01:41, beside
B0's build: **SIGNOFF PASS douro_iommu: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults**. ``record`` passed on its 22 figures
against ``runs/signoff.csv`` (cell area 13,278 against 13,269, within 265).

.. list-table::
   :header-rows: 1

   * - Figure
     - full-15
     - full-13
   * - Setup func SS / TT / FF (ps)
     - +12.8 / +121.2 / +175.0
     - +5.7 / +108.5 / +162.3
   * - Setup shift SS / TT / FF (ps)
     - +431.2 / +596.7 / +691.2
     - +431.0 / +596.6 / +691.2
   * - Hold SS / TT / FF, both modes (ps)
     - +20.1 / +10.2 / +4.9
     - +16.5 / +9.7 / +4.5
   * - Register clock-pin slew at TT (60 ps)
     - 48.8 ps
     - 48.3 ps
   * - Sign-off's clock skew; port-register window (50 ps)
     - 68.8 ps; 35.4 ps
     - 79.5 ps; 46.6 ps
   * - Data slew, worst (150 ps)
     - 132.2 ps at SS
     -
   * - IR drop, worst rail (2%)
     - 1.37%
     - 1.37%
   * - Router violations, DRC, LVS
     - 0; pass; pass
     - 0; pass; pass
   * - Placed cells, cell area, wire length
     - 100,070; 13,278.0 um2; 927,805 um
     - 99,996; 13,269.3 um2; 927,729 um

Worst setup at SS in func mode: ``u_walker.start_entry[0]`` to
``u_walker.gen_context[2].addr[2]`` (+12.8 ps). Worst hold at FF, both
modes: ``u_lookup_pipe.l1_result[3]`` to ``u_walker.cpl_ppn[3]`` (+4.9 ps)
(``scripts/worst_paths.py build/signoff/douro_iommu setup 1`` and
``hold 1``).

Sign-off's ``electrical`` items ``slew/MODE/CORNER`` read the data pins
against 150 ps (worst 132.2 ps); they do not list the clock-network pins
against the SDC's 60 ps on clock paths, which in full-13 were eleven at SS
over it while the same items passed. ``checks/clock_slew.sh`` reads those.

Own scripts in the same command (logs in ``build/signoff/douro_iommu_checks``):
scan shift PASS (16 chains), four-state simulation PASS, reset use PASS (169
flop inputs), and:

.. list-table::
   :header-rows: 1

   * - Own target
     - full-15
     - full-13
   * - Clock-network slew, func and shift, SS / TT / FF (60 ps)
     - 55.8 / 54.7 / 56.9 ps in both modes, 0 pins over, pass
       (``_129947_/CLK`` worst at each)
     - 80.8 / 77.6 / 77.5 ps (func), 11 / 6 / 6 pins over, miss
   * - Clock skew (80 ps)
     - 105.0 ps, miss
     - 114.8 ps, miss
   * - Insertion delay (350 ps)
     - 481.2 ps, miss
     - 495.5 ps, miss
   * - Port-register windows rp_ / axi_ / cfg_ (25 ps)
     - 29.7 / 39.4 / 11.5 ps, rp_ and axi_ miss
     - 28.3 / 30.4 / 11.8 ps, rp_ and axi_ miss
   * - Hold buffers (6% of cell area)
     - 8.0%, miss (14,013 hold buffers, 1,064.0 um2)
     - 8.0%, miss (13,939, 1,056.4 um2)
   * - SLVT share (32%)
     - 6.3%, pass (6,260 cells)
     - 6.2%, pass
   * - Utilization (60%)
     - 62.0%, miss
     - 61.9%, miss

The clock rounds met the 60 ps on every clock-network pin, in both modes
and at every corner, and took skew and insertion delay down (the earliest
register clock, the context-cache SRAM, at 376.2 ps; the latest,
``u_walker.probe_row[5]``, at 481.2 ps). The axi_ window grew from 30.4 to
39.4 ps (mean arrival 448.6 ps, 942 port registers); which of the changed
branches moved the AXI port registers apart was not traced. The worst clock-network pin, ``_129947_/CLK`` at 56.9 ps at FF, is
the clock input of the gate that round 1 made ICGx8DC, on the net of
``clkbuf_leaf_27_core_clk``, which round 1 moved and round 2 resized.

.. image:: full-15/routed_clock.png
   :width: 700

The routed A0 block of full-15 with each clock net drawn as straight lines
from its driver to its loads (``make image IMAGE_STAGE=6_final
IMAGE_CLOCK=1``). ``full-15/clock_slew_func_SS.csv`` holds the check's list
of the 20 worst clock-network pins at SS in func mode with sign-off's
wires (its output, unedited).
