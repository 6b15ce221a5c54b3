Run 22: speed grade, one make call from a clean checkout
========================================================

``make signoff-1200 THREADS=10 CHECK_JOBS=4 SIGNOFF_ARGS=--record
HEAVY_PREFIX="flock LOCK"`` ran once in a clean clone of commit 5304f05
with an empty build folder, from 22:27 on 27 Dec. 2026. Against run 20
(494350e) its stage inputs differ only in the routed ECO's route session,
which reads the constraints again after its extraction for its report
(627a179); the open-item row of run 19's miss was already gone (0bc626a),
so signoff/pending held no row. Beside it ran two CI runs (fcfbfe2 during
placement and the clock tree; 103db43 at nice 10 during the detailed
route) and, from the end of the GDS, the release run below.

Stages
------

.. list-table:: Stage times (ten threads)
   :header-rows: 1

   * - Stage
     - Run 20 (s)
     - Run 22 (s)
   * - synthesis, floorplan, power grid
     - 81, 8, 99
     - 90, 9, 122
   * - global placement, detailed placement
     - 920, 62
     - 953, 73
   * - clock tree and repair, global route
     - 1,085, 293
     - 1,069, 290
   * - detailed route
     - 4,683
     - 4,838 (1 h 12 min 39 s in the router, beside CI; peak 29.0 GB)
   * - routed ECO, edits
     - 587
     - 412
   * - routed ECO, route
     - 6,054
     - 5,392 (one full attempt, 1 h 19 min 46 s in the router, peak
       30.5 GB)
   * - GDS
     - 41
     - 30

Results against run 20
----------------------

Every step gave run 20's result:

- placement WNS -119.04 ps on placement estimates; global route WNS
  0.00 ps, hold met, no overflow; the global-route timing report and the
  clock-tree branch lists equal run 20's byte for byte;
- detailed route 14,897, 1,654, 795, 9 and 0 violations after iterations
  0 to 4, 489,039 µm of wire and 707,404 vias;
- the routed ECO's report before its edits, its edits (151 cells: 1 clock
  leaf split, 133 slew buffers, 12 hold buffers, 1 delay cell placed by
  hand) and its 240 touched nets equal run 20's byte for byte; its one
  full route attempt went to 0 violations (15,142, 1,680, 898, 7, 1, 1
  and 0), 489,159 µm of wire and 709,032 vias;
- the final DEF, the final netlist and the layout picture equal run 20's
  byte for byte; the GDS differs only in the dates of its 155 library and
  structure headers (a scratch comparison with those dates zeroed; the
  comparison script is not in the repository).

The routed ECO's report on the extracted result, with the constraints
read again after the extraction (``eco_after.txt``)::

  slow corner   hold clk +18.34  axi_clk +33.84   setup clk +7.38  axi_clk +13.63
  fast corner   hold clk  +3.06  axi_clk  +4.03

These now agree with sign-off's setup (+7.4 ps) and hold (+3.1 ps); run
20's report had given hold -3.78 ps and setup +23.52 ps at ``clk`` with
the constraints read before the parasitics.

Own checks
----------

Every own script passed on the final layout (starting utilization, clock
tree at SS, TT and FF in both modes, cell mix, hold buffers and SLVT cells
by region, and the reset and scan simulations of the netlist), and each
report equals run 20's byte for byte: clock-pin slew 89.5 ps at SS worst,
1,090 SLVT cells of 71,208 (1.53%), 1,779 hold buffers (1.77% of cell
area, 102 on scan inputs), starting utilization 51.74%.

Sign-off
--------

The make call ended at 02:50 on 28 Dec. 2026, 263 min 9 s after it
started, with exit status 0 and the verdict::

  SIGNOFF PASS taipan_tex_1200: 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

``--record`` left the clone's ``runs/signoff.csv`` unchanged (its 18 grade
figures are run 20's). Of the 105 figures in sign-off's report, every one
equals run 20's except the RTL simulation's run time. So the summary,
worst paths and maps in ``runs/g1200/``, written from run 20, stand for
this run too: setup +7.4 ps at SS, hold +3.1 ps at FF, signal slew
126.8 ps, port registers' clock arrival 21.7 ps from the mean, static IR
drop 1.72% VDD and 1.53% VSS, 111.96 mW at TT, 1000 hit samples per
kilocycle, hit latency 20 cycles. ``make worst-paths`` on this run's
sign-off output gave worst-path files equal to those in ``runs/g1200/``
byte for byte.

Release run
-----------

``signoff run signoff/taipan_tex_1200.toml -j 6 -D flow=build/g1200
--release --out build/signoff_release_1200`` ran in the same clone from
02:11 to 03:00, once the GDS was written, beside the make call's own checks
and sign-off run (its ``drc`` took 2,918 s of that)::

  SIGNOFF PASS taipan_tex_1200: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

  PASS  record       20 of 20 items passed

What was not done
-----------------

- Views were not written again: the final DEF and netlist equal run 20's,
  whose views read back (integration notes).
- Crosstalk was not analysed; no check in the flow or sign-off does.
- The routed ECO still routes every net again (1 h 20 min here).

Pictures
--------

The final layout and the global-route congestion equal run 20's byte for
byte: ``r20_final.png`` and ``r20_congestion.png``.

.. image:: r20_final.png

.. image:: r20_congestion.png
