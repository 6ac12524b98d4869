eco-01: the ECO stage on full-06's routed database
==================================================

Trials of the ECO stage (``flow/eco.tcl``) on a copy of full-06's routed
database (flow 83911fe up to routing), each run as ``make gds`` from the
cached routed stage, the router at fourteen threads. The build folder of
these trials was lost with its machine; the figures below are those the
stage's log printed, copied when each attempt ended. Their pictures were not
made.

Parasitics: the cause of the earlier attempts' phantom hold
-----------------------------------------------------------

Up to its fourth attempt the stage called ``extract_parasitics`` and then
timed and repaired. In this OpenROAD that leaves the timer without the wires:
on full-06's routed database it read no setup miss (+117 ps at the slow
corner) and hold at -46.9 ps on 2,470 endpoints, which sign-off did not see
(sign-off: hold func FF -0.01 ps on one endpoint). Writing the extracted
parasitics as SPEF and reading them back with ``read_spef -corner`` for each
corner gave setup func SS -19.2 ps (``u_walker.gen_context[4].rid[7]``) and
hold at the fast corner -0.56 ps (a scan-enable pin), the same endpoints and
within a picosecond of sign-off's figures. The earlier attempts had therefore
repaired a hold miss that did not exist and left the real setup miss. The
stage now annotates this way at its start and after its routing (procedure
``annotate``); nets that repair changes take a placement estimate until the
next read.

Attempt 4: SPEF per corner, the kit's hold cells for hold repair only
----------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - clock pins over 55 ps at SS
     - 22 pins (worst ``u_walker.ctxf_entry[90]``, 70.0 ps), 5 buffers
   * - slew and load repair
     - 281 violations, 249 buffers
   * - setup repair
     - 102 endpoints to +10.1 ps; 97 cells resized, 89 of them to a faster
       threshold voltage
   * - hold repair (HB1xp67 to HB4xp67 freed for it alone)
     - 656 endpoints, 607 hold buffers
   * - cells
     - 865 added, 127 resized, 3 removed; 2,058 nets to route again
   * - detailed routing from the guides, every signal wire taken off
     - first pass 28,424 violations, 0 after 43 min, peak 21.2 GB; stage
       3,874 s
   * - after routing, SPEF read per corner
     - setup SS -25.1 ps (TNS -325.1 ps, 43 endpoints); hold 0.0 ps; 16 data
       pins over the slew limit

The worst setup paths after routing were ``u_walker.l4_req[101]`` to
``u_walker.gen_context[3].state[2]``, ``u_walker.start_entry`` to the
context ``rid`` registers, and one cell to the output ``axi_wdata[152]``. Two
causes were read from the paths: the repair had judged the nets it changed on
placement estimates, which the new routing made slower; and the launching
registers of these paths hang on a gated branch whose clock arrives about
60 ps after the capturing registers'.

Of the 16 slew violations the worst were outputs: ``rp_ats_inv_data[94]``
(359 ps) and ``rp_req_ready`` (189.7 ps). The driver of
``rp_ats_inv_data[94]`` stood 120 um from its pin at the west edge
(``place16087``, BUFx6f at x = 120.6 um; the pin at x = 0, y = 41.2 um).
``repair_design`` does not repair an output port's own slew: it reported no
violation left. The two internal ones were a placement buffer and a hold
buffer input.

Tests on attempt 4's routed database
------------------------------------

Run by hand in ``openroad`` on the attempt's result, with its SPEF read per
corner:

- ``repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp``
  inside ``global_route -start_incremental`` / ``-end_incremental``: 31
  threshold-voltage swaps, setup SS from -25.1 to +5.1 ps, hold 0.0 ps. A
  flavour shares the cell's footprint and pins, so the wires and the SPEF
  stay exact. The same command outside the incremental global route stopped
  the tool with signal 11 in ``GlobalRouter::addDirtyNet``. A resizer
  command started while changed nets waited for parasitics stopped with
  EST-0104; a placement estimate, then the SPEF read over it, avoids that.
- A driver swapped to its SLVT flavour cleared the internal hold buffer's
  slew; the output ports improved only slightly (``rp_ats_inv_data[94]``
  359 to 351.7 ps), because their wire is the cause.

What the stage does now
-----------------------

From these, the stage (commit f09c3de and after) adds, ahead of its
repairs, a chain of BUFx6f buffers on each output over 100 ps, from the
driver to the pin no more than 40 um apart; and after routing, rounds of
threshold-voltage swaps while setup misses (at most six) and of SLVT driver
swaps on pins still over the slew limit (at most three), each followed by
the SPEF read again. In attempt 5 the part before routing gave the same
repair figures as attempt 4 plus 45 port buffers on about 25 outputs
(among them ``axi_awaddr``, ``rp_ats_inv_data`` and ``rp_req_ready``) and
2,126 nets to route again; that attempt was cut off in detailed routing when
its machine stopped. The full stage is run in full-07.

What stays a weakness
---------------------

- The stage routes every signal net again from its guides, not only the
  nets it touched: with the untouched wires kept, this router took up every
  net's guide and stood at 1,451,176 violations at 40% of a pass (full-06).
  So the ECO costs a full detailed route (about 45 minutes here).
- Repair before routing sees the changed nets through placement estimates;
  the swaps after routing make up the difference only where a faster
  flavour exists.
