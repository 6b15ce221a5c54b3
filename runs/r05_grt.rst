Run 5: setup met at global route
================================

The RTL of commit 7a1ab2e (clock-gate enables from registers, per-volume
scale digits) with the clock-tree and global-route scripts of run 4, from
synthesis through global routing at four threads.

.. image:: r05_congestion.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - setup WNS at SS after placement (ideal clocks)
     - -45.4 ps (run 2)
     - -121 ps
   * - setup WNS and TNS at SS after global route
     - -149 ps, -1.6 ns
     - 0.00 ps, 0 (worst ``clk`` group +0.23 ps)
   * - hold WNS at FF after global route
     - -18.3 ps
     - -0.03 ps
   * - hold buffers inserted at the tree step
     - 4,157
     - 4,245
   * - instances after the tree step
     - 68,552
     - 77,407 (24,102 um2 with macros)
   * - global-route overflow
     - 0
     - 0

The pool write-gate enables, run 4's worst paths, no longer appear. Placement
was worse than run 2 because the walker's directory-line register now loaded
through a 128-load hold mux on the beat handshake (-121 ps, 51 endpoints);
timing repair after the tree took it. The register now loads straight from
``fill_data`` (next run).

Not run on this database: detailed routing, the project's own checks and the
sign-off command. Detailed routing of this run's pins would have stopped as
run 4's did (next record), so the next run starts from the floorplan.
