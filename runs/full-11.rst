full-11: make signoff from a clean checkout, both revisions, one command
=======================================================================

``make signoff`` at commit 9577f2c in a fresh clone of the repository
(``git clone``, then ``build/`` a link to a new, empty folder under
``/var/cache``), on the machine of full-10 and b0-06, with nothing else on
the cores. Commit 9577f2c differs from the release commit 7a36180 in
documents and in one comment of ``eco/b0_setup.tcl``; every other input of
every stage is the release's. The command rebuilt A0 to GDS, ran A0's
sign-off and own scripts beside the B0 ECO, then B0's sign-off and own
scripts. The commits after 9577f2c change documents and add an analysis
script only.

Stages
------

Start 03:20:04. Stage ends from ``build/hash`` (8 threads, router 14):

.. list-table::
   :header-rows: 1

   * - Stage
     - full-11
     - full-10
   * - synthesis
     - 158 s
     - 133 s
   * - floorplan, global placement, placement
     - 227, 365, 98 s
     - 214, 383, 103 s
   * - clock tree
     - 287 s
     - 310 s
   * - global route with repair
     - 3,256 s
     - 3,062 s
   * - detailed route
     - 1,145 s
     - 1,070 s
   * - ECO stage
     - 1,610 s
     - 1,878 s
   * - final stage, GDS
     - 108 s, 12 s
     - 112 s, 13 s
   * - A0 sign-off (``-j 7``, beside the B0 ECO)
     - 05:21 to 05:53, 32 min
     - 31 min
   * - B0 ECO to GDS
     - 05:21 to 06:58, 97 min
     - 87.5 min (b0-05; b0-06 alone: 91 min)
   * - B0 sign-off and own scripts
     - 06:58 to 07:25, 26 min
     - 27 min

The command ended at 07:25:02 with exit status 2, 4 h 5 min after it
started: ``a0-signoff`` fails on the own target script's four misses, and
``b0-signoff`` on B0's open ``electrical`` check and its target script.

Sameness with the earlier runs
------------------------------

- A0: the logs of global placement, the clock tree and global routing give
  the same figures as full-10's, line for line apart from times. The final
  DEF (``6_final.def``) equals full-10's except for 48 net names, which
  Yosys builds from the RTL file's path (``u_walker.entry_address$func$`` +
  the checkout's path to ``rtl/walker.v`` + ``:292$9334.$result[N]``); cells,
  places and wires are the same. The picture of the routed block with its
  clock nets (``make image IMAGE_STAGE=6_final IMAGE_CLOCK=1``) is byte for
  byte ``full-10/routed_clock.png``; it is kept as
  ``full-11/routed_clock.png``.
- A0's sign-off figures equal full-10's rows in ``runs/signoff.csv`` (cell
  area to its recorded rounding), and ``record`` passed 22 of 22; the per-mode
  and per-corner slacks below equal full-10's record.
- B0: every ``B0:`` line of the seven ECO steps' logs (``b0_1_func`` to
  ``b0_7_swap``, 518 lines) equals b0-06's, and B0's sign-off figures equal
  b0-06's 21 rows in ``runs/signoff.csv`` to 0.1% (``record`` 23 of 23); the
  per-mode and per-corner slacks below equal b0-06's record.

A0 sign-off
-----------

**SIGNOFF PASS douro_iommu: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults.** ``lock`` is not applicable in this
clone: the check found no folder of locked limits beside the checkout, so
it compared nothing. The clone stands outside the work area where the
locked limits are kept; in the work area (full-10) ``lock`` passed, and the
limits file the clone read is the committed copy of the lock.

Setup func SS / TT / FF +5.7 / +100.3 / +147.8 ps, shift +446.1 / +605.3 /
+695.0 ps; hold +16.3 / +13.2 / +7.7 ps at SS / TT / FF in both modes; IR
drop 1.75% (VDD); clock-pin slew 53.1 ps; 0 router violations; DRC 0
judged violations; LVS pass; 95,678 placed cells, 12,848.5 um2.

Own scripts: scan shift PASS (16 chains), four-state simulation PASS
(three cases), reset use PASS (169 flop inputs), ``checks/timing_targets.sh``
FAIL with 4 misses: skew 85.8 ps (80), insertion 473.0 ps (350), hold
buffers 6.7% (6), utilization 61.0% (60); port windows rp_ 14.9, axi_ 13.7,
cfg_ 9.8 ps and SLVT 5.0% pass.

B0 sign-off
-----------

**SIGNOFF OPEN douro_iommu_b0 (not signed off): 28 passed; open:
electrical; not applicable: lock, antenna, rebuilt, levels, faults.**
``frozen`` (clock tree, logic, ports, pins, outline), ``equiv``, ``rtl``,
``slack``, ``drc``, ``lvs``, ``routing``, ``ir`` and ``goals`` pass.

.. list-table:: B0 per mode and corner (sign-off)
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps), 10 ps uncertainty
     - Pins over 110 ps: data, clock-tree leaf inputs
     - Worst data pin (ps)
   * - func SS
     - +1.2
     - +9.6
     - 2, 22
     - ``place26347/A`` 120.9
   * - func TT
     - +96.2
     - +7.8
     - 2, 21
     - ``place26331/A`` 117.3
   * - func FF
     - +143.7
     - +5.0
     - 2, 24
     - ``place26331/A`` 115.9
   * - shift SS
     - +430.3
     - +9.6
     - 2, 22
     - ``place26347/A`` 120.9
   * - shift TT
     - +595.8
     - +7.8
     - 2, 21
     - ``place26331/A`` 117.3
   * - shift FF
     - +689.3
     - +5.0
     - 2, 24
     - ``place26331/A`` 115.9

Own scripts: ``checks/b0_scope.sh`` PASS (2,689 of A0's 95,689 cells
touched, 2.81%: 2,394 added, 295 resized, 86 moved, 0 removed; largest move
3.348 um; hold buffers 6.801% of cell area against 8%);
``checks/timing_targets.sh`` with B0's settings FAIL on skew 93.0 ps,
insertion 473.4 ps and utilization 61.6%, as the frozen tree and the added
cells give; port windows rp_ 17.0, axi_ 14.1, cfg_ 10.4 ps, hold buffers
6.8% and SLVT 5.2% pass. Sign-off's own touched share (its goal) reads
2.90%.

Views
-----

``make -j2 views views-b0`` in the same clone after the command, 07:29 to
07:36, exit status 0. Against the views of full-10 (A0) and b0-06 (B0) in
the work area: the Liberty views of SS, TT and FF, the LEF abstracts and
the SDC per mode are the same once the checkout's path is taken out of
them (``diff`` after replacing the path). The GDS files are 13,824 bytes
longer, with no other difference in length: they hold the net names as
properties, and the 48 path-bearing names occur 768 times, 18 bytes longer
each (the clone's path against the work area's).

Landing test
------------

``bash .ci/run`` in another fresh clone, at commit 89d2ac8, with an empty
HOME, 07:37 to 07:52: 7 passed, 0 failed (the B0 configuration's
validation, the flow through global placement with its checks, sign-off's
early checks, the four-state simulation, reset use, the own checks' bad
inputs, and sign-off's lock, design, bench, coverage and mutants, with
``lock`` not applicable in the clone as above).

Excerpt
-------

``full-11/console.txt``: the checks' verdict lines of both sign-offs and the
own scripts' result lines, cut from the command's console output.

.. image:: full-11/routed_clock.png

The routed A0 block of full-11 with each clock net drawn from its driver to
its loads (``make image IMAGE_STAGE=6_final IMAGE_CLOCK=1`` in the clone).
