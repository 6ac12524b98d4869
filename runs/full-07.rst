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

Started from the cached routed database with the fixes above (the comments
of 8fc5b44 came after its start and change no command).
