Douro-IOMMU integration notes
=============================

The I/O die carries eight copies of ``douro_iommu``, one behind each x16
PCIe 5.0 root port stack. Each copy is a hard block with its west edge to the
root port's transaction layer, its east edge to the coherent fabric and its
south edge to the register ring and the scan controller. The outline is fixed
at RTL freeze. It is now a die of 268.326 x 169.29 um around a core of 264.0 x
165.0 um, and the LEF handed over is the reference.

Views
-----

Each revision is handed over as one folder of views, written from its routed
database and GDS by ``make views`` (A0, into ``build/views/a0``) and
``make views-b0`` (B0, from the ECO's database and GDS in ``build/b0``, into
``build/views/b0``). Each view is redone when its inputs change.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Content
   * - GDS
     - ``gds/douro_iommu.gds``
     - The final layout, copied.
   * - LEF
     - ``lef/douro_iommu.lef``
     - Abstract with every pin and one obstruction over the whole outline on
       each layer the block uses (M1 to M9).
   * - Liberty
     - ``lib/douro_iommu_{SS,TT,FF}.lib``
     - Timing model, one session per corner with only that corner's
       libraries, on that corner's SPEF, in func.
   * - Netlist
     - ``netlist/douro_iommu.v``
     - Final gate netlist without fillers, decaps and taps, which have no
       signal pins.
   * - SPEF
     - ``spef/douro_iommu_{SS,TT,FF}.spef``
     - Parasitics extracted from the routed wires.
   * - SDC
     - ``sdc/douro_iommu_{func,shift}.sdc``
     - The block's constraints as read after the tree, with clocks propagated
       and the port budgets tied to a port register.

The corners are the cell libraries' own: SS at 0.63 V and 100 C, TT at 0.70 V
and 25 C, FF at 0.77 V and 0 C. The die can time the block in either of two
ways. With the Liberty views the block is one cell, and its arcs count from the
block's clock pins with the tree included. Flat timing reads the netlist with
the SPEF of the corner and the SDC of the mode, and sees the block exactly as
its sign-off does. It also sees hold inside the block, so it is the reference
when the two disagree.

Note the following about the views:

* Each Liberty view is written with no driving cell on any input, because
  ``write_timing_model`` counts a port's driver into every arc, and the die
  would then read hold at the boundary better than it is. The die times its own
  drivers. The setup and hold arcs are single values for a sharp input edge,
  and only flat timing sees a slow driver's edge inside the block.
* The Liberty views carry no derate, because ``write_timing_model`` sets the
  SDC's derates aside (checked on full-03: the FF view is the same with and
  without them). A cell derate at the die covers their clock-to-output arcs
  but not their setup and hold arcs.
* The Liberty views are written in func. ``scan_en`` is free there, and their
  arcs cover the scan paths of shift as well.
* The platform's extraction rules hold a single process corner and no
  temperature dependence. The three SPEF files therefore carry the same
  parasitics (full-03: identical apart from the date line), and wire
  resistance at SS is not raised for 100 C.
* The LEF obstructs every layer over the whole outline, and the die routes
  nothing across the block. The block's nets were extracted with nothing above
  them, and M8 and M9 over the block are its own bump mesh. The pins lie on the
  edges, where the die reaches them from outside, and on the M9 straps.
* The SDC views name a register near the mean clock arrival as the reference
  pin of each port delay. That register lies inside the block, and the SDC
  views serve flat timing only. The Liberty views stand for the same budgets
  at the block's pins.
* The Liberty views list ``VDD`` and ``VSS`` as input pins without arcs,
  because the database has supply ports. The LEF gives them as power and
  ground pins, and the netlist leaves them out.
* B0's views are written with the B0 constraints, which are A0's with 10 ps
  of hold uncertainty and a 110 ps limit on data slew. Those of runs b0-02,
  b0-03 and b0-06 were written by ``make views-b0`` from B0 databases that
  do not pass sign-off (data slew, see the README), so they are for trial
  integration only. B0 keeps A0's tree, pins and outline.

