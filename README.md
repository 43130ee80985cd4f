# Ecru-PRC precoder slice

`precoder` is the downlink precoder slice of a time-division massive-MIMO radio unit: one flat ASAP7 block at 850 MHz that takes eight layer symbols a subcarrier on a 32-bit AXI4-Stream, multiplies them in eight complex multiply-accumulate lanes by weights held in a double-buffered memory of ten SRAM macros, and sends one subcarrier for eight antennas every 8 cycles on a 256-bit stream. A write path calibrates incoming weights with coefficients that a recursive-least-squares engine tracks from coupling captures, which arrive on a 491.52 MHz calibration clock into a two-clock capture buffer. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip team's notes are in `doc/integration.rst`, and the design review is `doc/design_review.rst`.

![Routed layout of the precoder](doc/img/precoder_routed.png)

The picture shows the signed-off database of run route-7 (the power-only M8 and M9 mesh left out): the north row of five 256x128 macros, the south row of five 256x64 macros, the capture buffer in the south-west corner, the north-east keep-out, and the routed cells between them.

## Status

The block is **signed off** by run route-7 (`runs/route-7.rst`), and every project check passes: `make signoff RECORD=1 THREADS=12` of commit `d033957` gave **SIGNOFF PASS** (28 checks passed; lock, frozen, antenna, levels, faults and record not applicable) on the ECO stage's output, then `scripts/signoff_checks.sh` passed all 8 project checks (the layout check and its bad case, the scan shift simulation, the four-state reset simulation, the views, the views read-back check and its bad case, and the power ratio, 1.457), and the command ended with exit status 0. Route-7 ran in a copy of run route-6's checkout and build folder moved to `d033957`, whose flow changes only the ECO stage, so make reused route-6's stages from synthesis to the routed database (route-6 was one `make signoff` of `2e94392` in an empty build folder, SIGNOFF PASS, `runs/route-6.rst`) and redid the ECO stage, the final report, the GDS, the sign-off and the project checks (2 h 43 min). The ECO stage now puts the one cell behind each data port at its pin (`flow/port_cells.tcl`, 119 cells that stood 10 to 76 um away), which brings the SS Liberty model within 1.1 ps of flat timing on every port's setup and hold (route-6: 5.1 ps on `layer_tvalid`'s input hold, over the check's 5 ps bound), and reads the SPEF before the SDC (review rows H10 and H11). Figures below come from run route-7 unless a row names another run; `runs/signoff.csv` holds its figures.

Release 1.2 (`runs/release-1.2.rst`, tag `v1.2`) is route-7's database: `signoff run --release` on it gave SIGNOFF PASS with 29 checks passed, `record` included. Release 1.1 (`runs/release-1.1.rst`, tag `v1.1`, commit `17d7178`) is route-5's database and release 1.0 (`runs/release-1.0.rst`, tag `v1.0`, commit `80c1ffb`) route-4's.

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

Nothing that a target or a project check holds is open: route-7 signs off and passes every project check, and CI is at its aim. What remains:

