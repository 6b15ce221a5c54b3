# Taipan-TEX

Taipan-TEX is one volume texture sampler slice of a scientific visualization
accelerator, in ASAP7. It takes trilinear sample requests from the ray-march
unit, translates each request's 8-voxel brick to a slot of an eight-bank brick
pool, gathers the eight corner voxels and returns one filtered FP32 sample per
cycle on a hit, at 1.06 GHz (943 ps) at the slow corner. Misses wait in a
128-entry replay queue while a walker fetches the brick from device memory.
The slice is flat: one level, `taipan_tex`, with 12 SRAM macros on an
L-shaped outline.

![Placed layout](runs/layout.png)

## Targets and results

Revision A0 is **signed off**: run 9, built from a clean clone with an empty
build folder, gives `SIGNOFF PASS` for `taipan_tex` with 28 checks passed
(`signoff run signoff/taipan_tex.toml --record`, `runs/signoff.csv`), and
every own script passes on its final layout and netlist. `signoff/pending`
holds no A0 row; it lists B0's misses with the figures of their last runs. The A0 figures below are run 9's (`runs/r09_route.rst`,
summary and worst paths in `runs/a0/`); the run table is `runs/index.rst`.
RTL freeze stands at commit ae07104 with one change for the rtl check's
report (commit a07045d, plan, RTL freeze).

Revision B0, the ECO that raises the hold uncertainty to 10 ps and lowers
the signal slew limit to 130 ps, is **not signed off**, and release 1.0 is
**not declared**. In run 9 the B0 ECO on A0's final database changed 417 of
72,819 instances (0.57% against 2%: 174 slew buffers, 5 resized, the rest
hold buffers), and the route of only the B0 nets, with every other net held,
came down to one short on M2 between a frozen clock net and the output pin
of a new slew buffer placed under its wire. With the clock nets' M1 and M2
shapes blocking the changed cells' placement (commit a2cf2be), the route of
765 nets reached no violation, but the router's rule check on the spliced
layout found 159 corner-spacing and end-of-line markers between new and kept
wires, which the router does not enforce against the held copies, and
freeing those nets does not converge. No B0 database exists, so B0's timing,
own checks, sign-off and views have not run. The next step is a repair route
on the spliced layout with only the clock nets held (plan, Revision B0;
`runs/r09_route.rst`, B0).

| Target | Specification | A0, run 9 | Source |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 28 ps uncertainty | 943 ps, slack >= 0 | +30.9 ps, every mode and corner | sign-off |
| Hold uncertainty | A0 5 ps, B0 10 ps (30 ps between clocks) | +1.8 ps at FF | sign-off |
| Hit throughput | one sample per cycle | 1000 samples per kilocycle | sign-off bench |
| Hit latency | at most 22 cycles | 21 cycles | sign-off bench |
| Signal slew | A0 180 ps, B0 130 ps | worst 153.5 ps at SS | sign-off |
| Register clock-pin slew at TT | 60 ps (sign-off command) | 45.2 ps | sign-off |
| Clock-net slew | 100 ps at every tree pin | 83.6 ps at SS | own check |
| Port registers' clock arrival | within 5% of the period of the mean | 41.2 ps at SS, 0 of 550 over 47.15 ps | sign-off |
| Clock insertion at SS | (plan: SRAMs early, domains matched) | `clk` mean 499.5 ps, spread 68.2 ps; `axi_clk` mean 501.9 ps | own check |
| SLVT share of cells | at most 28% | 0% | own check |
| Hold buffers, share of cell area | A0 6%, B0 8% | 5.20% (5,273) | own check |
| Starting utilization | 52% of the L at RTL freeze | 51.72% | own check |
| Die area (bounding box) | at most 60,025 µm² (outline at RTL freeze) | 60,025 µm² (S = 245 µm) | sign-off |
| Routing layers | signals M2 to M7, M8 and M9 power | routing check passes | sign-off |
| Static IR drop | at most 3% per rail | 1.51% VDD, 1.58% VSS | sign-off |
| Power, workload at TT | (reported) | 94.98 mW | sign-off |
| Cells | about 50,000 placed | 63,503 synthesised, 72,819 after routing (plan, Floorplan) | sign-off |
| Registers proved against the RTL | every register | 10,760 of 10,762, 2 on random runs | sign-off |
| B0 instances to touch, measured on A0 | at most 2% | 0.04% (19 hold endpoints at 10 ps, 10 nets over 130 ps) | own check |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.46% of lines, 98.81% of branches, no exclusion | sign-off |

The hand-off views of A0 build and read back (`make views`,
`doc/integration.rst`, run 8's database; run 9's were not built).

