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

B0, first build
---------------

B0's first ECO on this A0 stopped in its slew repair with RSZ-3006 on a
descriptor clock gate's enable: the resizer buffers no net in front of a
dont_touch load, and the frozen tree had made every clock gate dont_touch.
The gates are now free during that repair, which resizes only drivers
(9368142). Run again, the ECO repaired 80 slew misses (130 buffers, 6
resized), 323 hold endpoints (323 buffers, from -11.29 ps to +3.01 ps on its
own view, with ``scan_en`` free) and 2 setup endpoints (1 buffer, 2
resized), and added no delay cell, since it saw no hold endpoint under the
margin. B0 routed in three attempts (882 and then 883 routed nets beside
73,345 with A0's wires), 42 min in the router at eight threads, peak 19.2 GB.
Touched instances 465 of 73,179 (0.639%, limit 2%); SRAM placement and clock
tree equal to A0's; clock-tree slew, cell mix and hold-buffer placement
passed; reset and scan netlist simulations passed (16 chains).

Two checks failed on one endpoint. The own check *B0 margin on B0* found one
hold endpoint left to fix, and ``signoff run signoff/taipan_tex_b0.toml -j 8
--record`` gave ``SIGNOFF FAIL taipan_tex-b0 (not signed off): 27 passed;
failed: slack``::

   fail hold/func/FF: -0.003187 ns (at least 0), fill_valid to u_mem_port.owed_q[0]$_SDFFE_PP0P_/D
   fail hold/shift/FF: -0.003187 ns (at least 0), the same path

Every other check passed (setup +14.2 ps at SS, 94.73 mW, cell area
10,376 µm²). The path's cells and nets are A0's, and A0 has it at -3.74 ps
under B0's constraints (an STA session on A0's final database with
sign-off's FF parasitics). A scratch session that repeated B0's ECO on this
A0 and reported the path after each step found it at -3.07 ps up to the
hold repair and at +4.60 ps after it, with no cell or pin of the path
changed::

   before the hold repair   input10009/Y  8.19 fF   _080496_/Y (AND3x1)  +27.06 ps   slack -3.07 ps
   after the hold repair    input10009/Y 12.46 fF   _080496_/Y (AND3x1)  +33.29 ps   slack +4.60 ps

The repair had left ``net10007``, the 60 µm net from ``fill_valid``'s input
buffer at the die edge to its two loads, on a placement estimate whose wire
delay is 6 ps longer than the routed wire's. A repair estimates every net
whose parasitics it invalidates, pins changed or not, and an estimate above
the routed delay hides hold. B0's ECO now reads A0's extraction again after
the slew repair and after the hold repair for every net whose pins are
unchanged (f2bb177, ``flow/scripts/spef_subset.py``). In the same scratch
session the path then read -3.07 ps after the hold repair, and the ECO's
delay-cell rounds put a delay cell at 39 endpoints that the repair had left
under its margin; its worst hold after them was +2.53 ps at FF. The
grade's ECO got the same step before its first run on the changed RTL. B0
is built again from this A0 with it (section *B0, second build*).

B0, second build
----------------

The clone was brought to f2bb177 and ``make signoff-b0 THREADS=8
CHECK_JOBS=4 SIGNOFF_ARGS=--record`` ran again; only B0's stages reran, A0's
stamps being unchanged. The ECO repaired 80 slew misses (130 buffers, 6
resized) and read A0's extraction again for 73,618 nets (206 kept their
estimates); its hold repair found 324 endpoints and added 322 buffers; the
second re-read (73,298 nets from the SPEF, 853 on estimates) then showed
endpoints under the margin, and the rounds put a delay cell at 39 of them;
setup took 1 buffer. 503 cells added or resized, 921 nets lost their wires.

.. list-table:: B0 route attempts (eight threads)
   :header-rows: 1

   * - Attempt
     - Router
     - Result
   * - 1
     - 18 min 16 s, peak 26.7 GB
     - 13 violations; their 13 kept nets go to the next attempt
   * - 2
     - 10 min 43 s, peak 19.7 GB
     - 935 routed nets; 1 marker between a routed net and another; its kept net goes on
   * - 3
     - 10 min 6 s, peak 19.6 GB
     - 936 routed nets beside 73,332 with A0's wires; no marker between a routed net and another

The finishing session's own extraction gave hold +2.30 ps at FF (``clk``)
and +3.08 ps (``axi_clk``), setup +6.48 ps at SS. Every own check passed:
touched 503 of 73,219 instances (0.692%, limit 2%; 497 added, 6 resized),
SRAM placement and clock tree equal to A0's, clock-tree slew at three
corners in both modes (worst clock pin 64.5 ps at SS; ``clk`` insertion
mean 497.2 ps, spread 67.5 ps), cell mix (5,455 hold buffers, 5.35% of cell
area, limit 8%; 3,779 on scan inputs), B0 margin ("nothing left"), and the
reset and scan netlist simulations (16 chains). ``signoff run
signoff/taipan_tex_b0.toml -j 8 -D a0=build/flow -D b0=build/b0 --record``:
``SIGNOFF PASS taipan_tex-b0: 28 passed; not applicable: lock, antenna,
rebuilt, levels, faults, record``.

