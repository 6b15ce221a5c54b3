# Taipan-TEX

Taipan-TEX is one volume texture sampler slice of a scientific visualization
accelerator, in ASAP7. It takes trilinear sample requests from the ray-march
unit, translates each request's 8-voxel brick to a slot of an eight-bank brick
pool, gathers the eight corner voxels and returns one filtered FP32 sample per
cycle on a hit. Misses wait in a 128-entry replay queue while a walker fetches
the brick from device memory. The slice is flat: one level, `taipan_tex`, with
12 SRAM macros on an L-shaped outline.

The RTL changed at commit 9ff2f9e, in two rules of the replay path (plan,
RTL freeze). The layouts:

- **A0**, closed at 1.06 GHz (943 ps) at the slow corner, built from the
  changed RTL and signed off by run 23;
- **B0**, the ECO on A0's routed database with 10 ps hold uncertainty and a
  130 ps signal slew limit, built on run 23's A0 and signed off by run 23's
  third B0 build;
- **`taipan_tex_1200`**, the speed grade: the same RTL, macros, outline and
  pin edges, closed at 1.2 GHz (833 ps `clk`, 1,666 ps `axi_clk`) under B0's
  hold and slew rules, built from the RTL with its own clock tree, Vt mix
  and scan order (plan, Speed grade 1200), built from the changed RTL and
  signed off by run 24.

Release 1.1 (A0 and B0 of release 1.0.1, and the grade of runs 20 and 22)
rebuilds at commit d0e755a, the last before the RTL change, with `make
signoff` and `make signoff-1200`. `make release-compare`, which compares a
build's A0 and B0 with release 1.0's sums, belongs to those layouts and runs
at that commit. The new layouts need no ECO or metal patch of their own
beyond the flow's stages.

The release history is in [`CHANGES.rst`](CHANGES.rst), the run table in
[`runs/index.rst`](runs/index.rst), integration notes in
[`doc/integration.rst`](doc/integration.rst).

![Final layout of A0 on the changed RTL (run 23)](runs/r23_a0_final.png)

## Targets and results

All three on the changed RTL, sign-off's figures at eight threads. A0: run
23 (clean clone, built through d2a6412). B0: run 23's third B0 build, on
run 23's A0 at f95c5fe. The grade: run 24 (one clone continued from
9ff2f9e to f95c5fe). The last column says whether a figure is sign-off's or an own
check's. Sign-off calls setup at SS, the static IR drop and the workload
power estimates, since the SRAM timing views are typical only and the SRAM
power is assumed.

| Target | Specification | A0 (run 23) | B0 (run 23) | `taipan_tex_1200` (run 24) | Source |
| --- | --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 943 ps; grade 833 ps | +4.5 ps (estimate) | +7.8 ps (estimate) | +5.5 ps (estimate) | sign-off, recorded; estimate (SRAM timing view typical only) |
| Hold, every mode and corner | A0 5 ps, B0 and grade 10 ps uncertainty, 30 ps between clocks | +1.3 ps at FF | +2.3 ps at FF | +2.8 ps at FF | sign-off, recorded |
| Hit throughput | one sample per cycle; grade 1000 hit samples per kilocycle | 1000 | 1000 | 1000 (at 0.833 ns) | sign-off bench |
| Hit latency | at most 22 cycles | 21 cycles | 21 cycles | 20 cycles | sign-off bench |
| Signal slew | A0 180 ps, B0 and grade 130 ps | 143.2 ps at SS | 118.3 ps at SS | 126.7 ps at SS | sign-off |
| Clock-net slew at every tree pin | 100 ps at SS | 64.4 ps | 64.5 ps | 72.5 ps | own check |
| Port registers' clock arrival | within 5% of the period of the mean (grade 41.65 ps) | 39.5 ps at SS | 39.6 ps at SS | 22.7 ps at SS | sign-off |
| Clock insertion at SS, `clk` | (plan) | mean 496.9 ps, spread 67.3 ps | mean 497.2 ps, spread 67.5 ps (tree frozen) | mean 425.6 ps, spread 47.2 ps | own check |
| SLVT share of cells | at most 28% | 0% | 0% | 1.22% (880 of 71,989) | own check |
| Hold buffers, share of cell area | A0 6%, B0 8%, grade 6% | 5.03% (5,089) | 5.33% (5,416, 3,759 on scan inputs) | 1.71% (1,730, 101 on scan inputs) | own check |
| Starting utilization | 52% of the L | 51.71% | | 51.72% | own check |
| Die area (bounding box) | at most 60,025 µm² | 60,025 µm² | the same | the same | sign-off |
| Static IR drop | at most 3% per rail (grade: 3.4 and 1.14 mW macros) | 1.48% VDD, 1.60% VSS (estimate) | 1.46% VDD, 1.60% VSS (estimate) | 1.58% VDD, 1.62% VSS (estimate) | sign-off; estimate (SRAM power assumed) |
| Power, workload at TT | (reported) | 94.71 mW (estimate) | 94.73 mW (estimate) | 112.05 mW (estimate) | sign-off, recorded; estimate (SRAM power assumed) |
| Registers proved against the RTL | every register | 10,761 of 10,763, 2 on random runs | 33,746 of 33,748 compare points, 2 on random runs | 33,746 of 33,748 compare points, 2 on random runs | sign-off `equiv` and `rtl` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30, 17 of 20; 99.47% and 98.83% | the same bench and RTL as A0 | the same bench and RTL as B0 | sign-off |

