# Ecru-PRC precoder slice

`precoder` is the downlink precoder slice of a time-division massive-MIMO radio unit: one flat ASAP7 block at 850 MHz that takes eight layer symbols a subcarrier on a 32-bit AXI4-Stream, multiplies them in eight complex multiply-accumulate lanes by weights held in a double-buffered memory of ten SRAM macros, and sends one subcarrier for eight antennas every 8 cycles on a 256-bit stream. A write path calibrates incoming weights with coefficients that a recursive-least-squares engine tracks from coupling captures, which arrive on a 491.52 MHz calibration clock into a two-clock capture buffer. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the design review is `doc/design_review.rst`.

![Routed layout of the precoder](doc/img/precoder_routed.png)

The picture shows run route-1 of `runs/README.rst`: the north row of five 256x128 macros, the south row of five 256x64 macros, the capture buffer in the south-west corner, the north-east keep-out, and the routed cells between them.

## Status

The block is **not signed off**. The whole layout reached GDS in run route-1, and the whole `signoff run` ran on it in both modes at every corner: 24 checks pass, 4 are not applicable, and slack, clocks, electrical, ir, drc and record fail, each listed in `signoff/pending` with its figure. Figures come from run route-1, whose layout was built from commit `82aeeb5` with the filler list of the commit that records the run; bench, coverage and mutant figures are from the same sign-off run. An ECO stage (`make eco`, `flow/eco.tcl`) buffers the scan inputs and repairs the slew and shift-hold misses on the routed database, but both attempts stopped in the detailed router on a pin without access point (DRT-1231), so it has given no database yet (`runs/route-1.rst`).

The RTL is frozen at commit `4d5bbc8`. The outline that 54% starting utilization gave is a die of 210.006 x 210.060 um (44,114 um2) with a core of 207.306 x 207.360 um (specification, section 8.6). After freeze, an RTL change needs a reason from a report, a review or a failing test, given in its commit.