The figures below come from the A0 views of run full-07 (flow b53db43),
written by ``make views`` from its final database, and from the project's
timing-target script on that database with sign-off's parasitics. Every check
of ``signoff`` passes on that database (see the README; full-08 rebuilt it
with the same cell record and passed again). In B0's Liberty views the
fastest clock-to-output is 139.8 ps at FF and 229.4 ps at SS in b0-02, and
137.6 and 227.5 ps in b0-03 (A0: 138.9 and 228.4 ps), and in both runs each
of the 627 clocked outputs is faster at FF than at SS (a one-off comparison of
the two files, not a committed check). A0's views written again by ``make
views`` in run full-10 (commit eb0ae97, on a rebuilt A0 with the same cell
record) gave the same: 138.9 ps at FF, 228.4 ps at SS, 170.9 ps at TT, and
all 627 outputs faster at FF than at SS (the same one-off comparison). B0's views of b0-06 (``make views-b0`` on
its database): 137.8 ps at FF, 227.2 ps at SS, 169.6 ps at TT, all 627
outputs faster at FF.

Clocks
------

``core_clk`` is the 32 GT/s link rate divided by 32. The die brings it from
its spine to the ``core_clk`` pin at the northwest corner. In the LEF the pin
is on M5 on the north edge, 20.0 um from the west end. The block's clock trunk
is fed from that pin, and the balance between its west and east port registers
depends on it.

The root port's transaction layer and the fabric's port must be clocked by
this same divided clock, not by a copy divided separately, because every port
path is a single-cycle path. The port budgets below count from the mean clock
arrival at the block's port registers, which the block's timing views give.
The specification allows at most 350 ps of insertion delay at the slow
corner, and full-07 does not meet it (473.0 ps to the latest register). The die's tree must reach the
block's ``core_clk`` pin earlier than the die's own registers on these paths by
the block's mean arrival, so that both ends of a port path are clocked
together. The Liberty views carry the block's tree on each clock pin as a
minimum and a maximum clock tree path.

.. list-table:: Clock latency inside the block (full-07)
   :header-rows: 1
   :widths: 16 22 26 18 18

   * - Corner
     - ``core_clk`` mean arrival, ``rp_`` / ``axi_`` port registers
     - ``core_clk`` tree, min to max
     - ``cfg_clk`` mean arrival
     - Pin capacitance ``core_clk`` / ``cfg_clk``
   * - SS
     - 426 / 433 ps
     - 353 to 477 ps
     - 141 ps
     - 2.5 / 13.8 fF
   * - TT
     - 336 / 338 ps
     - 278 to 384 ps
     - 108 ps
     - 2.6 / 14.2 fF
   * - FF
     - 288 / 288 ps
     - 239 to 334 ps
     - 91 ps
     - 2.7 / 14.8 fF

The mean arrivals are those of ``checks/timing_targets.sh`` with sign-off's
parasitics of each corner, and the tree and the pin capacitance are from the
Liberty views (the smallest minimum and the largest maximum clock tree path,
rise and fall).

``cfg_clk`` runs at 200 MHz from the register ring, asynchronous to
``core_clk``. In scan shift both clocks come from the tester at 10 ns.

Resets
------

``core_rst_n`` is one net shared by the block, the root port's transaction
layer and the fabric's AXI4 port, because an AXI4 interface is reset on both
sides together. It is asserted asynchronously and held low, with the clock
running, for at least the time given in the interface notes (Resets). The
block releases it through its own synchronizer. The root port and the fabric
may come out of reset on a different edge, and the block's readies stay low
until it is ready.

``cfg_rst_n`` comes from the register ring and may be asserted alone. It
resets only the cfg side of the register port. The release order of the two
resets is free.

What each reset does at the ports, and when each port is ready after it, is in
the interface notes (Resets).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 14

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``rp_req_``, ``rp_rsp_``, ``rp_prq_``, ``rp_ats_inv_``,
       ``rp_ats_cpl_``, ``rp_wr_``
     - 497
     - M4, M6
   * - east
     - ``axi_``
     - 920
     - M4, M6
   * - south
     - ``cfg_``, ``scan_``, ``cfg_clk``, ``cfg_rst_n``
     - 119
     - M5, M7
   * - north, west end
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5, M7

