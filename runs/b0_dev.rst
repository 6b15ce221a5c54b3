B0 ECO on run 7's database
==========================

Revision B0's ECO (``flow/b0.mk``, ``flow/scripts/b0_eco.tcl``,
``flow/scripts/b0_route.tcl``) on run 7's final database
(``build/flow/final.odb``), built into ``build/b0-dev`` at four threads. The
scripts are those of this record's commit, except as noted at the end. The stamp, extraction and ECO ran as

::

  make b0 B0_BUILD=build/b0-dev -o build/flow/final.odb THREADS=4 \
    HEAVY_PREFIX="flock /var/cache/taipan_tex/heavy.lock"

and the later routes were run by hand with the stage's command
(``B0_BUILD=build/b0-dev flock ... openroad ... flow/scripts/b0_route.tcl``),
as the script changed between attempts.
``-o`` keeps make from remaking A0's database, which other work owned.

A0 at the B0 targets
--------------------

``signoff run signoff/taipan_tex_b0.toml --only timing,frozen -D b0=build/flow
--out build/b0-dev/so_a0`` judged A0's own files with B0's constraints. The
command's constraints as read (``timing/func/SS/effective.sdc``) carry the B0
values, so the 10 ps is what it times with:

::

  set_clock_uncertainty -hold 0.010000 clk
  set_clock_uncertainty -rise_from [get_clocks {clk}] -rise_to [get_clocks {axi_clk}]  -hold 0.030000
  fail hold/func/FF: -0.002544 ns (at least 0), ... to u_translate.request_5_q[47]$_DFF_P_/D;
       31 of 22655 endpoints miss
  fail slew/func/SS: 23 pins over; worst place7435/A 0.1393 ns (at most 0.13)

A0's own B0 margin check had counted the same 31 hold endpoints and 13 nets.
The ECO's first timing of A0 on its extraction gave the same hold figures,
5.00 ps below run 7's at every corner (``reports/eco_before.txt``), and the
same slew violators.

ECO
---

::

  [INFO RSZ-0034] Found 85 slew violations.
  [INFO RSZ-0038] Inserted 132 buffers in 83 nets.
  [INFO RSZ-0046] Found 261 endpoints with hold violations.
      final |       0 |      19 |            0 |    +0.1% |   3.001 |   0.000 | ...
  [INFO RSZ-0098] No setup violations found
  B0: 393 cells added or resized
  [INFO GRT-0009] rerouting 717 nets.
  B0: 732 nets on the changed cells lose their wires

Slew was repaired against 117 ps and hold to +3 ps, so 85 nets and 261
endpoints were repaired where the targets alone name 13 and 31. The hold line
counts 19 buffers because the repair restarts its count whenever it backs out
a buffer; the database holds 277 new hold buffers. The legalizer moved the 393
cells by 0.55 µm on average and 7.6 µm at most. The log's "576010 removed"
counted the fill cells, which the script since notes before it counts.

Route, first attempt
--------------------

The first ``b0_route.tcl`` kept every untouched net as plain wires. The router
then worked the whole die at each pass:

::

  [INFO DRT-0199]   Number of violations = 1810.    (0th pass, 35:54)
  [INFO DRT-0199]   Number of violations = 662.     (1st pass, 36:01)
  Metal Spacing      245    395      4      0
  [ERROR DRT-1231] Pin u_result_buffer.g_entry\[12\].data_q\[3\]$_DFF_P_/D does
  not have access point

It took 26 GB and 85 minutes to fail. The pin's net (``net7246``, driven by
``place7247``) was not among the 732 nets without wires, as in run 7, whose
ECO stopped the same way with 651 markers. The router rips up any net near a
marker and finds a ripped net's pins where its kept wires end. Its pin access
is computed anew in the session, and where a kept wire ends on a pin away from
those access points the pin has none in the router's window. The second
attempt, which the stage started on the DRT-1231 line, could not have freed
the net (the pin name was not passed on), and was stopped.

Route with the kept nets held
-----------------------------

The third attempt held every kept net as special wires (``b0_route.tcl`` as
committed, without the 1 µm rule). Pin access then covered 157,203 pins
instead of 247,879, track assignment 7,058 wires instead of 554,523, and each
pass took about six minutes at 18 GB:

::

  [INFO DRT-0199]   Number of violations = 564.   (0th pass, 6:25)
  [INFO DRT-0199]   Number of violations = 52.    (1st pass, 6:57)
  [INFO DRT-0199]   Number of violations = 22.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 5.     (5th to 11th pass)

The five markers stayed through seven passes. Held wires are fixed to the
router, so a kept wire too close to a new pin cannot be moved. The attempt
was stopped after 26 minutes, before the router wrote its report.

The fourth attempt also routes the signal nets of every cell within 1 µm of a
changed cell (``B0_FREE_UM``), 11,949 nets, and holds the other 60,917, with
the passes capped at eight for this run (``B0_DRT_END_ITER=8``):

