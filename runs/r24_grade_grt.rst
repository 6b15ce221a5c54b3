Run 24: speed grade on the mended RTL
=====================================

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

Global route was as far as the first part of this run went; the sections
below continue it in the same clone.

Detailed route
--------------

The clone was brought to eb84890 and ``make signoff-1200 THREADS=8
CHECK_JOBS=4 HEAVY_PREFIX="flock ..."`` continued from global route. The
detailed route ended with 0 violations after iterations of 14,285, 1,511,
874, 19 and 0 markers, in 42 min 14 s at eight threads (stage 2,866 s),
peak 27.8 GB. Its own report, on the router's parasitics: setup WNS
-10.26 ps at SS (TNS -23.33 ps), on ``fill_valid`` paths into the pool's
``beat_load_q[1]`` and ``[2]``; hold -0.19 ps at FF. On the session's own
extraction, before the ECO (``eco_before.txt``): setup -6.29 ps at SS
(``clk``), +14.03 ps (``axi_clk``); hold -0.59 ps at FF (``clk``),
+2.01 ps (``axi_clk``).

Routed ECO
----------

The routed ECO was built four times on this one routed database.

.. list-table::
   :header-rows: 1

   * - ECO
     - Commit
     - Outcome
   * - 1
     - f2bb177
     - the resizer's setup repair went from -6.29 ps to -8.08 ps on its
       estimates; stopped before the route
   * - 2
     - ef5059f
     - setup sized in the database from -5.93 ps to +2.18 ps (four
       changes), 11 hold buffers, 1 delay cell, 3 clock leaves split, 22
       SLVT swaps, 172 cells added or resized, 284 nets touched; full
       reroute to 0 violations (eco_route stage 58 min, peak 28.8 GB); own
       checks and netlist simulations passed, but the route session's
       extracted report gave setup -25.36 ps at SS; sign-off not run
   * - 3
     - d107965
     - the step that removes hold buffers costing setup removed none; stopped
       before the route
   * - 4
     - f95c5fe
     - the changed nets on their estimates at every re-read; the same
       slew repair (125 buffers, 7 resized), setup repair, 22 SLVT swaps
       and four sizing changes (-5.93 ps to +2.18 ps) as the second; hold
       repair 7 endpoints, 6 hold buffers (none on ``req_valid``), none
       removed for setup, 1 delay cell; 167 cells added or resized, 274
       nets touched; full reroute to 0 violations (14,371, 1,501, 872, 16,
       0), 41 min 31 s in the router at eight threads, peak 28.5 GB

The second ECO's miss was at the four admission clock gates' enables
(``u_admission.u_gate.u_icg_clone_1`` to ``_4``/ENA), from ``req_valid``.
Before the ECO, in an STA session on the routed database and its
extraction, those paths had +72 ps of setup and every hold path from
``req_valid`` +32.9 ps at FF. The ECO's slew repair had split the
116 µm net from ``wire3642``, the first buffer behind ``req_valid`` (slew 149.8 ps at SS on
``_077570_/C``) with two LVT BUFx3 repeaters, whose nets are 56 µm and
48 µm. The re-read of the routed extraction after the Vt swap (f2bb177)
then left those two nets with no wire at all, since ``read_spef`` drops
every net that its file does not hold: a scratch session of the same steps
showed 0.61 fF and 2.02 fF on them after the re-read (pins only), where
the placement estimate had 9.87 fF and 8.59 fF of wire and the routed
layout 10.3 fF and 10.9 fF. On those bare pins ``u_admission.ready_q``'s
hold read -1.06 ps at FF, the hold repair put a 59 ps HB4xp67
(``hold18266``) on ``req_valid``'s input, and its view of the enables'
setup fell from +101 ps to +37 ps. Routed, the enables missed by 25.4 ps
(an STA session on the routed layout's extraction; the route session's
report gave -25.36 ps)::

   req_valid (in)                      758.40
   hold18266/Y     HB4xp67     0.71 fF  817.21
   wire3642/Y      BUFx3 SLVT  1.98 fF  837.64
   wire18263/Y     BUFx3      10.33 fF  873.15
   wire18262/Y     BUFx3      10.89 fF  918.93
   ...
   u_admission.u_gate.u_icg_clone_4/ENA 1087.96   required 1062.52   slack -25.44

