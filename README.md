# Ecru-PRC precoder slice

`precoder` is the downlink precoder slice of a time-division massive-MIMO radio unit: one flat ASAP7 block at 850 MHz that takes eight layer symbols a subcarrier on a 32-bit AXI4-Stream, multiplies them in eight complex multiply-accumulate lanes by weights held in a double-buffered memory of ten SRAM macros, and sends one subcarrier for eight antennas every 8 cycles on a 256-bit stream. A write path calibrates incoming weights with coefficients that a recursive-least-squares engine tracks from coupling captures, which arrive on a 491.52 MHz calibration clock into a two-clock capture buffer. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip team's notes are in `doc/integration.rst`, and the design review is `doc/design_review.rst`.

![Routed layout of the precoder](doc/img/precoder_routed.png)

The picture shows the signed-off database of run route-8, release 1.3 (the power-only M8 and M9 mesh left out): the north row of five 256x128 macros, the south row of five 256x64 macros, the capture buffer in the south-west corner, the north-east keep-out, and the routed cells between them (`scripts/picture.py`).

## Status

Release 1.4 is being recorded: run route-9 (`runs/route-9.rst`), one `make signoff RECORD=1 RELEASE=1 THREADS=12` from an empty build folder in a fresh clone of commit `55eff70`, gave **SIGNOFF PASS** in its recorded run (29 passed, `lock` included) with setup +22.5 ps at SS (route-8: +2.2) and FF hold +1.80 ps (route-8: +9.8). Its release run was still running when this was written; until its verdict is recorded in `runs/release-1.4.rst`, release 1.3 below is the signed-off release, and the table's figures are route-8's.

Release 1.3 is **signed off** by run route-8 (`runs/route-8.rst`, `runs/release-1.3.rst`, tag `v1.3`), built from an empty build folder in a fresh clone beside the locked files on the inputs of commit `e1c6abf`: `make signoff RECORD=1 RELEASE=1 THREADS=12` ran synthesis to the ECO stage, its sign-off step stopped at once because that commit's Makefile passed `--record` and `--release` together, and `make signoff-run RECORD=1 RELEASE=1 THREADS=12` (commit `9b23c69`, which runs them one after the other) then ran the sign-off steps on the same ECO stage output. The recorded run gave **SIGNOFF PASS** (29 passed, `lock` included), the release run **SIGNOFF PASS** with 30 passed (`lock` and `record` included), and all 9 steps of the project checks passed. From the empty folder to the last check took 5 h 42 min. Every figure in the table below is route-8's unless a row names another run; `runs/signoff.csv` holds them. Main differs from `v1.3` only in that reuse check of `scripts/gate_activity.sh`, which no figure of the release depends on. Release 1.2 (run route-7, tag `v1.2`) stays buildable at its tag.

Against release 1.2 the clock tree is rebuilt by plan and hold is repaired at its causes (`runs/release-1.3.rst`): FF hold +9.8 ps (route-7: +2.25), 2,611 hold cells (5,967), mean insertion delay 427.8 ps at SS (459.0), no clock pin over the 100 ps clock-path limit (route-7 had 78 over it), 108,612 placed cells (111,962). Setup is +2.2 ps (+20.1) on the bank-select path, which is the release's thinnest margin (see What is open).

The flow repeats at a pinned thread count: route-8's placement and tree databases are byte-identical to those that run tree-3 started from and built, its global and detailed routing ran as tree-3's did, and its signed-off layout draws the same picture byte for byte (`runs/tree-1.rst`, `runs/route-8.rst`).

## Targets

