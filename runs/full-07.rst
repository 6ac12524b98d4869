full-07: the whole flow again, with the ECO stage on
=====================================================

The build folder of full-06 was lost with its machine, so this run takes the
flow from synthesis on a new machine (RTL e3534e2; flow f09c3de to 18cdb1d
for the stages up to routing, which did not change since full-06). Eight
threads, the router and the ECO stage fourteen.

Up to routing
-------------

Every stage up to the routed database gave full-06's figures again, so the
flow repeats exactly at these thread counts:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure
   * - synthesis, floorplan, global placement, placement
     - 249, 340, 778, 188 s
     -
   * - clock tree
     - 623 s
     - setup and hold WNS 0.0 ps after the stage
   * - global route with repair
     - 5,595 s
     - 532 slew violations; setup repair 320 s; hold repair on 2,790
       endpoints with 2,231 buffers in 2,585 s; 94,771 cells; setup and
       hold WNS 0.0 ps on the global routes
   * - detailed route
     - 2,706 s (router 2,622 s)
     - passes 27,718, 4,285, 3,092, 55, 6, 5, 5, 0 violations

ECO stage, first attempt (flow 18cdb1d)
---------------------------------------

On the routed database with its SPEF read for each corner: setup func SS
-19.2 ps (TNS -608.7 ps), hold -0.6 ps, the figures of full-06's sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - clock pins over 55 ps at SS
     - 22 pins on three leaf nets, 5 buffers
   * - outputs over 100 ps
     - 45 buffers in chains on 25 outputs (``rp_ats_inv_data`` 59 to 95,
       ``axi_awaddr``, ``rp_req_ready``; up to 122.9 um from driver to pin)
   * - slew and load repair
     - 259 violations, 249 buffers in 227 nets, 33 cells resized
   * - setup repair
     - 102 endpoints; 97 cells resized (89 to a faster threshold voltage),
       4 buffers added, 3 removed
   * - hold repair (HB1xp67 to HB4xp67 freed for it)
     - 656 endpoints, 607 hold buffers; no scan input left below the margin
   * - rerouting
     - 2,126 nets changed; every signal net routed from its guides: passes
       28,417, 4,215, 3,052, 71, 2, 2, 0 violations
   * - after routing, SPEF per corner
     - setup SS -47.8 ps (TNS -721.0 ps), hold 0.0 ps, no slew violation
   * - threshold-voltage swaps after routing
     - -47.8 to -4.1 ps, then +3.4 ps (38 and 5 swaps by the resizer's
       count)
   * - cells
     - 910 added, 166 resized, 3 removed; stage 3,569 s

Sign-off of that database (``signoff run signoff/douro_iommu.toml -j 6
--record``, beside a B0 run that was stopped) failed where the ECO had
broken the layout, and passed where it had aimed:

- setup met in every mode and corner (full-06: -19.2 ps); data slew met
  (full-06: 33 pins); the electrical check failed only on its stale pending
  row. Hold missed by 0.6 ps at TT and 4.7 ps at FF on 1 and 3 scan-input
  endpoints, in both modes.
- LVS, routing and parasitics: 236 nets had no wires. The swaps after routing
  ran inside an incremental global route (outside one the tool stops with
  signal 11), and there the global router's callback took the wires off every
  net of a swapped cell. A trial on the routed database of the route stage
  showed the same (71 swaps left 205 nets without wires), and that odb's
  ``swapMaster`` of the same 71 cells in a fresh session keeps them (no net
  lost).
- DRC: 28,300 V1 cuts without their 5 nm M2 end-cap (V1.M2.EN.2), 2,331 and
  363 corner-spacing faults on M3 and M2, 8 V1.S.3, 2 M4.S.2, and 10 shapes
  of the database missing from the GDS; the routing check found corner
  spacing on M2 to M7 (998, 6,961, 2,891, 281, 8, 1). Sign-off's note names
  the cause: no wire had a patch, because ``extract_parasitics`` drops the
  router's patches, and the ECO extracted before writing its database.
- IR drop, equivalence, bench, coverage, mutants, crossings, placement,
  structure, power and gate simulation passed.

Fixes (commits 94fdc15 to 8fc5b44)
----------------------------------

- The swaps after routing are chosen in one session (``flow/eco_choose.tcl``)
  and set by odb in a fresh one (``flow/eco_swap.tcl``), which stops on any
  net without wires; that check was seen to fail on this attempt's database
  (236 nets).
- The router runs in a session of its own on the saved repaired database
  (``flow/eco_route.tcl``) with the route stage's arguments, and writes its
  database before anything extracts.
