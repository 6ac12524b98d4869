cts-01: clock tree trials on the place-04 database
==================================================

The first clock trees were built on the placed database of place-04
(commit 6d1a1fd's RTL) with the flow of commit e3347ff or its working
changes, each with
``CTS_TREE_ONLY`` set so that the run stops before repair. Latencies are at the
slow corner from ``checks/timing_targets.sh`` with placement parasitics and
clock wires estimated on M5, where the flow routes them. The SRAMs count as
sinks.

.. image:: cts-01/layout.png
   :width: 480

The picture is the last trial's database (SLVT tree with leaf balancing).

Cause and fix
-------------

The first tree hung each SRAM clock pin straight on the tree net above its
nearest leaf buffers. Four IOTLB macros landed on one net, whose 100 fF and
long wires slowed it by about 200 ps: 313 ps of skew and 763 ps of
insertion. Each SRAM now gets a buffer of its own beside its clock pin, fed
two levels above the leaf buffers.

The rest of the skew came from two places. The clock gates form a tree of
their own whose wires averaged 347 um, and the sinks in the macro channels and
along the north band were 60 to 90 ps later than the middle of the block.
SLVT buffers with a ``BUFx16f`` root and gates clustered by eight within
80 um took 60 ps off the insertion delay. Leaf drivers that were early against
the 90th percentile of the leaves then got delay buffers at their inputs,
which narrowed the skew without touching the latest sinks.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew (ps)
     - Insertion (ps)
     - rp\_ window (ps)
     - axi\_ window (ps)
   * - LVT BUFx12, level balancing, SRAMs on tree nets
     - 313.5
     - 763.1
     - 122.0
     - 41.9
   * - same, each SRAM with its own buffer
     - 140.3
     - 540.7
     - 72.0
     - 27.5
   * - same, sink clusters of 30 within 60 um
     - 163.2
     - 563.6
     - not read
     - not read
   * - SLVT BUFx12, no level balancing
     - 116.3
     - 478.7
     - 72.8
     - 24.9
   * - SLVT, BUFx16f root, gates clustered by 8 within 80 um
     - 117.7
     - 456.8
     - 71.1
     - 25.6
   * - same, leaf balancing (1,391 buffers)
     - 105.3
     - 456.8
     - 40.8
     - 18.7

The targets are 80 ps of skew, 350 ps of insertion and 25 ps for a port
window. None of these trees meets the skew or the insertion delay. The
earliest register sits at about 340 ps, so the insertion target would need a
tree about three stages shallower than the stock builder makes on this
floorplan. That is left open. The last row is the setting of commit f4d40c5.

The full clock-tree stage of run route-01 (the second row's tree, commit
e3347ff) then inserted 10,949 hold buffers, which is what the narrower skew is
meant to cut. The first row's tree was never committed.

Not checked here: fast-corner latencies, and timing after routing.

On the frozen RTL
-----------------

The same comparison on the placed database of run full-01 (RTL d7c639a),
after the whole clock-tree stage with repair at both corners, read with
``checks/timing_targets.sh`` on the stage's database (placement parasitics,
clock wires on M5):

.. list-table::
   :header-rows: 1

   * - Item
     - full-01 (flow f4d40c5)
     - full-02 (flow 0d3b055)
   * - Scan chains
     - stitched by location
     - stitched again by clock arrival
   * - SRAM clock buffers fed
     - two levels above the leaves
     - one level above the leaves
   * - Skew / insertion (ps)
     - 171.1 / 470.6
     - 103.7 / 469.1
   * - Port windows rp\_ / axi\_ / cfg\_ (ps)
     - 29.0 / 22.0 / 9.2
     - 21.3 / 17.3 / 9.2
   * - Hold buffers
     - 11,250, 820.1 um2 (6.5%)
     - 9,771, 713.1 um2 (5.8%)
   * - Cells, utilization
     - 93,687, 60.3%
     - 91,288, 59.9%

In full-01 the earliest sink is an IOTLB SRAM fed two levels up (299.5 ps);
in full-02 the latest is the same SRAM (469.1 ps), fed next to the late
channel leaves. Choosing the feed net by its arrival rather than by its level
is the next step for the SRAM clocks.

Reordering each chain from the latest clock to the earliest puts the latest
flop next to the scan input port, and its hold against the port then needs
about 100 ps of delay (u_lookup_pipe.req_data_q[60] at global route in
full-02).
