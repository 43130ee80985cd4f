# Ecru-PRC precoder slice

`precoder` is the downlink precoder slice of a time-division massive-MIMO radio unit: one flat ASAP7 block at 850 MHz that takes eight layer symbols a subcarrier on a 32-bit AXI4-Stream, multiplies them in eight complex multiply-accumulate lanes by weights held in a double-buffered memory of ten SRAM macros, and sends one subcarrier for eight antennas every 8 cycles on a 256-bit stream. A write path calibrates incoming weights with coefficients that a recursive-least-squares engine tracks from coupling captures, which arrive on a 491.52 MHz calibration clock into a two-clock capture buffer. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip team's notes are in `doc/integration.rst`, and the design review is `doc/design_review.rst`.

![Routed layout of the precoder](doc/img/precoder_routed.png)

The picture shows the signed-off database of run route-7 (the power-only M8 and M9 mesh left out): the north row of five 256x128 macros, the south row of five 256x64 macros, the capture buffer in the south-west corner, the north-east keep-out, and the routed cells between them.

## Status

Release 1.2 is **signed off** by run route-7 (`runs/route-7.rst`, tag `v1.2`): `make signoff RECORD=1 THREADS=12` of commit `d033957` gave **SIGNOFF PASS** (28 checks passed) on the ECO stage's output, and all 8 project checks passed. `signoff run --release` on the same database gave SIGNOFF PASS with 29 checks passed, `record` included (`runs/release-1.2.rst`). Route-7 ran in a copy of route-6's checkout and build folder moved to `d033957`, so make reused route-6's stages up to the routed database (route-6 was one `make signoff` of `2e94392` in an empty build folder, `runs/route-6.rst`). Every figure in the table below is route-7's unless a row names another run; `runs/signoff.csv` holds them.

