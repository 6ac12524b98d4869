b0-03: B0 with slew repair under a margin and after legalization
=================================================================

The second attempt at B0's data slew. In b0-02, 9 data pins came out of the
router over 110 ps. The ECO now repairs slew 15% under the limit (93.5 ps)
instead of 5%, and again after each legalization, legalizing the new cells of
each pass, until a pass adds nothing (``eco/b0.tcl`` of commit 8689dc7).
``make b0-gds`` on full-08's final database, 4,989 s (router 43 min 39 s),
alone on the machine but for the end of b0-02's sign-off.

The ECO's own figures
---------------------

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
   * - func, after repair and legalization
     - -1.2
     - +11.3
     - +155.5
     - +5.0
     - 33
   * - shift, before (after the func round)
     - +821.2
     - +1.2
     - +903.2
     - -12.1
     - 29
   * - shift, after repair
     - +821.2
     - +12.0
     - +903.2
     - +5.1
     - 29
   * - shift, routed
     - +818.9
     - +10.5
     - +902.2
     - +4.7
     - 54
   * - func, routed
     - -57.9
     - +9.6
     - +141.8
     - -0.4
     - 54
   * - func, after the swaps
     - +5.2
     - +9.6
     - +147.0
     - -0.4
     - 36

Func round: 1,366 slew violations, 198 cells resized and 1,697 buffers
inserted in 1,214 nets; hold repair on 126 endpoints with 123 hold cells.
After legalization a second slew pass found 39 violations and added 2
buffers, and a third added nothing. Shift round: 31 slew violations, 1
buffer; 4 hold endpoints, 4 hold cells. 3,581 and 10 nets lost their wires,
and every signal net was routed again (passes 29,482, 4,279, 3,083, 60, 8,
8, 0). On the new wires setup at SS fell to -57.9 ps, against -12.3 ps in
b0-02, and 97 threshold-flavour swaps (two setup rounds, 25 slew drivers)
brought it to +5.2 ps.

Cells: 1,827 added (127 hold cells, 1,700 slew buffers), 273 resized, 76
moved (all of them resized too), none removed: 2,100 of A0's 95,689 cells,
2.19%. ``checks/b0_scope.sh``: largest move 3.348 um (``_069843_``), touched
2.195%, hold buffers 6.713% of cell area, SCOPE PASS. ``checks/timing_targets.sh`` with B0's
settings on sign-off's SS parasitics: skew 93.9 ps and insertion 473.1 ps (A0's
frozen tree) and utilization 61.5% miss; port windows rp_ 16.6, axi_ 13.3, cfg_ 10.7 ps,
hold buffers 6.7% of cell area (B0's 8%) and SLVT 5.2% pass. Of the new cells, 124
were placed more than 5 um from where repair put them, all slew buffers (120
wire buffers up to 19.9 um, 4 load buffers up to 8.2 um); no hold cell (at
most 3.4 um).

.. image:: b0-03/b0_eco.png
   :width: 700

The picture marks the 2,100 touched cells on B0's final placement.

Sign-off
--------

``signoff run signoff/douro_iommu_b0.toml -j 13 --record`` at commit
8689dc7, with ``checks/b0_scope.sh`` beside it: **SIGNOFF FAIL**, 28 checks passed,
``electrical`` open (its pending row), ``record`` failed, 2,395 s. ``record``
failed only because the pending row written for b0-02's missing B0 rows
stood over nothing: this run wrote B0's 21 figures to ``runs/signoff.csv``,
and the row is removed. Setup func SS +2.5 ps, TT +97.3, FF +147.2; shift SS
+432.8, TT +598.1, FF +691.2; clock-pin slew 51.7 ps at TT; IR drop VDD
1.77%, VSS 1.36%; cell area 13,060.2 um2; power 89.5 mW; sign-off's touched
share 2.27% (a cell both resized and moved counted twice); ``frozen``,
``equiv``, ``rtl``, ``drc``, ``lvs`` and ``routing`` pass.

``electrical`` is open (the pending row): 35 pins over 110 ps at SS, 28 at
TT, 30 at FF, in both modes. 21 to 23 of them at each corner are the leaf
clock-buffer inputs of b0-02. 13 data pins are over at some corner, worst
``place26325/A`` at 139.6 ps at SS, then ``_090618_/A`` 135.2 ps and
``place23680/A`` 134.2 ps. So the larger margin did not help. Of the 12
over at SS, 9 sit on nets that the ECO changed and 2 on inputs of its own new
buffers, all timed on estimates from their placement. ``place26325/A`` is on
an A0 net whose pins did not change, and the router laid that net again with
every other one. The cause is the same in both cases: the ECO repairs on
parasitics that the rerouting then replaces, whether those were placement
estimates or A0's wires. The setup drop from -1.2 to -57.9 ps across the
router shows the same gap.

Hold, both modes, 10 ps uncertainty: +9.6 ps at SS, +7.5 ps at TT, +2.2 ps
at FF (``scripts/worst_paths.py``): at FF ``u_walker.gen_slot[0].busy`` to
``gen_entry[0].slot[2]`` (+2.2) and ``gen_entry[2].req[14]`` to
``gen_entry[3].req[12]`` (+3.0); at SS ``u_fabric_port.rd_data[94]`` to
``u_walker.gen_context[2].addr[7]`` (+9.6). The ECO's own timing read -0.4 ps
at FF, so sign-off read 2.6 ps more, as in b0-02 (1.5 against 3.0).

Next
----

Attempt three at the data pins should repair where the wires are known:
route only the touched nets and keep A0's other wires (what B0's scope asks
for; the DRT-1231 stop of b0-01 is to be met by taking off the wires of the
nets it names and routing again), or repair slew after the router on the
extracted wires and route the changed nets once more.