## What is needed

- `signoff`, the sign-off command installed on this machine, which judges
  every level. Only its `SIGNOFF PASS` counts as signed off.
- Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and
  the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
  used where they lie.
- Python 3 with docutils for the documents (`.ci/run` installs it), and
  rumur from Debian's packages (`apt-get install rumur`) for `make model`,
  which runs outside CI.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-check, case files, sign-off of lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off run and the documents |
| `make place` | synthesis, floorplan, power grid, scan, placement into `build/flow/` |
| `make route` | clock tree, global and detailed routing, then the routed ECO, which repairs slew, hold and setup on the extracted layout and routes the block again in detail |
| `make gds` | GDS and the final layout picture |
| `make backend-checks` | the project's own sign-off scripts on the final layout, side by side (`CHECK_JOBS`, default 8) |
| `make signoff` | A0 and then revision B0, each to GDS with its own checks, netlist simulations and sign-off run; every part runs and the target fails if any did (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make signoff-a0` | A0 alone: GDS, the own checks, the netlist simulations and `signoff run signoff/taipan_tex.toml` |
| `make b0`, `make b0-checks` | revision B0 from A0's final database into `build/b0/`, and the own checks on it |
| `make signoff-b0` | B0: `make b0`, `make b0-checks` and `signoff run signoff/taipan_tex_b0.toml` |
| `make views`, `make views-b0` | the hand-off views of A0 into `build/views/a0/` and of B0 into `build/views/b0/`, each read back by a tool |
| `make worst-paths`, `make signoff-summary` | excerpts of the five worst paths per mode, and the timing and IR summary with drop maps, from a finished sign-off run |
| `make model` | the Murphi models of the miss protocol (outside CI) |
| `make docs` | the documents in `doc/` as HTML |

`THREADS` (default 8) pins the thread count, so runs repeat exactly.
`HEAVY_PREFIX` goes in front of the memory-heavy stages (A0's detailed
route and routed ECO, B0's route and rule check), for example
`flock /some/lock`, so that two of them never share the machine. Each
stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file |
| `sim/` | simulation models of the three SRAM macros and the clock gate |
| `tb/` | the self-checking testbench |
| `model/` | the reference model, the case generator and the Murphi models |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py` |
| `sdc/` | constraints of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the project's own checks |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table and a record of each run that decided something |

## Known weaknesses

- The routed ECO of A0 routes every net again in detail, since routing only
  the touched nets among the old wires stopped on pins without access points
  (run 7's record). For run 9's nine changed cells that cost 46 minutes at
  ten threads and about 31 GB, so two detailed routes must not run side by
  side. Run 9's first call was ended by the out-of-memory killer when other
  work ran beside that ECO outside the lock.
- B0 routes only its own nets by holding every other net as special wires in
  a session read from DEF, then splicing A0's wires back
  (plan, Revision B0). The router's rule check on the spliced layout
  judges only markers that name a routed net; 666 markers naming only kept
  nets (clock nets under their non-default rule, port nets at the edge) were
  counted on run 8's first splice and left, as the sign-off command reported
  none of them.
- The routed ECO judges clock-leaf slew on the highest slew over the loaded
  corners, not at TT alone as the sign-off command does; its 56 ps threshold
  leaves room for the difference.
- The tree's balancing added 191 delay stages and about 130 ps of insertion
  in run 8. Clock power (7.9 mW in run 8) was not measured apart from the
  sign-off's total.
- Control mutant 92 (bit 17 of the walk counter stuck at 0) survives: no
  test takes a counter past 2^16, which would take 131,072 walks.
- The hand-off GDS carries the die-area marker (235/0) and the notch's
  placement blockage on 31/0, which is not an ASAP7 layer; the SRAM cells in
  it are empty, as the kit gives them.
- Run 9's A0 was built from a clean clone by `make signoff`, resumed once
  after the out-of-memory stop; its B0 half was run three more times by
  `make signoff-b0` as B0 faults were mended, and stopped without a B0
  database (`runs/r09_route.rst`). No single `make signoff` has run
  both halves through, and `make signoff` fails at its B0 half.
- B0's route among held copies does not converge: the router does not
  enforce corner spacing or end of line against special wiring, so each
  spliced layout carries new markers between new and kept wires.
- Some code is written twice: the delay-cell patch of the routed ECO in
  `flow/scripts/eco.tcl` and `flow/scripts/b0_eco.tcl`, and the map drawing
  in `flow/scripts/layout_image.py` and `flow/scripts/signoff_summary.py`.
  Both A0 files are inputs of the A0 stages, so sharing the code would
  rebuild A0; it waits for the next A0 run.