Main (from commit `0dcd13d` on) carries the flow of release 1.3, which is **not signed off**: a clock tree rebuilt by plan (clock port buffers, clock gates at their registers, clusters of 12 within 20 um and a buffer every 50 um, macros clocked ahead of the registers that launch into them, gated subtrees brought to the free registers' arrival, one clock-path slew limit of 100 ps in both modes), hold repaired at its causes, a scan restitch by clock arrival that leaves no idle buffer, port cells at their pins from placement, the cause of the ECO router's DRT-1231 answered, stages that repeat byte for byte, and the project checks that need nothing from the sign-off run beside it. Its trials ran on run place-4's placement (`runs/tree-1.rst`, `runs/tree-3.rst`). Run tree-3 took main's flow (commit `2342db2` from global route on) from that placement through detailed routing, the ECO stage (whose routing ended clean in its first attempt) and the sign-off: **SIGNOFF PASS** with 29 checks passed (lock not applicable in its checkout) and all 9 steps of `scripts/signoff_checks.sh` passing. Against route-7 it has hold at FF +9.8 ps (+2.25), 2,611 hold cells (5,967), a mean insertion delay of 427.8 ps at SS (459.0), no clock pin over the new 100 ps limit (worst 84.3 ps; route-7 had 78 over it), and setup +2.2 ps (+20.1) on the bank-select path. It is not a clean build, since synthesis to placement are place-4's, so release 1.3 is not made and tag `v1.2` stays the signed-off release; the table below keeps route-7's figures. The stages now repeat: from the same inputs two tree stages wrote the same database, and two global route stages ran line for line alike (`runs/tree-1.rst`, review row C9).

## Targets

The table compares each target with its measured figure and names the run that gave it. Runs are described in `runs/README.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, `bench_subcarriers_per_us` | at least 106.0 | 106.33 | route-7 sign-off, bench on RTL | met |
| Bench on RTL, synthesized and final netlists | all runs pass | 14 of 14, 20 of 20 | route-7 sign-off, `bench`, `gatesim` | met |
| Coverage, lines and branches | 90% each | 98.6% and 98.0% | route-7 sign-off, `coverage` | met |
| Mutants, overall and control | 85% and 70% | 86.7% and 90.0% | route-7 sign-off, `mutants` | met |
| Equivalence, final netlist to synthesis and to RTL | proved | 6 of 6 and 7 of 7 | route-7 sign-off, `equiv`, `rtl` | met |
| Synthesized cells | at most 150,000 | 99,508 | route-7 sign-off, `size` | met |
| Placed cells against the plan | 115,000 within 20% | 111,962 | route-7, `scripts/check_layout.py` | met |
| Outline | at most 44,114.0 um2 | 44,113.9 um2 | route-7 sign-off, `goals` | met |
| Setup, every mode and corner | 0 ps | +20.1 ps (func, SS) | route-7 sign-off, `slack` | met |
| Hold, every mode and corner | 0 ps | +2.25 ps (FF), +13.3 ps (TT), +18.2 ps (SS); route-6: +6.84 ps at FF | route-7 sign-off, `slack` | met |
| Port register skew, core_clk | 58.8 ps | 26.1 ps (SS), 16.8 (TT), 12.9 (FF) | route-7 sign-off, `clocks` | met |
| Port register skew, cal_clk | 101.7 ps | 4.8 ps (SS) | route-7 sign-off, `clocks` | met |
| Clock slew at typical | 60 ps | 25.2 ps | route-7 sign-off, `clocks` | met |
| Slew, capacitance, port buffers | clean | clean (worst slew 291.3 ps at FF against 320, at a leaf buffer's input), 0 ports without a buffer | route-7 sign-off, `electrical` | met |
| Routing, router's checker | 0 markers | 0; the ECO router's own report ended at 0 | route-7 sign-off, `routing` | met |
| LVS | clean | 7 of 7 items | route-7 sign-off, `lvs` | met |
| DRC | clean | 0 markers of the judged rules on the windows that the tool drew; 58,655 markers of rules that stock blocks break are not judged | route-7 sign-off, `drc` | met |
| Static IR drop, virus window at SS | at most 2.4% (15.1 mV) | VDD 1.53% (9.65 mV), VSS 1.95% (12.31 mV); times 1.25: 1.92% and 2.44% against 3% (estimate, macro power) | route-7 sign-off, `ir` | met |
| Virus power at SS | | 83.4 mW: macros 47.9 mW (estimate), internal 47.3, switching 14.1, clock tree 8.9, leakage 2.2 mW | route-7 sign-off, `power` | recorded |
| Virus against sustained cell power | at least 1.15 times | 1.457 | route-7, `scripts/power_ratio.sh` | met |
| Utilization | 54% at the start | 57.2% routed | route-7 sign-off, `placement` | met |
| Scan chains | 16 chains, every flop | 16 chains, 9,615 flops, shift simulation passes | route-7, `scripts/scan_shift.py` | met |
| Four-state reset | no unknown control output | none unknown | route-7, `make fourstate` | met |
| Hand-off views read back | ports match, model within 5 ps of flat | ports match; every input and output setup and hold check within 1.1 ps (`layer_tvalid` input hold +0.5 ps, route-6: +5.1 ps); 280 checks are the model limits | route-7, `make check-views` | met |
| CI time | about 20 min | 20.3 min (1,220 s) on `a5883e6`; 19.6 min (1,173 s) on `5f3cf46` beside the release 1.2 run (4 jobs); 27.8 min (1,666 s) on `de3d942` beside route-6's flow | CI's own run of `a5883e6`; `.ci/run` on clean checkouts of `5f3cf46` and `de3d942` with an empty HOME | met |

## What is open

Release 1.2 meets every target and project check. Release 1.3 is open:

- No clean `make signoff` of main's flow has been run (run tree-3 started from place-4's placement and ran the stages one by one), and no release 1.3 is tagged. The clean run, its stage times against the 6-hour aim, and `signoff run --release` beside the locked files (so that `lock` passes in the record) remain to be done.
- The clock-path limit of 100 ps is in both modes' constraints from commit `0dcd13d` on. Run tree-3 met it at SS, TT and FF (worst clock pin 84.3 ps at SS); route-7's tree had 78 clock pins over it (worst 276.8 ps). A clean build has not been judged against it.
- Hold cells: route-7 holds 5,967 (3,733 on macro input pins, 1,347 on scan hops, 563 behind port inputs, 324 on functional paths). Run tree-3 signed off with 2,611: 1 on a macro input, 180 on macro read paths, 984 on scan hops, 438 behind port inputs, 1,008 on other functional paths. The scan hops between leaves and the port inputs are the classes left to cut. The flow's 15 ps hold margin stays (review row C1).
- The bank-select path (`u_weight_mem/select_stage3` to a lane's `g_three.sum_ab`) is the worst setup path of route-7 (+20.1 ps), of a clean rebuild of release 1.2 (+5.6 ps) and of run tree-3 (+2.2 ps, `select_stage3[3]` to lane 4); it has not been given more margin, and with the new tree it has almost none.
- Route-7's register tree starts with seven BUFx24 delay buffers in series, about 175 ps at SS, which the tree builder adds to balance it against the clock gates' subtrees; the rebuilt tree still has such delay buffers (review row C10).
- The global route stage's hold repair can stop with ODB-1200 on a half adder's second output (review row C12): runs tree-2 and its twin stopped there, run tree-3 did not. It is a fault of the repair command, and the flow has no workaround for it yet.
- Port cells placed at their pins drift: on run tree-3 six `weight_tdata` input cells stood 10.4 to 15.3 um from their pins after routing (the dont_touch holds the port net, not the cell's place), so the ECO stage still moved them and rerouted their nets.
- Run tree-3's gated subtrees lie within 20 ps of the free registers at SS but one, `u_rls/g_state[4]`, 74.3 ps late; neighbouring leaves still differ by up to 126.8 ps at SS; the tree has 19% more buffer area and draws 0.95 mW more under the virus than route-7's.
- No hardened block, fault case or frozen table applies, so `levels`, `faults` and `frozen` have nothing to judge.

## Known weaknesses

These were found by reading the design and its reports, or by runs, and no target fails because of them.

- The RLS update pipeline accepts one update every 2 cycles (specification, section 6.4), so each stage's multipliers are idle every second cycle. Sharing them between pairs of stages would save area, at the cost of the pipeline's simple schedule.
- The Liberty models carry no on-chip variation: OpenSTA sets the 5% derates aside while it writes them, and their output hold arcs are the late clock-to-output arcs. Against flat timing with derates, input setup reads up to 38.5 ps better on the model (run route-2's views). The chip should time hold at this block's outputs on its netlist.
- The macros have typical-only, abstract timing views and no power model. Their timing carries the SDC's 10% derate, their power is the specification's estimate, and every IR and power figure that includes them is an estimate.
- One RC set of the kit serves SS, TT and FF extraction, so the three corners' parasitics are equal.
- In route-7 (release 1.2) the tree builder placed leaf buffers at H-tree taps, far from gated registers, and the flow moved and split them afterwards (`flow/clock_leaves.tcl`), which moved their arrivals by up to 128 ps; gated subtrees ended up to 69.5 ps off the free registers at SS, and leaves within 30 um of each other up to 126.9 ps apart (`make clock-report`). With the hold repair this cost, route-7 holds 5,967 hold cells (`scripts/hold_cells.tcl`); earlier records counted 1,795 after the tree stage, the cells with top-level names only.
- Hold at FF is met by 2.25 ps on route-7, on the input path from `layer_tdata[18]` to `u_input/skid_data[18]` (`runs/route-7.rst`; 6.84 ps on route-6, 0.58 ps on route-5, 1.02 ps on route-4), so a top that times the block flat should keep some margin at the layer stream's inputs. The ECO stage repairs hold at a margin of 8 ps in its own view, which does not see the moved port cells' new wires, and does not time the rerouted layout again.
- The worst signal slew of route-7 is 291.3 ps at FF against 320 ps, at the input of a leaf buffer on the core_clk branch `clknet_3_7_0_core_clk_regs`, which reaches 173 um from its driver (review row H9).
- Route-7's macros were clocked 135 to 150 ps after the mean register at SS, so their input pins need about 50 ps of hold plus that skew: 3,733 of route-7's hold cells stand on them, up to 18 in series (review row C6).
- Buffers that drive nothing on route-7: 65 `wire*` buffers from the placer's repair on the wires from each chain's old last flop to its `scan_out` buffer, left by the restitch, which only the ECO stage removed (review row H7; the restitch now removes them, run tree-1), and 6 clock buffers, some emptied by the port register balance (the flow now removes idle clock buffers). The tree builder's `clkload*` cells are its intended dummy loads.
- The ECO stage's router stopped with DRT-1231 in its third pass on routes 5, 6 and 7, each time costing a 45-minute attempt. On route-6 and route-7 the route stage had left the net at `u_rls/_58256_/CON` split at a global-routing cell edge 21 nm inside the pin, past its last access point (review row C7); the ECO stage now reroutes such nets with its edits, which routed a cut of that database clean.
- The power check of the sign-off counts the macros at 47.9 mW (the specification's 19.8 mW on top of their Liberty files' power), while the power split of the specification's section 9.4 scales the estimate by access rate to 5.5 mW. The IR analysis carries the larger figure, so its drop is pessimistic on the macros' share.


## Tools

The project needs the machine's `signoff` command (the sign-off judge; only its SIGNOFF PASS is a sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python (`$PYTHON_EXE`), and Python 3 with pytest and docutils, which `.ci/run` installs when they are missing.

## Use

The test command, which CI runs, is:

    make ci

It starts the flow through global placement at 8 threads (`make gp`, which runs synthesis, the floorplan and global placement with the scan stitch and writes `build/precoder/lvt/gp.odb`). Beside the flow it runs the model's self-check, regenerates the bench vectors and compares them with the committed ones, and then runs `signoff run signoff/precoder.toml --only lock,design,bench,coverage,mutants` at `-j 6` and the four-state reset simulation, so the pinned counts add up to 15 cores. On the flow's database it runs `signoff run --early` and holds it to the floorplan and scan targets with `scripts/check_floorplan.py` and its bad cases. Resizing, detailed placement and its setup repair are left to `make place`. A step that fails or cannot run fails CI. Only a project check with a row in `signoff/pending` prints OPEN instead, and it fails once it passes until the row is removed. The flow stages in CI run without their metric reports (`SKIP_REPORT_METRICS=1`), which only report: the floorplan and global placement databases came out with the same sha1 either way. CI's own run of `a5883e6` passed in 1,220 s (20.3 min); earlier CI times are in `runs/README.rst`.

The whole sign-off, which takes hours and runs outside CI, is:

    make signoff

It rebuilds the layout from synthesis to GDS, runs the ECO stage on the routed database (`make eco`, `flow/eco.tcl`: repair of whatever the routed, extracted layout still violates, rerouting of the nets around every changed cell and of nets split on their own pin, fill and the final views; with nothing to change it writes the routed database unchanged and says so), regenerates the supply sources under the bumps, and runs `signoff run signoff/precoder.toml` in both modes on the ECO's output. The clock port buffers, the port cells at their pins and the removal of idle buffers, which the ECO stage did up to release 1.2, happen in the flow from commit `0dcd13d` on; the ECO stage still calls them, and they find nothing to do on a database that the flow built. Beside the sign-off command it runs the project's checks that need nothing from it (`scripts/signoff_checks.sh VARIANT THREADS beside`: the routed-layout check and its bad case, the scan shift simulation through every chain of the final netlist, the four-state reset simulation, the timing views and the virus activity), and after it the rest (`after`: the IR map of the sign-off's drop, the views' read-back check and its bad case, and the virus against sustained power ratio). A check listed in `signoff/pending` prints OPEN with its reason. `make clock-report` and `make hold-report` report the clock tree (cells, insertion delay, gated subtree and neighbouring-leaf skew, worst slew by level, at SS, TT and FF) and the hold cells by cause of a finished run.

The hand-off views are built by

    make views VARIANT=lvt_eco

into `build/precoder/lvt_eco/views/`: the routed GDS (`precoder.gds`, macros as empty cells), the LEF abstract (`precoder.lef`), Liberty models in functional mode at SS, TT and FF (`precoder_SS.lib` and so on), the final netlist (`precoder.v`), SPEF at each corner, the SDC of each mode with propagated clocks, the virus activity over the virus window (`precoder_virus.saif`, `make activity`) and the IR map's data and pictures (`make ir-map`, from the sign-off's IR run). `make check-views` reads them back and `make check-views-case` shows it failing on an abstract with a pin removed. `doc/integration.rst` describes the views for the chip team.

Other targets: `make model` (vectors and model tests), `make bench`, `make synth`, `make floorplan`, `make gp`, `make place`, `make cts`, `make route`, `make final`, `make eco`, `make check-floorplan ODB=...`, `make scan-shift ODB=...`, `make fourstate`, `make power-ratio`, `make activity`, `make ir-map`, `make picture`, `make bumps`, and `make do-STAGE` to run one flow stage on an existing build (`do-cts`, `do-grt`, `do-5_2_route`, `do-finish`, `do-gds`). The variant `lvt` is the project's configuration and `lvt_eco` its ECO stage; `base` keeps the first placement's RVT-only synthesis. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.
