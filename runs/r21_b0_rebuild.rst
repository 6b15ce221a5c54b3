Run 21: B0 rebuilt and A0 signed off at 494350e, and the release comparison
===========================================================================

Run 18's clone (A0 built and signed off at 45a0c76) was brought to commit
494350e, whose A0 and B0 stage inputs equal 45a0c76's but for the layout
picture script. ``make signoff-b0 THREADS=10 CHECK_JOBS=4
SIGNOFF_ARGS=--record HEAVY_PREFIX="flock LOCK"`` ran in it from 15:26,
beside run 20 (the speed grade), with which it shared the lock.

- A0: the placement stamp saw the picture script's change and drew the
  placement picture again; no A0 database was rebuilt.
- B0: ECO on A0's final database, then its route with rule checks in three
  attempts, as in runs 11 and 14: the first route left 5 violations and
  named 5 kept nets for the next; the second routed 777 nets and its rule
  check found 3 markers between a routed net and another net; the third
  routed 780 nets, and its rule check left 1 marker between routed nets
  to sign-off (``b0_drc_left.txt``). Router time 26, 18 and 19 min; the
  rest of the stage's 13,755 s was spent waiting for run 20's detailed
  route and routed ECO. Then the finishing session and the GDS.
- B0's own checks all passed: clock tree at three corners in both modes,
  hold buffers by region (5,518, 5.42% of cell area, limit 8%), cell mix,
  touched instances (424 of 72,831, 0.582%: 419 added, 5 resized), SRAM
  placement and clock tree against A0, B0 margin on B0 with nothing left,
  and the reset and scan netlist simulations.
- Sign-off, at 20:32::

    SIGNOFF PASS taipan_tex-b0: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record

  ``--record`` left ``runs/signoff.csv`` unchanged, so every recorded B0
  figure equals run 9's.
- ``make release-compare`` on the clone's build::

    equal   a0/final.def build/flow/final.def
    equal   a0/final.v build/flow/final.v
    equal   b0/final.def build/b0/final.def
    equal   b0/final.v build/b0/final.v
    PASS: release comparison against runs/release_1_0.sha256

A0 at 494350e
-------------

``make signoff-a0`` with the same arguments ran in the clone from 21:14 to
21:52, once the grade's make call had finished. No A0 stage ran again.
Every own script passed (starting utilization, clock tree at three corners
in both modes, cell mix, B0 margin, the reset and scan netlist
simulations), and::

  SIGNOFF PASS taipan_tex: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` unchanged. With B0 above, A0 and B0
each sign off at 494350e, and their final DEF files and netlists are
release 1.0's.

Picture
-------

B0's final DEF equals release 1.0.1's byte for byte, so its layout is the
release's picture (runs 9, 11, 13 and 14); no new picture was drawn:

.. image:: layout.png
