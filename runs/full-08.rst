full-08: make signoff, A0 from full-07's stages
===============================================

``make gds`` and then ``make signoff`` at commit 832e942 (RTL e3534e2). The
build folder still held full-07's stages up to routing, with their stage
records, so those stages were kept. The ECO stage had no record, since
full-07's final database had been restored from sign-off's copy, and its
scripts differed from full-07's (flow b53db43) in comments only. So the ECO
stage, the final stage and the GDS ran again. Router and ECO stage at fourteen
threads, as before.

ECO stage
---------

4,186 s, with a trial of the B0 ECO beside it for the first 70 minutes. Its
log gives full-07's figures line for line: 5 clock buffers, 45 buffers on
output ports, 2,126 nets routed again (router passes down to 0 violations,
43 min 41 s), setup at SS -47.8 ps after rerouting and +5.1 ps after the
swaps, 43 cells swapped, every net with two or more pins wired, 910 cells
added, 166 resized, 3 removed. The cell record ``5_4_eco_cells.csv`` is the
same file byte for byte as full-07's (``cmp``). The GDS differs from
full-07's in its header's date.

A0 sign-off
-----------

``make signoff`` ran A0's sign-off (``signoff run signoff/douro_iommu.toml
-j 7``) and the own checks: **SIGNOFF PASS**, 29 checks passed (``record``
within 2% of ``runs/signoff.csv``, which full-07 wrote), 4,094 s, with the B0
ECO building beside it. Its figures are full-07's:

.. list-table::
   :header-rows: 1

   * - Figure
     - full-08
   * - setup, func SS / TT / FF
     - +5.7 / +100.3 / +147.8 ps
   * - setup, shift SS / TT / FF
     - +446.1 / +605.3 / +695.0 ps
   * - hold, SS / TT / FF (both modes)
     - +16.3 / +13.2 / +7.7 ps
   * - clock-pin slew (TT)
     - 53.1 ps
   * - IR drop
     - 1.75% (12.3 mV)
   * - cell area
     - 12,848.5 um2
   * - power
     - 89.4 mW
   * - cells placed (fill, decap and taps aside, sign-off's count)
     - 95,678

The own checks in the same run: ``checks/scan_shift/run.sh`` passed all 16
chains, ``checks/xprop/run.sh`` and ``checks/reset_use/check.py`` passed,
and ``checks/timing_targets.sh`` failed on the four targets that full-07
missed (skew 85.8 ps against 80, insertion 473.0 ps against 350, hold
buffers 6.7% against 6, utilization 61.0% against 60; port windows rp_ 14.9,
axi_ 13.7, cfg_ 9.8 ps and SLVT 5.0% passed).

B0's half of the same ``make signoff`` built B0 (run b0-02) and stopped in
sign-off with ``structure`` failed: B0's configuration did not list A0's
constant outputs and unread inputs under ``[[allow]]``. The run was stopped
there, the rows were added (commit 06cf4ee), and ``make b0-signoff`` ran
B0's half again (see b0-02).

The routed block with its clock nets drawn from driver to loads (``make image
IMAGE_STAGE=6_final IMAGE_CLOCK=1``), the same picture as full-07's since the
cells and places are the same:

.. image:: full-08/routed_clock.png
   :width: 700

A0 release run
--------------

``signoff run signoff/douro_iommu.toml --release -j 7 --out
build/signoff/douro_iommu_release`` on the same database, at commit 832e942
with ``signoff/pending`` as then: **SIGNOFF PASS**, 29 checks passed (the same
as the plain run; ``report.json`` has ``release`` true), 3,150 s to its last
check, beside the B0 ECO and B0's sign-off. A0 passes the release bars.
Release 1.0 is not marked, because B0 does not pass (see b0-02).
