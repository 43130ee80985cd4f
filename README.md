# Ecru-PRC precoder slice

`precoder` is the downlink precoder slice of a time-division massive-MIMO radio unit: one flat ASAP7 block at 850 MHz that takes eight layer symbols a subcarrier on a 32-bit AXI4-Stream, multiplies them in eight complex multiply-accumulate lanes by weights held in a double-buffered memory of ten SRAM macros, and sends one subcarrier for eight antennas every 8 cycles on a 256-bit stream. A write path calibrates incoming weights with coefficients that a recursive-least-squares engine tracks from coupling captures, which arrive on a 491.52 MHz calibration clock into a two-clock capture buffer. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip team's notes are in `doc/integration.rst`, and the design review is `doc/design_review.rst`.

![Routed layout of the precoder](doc/img/precoder_routed.png)

The picture shows the signed-off database of run route-11 (the power-only M8 and M9 mesh left out): the north row of five 256x128 macros, the south row of five 256x64 macros, the capture buffer in the south-west corner, the north-east keep-out, and the routed cells between them (`scripts/picture.py`).

## Status

The repairs of release 1.4 and their clock tree are **signed off** by run route-11 (`runs/route-11.rst`): one `make signoff RECORD=1 RELEASE=1 THREADS=12` from an empty build folder in a fresh clone of commit `0b46ab3` beside the locked files, with nothing changed in the clone while it ran (13:29:45 to 16:56:36, 3 h 27 min). Its recorded run gave **SIGNOFF PASS** (29 passed, `lock` included), its release run (`--release`) **SIGNOFF PASS** with 30 passed (`lock` and `record` 18 of 18 included), and all 10 steps of the project checks passed, the clock-path slew of every clock pin in both modes at SS, TT and FF among them. Every figure below is route-11's unless a row names another run; `runs/signoff.csv` holds them. Main differs from `0b46ab3` in comments, in the naming of a new clock buffer where a name is already in use (no stage of route-11 met one), and in documents. Run route-10 (commit `5a126d0`) signed off the function repairs (review rows F1 to F4); release 1.4 (run route-9) is tag `v1.4`, commit `8b1a011`, built from `55eff70`.

The tree stage hangs each clock gate on its tap in a closed loop (read back after every round, the best tap kept) and takes two of the delay buffers ahead of core_clk's register tree root out; the port balance no longer hangs leaf buffers on a clock gate's output, and a slew guard takes out any that slows a net; `make clock-slew`, a step of the project checks, holds every clock-path pin to the constraints' 100 ps limit (review rows F5 and F6). Against release 1.4, route-11 keeps the register insertion (394.9 ps at SS against 413.5) and the clock slew at TT (23.3 ps against 23.4), and stays behind it on setup (+11.8 ps against +22.5), the latest gated subtree (+39.9 ps against +35.1), neighbouring leaves (144.0 ps against 103.5), clock power (10.21 mW against 9.92), FF hold (+0.6 ps against +1.80) and hold cells (4,651 against 4,059); each is under What is open with the cause that its run shows.

