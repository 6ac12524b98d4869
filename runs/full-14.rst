full-14: full-12's tree settings on the current RTL (A0 only, not kept)
=======================================================================

A0 laid out again from full-13's placement (synthesis, floorplan and
placement kept by content: same RTL and inputs, 73,309 cells at synthesis),
flow at 8 threads, router at 14. The aim was to return the tree to
full-12's figures (skew 63.0 ps, hold buffers 5.9%, port windows 12.5 /
16.2 / 9.3 ps), which full-13's clock-net splits had lost. The flow of this
run is kept outside the build as ``flow/unused/full-14-tree.patch``; it runs
as committed at 990108d.

Starts
------

#. **Commit 1f1fcfb** (14:40): the tree stage and A0's ECO back to
   full-12's settings (flow of 7058569): split at 85 ps on the placement
   estimate in up to three rounds, no one-load buffers, no ``ICGx8DC``, no
   split on the routed wires, no hold stage. Tree stage: nine nets split (6,
   2, 1 in three rounds), 17 local leaf drivers, leaf balancing 1,358, 41
   and 1 buffers with the leaves from 332.3 to 419.7 ps before and 373.1 to
   436.8 ps after, 8,998 hold buffers. ``checks/timing_targets.sh`` on its
   ``4_cts.odb`` (placement estimate): skew 85.0 ps, latest sink 465.5 ps,
   rp_ window 45.8 ps, axi_ 19.6 ps, hold buffers 5.2%.

   The balancing made the latest leaves later. ``clkbuf_leaf_54_core_clk_regs``
   (465.5 ps) sits below ``clkbuf_6_25__f_core_clk_regs``, a level-6 driver
   that drives registers as well as leaf buffers: the balancer judged both
   as early in the same round and put two buffers ahead of the level-6
   driver and one more ahead of the leaf below it, which took the leaf 40
   ps past the target. The run was stopped in global route (15:33).

#. **Commit a3a0a6a** (15:36): a leaf driver that also feeds other leaf
   drivers gets its delay buffers ahead of its own registers only, one
   buffer at their centre. On the same placement at the tree stage (a trial
   outside the build, then the same figures in the run): skew 66.7 ps,
   latest sink 447.2 ps, rp_ 26.4 ps, axi_ 17.1 ps, 9,095 hold buffers
   (5.3%). A second trial that also split at 70 ps gave skew 65.2 ps, rp_
   28.2, axi_ 19.6 and 8,705 hold buffers (5.1%); it was not taken, since
   rp_ and axi_ came out worse.

