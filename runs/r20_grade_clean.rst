Run 20: speed grade from a clean checkout, signed off
=====================================================

``make signoff-1200 THREADS=10 CHECK_JOBS=4 SIGNOFF_ARGS=--record
HEAVY_PREFIX="flock LOCK"`` ran in a clean clone of commit 494350e with an
empty build folder, from 15:25. Against run 19 (88bb2a0) its stage inputs
had two changes (61b39f2):

- ``buffer_ports`` names BUFx2 for the port buffers, where run 19's had
  taken the hold cell HB3xp67 once hold cells were allowed for repair;
- every grade stage reads its constraints through one procedure that sets
  8 fF on the ray-march outputs (``req_ready``, ``res_valid``,
  ``res_data``), the shift mode's load, so that the repairs see the load
  that sign-off's shift mode judges;

and the routed ECO makes one full-route attempt by default. In the same
hours the release clone of run 18 rebuilt B0 at 494350e (below); its
router and rule checks took the same lock, so some grade stages waited.

Stages
------

.. list-table:: Stage times (ten threads; waits for the lock included)
   :header-rows: 1

   * - Stage
     - Run 19 (s)
     - Run 20 (s)
   * - synthesis, floorplan, power grid
     - 83, 8, 90
     - 81, 8, 99
   * - global placement, detailed placement
     - 812, 83
     - 920, 62
   * - clock tree and repair, global route
     - 1,152, 308
     - 1,085, 293
   * - detailed route
     - 4,879 (1 h 09 min 07 s in the router)
     - 4,683 (1 h 00 min 34 s in the router, 7 min waiting for B0's route)
   * - routed ECO, edits
     - 334
     - 587 (4 min waiting for B0's rule check)
   * - routed ECO, route
     - 8,579 (three attempts)
     - 6,054 (one full attempt: 1 h 13 min 32 s in the router, 14 min
       waiting for B0's route)
   * - GDS
     - 
     - 41

Placement and global route
--------------------------

Placement gave WNS -119.04 ps on placement estimates (run 19: -148.51 ps),
BUFx2 on every port. Global route: WNS 0.00 ps and hold met (run 19:
-2.69 ps), no overflow; 13 pins read up to 0.82 ps over 130 ps there, which
the routed ECO repairs.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations, run 19
     - 14,901
     - 1,559
     - 846
     - 16
     - 0
   * - Violations, run 20
     - 14,897
     - 1,654
     - 795
     - 9
     - 0
   * - Time, run 20
     - 20:39
     - 23:50
     - 11:23
     - 4:23
     - 0:16

1 h 00 min 34 s in the router, peak 29.5 GB, 489,039 µm of wire and
707,404 vias.

Routed ECO
----------

On the extracted route, before the ECO (``eco_before.txt``): hold at FF
-6.39 ps (``axi_clk``, ``axil_rdata[31]`` scan input) and +1.45 ps
(``clk``), and eleven pins over the 130 ps slew limit, the worst the scan
enable of two replay-queue clock gates at 155.6 ps. The edit session split
one clock leaf, repaired 69 nets for slew (133 buffers, 4 resized), found
no setup miss and so swapped no cell to SLVT, inserted 12 hold buffers and
placed one delay cell by hand at ``axil_rdata[31]``. It changed 151 cells
and listed 240 touched nets.

The one full route attempt removed the wires of 72,061 nets and routed the
block again on the kept guides to 0 violations (15,142, 1,680, 898, 7, 1,
1 and 0 after iterations 0 to 6) in 1 h 13 min 32 s, peak 29.0 GB;
489,159 µm of wire and 709,032 vias. The ECO's report on the extracted
result::

  slow corner   hold clk +4.63  axi_clk +35.68   setup clk +23.52  axi_clk +29.77
  fast corner   hold clk -3.78  axi_clk +3.06
  1090 of 71208 cells SLVT (1.53%), detailed route violations: 0

Sign-off gave +3.1 ps of hold at FF, not the -3.78 ps above. Separate
timing sessions on the final database, extracted again, with the grade's
constraints and the scan enable free, found the cause: with the
constraints read before the parasitics, as the route session reads them,
the worst hold at FF on ``clk`` is -3.78 ps (``scan_in[13]`` into the
scan input of ``result_buffer`` entry 18; the input's external delay takes
212.65 ps of reference clock arrival); read after them, as the edit session
and sign-off read them, it is +3.06 ps (``clk``) and +4.03 ps
(``axi_clk``). The route session now reads the constraints again after its
extraction, for its report only (commit after this record; not built).

Own checks
----------

Every own script passed on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, ``func_1200`` and ``shift_b0`` at SS, TT and FF
     - 2,221 clock nets, 15,531 pins, none over 100 ps; worst 89.5 ps at SS
       (the walker's data-cache clock pin; run 19: 56.1 ps); ``clk`` mean
       insertion 410.6 ps at SS, spread 45.4 ps; ``axi_clk`` 419.5 ps,
       spread 5.2 ps
   * - cell mix
     - 71,208 cells, 10,233.4 µm²; 1,779 hold buffers, 1.77% of cell area
       (limit 6%); 1,090 SLVT cells, 1.53% (limit 28%)
   * - hold buffers by region
     - 815 on SRAM inputs, 862 on register data, 102 on scan inputs (B0:
       3,468), none on output ports (run 19: 50), none untraced
   * - SLVT cells by region
     - 162 in the west leg, 654 in the corner quadrant, 274 in the east leg,
       none in the notch; 350 inverters, 274 buffers, the rest logic
   * - starting utilization
     - 51.74% (limit 52%)
   * - reset and scan simulations of the netlist
     - no control output unknown after reset; 16 of 16 chains shift in order

The reports are in ``runs/g1200/``.

Sign-off
--------

The make call ended at 20:02 with exit status 2 and the verdict::

  SIGNOFF FAIL taipan_tex_1200 (not signed off): 26 passed; failed: electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  FAIL  electrical   13 of 14 items passed, 464 s
        fail pending/slew/*: nothing fails under the pending row
        taipan_tex_1200:electrical:slew/*: remove the row

Every design item passed, slew in shift mode among them: the one failure
is the open-item row of run 19's miss, which sign-off fails once nothing
fails under it. The row was removed (0bc626a), with no stage input changed.

From the summary (``runs/g1200/signoff_summary.rst``, ``make
signoff-summary``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
     - Limit
   * - setup at SS, ``func``
     - +10.6 ps
     - +7.4 ps (``rst_n`` to ``port_both_reset_q``)
     - 0
   * - hold at FF
     - +2.9 ps
     - +3.1 ps (scan input of ``result_buffer`` entry 18)
     - 0
   * - signal slew at SS, both modes
     - 155.3 ps (shift)
     - 126.8 ps (``u_walker.line_q[11]/D``)
     - 130 ps
   * - port registers' clock arrival from the mean, SS
     - 33.9 ps
     - 21.7 ps
     - 41.65 ps
   * - clock-pin slew at TT (sign-off)
     - 
     - 43.2 ps
     - 60 ps
   * - static IR drop
     - 1.57% VDD, 1.58% VSS
     - 1.72% VDD, 1.53% VSS
     - 3%
   * - power, workload at TT
     - 111.9 mW
     - 111.96 mW
     - (reported)
   * - bench: hit samples per kilocycle, hit latency
     - 1000, 20 cycles
     - 1000, 20 cycles
     - 1000, 22 cycles

The worst paths of each mode are in ``runs/g1200/worst_paths_func.txt``
and ``worst_paths_shift.txt``.

Signed off at 0bc626a
~~~~~~~~~~~~~~~~~~~~~

In the same clone, brought to 0bc626a (the open-item row removed; no stage
input changed), ``make signoff-1200`` with the same arguments ran from 20:32
to 21:14, beside B0's and the release run below. Every stage stamp held, so
no database was rebuilt: the own checks and both netlist simulations ran
again and passed, and::

  SIGNOFF PASS taipan_tex_1200: 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

Its figures equal the first run's (the summary in ``runs/g1200/`` was
written from this run). The first run's ``--record`` wrote the grade's 18 figures to the clone's
``runs/signoff.csv``, and the second left them unchanged; they are
committed with this record.

Release run
~~~~~~~~~~~

``signoff run signoff/taipan_tex_1200.toml -j 6 -D flow=build/g1200
--release --out build/signoff_release_1200`` ran in the same clone at
0bc626a from 20:32 to 21:22, beside the make call above and B0's sign-off
run (its ``drc`` took 2,978 s of that)::

  SIGNOFF PASS taipan_tex_1200: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

  PASS  record       20 of 20 items passed

The release bars passed, and the 20 figures that the record compares equal
those that run 20 recorded.

Views
~~~~~

``make views-1200 THREADS=4`` on the layout (20:02 to 20:08) passed every
read-back: GDS and LEF, the six SDCs with the sign-off slacks (at SS
functional: setup +7.43 ps, hold +18.15 ps), and the three timing models
(290 clock-to-output arcs, each slower at SS than at TT than at FF). The
figures are in the integration notes.

What was not done
-----------------

- The sign-off PASS came from a second make call in the clean clone, after
  the first had failed only on the stale open-item row; one clean-checkout
  make call at 0bc626a was not run (it would take about 4 h 40 min here).
- The route session's fix for its own hold report (constraints read again
  after the extraction) was tried only in a separate session on run 20's
  final database, not in a build.
- Crosstalk was not analysed; no check in the flow or sign-off does.
- The routed ECO still routes every net again (1 h 14 min); laying only the
  touched nets needs B0's held special nets (plan, Routed ECO).

Pictures
--------

The final layout, drawn by ``flow/scripts/layout_image.py`` in the run:

.. image:: r20_final.png

Global-route congestion:

.. image:: r20_congestion.png
