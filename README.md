# Ecru-PRC precoder slice

`precoder` is the downlink precoder slice of a time-division massive-MIMO radio unit: one flat ASAP7 block at 850 MHz that takes eight layer symbols a subcarrier on a 32-bit AXI4-Stream, multiplies them in eight complex multiply-accumulate lanes by weights held in a double-buffered memory of ten SRAM macros, and sends one subcarrier for eight antennas every 8 cycles on a 256-bit stream. A write path calibrates incoming weights with coefficients that a recursive-least-squares engine tracks from coupling captures, which arrive on a 491.52 MHz calibration clock into a two-clock capture buffer. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, the chip team's notes are in `doc/integration.rst`, and the design review is `doc/design_review.rst`.

![Routed layout of the precoder](doc/img/precoder_routed.png)

The picture shows the signed-off database of run route-12 (the power-only M8 and M9 mesh left out): the north row of five 256x128 macros, the south row of five 256x64 macros, the capture buffer in the south-west corner, the north-east keep-out, and the routed cells between them (`scripts/picture.py`).

## Status

The tree work after route-11 has **SIGNOFF PASS** from the `signoff` command on run route-12 (`runs/route-12.rst`), but one project check fails (`make clock-slew`), so the build is not closed. Route-12 is one `make signoff RECORD=1 RELEASE=1 THREADS=12` from an empty build folder in a fresh clone of commit `105a691` beside the locked files, which built the layout to the routed database (18:32:52 to 20:30); its ECO stage and recorded sign-off then failed on one fault of the tree stage (the capture buffer's read clock on cal_clk, review row F9; SIGNOFF FAIL with gatesim, equiv, rtl, crossings, power and ir failing). The clone was brought to commit `7242842`, whose ECO stage checks every macro clock pin's clock net and hung that pin's buffer back on core_clk's tree, and `make eco` and `make signoff-run RECORD=1 RELEASE=1 THREADS=12` ran again on the same routed database (21:32:46 to 22:56:49). That recorded run gave **SIGNOFF PASS** (29 passed, `lock` included), its release run (`--release`) **SIGNOFF PASS** with 30 passed (`lock` 3 of 3 and `record` 18 of 18 included), and the project checks passed 9 of 10 steps: `make clock-slew` fails (5 of 12,589 clock-path pins over 100 ps), so the build is not closed. Every figure below is route-12's unless a row names another run; `runs/signoff.csv` holds them. Main differs from `7242842` in documents only. The tree stage of `7242842` (the macro loop's best tap kept per clock pin) was not run through routing. Run route-11 (commit `0b46ab3`) signed off the clock-path slew repair (review row F5); release 1.4 (run route-9) is tag `v1.4`, commit `8b1a011`, built from `55eff70`.

The tree stage reads the number of delay buffers to bypass ahead of core_clk's register tree root off the netlist at hand and confirms it with the gate loop (5 of 7 in route-12; 5 of 6 on release 1.4's netlist and placement, trial cut-6, where every gate found a tap), chooses the macro taps in a closed loop after the gates, runs the gate loop again after the macro taps and before routing, and builds its one-pin clock buffers as BUFx12; global route's setup repair works to a 25 ps margin and the ECO stage's hold repair to 10 ps (review rows F7, F8, R2, R4). Against the figures stated before, route-12 reaches setup (+34.0 ps at SS against release 1.4's +22.5), clock power (9.51 mW against 9.92), FF hold (+7.7 ps against route-10's +4.8), register insertion (345.7 ps at SS against route-11's 394.9) and clock slew at TT (22.9 ps against 23.3), and misses hold cells (3,982 against 3,920), neighbouring leaves (146.6 ps against 103.5), the latest gated subtree (+56.6 ps against route-11's +39.9) and the clock-path slew limit (5 pins over 100 ps, where route-11 had none); each miss is under What is open.

