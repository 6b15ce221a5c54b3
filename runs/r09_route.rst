Run 9: A0 and B0 from one clean clone
=====================================

Run 9 rebuilds revision A0 from a clean clone with an empty build folder and
then builds revision B0 from its final database, for release 1.0. A0's
inputs are those of run 8 (no RTL, constraint or A0 script changed since);
B0's scripts are those of the session's B0 commits.

How it ran
----------

The clone ``/work/run9`` was taken at commit 2bae148, with ``build`` a link
to an empty folder, and ran

::

  make signoff THREADS=10 CHECK_JOBS=6 SIGNOFF_ARGS=--record \
    HEAVY_PREFIX="flock /var/cache/taipan_tex/heavy.lock"

It took three make calls, not one:

1. The first ``make signoff`` built synthesis to detailed route, and its
   routed ECO was ended by the kernel's out-of-memory killer (exit 137).
   A rule check and a sign-off run of the B0 development work ran beside it
   outside the memory lock (run record *B0 ECO on run 7's database*, last
   part).
2. The clone then took commit a89ac71 (B0 scripts only) and a second
   ``make signoff`` resumed from the routed database, since every earlier
   stage's inputs were unchanged: the routed ECO, GDS, the own checks and the
   sign-off of A0 (``SIGNOFF PASS``). Its B0 half stopped in its first route
   on a name-reading fault in the B0 route script, mended in commit 47fd2ce.
3. ``make signoff-b0`` at commit 47fd2ce stopped after one route attempt,
   since the attempt loop looked for the marker note in the wrong file
   (mended in commit e70833b); ``make signoff-b0`` at e70833b is the B0
   build below.

The A0 sign-off's ``--record`` output was lost in the clone by a checkout,
so ``signoff run signoff/taipan_tex.toml -j 4 --record`` was run again on
the same A0 files at commit 47fd2ce: ``SIGNOFF PASS``, 28 checks passed,
the figures in ``runs/signoff.csv``.

.. list-table:: A0 stage times
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
   * - synthesis, floorplan, power grid
     - 10
     - 66, 6, 56
   * - global placement with scan stitching, detailed placement
     - 10
     - 605, 28
   * - clock tree and repair, global route
     - 10
     - 347, 258
   * - detailed route
     - 10
     - 3,014
   * - routed ECO (extraction, repair, full detailed route)
     - 10
     - 2,774
   * - GDS
     - 1
     - 11

A0 results
----------

``SIGNOFF PASS`` for ``taipan_tex``, 28 checks passed (not applicable:
frozen, antenna, rebuilt, levels, faults, record). Every own script passed:
clock tree at three corners in both modes, cell mix, starting utilization,
B0 margin, the reset and scan netlist simulations. The sign-off summary,
with drop maps and the five worst paths of each mode, is in ``runs/a0/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 8
   * - setup WNS at SS, ``func``
     - +30.9 ps
     - +32.0 ps
   * - hold WNS at FF, both modes
     - +1.8 ps
     - +2.5 ps
   * - port registers' clock arrival at SS (``clk``)
     - 41.2 ps from the mean, 0 of 550 over 47.15 ps
     - 40.4 ps
   * - register clock-pin slew at TT
     - 45.2 ps
     - 45.7 ps
   * - signal slew, worst at SS
     - 153.5 ps (``place6871/A``)
     - 150.0 ps
   * - IR drop
     - 1.51% VDD, 1.58% VSS
     - 1.50%, 1.61%
   * - power, workload at TT
     - 94.98 mW
     - 94.98 mW
   * - cells after routing, cell area
     - 72,819, 10,350.7 µm²
     - 72,823, 10,351.1 µm²
   * - hold buffers (own check)
     - 5,273, 5.20%
     - 5,277, 5.20%
   * - own clock check at SS: ``clk`` insertion, spread; worst tree slew
     - 499.5 ps, 68.2 ps; 83.6 ps
     - 499.3 ps, 67.7 ps; 83.0 ps
   * - registers proved against the RTL
     - 10,760 of 10,762 (2 on random runs)
     - the same
   * - B0 margin (own check): endpoints short at 10 ps, nets over 130 ps
     - 19 and 10, 29 instances (0.04%)
     - 25 and 8

