Run 14: release 1.0.1 rebuilt from a clean checkout
===================================================

Run 12, a clean rebuild at commit 6f0385f, signed off both revisions but
did not repeat release 1.0's layouts: its clock-tree stage had mirrored
three cells otherwise than run 11 (record of runs 12 and 13). This run
records the cause, the change that ends it, and one ``make signoff`` from a
clean checkout that repeats release 1.0's DEF files and netlists byte for
byte.

Cause
-----

The placement and clock-tree stages ended their detailed placement with the
placer's ``optimize_mirroring``, which flips cells about their vertical axis
where that shortens their nets. It visits the nets longest first, but takes
them from a table keyed by object address and sorts them on length alone
with a sort that is not stable, so nets of equal length come in an order
that can change between processes, and its greedy pass then mirrors some
cells otherwise. OpenROAD's pull request "dpl: make optimize_mirroring
deterministic" describes this and breaks the ties by net id.

It was measured in a scratch folder outside the repository, at ten threads:

- A copy of ``flow/scripts/cts.tcl`` that also writes its database just
  before the mirroring ran on run 11's ``place.odb``. Its own mirroring
  call mirrored 30,860 cells, and its ``cts.odb`` was equal byte for byte
  to run 9's, which differs from run 11's in one cell (``_057597_``).
- Three OpenROAD sessions read that database and called
  ``optimize_mirroring``: each mirrored 30,862 cells, and all three gave
  run 12's orientations, three cells away from run 11's.

So the same command, on the same placement, gave three different results
in four clock-tree stages (runs 9, 11, 12 and the scratch run). The same
was done for the placement stage on run 11's ``global_place.odb``: there
the command gave run 11's ``place.odb`` byte for byte, as in runs 9, 11
and 12.

Change
------

``flow/scripts/mirroring.tcl`` (commit 63efac8) holds ``mirror_cells``,
the same greedy pass over nets in a fixed order: longest first, and nets of
equal length by net id. Both stages call it in place of
``optimize_mirroring``, and both stages' content stamps hash the new file.
On the two databases before mirroring (about 10 s each):

.. list-table:: Orientations after mirroring, against the runs
   :header-rows: 1

   * - Order of equal lengths
     - Placement stage
     - Clock-tree stage
   * - net id, highest first (taken)
     - 25,692 mirrored, run 11's orientations
     - 30,860 mirrored, run 9's orientations
   * - net id, lowest first
     - 25,693 mirrored, one cell otherwise than run 11
     - 30,862 mirrored, run 12's orientations
   * - the tool's command
     - 25,692 mirrored, run 11's (inside the stage, in runs 9, 11, 12 and
       the scratch run)
     - 30,862 mirrored, run 12's (three sessions of its own); inside the
       stage, three results in four runs

Either fixed order is as good as the other. Highest id first was taken
because it gives release 1.0's placement and run 9's clock-tree database,
from which run 9's final DEF and netlist came out equal to run 11's. That the
lowest-id order gives exactly the command's result in its own sessions
shows that ``mirror_cells`` makes the command's choices once the order is
fixed.

The clean rebuild
-----------------

The clone ``/work/run14`` was taken at commit 63efac8, with ``build`` a
link to an empty folder, and ran

::

  make signoff THREADS=10 SIGNOFF_ARGS=--record

from 16:58. The only other work on the machine was CI at commit 74aa4cd
from 17:20 to 17:40, at the lowest scheduling priority.

.. list-table:: Run 14 against runs 11 and 9, A0
   :header-rows: 1

   * - Stage output
     - Against run 11 (release 1.0)
     - Against run 9
   * - ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``global_place.odb``,
       ``place.odb``, ``place.def``
     - equal byte for byte
     - equal
   * - ``cts.odb``
     - ``_057597_`` mirrored otherwise
     - equal byte for byte
   * - ``grt.odb``, ``grt.guide``, ``route.odb``
     - differ (the same cell)
     - equal byte for byte
   * - ``final.odb``
     - differ
     - equal byte for byte
   * - ``final.def``, ``final.v``
     - equal byte for byte
     - equal byte for byte
   * - reports and own-check outputs (``reports/``, ``checks/``)
     - equal byte for byte, except the two clock-tree branch lists (same
       lines, other order)
     - the same

The call ended at 20:14 with exit status 0, after 3 hours 16 minutes, and
no stage ran twice.

