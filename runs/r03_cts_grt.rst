Run 3: first clock tree and global route
========================================

Run 2's placed database (commit 0f4f0b8) through the first clock-tree and
global-route scripts (commit af08f4b), at six threads.

.. image:: r03_congestion.png

Global routing had no overflow. The congestion map above shows moderate use
through the west leg and the inside corner, and none over capacity.

The flow's own report gave setup WNS -789.9 ps and TNS -2,968 ns at SS. Its
worst paths all started at ``scan_en``:

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_sample_path.u_pool.g_bank[6].write_word[118]$_DFF_P_
   470.00  922.33 v input external delay
    ... 32 load_slew buffers ...
     2.19 2043.80 v u_sample_path.u_pool.g_bank[6].write_word[118]$_DFF_P_/SE
  -789.85   slack (VIOLATED)

The flow leaves ``scan_en`` free so that shift paths get hold repair, but that
also timed ``scan_en`` as data at the functional period. About 9,600 scan
enable pins failed setup, and repair strung 32 buffers on the net while the
real paths went unrepaired. Timed again with ``scan_en`` at 0 (propagated
clocks, global-route parasitics), the design had WNS -217 ps and TNS -8.6 ns
at SS, and hold WNS -7.9 ps at FF.

.. list-table::
   :header-rows: 1

   * - Worst functional endpoints
     - Slack (ps)
   * - ``u_pool.g_bank[0..7].u_write_gate`` enables
     - -150 to -217
   * - ``u_address_unit.g_booth_copy`` (cycle 2 size lookup)
     - -151 to -115

A clock gate's clock pin sits about 220 ps ahead of its registers in the
tree, so its enable has that much less time.

Fixes that followed (run 4): setup repair with ``scan_en`` at 0 and, in the
flow only, no setup check from ``scan_en``; stronger tree roots and gates
placed at their registers. The gate enables and the cycle-2 lookup went to
the RTL.

Not run: detailed routing was started on this database as a fallback and is
not recorded here.