The north edge carries no other signals, because the macro row stands along
it. Signals use M1 to M7 only, and M8 and M9 carry power. The order of the pins
along each edge is in the LEF.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output to load 10 fF. The die's paths to and from the block must fit these
budgets, counted from the mean port-register arrival:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Ports
     - Input delay
     - Output delay
   * - ``rp_``
     - 400 ps
     - 450 ps
   * - ``axi_``
     - 550 ps
     - 550 ps
   * - ``cfg_``
     - 2.0 ns
     - 2.0 ns
   * - all ports in shift
     - 2.0 ns
     - 2.0 ns

In the Liberty views the same boundary appears as setup and hold arcs to the
clock pins and clock-to-output tables, all with the tree included. Their hold
arcs are large for this reason, and the die meets them by clocking its own
registers at the block's mean arrival as above.

.. list-table:: Port arcs of the Liberty views (full-07)
   :header-rows: 1
   :widths: 16 34 25 25

   * - Corner
     - Clock to output at 10 fF
     - Largest setup
     - Largest hold
   * - SS
     - 247 to 899 ps
     - 296 ps
     - 335 ps
   * - TT
     - 184 to 677 ps
     - 234 ps
     - 258 ps
   * - FF
     - 149 to 554 ps
     - 201 ps
     - 226 ps

The clock-to-output figures interpolate each output's rise and fall tables
linearly at 10 fF.
Every one of the 627 clocked outputs is faster at FF than at SS. The other 15
outputs are constant, and they and the 52 inputs that the block does not read
have no arcs.

Root port
---------

The root port's transaction layer must keep these rules. Their timing is
given exactly in the interface notes (Write ordering).

* Take every response on ``rp_rsp_`` in the cycle it is valid. There is no
  ready.
* Match responses to requests by tag, since only hits keep their order.
* Tag each device-translated write with the epoch it sampled on
  ``rp_wr_epoch``, and present its issue strobe within the time that the
  write-ordering guard allows.
* Retire every successful untranslated write response with the epoch it
  carries, also when the write itself is dropped, and every device-translated
  write with the epoch it was issued in. Each write is retired exactly once,
  when the fabric accepts it, and never before its issue. The retire may come
  in the same cycle as the issue.
* Keep the writes in flight in one epoch within the range of the block's
  counts.
* Keep each device's posted writes and its invalidation completions in order,
  so that a write posted ahead of a completion has sampled ``rp_wr_epoch`` by
  the cycle in which the completion is presented.
* Present no ``rp_wr_`` strobe while ``rp_prq_ready`` is low, and retire
  nothing after a core reset that was issued before it.
* Forward each device's invalidation completion as the ITAG vector on
  ``rp_ats_cpl_``.

The block keeps ``rp_prq_ready`` and ``rp_ats_cpl_ready`` high outside reset,
so a page request never blocks the device's later posted messages. The root
port must not add a stall of its own on that path.

The devices below the root port must discard the result of a translation
request that was outstanding when an ATS invalidation arrived, as ATS
requires. The invalidation protocol depends on this. The root port may deliver
ATS completions and invalidations to a device in either order.

AXI signals the block does not drive
------------------------------------

Every access is one beat, so the block has no burst signals. The die ties
them at the fabric's port:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Value
   * - ``ARLEN``, ``AWLEN``
     - 0 (one beat)
   * - ``ARSIZE``
     - 0b110 (64 bytes, the full read bus)
   * - ``AWSIZE``
     - 0b101 (32 bytes, the full write bus)
   * - ``ARBURST``, ``AWBURST``
     - 0b01 (INCR)
   * - ``WLAST``
     - 1
   * - ``RLAST``
     - Not read. Every read returns one beat.
   * - ``ARLOCK``, ``AWLOCK``
     - 0 (normal access)
   * - ``ARQOS``, ``AWQOS``, ``ARREGION``, ``AWREGION``
     - 0
   * - ``ARCACHE``, ``AWCACHE``, ``ARPROT``, ``AWPROT``
     - The die's values for coherent data accesses