The table compares each target with its measured figure and names the run that gave it. Runs are described in `runs/README.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, `bench_subcarriers_per_us` | at least 106.0 | 106.33 | route-8 sign-off, bench on RTL | met |
| Bench on RTL, synthesized and final netlists | all runs pass | 14 of 14, 20 of 20 | route-8 sign-off, `bench`, `gatesim` | met |
| Coverage, lines and branches | 90% each | 98.6% and 98.0% | route-8 sign-off, `coverage` | met |
| Mutants, overall and control | 85% and 70% | 86.7% and 90.0% | route-8 sign-off, `mutants` | met |
| Equivalence, final netlist to synthesis and to RTL | proved | 6 of 6 and 7 of 7 | route-8 sign-off, `equiv`, `rtl` | met |
| Synthesized cells | at most 150,000 | 99,508 | route-8 sign-off, `size` | met |
| Placed cells against the plan | 115,000 within 20% | 108,612 | route-8 sign-off, `placement` | met |
| Outline | at most 44,114.0 um2 | 44,113.9 um2 | route-8 sign-off, `goals` | met |
| Setup, every mode and corner | 0 ps | +2.2 ps (func, SS) | route-8 sign-off, `slack` | met |
| Hold, every mode and corner | 0 ps | +9.8 ps (FF), +19.4 ps (TT), +16.4 ps (SS) | route-8 sign-off, `slack` | met |
| Port register skew, core_clk | 58.8 ps | 22.5 ps (SS), 17.6 (TT), 16.2 (FF) | route-8 sign-off, `clocks` | met |
| Port register skew, cal_clk | 101.7 ps | 4.4 ps (SS) | route-8 sign-off, `clocks` | met |
| Clock slew at typical | 60 ps | 26.8 ps | route-8 sign-off, `clocks` | met |
| Clock-path slew, every corner (constraints) | 100 ps | 84.3 ps at SS, 84.4 at TT, 88.6 at FF (all at `clkleaf_split_111110/A`), 0 pins over | route-8, `make clock-report`; sign-off `electrical` | met |
| Slew, capacitance, port buffers | clean | clean (worst slew 275.1 ps at SS at place13608/A, 253.8 ps at FF, against 320 ps), 0 ports without a buffer | route-8 sign-off, `electrical` | met |
| Routing, router's checker | 0 markers | 0 | route-8 sign-off, `routing` | met |
| LVS | clean | 7 of 7 items | route-8 sign-off, `lvs` | met |
| DRC | clean | 0 markers of the judged rules on the windows that the tool drew; 58,255 markers of rules that stock blocks break are not judged | route-8 sign-off, `drc` | met |
| Static IR drop, virus window at SS | at most 2.4% (15.1 mV) | VDD 1.53% (9.66 mV), VSS 1.96% (12.40 mV); times 1.25: 1.92% and 2.45% against 3% (estimate, macro power) | route-8 sign-off, `ir` | met |
| Virus power at SS | | 84.1 mW: macros 47.9 mW (estimate), internal 48.0, switching 14.1, clock tree 9.9, leakage 2.2 mW | route-8 sign-off, `power` | recorded |
| Virus against sustained cell power | at least 1.15 times | 1.442 | route-8, `scripts/power_ratio.sh` | met |
| Utilization | 54% at the start | 56.7% routed | route-8 sign-off, `placement` | met |
| Scan chains | 16 chains, every flop | 16 chains, 9,615 flops, shift simulation passes | route-8, `scripts/scan_shift.py` | met |
| Four-state reset | no unknown control output | none unknown | route-8, `make fourstate` | met |
| Hand-off views read back | ports match, model within 5 ps of flat | ports match; every input and output setup and hold check within 2.0 ps of flat timing (route-7: 1.1 ps); 280 checks are the model limits | route-8, `make check-views` | met |
| Flow time | one clean build to the last check within 6 h | 5 h 42 min at 12 threads, including about 6 min lost to the stopped first sign-off step, with two trials beside global and detailed routing | route-8 | met |
| CI time | about 20 min | 18.4 min (1,101 s), CI's own run of `bddb19d` | CI | met |

## What is open

- Bank-select setup margin. The worst setup path is the weight memory's bank select, `u_weight_mem/select_stage3[3]` to lane 4's `g_three.sum_ab[12]`, at +2.2 ps at SS (route-7: +20.1 ps; the clean rebuild of release 1.2: +5.6 ps). Its causes, read on the path: the select flop is an SDFHx1, 111 ps from clock to QN at 115 ps of slew into a three-level buffer tree of 193 loads (229 ps), and it is clocked 49 ps after lane 4's gated registers. The flow gives it no margin yet. Five SDFHx4 flops in its place, timed on the same routed layout and parasitics without legalizing or rerouting, gave the path +57.5 ps and the block +15.0 ps (`runs/route-8.rst`, section "Bank select"); trial launch-1, which sizes such flops at the tree stage (not committed), routed with setup +17.1 ps and the select path at +66.8 ps in the flow's own extracted view (route-8 there: +2.5 ps), but has had no ECO stage or sign-off.
- Hold cells: 2,611 remain (route-7: 5,967), most of them on scan hops between leaves (903) and behind port inputs (438). The flow's 15 ps hold repair margin stays (review row C1).
- The register tree still starts with BUFx24 delay buffers in series (about 175 ps at SS), which the tree builder adds to balance it against the clock gates' subtrees (review row C10).
- One gated subtree, `u_rls/g_state[4]`, lies +74.3 ps after the free registers at SS, and neighbouring leaves differ by up to 126.8 ps at SS.
- Port cells placed at their pins drift: six `weight_tdata` input cells stood 10 to 15 um from their pins after routing, so the ECO stage still moves them and reroutes their nets (review row C13).
- The global route stage's hold repair stops with ODB-1200 on some inputs (a fault of the repair command); the flow now runs hold repair with the adders' carry nets guarded, which took a database that stopped there through (review row C12). The fault itself is open upstream.
- No hardened block, fault case or frozen table applies, so `levels`, `faults` and `frozen` have nothing to judge.

## Known weaknesses

These were found by reading the design and its reports, or by runs, and no target fails because of them.

- The bank-select path has +2.2 ps of setup at SS (What is open). A chip that times the block flat with more pessimism than its sign-off should recheck it.
- Hold at FF is met by +9.8 ps (`runs/route-8.rst`); route-7 had 2.25 ps and route-6 6.84 ps. A top that times the block flat should keep some margin, at the layer stream's inputs in particular.
- The RLS update pipeline accepts one update every 2 cycles (specification, section 6.4), so each stage's multipliers are idle every second cycle. Sharing them between pairs of stages would save area, at the cost of the pipeline's simple schedule.
- The Liberty models carry no on-chip variation: OpenSTA sets the 5% derates aside while it writes them, and their output hold arcs are the late clock-to-output arcs. Against flat timing with derates, input setup reads up to 38.5 ps better on the model (run route-2's views). The chip should time hold at this block's outputs on its netlist.
- The macros have typical-only, abstract timing views and no power model. Their timing carries the SDC's 10% derate, their power is the specification's estimate, and every IR and power figure that includes them is an estimate. The power check counts the macros at 47.9 mW (the specification's 19.8 mW on top of their Liberty files' power), while the specification's section 9.4 scales the estimate by access rate to 5.5 mW, so the IR drop is pessimistic on the macros' share.
- One RC set of the kit serves SS, TT and FF extraction, so the three corners' parasitics are equal.
- The rebuilt clock tree has 19% more buffer area than route-7's and draws about 1 mW more under the virus (`runs/route-8.rst`, Clock tree), mostly in repeaters, macro and gate tap buffers and the smaller clusters' leaf buffers.
- The ECO stage reroutes the nets of six drifted port cells on every build (review row C13), about an hour of the flow time.
- Up to tag `v1.3`, `scripts/gate_activity.sh --reuse` (used by the power ratio) took any SAIF that it found in its folder when the window matched, without checking which database had written it: run tree-3, in a copied build folder, read a ratio of 1.411 from an earlier netlist's sustained activity, where route-8 from an empty folder read 1.442 (`runs/route-8.rst`). Main (after `v1.3`) reuses only files stamped with the database's sha1 and drops `--reuse` otherwise; release 1.3's figures do not depend on it, as route-8 started empty.

## Tools

The project needs the machine's `signoff` command (the sign-off judge; only its SIGNOFF PASS is a sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python (`$PYTHON_EXE`), and Python 3 with pytest and docutils, which `.ci/run` installs when they are missing.

## Use

The test command, which CI runs, is:

    make ci

It runs the flow through global placement at 8 threads (`make gp`: synthesis, the floorplan, global placement with the scan stitch, `build/precoder/lvt/gp.odb`). Beside the flow it runs the model's self-check, regenerates the bench vectors and compares them with the committed ones, runs `signoff run signoff/precoder.toml --only lock,design,bench,coverage,mutants` at `-j 6` and the four-state reset simulation. On the flow's database it runs `signoff run --early` and holds it to the floorplan and scan targets with `scripts/check_floorplan.py` and its bad cases. A step that fails or cannot run fails CI; only a project check with a row in `signoff/pending` prints OPEN instead, and it fails once it passes until the row is removed. CI times are listed in `runs/README.rst`.

The whole sign-off, which takes hours and runs outside CI, is:

    make signoff RECORD=1 RELEASE=1 THREADS=12

It rebuilds the layout from synthesis to GDS, runs the ECO stage on the routed database (`make eco`, `flow/eco.tcl`: repair of what the routed, extracted layout still violates, rerouting of the nets around each changed cell and of nets split on their own pin, fill and the final views; with nothing to change it writes the routed database unchanged), regenerates the supply sources under the bumps, and runs `signoff run signoff/precoder.toml` in both modes on the ECO stage's output. `RECORD=1` writes the run's figures into `runs/signoff.csv`; `RELEASE=1` applies the release bars, under which `lock` compares the project with the locked files beside the checkout. Beside the sign-off command it runs the project checks that need nothing from it (`scripts/signoff_checks.sh VARIANT THREADS beside`: the routed-layout check and its bad case, the scan shift simulation through every chain of the final netlist, the four-state reset simulation, the timing views and the virus activity), and after it the rest (`after`: the IR map of the sign-off's drop, the views' read-back check and its bad case, and the virus against sustained power ratio). A check listed in `signoff/pending` prints OPEN with its reason. `make clock-report` and `make hold-report` report the clock tree (cells, insertion delay, gated subtree and neighbouring-leaf skew, worst slew by level, at SS, TT and FF) and the hold cells by cause of a finished run.

The hand-off views are built by

    make views VARIANT=lvt_eco

into `build/precoder/lvt_eco/views/`: the routed GDS (`precoder.gds`, macros as empty cells), the LEF abstract (`precoder.lef`), Liberty models in functional mode at SS, TT and FF (`precoder_SS.lib` and so on, each written in an OpenROAD session of its own with only that corner loaded), the final netlist (`precoder.v`), SPEF at each corner, the SDC of each mode with propagated clocks, the virus activity (`precoder_virus.saif`) and the IR map's data and pictures. `make check-views` reads them back and `make check-views-case` shows it failing on an abstract with a pin removed. `doc/integration.rst` describes the views for the chip team.

Other targets: `make model` (vectors and model tests), `make bench`, `make synth`, `make floorplan`, `make gp`, `make place`, `make cts`, `make route`, `make final`, `make eco`, `make check-floorplan ODB=...`, `make scan-shift ODB=...`, `make fourstate`, `make power-ratio`, `make activity`, `make ir-map`, `make picture`, `make bumps`, and `make do-STAGE` to run one flow stage on an existing build (`do-cts`, `do-grt`, `do-5_2_route`, `do-finish`, `do-gds`). The variant `lvt` is the project's configuration and `lvt_eco` its ECO stage; `base` keeps the first placement's RVT-only synthesis. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.