The routed ECO changed 9 cells where run 8's changed 10, so run 9 is not a
copy of run 8 at the same thread count; the figures differ by under 1.2 ps.

.. image:: r09_final.png

B0
--

``make signoff-b0`` at commit e70833b (ten threads, the route and rule check
under the memory lock) on run 9's A0 database:

- A0 at the B0 constraints, on its own extraction (``eco_before.txt``): the
  own margin check had found 19 hold endpoints short at 10 ps and 10 signal
  nets over 130 ps.
- ECO (``b0_eco.tcl`` with placement estimates, no HB cells in the slew
  repair, setup margin 5 ps): 174 slew buffers in 99 nets, 5 resized, hold
  buffers for 244 endpoints, no setup violation; 417 of 72,819 instances
  changed (0.57%, against 2%), 754 nets lose their wires.
- Route, attempt 1: 758 nets routed, 73,452 held (1,644 clock nets) with
  109,918 patches added to the copies. 760, 82, 50, 17, 17 and then 13
  markers a pass to the twelfth pass, on M2 (7 shorts, 5 end-of-line
  keep-out, 1 spacing); 9 kept nets noted, one of them a clock net, which the
  preparation may not free.
- Route, attempt 2: 766 nets (8 more freed). One marker from the fifth pass
  on: a short on M2 at (18.022, 107.406) to (18.068, 107.424) µm between the
  clock net ``clknet_4_8_0_u_registers.g_descriptor\[4\].descriptor_clk`` and
  ``net16952``. ``net16952`` is driven by ``wire16974``, a BUFx4f that the
  B0 slew repair added and placed at (17.658, 107.190) to (18.090, 107.460)
  µm, with its output pin under the clock net's M2 wire.
- Attempt 3 started with the same nets and was stopped, since a marker on a
  clock net cannot be mended by routing: clock nets stay held.

A third ``make signoff-b0``, at commit a2cf2be, placed the changed cells
with every clock-net shape on M1 and M2 (and every V1 and V2 via on a clock
net) as a placement blockage, 50,889 shapes:

- ECO: the same 417 changed cells; none overlaps a clock-net shape on M1 or
  M2, where 71 had before; largest move in legalization 17.6 µm.
- Route, attempt 1: 11 markers left, none on a clock net; 7 kept nets noted.
- Route, attempt 2: 765 nets; 712, 63, 33, 5, 5 and 0 markers a pass. The
  splice gave 765 routed and 73,522 kept nets. The rule check on the spliced
  layout then found 768 markers, 159 of them naming a routed net (mostly
  corner spacing on M2 and M3 and end-of-line keep-out on M2), and noted 110
  kept nets.
- Attempt 3, with those 110 nets freed, was stopped: each attempt routes the
  freed nets against held wires as blind as the last, so the loop does not
  converge.

No B0 database was written, so B0's extracted timing, ``b0-checks``, GDS,
``signoff run signoff/taipan_tex_b0.toml`` and ``make views-b0`` have not run
on run 9. The patches in the held copies did not remove the markers (159
against 149 on run 8's first splice), so the router does not enforce corner
spacing or end of line against special wiring. The next step is a repair
route on the spliced layout with every signal net plain and only the clock
nets held (plan, Revision B0).

B0, the held copies' phantom ends
---------------------------------

The markers between routed and kept nets came from the copies, not from the
router's rules. The router reads a special wire of shape type NONE as a path
whose ends extend by half its width, and each held copy, cut from a wire that
already had its extensions, therefore stood half a width longer at both ends
than the wire itself. New wires laid against those phantom ends broke corner
spacing and end of line at the real ends. Commit fdd68f7 makes the copies
COREWIRE, which the router reads as the box itself.

A B0 build at that commit on run 9's A0 database (``make b0``, ten threads,
the route under the memory lock), with the rule check's judgement of commit
20f9dcf taken up from the third attempt:

- ECO: as before, 417 changed instances and 754 nets without wires.
- Route, attempt 1: 5 shorts on M2 left, each between a kept net and a new
  pin; 5 kept nets noted.
- Route, attempt 2: 763 nets, no violation. The splice's rule check found
  3 markers between a routed net and another net (corner spacing on M3, end
  of line and minimum width on M2) where run 9's earlier splice had 159, and
  noted 3 kept nets. It also found 48 markers that name one routed net alone
  and 610 that name only kept nets, none of which the sign-off command
  reports (plan, Revision B0).
- Route, attempt 3: 766 nets, no violation; the splice's rule check left one
  corner-spacing marker on M3 between two routed nets (``_002320_`` and
  ``net16993``), which no further attempt can change. The finishing session
  wrote B0's database, with extracted slack at every corner. The third
  attempt's rule check and the finishing session were run by hand with make's
  settings, after the rule check's wait for the memory lock was ended.

The own checks and ``signoff run signoff/taipan_tex_b0.toml`` on that build
(four threads) gave:

- Sign-off: 24 checks passed, among them ``frozen``, ``equiv``, ``rtl``,
  ``lvs``, ``ir``, ``power`` (95.01 mW), ``gatesim`` and ``clocks``.
  ``routing`` passed every item, the one corner-spacing marker included, and
  failed only on its pending row, as did ``electrical`` (slew within 130 ps):
  both rows now name nothing that fails. ``slack`` failed on hold at FF,
  -2.53 ps on 7 endpoints from ``fill_data`` to ``beat_data_q``, in both
  modes; setup passed at +22.7 ps. ``drc`` and ``mutants`` stopped with a
  missing file, because the run's folder was moved aside while they ran (an
  error in running them, not a result).
- Own checks: clock tree at three corners in both modes, cell mix, hold
  buffers by region, touched instances (417, 0.573%), SRAM placement and
  clock tree against A0, the reset and scan netlist simulations: all pass.
  The B0 margin check on B0 failed on the same 7 hold endpoints (-2.3 ps).
- Cause of the hold miss: the cells and wires of those paths are A0's, and
  the ECO had seen them at +4.8 ps. The port budgets take as reference the
  register nearest the clock's mean arrival, chosen when the SDC is read; the
  ECO read its SDC before the parasitics, and so chose another register than
  sign-off. An STA session on this layout at FF gave +4.76 ps with the SDC
  read before the SPEF and -2.53 ps with it read after. Commit 889584f reads
  the constraints after the parasitics in the ECO and the finishing session.
- This build ran beside A0's detailed route of a second clean clone outside
  the memory lock (the rule check of the third attempt by hand, then the
  sign-off), and the out-of-memory killer ended that route twice (23:15 and
  23:48). That clone was given up for lack of time.

B0, signed off
--------------

``make signoff-b0 THREADS=10`` at commit 889584f on run 9's A0 database (the
ECO and finishing session reading the constraints after the parasitics; the
route and rule check under the memory lock):

- ECO (119 s): 174 slew buffers in 99 nets, 5 resized, 86 hold buffers for
  251 endpoints (244 before the constraint-order fix), no delay cell left to
  add, no setup violation; 424 instances changed, 768 nets without wires.
- Route (2,015 s for three attempts): attempt 1 left 5 shorts on M2 between
  kept nets and new pins; attempt 2 (777 nets) reached no violation and its
  splice had 3 markers between a routed net and another net, whose 3 kept
  nets went to attempt 3; attempt 3 (780 nets, 73,437 held, 1,644 of them
  clock nets) reached no violation, and its splice left one marker between
  two routed nets, listed and left to sign-off. The rule check also counted
  46 markers that name one routed net alone and 609 that name only kept
  nets.
- Extracted at B0's constraints (``eco_after.txt``): setup at SS +13.4 ps
  on ``clk`` (the sign-off, one corner at a time, gives +22.7 ps), hold at FF
  +0.8 ps.
