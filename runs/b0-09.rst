b0-09: B0 on full-15's A0
=========================

B0's ECO of ``eco/`` at a37b532 (b0-08's steps, unchanged) on full-15's A0
(``runs/full-15.rst``), built inside ``make signoff`` at commit 2c19dbb
from 00:58 to 02:35 (5,769 s, then GDS 13 s) beside A0's sign-off, router
at 14 threads. Its sign-off and own scripts ran in the same command, to
03:02.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - b0-09
     - b0-08
   * - func round
     - 951 slew violations before (A0's setup at SS +12.8 ps, hold at FF
       -0.1 ps with 10 ps uncertainty); 2,265 added, 268 resized; 174
       placed more than 5 um from repair's point; legalized: setup at SS
       -27.4 ps, hold FF +5.0; 4,533 nets routed again
     - 958 before; 2,303 added, 272 resized; legalized setup -27.6 ps
   * - shift round
     - 310 added, 46 resized; 46 placed far; 643 nets routed with the other
       wires kept
     - 326 added, 17 resized
   * - post-route func step
     - on the routed wires: setup at SS -135.9 ps, 134 slew violations; 243
       added (35 placed far); 476 nets routed again: setup -75.7 ps, 3 slew
       violations
     - 51 slew violations; 279 added
   * - post-route shift step
     - 3 slew violations; 17 added (7 placed far); 35 nets routed again; 5
       slew violations after routing
     - 15 added; 0 slew violations
   * - setup step
     - no stacked buffer on the paths that miss setup; 7 cells added; 14
       nets routed again: setup at SS -75.8 ps, 5 slew violations
     - -73.4 ps
   * - swap choice and swap
     - setup rounds -75.8, then +12.0 ps; slew round 0 swapped 2 drivers
       (``wire52897`` from BUFx4 L to SL, ``_078649_`` from AND2x2 L to
       SL), round 1 none; 104 cells swapped; setup at SS +12.0 ps, hold FF
       +4.2 ps, **2 slew violations** in the step's own timing
     - 144 swapped; 0 slew violations
   * - against A0
     - 2,842 added, 380 resized, 104 moved, 0 removed: 3,222 of A0's
       100,081 cells touched (3.22%), largest move 2.160 um
       (``place31946``)
     - 3,339 of 100,007 (3.34%)

.. image:: b0-09/b0_eco.png
   :width: 700

The picture marks the 3,222 touched cells on B0's final placement (``make
image IMAGE_STAGE=6_final IMAGE_RESULTS=build/b0/results/...
IMAGE_HIGHLIGHT=.../b0_eco_cells.csv``).

Sign-off
--------

``make signoff`` at 2c19dbb: **SIGNOFF FAIL douro_iommu_b0 (not signed
off): 28 passed; failed: electrical, record; not applicable: antenna,
rebuilt, levels, faults**. ``slack``, ``clocks``, ``frozen``, ``equiv``,
``drc``, ``lvs`` and ``routing`` pass. Setup func SS / TT / FF +12.0 /
+118.4 / +175.8 ps, shift +416.3 / +591.8 / +690.3 ps; hold +21.2 / +10.9
/ +4.2 ps in both modes; IR drop 1.37%; 102,912 placed cells, 13,608.4 um2.
Worst setup: ``u_walker.start_entry[1]`` to
``u_walker.gen_context[4].rid[10]`` (+12.0 ps); worst hold at FF:
``u_lookup_pipe.l4_req[95]`` to ``u_walker.gen_slot[6].fields[6]``
(+4.2 ps) (``scripts/worst_paths.py build/signoff/douro_iommu_b0``).

``electrical``, as the command printed it::

    fail slew/func/SS: 2 pins over; worst _112443_/A2 0.1407 ns (at most 0.11), _112445_/C 0.1406 ns (at most 0.11)
    fail slew/func/TT: 2 pins over; worst _112443_/A2 0.1255 ns (at most 0.11), _112445_/C 0.1255 ns (at most 0.11)
    fail slew/func/FF: 2 pins over; worst _112443_/A2 0.1187 ns (at most 0.11), _112445_/C 0.1187 ns (at most 0.11)
    fail slew/shift/SS: 2 pins over; worst _112443_/A2 0.1407 ns (at most 0.11), _112445_/C 0.1406 ns (at most 0.11)
    fail slew/shift/TT: 2 pins over; worst _112443_/A2 0.1255 ns (at most 0.11), _112445_/C 0.1255 ns (at most 0.11)
    fail slew/shift/FF: 2 pins over; worst _112443_/A2 0.1187 ns (at most 0.11), _112445_/C 0.1187 ns (at most 0.11)

The capacitance items and the port-buffer item pass. Both pins are loads
of ``wire52897``, a buffer that the func round added at (75.5, 66.2) um.
B0's last slew step is the swap choice's, which may only swap threshold
flavours; its swap of that buffer left both pins over, and no step after it
repairs slew. ``record`` failed on one figure: the ECO's touched share,
3.32% against 3.44% recorded from b0-08 (within 0.07); ``runs/signoff.csv``
was not renewed, since B0 fails ``electrical``.

Own scripts (logs in ``build/signoff/douro_iommu_b0_checks``): scan shift
of B0's netlist PASS (16 chains); ``checks/clock_slew.sh`` PASS, 50.5 /
49.1 / 50.5 ps at SS / TT / FF in both modes (the list at SS in
``b0-09/clock_slew_func_SS.csv``, the check's output, unedited);
``checks/b0_scope.sh`` FAIL on the hold-buffer share, 8.140% (14,443
buffers, 1,107.7 um2) against 8%, with touched 3.219%, largest move
2.160 um and no cell removed passing; ``checks/timing_targets.sh`` FAIL:
skew 102.6 ps, insertion 478.9 ps, rp_ 28.5 and axi_ 37.9 ps windows,
hold buffers 8.1%, utilization 62.7% miss; cfg_ 10.3 ps and SLVT 6.4%
pass.

B0's clock nets read faster than A0's (50.5 against 56.9 ps at worst): the
func round routes every signal net again, the clock nets among them, so
B0's clock wires are its own while the tree's cells stay frozen.
