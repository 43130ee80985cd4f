# Ecru-PRC precoder slice

`precoder` is the downlink precoder slice of a time-division massive-MIMO radio unit: one flat ASAP7 block at 850 MHz that takes eight layer symbols a subcarrier on a 32-bit AXI4-Stream, multiplies them in eight complex multiply-accumulate lanes by weights held in a double-buffered memory of ten SRAM macros, and sends one subcarrier for eight antennas every 8 cycles on a 256-bit stream. A write path calibrates incoming weights with coefficients that a recursive-least-squares engine tracks from coupling captures, which arrive on a 491.52 MHz calibration clock into a two-clock capture buffer. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip team's notes are in `doc/integration.rst`, and the design review is `doc/design_review.rst`.

![Routed layout of the precoder](doc/img/precoder_routed.png)

The picture shows the signed-off database of run route-10, the repairs of release 1.4 (the power-only M8 and M9 mesh left out): the north row of five 256x128 macros, the south row of five 256x64 macros, the capture buffer in the south-west corner, the north-east keep-out, and the routed cells between them (`scripts/picture.py`).

## Status

The repairs of release 1.4 are **signed off** by run route-10 (`runs/route-10.rst`): one `make signoff RECORD=1 RELEASE=1 THREADS=12` from an empty build folder in a fresh clone of commit `5a126d0` beside the locked files, with the testbench, document and make-target commits up to `79720e6` pulled in before the ECO stage (no input of a layout stage changed). Its recorded run gave **SIGNOFF PASS** (29 passed, `lock` included), its release run (`--release`) **SIGNOFF PASS** with 30 passed (`lock` and `record` 18 of 18 included), and all 9 steps of the project checks passed. Every figure below is route-10's unless a row names another run; `runs/signoff.csv` holds them. Release 1.4 (run route-9) is tag `v1.4`, commit `8b1a011`, built from `55eff70`; release 1.3 (run route-8) is commit `3268510`.

