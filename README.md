# Taipan-TEX

Taipan-TEX is one volume texture sampler slice of a scientific visualization
accelerator, in ASAP7. It takes trilinear sample requests from the ray-march
unit, translates each request's 8-voxel brick to a slot of an eight-bank brick
pool, gathers the eight corner voxels and returns one filtered FP32 sample per
cycle on a hit, at 1.06 GHz (943 ps) at the slow corner. Misses wait in a
128-entry replay queue while a walker fetches the brick from device memory.
The slice is flat: one level, `taipan_tex`, with 12 SRAM macros on an
L-shaped outline.

![Final layout of release 1.0.1 (B0, the layout of runs 9, 11, 13 and 14)](runs/layout.png)

## Release 1.0.1

Release 1.0.1 is revision B0 of `taipan_tex`, with revision A0 as its base.
Its A0 and B0 DEF files and netlists are release 1.0's byte for byte. It
differs from release 1.0 in three things, none of which touches the RTL,
the testbench or the constraints:

- The GDS holds only the kit's layers. Release 1.0 streamed the notch's
  placement blockage on 31/0, which is not in the kit's layer map and could
  land on a mask layer when a parent merges by layer number. It now stays
  out, and the L is drawn as one polygon on `BOUNDARY` (100/0) beside the
  die square on `DIEAREA` (235/0) (commit 6f0385f). The GDS read-back of
  `make views` fails on any other layer, and fails on release 1.0's GDS.
- The activity simulation (`make activity-sim`, in CI, commit 2823116)
  holds each of the 102 clock gates to its rule (plan, Clock gating) and
  takes each event counter across its bit-16, bit-17 and 2^32 carries. It
  fails on each of the three control mutants that the sign-off bench
  cannot kill (`make activity-faults`).
- The placement and clock-tree stages mirror cells in a fixed order
  (`flow/scripts/mirroring.tcl`, commit 63efac8). They called the placer's
  `optimize_mirroring`, whose order over nets of equal length follows object
  addresses, so the same placement gave three different clock-tree
  databases in four runs, and a clean rebuild (run 12) did not repeat
  release 1.0's layouts. `mirror_cells` is the same greedy pass with nets of
  equal length taken by net id, and gives release 1.0's placement and run
  9's clock-tree database, from which run 9's final DEF files and netlists
  came out equal to release 1.0's (`runs/r14_rebuild.rst`).

