Run 11: A0 and B0 from one ``make signoff`` on a clean checkout
===============================================================

Run 11 builds release 1.0 from nothing with one make call: revision A0 from
the RTL to its sign-off, then revision B0 from A0's final database to its
sign-off. It is the one step that run 9 left open, since run 9 needed three
make calls and one sign-off run by hand (run 9's record, *How it ran*). Run
10, a clean clone at commit fdd68f7, was given up after the out-of-memory
killer ended its A0 detailed route twice (run 9's record, *B0, the held
copies' phantom ends*); it decided nothing and has no row in the run table.

How it ran
----------

The clone ``/work/run11`` was taken at commit 2ced632, with ``build`` a
link to an empty folder, and ran, with nothing else running on the machine,

::

  make signoff THREADS=10 SIGNOFF_ARGS=--record \
    HEAVY_PREFIX="flock /var/cache/taipan_tex/heavy.lock"

It started at 02:58 and ended at 06:12 (3 hours 14 minutes), with no error
and no stage run twice. The router's own peak figures were 30.0 GB in A0's
detailed route, 32.1 GB in A0's routed ECO and 20.6 GB in B0's route.

.. list-table:: Stage times (ten threads)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - A0: synthesis, floorplan, power grid
     - 46, 4, 53
   * - A0: global placement with scan stitching, detailed placement
     - 395, 28
   * - A0: clock tree and repair, global route
     - 330, 208
   * - A0: detailed route
     - 2,577
   * - A0: routed ECO (extraction, repair, full detailed route)
     - 2,869
   * - A0: GDS
     - 13
   * - A0: sign-off command (after the own checks)
     - 911 (its last check, ``drc``)
   * - B0: ECO
     - 151
   * - B0: route, three attempts, with rule checks
     - 2,146
   * - B0: finishing session
     - 127
   * - B0: sign-off command (after the own checks)
     - 961 (its last check, ``drc``)

Results
-------

- A0: every own script passed (starting utilization, cell mix, clock tree
  at three corners in both modes, B0 margin with 19 hold endpoints and 10
  nets, 29 of 72,831 instances, the reset and scan netlist simulations).
  ``SIGNOFF PASS`` for ``taipan_tex``, 28 checks passed (not applicable:
  frozen, antenna, rebuilt, levels, faults, record).
- B0: the ECO changed the same 424 instances as run 9's B0 (419 added,
  5 resized, 0.582% of 72,831); the route took three attempts, with 777 and
  then 780 routed nets, and the rule check on the last splice left one
  marker between routed nets to the sign-off command (46 markers that name
  one routed net alone and 609 that name only kept wires were counted and
  left, as in run 9). Every own script passed (hold buffers by region, cell
  mix, clock tree at three corners in both modes, touched instances, SRAM
  placement and clock tree against A0 with 0 differences, B0 margin on B0
  with nothing left, the reset and scan netlist simulations).
  ``SIGNOFF PASS`` for ``taipan_tex-b0``, 29 checks passed (not applicable:
  antenna, rebuilt, levels, faults, record).
- Both sign-off runs wrote their figures with ``--record``; the clone's
  ``runs/signoff.csv`` came out equal byte for byte to the committed one, so
  every recorded figure of run 11 equals run 9's (setup +30.9 ps and
  +22.7 ps at SS, hold +1.8 ps and +0.8 ps at FF, power 94.98 mW and
  95.01 mW, cell area 10,350.7 and 10,396.3 µm², for A0 and B0).
- Both revisions' ``final.def`` and ``final.v`` are equal byte for byte to
  run 9's (for B0, to the build that was signed off at commit 2b07dbf). The
  GDS files differ in 816 (A0) and 612 (B0) bytes, and KLayout's layout
  comparison (``LayoutDiff``) finds each equal to run 9's. Every file in
  the ``reports`` and ``checks`` folders of ``build/flow`` and ``build/b0``
  is equal byte for byte to run 9's, except the clock tree's branch lists
  (``cts_clock_branches.txt`` and ``cts_clock_branches_before.txt``), which
  hold the same 966 lines in another order. The sign-off command's own
  report folders were not compared with run 9's. Since the layouts and
  recorded figures are equal, the summaries, drop maps and worst paths of
  run 9's record (``r09_route.rst``), ``runs/a0/`` and ``runs/b0/`` were not
  made again for run 11. The final layout picture of B0 is equal byte for
  byte to ``runs/layout.png`` (``r09_b0_final.png``).

Release bars
------------

In the same clone, with no file changed, ``signoff run
signoff/taipan_tex.toml -j 7 --release`` and ``signoff run
signoff/taipan_tex_b0.toml -j 7 -D a0=build/flow -D b0=build/b0
--release``, each with its own ``--out``, ran side by side on run 11's
build, in about 21 minutes. Both gave ``SIGNOFF PASS``: ``taipan_tex`` with
29 checks and ``taipan_tex-b0`` with 30, the record among them with 20 of 20
figures equal to those recorded, as at run 9 (``r09_release.txt``).

Excerpt of make's verdict lines and the release runs' checks:
``runs/r11_release.txt``.

Views
-----

``make views THREADS=7`` and ``make views-b0 THREADS=7`` then ran side by
side in the clone and passed every read-back; the views equal run 9's but
for dates (``doc/integration.rst``, Hand-off views, Run 11).

.. image:: layout.png