The table compares each target with its measured figure and names the run that gave it. Runs are described in `runs/README.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, `bench_subcarriers_per_us` | at least 106.0 | 106.33 | route-1 sign-off, bench on RTL | met |
| Bench on RTL | all runs pass | 14 of 14 items | route-1 sign-off, `bench` | met |
| Bench on the synthesized and final netlists | all runs, four starts | 20 of 20 items | route-1 sign-off, `gatesim` | met |
| Coverage, lines and branches | 90% each | 98.6% and 98.0% | route-1 sign-off, `coverage` | met |
| Mutants, overall and control | 85% and 70% | 86.7% and 90.0% | route-1 sign-off, `mutants` | met |
| Equivalence, final netlist to synthesis and to RTL | proved | 6 of 6 and 7 of 7 (49 of 30,657 points by 20,000 random cycles) | route-1 sign-off, `equiv`, `rtl` | met |
| Synthesized cells | at most 150,000 | 99,508 | route-1 sign-off, `size` | met |
| Placed cells against the plan | about 50,000 | 118,558 | route-1, `scripts/check_layout.py` | open |
| Setup at placement, SS, func | within 5% of the period (-59 ps) | -90.5 ps, TNS -5.07 ns (flow report, detailed placement) | place-lvt | open; closed by repair after the clock tree |
| Setup, every mode and corner | 0 ps | +11.3 ps (func, SS) | route-1 sign-off, `slack` | met |
| Hold, functional mode | 0 ps | +4.2 ps (FF) | route-1 sign-off, `slack` | met |
| Hold, shift mode | 0 ps | -47.3 ps (SS), 10 of 20,381 endpoints, scan_in to chain heads | route-1 sign-off, `slack` | open |
| Port register skew | 58.8 ps | 83.5 ps, 14 of 427 registers | route-1 sign-off, `clocks` | open |
| Slew, capacitance, port buffers | clean | 4 pins at 0.353 ns against 0.32 ns; 11 scan inputs unbuffered | route-1 sign-off, `electrical` | open |
| Routing, router's checker | 0 markers | 0, no open or short | route-1 sign-off, `routing` | met |
| LVS | clean | 7 of 7 items | route-1 sign-off, `lvs` | met |
| DRC | clean | 8 markers of M9.W.5 (maximum M9 width 2 um) in 97 of 484 windows; 45,608 markers of 16 rules that stock blocks also break are not judged | route-1 sign-off, `drc` | open |
| Static IR drop, virus at SS | at most 2.4% (15.1 mV) | 3.06% (19.3 mV) VDD, 2.91% (18.3 mV) VSS | route-1 sign-off, `ir` | open |
| Virus power at SS | | 75.8 mW: cells 27.9 mW (sequential 7.1, combinational 14.1, clock tree 6.7), macros 47.8 mW; leakage 2.3 mW | route-1 sign-off, `power` | recorded |
| Virus against sustained cell power | at least 1.15 times | 1.468: virus 35.2 mW, sustained 24.0 mW of cells (sequential, combinational and clock tree), extracted parasitics at SS | route-1, `scripts/power_ratio.sh` | met |
| SLVT share | at most 32% of cells | 2.9% (LVT 32.4%) | route-1, `scripts/check_layout.py` | met |
| Utilization | 54% at the start | 54% placed, 58.1% routed | route-1 sign-off, `placement` | met |
| Keep-out and signal layers | no cell, no signal below M6 in the keep-out; signals on M2 to M7 | clean | route-1, `scripts/check_layout.py` | met |
| Scan chains | 16 chains, every flop | 16 chains, 9,615 flops, shift simulation passes | route-1, `scripts/scan_shift.py` | met |
| Four-state reset | no unknown control output | 630 samples, none unknown | `make fourstate` | met |

## What is open

- Shift-mode hold at the scan inputs (-47 ps): the flow's SDC cut scan_in's hold, so no repair saw it. The SDC now keeps the check (commit `c3a6017`), so the next full run repairs it; the ECO stage that would mend it on route-1's database stopped in the router (DRT-1231).
- Port register skew (83.5 ps against 58.8 ps): the registers behind clock gates arrive about 290 ps after the root and the ungated ones about 460 ps, and the output FIFO's gated branch sits off the mean. The tree needs its gated and ungated branches balanced in the next pass.
- Static IR drop (3.06% and 2.91% against 2.4%): the worst points are the south row's east macro and the capture buffer, in corners far from their own net's bumps (`doc/img/precoder_ir_vdd.png`: blue is least drop, red 19.3 mV). The grid needs more metal along the south edge and over the macros.
- DRC: the M9 straps under the bumps are 7.5 um wide, and the deck allows 2 um at most (8 markers of M9.W.5). The grid needs each bump's strap split into straps of 2 um or less, which also changes the drop.
- Size: 118,558 placed cells against the planned 50,000. The RLS engine and the write path are three times their planned share, and LANE_MULTIPLIERS stays at 3, the smaller setting.
- `runs/signoff.csv` is not yet written, so the sign-off's `record` check fails; route-1 ran its checks in groups without `--record`.
- The design review table's rows that name sign-off checks are covered by run route-1; no hardened block, fault case or frozen table applies yet.

## Tools

The project needs the machine's `signoff` command (the sign-off judge; only its SIGNOFF PASS is a sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python (`$PYTHON_EXE`), and Python 3 with pytest and docutils, which `.ci/run` installs when they are missing.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's self-check, regenerates the bench vectors and compares them with the committed ones, runs `signoff run signoff/precoder.toml --only lock,design,bench,coverage,mutants`, runs the four-state reset simulation, takes the flow through placement, runs `signoff run --early` on the placed database, and holds it to the floorplan and scan targets with `scripts/check_floorplan.py` and its bad cases.

The whole sign-off, which takes hours and runs outside CI, is:

    make signoff

It rebuilds the layout from synthesis to GDS, regenerates the supply sources under the bumps, runs `signoff run signoff/precoder.toml` in both modes, and then the project's own checks in `scripts/signoff_checks.sh`: the routed-layout check and its bad case, the scan shift simulation through every chain of the final netlist, the four-state reset simulation, and the virus against sustained power ratio. A check listed in `signoff/pending` prints OPEN with its reason.

Other targets: `make model` (vectors and model tests), `make bench`, `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make check-floorplan`, `make scan-shift ODB=...`, `make fourstate`, `make power-ratio`, `make picture`, `make bumps`, and `make do-STAGE` to run one flow stage on an existing build (`do-cts`, `do-grt`, `do-5_2_route`, `do-finish`, `do-gds`). The variant `lvt` is the project's configuration; `base` keeps the first placement's RVT-only synthesis. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.
