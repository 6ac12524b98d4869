b0-04: B0 with each round routing only its own nets, and slew repaired on the routed wires
============================================================================================

The third attempt at B0's data slew. b0-02 and b0-03 repaired slew on
parasitics that the full rerouting after them replaced, and left 9 and then 13
data pins over 110 ps. This attempt keeps every wire that the ECO does not
touch, and repairs slew again on the extracted wires of the routed result.

What changed (``eco/`` of commit 954842c, made by ``make b0-gds``)
--------------------------------------------------------------------

- Each mode's round (``eco/b0.tcl``) routes in its own session. The func
  round routes every signal net again from its guides; the shift round
  routes only the nets it changed and keeps every other wire
  (``route_touched`` in ``eco/b0_procs.tcl``). Should the detailed router
  stop with DRT-1231 (a pin without an access point), the wires of the nets
  it names come off and it routes again; a second stop, or violations left
  at the end, make it route every net again.
- The rounds read A0's final SPEF and then the func round's, instead of
  extracting in a session that then writes the database: extraction drops the
  router's patches from the wires in that session.
- A new step, ``eco/b0_post.tcl``, once a mode after both rounds, reads the
  routed database and its extracted wires, runs ``repair_design`` 15% under
  the limit, puts a buffer halfway between the driver and the loads of each
  signal net whose extracted wire still leaves a load over 93.5 ps
  (``split_slow_nets``), repairs hold, legalizes as the rounds do, routes the
  nets it changed and keeps every other wire.
- The swap choice (``eco/b0_choose.tcl``) reads the slew report of each
  corner: without ``-scene``, ``report_check_types`` read one corner only.

Trial of the post-route step on b0-03's routed database
--------------------------------------------------------

