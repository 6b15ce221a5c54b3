Runs 12 and 13: release 1.0.1
==============================

Release 1.0.1 changes two things against release 1.0 and nothing in the
RTL, the testbench, the constraints or any stage up to the routed databases:

- The GDS holds only the kit's layers. The notch's placement blockage, which
  release 1.0 streamed on 31/0, stays out of it, and
  ``flow/scripts/gds_outline.py`` draws the L as one polygon on ``BOUNDARY``
  (100/0) beside the die square on ``DIEAREA`` (235/0) (commit 6f0385f).
- The activity simulation (``make activity-sim``, in CI) holds each clock
  gate to its rule and takes each event counter across its carries
  (commit 2823116).

Run 12 built both revisions again from an empty build folder. Run 13
streamed the GDS files again on run 11's databases and signed them off, and
is the release.

Run 12, a clean rebuild
-----------------------

The clone ``/work/run12`` was taken at commit 6f0385f, with ``build`` a
link to an empty folder, and ran

::

  make signoff THREADS=10 SIGNOFF_ARGS=--record \
    HEAVY_PREFIX="flock /var/cache/taipan_tex/heavy.lock"

from 11:13. Other work shared the machine at times (up to four threads of
simulation and view builds, and run 13 from 13:24), so its stage times are
longer than run 11's and are not a measure of the flow.

A0 signed off: every own script passed, and ``SIGNOFF PASS`` for
``taipan_tex``, 28 checks passed (not applicable: frozen, antenna, rebuilt,
levels, faults, record).

B0 did not finish in that call. Its ECO added or resized 465 cells (run
11: 424), and its route took three attempts: the first left 7 violations on
kept nets, which were noted for the next, and the rule check on the second
splice found one marker between a routed net and a kept net. The rule check
on the third splice needs about 30 GB, and at 14:22 the kernel's
out-of-memory killer ended it, because run 13's B0 sign-off run was using
about 8 GB beside it. The make call then stopped with an error (exit 2).
Running a sign-off run beside a B0 rule check was an error in how the
machine was used, not a failure of the flow.

B0 was then resumed in the same clone, with CI the only other work::

  make signoff-b0 THREADS=10 SIGNOFF_ARGS=--record \
    HEAVY_PREFIX="flock /var/cache/taipan_tex/heavy.lock"

It ran from 15:10 to 16:08 and repeated the first attempt's steps: the
same 465 cells (459 added, 6 resized, 0.638% of 72,835), three route
attempts with 856 and then 857 routed nets, and on the last splice no
marker between routed nets (17 markers that name one routed net alone and
666 that name only kept wires were left, as runs 9 and 11 left their 46 and
609). Every own script
passed, and ``SIGNOFF PASS`` for ``taipan_tex-b0``, 29 checks passed (not
applicable: antenna, rebuilt, levels, faults, record), at setup +25.6 ps,
hold +0.5 ps, 95.01 mW and a cell area of 10,400.7 µm². So both revisions
of a clean rebuild sign off, though in two make calls, and with layouts that
are not release 1.0's.

Run 12's layouts are not run 11's, so the release does not come from it.
Synthesis, floorplan, power grid and both placement stages wrote files equal
byte for byte to run 11's (``synth.v``, ``floorplan.odb``, ``pdn.odb``,
``global_place.odb``, ``place.odb``, ``place.def``), and the clock-tree
stage's timing and area reports were equal too (its branch lists differ in
order, as in every run). Its database was not. A DEF written from
each run's ``cts.odb`` differs in the orientation of three cells
(``hold14301`` and two flops of ``u_translate.g_key[2]``), each mirrored
about its y axis in one run and not in the other, and in nothing else. The
same stage had given one such cell (``_057597_``) between runs 9 and 11,
and there the later stages ended equal. In run 12 the difference grew from
global route on:

.. list-table:: Run 12 against run 11, A0
   :header-rows: 1

   * - Stage
     - Run 11
     - Run 12
   * - clock tree, DEF of ``cts.odb``
     - reference
     - 3 cells mirrored otherwise
   * - global route, setup WNS and TNS (flow SDC)
     - -5.17 ps, -6.20 ps
     - -6.70 ps, -10.50 ps
   * - global route, components
     - 79,209
     - 79,212
   * - routed ECO, cells added or resized
     - 9
     - 10
   * - final DEF components
     - 652,374
     - 652,366
   * - sign-off setup at SS, hold at FF
     - +30.9 ps, +1.8 ps
     - +32.0 ps, +2.5 ps
   * - sign-off power, cell area
     - 94.98 mW, 10,350.7 µm²
     - 94.98 mW, 10,351.1 µm²

Only mirror flips differ, and the stage mirrors cells with the placer's
``optimize_mirroring`` after its detailed placement. That command visits
nets of equal half-perimeter wirelength in an order that follows heap
addresses, which change from run to run; OpenROAD's pull request
"dpl: make optimize_mirroring deterministic" describes this and ties the
order to the net's id. Whether the installed OpenROAD (26Q2) holds that
change was not checked, and the cause was not traced further than the kind
of difference. ``place.tcl`` calls the same command, and its output was
equal in runs 9, 11 and 12.

So a clean rebuild gives a layout that signs off but is not release 1.0's.
The README lists this under known weaknesses. Ending the order dependence
changes ``cts.tcl``, an A0 stage, so it waits for the next A0 rebuild.

Run 13, the release
-------------------

The clone ``/work/rel101`` was taken at commit dc01777, with ``build`` a
link to a copy of run 11's build folder (``cp -a``, dates kept). ``make gds``
and ``make b0`` streamed both GDS files again, and nothing else ran, since
every stage's content stamp was unchanged. Both ``final.def`` and
``final.v`` are run 11's byte for byte. Then

::

  make signoff THREADS=4 CHECK_JOBS=4 SIGNOFF_ARGS=--record \
    HEAVY_PREFIX="flock /var/cache/taipan_tex/heavy.lock"

ran from 13:24 to 14:47, beside run 12.

- A0: every own script passed (starting utilization, cell mix, clock tree
  at three corners in both modes, B0 margin, the reset and scan netlist
  simulations), and ``SIGNOFF PASS`` for ``taipan_tex``, 28 checks passed
  (not applicable: frozen, antenna, rebuilt, levels, faults, record).
- B0: every own script passed (clock tree at three corners in both modes,
  hold buffers by region, cell mix, touched instances, SRAM placement and
  clock tree against A0, B0 margin on B0 with nothing left, the reset and
  scan netlist simulations), and ``SIGNOFF PASS`` for ``taipan_tex-b0``,
  29 checks passed (not applicable: antenna, rebuilt, levels, faults,
  record).
- ``--record`` left the clone's ``runs/signoff.csv`` unchanged, so every
  recorded figure equals run 11's and run 9's.

Release bars
------------

In the same clone, ``signoff run signoff/taipan_tex.toml -j 5 --release``
and ``signoff run signoff/taipan_tex_b0.toml -j 5 -D a0=build/flow -D
b0=build/b0 --release``, each with its own ``--out``, ran side by side from
14:35 to 15:07. Both gave ``SIGNOFF PASS``: ``taipan_tex`` with 29 checks
and ``taipan_tex-b0`` with 30, the record among them with 20 of 20 figures
equal to those recorded, as at runs 9 and 11.

A first release run of A0, started at 14:08 beside run 12's B0 route and
run 13's B0 sign-off, was stopped at 14:19 with 1 GB of memory left, before
it gave a verdict.

GDS
---