#. **Commit 990108d** (17:20): the ECO of the second start stopped with
   GRT-0703 ("No segment was found in the routing that connects to the pin
   position") inside the incremental global route, after 33 iterations of
   the setup repair; buffer removal was its first move. The ECO's setup
   repair now runs with ``-skip_buffer_removal``, and the stage was run
   again from the routed database.

A0 stages (second start)
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - full-14
   * - clock tree
     - 458 s. Split and local drivers as above; leaf balancing 1,358 buffers
       (775 ahead of the registers of a driver that feeds other leaves), 76
       and 1; leaves 373.1 to 419.7 ps after. Hold repair on 5,310 endpoints
       with 9,095 buffers
   * - global route with repair
     - 3,216 s; leaf balancing on the global routes: leaves from 371.1 to
       454.9 ps, target 416.5 ps, 1,349 buffers, then 10; 839 slew buffers
       on 516 nets; setup on 317 endpoints; hold repair on 2,585 endpoints
       from -18.2 ps, which stopped at -0.19 ps against its 10 ps margin
       (RSZ-0064), with 3,067 hold buffers (12,162 after the stage)
   * - detailed route
     - 1,234 s; passes 28,752, 4,368, 3,041, 55, 1, 1, 0
   * - ECO stage
     - 2,066 s. 44 clock drivers for slow clock pins on 19 nets, 16 of them
       the balancer's buffers ahead of a driver's registers, whose registers
       lie up to 90 um apart (``grtbal_net_1_23644730``: pins at x 140.9
       and 231.9 um); 245 slew buffers on 231 nets and 26 resized; 72
       output-port buffers; setup on 57 endpoints; hold on 615 endpoints;
       2,057 nets routed again (passes 28,948, 4,412, 3,137, 57, 0); setup
       +5.0 ps after the setup round; 12 swaps; 962 cells added, 100
       resized
   * - final stage, GDS
     - 121 s, 13 s; GDS at 17:55

On the routed database before the ECO (the ECO's extraction),
``checks/timing_targets.sh``: skew 108.3 ps (the page request SRAM's clock
at 371.6 ps to ``u_walker.gen_entry[10].link[1]`` at 479.9 ps), rp_ 17.6,
axi_ 19.0, cfg_ 9.9 ps, hold buffers 6.8%, utilization 61.3%. Most registers
arrive from 410 to 450 ps; about 170 arrive later, behind three kinds of net:

- the gated branch of ``_069820_``: the tree stage found it early on the
  placement estimate and put two delay buffers ahead of
  ``clkbuf_4_8__f__069820_``, and on the routed wires its upper net
  ``clknet_0__069820_`` (53.7 um across) reads 100.8 ps of slew, so its
  registers are the latest (476 to 480 ps);
- the east leaves of ``clknet_6_57__leaf_core_clk_regs`` (79.7 um across,
  96.9 ps at its loads, 455 to 462 ps), under the 85 ps split limit on the
  estimate;
- ``clknet_2_3_0_core_clk_regs`` (141.7 ps at the input of ``clksplit_8``).

Clock wire estimate
-------------------

Whether a different clock wire RC at the tree stage would have seen these
nets was measured on this run's routed database: each clock net's worst
load slew with the ECO's extraction against the placement estimate
(a probe script outside the project, 4,505 clock nets).

.. list-table::
   :header-rows: 1

   * - Clock wire estimate
     - Nets over 85 ps on the estimate
     - Of the 7 routed nets over 85 ps, found
     - Latest sink (routed: 479.9 ps)
   * - M5 (the flow's)
     - 2
     - 2
     - 465.2 ps
   * - the platform's clock RC (51 ohm/um)
     - 13
     - 3
     - 533.5 ps
   * - M3
     - 7
     - 3
     - 495.2 ps

No single wire RC picks out the nets that route slowly; they are slow for
their routes, which a placement estimate cannot know. The global
routes do show them: on the global-route estimate the branch of
``_069820_`` was already the latest (485.8 ps).

A trial outside the build took the tree stage's delay buffers out ahead of
the leaf drivers that the global routes find late, before balancing there
again: 11 buffers ahead of 9 leaf drivers, and the latest leaf on the global
routes went from 454.9 to 443.6 ps, but hold repair there met the same
number of endpoints (2,589) and left about as many hold buffers (12,112
after the stage against 12,162; ``checks/timing_targets.sh`` on its
``5_1_grt.odb`` with the placement estimate: hold buffers 6.8%, skew 85.7
ps, rp_ 26.8 ps). The hold buffers there do not come from the few late
branches. Taken on through detailed routing, the ECO and the final stage
(the flow of 990108d with this step, outside the build), the trial ended
with skew 110.2 ps, rp_ 31.7 ps, axi_ 19.7 ps and hold buffers 7.2% (the
ECO's extraction of its routing), no better than full-14.

A third trial ran the global-route stage on the same tree without the
balancing there: hold repair met 1,838 endpoints instead of 2,585, and the
stage ended with 11,414 hold buffers instead of 12,162 (6.5% of cell area,
placement estimate). The balancing on the global routes accounts for some
750 hold buffers; the tree stage's 9,095 and some 2,300 more on the global
routes come without it.

A0 sign-off
-----------

``signoff run signoff/douro_iommu.toml -j 7 --record --out
build/signoff/record_a0`` at commit 990108d, 17:56 to 18:37: **SIGNOFF FAIL
douro_iommu (not signed off): 27 passed; failed: clocks**.
``port_skew/func/SS/core_clk``: 50.071 ps against 50,
``u_walker.ctxf_entry[27]`` at 455.6 ps against a mean of 405.5 ps. Every
other check passed, DRC, LVS and routing among them. Setup
+5.0 ps and hold +4.4 ps at the worst corners; cell area 13,090 um2; wire
length 926,800 um. The run wrote its figures into ``runs/signoff.csv``;
that change was not kept.

Own scripts on this run's ``6_final.odb`` with the run's SPEF:

.. list-table::
   :header-rows: 1

   * - Own target
     - full-14
     - full-13 (kept)
     - full-12 (earlier RTL)
   * - Clock skew (80 ps)
     - 113.6 ps, miss
     - 114.8 ps, miss
     - 63.0 ps, pass
   * - Insertion delay (350 ps)
     - 485.6 ps, miss
     - 495.5 ps, miss
     - 429.8 ps, miss
   * - Port windows rp_ / axi_ / cfg_ (25 ps)
     - 35.8 / 19.2 / 9.4 ps, rp_ misses
     - 28.3 / 30.4 / 11.8 ps
     - 12.5 / 16.2 / 9.3 ps
   * - Hold buffers (6%)
     - 7.2% (12,758 buffers, 947.3 um2), miss
     - 8.0%, miss
     - 5.9%, pass
   * - Utilization (60%)
     - 61.5%, miss
     - 61.9%, miss
     - 60.5%, miss
   * - Clock-network slew at SS / TT / FF (60 ps)
     - 144.6 / 140.0 / 138.4 ps; 91 / 66 / 65 pins over
     - 80.8 / 77.6 / 77.5 ps
     - 91.8 ps at SS

The rp_ window grew from 17.6 ps before the ECO to 35.8 ps after it, with
the ECO's 44 new clock drivers. B0 was started on this A0 at 17:56 and
stopped in its shift round at 18:41, once A0 had failed sign-off.

.. image:: full-14/routed_clock.png
   :width: 700

The routed A0 block of full-14 (commit 990108d) with each clock net drawn
as straight lines from its driver to its loads (``make image
IMAGE_STAGE=6_final IMAGE_CLOCK=1``, written after the run from its
``6_final.odb``).

Outcome
-------

full-12's tree settings on the current RTL do not give back full-12's
figures: the placement differs, and the nets that route slowly differ with
it. full-14 fails sign-off, which full-13 passes, and meets none of the
targets that it was for. full-13 stays the layout of record, and its flow
stays in the build. What the run showed for a next attempt: the tree stage
judges and balances on an estimate that does not pick out the slow nets, so
splitting and balancing belong on the global routes, with the tree stage's
delay buffers taken out where the global routes find a leaf late, and the
balancer's buffers ahead of a driver's registers need their registers in
clusters of their own.