.. list-table:: B0 sign-off figures
   :header-rows: 1

   * - Figure
     - Run 23, second build
     - First build (failed)
     - Release 1.0.1 (run 9)
   * - setup at SS
     - +7.8 ps
     - +14.2 ps
     - +22.7 ps
   * - hold at FF (limit 0 over 10 ps uncertainty)
     - +2.3 ps
     - -3.2 ps
     - +0.8 ps
   * - signal slew at SS (limit 130 ps)
     - 118.3 ps
     - not recorded
     - 121.8 ps
   * - port registers' clock arrival from the mean, SS (limit 47.15 ps)
     - 39.6 ps
     - not recorded
     - 38.8 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.46%, 1.60%
     - not recorded
     - 1.51%, 1.58%
   * - workload power at TT (estimate)
     - 94.73 mW
     - 94.73 mW
     - 95.01 mW
   * - cell area
     - 10,378.1 µm²
     - 10,376 µm²
     - 10,396.3 µm²

Summary, drop maps, worst paths and hold-buffer places: ``runs/b0/``. Final
layout: ``r23_b0_final.png``. ``make views`` and ``make views-b0`` on these
layouts passed every read-back (integration notes, Hand-off views, Run 23).

B0, third build
---------------

The re-read of A0's extraction in B0's second build left every net that
the repairs made or changed with no wire at all, since ``read_spef`` drops
the parasitics of every net that its file does not hold (found in the
grade's ECO, run 24's record). The re-read now merges those nets'
placement estimates into the extraction (aafe229), and reads again after
each round of delay cells (f95c5fe). The clone was brought to f95c5fe and
``make signoff-b0 THREADS=8 CHECK_JOBS=4 SIGNOFF_ARGS=--record`` ran again
beside the grade's route; only B0's stages reran.

The ECO repaired the same 80 slew misses (130 buffers, 6 resized); its
hold repair found 323 endpoints and added 323 buffers; the delay-cell round
found one endpoint under the margin (the second build, on bare pins, 39);
setup took 1 buffer. 464 cells added or resized (second build 503), 868
nets lost their wires.

.. list-table:: B0 route attempts (eight threads)
   :header-rows: 1

   * - Attempt
     - Router
     - Result
   * - 1
     - 17 min 49 s, peak 24.1 GB
     - 12 violations; their 12 kept nets go to the next attempt
   * - 2
     - 8 min 31 s, peak 19.1 GB
     - 881 routed nets; 1 marker between a routed net and another; its kept net goes on
   * - 3
     - 8 min 1 s, peak 19.2 GB
     - 882 routed nets beside 73,347 with A0's wires; no marker between a routed net and another

Attempt 2 waited about an hour for the grade's ECO route to free the
machine's memory. Every own check passed: touched 464 of 73,180 instances
(0.638%, limit 2%; 458 added, 6 resized), SRAM placement and clock tree
equal to A0's, clock-tree slew in both modes at three corners (worst clock
pin 64.5 ps at SS; ``clk`` insertion mean 497.2 ps, spread 67.5 ps), cell
mix (5,416 hold buffers, 5.33% of cell area, limit 8%; 3,759 on scan
inputs), B0 margin ("nothing left"), and the reset and scan netlist
simulations (16 chains). ``signoff run signoff/taipan_tex_b0.toml -j 8 -D
a0=build/flow -D b0=build/b0 --record``: ``SIGNOFF PASS taipan_tex-b0: 28
passed; not applicable: lock, antenna, rebuilt, levels, faults, record``.

.. list-table:: B0 sign-off figures, third build against the second
   :header-rows: 1

   * - Figure
     - Third build
     - Second build
   * - setup at SS (estimate)
     - +7.75 ps
     - +7.76 ps
   * - hold at FF
     - +2.30 ps
     - +2.30 ps
   * - signal slew at SS (limit 130 ps)
     - 118.3 ps
     - 118.3 ps
   * - port registers' clock arrival from the mean, SS (limit 47.15 ps)
     - 39.6 ps
     - 39.6 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.46%, 1.60%
     - 1.46%, 1.60%
   * - workload power at TT (estimate)
     - 94.73 mW
     - 94.73 mW
   * - cell area
     - 10,375.8 µm²
     - 10,378.1 µm²

The third build is the B0 that HEAD builds; ``--record`` rewrote B0's rows
of ``runs/signoff.csv``, and ``runs/b0/`` and ``r23_b0_final.png`` are its.
