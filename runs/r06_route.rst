Run 6: timing met at global route, detailed route unfinished
============================================================

The RTL of commit ae07104 (the walker's line register loaded straight from
``fill_data``, pins on routing tracks) through every stage from synthesis,
at six threads.

.. image:: r06_place.png

.. image:: r06_congestion.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - setup WNS at SS after placement (ideal clocks)
     - -121 ps
     - 0.00 ps
   * - setup WNS and TNS at SS after global route
     - 0.00 ps, 0
     - 0.00 ps, 0
   * - worst ``clk`` and ``axi_clk`` setup groups at SS
     - +0.23, +40.1 ps
     - +8.07, +36.4 ps
   * - hold WNS at FF after global route
     - -0.03 ps
     - 0.00 ps (worst groups +3.99 and +8.77 ps)
   * - hold buffers inserted (tree step, global route)
     - 4,245
     - 4,511 and 335
   * - instances after placement and after the tree
     - 70,378 and 77,407
     - 70,251 and 77,597
   * - area after the tree, cells and macros
     - 24,102 um2
     - 24,117 um2
   * - global-route overflow and antenna violations
     - 0 and 0
     - 0 and 0

From the global-route report, slow corner then fast corner:

::

  slow corner                  fast corner
  axi_clk   36.41 (setup)      axi_clk    8.77 (hold)
  clk        8.07 (setup)      clk        3.99 (hold)

Detailed routing
----------------

Run 4's detailed route had stopped after 1,050 s with ``[ERROR DRT-0206]
checkConnectivity error`` at the output buffer of ``res_data[19]``. Its log
warned of 370 ports with no pins on the routing grid: the floorplan spread
the notch, south-edge and clock pins at steps that fell between tracks. With
the pins of run 4's global-route database moved onto the tracks by a one-off
script (not kept), the router passed that point. The floorplan now snaps every
spread pin to the M4 or M5 track grid, and run 6 was built with it.

Run 6's detailed route was still running when the session ended, so this
run has no routed database. The project's own checks on the final layout,
the GDS, the four-state and scan netlist simulations and the whole sign-off
run have not been made on any routed database yet. These are the next work.