## Closed and open

Closed:

- The replay-path rules of 9ff2f9e. With INVALIDATE written back to back,
  a queued miss now returns after one walk of its brick, and the request in
  the slot right behind a brick's last fill hole hits. The sign-off bench's
  runs `invalidate_repeat` and `fill_edge` fail on the RTL before the change
  and pass on it (15 runs, 4.6 s of simulation at 0.943 ns); both Murphi
  models check that a head starts at most one walk, which fails with the old
  invalidate rule (`make model`: 601,276 and 177,372 states, no error).
- A0 on the changed RTL (`signoff/taipan_tex.toml`): run 23, `make signoff
  THREADS=8` in a clean clone, `SIGNOFF PASS` (27 checks), every own check
  passing. Record: `runs/r23_mended_rtl.rst`; summary, drop maps and worst
  paths in `runs/a0/`.
- B0 on the changed RTL (`signoff/taipan_tex_b0.toml`): run 23's third B0
  build, on run 23's A0 at f95c5fe, `SIGNOFF PASS` (28 checks), every own
  check passing. B0's ECO reads A0's extraction again for every net whose
  pins its repairs left unchanged, with the nets that they made or changed
  on their placement estimates. Record: `runs/r23_mended_rtl.rst`;
  summary, drop maps, worst paths and hold-buffer places in `runs/b0/`.
- The speed grade on the changed RTL (`signoff/taipan_tex_1200.toml`): run
  24, `make signoff-1200 THREADS=8` in one clone continued from 9ff2f9e to
  f95c5fe, `SIGNOFF PASS` (27 checks), every own check passing, after four
  routed ECOs on one routed database. Record: `runs/r24_grade_grt.rst`;
  summary, drop maps, worst paths and own-check reports in `runs/g1200/`.
- Hand-off views of run 23's A0 (`make views`), of B0's third build
  (`make views-b0`) and of run 24's grade (`make views-1200`): every
  read-back passes (integration notes, Hand-off views).
- CI: `.ci/run` with an empty HOME and only the system's directories on
  the `PATH`, from a clean clone of 33ac133: 12 passed, 0 failed, in 17 min
  36 s at nice 10 beside the routes of B0 and the grade (A0's flow through global placement
  995 s and its early sign-off run 62 s in one lane; the other steps in the
  other). Later commits change documents and records only (`make docs`
  passes). CI leaves out the grade's placement, tree, routes, ECO, own
  checks, netlist simulations and full sign-off run, which `make
  signoff-1200` runs.

Open:

- The grade of run 24 and B0's third build were each built in a clone
  continued stage by stage, not in one call from a clean checkout of
  f95c5fe.
- Three control mutants survive the sign-off bench within its bars (17 of
  20 against 14); the activity simulation covers them (`make
  activity-faults`).