The block reads tables and descriptors that the CPUs write, and writes page
requests and wait status that the CPUs read. The fabric must keep both
coherent with the CPUs' caches. It must return read and write responses only
for IDs that are outstanding, and may return responses of different IDs in any
order. The block keeps ``axi_bready`` high outside reset, and lowers
``axi_rready`` only for the three cycles after it takes a descriptor line.

Power
-----

The block takes its supply from the die's bumps directly above it, VDD and
VSS each on a 50 um pitch. In the block's coordinates the VDD bumps stand at
12.5 um plus multiples of 50 um in both directions, and the VSS bumps 25 um
further on in both. The block's M8/M9 mesh follows these bumps with ten 1.6 um
straps in every 50 um, so that three straps of each net lie under every 16 um
pad. Below it are M7 pairs every 5.4 um, M6 pairs every 5.4 um, M5 pairs every
10.8 um in the cell area and 5.4 um over the SRAMs, and the M1/M2 rails.

In the LEF, VDD and VSS are pins on M9 only, one for each strap across the
core's height (27 for VDD and 26 for VSS in full-03). The die must center its
pads at the bump positions above, so that each pad lands on the three straps
of its own net.

The static drop limit is 2% per rail, from the bump to every cell, and the
drops of the die's level and the block's level add within it. We share it as
follows:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Level
     - Path
     - Share
   * - die
     - bump pad to the block's M9 straps
     - 0%
   * - block
     - M9 straps to the cell rails and macro pins
     - 2%

The die's share is nil because the pads land on the block's own straps. The
die must therefore place the bumps over the block at the positions above, land
them on the block's M9 straps, and carry no other block's supply current
through the block's M8/M9 mesh. A bump plan that puts any resistance between
the pad and the block's straps takes its drop out of the block's 2%, and the
block's limit must then be tightened to match.

The block's estimate and its sign-off feed the grid at every M8 to M9 via of
the pad's own net under each pad (187 VDD and 135 VSS points in full-03). Both
use the SRAM powers of the specification (4 mW per 256x128, 2.5 mW per 64x256
and 1.5 mW per 128x64). The estimate at the floorplan assumes an input
activity of 0.1, and sign-off takes the cell power of the workload run.

.. list-table:: Static IR drop of the block
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - VDD
     - VSS
   * - full-03, floorplan estimate at 0.63 V
     - 1.33%
     - 1.95%
   * - full-03, floorplan estimate at 0.70 V
     - 1.21%
     - 1.61%
   * - full-03, sign-off at 0.70 V (88.6 mW in all)
     - 1.05% (7.4 mV)
     - 1.43% (10.0 mV)
   * - full-07, sign-off at 0.70 V (89.4 mW in all)
     - 1.75% (12.3 mV)
     - 1.36% (9.5 mV)

In full-07, whose grid is the sparser one of pdn-01, the block takes 1.75
points of its 2% on VDD and 1.36 on VSS.

Typical SRAM views
------------------

The SRAMs have only a typical view (0.70 V, 25 C), which every corner reads.
Every SRAM input and output is registered inside the block, and no port path
passes through an SRAM (checked on full-03). No arc of the Liberty views
therefore holds an SRAM delay. Two things rest on the typical view and are
estimates:

* The block's own paths into and out of the SRAMs, which sign-off times with a
  10% derate on the SRAM arcs at every corner.
* The load of the SRAM clock pins on the tree, and with it the part of the
  insertion delay that reaches the SRAMs.

The SRAM power in the IR figures is the specification's, not a view's.

Scan
----

The scan controller drives ``scan_en``, ``scan_mode`` and ``scan_in[15:0]``
and reads ``scan_out[15:0]``. Chains 0 to 14 are clocked by ``core_clk`` and
chain 15 by ``cfg_clk``. Shift runs at 100 MHz on both clocks. ``scan_mode``
holds both reset synchronizers inactive, so the resets need not be driven
during shift.