::

  B0: wires of 11949 nets removed beside the changed cells
  B0: 60917 nets held as special wires
      Completing 80% with 4255 violations.     (0th pass)

::

  [INFO DRT-0199]   Number of violations = 7361.   (0th pass, 12:20, 22 GB)

The router then converged in 32 minutes at 22 GB:

::

  [INFO DRT-0199]   Number of violations = 7361.   (0th pass, 12:20)
  [INFO DRT-0199]   Number of violations = 1025.
  [INFO DRT-0199]   Number of violations = 577.
  [INFO DRT-0199]   Number of violations = 17.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.    (6th pass)

but crashed while writing its result back to the database:

::

  Signal 11 received
   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
   5# drt::TritonRoute::endFR()

The router computes no access for pins on special nets, and its writer still
stores an access point for every pin, so the held nets' pins stop it. No B0
database was written. The next fix is to let the writer find an access point
on every pin: give held nets their special wires but leave the nets plain
(the router then reads both the wires and the copies, which needs checking),
or delete the stored access points of held pins before the route. The 7,361
first-pass markers were the freed nets routed among held wires, mostly
end-of-line keep-outs on M2 (2,934).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run 7)
     - B0 (this run)
   * - hold WNS at FF, both modes, 10 ps uncertainty
     - -2.54 ps, 31 endpoints (sign-off, ``so_a0``)
     - +3.00 ps after repair, on A0's extraction and estimates
       (``logs/b0_eco.log``); not measured on the routed B0
   * - macro-input hold at FF, 10 ps
     - +1.46 ps, ``g_bank[6]`` ``wd_in[24]`` (``eco_before.txt``)
     - not measured on the routed B0
   * - setup WNS at SS, ``func``
     - +24.1 ps (sign-off, ``so_a0``)
     - no setup violation after the repairs; routed B0 not measured
   * - signal slew over 130 ps
     - 23 pins, worst 139.3 ps (sign-off, ``so_a0``)
     - 85 nets repaired against 117 ps; routed B0 not measured
   * - instances touched (``b0_compare.py touched``)
     -
     - 393 of 72,226 (0.544%): 390 added, 3 resized, 0 moved, 0 removed
   * - hold buffers (``cell_mix.tcl``)
     - 4,874, 497.4 µm², 4.84%
     - 5,151, 524.8 µm², 5.09% (limit 8%)
   * - detailed route
     - full reroute, 46 min at 12 threads, 31 GB
     - first attempt 85 min to DRT-1231, 26 GB; held wires 6 to 7 min a pass,
       18 GB; held wires with the 1 µm rule 32 min to 0 violations, 22 GB,
       then a crash in the writer

The instance count, the hold-buffer figures and the region table in the plan
come from the placed ECO database routed without the router
(``build/b0-dev/dry``: ``b0_route.tcl`` with the route step left out, used to
test the held-wire copy). Its cells are the final ones. The same database
showed that holding and restoring keeps every other wire as it was:
``b0_compare.py frozen`` found the 12 SRAMs, the 1,454 clock nets and the
12,643 cells on them unchanged, and 343 of A0's nets with other wires, which
are the nets that lost theirs.

The ECO on run 8's database
---------------------------

Once A0 closed (run 8), the extraction and ``flow/scripts/b0_eco.tcl`` of
commit 5984ae8 ran on run 8's final database in the clean clone, at six
threads, without the route (``build/b0/logs/b0_eco.log``). A0 at the B0
constraints, on its own extraction:

::

  fast corner: axi_clk -1.84, clk -2.20 (hold, ps)
  fast corner: macro-input hold slack 0.81 ps at u_sample_path.u_pool.g_bank[4].u_bank.u_macro/wd_in[76]
  hold15049/Y                           130.00  150.00  -20.00 (VIOLATED)

The repairs inserted 183 slew buffers in 103 nets and resized 6 cells, then
279 hold buffers for 267 endpoints (hold WNS +3.01 ps on the estimate), and
left no setup violation: 468 cells of 72,835, 0.64% against 2%. Their 844
nets lost their wires for the route, which was not run, since the writer's
crash above is not mended.

What failed or went unchecked
-----------------------------

- No route attempt wrote a B0 database: the first stopped on DRT-1231, the
  third was stopped with five markers, the fourth reached no violation and
  then crashed in the router's writer. B0's extracted timing,
  ``make b0-checks``, GDS and ``signoff run signoff/taipan_tex_b0.toml --only
  timing,electrical,frozen,routing,equiv -D b0=build/b0-dev --out
  build/b0-dev/so`` have therefore not run.
- Freeing the nets within 1 µm of the changed cells reroutes 11,949 nets, a
  sixth of the design, so the route is far from local. A tighter rule, such as
  the nets whose wires pass over a new cell's pins, was not tried.
- After this run the ECO's setup repair and its reports stopped holding
  ``scan_en`` at 0 by case analysis, as every other stage of the flow does
  (plan, Sign-off); that version has not run.