Run 14 is the release build: one `make signoff THREADS=10` from a clean
checkout of commit 63efac8 with an empty build folder. It built A0 and B0
and gave `SIGNOFF PASS` for `taipan_tex` (28 checks) and for
`taipan_tex-b0` (29 checks), with every own script passing, and its A0 and
B0 `final.def` and `final.v` are run 11's byte for byte (`make
release-compare`). Its `--record` left `runs/signoff.csv` unchanged, so its
figures equal run 11's and run 9's, from which the figures below come
(commits e70833b for A0's build, 889584f for B0's build and 2b07dbf for B0's
sign-off run, recorded in `runs/signoff.csv`). On run 14's build, `signoff
run signoff/taipan_tex.toml --release` gave `SIGNOFF PASS`, 29 checks, and
`signoff run signoff/taipan_tex_b0.toml --release` gave `SIGNOFF PASS`,
30 checks, each with its 20 recorded figures equal (`runs/r14_rebuild.txt`),
and `make views` and `make views-b0` passed every read-back. Since run 14,
only the opening comment of `flow/scripts/mirroring.tcl` has changed in a
stage input; placement and clock tree run again with it gave run 14's
databases byte for byte (`runs/r14_rebuild.rst`).

Run 13 (commit dc01777) had streamed the new GDS on a copy of run 11's
build folder and signed it off in the same way, with the release bars and
views (`runs/r13_release.rst`). Run 12, the clean rebuild before the
mirroring change, signed off both revisions with other layouts (A0 setup
+32.0 ps and hold +2.5 ps, B0 setup +25.6 ps and hold +0.5 ps) in two make
calls, and is not a release. Release 1.0's records are
`runs/r11_release.rst` and `runs/r09_route.rst`, with summaries, drop maps
and worst paths in `runs/a0/` and `runs/b0/`.

- **A0** (`signoff/taipan_tex.toml`): `SIGNOFF PASS`, 28 checks passed.
  RTL freeze stands at commit ae07104 with one change for the rtl check's
  report (commit a07045d, plan, RTL freeze).
- **B0** (`signoff/taipan_tex_b0.toml`), the ECO on A0's routed database that
  raises hold uncertainty to 10 ps and lowers the signal slew limit to
  130 ps: `SIGNOFF PASS`, 29 checks passed, `frozen` among them (clock tree,
  logic, ports, pins and outline against A0), with 424 of A0's instances
  changed (0.58% against 2%).
- The hand-off views of both revisions build and read back (`make views`,
  `make views-b0`, `doc/integration.rst`).
- `signoff/pending` is empty.

Open: three control mutants survive the sign-off bench within the bars
(the activity simulation covers them), and the weaknesses below are listed.
No target is missed.

## Targets and results

| Target | Specification | A0, runs 9, 11, 13 and 14 | B0, runs 9, 11, 13 and 14 | Source |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 28 ps uncertainty | 943 ps, slack >= 0 | +30.9 ps | +22.7 ps | sign-off |
| Hold, every mode and corner | A0 5 ps, B0 10 ps uncertainty (30 ps between clocks in B0) | +1.8 ps at FF | +0.8 ps at FF | sign-off |
| Hit throughput | one sample per cycle | 1000 samples per kilocycle | the same | sign-off bench |
| Hit latency | at most 22 cycles | 21 cycles | the same | sign-off bench |
| Signal slew | A0 180 ps, B0 130 ps | worst 153.5 ps at SS | worst 121.8 ps at SS | sign-off |
| Register clock-pin slew at TT | 60 ps (sign-off command) | 45.2 ps | 45.2 ps | sign-off |
| Clock-net slew | 100 ps at every tree pin | 83.6 ps at SS | 83.6 ps at SS | own check |
| Port registers' clock arrival | within 5% of the period of the mean | 41.2 ps at SS, 0 of 550 over 47.15 ps | 38.8 ps at SS | sign-off |
| Clock insertion at SS | (plan: SRAMs early, domains matched) | `clk` mean 499.5 ps, spread 68.2 ps; `axi_clk` mean 501.9 ps | `clk` 497.1 ps, spread 65.4 ps; `axi_clk` 501.9 ps (tree frozen) | own check |
| SLVT share of cells | at most 28% | 0% | 0% | own check |
| Hold buffers, share of cell area | A0 6%, B0 8% | 5.20% (5,273) | 5.42% (5,518) | own check |
| Instances changed by B0 | at most 2% of A0's | (measured on A0: 0.04%) | 0.58% (424: 419 added, 5 resized) | own check |
| Frozen in B0 | clock tree, SRAM placement, function | | unchanged | sign-off `frozen`, `equiv`, `rtl`; own check |
| Starting utilization | 52% of the L at RTL freeze | 51.72% | | own check |
| Die area (bounding box) | at most 60,025 µm² (outline at RTL freeze) | 60,025 µm² (S = 245 µm) | the same | sign-off |
| Routing layers | signals M2 to M7, M8 and M9 power | routing check passes | routing check passes | sign-off |
| Static IR drop | at most 3% per rail | 1.51% VDD, 1.58% VSS | 1.51% VDD, 1.58% VSS | sign-off |
| Power, workload at TT | (reported) | 94.98 mW | 95.01 mW | sign-off |
| Cells | about 50,000 placed | 63,503 synthesised, 72,819 after routing (plan, Floorplan) | cell area 10,396.3 µm² against A0's 10,350.7 | sign-off |
| Registers proved against the RTL | every register | 10,760 of 10,762, 2 on random runs | the same | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | pass | sign-off |
| Coverage | 90% of lines and branches | 99.46% of lines, 98.81% of branches, no exclusion | the same bench | sign-off |

The run table is `runs/index.rst`.

## What is needed

- `signoff`, the sign-off command installed on this machine, which judges
  every level. Only its `SIGNOFF PASS` counts as signed off.
- Yosys with `read_slang`, OpenROAD, Verilator 5 (5.046 here, first on the
  `PATH`; Debian's 5.032 stops on the RTL with `BLKANDNBLK`), Icarus
  Verilog, KLayout and
  the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`,
  used where they lie.
- Python 3 with docutils for the documents (`.ci/run` installs it), and
  rumur from Debian's packages (`apt-get install rumur`) for `make model`,
  which runs outside CI.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-check, case files, sign-off of lock, design, bench, coverage and mutants, the activity simulation and its planted faults, the flow through global placement, the early sign-off run and the documents |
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
| `make release-compare` | compares the build's A0 and B0 final DEF and netlist with release 1.0's, byte for byte, from the sums in `runs/release_1_0.sha256`; fails on any difference |
| `make activity-sim` | an RTL simulation that holds every clock gate to its rule (plan, Clock gating), prints each gate's open fraction, and presets each event counter below its carries and reads it over AXI4-Lite |
| `make activity-faults` | the same check on three copies of the RTL, each with one planted fault; passes only if each copy fails |
| `make model` | the Murphi models of the miss protocol (outside CI) |
| `make docs` | the documents in `doc/` as HTML |