The runs and checks that cover the repairs are listed in the design review (rows F1 to F4): `+test=select_after_set` (a symbol that starts 0 to 20 cycles after a set's last beat, with a select pending, reads the old buffer or the new set), `+test=status_pair` (two STATUS beats inside one subcarrier, alone or around a SELECT, LAMBDA, STATUS or BIST_START), `make bist-bound` (the BIST write address and data reach cal_clk within half a core period) and the testbench's clocks at 1.17647 and 2.0345 ns. Setup stands at +6.6 ps, and the project's clock-path slew limit is missed on one gated net; both are listed under What is open.

## Targets

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, `bench_subcarriers_per_us` | at least 106.0 | 106.28, clocks at 1.17647 and 2.0345 ns | route-10 sign-off, bench on RTL | met |
| Bench on RTL, synthesized and final netlists | all runs pass | 16 of 16, 24 of 24 | route-10 sign-off, `bench`, `gatesim` | met |
| Coverage, lines and branches | 90% each | 98.6% and 98.0% | route-10 sign-off, `coverage` | met |
| Mutants, overall and control | 85% and 70% | 90.0% and 90.0% (5 survivors, none visible at the ports, `runs/route-10.rst`) | route-10 sign-off, `mutants` | met |
| Equivalence, final netlist to synthesis and to RTL | proved | 6 of 6; 7 of 7, with 51 of 30,669 compare points (lane accumulator bits) resting on 64 random runs of 20,000 cycles | route-10 sign-off, `equiv`, `rtl` | met |
| Synthesized cells | at most 150,000 | 99,868 | route-10 sign-off, `size` | met |
| Placed cells against the plan | 115,000 within 20% | 109,875 | route-10 sign-off, `placement` | met |
| Threshold-voltage mix | SLVT at most 32% of cells | 2.33% (2,556 of 109,875; LVT 39,456, RVT 67,863) | route-10 final netlist, `scripts/vt_mix.py` | met |
| Outline | at most 44,114.0 um2 | 44,113.9 um2 | route-10 sign-off, `goals` | met |
| Setup, every mode and corner | 0 ps | +6.6 ps (func, SS) | route-10 sign-off, `slack` | met |
| Hold, every mode and corner | 0 ps | +4.8 ps (FF), +10.2 ps (TT), +11.0 ps (SS) | route-10 sign-off, `slack` | met |
| Port register skew, core_clk | 58.8 ps | 34.7 ps (SS), 28.4 (TT), 25.3 (FF) | route-10 sign-off, `clocks` | met |
| Port register skew, cal_clk | 101.7 ps | 5.8 ps (SS) | route-10 sign-off, `clocks` | met |
| Clock slew at typical | 60 ps | 52.0 ps | route-10 sign-off, `clocks` | met |
| Clock-path slew, every corner (constraints) | 100 ps | 223.8 ps at SS, 183.0 at TT, 170.1 at FF, 9 pins over, all on `u_weight_mem/g_bank[1].read_clk` | route-10, `make clock-report` | missed |
| Slew, capacitance, port buffers | clean | clean (worst slew 286.9 ps at SS against 320 ps), 0 ports without a buffer | route-10 sign-off, `electrical` | met |
| Routing, router's checker | 0 markers | 0 | route-10 sign-off, `routing` | met |
| LVS | clean | 7 of 7 items | route-10 sign-off, `lvs` | met |
| DRC | clean | 0 markers of the judged rules; 58,767 markers of rules that stock blocks break are not judged | route-10 sign-off, `drc` | met |
| Static IR drop, virus window at SS | at most 2.4% (15.1 mV) | VDD 1.54% (9.7 mV), VSS 1.97% (12.4 mV) (estimate, macro power) | route-10 sign-off, `ir` | met |
| Virus power at SS | | 84.8 mW: macros 47.8 mW (estimate), internal 48.4, switching 14.3, clock tree 10.3, leakage 2.2 mW | route-10 sign-off, `power` | recorded |
| Virus against sustained cell power | at least 1.15 times | 1.440 | route-10, `scripts/power_ratio.sh` | met |
| Utilization | 54% at the start | 57.1% routed | route-10 sign-off, `placement` | met |
| Scan chains | 16 chains, every flop | 16 chains, 9,619 flops, shift simulation passes | route-10, `scripts/scan_shift.py` | met |
| Four-state reset | no unknown control output | none unknown | route-10, `make fourstate` | met |
| Hand-off views read back | ports match, model within 5 ps of flat | passed | route-10, `make check-views` | met |
| Flow time | one clean build to the last check within 6 h | 4 h 8 min at 12 threads | route-10 | met |
| CI time | about 20 min | 15.9 min (955 s), `.ci/run` on a clean clone of `7581888` with an empty HOME, the machine otherwise idle; CI's own run after release 1.4 took 22.8 min (1,365 s) | CI | met on the latest run |

## What is open

- Clock-path slew: the project's SDC holds clock paths to 100 ps at every corner, and 9 clock pins of route-10 exceed it (223.8 ps at SS), all loads of one gated net, `u_weight_mem/g_bank[1].read_clk`. The port balance hangs BUFx24 buffers for single port registers on the gate's output (seven here, five of them in its second round before detailed routing, after the slew repair). Sign-off's `electrical` check, which holds pins to the Liberty limit, passes. The second balance must not load a gated net without a slew repair after it (`runs/route-10.rst`, Clock-path slew).
- Setup margin of +25 ps at SS (an aim of release 1.4): +6.6 ps on the bank-select path (review row C14), whose launch flop is clocked 100 ps after lane 6's registers; route-9 reached +22.5 ps. Trial margin-1 of release 1.4 (a 30 ps repair margin) was not taken further (review row R4).
- A shallower core_clk tree (aims of release 1.4, left until these repairs were closed): port register insertion 423.7 ps at SS (aim at most 320), the delay buffer chain ahead of the register root (review row C10), gated subtrees -54.4 to +122.1 ps about the free registers (aim within 25), neighbouring leaves up to 195.0 ps apart (aim 60), clock power 10.35 mW. Trial clone-1's gate tap step needs rewriting first (review row R3).
- ECO stage with nothing to edit: route-10's ECO stage moved one port cell back to its pin, resized one cell and added one hold buffer, and rerouted 493 nets in 48.6 min (aim under 15 min, review row M1).
- FF hold of at least +5 ps: +4.8 ps inside the RLS engine; hold cells 3,920 (439 on macro inputs).
- The tree stages of two builds were not compared byte for byte.
- The global route stage's hold repair stops with ODB-1200 on some inputs (a fault of the repair command, worked round by `flow/hold_guard.tcl`, review row C12); open upstream.
- No hardened block, fault case or frozen table applies, so `levels`, `faults` and `frozen` have nothing to judge.

## Known weaknesses

- At most 15 STATUS beats may fall inside one subcarrier. A 16th holds the layer stream until a reset (interface specification, section 3.2; review row F2).
- The testbench treats a weight or capture set error near a STATUS request as uncertain for the next request only. In a probe, three requests within about 10 cycles of a bad set's `weight_tlast` gave a false failure, since the third may legally show the error; no run of the bench makes that stimulus.
- The RTL assertions in `prc_weight_write` and `prc_sequencer` are evaluated before reset has acted. Under random initialization, `+test=reset` with seeds 8 and 10 (not in the run list) stopped on them in probes.
- The locked four-state testbench (`tb/fourstate_tb.sv`) still toggles its clocks at 1 ps precision, so its core_clk runs at 1.176 ns. It checks only the values after reset.
- Hold at FF is met by +4.8 ps (`runs/route-10.rst`). A top that times the block flat should keep margin there, and at the layer stream's inputs (7.1 ps at FF).
- The RLS update pipeline accepts one update every 2 cycles (specification, section 6.4), so each stage's multipliers are idle every second cycle.
- The Liberty models carry no on-chip variation, and their output hold arcs are the late clock-to-output arcs. The chip should time hold at this block's outputs on its netlist.
- The macros have typical-only, abstract timing views and no power model; every IR and power figure that includes them is an estimate, and the IR drop is pessimistic on the macros' share (specification, section 9.4).
- One RC set of the kit serves SS, TT and FF extraction, so the three corners' parasitics are equal.

## Tools

The project needs the machine's `signoff` command (the sign-off judge; only its SIGNOFF PASS is a sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python (`$PYTHON_EXE`), and Python 3 with pytest and docutils, which `.ci/run` installs when they are missing.

## Use

The test command, which CI runs, is:

    make ci

It runs the flow through global placement at 8 threads (`make gp`: synthesis, the floorplan, global placement with the scan stitch, `build/precoder/lvt/gp.odb`). Beside the flow it runs the model's self-check, regenerates the bench vectors and compares them with the committed ones, runs `signoff run signoff/precoder.toml --only lock,design,bench,coverage,mutants` at `-j 6` and the four-state reset simulation. On the flow's database it runs `signoff run --early`, holds it to the floorplan and scan targets with `scripts/check_floorplan.py` and its bad cases, and checks that every path from the BIST write address and data into cal_clk is bounded to half a core period (`make bist-bound`, which must fail on the constraints without that bound). A step that fails or cannot run fails CI; only a project check with a row in `signoff/pending` prints OPEN instead, and it fails once it passes until the row is removed. CI times are listed in `runs/README.rst`.

The whole sign-off, which takes hours and runs outside CI, is:

    make signoff RECORD=1 RELEASE=1 THREADS=12

It rebuilds the layout from synthesis to GDS, runs the ECO stage on the routed database (`make eco`, `flow/eco.tcl`: repair of what the routed, extracted layout still violates, rerouting of the nets around each changed cell and of nets split on their own pin, fill and the final views; with nothing to change it keeps the routed database and takes the routed variant's final outputs), regenerates the supply sources under the bumps, and runs `signoff run signoff/precoder.toml` in both modes on the ECO stage's output. `RECORD=1` writes the run's figures into `runs/signoff.csv`; `RELEASE=1` applies the release bars, under which `lock` compares the project with the locked files beside the checkout. Beside the sign-off command it runs the project checks that need nothing from it (`scripts/signoff_checks.sh VARIANT THREADS beside`: the routed-layout check and its bad case, the scan shift simulation through every chain of the final netlist, the four-state reset simulation, the timing views and the virus activity), and after it the rest (`after`: the IR map of the sign-off's drop, the views' read-back check and its bad case, every clock-path pin against the constraints' clock-path transition limit in both modes at SS, TT and FF on the sign-off's extraction (`make clock-slew`, `scripts/clock_slew.tcl`), and the virus against sustained power ratio). A check listed in `signoff/pending` prints OPEN with its reason. `make vt-mix` counts the final netlist's cells by threshold voltage. `make input-hold` gives the worst hold slack of each input interface of a finished sign-off run at SS, TT and FF. `make clock-report` and `make hold-report` report the clock tree (cells, insertion delay, gated subtree and neighbouring-leaf skew, worst slew by level, at SS, TT and FF) and the hold cells by cause of a finished run.

The hand-off views are built by

    make views VARIANT=lvt_eco

into `build/precoder/lvt_eco/views/`: the routed GDS (`precoder.gds`, macros as empty cells), the LEF abstract (`precoder.lef`), Liberty models in functional mode at SS, TT and FF (`precoder_SS.lib` and so on, each written in an OpenROAD session of its own with only that corner loaded), the final netlist (`precoder.v`), SPEF at each corner, the SDC of each mode with propagated clocks, the virus activity (`precoder_virus.saif`) and the IR map's data and pictures. `make check-views` reads them back and `make check-views-case` shows it failing on an abstract with a pin removed. `doc/integration.rst` describes the views for the chip team.

Other targets: `make model` (vectors and model tests), `make bench`, `make figures` (the latencies and BIST duration that the interface specification gives, from RTL simulation with `tb/figures_tb.sv`), `make synth`, `make floorplan`, `make gp`, `make place`, `make cts`, `make route`, `make final`, `make eco`, `make check-floorplan ODB=...`, `make scan-shift ODB=...`, `make fourstate`, `make power-ratio`, `make activity`, `make ir-map`, `make picture`, `make bumps`, and `make do-STAGE` to run one flow stage on an existing build (`do-cts`, `do-grt`, `do-5_2_route`, `do-finish`, `do-gds`). The variant `lvt` is the project's configuration and `lvt_eco` its ECO stage; `base` keeps the first placement's RVT-only synthesis. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.