- The same two changes in the B0 ECO (``eco/b0_choose.tcl``,
  ``eco/b0_swap.tcl``; the routed round writes before it extracts).

The picture ``runs/full-07/routed_clock.png`` is this first attempt's final
database with the clock nets drawn from driver to loads; the placement and
the tree are the same in the second attempt.

ECO stage, second attempt (flow b53db43)
----------------------------------------

Started from the cached routed database with the fixes above, the router
at fourteen threads in a session of its own.

.. list-table::
   :header-rows: 1

   * - Part
     - Figure
   * - repair (``flow/eco.tcl``)
     - the first attempt's figures again: 5 clock buffers, 45 port buffers,
       249 slew buffers, 102 setup endpoints, 607 hold buffers; 2,126 nets
       changed
   * - routing (``flow/eco_route.tcl``)
     - passes 28,417, 4,215, 3,052, 71, 2, 2, 0 violations; 38 min 28 s,
       peak 17.8 GB; no antenna violation
   * - swap choice (``flow/eco_choose.tcl``), SPEF per corner
     - setup SS -47.8 ps before, +5.1 ps after one round of 43 swaps; hold
       0.0 ps; no slew violation
   * - swaps (``flow/eco_swap.tcl``)
     - 43 cells swapped by odb; every net with two or more pins kept its
       wires; setup and hold WNS 0.0 ps, no slew violation on the SPEF
   * - cells against the routed database
     - 910 added, 166 resized (the swaps among them), 3 removed, none moved;
       stage 3,879 s

The layout picture ``runs/full-07/routed_clock.png`` is this attempt's final
database with the clock nets drawn from driver to loads (the same picture as
the first attempt's, whose placement and tree it shares).

How the final database was kept
-------------------------------

The comments of commit 8fc5b44 changed ``flow/eco.tcl`` after this attempt
had started, and ``make views``, started beside sign-off, therefore began the
ECO stage again and deleted the stage's results (``5_4_*``, ``5_route.odb``
and ``6_*``) before it was stopped. Sign-off had already exported the final
database (its ``layout/final.odb`` and ``final.def``, written by read and
write from ``6_final.odb``, with no name changed). The final database and DEF
were copied back from that export, and the GDS was streamed again from the DEF
by the flow's own step (``do-gds``, 21 s) before sign-off's DRC and LVS read
it. The views were written from a copy of that database. A clean ``make gds``
at 8fc5b44 or later runs the stage again from the routed database; its
commands are those of b53db43.

Sign-off of the second attempt
------------------------------

``signoff run signoff/douro_iommu.toml -j 13 --record`` on the final
database (flow b53db43), 2,387 s. Every check that the command judges passed
outright: slack, electrical, clocks, routing (6 of 6), DRC (3 of 3), LVS
(7 of 7), parasitics, IR, rtl, equiv, bench, coverage, mutants, crossings,
gatesim, power, macros, placement, structure, grid, design, corners,
exceptions, constrained, sdc and goals. The verdict was SIGNOFF FAIL only
because the pending rows of slack, clocks and electrical, written for
full-06, still stood; the command reports each as "nothing fails under the
pending row: remove the row". The rows were removed.

.. list-table:: Slack from the run's reports (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 0.0057
     - 0.1003
     - 0.1478
     - 0.0163
     - 0.0132
     - 0.0077
   * - shift
     - 0.4461
     - 0.6053
     - 0.6950
     - 0.0163
     - 0.0132
     - 0.0077

Static IR drop: VDD 1.75%, VSS 1.36% (limit 2%). Cell area 12,848.5 um2;
wire length 906,948 um; power 89.4 mW.

Own checks on the same database: ``checks/scan_shift/run.sh`` on sign-off's
exported netlist passes all 16 chains; ``checks/reset_use/check.py`` passes
(169 flop inputs); ``checks/timing_targets.sh`` with sign-off's SS.spef
misses skew 85.8 ps (80), insertion 473.0 ps (350), hold-buffer area 6.7%
(6) and utilization 61.0% (60), and passes the port windows (rp_ 14.9, axi_
13.7, cfg_ 9.8 ps) and the SLVT share (5.0%). The ECO's 607 hold buffers
took the hold-buffer share from full-06's 6.3% to 6.7%.

Second sign-off run: SIGNOFF PASS
---------------------------------

With the three stale rows removed (commit 973635a), ``signoff run
signoff/douro_iommu.toml -j 14 --record`` on the same final database ended
``SIGNOFF PASS douro_iommu: 28 passed`` in 2,672 s; not applicable: frozen,
antenna, rebuilt, levels, faults, record. ``runs/signoff.csv`` is this run's
record.