- No crosstalk is analysed (Known weaknesses).

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command (`.ci/run` installs what it needs and calls it): model, cases, sign-off of lock, design, bench, coverage and mutants, the activity simulation and its planted faults, A0's flow through global placement and its early sign-off run, the grade's lock, design, bench, synthesis and early run, the documents |
| `make signoff` | A0, then B0, each to GDS with its own checks, netlist simulations and sign-off run (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make signoff-1200` | the speed grade from RTL into `build/g1200/`, its own checks, netlist simulations and `signoff run signoff/taipan_tex_1200.toml` |
| `make release-compare` | the build's A0 and B0 final DEF and netlist against release 1.0's sums, byte for byte (release 1.0.1's layouts, at d0e755a) |
| `make views`, `make views-b0`, `make views-1200` | hand-off views (GDS, LEF, netlist, SPEF, SDC by mode and corner, Liberty at SS, TT and FF), each read back |
| `make worst-paths`, `make signoff-summary` | worst paths per mode and the timing and IR summary of a finished sign-off run (`FLOW_BUILD`, `SIGNOFF_NAME`) |
| `make activity-sim`, `make activity-faults` | the clock-gate and counter simulation, and its planted faults |
| `make docs` | the documents in `doc/` as HTML |

`THREADS` (default 8) pins the thread count; release 1.1's layouts were built at ten, runs 23 and 24 at eight.
`HEAVY_PREFIX` (for example `flock /some/lock`) goes in front of the
detailed routes, routed ECOs, B0's route and each build's checks and sign-off
run, so that two builds on one machine never hold them at once: a router
takes up to 32.5 GB. A stage reruns when its inputs' content changes;
`build/` may be a link to a cache folder.

## What is needed

- `signoff`, the sign-off command installed on this machine, which judges
  every level. Only its `SIGNOFF PASS` counts as signed off.
- Yosys with `read_slang`, OpenROAD, Verilator 5 (5.046, first on the
  `PATH`), Icarus Verilog, KLayout and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where they lie.
- Python 3 with docutils (`.ci/run` installs it); rumur from Debian's
  packages for `make model`, outside CI.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/`, `sim/`, `tb/`, `model/`, `tests/cases/` | RTL, macro and clock-gate models, benches, reference model and cases |
| `sdc/` | constraints: `func`, `shift` (A0), `func_b0`, `shift_b0` (B0), `func_1200` (grade; shift takes `shift_b0`) |
| `flow/` | Yosys and OpenROAD scripts (`scripts/` for A0 and B0, `grade/` for the grade's stages) and the project's own checks (`checks/`) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records, summaries, worst paths and pictures |

## Known weaknesses

- The grade's routed ECO was meant to route only the nets that its edits
  touch, but the installed router still takes every net through track
  assignment and its first iteration, so it costs about a full detailed
  route (plan, Routed ECO). It now makes one full-route attempt by
  default (1 h 20 min in run 22); laying only those nets needs B0's held
  special nets.
- No crosstalk is analysed, by the flow or by sign-off. The grade keeps the
  tree builder's double spacing only on its 66 clock root nets of 20 µm or
  more; the 920 shorter ones route at default spacing, which took its
  detailed route from 2 h 46 min (run 16) to 1 h 09 min (run 19).
- The grade's stage scripts in `flow/grade/` repeat much of A0's in
  `flow/scripts/`, so that no A0 or B0 stage input changed; a change to one
  must be made in both until A0's scripts take the grade's settings.
- A0's routed ECO routes every net again (47 to 53 min, up to 32.5 GB).
  Unlike B0's and the grade's, it does not read the routed extraction
  again after its repairs, so its hold repair and delay-cell rounds judge
  the nets that a repair re-estimated on their estimates (plan, Revision
  B0, ECO steps); A0's sign-off found no miss from it in run 23.
  A0's clock-tree branch lists come out in a run-dependent order (the
  grade's are sorted).
- B0 routes only its own nets from DEF and splices A0's wires back; its rule
  check judges only markers between a routed net and another net
  (`runs/r09_route.rst`).
- The routed ECOs judge clock-leaf slew on the highest slew over the loaded
  corners, not at TT alone as sign-off does.
- A rebuild repeats the release by test, not proof (run 14), at ten threads
  on this machine's OpenROAD.
- Hold inside the block keeps +1.3 to +2.8 ps at FF over the specified
  uncertainty, less than the 4 to 6 ps by which a parent's flat timing can
  read hold inside a block worse than the block alone (sign-off command's
  notes on this kit); not measured here (integration notes, What was not
  done).
- After a walk, an invalidate waits for the head's reissue, which needs a
  free result credit, so INVALIDATE can read 1 for as long as `res_ready`
  holds results back. No bench run holds an invalidate that way.
- The global-route stage falls back to routing every net when the installed
  router's incremental route stops with GRT-0228 (run 23's A0); the
  fallback's routes are not those that an incremental route would give.
- The SRAM cells in the hand-off GDS are empty, as the kit gives them.
- The activity simulation reads the valid bits that drive the gate enables,
  so a wrong valid bit feeding both passes it; it covers the first reset
  only, with `scan_en` at 0.
- Code written twice: the routed ECO's delay-cell patch (`flow/scripts/eco.tcl`,
  `b0_eco.tcl`, and the grade's `flow/grade/eco.tcl`), the re-read of the
  routed extraction with the changed nets on their estimates (`b0_eco.tcl`,
  `flow/grade/eco.tcl`), the map drawing
  (`flow/scripts/layout_image.py`, `signoff_summary.py`), and the fallback
  for escaped net names (`b0_route.tcl`, `b0_route_prep.tcl`,
  `flow/grade/eco_route.tcl`).
- Clock power (7.9 mW in run 9's B0) was not measured apart from sign-off's
  total, nor that of two data registers loaded every cycle on the free
  clock: the address unit's per-volume sizes (`scale_q`, 528 flops) and the
  pool's fill staging (`beat_data_q`, 128).
- The activity simulation's testbench repeats the sign-off bench's port
  declarations, AXI4-Lite tasks and case reading, as the sign-off bench is
  held as it stands.
