full-02: scan chains stitched again by clock arrival
===================================================

The placed database of full-01 (RTL d7c639a) taken from the clock tree on with
the flow of commit 0d3b055, at eight threads. The placement, synthesis and
floorplan results of full-01 were reused, since their inputs were identical.
After the tree, each scan chain keeps its flops and its last flop and is
stitched again from the latest clock to the earliest, in 10 ps bins, and each
SRAM clock buffer is fed one level above the leaves.

.. image:: full-02/layout.png
   :width: 480

The picture is the database after the clock tree.

.. list-table::
   :header-rows: 1

   * - Item
     - full-01
     - full-02
   * - Hold buffers after the tree
     - 11,250 (6.5%)
     - 9,771 (5.8%)
   * - Port windows rp\_ / axi\_ / cfg\_ (ps)
     - 29.0 / 22.0 / 9.2
     - 21.3 / 17.3 / 9.2
   * - Skew / insertion (ps)
     - 171.1 / 470.6
     - 103.7 / 469.1
   * - Utilization after the tree
     - 60.3%
     - 59.9%
   * - Global route overflow
     - 0
     - 0 (M2 49.0%, M3 42.4%, M4 41.8%, M5 16.7%, M6 30.4%, M7 2.07%)

Clock figures are from ``checks/timing_targets.sh`` with placement parasitics
and clock wires on M5.

The second stitch puts each chain's latest flop next to its scan input port,
and that flop's hold against the port then needs about 100 ps of delay. The
timing repair after global routing stayed at -101.0 ps on
``u_lookup_pipe.req_data_q[60]`` (SI) for about 40 minutes while the total fell
only from -14.9 ns (iteration 190) to -5.6 ns (iteration 2,100), and the run was stopped. The flow change is reverted on
main (e5b5442). Adding the delay at each chain's first flop in the stitch
itself is the fix to try before taking it back.

Not run: detailed routing and everything after it.
