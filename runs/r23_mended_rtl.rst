Run 23: A0 and B0 on the mended RTL
===================================

A0 and B0 were built from the RTL of commit 9ff2f9e (two replay-path rules:
an entry turns valid as its last fill hole leaves translation, and after a
walk an invalidate waits for the head's reissue), in a clean clone with an
empty build folder, by ``make signoff THREADS=8 CHECK_JOBS=4
SIGNOFF_ARGS=--record``. The clone was first at 9ff2f9e and was brought
forward three times as stages stopped (f60ef3e, d2a6412, 9368142); each time
make started again, and only the stages whose inputs had changed ran again.
The sign-off runs used the bench of 45599f6 and later (15 runs).

Global route
------------

The first global route stopped after its routed repair, in the incremental
route that follows it::

   [INFO GRT-0009] rerouting 26337 nets.
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (118, 105) usage=65534 limit=3300

A usage of 65,534 is a 16-bit count gone below zero, not congestion: the
first route of the same session had no overflow. The installed router's cost
for nets with a non-default rule can underflow in the incremental route, and
A0's clock roots carry the tree builder's double-spacing rule. The stage now
routes every net again with the first route's settings when the incremental
route stops (f60ef3e). In a scratch run and then in the flow this gave
overflow 0, 16.73% usage, and WNS -20.12 ps at SS on estimates, on
``fill_valid`` into the pool's ``beat_load_q[3]`` (run 8's A0: -6.70 ps at
global route and +12.0 ps once routed).

Routed ECO
----------

Detailed route: 0 violations after eight iterations (14,927, 1,536, 632, 7,
21, 3, 3, 0), 51 min 49 s at eight threads, peak 28.0 GB, 474,383 µm and
698,176 vias.

The first routed ECO read the SDC before the parasitics. It saw setup
-8.97 ps on ``beat_load_q[3]``, resized five cells to +3.9 ps, and after its
full route reported setup +14.59 ps at SS and hold +1.39 ps at FF. Sign-off
then found hold short on two input paths whose budgets the ECO had read from
another reference register::

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_registers.event_q[7]$_SDFF_PP0_
     -0.0034   slack (VIOLATED)      (FF; -0.0002 at TT)
   Startpoint: scan_in[2] (input port clocked by clk)
   Endpoint: port_both_reset_q$_DFF_P_
     -0.0024   slack (VIOLATED)      (FF)

That sign-off run was stopped after its slack group failed. The ECO now
takes the placement estimate and the SPEF first and reads the constraints
after them, as B0's and the grade's ECOs do (d2a6412). Run again, it saw the
same layout with hold -11.16 ps at FF (15 endpoints) and setup +7.79 ps at
SS, found no slew or setup miss, inserted two hold buffers (its count: 12
cells added or resized, no clock leaf split), and routed every net again: 0 violations after six iterations (14,751,
1,563, 680, 8, 17, 0), peak 30.8 GB, 53 min 28 s for the stage.

.. list-table:: A0 after its routed ECO (the ECO's own extraction)
   :header-rows: 1

   * - Figure
     - first ECO (SDC first)
     - second ECO (SDC after parasitics)
   * - setup at SS, ``clk``
     - +14.59 ps
     - +4.59 ps
   * - hold at FF, ``clk``
     - +1.39 ps
     - +1.76 ps
   * - sign-off
     - hold -3.4 ps at FF on two paths
     - ``SIGNOFF PASS``

A0 sign-off
-----------

Every own check passed: starting utilization 51.71% (limit 52%), the clock
tree at three corners in both modes (worst clock-pin slew 64.4 ps at SS,
``clk`` insertion mean 496.9 ps, spread 67.3 ps), cell mix (5,089 hold
buffers, 5.03% of cell area, no SLVT), B0 margin, the reset and scan netlist
simulations (16 chains). ``signoff run signoff/taipan_tex.toml -j 8
--record``: ``SIGNOFF PASS taipan_tex: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``.

.. list-table:: A0 sign-off figures
   :header-rows: 1

   * - Figure
     - Run 23
     - Release 1.0.1 (run 9)
   * - setup at SS
     - +4.5 ps
     - +30.9 ps
   * - hold at FF
     - +1.3 ps
     - +1.8 ps
   * - signal slew at SS (limit 180 ps)
     - 143.2 ps
     - 153.5 ps
   * - port registers' clock arrival from the mean, SS (limit 47.15 ps)
     - 39.5 ps
     - 41.2 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.48%, 1.60%
     - 1.51%, 1.58%
   * - workload power at TT (estimate)
     - 94.71 mW
     - 94.98 mW
   * - cell area
     - 10,326.1 µm²
     - 10,350.7 µm²
   * - registers proved against the RTL
     - 10,761 of 10,763, no difference in 64 random runs
     - 10,760 of 10,762
   * - coverage, mutants
     - 99.47% lines, 98.83% branches; 30 of 30, 17 of 20
     - 99.46%, 98.81%; 30 of 30, 17 of 20

Summary, drop maps and worst paths: ``runs/a0/``. Final layout:
``r23_a0_final.png``; congestion at global route: ``r23_congestion.png``.