Each new GDS was compared with run 11's by KLayout's ``LayoutDiff``, with
31/0 taken out of the old one and the top cell's 100/0 polygon out of the
new one: equal, for A0 and B0. The read-back of ``make views`` on the new
A0 GDS::

  235/0 in the top cell: 1 shapes, (0,0;0,245;245,245;245,0)
  100/0 in the top cell: 1 shapes, (0,0;0,245;122.5,245;122.5,122.5;245,122.5;245,0)
  mask shapes in the notch 0
  cells 104, layers 41, not of the kit: none
  PASS GDS build/views/a0/taipan_tex.gds

and on run 11's, through ``make``::

  cells 104, layers 42, not of the kit: 31/0 (1 shapes in the top cell)
  FAIL GDS 100/0 does not hold exactly the L of the outline
  FAIL GDS layers that are not the kit's: 31/0 (1 shapes in the top cell)

The sign-off command's ``drc`` and ``lvs`` also ran on the new A0 GDS of
run 11's DEF before run 13, with ``--only drc,lvs``: both passed, ``drc``
with 64,261 markers in the rules that stock blocks break, the same count as
run 11's.
The deck does not read 100/0, and the sign-off command reads that layer
only as the cells' outline when it looks for device layers drawn over cells
in the top, of which this block has none.

Views
-----

``make views`` and ``make views-b0`` (``VIEWS_JOBS=4``) ran in the run 13
clone before its sign-off run and passed every read-back: GDS, LEF, the six
SDCs with the sign-off slacks, three timing models each, and the corner
order of the 290 clock-to-output arcs. Against run 11's views, the LEF,
netlist, SDC files and SS models are equal byte for byte, the SPEF files
differ in their ``*DATE`` line, and the TT and FF models differ only in the
order of ``rst_n``'s four timing groups (the groups of every pin, compared
as sets, are equal). The GDS files are the new ones.

Activity simulation
-------------------

``make activity-sim`` at commit 2823116 (18 s, Verilator 5.046)::

  gates: 102 registered, 0 against their rule, mean open 0.0192
  counters: 48 reads in 3 rounds, 0 wrong
  design: workload: 27876 cycles, 1330 hits, 492 misses, 133 bricks filled from memory, 1957 idle cycles, 1331 AXI4-Lite accesses
  PASS activity: 102 clock gates follow their rules, 48 counter reads in three carry rounds are right (build 17 s, run 0.9 s)

``make activity-faults`` (61 s)::

  fault address_gate: fails as planted (gate u_address_unit.u_gate_3 open 1.0000 (27876 of 27876 cycles) FAIL 26050 cycles against its rule; build 19 s, run 0.9 s)
  fault sample_gate: fails as planted (gate u_sample_path.g_gate[8].u_gate open 1.0000 (27876 of 27876 cycles) FAIL 26050 cycles against its rule; build 19 s, run 0.9 s)
  fault walk_bit17: fails as planted (counter WALKS round bit 16 into 17: preset 0001fffe read 00000002 expected 00020002 FAIL; build 19 s, run 1.0 s)
  PASS activity faults: all 3 planted faults fail the check at the planted place

Open fractions on the check's workload for some groups (the full list is
in the output of ``make activity-sim``):

.. list-table::
   :header-rows: 1

   * - Gates
     - Open
   * - request register, address unit, sample path (registers 6 to 18),
       result port register
     - 6.55%
   * - translation register 5
     - 14.70%
   * - pool bank write registers
     - 3.82%
   * - translation entry tags
     - 0.03% to 0.04%
   * - descriptors
     - 0.02% to 0.80%
   * - mean over the 102 gates
     - 1.92%

The workload is mostly misses waiting on memory, so these fractions are the
check's, not those of the sign-off power workload.

What was not done
-----------------

- Run 12 was not given the release bars or views, since it is not the
  release.
- The cause of run 12's differences was read from the kind of difference,
  not traced in the tool.

Excerpt of the verdict lines: ``runs/r13_release.txt``.

Run 13's final layout picture of B0 is equal byte for byte to
``runs/layout.png``, the release picture since run 9:

.. image:: layout.png

Run 12's final picture of A0 (``r12_a0_final.png``):

.. image:: r12_a0_final.png
