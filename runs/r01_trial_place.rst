Run 1: first placement of the full slice
========================================

The first run of the whole RTL (commit 133c7ca with ``TB_ENTRIES`` = 32)
through synthesis, the L floorplan, power grid, scan swap, global placement
with scan stitching and detailed placement, at eight threads. Timing is at SS
with ideal clocks, 5% derates and 28 ps uncertainty, parasitics estimated
from placement.

.. image:: r01_place.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 62,258 (21,252 um2 with macros)
   * - placed instances
     - 68,276, of which 5,447 taps and 8,492 repair buffers
   * - placed area, cells and macros
     - 22,569 um2, 54% of the L (41,772 um2)
   * - setup WNS and TNS at SS
     - -452 ps, -149.2 ns
   * - global placement time
     - 936 s, most of it in routability iterations

Worst paths by unit, from ``report_checks`` on the placed database:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Path
   * - fixed to FP32
     - -452
     - ``u_lerp_z.result[32]`` through a 33-bit ripple negate and the
       normalising shift to ``result_data``
   * - replay queue
     - -353
     - translation key copy through the pop decision to ``u_replay_queue.count``
   * - registers
     - -316
     - ``res_ready`` through the result event to a counter
   * - translation
     - -308
     - key copy select through the compare to the reissue key copy
   * - walker
     - -221
     - ``stride_z`` through the directory address add
   * - filter
     - -170
     - lerp weight through the multiply-add
   * - descriptors
     - -152
     - write decode to 194 descriptor registers

Diagnosis and next step
-----------------------

- ABC had mapped the wide adds (the FP32 negate, the walker's address add,
  counters) as ripple chains of AO21 cells. Synthesis now maps carry chains to
  Han-Carlson prefix trees.
- The decisions of the translation loop drive the queue count, head and
  credits in the same cycle, and high-fanout nets (the sign bit of the last
  lerp with 64 loads, the key copy select) cost 100 to 250 ps of buffers. These
  go to RTL changes in the units named above.
- Global placement spent ten routability iterations at a weighted congestion
  of 1.04 without reaching its target. The congestion map after global
  routing will show whether that matters.

Not checked in this run: hold, clock tree, routing, the shift mode.
