b0-10: B0 with the last slew stage, on full-15's A0
===================================================

B0's ECO of ``eco/`` at b40fc99 on full-15's A0 (``runs/full-15.rst``),
unchanged. b0-09 (``runs/b0-09.rst``), the ECO of a37b532 on the same A0,
failed sign-off's ``electrical`` on two data pins over B0's 110 ps. This run
adds one stage after B0's swap step, ``b0_slew`` (``eco/b0_slew.tcl``,
commits bbdaccc and b40fc99). Its three sessions run in func, shift and
func mode. Each reads the slew on the extracted wires at both of the ECO's
corners. It repairs only where a pin is over the limit, and routes the nets
it changes with the other wires kept. The last session also reads shift mode
and stops the ECO with an error, writing no result, while any pin is over.
B0's steps before the new stage are b0-09's.

The build folder held full-15's A0. Its stages were found unchanged (stage
hashes). ``build/b0`` was removed, and ``make b0`` (04:33 to 06:07, 5,635 s,
router at 14 threads) and then ``make b0-signoff`` (``b0_slew`` 1,129 s,
GDS 15 s, then sign-off and the own scripts to 07:00) ran.

Steps
-----

The steps up to the swap repeated b0-09's counts exactly (same A0, same
scripts, same thread count). The swap step's own timing counted 2 slew
violations, on ``_112443_/A2`` and ``_112445_/C`` (140.7 ps at SS, 118.7 ps
at FF), as in b0-09.

.. list-table::
   :header-rows: 1

   * - Session
     - b0-10
   * - ``b0_8_slew_func`` (13 min 20 s)
     - read 2 pins over at SS and FF; repair_design found 26 nets by its own
       estimate at the 15% margin and added 6 buffers; ``b0_split_0``
       on ``net52726`` (driver ``wire52897``) halfway to its two loads at
       (57.5, 65.7) um; 7 new cells, 2 of them (``wire55587``,
       ``wire55588``) placed 30.3 and 34.4 um from where repair put them,
       after being moved clear of a macro (``b0-10/slew_placed.csv``, the
       session's own record); 12 nets routed with the other wires kept,
       no router violation; after extraction **0 pins over** at SS and FF;
       setup at SS +12.0 ps, hold at FF +4.2 ps (unchanged)
   * - ``b0_9_slew_shift`` (1 min 32 s)
     - 0 pins over in shift mode; nothing changed
   * - ``b0_10_slew_last`` (2 min 7 s)
     - 0 pins over in func mode; nothing changed; last check in shift
       mode: 0 pins over at SS and FF; record written
   * - against A0
     - 2,849 added, 380 resized, 104 moved, 0 removed: 3,229 of A0's
       100,081 cells touched (3.23%), largest move 2.160 um
       (``place31946``)

.. image:: b0-10/b0_eco.png
   :width: 700

The picture marks the 3,229 touched cells on B0's final placement (``make
image IMAGE_STAGE=6_final IMAGE_RESULTS=build/b0/results/...
IMAGE_HIGHLIGHT=.../b0_eco_cells.csv``).

Not exercised in this run: the stage's hold repair (hold stayed +4.2 ps
at FF, so it did not run), its router fallbacks, and a second repair in
the shift or last session (neither found a pin over). A last session
whose own routing leaves a pin over stops B0; there is no fourth
session.

Before the stage was built, its first version (bbdaccc) was run by hand
outside the build on a copy of b0-09's swap result and its extracted wires.
It gave the same first session (the same 7 cells, 0 pins over after
routing), with the shift and last sessions changing nothing.

Sign-off
--------

``make b0-signoff`` at b40fc99: **SIGNOFF OPEN douro_iommu_b0 (not signed
off): 29 passed; open: record; not applicable: antenna, rebuilt, levels,
faults**. ``electrical`` passes all 13 items. The worst data pin is
``axi_araddr[28]`` at 104.2 ps at SS; at TT it is ``output1413/A`` at
89.6 ps and at FF ``_111897_/A1`` at 88.9 ps, the same in both modes
(110 ps limit). ``slack``, ``clocks``, ``frozen``, ``equiv``, ``drc``,
``lvs`` and ``routing`` pass. Setup func SS / TT / FF +12.0 / +118.4 /
+175.8 ps, shift +416.3 / +591.8 / +690.3 ps. Hold +21.2 / +10.9 / +4.2 ps
in both modes (10 ps uncertainty). IR drop 1.37%. 102,919 placed cells,
13,609.2 um2, 0 router violations. Worst setup:
``u_walker.start_entry[1]`` to ``u_walker.gen_context[4].rid[10]`` (+12.0
ps). Worst hold at FF: ``u_lookup_pipe.l4_req[95]`` to
``u_walker.gen_slot[6].fields[6]`` (+4.2 ps)
(``scripts/worst_paths.py build/signoff/douro_iommu_b0 setup 1`` and
``hold 1``).

``record`` failed on the ECO's touched share, 3.3307% against the 3.4381%
recorded from b0-08 on full-13's A0, outside the 2% band (0.0688). That
item was open on the pending list for this run; the row then went
(9cbaf69).

Own scripts (logs in ``build/signoff/douro_iommu_b0_checks``):

- scan shift of B0's netlist: PASS, 16 chains;
- ``checks/clock_slew.sh``: PASS, 50.5 / 49.1 / 50.5 ps at SS / TT / FF in
  both modes (the list at SS in ``b0-10/clock_slew_func_SS.csv``, the
  check's output, unedited);
- ``checks/b0_scope.sh``: touched 3.226%, largest move 2.160 um and no
  cell removed pass. It FAILS on the hold-buffer share, 8.139% (14,443
  buffers, 1,107.7 um2) against 8%;
- ``checks/timing_targets.sh``: FAIL. Skew 102.6 ps, insertion 478.9 ps,
  the rp_ and axi_ windows (28.5 and 37.9 ps), hold buffers 8.1% and
  utilization 62.7% miss; cfg_ 10.3 ps and SLVT 6.4% pass.

Record
------

With the ``douro_iommu_b0:record`` row taken off ``signoff/pending``
(9cbaf69), ``signoff run signoff/douro_iommu_b0.toml -j 7 --record --out
build/signoff/record_b0`` ran from 07:01 to 07:29 and gave **SIGNOFF PASS
douro_iommu_b0: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record**. It wrote B0's 21 figures to ``runs/signoff.csv``
(3c5415d): touched share 3.331% (was 3.438%), setup +12.021 ps, hold
+4.199 ps, cell area 13,609.2 um2. ``signoff run signoff/douro_iommu_b0.toml -j 7
--out build/signoff/confirm_b0`` at 3c5415d (07:31 to 07:57), with nothing
for B0 on the pending list, then gave **SIGNOFF PASS douro_iommu_b0: 30
passed; not applicable: antenna, rebuilt, levels, faults**, with ``record``
passing all 23 items against the renewed figures.

The stop of the last session on a bad input
-------------------------------------------

``make test-b0-slew-stop`` at b40fc99 (06:21 to 06:39, beside the last slew sessions and the sign-off)
ran the last session on this run's swap result with
``tests/cases/b0_slew_unmet.sdc`` (B0's constraints, and a 5 ps limit on
the input port ``rp_req_valid``). The session repaired the two slow loads
as above. The port stayed over (13.07 ps at SS, 6.49 ps at FF, in both
modes), and the session stopped: ``B0: 4 pin and corner pairs over the slew
limit after the last slew repair; B0 writes no result``. No database was
left (the target's own ``test ! -e``), and the target passed.