- Hold at FF fell from +6.84 ps (route-6) to +2.25 ps (route-7), on the input paths from `layer_tdata` to `u_input/skid_data` whose first cells the ECO stage moved to the pins. The SDC's driving cell used to drive the pin's long wire (8.0 ps on `layer_tdata[18]`); with the buffer at the pin the wire hangs on the buffer and costs almost nothing. The ECO stage's hold repair did not see it, since the moved cells' nets keep their SPEF parasitics until rerouted (its view read +12.1 ps on that endpoint), and re-estimating them (`est::estimate_parasitic_net`) crashed in this OpenROAD build. The port cells belong at their pins from placement on, where the flow's repair and extraction see them, with the port nets closed to later repair: 50 of the 119 cells that route-7's ECO stage moved were hold buffers that the tree and route stages had put between a pin and its input buffer. Commit `ae502db` adds this as a placement trial switch (`PORT_CELLS_AT_PLACEMENT=1`, off by default, so `make signoff` still builds release 1.2's flow). Run place-4 took route-6's resized placement through detailed placement, the tree and global route with it: 140 port cells at their pins, no hold buffer on any port net (route-6: 165), no overflow, and the repair counts and hold margins of route-6 (setup at global route -0.14 against -0.05 ps; `runs/place-4.rst`). FF hold after detailed routing is not measured; that needs a full run with the switch on (`runs/route-7.rst`, review row H12).
- No hardened block, fault case or frozen table applies, so `levels`, `faults` and `frozen` had nothing to judge; in the run's checkout `lock` had nothing to compare.

## Known weaknesses

These were found by reading the design and its reports, or by runs, and no target fails because of them.

- The RLS update pipeline accepts one update every 2 cycles (specification, section 6.4), so each stage's multipliers are idle every second cycle. Sharing them between pairs of stages would save area, at the cost of the pipeline's simple schedule.
- The Liberty models carry no on-chip variation: OpenSTA sets the 5% derates aside while it writes them, and their output hold arcs are the late clock-to-output arcs. Against flat timing with derates, input setup reads up to 38.5 ps better on the model (run route-2's views). The chip should time hold at this block's outputs on its netlist.
- The macros have typical-only, abstract timing views and no power model. Their timing carries the SDC's 10% derate, their power is the specification's estimate, and every IR and power figure that includes them is an estimate.
- One RC set of the kit serves SS, TT and FF extraction, so the three corners' parasitics are equal.
- The tree builder places leaf buffers at H-tree taps, far from gated registers; the flow moves and splits them afterwards (`flow/clock_leaves.tcl`), which moves their arrivals by up to 128 ps. Only the port registers are balanced again (`flow/port_balance.tcl`); the other registers' skew is left to hold and setup repair, which is one reason for the 1,137 hold insertions at the tree stage and 657 at global route.
- Hold at FF is met by 2.25 ps on route-7, on the input path from `layer_tdata[18]` to `u_input/skid_data[18]` (`runs/route-7.rst`; 6.84 ps on route-6, 0.58 ps on route-5, 1.02 ps on route-4), so a top that times the block flat should keep some margin at the layer stream's inputs. The ECO stage repairs hold at a margin of 8 ps in its own view, which does not see the moved port cells' new wires, and does not time the rerouted layout again.
- The worst signal slew is 291.3 ps at FF against 320 ps, at the input of a leaf buffer on the core_clk branch `clknet_3_7_0_core_clk_regs`, which reaches 173 um from its driver; the tree builder's level-3 branches span up to that far (152 um on route-4), see review row H9.
- The macros' write-data pins need about 50 ps of hold at every corner, which takes about 1,200 hold buffers in front of them.
- Buffers that drive nothing: the scan stitch now removes those that the placer's repair put on the nets from each scan flop's QN to its own SI (133 on route-6, review row H7), but 65 `wire*` buffers that drive nothing appear at the tree stage, and only the ECO stage removes them. They are the placer's repair buffers on the wire from each chain's last flop to its `scan_out` buffer, which the restitch by leaf (`flow/scan_order.tcl`) leaves behind when it moves each `scan_out` buffer to the chain's new last flop, since it looks for idle buffers on the old SI nets only (review row H7); adding the old `scan_out` nets to that walk needs a run from the tree stage. 8 clock leaf buffers that the port register balance emptied (5 `clkleaf_split_*`, 3 `clkleaf_port_*` on route-5) stay, since their inputs load the tree as it was balanced, and still switch every cycle. The tree builder's `clkload*` cells are its intended dummy loads.
- The ECO stage's router stops with DRT-1231 in its third pass at a pin that the ECO did not touch: on route-5 at a lane adder's CI pin, on route-6 and route-7 at the same full adder's CON pin in `u_rls` at the same pass, although the two runs' edits differ (review row H8). Each retry starts from the edited database with its wires and clears the stop's surroundings; on route-6 and route-7 the second attempt routed clean, but the first costs about 45 minutes, and the stop itself is not cured.
- The power check of the sign-off counts the macros at 47.9 mW (the specification's 19.8 mW on top of their Liberty files' power), while the power split of the specification's section 9.4 scales the estimate by access rate to 5.5 mW. The IR analysis carries the larger figure, so its drop is pessimistic on the macros' share.

## Tools

The project needs the machine's `signoff` command (the sign-off judge; only its SIGNOFF PASS is a sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python (`$PYTHON_EXE`), and Python 3 with pytest and docutils, which `.ci/run` installs when they are missing.

## Use

The test command, which CI runs, is:

    make ci

It starts the flow through global placement at 8 threads (`make gp`, which runs synthesis, the floorplan and global placement with the scan stitch and writes `build/precoder/lvt/gp.odb`). Beside the flow it runs the model's self-check, regenerates the bench vectors and compares them with the committed ones, and then runs `signoff run signoff/precoder.toml --only lock,design,bench,coverage,mutants` at `-j 6` and the four-state reset simulation, so the pinned counts add up to 15 cores. On the flow's database it runs `signoff run --early` and holds it to the floorplan and scan targets with `scripts/check_floorplan.py` and its bad cases. Resizing, detailed placement and its setup repair are left to `make place`. A step that fails or cannot run fails CI. Only a project check with a row in `signoff/pending` prints OPEN instead, and it fails once it passes until the row is removed. The flow stages in CI run without their metric reports (`SKIP_REPORT_METRICS=1`), which only report: the floorplan and global placement databases came out with the same sha1 either way. CI time: `.ci/run` on a clean checkout of commit `de3d942` with an empty HOME passed in 1,666 s (27.8 min) with run route-6 at 12 threads and an ECO trial at 4 threads beside it (load 6 to 8): synthesis 6.2 min, floorplan 3.0 min, macro, tap, grid and pin steps 2.6 min, global placement 11.8 min at 8 threads (the placer 10.4 min), `--early` 3.2 min, and the functional sign-off 4.9 min beside the flow. From the same input database at 8 threads, the global placement stage took 903 s in that `c4b30ae` run, 783 s without the routability passes and 617 s without the metric reports as well (these two beside the single-threaded steps of other runs). CI's own run of `d3f65a5`, before these changes, passed in 1,502 s (25.0 min) on the machine alone; `.ci/run` on a clean checkout of `3f32d5e` passed in 1,472 s (24.5 min; global placement step 1,289 s) beside route-6's views and power checks. CI's own run of `a5883e6`, which runs the same steps as `de3d942`, passed in 1,220 s (20.3 min), and `.ci/run` on a clean checkout of `5f3cf46` with an empty HOME in 1,173 s (19.6 min) beside the release 1.2 run, which meets the 20-minute aim (review row H4).

The whole sign-off, which takes hours and runs outside CI, is:

    make signoff

It rebuilds the layout from synthesis to GDS, runs the ECO stage on the routed database (`make eco`, `flow/eco.tcl`: a clock buffer at each clock pin (`flow/clock_ports.tcl`), the one cell behind each data port moved to its pin (`flow/port_cells.tcl`), removal of the data-path buffers that drive nothing (`flow/dead_cells.tcl`), repair of whatever the routed, extracted layout still violates, rerouting of the nets around every changed cell, fill and the final views; with nothing to change it writes the routed database unchanged and says so), regenerates the supply sources under the bumps, and runs `signoff run signoff/precoder.toml` in both modes on the ECO's output. It then runs the project's own checks in `scripts/signoff_checks.sh`: the routed-layout check and its bad case, the scan shift simulation through every chain of the final netlist, the four-state reset simulation, the hand-off views with their read-back check and its bad case, and the virus against sustained power ratio. A check listed in `signoff/pending` prints OPEN with its reason.

The hand-off views are built by

    make views VARIANT=lvt_eco

into `build/precoder/lvt_eco/views/`: the routed GDS (`precoder.gds`, macros as empty cells), the LEF abstract (`precoder.lef`), Liberty models in functional mode at SS, TT and FF (`precoder_SS.lib` and so on), the final netlist (`precoder.v`), SPEF at each corner, the SDC of each mode with propagated clocks, the virus activity over the virus window (`precoder_virus.saif`, `make activity`) and the IR map's data and pictures (`make ir-map`, from the sign-off's IR run). `make check-views` reads them back and `make check-views-case` shows it failing on an abstract with a pin removed. `doc/integration.rst` describes the views for the chip team.

Other targets: `make model` (vectors and model tests), `make bench`, `make synth`, `make floorplan`, `make gp`, `make place`, `make cts`, `make route`, `make final`, `make eco`, `make check-floorplan ODB=...`, `make scan-shift ODB=...`, `make fourstate`, `make power-ratio`, `make activity`, `make ir-map`, `make picture`, `make bumps`, and `make do-STAGE` to run one flow stage on an existing build (`do-cts`, `do-grt`, `do-5_2_route`, `do-finish`, `do-gds`). The variant `lvt` is the project's configuration and `lvt_eco` its ECO stage; `base` keeps the first placement's RVT-only synthesis. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.
