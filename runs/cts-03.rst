cts-03: why the gated subtrees come late on the global routes
================================================================

Where cts-02 left the skew on routed wires at 188 to 232 ps, this run reads
full-05's tree (RTL e3534e2, flow 5b577af) on its own global routes, finds
the cause, and judges one changed tree on the global routes of the same
placement. Timing is at the slow corner; each global route ran with the
flow's layer adjustments, four threads, on full-05's placed database. The
SRAM clock pins are left out of the register figures.

What the global routes showed
-----------------------------

The worst hold path of full-05 after its repair at global route ends on
``u_walker.ctxf_entry[59]`` (scan input), whose clock comes through the
walker's context-fetch clock gate ``_128933_``. The same path read with
placement parasitics and with the global routes:

.. list-table:: Clock path to ``u_walker.ctxf_entry[59]``, slow corner
   :header-rows: 1

   * - Stage
     - Placement: load, slew, delay
     - Global routes: load, slew, delay
   * - clock gate ``_128933_`` (ICGx1, LVT)
     - 6.3 fF, 80.3 ps, 53.2 ps
     - 32.9 fF, 425.6 ps, 164.5 ps
   * - first buffer below it
     - 24.1 fF, 28.3 ps, 35.5 ps
     - 50.4 fF, 46.1 ps, 112.9 ps
   * - clock arrival at the register
     - 393.8 ps
     - 651.6 ps

The gate's output net spans 23.0 um between its pins (half-perimeter), and
its global-route guides add up to 136.8 um, taking the long side of each
guide box, almost all of it on M5 and M6. Of the tree's 339 nets that the
builder gave its double-spaced rule, 36 have guides more than 50 um longer
than their pins' half-perimeter by the same measure. Those nets are held to M5 to M7 by the
router's clock layer range, where the supply straps take much of the
capacity, and each of their wires takes two tracks. So the gated subtrees,
whose upper nets carry the rule, come late on the routes while the builder,
which estimates straight wires, balanced them.

Two smaller causes add to it: synthesis maps every clock gate to the weakest
LVT gate, and the builder put the 116 gates on a tree whose leaf nets were
allowed 168 um (its own choice of gate clusters).

Trial
-----

- **g1**: each clock gate swapped to the SLVT ICGx4 before the tree, gate
  clusters of 4 within 30 um, everything else as full-05.
- **g1, routed without the rule on M4 to M7**: the same tree, read on global
  routes with the rule taken off its nets and the clock layer range widened to
  M4 to M7.

.. list-table:: Registers' clock arrival, slow corner (ps)
   :header-rows: 1

   * - Tree, parasitics
     - Earliest
     - Median
     - Latest
     - Skew
     - Skew, 1st to 99th percentile
     - Clock pins over 60 ps slew
   * - full-05, global routes
     - 421.4
     - 441.1
     - 734.9
     - 313.5
     - 80.6
     - 76 (worst 496.5)
   * - g1, placement
     - 387.6
     - 399.7
     - 443.8
     - 56.2
     - 42.8
     - 18 (worst 68.1)
   * - g1, global routes
     - 432.1
     - 451.0
     - 596.0
     - 163.9
     - 75.8
     - 64 (worst 201.4)
   * - g1 without the rule, M4 to M7, global routes
     - 392.3
     - 411.3
     - 482.3
     - 90.0
     - 61.4
     - 26 (worst 191.9)

The last tree, before any repair, read setup -95.0 ps and hold -76.7 ps on
the global routes.

The clock pins that stay slow are registers in the macro channels whose leaf
buffer the builder legalized out of the channel: twelve ``l1_result``
registers between IOTLB ways 2 and 3 hang on a ``BUFx16f`` 42 um west of
them, in the channel between ways 0 and 1, and got 190 ps of slew.

Changes taken into the flow
---------------------------

- ``flow/cts_pre.tcl``: every clock gate to ICGx4 in SLVT.
- ``flow/backend.mk``: gate clusters of 4 within 30 um, and
  ``-apply_ndr none``.
- ``flow/grt_pre.tcl``: clock layer range M4 to M7.
- ``flow/cts_balance.tcl`` and ``flow/cts_post.tcl``: a leaf net whose
  registers lie within 15 um of their centre, with its driver more than 25 um
  away, gets a buffer at that centre.
- ``flow/grt_post.tcl``: the leaf balancing runs again on the global routes,
  and the constraints are read again after it, so that the port budgets follow
  the balanced tree.

Run full-06 takes these from the tree stage onward.

Not run
-------

No trial was routed in detail. The rule-free tree was judged with the rule
taken off after the build; the flow builds it without the rule, which is not
the same tree in every detail.

No layout picture was made for this run: its trees were judged on global
routes in scratch sessions, and no database of it was kept in the flow.
