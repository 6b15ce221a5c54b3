Run 6: routed, setup met, hold 7.3 ps short at FF
=================================================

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

Run 6's detailed route finished in 3,979 s at six threads with no
violation left:

::

  [INFO DRT-0195] Start 0th optimization iteration.  Number of violations = 14441.
  [INFO DRT-0195] Start 1st optimization iteration.  Number of violations = 1490.
  [INFO DRT-0195] Start 2nd optimization iteration.  Number of violations = 783.
  [INFO DRT-0195] Start 3rd optimization iteration.  Number of violations = 3.
                                                     Number of violations = 0.
  Total wire length = 483570 um.
  Total number of vias = 699262.

.. image:: r06_final.png

Sign-off on the routed database
-------------------------------

``signoff run signoff/taipan_tex.toml --only placement,macros,grid,routing,antenna,slack,clocks,electrical``
(extracted parasitics, both modes, SS, TT and FF):

::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       15 of 15 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 23 pins over; worst _103114_/B 0.1825 ns (at most 0.18)
  FAIL  slack        32 of 36 items passed
        fail hold/func/SS: -0.000532 ns, 1 of 22655 endpoints miss
        fail hold/func/FF: -0.007275 ns, u_axil_slave.write_strobe_q[1] to
             u_registers.field_enable_q[1][13]; 37 of 22655 endpoints miss
  PASS  routing      5 of 5 items passed
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 65.234 ps (at most 60), 23 of 10587 pins over
  figures: setup_slack_ns=0.035461 hold_slack_ns=-0.007275 wire_length_um=4.8357e+05

Setup is met in every mode and corner (+35.5 ps). The routing check found no
marker, open or short.

The project's own checks (``make backend-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock-pin slew, every tree pin, func and shift at SS, TT, FF
     - PASS, worst 53.6 ps at SS
   * - insertion at SS, ``clk`` and ``axi_clk``
     - 285 ps (spread 127 ps) and 371 ps
   * - hold buffers, SLVT
     - PASS, 4.81% of cell area (4,848), SLVT 0%
   * - starting utilization over the L
     - FAIL, 55.7% against 52%
   * - B0 margin
     - FAIL, 1,631 hold endpoints short at 10 ps, 2.25% of instances against
       2%; macro-input hold at FF with 10 ps -35.1 ps; no net over 130 ps

Hold buffers by region: 2,315 in the corner quadrant, 930 in the east leg,
1,603 in the west leg.

Diagnosis and next fixes
------------------------

- The AXI tree arrives 86 ps after the core tree at SS after routing, where
  the tree step had balanced it. The hold misses at FF are all on paths from
  the AXI registers into the register block. The trunk needs balancing on
  extracted delays, and a hold repair with extracted parasitics on the routed
  database.
- The clock-pin slew at TT over the kit's 60 ps, and the 23 signal pins at
  182.5 ps, want a slew repair at the routed stage.
- Starting utilization is 55.7%, over the 52% that sets the outline: the
  outline must grow at RTL freeze.
- The B0 count follows from the hold misses above.

Not run on the routed database: gatesim, size, equiv, rtl, structure,
crossings, power, IR drop, DRC, LVS, corners, parasitics, and the four-state
and scan netlist simulations.
