# Ecru-PRC precoder slice

`precoder` is the downlink precoder slice of a time-division massive-MIMO radio unit: one flat ASAP7 block at 850 MHz that takes eight layer symbols a subcarrier on a 32-bit AXI4-Stream, multiplies them in eight complex multiply-accumulate lanes by weights held in a double-buffered memory of ten SRAM macros, and sends one subcarrier for eight antennas every 8 cycles on a 256-bit stream. A write path calibrates incoming weights with coefficients that a recursive-least-squares engine tracks from coupling captures, which arrive on a 491.52 MHz calibration clock into a two-clock capture buffer. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip team's notes are in `doc/integration.rst`, and the design review is `doc/design_review.rst`.

![Routed layout of the precoder](doc/img/precoder_routed.png)

The picture shows the signed-off database of run route-9, release 1.4 (the power-only M8 and M9 mesh left out): the north row of five 256x128 macros, the south row of five 256x64 macros, the capture buffer in the south-west corner, the north-east keep-out, and the routed cells between them (`scripts/picture.py`).

## Status

Release 1.4 is **signed off** by run route-9 (`runs/route-9.rst`, `runs/release-1.4.rst`, tag `v1.4`): one `make signoff RECORD=1 RELEASE=1 THREADS=12` from an empty build folder in a fresh clone of commit `55eff70` beside the locked files. Its recorded run gave **SIGNOFF PASS** (29 passed, `lock` included), its release run (`--release`) **SIGNOFF PASS** with 30 passed (`lock` and `record` 18 of 18 included), and all 9 steps of the project checks passed. Every figure below is route-9's unless a row names another run; `runs/signoff.csv` holds them. Earlier releases stay buildable at their commits: release 1.3 (run route-8) is commit `3268510`, built from `e1c6abf`; release 1.2 (run route-7) is commit `1ddb57f`.

Against release 1.3, setup was fixed at its causes: +22.5 ps at SS (route-8: +2.2). The antenna stream's ready input now selects the output FIFO's state at its last logic level (RTL, commit `683da7a`), launch flops of large buffered fan-outs are sized at the tree stage, and the port buffers stay at their pins. FF hold fell to +1.80 ps (+9.8), and the hold cells rose to 4,059 (2,611), most of them on macro write data; the aims of the release that were not reached are listed under What is open.

