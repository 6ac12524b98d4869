full-01: the frozen RTL through the whole flow
=============================================

The RTL of commit d7c639a, frozen, with the flow of commit f4d40c5 from
synthesis on, at eight threads (``make gds``). Stage times: synthesis 341 s,
floorplan 507 s, global placement 1,129 s, detailed placement 229 s, clock tree
925 s, global route with repair about 100 minutes, detailed route over 80
minutes for its first pass.

.. image:: full-01/layout_cts.png
   :width: 480

The picture is the database after the clock tree. The cells sit in a dense
band south of the macro row and in the macro channels, at the placement
density of 0.62, with empty areas in the northwest and southeast corners and
beside the east pins.

Results so far
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells at synthesis
     - 72,508 (66,013 without buffers and ties)
   * - Placed setup WNS at SS, ideal clocks
     - 0.0 ps (place-04: -42.9 ps)
   * - Placed hold WNS at FF, ideal clocks
     - -11.6 ps (SRAM write data)
   * - Cells after the clock tree
     - 93,687, utilization 60.3%
   * - Skew / insertion at SS
     - 171.1 / 470.6 ps
   * - Port windows rp\_ / axi\_ / cfg\_
     - 29.0 / 22.0 / 9.2 ps
   * - Hold buffers after the clock tree
     - 11,250, 820.1 um2, 6.5% of cell area
   * - Global route overflow
     - 0 (M2 47.7%, M3 40.7%, M4 40.8%, M5 15.0%, M6 28.3%, M7 1.35%)
   * - Global-route repair
     - 78 minutes, most of it hold repair; 54 more hold buffers, 39 setup
       buffers
   * - Antenna check after global route
     - 0 net and 0 pin violations
   * - Gate simulation, synthesized netlist
     - every run passes from all four starts (12 of 12 items)

The clock-tree figures are read by ``checks/timing_targets.sh`` on the
stage's database with placement parasitics and clock wires on M5. The repair
in the clock-tree stage found 158 setup and 6,068 hold endpoints below its
10 ps margin and left both at 0.0 ps.

The stage's worst hold path before repair was a shift path into
``u_fabric_port.rd_data[38]`` (SI, -74 ps): the chain joins flops of
different leaf buffers. Run full-02 tried a second stitch by clock arrival
(see cts-01).

Detailed routing
----------------

The router's first pass took about 100 minutes at eight threads and 32 GB,
and ended with 45,955 violations; the second pass had just started when the
run was stopped with the session. That count is high for a design with no
global-route overflow. Two thirds of it is on M2 and M3, mostly end-of-line
keep-out, shorts and spacing:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    550      0    231      0    149      0     26      0
   EOL                  0      0   2681      0    690      0    475      0     45      0     15      0      1
   Metal Spacing       68      0   1243      0   2823      0    790      0    291      0    190      0      9
   Recheck             27      0   4689      0   3417      0   1343      0    406      0     92      0      4
   Short                0      1   4752    215   1310     55    803     38    188     36    298      5      3
   eolKeepOut           0      0  13179      0   2406      0   2081      0    264      0     60      0      6
 The layout picture shows why we suspect the placement:
the cells are packed at the target density of 0.62 into one band south of the
macro row and into the macro channels, where the router meets the SRAM pins,
while a fifth of the core stays empty. A lower density target, and blockages
in the channels, are the first things to judge at global route for the next
layout.

Not run: detailed routing to its end, fill, the final report, GDS, and the
sign-off run.
