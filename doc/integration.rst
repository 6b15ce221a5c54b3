Taipan-TEX integration
======================

Taipan-TEX is one volume texture sampler slice, delivered as a flat hard
block of ASAP7 standard cells and 12 SRAM macros on an L-shaped outline. The
chip places 64 of them. Each slice abuts the ray-march unit, which sits in the
slice's notch, and reaches device memory and the AXI4-Lite bus from its south
and west edges. These notes give what a parent needs in order to place, clock,
reset, constrain, power and check the block, and say what each hand-off view
was built from.

Revisions A0 and B0 of the RTL as changed at 9ff2f9e are signed off by run
23 (SIGNOFF PASS for A0 and for B0's third build), and the speed grade by
run 24. ``make views`` builds A0's views and ``make views-b0`` B0's, from
each revision's database and SDCs (section Hand-off views); both were built
from run 23's databases, B0's from its third build.
``make views-1200`` built the speed grade's views from run 24's layout.
Release 1.1's views, of the RTL before that change, were built from runs 9,
11, 13 and 14 and from the grade's run 20.

Outline and pins
----------------

The outline is a square of side S = 245 µm, origin at its southwest corner,
whose northeast quarter (x and y from 122.5 to 245 µm) is the notch. The
notch belongs to the ray-march unit and holds no cell, wire, pin or supply
strap of the block. The L covers 45,019 µm².

Every signal pin lies on the edge of the L and reaches 0.5 µm into the block
(the AXI4-Lite, reset and scan pins 0.084 µm). The figures below are read from
the LEF view.

.. list-table::
   :header-rows: 1
   :widths: 24 34 8 8 26

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (µm)
   * - west (x = 0)
     - ``axil_*`` (112), ``rst_n``, ``axi_rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 147
     - M4
     - y 99.4 to 155.0
   * - west (x = 0)
     - ``clk``, ``axi_clk``
     - 2
     - M4
     - y 121.5 and 123.5
   * - south (y = 0)
     - ``fill_*`` (130), then ``mem_*`` (66)
     - 196
     - M5
     - x 66.6 to 120.4
   * - horizontal notch edge (y = 122.5)
     - ``req_*``
     - 130
     - M5
     - x 124.7 to 184.3
   * - vertical notch edge (x = 122.5)
     - ``res_*``
     - 50
     - M4
     - y 124.8 to 152.2

The request and result pins face the ray-march unit across the notch edges,
near the inside corner, so the neighbour's pins should be placed opposite
them. The block routes signals on M2 to M7 and carries power on M8 and M9.
The LEF closes M1 to M9 over the whole L, so a parent routes nothing across
the block below the bump layer, and every layer is free over the notch.

How the L appears in each view:

- LEF. ``SIZE 245 BY 245`` is the bounding square, since a LEF macro has a
  rectangular size. The L is given by the obstructions, two rectangles on each
  of M1 to M9 (the west leg, 0 to 122.5 by 0 to 245, and the south-east
  rectangle, 122.5 to 245 by 0 to 122.5), and no obstruction, pin or strap
  lies in the notch. A LEF 5.8 ``POLYGON`` in ``OBS`` would serve as well
  (OpenROAD reads it and splits it into rectangles), but plain rectangles need
  no LEF 5.8 reader.
- The parent's placer must be told that the ray-march unit may overlap the
  block's bounding square in the notch. The usual declaration of a
  rectilinear block, obstructions on the ``OVERLAP`` layer, cannot be used,
  because the ASAP7 technology LEF has that layer commented out. A chip
  technology LEF that defines ``OVERLAP`` can take the same two rectangles on
  it.
- GDS. The top cell holds the L as one polygon on the kit's ``BOUNDARY``
  layer (100/0), where the kit's own cells draw their outlines, and the
  bounding square on its ``DIEAREA`` layer (235/0). No mask shape lies in the
  notch, and every layer of the stream is one of the kit's (table below).
  Release 1.0 also streamed the notch's placement blockage, on 31/0, which is
  not a kit layer; from release 1.0.1 the blockage stays out of the GDS.

.. list-table:: Layers of the hand-off GDS
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Contents
   * - 1/0, 2/0, 7/0, 10/0 to 13/0, 16/0 to 18/0, 88/0, 98/0, 1/251, 3/251
     - front-end layers, only inside the kit's standard cells
   * - 19/0, 20/0, 30/0 to 90/0 (M1 to M9)
     - cell metal, signal routing, the power grid (M1 rails to M9 straps)
   * - 21/0, 25/0, 35/0 to 85/0 (V1 to V8)
     - vias, inside the via cells of the stream
   * - 40/251, 50/251, 90/251 and 40/2, 50/2, 90/2
     - pin shapes and labels of the ports (M4, M5) and supplies (M9)
   * - 19/251, 20/251
     - pin shapes inside the standard cells and via cells
   * - 100/0 (``BOUNDARY``)
     - the block's L in the top cell, and each standard cell's outline
   * - 235/0 (``DIEAREA``)
     - the 245 by 245 µm bounding square, in the top cell only

The SRAM macros are empty cells, as the kit gives them, for the chip's
merge to fill.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source
   * - ``clk``
     - 943 ps (1.06 GHz)
     - chip clock controller
   * - ``axi_clk``
     - 1,886 ps (530 MHz)
     - the same controller, ``clk`` divided by two

Every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``, on
every second ``clk`` edge, with no phase offset. The SDC creates both clocks
on their ports with a common origin, so every path between them is timed as a
synchronous path. There is no asynchronous clock or input.

As a chip integration requirement, the skew between the ``clk`` and
``axi_clk`` ports must stay within 20 ps at every corner. The block's SDC
adds those 20 ps to the uncertainty of every path between the clocks (48 ps
setup, 25 ps hold in A0), so a parent that delivers more skew breaks timing
that the block was signed off with.

The block's own trees start at the clock pins. The parent balances its tree
against these insertion delays, measured when the SDCs are resolved (the mean
of the registers' arrivals, as sign-off computes it for the port budgets) and
written into the timing models (``min_clock_tree_path`` and
``max_clock_tree_path``, with no derate):

.. list-table:: Clock insertion, functional mode (ps)
   :header-rows: 1

   * - Clock
     - SS mean
     - SS model min to max
     - TT mean
     - TT model min to max
     - FF mean
     - FF model min to max
   * - ``clk``
     - 465.2
     - 383.9 to 483.6
     - 352.6
     - 293.5 to 368.6
     - 289.2
     - 242.5 to 304.0
   * - ``axi_clk``
     - 469.6
     - 449.0 to 468.7
     - 355.7
     - 340.4 to 356.2
     - 291.7
     - 278.9 to 293.1

The wide ``clk`` range holds the SRAM clock pins, which are taken from the
tree ahead of the register leaves, and the spread of the register leaves
themselves (67.7 ps at SS in run 8's own clock-tree check).

Resets
------

Both resets are active low and synchronous to their own clock. Each is
registered at its port and fanned out through a pipelined tree.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - all slice state in the ``clk`` domain, descriptors and counters
       included, but not the memory request register or the count of owed
       beats
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI4-Lite handshakes only
   * - both
     - 8 ``clk`` cycles of overlap
     - everything, the memory request and owed beats included

The port behaviour during and after each reset is in *Taipan-TEX interface*,
section Resets. Fill beats carry no identifier, so the memory path must follow
the block's rule for owed beats:

- It drops the slice's outstanding request, and every beat that it still
  owes, exactly when ``rst_n`` and ``axi_rst_n`` are both asserted, and keeps
  both under either reset alone.
- While both are asserted it accepts no request from the slice and sends it no
  beat.
- Two resets that overlap at all overlap for at least 8 ``clk`` cycles.
- After power-up, both resets are first asserted together, for at least the
  8 ``clk`` cycles of overlap. Only both together clear the memory request
  register and the owed-beat count, which otherwise keep their power-up state
  (a request with a random address and beat count, or beats owed that memory
  will never send).

Under ``rst_n`` alone the slice holds ``mem_valid`` and ``mem_data`` until its
pending request is accepted, then takes and discards every owed beat before it
issues a new request.

Port budgets
------------

Every port is registered inside the block. The budgets are the
specification's external delays, each counted from the mean clock arrival at
the block's registers, so they hold when the parent's registers at the other
end are clocked at that same arrival. The minimum external delay is 0
everywhere.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Inside the block
   * - ``req_*``, ``res_*``
     - ``clk``
     - 330 ps (the neighbour abuts)
     - 943 - 330 - 28 = 585 ps
   * - ``mem_*``, ``fill_*``
     - ``clk``
     - 470 ps
     - 445 ps
   * - ``axil_*``, ``axi_rst_n``
     - ``axi_clk``
     - 1,000 ps
     - 1,886 - 1,000 - 28 = 858 ps
   * - ``rst_n``, ``scan_*``
     - ``clk``
     - 470 ps
     - 445 ps

The block was closed with a ``BUFx2_ASAP7_75t_L`` driving every input, 8 fF
on every output, and 4 fF on ``req_ready``, ``res_valid`` and ``res_data``,
where the neighbour abuts. In shift mode every port has 3,000 ps of its
10 ns period.

Sign-off sets these budgets against the clock arrival at one reference
register, the one nearest the mean, which the timer reads late on max paths
and early on min paths. The hand-off SDC must stand alone, so each budget is
resolved into a plain number at each corner: the reference arrival is added to
an input delay and taken off an output delay. An SDC therefore holds for one
corner of one layout only.

.. list-table:: Reference arrivals, functional mode (ps)
   :header-rows: 1

   * - Clock
     - SS late, early
     - TT late, early
     - FF late, early
   * - ``clk``
     - 367.77, 316.81
     - 284.88, 242.89
     - 236.09, 203.52
   * - ``axi_clk``
     - 386.01, 333.30
     - 294.72, 254.72
     - 244.25, 211.33

For example, ``req_valid`` has ``-max 697.77`` and ``-min 316.81`` at SS. In
shift mode the ``clk`` reference differs slightly (368.88 and 317.82 ps at
SS), because OpenSTA passes no clock edge through a gate whose test enable is
held at 1, so the gated registers drop out of the mean.

Scan
----

The block has full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` on the west edge. Each chain stays in one clock domain, so no
shift path crosses between the clocks. The SRAM macros are not in the chains.

.. list-table:: Chains (run 8)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 14
     - ``clk``
     - 698 or 699
   * - 15
     - ``axi_clk``
     - 112

- Both clocks shift at 100 MHz (10 ns) from one origin, with ``scan_en`` held
  at 1. In functional mode ``scan_en`` is held at 0.
- Every clock gate's test enable is ``scan_en``, so all gates are open while
  shifting.
- Every scan flop is an ``SDFH``, whose only output is ``QN``, so each stage
  inverts the shifted bit. Patterns must follow each chain's polarity.
- ``scan_en`` must change only while the clocks are stopped between shift
  and capture, since it is held constant in both modes and no mode times it.

Power
-----

The supply pins are the block's M9 straps: ``VDD`` with ``USE POWER`` and
``VSS`` with ``USE GROUND``, running north-south over the L and stopping
short of the notch. The LEF gives each strap's rectangle.

We assume that the chip's bumps are 16 µm pads on a 40 µm pitch for each
rail, with VDD pads centred at 14 + 40k µm in x and y from the block's origin
and VSS pads at 34 + 40k µm, 27 pads of each rail inside the L. Each pad
connects to the M9 straps of its own net that it covers. No supply enters
from the block's edges. The straps are 1.6 µm wide on a 10 µm pitch for each
rail, so a bump array at another offset still finds straps of its net under
every pad.

The specification's static IR drop of 3% per rail (21 mV at the nominal
0.7 V) is the block's own, from the bump sites to its cell and macro pins. A
parent must therefore deliver the nominal supply at the bump sites above the
straps, and keep the drop of its own bumps, package and any grid that it puts
between the bumps and the straps out of those 21 mV. If the chip's budget is
3% in all, the parent must split it with the block, because the drops add,
and the block's share then shrinks below what it was designed for.

The sign-off power in the workload run is 95.0 mW (run 8), about 136 mA a
rail at 0.7 V. It rests on the kit's SRAM models, which are estimates.

Hand-off views
--------------

``make views`` builds the views of a revision from its final database folder
(``VIEWS_SOURCE``, default ``build/flow``) into ``VIEWS_OUT`` (default
``build/views/a0``), with the SDC of each mode from ``VIEWS_SDC_func`` and
``VIEWS_SDC_shift``. Content stamps follow the database, the SDC and the
scripts, so the views rebuild only when one of them changes. None of them is
committed.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - View
     - File
     - Built from
   * - GDS
     - ``taipan_tex.gds``
     - a copy of ``final.gds``
   * - LEF
     - ``taipan_tex.lef``
     - ``final.odb``: ``write_abstract_lef`` for the pins, then
       ``flow/scripts/views_lef.tcl`` puts in the L's obstructions
   * - netlist
     - ``taipan_tex.v``
     - a copy of ``final.v``, without supply pins and without filler, decap
       and tap cells
   * - SPEF
     - ``taipan_tex_SS.spef``, ``_TT``, ``_FF``
     - ``final.odb``, by ``flow/scripts/extract_spef.tcl`` with the platform's
       extraction rules and sign-off's cut resistances. ASAP7 has one set of
       rules, so the three files hold one extraction.
   * - SDC
     - ``func_SS.sdc`` to ``shift_FF.sdc``
     - ``sdc/func.sdc`` and ``sdc/shift.sdc`` by ``flow/scripts/views_sdc.py``,
       with the reference arrivals measured by
       ``flow/scripts/views_arrival.tcl`` on ``final.odb`` and the SPEF with
       that corner's Liberty alone. The flow-only branch for a free
       ``scan_en`` is dropped, the budgets are plain numbers, and
       ``set_propagated_clock`` is added.
   * - Liberty
     - ``taipan_tex_SS.lib``, ``_TT``, ``_FF``
     - the netlist and SPEF views with that corner's cell Liberty alone, one
       session a corner, by ``write_timing_model -library_name taipan_tex_SS
       -cell_name taipan_tex`` in ``flow/scripts/views_timing.tcl``, under
       ``func_SS.sdc`` (and so on) without its driving cells and loads

Notes on the timing models:

- They cover the functional mode only. Shift timing is checked with the shift
  SDC on the netlist and SPEF.
- ``write_timing_model`` counts a port's driving cell or load into every arc
  through that port (8 fF of load added 22 ps to every output arc at SS), and
  a parent would count its own again, so both are left out of the models'
  SDC. Inputs are therefore characterized with a sharp edge.
- The models hold no OCV derate and no clock uncertainty. Taking either out
  of the SDC left the SS model unchanged. The parent applies its own to the
  model's arcs, and the extra 5% that the block's SDC puts on the SRAM
  macros' delay arcs (10% in all) is not in the models. That derate leaves
  the macros' setup and hold checks at the view's 50 ps.
- Setup and hold at the inputs are single values a rise and a fall. Output
  delays are tables over the load, from 1.44 to 92.16 fF.
- The SRAM macros have a typical view only, so every model is an estimate at
  the macro paths.

Read-back
~~~~~~~~~

Each view is read back by a tool, and ``make views`` fails on an error. How
each check was seen to fail is in the run record *Own checks seen to fail*.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Read back by
     - Result (run 9's A0 database)
   * - GDS
     - ``flow/checks/views_gds.py`` in KLayout: one top cell, inside the
       square, 12 SRAM instances, no mask shape in the notch, the L alone on
       100/0 and the square alone on 235/0 in the top cell, and no layer
       outside the kit's layer properties and stream layer map
     - pass on run 13's A0 GDS, 41 layers (this form of the check is
       release 1.0.1's)
   * - LEF
     - ``flow/checks/views_lef.tcl`` in OpenROAD (``read_lef``): the L's area
       obstructed on M1 to M9, nothing over the notch, each port group on its
       edge, ``VDD`` and ``VSS`` on M9 with their use
     - pass: 525 signal pins, 149 west, 196 south, 130 and 50 on the notch
       edges, 24 ``VDD`` and 25 ``VSS`` straps
   * - netlist, SPEF, SDC
     - ``flow/scripts/views_timing.tcl`` in OpenROAD: the netlist linked to
       the cell Liberty, every net with a load annotated, the hand-off SDC
       read with no unmatched name. Its port and design slacks must equal
       those of the project's SDC on the database within 0.02 ps
     - pass, all six SDCs (at SS functional: setup +30.95 ps, hold
       +11.41 ps, worst input path +50.56 ps, worst output path +67.71 ps)
   * - Liberty
     - ``flow/checks/views_liberty.tcl`` in OpenROAD (``read_lef``,
       ``read_liberty``): a test top with one instance of the abstract, linked
       to the model without a warning, and setup and hold paths timed through
       the model from the inputs and to the outputs
     - pass, all three corners
   * - Liberty, the three corners together
     - ``flow/checks/views_corners.py``: every clock-to-output arc slower at
       SS than at TT, and at TT than at FF, so that no model carries another
       corner's delays
     - pass, 290 arcs; largest clock-to-output 1,036.5 ps at SS, 739.3 ps
       at TT, 571.5 ps at FF

``make views`` on run 9's A0 database (``build/flow`` of the clean clone, at
commit 889584f) took about 3 minutes with four sessions at a time. The sizes
below are run 7's, within 1% of run 9's (GDS 130.0 MB, LEF 82.7 kB, netlist
10.8 MB, SPEF 118.4 MB, Liberty 354 kB); run 9's times were 7 s for the GDS,
15 s for the LEF, 24 s for the extraction, 37 to 49 s to measure each SDC's
arrivals and 25 to 29 s to read it back, and 34 to 35 s for each model:

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Time to build and read back
   * - GDS
     - 129.7 MB
     - 10 s
   * - LEF
     - 81 kB
     - 21 s, and the check
   * - netlist
     - 10.7 MB
     - copy
   * - SPEF, each corner
     - 118.0 MB
     - 30 s, one extraction
   * - SDC, each mode and corner
     - 3.3 to 3.9 kB
     - 46 to 70 s to measure, 29 to 39 s to read back
   * - Liberty, each corner
     - 353 to 354 kB
     - 47 to 50 s, and the check

What was not done:

- The LEF was read by OpenROAD only, and the GDS by KLayout only. No parent
  was placed or routed against the abstract, so the notch overlap and the pin
  access through the obstructions are unproven.
- No parent has timed the block through the models against flat timing, so
  the models' error against the netlist is unmeasured.
- The timing models were written once a corner and compared with each
  other, not with a parent's flat timing.
- Hold inside the block has little room at FF: +1.3 ps in A0, +2.3 ps in
  B0 and +2.8 ps in the grade (sign-off, runs 23 and 24), over the hold
  uncertainty that the specification sets. The sign-off command's notes on
  this kit (``signoff help closing``, ASAP7 at 20,000 cells and more) give
  hold inside a block 4 to 6 ps worse under a parent's flat timing than in
  the block alone. Neither the models nor a flat run of this block have
  measured that here, so a parent that times the block flat may find hold
  misses inside it that the block's sign-off does not show.

Revision B0
~~~~~~~~~~~

The B0 views come from B0's database (``build/b0``) and SDCs
(``sdc/func_b0.sdc``, ``sdc/shift_b0.sdc``, with 10 ps of hold uncertainty
and the 130 ps slew limit) by ``make views-b0``, into ``build/views/b0``, and
are read back by the same checks. ``make views-b0`` on run 9's B0 database
(commit 2b07dbf) passed every read-back:

- GDS (130.3 MB) and LEF (82.7 kB, the same pins and straps as A0's: 525
  signal pins, 24 ``VDD`` and 25 ``VSS`` straps on M9);
- the six SDCs read back with the sign-off slacks (at SS functional: setup
  +22.74 ps, hold +13.42 ps, worst input path +51.37 ps, worst output path
  +68.59 ps);
- the three timing models, each linked in a test top, and every one of 290
  clock-to-output arcs slower at SS than at TT than at FF (largest 1,034.9,
  738.2 and 570.4 ps).

B0 changes no port, pin or strap: its LEF has A0's pins and straps and the
same size, in another order, and its netlist and SPEF differ by the B0 cells
and nets.

Run 11
~~~~~~

``make views THREADS=7`` and ``make views-b0 THREADS=7`` ran side by side on
run 11's databases (commit 2ced632, about 4 minutes each) and passed every
read-back: GDS, LEF, the six SDCs with the sign-off slacks, the three timing
models, and the corner order of the 290 clock-to-output arcs. Each view is
equal byte for byte to run 9's except the SPEF files, which differ in their
``*DATE`` line only, and the GDS files, whose bytes differ (612 bytes in
A0's, 816 in B0's) but which KLayout's layout comparison (``LayoutDiff``)
finds equal.

Run 13
~~~~~~

``make views`` and ``make views-b0`` (``VIEWS_JOBS=4``) ran on run 13's
build (commit dc01777, run 11's databases) and passed every read-back. Each
GDS holds 41 layers, all of them the kit's, with the L alone on 100/0 and
the die square alone on 235/0 in the top cell. Against run 11's views the
LEF, netlist, SDC files and SS models are equal byte for byte, the SPEF
files differ in their ``*DATE`` line, and the TT and FF models differ only
in the order of the four timing groups of ``rst_n`` (every pin's groups,
compared as sets, are equal).

Run 14
~~~~~~

``make views`` and ``make views-b0`` ran on run 14's build, the clean
rebuild of release 1.0.1 at commit 63efac8, and passed every read-back.
Against run 13's views the LEF, netlist, SDC files and all three timing
models are equal byte for byte, the SPEF files differ in their ``*DATE``
line only, and the GDS files are equal by KLayout's ``LayoutDiff``.

Run 23
~~~~~~

``make views`` and ``make views-b0`` (``VIEWS_JOBS=4``) ran on run 23's
build, the changed RTL's A0 and B0 (B0's second build, at f2bb177), after
the views' SLVT switch was mended for A0 and B0 (an empty ``VIEWS_SLVT``
had stopped ``views_arrival.tcl``). Every read-back passed: each GDS
(129.9 MB for A0, 130.2 MB for B0) has one top cell of 245 x 245 µm with the
L alone on 100/0, the die square alone on 235/0, no mask shape in the notch
and 41 layers, all the kit's; each LEF (82.7 kB) has the L's obstructions;
the six SDCs of each read back with the sign-off slacks; and each of the 290
clock-to-output arcs is slower at SS than at TT than at FF (largest 1,002.4,
719.2 and 559.3 ps for A0). These views replace run 14's, which belong to
release 1.0.1's layouts.

``make views-b0 THREADS=4`` ran again on B0's third build (f95c5fe), the
B0 that the flow now builds, and every read-back passed as above (GDS
130.2 MB; functional SDC at SS read back with setup +7.75 ps; largest
clock-to-output arcs 1,002.3, 719.2 and 559.3 ps at SS, TT and FF). These
replace the second build's B0 views.

Speed grade ``taipan_tex_1200``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade has A0's outline, pins, straps and macro places, and its own
layout and timing at 833 ps (``clk``) and 1,666 ps (``axi_clk``). Its views
come from ``build/g1200`` with ``sdc/func_1200.sdc`` and
``sdc/shift_b0.sdc`` by ``make views-1200``, into ``build/views/g1200``.
Its netlist and GDS use the kit's SLVT cells beside the LVT ones, so a
parent reads the SLVT LEF and Liberty of the platform as well.

``make views-1200 THREADS=4`` on run 24's layout, the grade of the changed
RTL (its fourth routed ECO, at f95c5fe), passed every read-back:

- GDS (132.7 MB), one top cell of 245 x 245 µm with the L alone on 100/0,
  the die square alone on 235/0, the 12 macros, no mask shape in the notch
  and no layer outside the kit's; LEF (82.7 kB) with the L's obstructions;
- the six SDCs read back with the sign-off slacks (at SS functional: setup
  +5.51 ps, hold +17.04 ps, worst output path +38.30 ps);
- the three timing models, and every one of 290 clock-to-output arcs slower
  at SS than at TT than at FF (largest 886.1, 632.4 and 495.4 ps).

These replace the views of release 1.1's grade (run 20), which belong to
the RTL before 9ff2f9e.