- Own checks (``make b0-checks``): clock tree at three corners in both modes
  (worst tree-pin slew 83.6 ps; ``clk`` insertion 497.1 ps, spread 65.4 ps at
  SS), cell mix (hold buffers 5,518, 5.42% of cell area against 8%; SLVT 0),
  hold buffers by region, B0 margin on B0 (worst hold +0.8 ps with 10 ps, no
  endpoint short, no net over 130 ps), touched instances (424 of 72,831,
  0.582% against 2%: 419 added, 5 resized, none moved), SRAM placement and
  clock wires against A0, the reset and scan netlist simulations: all pass.
- The sign-off command within that make stopped at once, since its folder
  held the files of the development run above. After the B0 rows were taken
  out of ``signoff/pending`` (commit 2b07dbf), ``signoff run
  signoff/taipan_tex_b0.toml -j 10 -D a0=build/flow -D b0=build/b0 --record``
  gave ``SIGNOFF PASS`` for ``taipan_tex-b0``, 29 checks passed (not
  applicable: antenna, rebuilt, levels, faults, record), in 15.5 minutes.
  ``routing`` and ``drc`` passed, the marker left by the rule check included.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (run 9)
     - A0 (run 9)
   * - setup WNS at SS
     - +22.7 ps
     - +30.9 ps
   * - hold WNS at FF, with 10 ps (B0) or 5 ps (A0) of uncertainty
     - +0.8 ps
     - +1.8 ps
   * - signal slew, worst at SS, against 130 ps (B0) or 180 ps (A0)
     - 121.8 ps
     - 153.5 ps
   * - port registers' clock arrival at SS
     - 38.8 ps from the mean
     - 41.2 ps
   * - register clock-pin slew at TT
     - 45.2 ps
     - 45.2 ps
   * - IR drop
     - 1.51% VDD, 1.58% VSS
     - 1.51%, 1.58%
   * - power, workload at TT
     - 95.01 mW
     - 94.98 mW
   * - cell area
     - 10,396.3 µm²
     - 10,350.7 µm²
   * - hold buffers
     - 5,518, 5.42%
     - 5,273, 5.20%

The summary with drop maps is ``runs/b0/signoff_summary.rst``, the five worst
paths of each mode ``runs/b0/worst_paths_*.txt``, and the hold buffers by
region ``runs/b0/hold_buffers.txt``. ``make views-b0`` built and read back
every B0 view (``doc/integration.rst``, Revision B0).

.. image:: r09_b0_final.png

Release bars
------------

In the same clone at commit 16f355a, with the B0 figures committed,
``signoff run signoff/taipan_tex.toml -j 7 --release`` and ``signoff run
signoff/taipan_tex_b0.toml -j 7 -D a0=build/flow -D b0=build/b0 --release``
ran side by side (about 27 minutes) and gave ``SIGNOFF PASS`` for
``taipan_tex`` (29 checks, the record among them: 20 of 20 figures equal to
those recorded) and for ``taipan_tex-b0`` (30 checks, 20 of 20 figures).
Excerpt: ``runs/r09_release.txt``.

B0 rebuilt at commit 3b44c90
----------------------------

Commit 3b44c90 moves the B0 sessions' platform LEFs and marker-report
parsing into one shared file (``flow/scripts/b0_layout.tcl``) and drops the
Liberty and SDC that the route session loaded without using them; commit
3b9d958 (before it) changed a comment in ``flow/scripts/b0_eco.tcl``. Both
change B0's inputs, so ``make signoff-b0 THREADS=10`` in the same clone built
B0 again from A0's database: the same 424 changed cells, the same three
route attempts (1,926 s) with the same marker counts, and a ``final.def`` and
``final.v`` equal byte for byte to those of the signed-off build (the GDS
differs in its header's date only). Every own script passed again.

The sign-off command within that ``make signoff-b0`` (commit 3b44c90, no
``--record``) gave ``SIGNOFF PASS`` for ``taipan_tex-b0``, 30 checks passed,
the record among them with 20 of 20 figures equal to those recorded.
