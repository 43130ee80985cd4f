# Ecru-PRC precoder slice

`precoder` is the downlink precoder slice of a time-division massive-MIMO radio unit: one flat ASAP7 block at 850 MHz that takes eight layer symbols a subcarrier on a 32-bit AXI4-Stream, multiplies them in eight complex multiply-accumulate lanes by weights held in a double-buffered memory of ten SRAM macros, and sends one subcarrier for eight antennas every 8 cycles on a 256-bit stream. A write path calibrates incoming weights with coefficients that a recursive-least-squares engine tracks from coupling captures, which arrive on a 491.52 MHz calibration clock into a two-clock capture buffer. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`, and the design review is `doc/design_review.rst`.

![Placement of the precoder after global placement and resizing](doc/img/precoder_placed.png)

The picture shows run place-3 of `runs/README.rst`: the north row of five 256x128 macros, the south row of five 256x64 macros, the capture buffer in the south-west corner, the north-east keep-out and the M5 to M9 grid over the lane band.

## Status

The block is **not signed off**. The full-size RTL, model and testbench are complete and pass on RTL with coverage and mutants; the flow reaches global placement on the designed floorplan, with setup still 241 ps short at the slow corner. Clock tree, routing, GDS, IR drop and a whole `signoff run` have not been run yet.

The table compares each target with its measured figure. Figures come from commit `03816e4` unless stated; every placement figure is from run place-3 (global placement with resizing, placement parasitics, ideal clocks).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, `bench_subcarriers_per_us` | at least 106.0 | 106.33 | bench `+test=sustained`, RTL | met |
| Bench runs on RTL | all pass | 10 of 10 | `signoff --only bench` | met |
| Coverage, lines and branches | 90% each | 98.5% and 97.9% | `signoff --only coverage` | met |
| Mutants, overall and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `signoff --only mutants` | met |
| Synthesized cells | at most 150,000 (1.5 x 100,000) | 99,764 | `make synth` | met |
| Placed cells against the plan | about 50,000 | 105,027 | place-3 | open: twice the plan |
| core_clk setup WNS, SS, func | within 5% (-59 ps) at placement, 0 at sign-off | -241 ps (TNS -38.1 ns) | place-3 | open |
| cal_clk setup WNS, SS, func | as above | +810 ps | place-3 | met at placement |
| Starting utilization | 54% | 55% after placement repair | place-3 | met |
| SLVT share | at most 32% of cells | 4.6% (lanes 6.3%) | place-3 | met at placement |
| Hold at SS and FF, both modes | 0 ps | not run | | open |
| Static IR drop, virus at SS | at most 2.4% (15.1 mV) | not run | | open |
| Virus against sustained power | at least 1.15 times | not run | | open |
| Routing, DRC, LVS, antennas | clean | not run | | open |

## What is open

- Setup at the slow corner: the worst paths are the RLS stage-5 split products and the write path's calibration partial products, whose final carry-propagate adders map to ripple chains (`runs/place-3.rst`).
- Size: the RLS engine (about 31,000 cells) and the write path (about 15,000) are three times their planned share; LANE_MULTIPLIERS stays at 3, the smaller setting.
- The detailed-placement checks (constraints, macro legality, grid) pass, and `scripts/check_floorplan.py` passes the outline, utilization, macro rows, orientation, channels, keep-out, pin sides and routing layers, but traces none of the 16 scan chains to its scan_out (5,820 of 9,615 scan flops found on a chain). Whether the stitch or the trace misses the repair buffers is not yet known, so CI lists the placement step, the early sign-off run and the floorplan check's bad cases as open.
- Scan shift simulation, the four-state reset simulation, the power comparison and IR drop are not written yet.

## Tools

The project needs the machine's `signoff` command (the sign-off judge; only its SIGNOFF PASS is a sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, KLayout's Python (`$PYTHON_EXE`), and Python 3 with pytest and docutils, which `.ci/run` installs when they are missing.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's self-check, regenerates the bench vectors and compares them with the committed ones, runs `signoff run signoff/precoder.toml --only lock,design,bench,coverage,mutants`, takes the flow through placement, runs `signoff run --early` on the placed database and holds it to the floorplan targets with `scripts/check_floorplan.py` and its bad cases.

Other targets: `make model` (vectors and model tests), `make bench`, `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make picture`, `make bumps`. The build folder `build/` may be a link to a cache folder; every result is rebuilt from committed files.