## Targets

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, `bench_subcarriers_per_us` | at least 106.0 | 106.28, clocks at 1.17647 and 2.0345 ns | route-12 sign-off, bench on RTL | met |
| Bench on RTL, synthesized and final netlists | all runs pass | 16 of 16, 24 of 24 | route-12 sign-off, `bench`, `gatesim` | met |
| Coverage, lines and branches | 90% each | 98.6% and 98.0% | route-12 sign-off, `coverage` | met |
| Mutants, overall and control | 85% and 70% | 90.0% and 90.0% (route-10's 5 survivors, none visible at the ports, `runs/route-10.rst`) | route-12 sign-off, `mutants` | met |
| Equivalence, final netlist to synthesis and to RTL | proved | 6 of 6; 7 of 7 | route-12 sign-off, `equiv`, `rtl` | met |
| Synthesized cells | at most 150,000 | 99,868 | route-12 sign-off, `size` | met |
| Placed cells against the plan | 115,000 within 20% | 110,338 | route-12 sign-off, `placement` | met |
| Threshold-voltage mix | SLVT at most 32% of cells | 3.45% | route-12 final netlist, `scripts/vt_mix.py` | met |
| Outline | at most 44,114.0 um2 | 44,113.9 um2 | route-12 sign-off, `goals` | met |
| Setup, every mode and corner | 0 ps | +34.0 ps (func, SS, `antenna_tready` to the enable of `u_output/g_entry[0]`'s gate) | route-12 sign-off, `slack` | met |
| Hold, every mode and corner | 0 ps | +7.7 ps (FF, the capture buffer's read address), +19.3 ps (TT), +29.4 ps (SS) | route-12 sign-off, `slack` | met |
| Port register skew, core_clk | 58.8 ps | 52.8 ps (SS), 40.2 (TT), 33.6 (FF) | route-12 sign-off, `clocks` | met |
| Port register skew, cal_clk | 101.7 ps | 4.4 ps (SS) | route-12 sign-off, `clocks` | met |
| Clock slew at typical | 60 ps | 22.9 ps | route-12 sign-off, `clocks` | met |
| Clock-path slew, every clock pin, both modes, every corner (constraints) | 100 ps | 5 of 12,589 pins over: 106.5 ps at SS, 107.6 at TT, 113.9 at FF (`clkleaf_split_111148/A`, four buffers of `u_weight_mem/wdata_clk`) | route-12, `make clock-slew` (fails on route-10: 10 pins over, 223.8 ps; route-11 met it at 77.2 ps) | missed |
| Slew, capacitance, port buffers | clean | clean, 0 ports without a buffer | route-12 sign-off, `electrical` | met |
| Routing, router's checker | 0 markers | 0 | route-12 sign-off, `routing` | met |
| LVS | clean | 7 of 7 items | route-12 sign-off, `lvs` | met |
| DRC | clean | 0 markers of the judged rules; 58,857 markers of rules that stock blocks break are not judged | route-12 sign-off, `drc` | met |
| Static IR drop, virus window at SS | at most 2.4% (15.1 mV) | VDD 1.54% (9.7 mV), VSS 1.97% (12.4 mV) (estimate, macro power) | route-12 sign-off, `ir` | met |
| Virus power at SS | | 84.2 mW: macros 47.8 mW (estimate), internal 47.9, switching 14.2, clock tree 9.5, leakage 2.3 mW | route-12 sign-off, `power` | recorded |
| Virus against sustained cell power | at least 1.15 times | 1.444 | route-12, `scripts/power_ratio.sh` | met |
| Utilization | 54% at the start | 57.1% routed | route-12 sign-off, `placement` | met |
| Scan chains | 16 chains, every flop | 16 chains, 9,619 flops, shift simulation passes | route-12, `scripts/scan_shift.py` | met |
| Four-state reset | no unknown control output | none unknown | route-12, `make fourstate` | met |
| Hand-off views read back | ports match, model within 5 ps of flat | passed | route-12, `make check-views` | met |
| Flow time | one clean build to the last check within 6 h | 3 h 27 min at 12 threads (route-11); route-12's build to the routed database took 1 h 57 min, its ECO stage and sign-off at `7242842` 1 h 24 min | route-11, route-12 | met on route-11 |
| CI time | about 20 min | 10.8 min (646 s), `.ci/run` on a clean clone of `105a691` with an empty HOME, beside route-12's tree stage and global route; CI's own run after route-11 took 634 s | CI | met on the latest run |

## What is open

- Clock-path slew: `make clock-slew` fails on route-12 in both modes at SS, TT and FF: 5 of 12,589 clock-path pins exceed the constraints' 100 ps (106.5 ps at SS, 113.9 ps at FF), the input of the split leaf buffer `clkleaf_split_111148` and the inputs of four buffers of `u_weight_mem/wdata_clk`'s subtree (`clkbuf_4_8` to `clkbuf_4_11`). Route-11 met the limit (77.2 ps). The cause was not read in this run. This is a failing project check of `make signoff`, so the build is not closed.
- Figures stated before that route-12 does not reach (review row F8; causes in `runs/route-12.rst`):
  - Hold cells 3,982 against route-10's 3,920 (aim at most 2,611). Those on macro pins fell from route-11's 1,330 to 377; functional ones rose (2,232 against 1,910 on the two runs' global route databases), with global route's hold repair at 1,010 buffers against 315. The cause is not read; a likely one is the gates' taps far up the tree (up to 160 um away).
  - Neighbouring leaves up to 146.6 ps apart against release 1.4's 103.5 ps (aim 60): two split leaves of lane 0 (`clkleaf_split_111258` and `111259`) stand 60 to 77 ps after lane 0's mean, beside early leaves of `u_weight_mem/g_bank[4].read_clk`. The split's sibling rule did not move them; their cause was not read in this run.
  - The latest gated subtree +56.6 ps about the free registers at SS (`u_output/u_output_gate`) against route-11's +39.9 (route-12: -31.3 to +56.6 ps; aim within 25). The gate loop before routing left the subtrees within -27.4 to +46.3 ps on placement parasitics; the routed wires moved this one further, a cause not read further.
- The tree stage of `7242842`, which keeps the macro loop's best tap per clock pin (review row F9), was not run through routing; route-12's layout carries `105a691`'s tree stage with its ECO repair.
- The tree aims of release 1.4: register insertion 345.7 ps at SS (aim at most 320; 266.9 ps at TT), gated subtrees within 25 ps, neighbouring leaves within 60 ps.
- ECO stage with nothing to edit: route-12's ECO stage changed 45 cells (hold buffers, the capture buffer's read clock buffer and one port cell) and rerouted 3,203 nets (aim under 15 min, review row M1). Its hold margin is a margin: hold is not read back after its own reroute (review row R2).
- The global route stage's hold repair stops with ODB-1200 on some inputs (a fault of the repair command, worked round by `flow/hold_guard.tcl`, review row C12); open upstream.
- No hardened block, fault case or frozen table applies, so `levels`, `faults` and `frozen` have nothing to judge.

No ECO script or metal patch outside the flow was written; the flow's own ECO stage, with its macro clock check (`flow/eco.tcl`, `flow/macro_clock_roots.tcl`), is the only one, and it runs in every build.

## Known weaknesses

- At most 15 STATUS beats may fall inside one subcarrier. A 16th holds the layer stream until a reset (interface specification, section 3.2; review row F2).
- The testbench treats a weight or capture set error near a STATUS request as uncertain for the next request only. In a probe, three requests within about 10 cycles of a bad set's `weight_tlast` gave a false failure, since the third may legally show the error; no run of the bench makes that stimulus.
- The RTL assertions in `prc_weight_write` and `prc_sequencer` are evaluated before reset has acted. Under random initialization, `+test=reset` with seeds 8 and 10 (not in the run list) stopped on them in probes.
- The locked four-state testbench (`tb/fourstate_tb.sv`) still toggles its clocks at 1 ps precision, so its core_clk runs at 1.176 ns. It checks only the values after reset.
- Hold at FF is met by +7.7 ps at the capture buffer's read address (`runs/route-12.rst`). A top that times the block flat should keep margin there, and at the layer stream's inputs (8.2 ps at FF, `make input-hold`).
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