The third ECO's guard, which removes a hold buffer through which a setup
path falls under 5 ps, saw the enables at +37 ps in the same view and so
removed nothing. With the estimates written by ``estimate_parasitics
-spef_file`` and merged into the extraction in the changed nets' place
(aafe229), the same scratch session read the three nets at 1.97, 9.87 and
8.59 fF, ``ready_q``'s hold at +37.5 ps and the enables' setup at +32.7 ps
before the hold repair. The first build of that change stopped with
EST-0104 in the hold repair, since the sizing edits the database after the
estimator has run; the parasitics are now read again after the sizing and
after each round of delay cells (f95c5fe). B0's ECO had the same re-read
and gets the same change (run 23's record, *B0, third build*).

Fourth ECO, routed
------------------

The route session's own extraction of the fourth ECO's layout
(``eco_after.txt``): setup +5.88 ps at SS (``clk``), +8.36 ps
(``axi_clk``); hold +2.78 ps at FF (``clk``), +7.60 ps (``axi_clk``).
SLVT 880 of 71,989 cells (1.22%). The ECO's stage took 666 s with the
extraction; the route stage 4,062 s, of which about 15 minutes waiting for
B0's route to free the machine's memory.

Own checks and sign-off
-----------------------

The same ``make signoff-1200`` call went on to the GDS, the own checks and
the netlist simulations, which all passed, and to ``signoff run
signoff/taipan_tex_1200.toml -j 8 -D flow=build/g1200 --record``::

   SIGNOFF PASS taipan_tex_1200: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 20 (release 1.1, RTL before 9ff2f9e)
   * - setup at SS (estimate)
     - +5.5 ps (``fill_valid`` to ``beat_load_q[1]``)
     - +7.4 ps
   * - hold at FF
     - +2.8 ps (``read_pointer_q[6]`` to a replay SRAM's ``addr_in[6]``)
     - +3.1 ps
   * - signal slew at SS (limit 130 ps)
     - 126.7 ps
     - 126.8 ps
   * - port registers' clock arrival from the mean, SS (limit 41.65 ps)
     - 22.7 ps
     - 21.7 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.58%, 1.62%
     - 1.72%, 1.53%
   * - workload power at TT (estimate)
     - 112.05 mW
     - 111.96 mW
   * - cell area
     - 10,274.8 µm²
     - 10,233.4 µm²
   * - hit samples per kilocycle, hit latency
     - 1000, 20 cycles
     - 1000, 20 cycles
   * - clock-pin slew at SS (own check, limit 100 ps)
     - 72.5 ps
     - 89.5 ps
   * - ``clk`` insertion at SS (own check)
     - mean 425.6 ps, spread 47.2 ps
     - mean 410.6 ps, spread 45.4 ps
   * - SLVT cells (own check, limit 28%)
     - 880 of 71,989 (1.22%)
     - 1,090 of 71,208 (1.53%)
   * - hold buffers (own check, limit 6% of cell area)
     - 1,730, 1.71% (101 on scan inputs)
     - 1,779, 1.77% (102)
   * - starting utilization (own check)
     - 51.72%
     - 51.74%

``--record`` rewrote the grade's rows of ``runs/signoff.csv`` with these
figures. Summary, drop maps, worst paths and own-check reports:
``runs/g1200/``. Final layout: ``r24_final.png``.

Not done in this run: the grade was not built in one call from a clean
checkout at f95c5fe. This clone ran each stage at the commit then checked
out (synthesis to placement at 9ff2f9e, the tree at d414b3c, global route
at f60ef3e, detailed route at eb84890, the fourth ECO at f95c5fe), and
the stage inputs up to detailed route have not changed since. That a clean
build repeats this layout was not run.
