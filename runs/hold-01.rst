hold-01: hold repair with the kit's hold buffers
=================================================

A trial on full-06's placed database with full-06's flow (commit 83911fe),
run from the tree through the global-route stage in a separate build folder
at two threads. The only change: the kit's HB1xp67 to HB4xp67 cells, which
the platform's cell list bars with ``*xp*``, are freed for each hold repair
(after the tree and on the global routes) and barred again after it.

.. list-table:: After the global-route stage
   :header-rows: 1

   * - Run
     - Hold buffers
     - Their area
     - Share of standard-cell area
     - Hold WNS on the global routes
   * - full-06
     - 11,002 (BUFx2)
     - 802.0 um2
     - 6.29%
     - 0.0 ps (10 ps margin met)
   * - hold-01
     - 6,624 (after the tree: 4,691 HB4xp67, 62 BUFx2)
     - 673.2 um2
     - 5.34%
     - -2.5 ps (TNS -3.4 ps)

Setup was 0.0 ps after the stage in both. Most hold buffers in both runs sit
on scan-shift paths (full-06: 4,601 drive a scan input, 3,839 another hold
buffer), where one register's QN drives the next one's scan input directly.

The share is counted by the same rule as ``checks/timing_targets.sh``
(cells named by the hold repair, taps, fill and decap left out), by a
one-off query of the database, not by that script.

Not run
-------

Detailed routing, ECO and sign-off of the trial. The flow does not take the
change yet.

No layout picture was made for this trial; its database stopped at the
global-route stage in a scratch build folder.