The step was first run on a copy of b0-03's routed database
(``b0_routed.odb``, before b0-03's swaps) and its extracted wires, without
the halfway buffers, in a work folder outside the build, 12 threads.

- Start: setup at SS -57.9 ps, hold +9.6 ps at SS and -0.4 ps at FF (10 ps
  uncertainty), 54 slew violations.
- ``repair_design`` at a 15% margin found 334 violations, inserted 342
  buffers in 320 nets and resized 18 cells. That alone took hold at FF to
  -9.6 ps; a hold repair then added 83 hold cells (84 endpoints) and brought
  it to +5.0 ps. A second slew pass after legalization found 69 and inserted
  2 buffers, a third inserted none.
- 803 nets were routed again with every other wire kept: pin access 5 min 34
  s, the router 15 min 25 s, 4,012 violations in the first pass, then 239,
  139, 1, 0. No DRT-1231.
- On the new extracted wires: setup at SS -57.2 ps, hold +8.8 ps at SS and
  +4.7 ps at FF, 42 slew violations. So the touched-net routing works, but the
  data pins stayed: ``_090618_/A`` at 142.1 ps at SS, ``place23680/A`` at
  137.9 ps, and 13 more, beside 23 inputs of leaf clock buffers and 4 output
  ports.

Cause of the pins that stayed. Every one of them is the load of a net that
``repair_design`` had already passed: mostly a single load 40 to 93 um from a
wire buffer along one row. The timing report through ``_090618_/A`` (SS)
shows ``wire49051`` (BUFx4f) with 58.1 ps at its output, then 22.1 fF and
41.8 ps of wire to the load 42.4 um away, which reads 132.1 ps. The resizer
finds the load from the extracted wire but sizes and buffers by its own
estimate of the wire (about 7 fF for that length), so it judges the net
repaired. A buffer halfway along each such net, driving those loads alone,
was then tried in a session on the same database without routing: 71
buffers for the nets with a load over 93.5 ps, and the estimate afterwards
had no data pin over 110 ps (23 clock-tree pins and 4 ports remained) and
setup at SS at -38.9 ps instead of -57.2 ps, from the shorter wires.

First three tries
-----------------

- The first try left the func round's nets with global routes and routed
  them with the shift round's, as b0-03 did, but kept every other wire. The
  shift round's router had 3,591 nets without wires and read 3,533,287
  violations after its first pass, reported connectivity breaks, and stopped
  with signal 11. That session had also extracted the wires at its start.
  The reading taken is that the guides of the func round's nets were not
  those the router needed in the next session (not proved); each round now
  routes its own nets in the session that changed them, as the trial did,
  and reads the SPEF of the session before instead of extracting.
- The second try stopped at once in the func round's router with DRT-1231 on
  ``u_lookup_pipe.u_iotlb.way_gen[0].valid_q[65]$_SDFF_PP0_/SE``, a flop the
  ECO had not touched, and the retry could not find the cell: it had taken
  the backslashes out of the printed name, which the database keeps (fixed
  in commit 04373b8).
- The third try (commit 04373b8) routed the func round's 3,581 nets with
  A0's other wires kept. After 6 min 24 s of pin access, the router stopped
  in its first pass with DRT-1231 on the ``SE`` pin above, its net
  ``net32889`` lost its wires, and the second attempt stopped in its third
  pass (17,410, then 980 violations) with DRT-1231 on
  ``u_lookup_pipe.u_iotlb.way_gen[0].valid_q[58]$_SDFF_PP0_/SI``. The third
  attempt ran 64 passes: 18,291, 1,862, 1,471, 885, then 875 in each of the
  last 60, and ended with 875 violations (330 shorts, 238 end-of-line
  keep-outs, 104 cut spacing), which the procedure then took for a finished
  route. The run was stopped there, 58 minutes after the routing began.

So routing thousands of changed nets between A0's kept wires does not
converge on this block, while 803 nets between wires that B0's router had
laid did (the trial). From commit 954842c the func round routes every
signal net again from its guides, as b0-03 did, and the shift round and the
post-route step route only the nets they change; ``route_touched`` reads
the router's last violation count, and routes every net again when it is
not zero or when DRT-1231 stops it a second time.

The run
-------

``make b0-gds`` at commit 954842c, on full-08's final database, router at 14
threads. The figures below were read off the run's step logs while it ran;
the run was cut off by the end of its session during the swap choice
(``b0_5_choose``), after both post-route steps had ended, and its machine was
then replaced, so its database, logs and reports are lost. It has no
sign-off, and the 29 slew violations left after the post-route step in func
mode were not sorted into data pins, clock-tree pins and ports.

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - After it (estimates on the step's own extracted wires)
   * - func round
     - the repair of b0-03 (1,822 cells added, 198 resized; setup at SS
       -1.2 ps on estimates); every signal net routed again from its guides:
       29,699 violations in the first pass, down to 7 and then 0
     - setup func SS -41.3 ps; hold +9.8 ps at SS, +0.4 ps at FF; 72 slew
       violations
   * - shift round
     - 313 slew violations found, 306 buffers inserted and 25 cells resized,
       3 hold buffers; 605 nets routed with every other wire kept. DRT-1231
       on ``u_walker.gen_context[3].gpa[31]$_DFFE_PP_/SE``; ``net32870``
       lost its wires and the second attempt converged (3,365, 174, 115, 1,
       0 violations)
     - setup shift SS +818.5 ps; hold +11.0 ps at SS, +4.8 ps at FF; 48 slew
       violations
   * - post-route step, func
     - 39 halfway buffers (``split_slow_nets``), 106 hold buffers (108
       endpoints); 397 nets routed with every other wire kept, converged in
       the first attempt
     - setup func SS -47.0 ps; hold +9.6 ps at SS, +4.5 ps at FF; 29 slew
       violations
   * - post-route step, shift
     - ended; its figures were not read before the cut
     -

What it showed: touched-net routing converged in both post-route steps and
in the shift round (once with the DRT-1231 retry), so only the func round
routes every net. The slew count fell from 72 to 29 across the steps, and
b0-03 and the trial had 23 inputs of leaf clock buffers and 4 output ports
among such counts; whether any data pin over 110 ps remains is what the next
run's sign-off decides. Setup at SS before the swap choice (-47.0 ps) was within what b0-03's
swaps closed (from -57.9 ps to +5.2 ps there).