- The next fix for the writer's crash is to clear the access points stored
  on the held nets' pins before the route, or to hold the nets' copies
  without making the nets special. This OpenROAD's ``detailed_route`` also
  takes ``-no_pin_access``, whose effect on the writer was not read. None of
  these was tried.
- ``make b0`` as a whole has not run through: the first attempt's route
  failed, and the later ones were started by hand. The retry loop in the
  make rule has run once, and then could not pass the pin on (fixed since).
- The own checks were shown to fail on bad inputs: ``b0_compare.py`` on run
  6's layout against run 7's (SRAMs moved, 15,219 differences, 103% of
  instances touched) and ``hold_buffers.py`` on the placed database, which
  has no hold buffer.
- A0's database under the B0 configuration failed ``frozen`` by design (the
  start is the final layout itself) and ``clocks`` on port skew, which the
  frozen tree carries into B0 (A0's open item).

Route from DEF on run 8's database
----------------------------------

The writer's crash was taken up again on run 8's ECO (``build/b0`` of the
clone ``/work/run8``, eight threads). Each step below is in a commit of its
own, in this order.

1. Commit 764f5af: a preparation session writes the ECO's layout as DEF and
   guides, and the route reads those instead of the database; only the
   changed cells' nets and nets named by markers are freed (``B0_FREE_UM``
   0). ``make b0`` then ran the ECO (468 cells changed, as before) and the
   first route: 844 nets, 73,420 held (1,644 of them clock nets), 15 minutes
   to 9 shorts on M2, each between a new net and a held one, and no crash.
   ``check_supplies`` then stopped the session, because a layout read from
   DEF carries no supply connection rules (commit 5c4a1c9 sets them).
2. The second attempt, run by hand with the 9 held nets freed, reached no
   violation in 14 minutes (809, 102, 48, 5, 5, 0 markers a pass). Its
   layout, however, had wires only on the 853 routed nets: the router's
   writer drops the wires of the nets that it holds. The timing of that
   layout read hold at -53 ps, since the clock nets had lost their wires.
3. Commit e808c8c: the route's DEF and the input DEF are spliced
   (``flow/scripts/def_splice.py``: 853 routed nets, 73,488 kept), and a
   finishing session writes the database. On the splice of the second
   attempt every net with two or more pins had wires, and the project's
   frozen check found the 12 SRAMs, the 1,644 clock nets and the 12,849
   cells on them as in A0 (390 of A0's nets with other wires). Extracted,
   hold was +0.59 ps at FF, but 7 nets were over 130 ps (worst 284 ps on
   ``wire17055``, an HB1xp67 driving 63 µm) and setup at SS was -1.98 ps.
   The ECO had read A0's SPEF without placement estimates, so its new nets
   had no wire load. The same commit estimates first (the SPEF then
   overrides every net that it holds; A0's timing before the repair was
   unchanged to the digit) and keeps the HB cells out of the slew repair; on
   the ECO alone that gave 456 changed cells, the slew buffers BUFx2 to
   BUFx12.
4. ``make b0-own-checks``, the netlist simulations and ``signoff run
   signoff/taipan_tex_b0.toml -j 4 --out build/signoff-b0-dev`` on the
   spliced layout of step 3 (the ECO before its fix): every own check but the
   B0 margin passed (touched 468, 0.643%; frozen 0 differences; clock tree at
   three corners and two modes; reset and scan simulations). The sign-off
   command gave ``SIGNOFF FAIL``, 25 passed, with ``frozen`` passing and
   these failed: ``slack`` (setup at SS -1.98 ps, hold at FF -1.94 ps on 6
   input paths through the HB1 nets), ``electrical`` (14 pins over 130 ps
   at SS), ``routing`` (131 markers: corner spacing and end-of-line, each
   between a routed and a kept net), ``drc`` (M2.S.6 and M3.S.6, corner to
   corner) and ``record`` (no recorded row for ``taipan_tex-b0`` yet).
5. Commit 582f80d: the router's rule check on each spliced layout
   (``flow/scripts/b0_drc.tcl``), and a setup margin of 5 ps in the ECO. On
   step 3's splice the check found 815 markers, 149 of them naming a routed
   net, and noted 123 kept nets; it failed as it should.
6. Commit a89ac71: the cause of the markers. The held copies are made with
   OpenROAD's wire-path iterator, which skips the router's RECT patches
   (shown on net ``_000517_``, whose two M2 patches were missing from the
   copy), so the router did not see them. The patches are now listed from
   the input DEF and added to the copies.

Steps 5 and 6 had not run through a route when this part was written; their
first route is the B0 half of run 9.

Also learnt, and not repeated: the rule check of step 5 and the sign-off run
of step 4 ran outside the lock that keeps memory-heavy work apart, beside
run 9's routed ECO, and the kernel's out-of-memory killer ended that ECO
(exit 137). Run 9 was resumed from its routed database by a second
``make signoff``.
