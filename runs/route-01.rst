route-01: first clock tree and global route on the place-04 database
===================================================================

The placed database of place-04 (RTL of commit 6d1a1fd) taken through the
clock-tree and global-route stages with the flow of commit e3347ff: LVT
``BUFx12`` tree with level balancing, each SRAM clock on its own buffer, clock
nets on M5 to M7, at eight threads.

.. image:: route-01/layout.png
   :width: 480

The picture is the database after the clock tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup endpoints below the 10 ps margin after the tree
     - 299, repaired to 0.0 ps
   * - Hold endpoints below the 10 ps margin after the tree
     - 5,595, repaired to 0.0 ps with 10,949 hold buffers
   * - Clock-tree stage
     - 11 minutes, 92,667 cells after repair
   * - Global route
     - 32 minutes, no overflow in the end
       (M2 49.7%, M3 42.6%, M4 43.4%, M5 16.5%, M6 31.1%, M7 1.37%)

Global routing needed its 30 extra iterations and then took the clock nets'
non-default rules off to clear the last overflow. The timing repair after
global routing was still fixing hold when the run was stopped
after about 45 minutes, since the tree it was built on had been replaced
(run cts-01).

What it decided: the SRAM clock buffers stay, the hold-buffer count is the
problem to work on, and full-01 keeps the same global-route settings, which
routed there after six extra iterations with the non-default rules kept.

Not run: detailed routing and everything after it.
