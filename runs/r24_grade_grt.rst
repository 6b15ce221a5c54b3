Run 24: speed grade on the mended RTL, to global route
======================================================

``make grade-grt THREADS=8`` in a clean clone, first at 9ff2f9e (the mended
RTL) and then continued at d414b3c and f60ef3e, built the grade's layout
through global route from the RTL of commit 9ff2f9e. Detailed route, the
routed ECO, the own checks and the sign-off run were not started: the
machine's memory holds one router at a time, and A0 and B0 (run 23) had it
first. The stage inputs after global route (``flow/grade/drt.tcl`` and
later) are those of run 22.

Two stages stopped on the first attempt:

- The clock-tree stage stopped in the scan re-cut with "buffer chain too
  long behind scan_en". Placement had built a ``scan_en`` tree 102 buffers
  deep (run 23's A0 placement: 74), and the source trace of the re-cut
  followed at most 64. The limit only guards against a loop, and it is now
  256 (d414b3c).
- Global route was run again after f60ef3e, which made the same fallback
  available to the grade as to A0 (run 23). The grade's incremental route did
  not stop, and the second run gave the first one's report byte for byte.

Stages
------

.. list-table:: Stage times (eight threads)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid
     - 57, 5, 58
   * - global placement, detailed placement
     - 598, 42
   * - clock tree and repair, global route
     - 550, 165 (192 the second time)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 20 (release 1.1)
   * - setup WNS at SS after placement (estimates)
     - -99.18 ps
     - -119.04 ps
   * - setup WNS at SS after the tree
     - -4.14 ps
     - not recorded
   * - setup WNS and TNS at SS, global route
     - -10.16 ps, -53.56 ps (30 endpoints)
     - 0.00 ps
   * - hold at FF, global route
     - met
     - met
   * - overflow
     - 0
     - 0
   * - SLVT cells after global route
     - 859 of 71,854 (1.20%)
     - 1,090 of 71,208 (1.53%, final)
   * - ``clk`` register arrival at SS after the tree
     - 429.5 to 463.6 ps, mean 443.0 ps
     - mean 410.6 ps (final)

The worst paths at global route start at ``fill_valid`` (external delay
470 ps) and end at ``u_walker.word_full_q``, ``accepting_q``,
``fill_beat_bank`` and the pool's ``beat_load_q`` registers, which the tree
clocks up to 51 ps before the reference register of the port budgets (the
plan's Speed grade 1200 lists them as the class captured early). The scan
re-cut left 10,085 of 10,572 hops within one clock leaf.

::

   Startpoint: fill_valid (input port clocked by clk)
   Endpoint: u_walker.word_full_q$_SDFFE_PP0P_
     1198.91   data arrival time
     1188.75   data required time
      -10.16   slack (VIOLATED)

Run 20 met setup at global route and ended at +7.4 ps after its routed ECO.
Whether this layout closes after routing and its ECO is not known until
the detailed route runs. The congestion map is ``r24_congestion.png``.

Not done in this run: detailed route, routed ECO, GDS, own checks, netlist
simulations, sign-off. The grade's release 1.1 layout (runs 20 and 22) is
of the RTL before 9ff2f9e.