`THREADS` (default 8) pins the thread count. At ten threads, runs 9, 11
and 14 gave the same DEF files and netlists (run 14 from a clean checkout
after the mirroring change); other thread counts were not compared.
`HEAVY_PREFIX` goes in front of the memory-heavy stages (A0's detailed
route and routed ECO, B0's route and rule check), for example
`flock /some/lock`, so that two of them never share the machine. A
sign-off run is not under it and took up to about 14 GB at five jobs, so it
must not run beside one of those stages either (in run 12, B0's rule check
was killed for memory beside one). Each stage reruns when the content of its
inputs changes. `build/` may be a link
to a cache folder. From an empty build folder, `make signoff THREADS=10`
took 3 hours 14 minutes on 15 cores with 47 GB of memory, the router
peaking at 32.1 GB (run 11, `runs/r11_release.rst`); run 14 took 3 hours
16 minutes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module a file |
| `sim/` | simulation models of the three SRAM macros and the clock gate |
| `tb/` | the self-checking testbench, and the activity simulation's testbench (`tex_activity_*`) |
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
  (run 7's record). For the nine changed cells of runs 9 and 11 that cost
  46 to 48 minutes at ten threads and a router peak of 32.1 GB (run 11), so
  two detailed routes must not run side by side, nor a sign-off run beside
  one.
- A0's routed ECO (`flow/scripts/eco.tcl`) reads its SDC before the
  parasitics, so its port budgets take another reference register than
  sign-off does; B0's ECO showed that this can hide 7 ps of hold on input
  paths. A0 passes sign-off, but its ECO's own view of the port paths is not
  sign-off's. It is left as it ran, since a change would change the
  layouts, which release 1.0.1 holds to release 1.0's.
- B0 routes only its own nets by holding every other net as special wires
  in a session read from DEF, then splicing A0's wires back (plan, Revision
  B0). The router's rule check on the spliced layout judges only markers
  between a routed net and another net; 46 markers that name one routed net
  alone and 609 that name only kept nets were counted on run 9's B0 and left,
  since the sign-off command reports none of them. One marker between two
  routed nets was left to the sign-off command, which passed it.
- The routed ECO judges clock-leaf slew on the highest slew over the loaded
  corners, not at TT alone as the sign-off command does; its 56 ps threshold
  leaves room for the difference.
- The tree's balancing added 191 delay stages and about 130 ps of insertion
  in run 8. Clock power (7.9 mW in run 9's B0) was not measured apart from
  the sign-off's total.
- Three control mutants survive the sign-off bench, which may not reach
  inside the design: 92 (bit 17 of the walk counter stuck at 0, which no
  bench case reaches, since it would take 131,072 walks), 98 (the enable of
  the sample-path clock gate `u_sample_path.g_gate[8]` stuck at 1) and 106
  (the enable of `u_address_unit.u_gate_3` stuck at 1). A gate held open
  changes power, not function. The own activity simulation
  (`flow/checks/activity_sim.py`, `make activity-sim`) covers all three:
  with each planted in a copy of the RTL it fails (`make activity-faults`),
  for 98 and 106 at the gate, open in all 27,876 cycles and against its rule
  in 26,050, and for 92 in the counter round that carries bit 16 into 17.
  The sign-off command still counts them as survivors (17 of 20 against the
  bar of 14), so the sign-off figures are unchanged.
- The activity simulation's rules for the sample-path stages, the address
  unit, the replay and result buffers, the walker and the memory port read
  the same valid bits, pointers and states that drive the gates' enables. A
  tied or miswired enable fails it, but a wrong valid bit that feeds both
  does not. It applies the first reset only, with both reset ports together,
  and holds `scan_en` at 0. Its testbench repeats the sign-off bench's port
  declarations, AXI4-Lite tasks and case reading, since the sign-off bench is
  held as it stands.
- Two data registers load on the free-running clock in every cycle, the
  address unit's per-volume sizes (`scale_q`, 528 flops) and the pool's
  fill staging register (`beat_data_q`, 128 flops). Their clock power was not
  measured apart from the total.
- A rebuild repeats the release by test, not by proof. Run 14 repeated
  release 1.0's DEF files and netlists from a clean checkout at ten
  threads, after the mirroring change. Other tool steps may also follow
  object addresses: the pull request that describes the mirroring order
  names the repair tool's buffer list, sorted on input capacitance alone,
  as another. Only the mirroring was seen to differ between runs 9, 11
  and 12, and only ten-thread runs on this machine and this OpenROAD (26Q2)
  were compared. `make release-compare` tells whether a build repeats the
  release.
- The clock tree stage writes its branch lists
  (`reports/cts_clock_branches.txt` and `cts_clock_branches_before.txt`) in
  an order that changes from run to run; run 11's held the same 966 lines
  as run 9's in another order, and run 14's the same lines again. Every
  other report repeated byte for byte. Run 14 rebuilt A0 with the mirroring
  change alone, so that any difference in its result would point to that
  change; the sort waits for the next change to the clock-tree stage.
- The SRAM cells in the hand-off GDS are empty, as the kit gives them.
- Some code is written twice: the delay-cell patch of the routed ECO in
  `flow/scripts/eco.tcl` and `flow/scripts/b0_eco.tcl`, and the map drawing
  in `flow/scripts/layout_image.py` and `flow/scripts/signoff_summary.py`.
  Both A0 files are inputs of the A0 stages, so sharing the code reruns
  them; it was kept out of run 14 for the reason given for the branch
  lists. The fallback for escaped net names (find the name, then
  without backslashes) is written in `flow/scripts/b0_route.tcl` and
  `flow/scripts/b0_route_prep.tcl`; the deeper fix is to write every name
  list in the DEF session's spelling.
