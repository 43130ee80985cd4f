# Ecru-PRC precoder slice

`precoder` is the downlink precoder slice of a time-division massive-MIMO radio unit: one flat ASAP7 block at 850 MHz that takes eight layer symbols a subcarrier on a 32-bit AXI4-Stream, multiplies them in eight complex multiply-accumulate lanes by weights held in a double-buffered memory of ten SRAM macros, and sends one subcarrier for eight antennas every 8 cycles on a 256-bit stream. A write path calibrates incoming weights with coefficients that a recursive-least-squares engine tracks from coupling captures, which arrive on a 491.52 MHz calibration clock into a two-clock capture buffer. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip team's notes are in `doc/integration.rst`, and the design review is `doc/design_review.rst`.

![Routed layout of the precoder](doc/img/precoder_routed.png)

The picture shows the signed-off database of run route-14 (the power-only M8 and M9 mesh left out): the north row of five 256x128 macros, the south row of five 256x64 macros, the capture buffer in the south-west corner, the north-east keep-out, and the routed cells between them (`scripts/picture.py`).

## Status

Run route-14 (`runs/route-14.rst`) is one `make signoff RECORD=1 RELEASE=1 THREADS=12` in a fresh clone of commit `7c2516c` with `build/` a link to a new, empty folder (16:16:36 to 19:49:29, 3 h 33 min). The recorded run gave **SIGNOFF PASS** (29 passed, `lock` included) and the release run (`--release`) **SIGNOFF PASS** with 30 passed (`lock` 3 of 3 and `record` 18 of 18 included). All 10 steps of the project checks pass, `make clock-slew` among them (worst clock-path pin 92.4 ps at FF against the constraints' 100 ps). Every figure below is route-14's unless a row names another run; `runs/signoff.csv` holds them. Main differs from `7c2516c` in documents only. Release 1.4 (run route-9) is tag `v1.4`, commit `8b1a011`, built from `55eff70`.

The tree stage's leaf split, port balance, gate loop and macro taps read everything they compare before their first edit; the clock slew repair aims at 75 ps, the ratio of route-13's extracted to estimated clock slew allowing it; a leaf whose slowest register reads over 21.5 ps is split; and macros lead their launch registers by 60 ps (review row F12). Against the figures stated before, route-14 reaches register insertion (330.5 ps at SS against 394.9), clock slew at TT (20.4 ps against 23.3), hold cells (2,986 against 3,920), clock power (9.56 mW against 9.92), FF hold (+7.5 ps against +4.8) and the clock-path slew limit, and misses neighbouring leaves (138.0 ps against 103.5), the latest gated subtree (+65.0 ps against 39.9) and setup (+21.0 ps against +22.5); each miss is under What is open.

## Targets

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, `bench_subcarriers_per_us` | at least 106.0 | 106.28, clocks at 1.17647 and 2.0345 ns | route-14 sign-off, bench on RTL | met |
| Bench on RTL, synthesized and final netlists | all runs pass | 16 of 16, 24 of 24 (the locked bench); the BIST bench passes in coverage and mutants | route-14 sign-off, `bench`, `gatesim` | met |
| Coverage, lines and branches | 90% each | 98.6% and 98.0% | route-14 sign-off, `coverage` | met |
| Mutants, overall and control | 85% and 70% | 90.0% and 90.0% (route-10's 5 survivors, none visible at the ports, `runs/route-10.rst`) | route-14 sign-off, `mutants` | met |
| Equivalence, final netlist to synthesis and to RTL | proved | 6 of 6; 7 of 7 | route-14 sign-off, `equiv`, `rtl` | met |
| Synthesized cells | at most 150,000 | 99,868 | route-14 sign-off, `size` | met |
| Placed cells against the plan | 115,000 within 20% | 109,360 | route-14 sign-off, `placement` | met |
| Threshold-voltage mix | SLVT at most 32% of cells | 2.85% | route-14 final netlist, `scripts/vt_mix.py` | met |
| Outline | at most 44,114.0 um2 | 44,113.9 um2 | route-14 sign-off, `goals` | met |
| Setup, every mode and corner | 0 ps | +21.0 ps (func, SS, `antenna_tready` to the clock gate enable of output entry 0; stated before: +22.5) | route-14 sign-off, `slack` | met |
| Hold, every mode and corner | 0 ps | +16.2 ps (SS, bank 4's macro read data into its read register), +19.6 ps (TT), +7.5 ps (FF, an RLS coefficient into the weight write snapshot) | route-14 sign-off, `slack` | met |
| Port register skew, core_clk | 58.8 ps | 38.0 ps (SS), 35.8 (TT), 35.6 (FF), functional mode | route-14 sign-off, `clocks` | met |
| Port register skew, cal_clk | 101.7 ps | 6.5 ps (SS) | route-14 sign-off, `clocks` | met |
| Clock slew at typical | 60 ps | 20.4 ps | route-14 sign-off, `clocks` | met |
| Clock-path slew, every clock pin, both modes, every corner (constraints) | 100 ps | none of 12,595 pins over: worst 91.2 ps at SS, 89.9 at TT, 92.4 at FF (`clkrepeat_114231/A`) | route-14, `make clock-slew` | met |
| Slew, capacitance, port buffers | clean | clean, 0 ports without a buffer | route-14 sign-off, `electrical` | met |
| Routing, router's checker | 0 markers | 0 | route-14 sign-off, `routing` | met |
| LVS | clean | 7 of 7 items | route-14 sign-off, `lvs` | met |
| DRC | clean | 0 markers of the judged rules; 58,813 markers of rules that stock blocks break are not judged | route-14 sign-off, `drc` | met |
| Static IR drop, virus window at SS | at most 2.4% (15.1 mV) | VDD 1.54% (9.7 mV), VSS 1.96% (12.4 mV) (estimate, macro power) | route-14 sign-off, `ir` | met |
| Virus power at SS | | 84.1 mW: macros 47.8 mW (estimate), internal 47.8, switching 14.2, clock tree 9.6, leakage 2.2 mW | route-14 sign-off, `power` | recorded |
| Virus against sustained cell power | at least 1.15 times | 1.442 | route-14, `scripts/power_ratio.sh` | met |
| Utilization | 54% at the start | 56.9% routed | route-14 sign-off, `placement` | met |
| Scan chains | 16 chains, every flop | 16 chains, 9,619 flops, shift simulation passes | route-14, `scripts/scan_shift.py` | met |
| Four-state reset | no unknown control output | none unknown | route-14, `make fourstate` | met |
| Hand-off views read back | ports match, model within 5 ps of flat | passed | route-14, `make check-views` | met |
| Flow time | one clean build to the last check within 6 h | 3 h 33 min at 12 threads: synthesis to placement 31 min, tree stage 24 min, global route 36 min, detailed routing 40 min, ECO stage 38 min, sign-off and project checks 37 min | route-14 | met |
| CI time | about 20 min | 14.1 min (846 s), `.ci/run` on a clean clone of `7c2516c` with an empty HOME at 3 flow threads and 3 function jobs, beside route-14's global route; CI's own run after route-13 took 641 s | CI | met on the latest run |

## What is open

- Figures stated before that route-14 does not reach (causes as far as read in `runs/route-14.rst`):
  - Neighbouring leaves up to 138.0 ps apart at SS against release 1.4's 103.5 ps (route-13: 110.2; aim 60): a two-register split bin of the `u_rls` pipe gate (297.0 ps) beside a bank 4 read clock leaf behind a repeater (435.0 ps). A mend tried on the same placement, no buffer of its own for a split bin under four registers (trial F), read 83.1 ps before routing; it was not built through routing or committed.
  - The latest gated subtree +65.0 ps from the free registers at SS (lane 2; route-13: +29.1, asked within 39.9). Before routing it read +38.1 ps; on the routed wires the free registers came out 26 ps earlier than estimated and the lane gates did not. The cause was not read further.
  - Setup +21.0 ps at SS against +22.5 stated before, on the input `antenna_tready` into output entry 0's clock gate enable; the ECO stage repairs setup only below 0 ps.
- The tree aims of release 1.4: gated subtrees within 25 ps (route-14: -8.5 to +65.0 ps at SS), neighbouring leaves within 60 ps, insertion at most 320 ps (route-14: 330.5 ps).
- Hold cells 2,986 against the aim of at most 2,611.
- ECO stage with nothing to edit: route-14's ECO stage changed 19 cells (18 hold buffers and one port cell) and rerouted 2,263 nets in 38 minutes (aim under 15 min, review row M1). Its hold margin is a margin: hold is not read back after its own reroute (review row R2).
- The global route stage's hold repair stops with ODB-1200 on some inputs (a fault of the repair command, worked round by `flow/hold_guard.tcl`, review row C12); open upstream.
- The BIST bench is an extra bench of the sign-off configuration: at a release, mutants are drawn against the locked bench alone, which does not time the BIST (review row F11).
- No hardened block, fault case or frozen table applies, so `levels`, `faults` and `frozen` have nothing to judge.

No ECO script or metal patch outside the flow was written; the flow's own ECO stage, with its macro clock check (`flow/eco.tcl`, `flow/macro_clock_roots.tcl`), is the only one, and it runs in every build.

## Known weaknesses

- At most 15 STATUS beats may fall inside one subcarrier. A 16th holds the layer stream until a reset (interface specification, section 3.2; review row F2).
- The testbench treats a weight or capture set error near a STATUS request as uncertain for the next request only. In a probe, three requests within about 10 cycles of a bad set's `weight_tlast` gave a false failure, since the third may legally show the error; no run of the bench makes that stimulus.
- The RTL assertions in `prc_weight_write` and `prc_sequencer` are evaluated before reset has acted. Under random initialization, `+test=reset` with seeds 8 and 10 (not in the run list) stopped on them in probes.
- The locked four-state testbench (`tb/fourstate_tb.sv`) still toggles its clocks at 1 ps precision, so its core_clk runs at 1.176 ns. It checks only the values after reset.
- Hold is met by +16.2 ps at SS and +7.5 ps at FF (`runs/route-14.rst`). A top that times the block flat should keep margin there, and at the layer stream's inputs (12.8 ps at FF, `make input-hold`).
- The RLS update pipeline accepts one update every 2 cycles (specification, section 6.4), so each stage's multipliers are idle every second cycle.
- The Liberty models carry no on-chip variation, and their output hold arcs are the late clock-to-output arcs. The chip should time hold at this block's outputs on its netlist.
- The macros have typical-only, abstract timing views and no power model; every IR and power figure that includes them is an estimate, and the IR drop is pessimistic on the macros' share (specification, section 9.4).
- One RC set of the kit serves SS, TT and FF extraction, so the three corners' parasitics are equal.

## Tools

The project needs the machine's `signoff` command (the sign-off judge; only its SIGNOFF PASS is a sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python (`$PYTHON_EXE`), and Python 3 with pytest and docutils, which `.ci/run` installs when they are missing.

## Use

The test command, which CI runs, is:

    make ci

It runs the flow through global placement at 8 threads (`make gp`: synthesis, the floorplan, global placement with the scan stitch, `build/precoder/lvt/gp.odb`). Beside the flow it runs the model's self-check, regenerates the bench vectors and compares them with the committed ones, runs `signoff run signoff/precoder.toml --only lock,design,bench,coverage,mutants` at `-j 6` (the bench `tb/precoder_bist_tb.sv`, which times each BIST at the ports against the specification, section 7.3, is an extra bench of that run: it counts for coverage and mutants, but not at a release) and the four-state reset simulation, and shows the BIST bench failing on a BIST that leaves March C- elements out (`make bench-faults`, `scripts/bench_fault.sh` with `tests/cases/bist_element_skip.patch`). On the flow's database it runs `signoff run --early`, holds it to the floorplan and scan targets with `scripts/check_floorplan.py` and its bad cases, and checks that every path from the BIST write address and data into cal_clk is bounded to half a core period (`make bist-bound`, which must fail on the constraints without that bound). A step that fails or cannot run fails CI; only a project check with a row in `signoff/pending` prints OPEN instead, and it fails once it passes until the row is removed. CI times are listed in `runs/README.rst`.

The whole sign-off, which takes hours and runs outside CI, is:

    make signoff RECORD=1 RELEASE=1 THREADS=12

It rebuilds the layout from synthesis to GDS, runs the ECO stage on the routed database (`make eco`, `flow/eco.tcl`: a check that every macro clock pin is still clocked from its clock net before the tree (`flow/macro_clock_roots.tcl`), with any that is not hung back on its own clock's tree, repair of what the routed, extracted layout still violates, rerouting of the nets around each changed cell and of nets split on their own pin, fill and the final views; with nothing to change it keeps the routed database and takes the routed variant's final outputs), regenerates the supply sources under the bumps, and runs `signoff run signoff/precoder.toml` in both modes on the ECO stage's output. `RECORD=1` writes the run's figures into `runs/signoff.csv`; `RELEASE=1` applies the release bars, under which `lock` compares the project with the locked files beside the checkout. Beside the sign-off command it runs the project checks that need nothing from it (`scripts/signoff_checks.sh VARIANT THREADS beside`: the routed-layout check and its bad case, the scan shift simulation through every chain of the final netlist, the four-state reset simulation, the timing views and the virus activity), and after it the rest (`after`: the IR map of the sign-off's drop, the views' read-back check and its bad case, every clock-path pin against the constraints' clock-path transition limit in both modes at SS, TT and FF on the sign-off's extraction (`make clock-slew`, `scripts/clock_slew.tcl`), and the virus against sustained power ratio). A check listed in `signoff/pending` prints OPEN with its reason. `make vt-mix` counts the final netlist's cells by threshold voltage. `make input-hold` gives the worst hold slack of each input interface of a finished sign-off run at SS, TT and FF. `make clock-report` and `make hold-report` report the clock tree (cells, insertion delay, gated subtree and neighbouring-leaf skew, worst slew by level, at SS, TT and FF) and the hold cells by cause of a finished run.

The hand-off views are built by

    make views VARIANT=lvt_eco

into `build/precoder/lvt_eco/views/`: the routed GDS (`precoder.gds`, macros as empty cells), the LEF abstract (`precoder.lef`), Liberty models in functional mode at SS, TT and FF (`precoder_SS.lib` and so on, each written in an OpenROAD session of its own with only that corner loaded), the final netlist (`precoder.v`), SPEF at each corner, the SDC of each mode with propagated clocks, the virus activity (`precoder_virus.saif`) and the IR map's data and pictures. `make check-views` reads them back and `make check-views-case` shows it failing on an abstract with a pin removed. `doc/integration.rst` describes the views for the chip team.

Other targets: `make model` (vectors and model tests), `make bench`, `make figures` (the latencies and BIST duration that the interface specification gives, from RTL simulation with `tb/figures_tb.sv`), `make synth`, `make floorplan`, `make gp`, `make place`, `make cts`, `make route`, `make final`, `make eco`, `make check-floorplan ODB=...`, `make scan-shift ODB=...`, `make fourstate`, `make power-ratio`, `make activity`, `make ir-map`, `make picture`, `make bumps`, and `make do-STAGE` to run one flow stage on an existing build (`do-cts`, `do-grt`, `do-5_2_route`, `do-finish`, `do-gds`). The variant `lvt` is the project's configuration and `lvt_eco` its ECO stage; `base` keeps the first placement's RVT-only synthesis. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.