.. list-table:: Stage times (ten threads)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - A0: synthesis, floorplan, power grid
     - 64, 5, 64
   * - A0: global placement with scan stitching, detailed placement
     - 535, 34
   * - A0: clock tree and repair, global route
     - 364, 265
   * - A0: detailed route, routed ECO, GDS
     - 2,947, 2,809, 19
   * - A0: sign-off command (after the own checks)
     - 850 (its last check, ``drc``)
   * - B0: ECO, route with rule checks (three attempts), finishing session
     - 127, 2,087, 126
   * - B0: sign-off command (after the own checks)
     - 912 (its last check, ``drc``)

The router's peak figures were 29.8 GB in A0's detailed route, 32.5 GB in
the routed ECO and 20.5 GB in B0's route.

- A0: every own script passed (starting utilization, cell mix, clock tree
  at three corners in both modes, B0 margin with 19 hold endpoints and 10
  nets, the reset and scan netlist simulations), and ``SIGNOFF PASS`` for
  ``taipan_tex``, 28 checks passed (not applicable: frozen, antenna,
  rebuilt, levels, faults, record).
- B0: 424 of 72,831 instances touched (419 added, 5 resized, 0.582%),
  three route attempts with 777 and then 780 routed nets, as in run 11.
  Every own script passed (clock tree at three corners in both modes, hold
  buffers by region, cell mix, touched instances, SRAM placement and clock
  tree against A0, B0 margin on B0 with nothing left, the reset and scan
  netlist simulations), and ``SIGNOFF PASS`` for ``taipan_tex-b0``,
  29 checks passed (not applicable: antenna, rebuilt, levels, faults,
  record). B0's ``final.def`` and ``final.v``, and every file in its
  ``reports/`` and ``checks/`` folders, equal run 11's byte for byte.
- ``--record`` left the clone's ``runs/signoff.csv`` unchanged, so every
  recorded figure equals run 11's and run 9's.
- ``make release-compare`` (commit 74aa4cd) on run 14's build::

    equal   a0/final.def /var/cache/taipan_tex/build14/flow/final.def
    equal   a0/final.v /var/cache/taipan_tex/build14/flow/final.v
    equal   b0/final.def /var/cache/taipan_tex/build14/b0/final.def
    equal   b0/final.v /var/cache/taipan_tex/build14/b0/final.v
    PASS: release comparison against runs/release_1_0.sha256

Release bars and views
-----------------------

In the same clone, ``signoff run signoff/taipan_tex.toml -j 7 --release``
and ``signoff run signoff/taipan_tex_b0.toml -j 7 -D a0=build/flow -D
b0=build/b0 --release``, each with its own ``--out``, ran side by side from
20:15 to 20:35. Both gave ``SIGNOFF PASS``: ``taipan_tex`` with 29 checks
and ``taipan_tex-b0`` with 30, the record among them with 20 of 20 figures
equal to those recorded.

Then ``make views THREADS=7`` and ``make views-b0 THREADS=7`` ran side by
side (about 4 minutes) and passed every read-back. Against run 13's views,
the LEF, netlist, SDC files and the three timing models are equal byte for
byte, the SPEF files differ in their ``*DATE`` line only, and the GDS files
differ in bytes but are equal by KLayout's ``LayoutDiff``, for A0 and B0.

After run 14, the opening comment of ``flow/scripts/mirroring.tcl`` was
shortened and a wrong claim in it mended (it had said that run 9's later
stages equal run 11's, where only the final DEF and netlist do). The file
is hashed by the placement and clock-tree stamps, so a copy of run 14's A0
folder was taken and ``make grt THREADS=10`` run in a clone with the new
file: placement and clock tree ran again (33 s and 385 s), ``place.odb``,
``place.def`` and ``cts.odb`` came out equal byte for byte to run 14's, and
the global-route stamp stayed unchanged, so no later stage ran.

Excerpt of the verdict lines: ``runs/r14_rebuild.txt``.

What was not done
-----------------

- Other thread counts and other machines were not tried. The mirroring
  was the only difference found between runs 9, 11 and 12, and no other
  tool step was searched for an order that follows object addresses.
- The clock-tree branch lists still come out in a run-dependent order.
- The final layout pictures of both revisions equal run 11's byte for
  byte, so none is added. The release picture is ``runs/layout.png``:

.. image:: layout.png
