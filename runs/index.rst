Runs
====

One row a run that decided something. Timing is setup at SS in the ``func``
mode; hold is at FF. Area is cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 133c7ca
     - detailed placement
     - -452
     - -149.2
     - not run
     - not run
     - not run
     - 22,569
     - ``r01_trial_place.rst``
   * - 2
     - 0f4f0b8
     - detailed placement
     - -45.4
     - -0.458
     - not run
     - not run
     - not run
     - 22,624
     - ``r02_place.rst``
   * - 3
     - af08f4b (scripts), 0f4f0b8 (RTL)
     - global route
     - -217 (``scan_en`` at 0)
     - -8.6
     - -7.9
     - 0
     - not run
     - 23,297
     - ``r03_cts_grt.rst``
   * - 4
     - b1966ff (scripts), 0f4f0b8 (RTL)
     - global route
     - -149
     - -1.6
     - -18.3
     - 0
     - not run
     - not measured
     - ``r04_cts_grt.rst``
   * - 5
     - 7a1ab2e
     - global route
     - 0.00
     - 0
     - -0.03
     - 0
     - not run
     - 24,102
     - ``r05_grt.rst``
   * - 6
     - ae07104
     - detailed route, GDS, partial sign-off
     - +35.5
     - 0
     - -7.3
     - 0
     - 0
     - 23,993
     - ``r06_route.rst``
   * - 7
     - fb7a816 (scripts), ae07104 (RTL freeze)
     - detailed route, routed ECO, GDS, whole sign-off (``--record``)
     - +24.1
     - 0
     - +2.5
     - 0
     - 0
     - 23,981
     - ``r07_route.rst``
   * - grid trials
     - 7e1119a
     - static IR drop on run 7's layout, three grids
     - (run 7)
     - (run 7)
     - (run 7)
     - (run 7)
     - (run 7)
     - (run 7)
     - ``ir_grid.rst``
   * - 8
     - 086c044 to f45f734, from a clean clone
     - detailed route, routed ECO, GDS, whole sign-off (``--record``)
     - +32.0
     - 0
     - +2.5
     - 0
     - 0
     - 24,065
     - ``r08_route.rst``
   * - B0 trial
     - 5476d2d
     - routed ECO of revision B0 on run 7's database; no B0 database written
     - (run 7)
     - (run 7)
     - +3.0 (repair estimate)
     - not run
     - not run
     - (run 7)
     - ``b0_dev.rst``
   * - 9
     - 2bae148 to e70833b, from a clean clone
     - A0: detailed route, routed ECO, GDS, whole sign-off (``--record``)
     - +30.9
     - 0
     - +1.8
     - 0
     - 0
     - 24,064
     - ``r09_route.rst``
   * - 9, B0
     - e70833b and a2cf2be
     - B0 ECO and route on run 9's A0: a short against a frozen clock wire, then 159 rule-check markers on the splice; no B0 database
     - not run
     - not run
     - not run
     - not run
     - 159 markers (rule check)
     - not run
     - ``r09_route.rst``
   * - 9, B0 (2)
     - fdd68f7, then 20f9dcf for the third attempt's rule check
     - B0 with the held copies as COREWIRE: routed and spliced, one marker left between routed nets; sign-off failed on hold at FF (the ECO's constraint order)
     - +22.7
     - 0
     - -2.5
     - 0
     - routing passes
     - 24,110
     - ``r09_route.rst``
   * - 9, B0 (3)
     - 889584f (build), 2b07dbf (sign-off)
     - B0 signed off: ``SIGNOFF PASS``, 29 checks; every own script passes
     - +22.7
     - 0
     - +0.8
     - 0
     - 0 (routing and DRC pass)
     - 24,110
     - ``r09_route.rst``
   * - 11
     - 2ced632, from a clean clone
     - A0 and B0 from one ``make signoff``: both ``SIGNOFF PASS`` (28 and 29 checks), every own script passes, figures, DEF and netlists equal to run 9's
     - +30.9 (B0 +22.7)
     - 0
     - +1.8 (B0 +0.8)
     - 0
     - 0
     - 24,064 (B0 24,110)
     - ``r11_release.rst``
   * - 12
     - 6f0385f, from a clean clone
     - A0 and B0 from a clean clone: ``SIGNOFF PASS`` (28 and 29 checks), but not run 11's layouts (three cells mirrored otherwise in the clock-tree stage); B0 needed a second make call after its rule check was killed for memory
     - +32.0 (B0 +25.6)
     - 0
     - +2.5 (B0 +0.5)
     - 0
     - 0
     - 24,064 (B0 24,114)
     - ``r13_release.rst``
   * - 13
     - dc01777, on a copy of run 11's build
     - release 1.0.1: both GDS files streamed again on run 11's databases, A0 and B0 ``SIGNOFF PASS`` (28 and 29 checks), release bars pass, views read back
     - +30.9 (B0 +22.7)
     - 0
     - +1.8 (B0 +0.8)
     - 0
     - 0
     - 24,064 (B0 24,110)
     - ``r13_release.rst``
   * - 14
     - 63efac8, from a clean clone
     - release 1.0.1 rebuilt by one ``make signoff`` after the mirroring change: A0 and B0 ``SIGNOFF PASS`` (28 and 29 checks), every own script passes, DEF files and netlists equal to run 11's, release bars pass, views read back
     - +30.9 (B0 +22.7)
     - 0
     - +1.8 (B0 +0.8)
     - 0
     - 0
     - 24,064 (B0 24,110)
     - ``r14_rebuild.rst``
   * - 15
     - 699f0c8 to 1712ba9, ``build/g1200``
     - speed grade ``taipan_tex_1200`` at 833 ps to global route: one tree to cloned gates and free-register leaves, scan cut by leaf, SLVT swap on path cells (1.31% SLVT); no overflow
     - -0.39
     - -0.000
     - 0.00 (estimates)
     - 0
     - not run
     - not measured
     - ``r15_grade_dev.rst``
   * - 16
     - 706c50b, from a clean clone
     - speed grade by one ``make signoff-1200``: global route as run 15; detailed route to 0 violations in 2 h 46 min, then stopped on DPL-0050 (no SLVT filler in the list) before writing its database; fillers mended in 176a4f9
     - -0.39 (global route)
     - -0.000
     - 0.00 (estimates)
     - 0
     - 0 (route lost)
     - 10,405.5 (cells, global route)
     - ``r16_grade_clean.rst``
   * - 17
     - 706c50b, from a clean clone
     - A0 and B0 by one ``make signoff`` beside run 16: A0 to detailed route (1 h 40 min, 0 violations), stopped before its routed ECO when the session had to end
     - not measured
     - not measured
     - not measured
     - 0
     - 0 (router)
     - not measured
     - ``r17_rebuild.rst``
   * - 18
     - 45a0c76, run 17's clone continued
     - A0 from run 17's route: routed ECO (1 h 23 min in the router, 0 violations), final DEF and netlist equal to release 1.0's, every own check passes; sign-off stopped twice for memory beside run 19, then ``SIGNOFF PASS`` (27 checks, recorded figures unchanged); B0 not run
     - +30.95 (ECO report)
     - not measured
     - +1.83 (ECO report)
     - 0
     - 0 (router)
     - not measured
     - ``r18_a0_continued.rst``
   * - 19
     - 88bb2a0, from a clean clone
     - speed grade by one ``make signoff-1200``, short clock nets without the double-spacing rule: detailed route to 0 violations in 1 h 09 min; routed ECO (148 cells, full reroute to 0 violations after two touched-net attempts gave way); every own check passes; sign-off fails shift-mode slew on 51 ray-march outputs (155.3 ps, HB3xp67 port buffers)
     - +6.91 (ECO report)
     - 0 (ECO report)
     - +3.80 (ECO report)
     - 0
     - 0 (router)
     - 10,236.0 (cells)
     - ``r19_grade_clean.rst``
   * - 20
     - 494350e, from a clean clone; signed off at 0bc626a
     - speed grade by one ``make signoff-1200`` with BUFx2 port buffers and 8 fF on the ray-march outputs in every repair: detailed route to 0 violations in 1 h 01 min; routed ECO (151 cells, one full reroute to 0 violations in 1 h 14 min); every own check passes; sign-off passes every design item and fails only the stale open-item row; with the row removed, ``make signoff-1200`` in the same clone gives ``SIGNOFF PASS`` (27 checks), and ``--release`` ``SIGNOFF PASS`` (28 checks, 20 of 20 recorded figures equal)
     - +7.4 (sign-off)
     - 0 (sign-off)
     - +3.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 10,233.4 (cells)
     - ``r20_grade_clean.rst``
   * - 21
     - 494350e, run 18's clone continued
     - B0 rebuilt from run 18's A0 beside run 20: route in three attempts, every own check passes, ``SIGNOFF PASS`` (28 checks, recorded figures unchanged); ``make release-compare`` PASS on A0 and B0; then A0's own checks and ``SIGNOFF PASS`` (27 checks, recorded figures unchanged)
     - +22.7 (sign-off, recorded)
     - not measured
     - +0.8 (sign-off, recorded)
     - 0
     - 0 (sign-off)
     - not measured
     - ``r21_b0_rebuild.rst``
   * - 22
     - 5304f05, from a clean clone
     - speed grade by one ``make signoff-1200``: every stage as in run 20 (final DEF and netlist equal byte for byte); detailed route 0 violations in 1 h 13 min beside CI; routed ECO of 151 cells, one full reroute to 0 violations in 1 h 20 min, its report now giving sign-off's hold; every own check passes; ``SIGNOFF PASS`` (27 checks) in that one call, 263 min in all; ``--release`` ``SIGNOFF PASS`` (28 checks, 20 of 20 recorded figures equal)
     - +7.4 (sign-off)
     - 0 (sign-off)
     - +3.1 (sign-off)
     - 0
     - 0 (sign-off)
     - 10,233.4 (cells)
     - ``r22_grade_single.rst``
   * - 23
     - 9ff2f9e to f2bb177, from a clean clone
     - A0 and B0 on the changed RTL: global route after the GRT-0228 fallback, detailed route 0 violations; the routed ECO with its constraints after the parasitics, full reroute 0 violations; every own check and ``SIGNOFF PASS`` (27 checks) for A0; B0's first build failed hold by 3.2 ps (an estimate in its ECO), its second (f2bb177) every own check and ``SIGNOFF PASS`` (28 checks); views of both read back
     - +4.5 (A0), +7.8 (B0), sign-off
     - 0 (sign-off)
     - +1.3 (A0), +2.3 (B0), sign-off
     - 0
     - 0 (sign-off)
     - 10,326.1 (A0 cells), 10,378.1 (B0 cells)
     - ``r23_mended_rtl.rst``
   * - 24
     - 9ff2f9e to f95c5fe, one clone continued
     - speed grade on the changed RTL to sign-off: four routed ECOs on one routed database; the fourth keeps the changed nets on estimates at each re-read; SIGNOFF PASS (27 checks)
     - +5.5 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 10,274.8 (cells)
     - ``r24_grade_grt.rst``