## Targets

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, `bench_subcarriers_per_us` | at least 106.0 | 106.28, clocks at 1.17647 and 2.0345 ns | route-11 sign-off, bench on RTL | met |
| Bench on RTL, synthesized and final netlists | all runs pass | 16 of 16, 24 of 24 | route-11 sign-off, `bench`, `gatesim` | met |
| Coverage, lines and branches | 90% each | 98.6% and 98.0% | route-11 sign-off, `coverage` | met |
| Mutants, overall and control | 85% and 70% | 90.0% and 90.0% (route-10's 5 survivors, none visible at the ports, `runs/route-10.rst`) | route-11 sign-off, `mutants` | met |
| Equivalence, final netlist to synthesis and to RTL | proved | 6 of 6; 7 of 7, with 52 of 30,669 compare points (lane accumulator bits) resting on 20,000 random cycles | route-11 sign-off, `equiv`, `rtl` | met |
| Synthesized cells | at most 150,000 | 99,868 | route-11 sign-off, `size` | met |
| Placed cells against the plan | 115,000 within 20% | 110,611 | route-11 sign-off, `placement` | met |
| Threshold-voltage mix | SLVT at most 32% of cells | 2.39% (2,647 of 110,611; LVT 39,445, RVT 68,519) | route-11 final netlist, `scripts/vt_mix.py` | met |
| Outline | at most 44,114.0 um2 | 44,113.9 um2 | route-11 sign-off, `goals` | met |
| Setup, every mode and corner | 0 ps | +11.8 ps (func, SS, inside lane 6's accumulator) | route-11 sign-off, `slack` | met |
| Hold, every mode and corner | 0 ps | +0.6 ps (FF, a macro write data pin), +21.6 ps (TT), +25.3 ps (SS) | route-11 sign-off, `slack` | met |
| Port register skew, core_clk | 58.8 ps | 41.6 ps (SS), 31.2 (TT), 25.5 (FF) | route-11 sign-off, `clocks` | met |
| Port register skew, cal_clk | 101.7 ps | 5.6 ps (SS) | route-11 sign-off, `clocks` | met |
| Clock slew at typical | 60 ps | 23.3 ps | route-11 sign-off, `clocks` | met |
| Clock-path slew, every clock pin, both modes, every corner (constraints) | 100 ps | 75.0 ps at SS, 74.0 at TT, 77.2 at FF, 0 of 12,683 pins over | route-11, `make clock-slew` (fails on route-10: 10 pins over, 223.8 ps) | met |
| Slew, capacitance, port buffers | clean | clean (worst slew 273.3 ps at SS against 320 ps), 0 ports without a buffer | route-11 sign-off, `electrical` | met |
| Routing, router's checker | 0 markers | 0 | route-11 sign-off, `routing` | met |
| LVS | clean | 7 of 7 items | route-11 sign-off, `lvs` | met |
| DRC | clean | 0 markers of the judged rules; 58,912 markers of rules that stock blocks break are not judged | route-11 sign-off, `drc` | met |
| Static IR drop, virus window at SS | at most 2.4% (15.1 mV) | VDD 1.54% (9.7 mV), VSS 1.97% (12.4 mV) (estimate, macro power) | route-11 sign-off, `ir` | met |
| Virus power at SS | | 84.6 mW: macros 47.8 mW (estimate), internal 48.3, switching 14.3, clock tree 10.2, leakage 2.2 mW | route-11 sign-off, `power` | recorded |
| Virus against sustained cell power | at least 1.15 times | 1.440 | route-11, `scripts/power_ratio.sh` | met |
| Utilization | 54% at the start | 57.2% routed | route-11 sign-off, `placement` | met |
| Scan chains | 16 chains, every flop | 16 chains, 9,619 flops, shift simulation passes | route-11, `scripts/scan_shift.py` | met |
| Four-state reset | no unknown control output | none unknown | route-11, `make fourstate` | met |
| Hand-off views read back | ports match, model within 5 ps of flat | passed | route-11, `make check-views` | met |
| Flow time | one clean build to the last check within 6 h | 3 h 27 min at 12 threads | route-11 | met |
| CI time | about 20 min | 13.7 min (822 s), `.ci/run` on a clean clone of `3fb401c` with an empty HOME, beside route-11's final and ECO stages; CI's own run after route-10 took 17.1 min (1,025 s) | CI | met on the latest run |

## What is open

- Figures of release 1.4 that route-11 does not reach (review row F6; causes in `runs/route-11.rst`):
  - Setup +11.8 ps at SS against +22.5 ps (aim +25). The worst path now runs inside lane 6's accumulator (`g_three.k1_high[5]` to `accumulator_real[30]`), whose two registers are clocked 7 ps apart: a logic path, which the flow repairs to a margin of 0 ps (review row R4), and not the clock tree; the bank-select launch flops read +47.3 ps (project STA on sign-off's SS extraction). A setup repair margin (trial margin-1 of release 1.4) was not taken into this run.
  - The latest gated subtree +39.9 ps about the free registers at SS against +35.1 ps (route-11: -37.7 to +39.9 ps, a span of 77.6 ps against release 1.4's 102.1; aim within 25). The closed loop runs at the tree stage, which ended within -53.3 to +17.4 ps (placement parasitics); the leaf pass, its repeaters and the routed wires moved five subtrees past +35.1 ps afterwards (`u_output/g_entry[0]`, `u_rls/g_state[5]`, lanes 2 and 3, `u_output/u_output_gate`).
  - Neighbouring leaves up to 144.0 ps apart against 103.5 ps (aim 60): one leaf of lane 0 (`clkleaf_split_111257_net`, 6 registers, 524.6 ps) stands behind three repeaters in series that the slew repair put on the 100 um wire from its parent after the leaf split had placed its bin far from it.
  - Clock power 10.21 mW against 9.92 mW.
  - FF hold +0.6 ps against +1.80 ps (aim +5) and hold cells 4,651 (1,330 on macro pins) against 4,059 (709; aim at most 2,611): the macro clock taps are still chosen in two open rounds by a delay model (misses of -86.3 to +75.7 ps in route-11's tree stage), and the ECO stage repaired the write data pins of `u_weight_mem/g_bank[1].u_high` with 24 buffers to +5.1 ps in its own view, where sign-off reads +0.6 ps on the same pin after the stage's reroute of 2,594 nets (review row R2).
- The count of delay buffers taken out ahead of the register tree root is fixed at two, which suits this netlist and placement: on release 1.4's (trial tap-3) u_output's four gates found no tap within reach and stayed up to 49.0 ps late (review row F7).
- The shallower core_clk tree of release 1.4's aims: register insertion 394.9 ps at SS (aim at most 320; 305.9 ps at TT), gated subtrees within 25 ps, neighbouring leaves within 60 ps.
- ECO stage with nothing to edit: route-11's ECO stage added or resized 29 cells (24 hold buffers among them), moved one port cell back to its pin and rerouted 2,594 nets in 40.3 min (aim under 15 min, review row M1).
- The global route stage's hold repair stops with ODB-1200 on some inputs (a fault of the repair command, worked round by `flow/hold_guard.tcl`, review row C12); open upstream.
- No hardened block, fault case or frozen table applies, so `levels`, `faults` and `frozen` have nothing to judge.

The clock-path slew limit of the constraints is met (0 of 12,683 clock-path pins over 100 ps, `make clock-slew`), and two builds' tree stages compare equal (route-11's tree stage database equals trial tap-2's byte for byte). No ECO script or metal patch was written for these repairs; the flow's own ECO stage is the only one.

## Known weaknesses

- At most 15 STATUS beats may fall inside one subcarrier. A 16th holds the layer stream until a reset (interface specification, section 3.2; review row F2).
- The testbench treats a weight or capture set error near a STATUS request as uncertain for the next request only. In a probe, three requests within about 10 cycles of a bad set's `weight_tlast` gave a false failure, since the third may legally show the error; no run of the bench makes that stimulus.
- The RTL assertions in `prc_weight_write` and `prc_sequencer` are evaluated before reset has acted. Under random initialization, `+test=reset` with seeds 8 and 10 (not in the run list) stopped on them in probes.
- The locked four-state testbench (`tb/fourstate_tb.sv`) still toggles its clocks at 1 ps precision, so its core_clk runs at 1.176 ns. It checks only the values after reset.
- Hold at FF is met by +0.6 ps at a macro write data pin (`runs/route-11.rst`). A top that times the block flat should keep margin there, and at the layer stream's inputs (11.8 ps at FF, `make input-hold`).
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