## Targets

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, `bench_subcarriers_per_us` | at least 106.0 | 106.33 | route-9 sign-off, bench on RTL | met |
| Bench on RTL, synthesized and final netlists | all runs pass | 14 of 14, 20 of 20 | route-9 sign-off, `bench`, `gatesim` | met |
| Coverage, lines and branches | 90% each | 98.6% and 98.0% | route-9 sign-off, `coverage` | met |
| Mutants, overall and control | 85% and 70% | 86.7% and 90.0% | route-9 sign-off, `mutants` | met |
| Equivalence, final netlist to synthesis and to RTL | proved | 6 of 6 and 7 of 7 | route-9 sign-off, `equiv`, `rtl` | met |
| Synthesized cells | at most 150,000 | 99,014 | route-9 sign-off, `size` | met |
| Placed cells against the plan | 115,000 within 20% | 108,843 | route-9 sign-off, `placement` | met |
| Threshold-voltage mix | SLVT at most 32% of cells | 1.69% (1,843 of 108,843; LVT 41,783, RVT 65,217) | route-9 final netlist, `make vt-mix` | met |
| Outline | at most 44,114.0 um2 | 44,113.9 um2 | route-9 sign-off, `goals` | met |
| Setup, every mode and corner | 0 ps | +22.5 ps (func, SS) | route-9 sign-off, `slack` | met |
| Hold, every mode and corner | 0 ps | +1.80 ps (FF), +14.92 ps (TT), +20.9 ps (SS) | route-9 sign-off, `slack` | met |
| Port register skew, core_clk | 58.8 ps | 21.6 ps (SS), 17.9 (TT), 16.5 (FF) | route-9 sign-off, `clocks` | met |
| Port register skew, cal_clk | 101.7 ps | 4.5 ps (SS) | route-9 sign-off, `clocks` | met |
| Clock slew at typical | 60 ps | 23.4 ps | route-9 sign-off, `clocks` | met |
| Clock-path slew, every corner (constraints) | 100 ps | 96.7 ps at SS, 94.6 at TT, 96.1 at FF (all at `clkbuf_4_2__f_u_weight_mem/wdata_clk/A`), 0 pins over | route-9, `make clock-report`; sign-off `electrical` | met |
| Slew, capacitance, port buffers | clean | clean (worst slew 284.4 ps at SS against 320 ps), 0 ports without a buffer | route-9 sign-off, `electrical` | met |
| Routing, router's checker | 0 markers | 0 | route-9 sign-off, `routing` | met |
| LVS | clean | 7 of 7 items | route-9 sign-off, `lvs` | met |
| DRC | clean | 0 markers of the judged rules; 58,451 markers of rules that stock blocks break are not judged | route-9 sign-off, `drc` | met |
| Static IR drop, virus window at SS | at most 2.4% (15.1 mV) | VDD 1.53% (9.64 mV), VSS 1.94% (12.2 mV) (estimate, macro power) | route-9 sign-off, `ir` | met |
| Virus power at SS | | 84.2 mW: macros 47.9 mW (estimate), internal 48.0, switching 14.2, clock tree 9.9, leakage 2.2 mW | route-9 sign-off, `power` | recorded |
| Virus against sustained cell power | at least 1.15 times | 1.446 | route-9, `scripts/power_ratio.sh` | met |
| Utilization | 54% at the start | 56.8% routed | route-9 sign-off, `placement` | met |
| Scan chains | 16 chains, every flop | 16 chains, 9,615 flops, shift simulation passes | route-9, `scripts/scan_shift.py` | met |
| Four-state reset | no unknown control output | none unknown | route-9, `make fourstate` | met |
| Hand-off views read back | ports match, model within 5 ps of flat | passed | route-9, `make check-views` | met |
| Flow time | one clean build to the last check within 6 h | 5 h 4 min at 12 threads (the 6-hour limit met; the release's 5-hour aim missed by 4 min), with two trials beside it | route-9 | met |
| CI time | about 20 min | 17.9 min (1,075 s), CI's own run after release 1.3 | CI | met |

## What is open

Aims of release 1.4 that were not reached (`runs/release-1.4.rst` gives each against route-8):

- Setup margin of +25 ps at SS: +22.5 ps, on lane accumulators (3 endpoints under +25 ps, 161 under +50; route-8: 5 and 204). The flow repairs setup to 0 ps; trial margin-1 repaired to a 30 ps margin and ended global route at +28.5 ps for 0.1% of area, but is not in this release (review row R4).
- A shallower core_clk tree: mean register arrival 413.5 ps at SS (aim at most 320; route-8 427.8), the delay buffer chain ahead of the register root remains (review row C10), gated subtrees -67.0 to +35.1 ps about the free registers (aim within 25), neighbouring leaves up to 103.5 ps (aim 60; route-8 126.8), clock power 9.92 mW (route-8 9.85). Cause read: the RLS pipeline gate (2,357 registers) is the deepest subtree and the tree builder pads the rest to it. Trial clone-1 split it into 8 clones and cut the free registers' arrival at the tree stage from 461.3 to 386.0 ps, but the gate tap step then spread the subtrees to -152.6 to +50.7 ps (review row R3).
- ECO stage with nothing to edit: the port cells no longer drift (review row C13 closed), but the stage repaired 42 hold endpoints on one macro's write data and rerouted 1,965 nets, about 62 min (aim under 15 min, review row M1); the clean build took 5 h 4 min (aim 5 h).
- FF hold of at least +5 ps: +1.80 ps at `u_weight_mem/g_bank[1].u_high`'s write data (review row R2), and 4,059 hold cells against route-8's 2,611: 709 on macro inputs (route-8: 1), since the macros are clocked closer to their write data registers than route-8's were (macro mean arrival 376.4 ps against 345.7 at SS).
- The tree stages of two builds were not compared byte for byte in this release (both trials change the tree stage); synthesis to placement repeated byte for byte.
- The global route stage's hold repair stops with ODB-1200 on some inputs (a fault of the repair command, worked round by `flow/hold_guard.tcl`, review row C12); open upstream.
- No hardened block, fault case or frozen table applies, so `levels`, `faults` and `frozen` have nothing to judge.

## Known weaknesses

- Hold at FF is met by +1.80 ps on one macro's write data (`runs/route-9.rst`). A top that times the block flat should keep margin there, and at the layer stream's inputs (10.8 ps at FF).
- The RLS update pipeline accepts one update every 2 cycles (specification, section 6.4), so each stage's multipliers are idle every second cycle.
- The Liberty models carry no on-chip variation, and their output hold arcs are the late clock-to-output arcs. The chip should time hold at this block's outputs on its netlist.
- The macros have typical-only, abstract timing views and no power model; every IR and power figure that includes them is an estimate, and the IR drop is pessimistic on the macros' share (specification, section 9.4).
- One RC set of the kit serves SS, TT and FF extraction, so the three corners' parasitics are equal.
- The tree stage's macro clock taps were clocked -57.8 to +45.0 ps about their aims in route-9's tree stage, which moved hold cells onto macro write data; the tap choice depends on the tree as built.

## Tools

The project needs the machine's `signoff` command (the sign-off judge; only its SIGNOFF PASS is a sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python (`$PYTHON_EXE`), and Python 3 with pytest and docutils, which `.ci/run` installs when they are missing.

## Use

The test command, which CI runs, is:

    make ci

It runs the flow through global placement at 8 threads (`make gp`: synthesis, the floorplan, global placement with the scan stitch, `build/precoder/lvt/gp.odb`). Beside the flow it runs the model's self-check, regenerates the bench vectors and compares them with the committed ones, runs `signoff run signoff/precoder.toml --only lock,design,bench,coverage,mutants` at `-j 6` and the four-state reset simulation. On the flow's database it runs `signoff run --early` and holds it to the floorplan and scan targets with `scripts/check_floorplan.py` and its bad cases. A step that fails or cannot run fails CI; only a project check with a row in `signoff/pending` prints OPEN instead, and it fails once it passes until the row is removed. CI times are listed in `runs/README.rst`.

The whole sign-off, which takes hours and runs outside CI, is:

    make signoff RECORD=1 RELEASE=1 THREADS=12

It rebuilds the layout from synthesis to GDS, runs the ECO stage on the routed database (`make eco`, `flow/eco.tcl`: repair of what the routed, extracted layout still violates, rerouting of the nets around each changed cell and of nets split on their own pin, fill and the final views; with nothing to change it keeps the routed database and takes the routed variant's final outputs), regenerates the supply sources under the bumps, and runs `signoff run signoff/precoder.toml` in both modes on the ECO stage's output. `RECORD=1` writes the run's figures into `runs/signoff.csv`; `RELEASE=1` applies the release bars, under which `lock` compares the project with the locked files beside the checkout. Beside the sign-off command it runs the project checks that need nothing from it (`scripts/signoff_checks.sh VARIANT THREADS beside`: the routed-layout check and its bad case, the scan shift simulation through every chain of the final netlist, the four-state reset simulation, the timing views and the virus activity), and after it the rest (`after`: the IR map of the sign-off's drop, the views' read-back check and its bad case, and the virus against sustained power ratio). A check listed in `signoff/pending` prints OPEN with its reason. `make vt-mix` counts the final netlist's cells by threshold voltage. `make clock-report` and `make hold-report` report the clock tree (cells, insertion delay, gated subtree and neighbouring-leaf skew, worst slew by level, at SS, TT and FF) and the hold cells by cause of a finished run.

The hand-off views are built by

    make views VARIANT=lvt_eco

into `build/precoder/lvt_eco/views/`: the routed GDS (`precoder.gds`, macros as empty cells), the LEF abstract (`precoder.lef`), Liberty models in functional mode at SS, TT and FF (`precoder_SS.lib` and so on, each written in an OpenROAD session of its own with only that corner loaded), the final netlist (`precoder.v`), SPEF at each corner, the SDC of each mode with propagated clocks, the virus activity (`precoder_virus.saif`) and the IR map's data and pictures. `make check-views` reads them back and `make check-views-case` shows it failing on an abstract with a pin removed. `doc/integration.rst` describes the views for the chip team.

Other targets: `make model` (vectors and model tests), `make bench`, `make synth`, `make floorplan`, `make gp`, `make place`, `make cts`, `make route`, `make final`, `make eco`, `make check-floorplan ODB=...`, `make scan-shift ODB=...`, `make fourstate`, `make power-ratio`, `make activity`, `make ir-map`, `make picture`, `make bumps`, and `make do-STAGE` to run one flow stage on an existing build (`do-cts`, `do-grt`, `do-5_2_route`, `do-finish`, `do-gds`). The variant `lvt` is the project's configuration and `lvt_eco` its ECO stage; `base` keeps the first placement's RVT-only synthesis. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.
