=========================================================
Run route-6: one make signoff from an empty build folder
=========================================================

The run is ``make signoff RECORD=1 THREADS=12`` in a clean checkout of
commit ``2e94392``, with ``build/`` a link to a new, empty cache folder: the
flow from synthesis to GDS, the ECO stage, the whole sign-off and
``scripts/signoff_checks.sh``, in one command and one folder. Route-4 ran in
two parts and route-5 reused route-4's stages; this run is the first of the
block that made every result afresh. It started at 10:24. It ended at 17:29 with SIGNOFF PASS and one project check failed.

Changes against route-5's flow
==============================

* ``flow/config.mk``: ``GPL_ROUTABILITY_DRIVEN = 0``. In route-5's flow the
  placer ran seven routability passes; each reverted to its snapshot short
  of the target, and the last ended on an inflation of 55 um2 (0.45%),
  while route-4's global route had no overflow with at most 33% of any
  layer in use. From the same input database at 8 threads and under the
  same light load, the placer took 681 s with the passes and 549 s without
  them (the stage 741 and 617 s, metric reports left out in both). The
  comment in ``flow/config.mk`` quotes 554 against 670 s, a pair from runs
  under different loads.
* ``flow/scan_stitch.tcl``: after the stitch, the buffers that drive
  nothing are removed (``flow/dead_cells.tcl``). Here it removed 133
  ``place*`` buffers, which the placer's timing-driven repair had put on the
  nets from each scan flop's QN to its own SI (review row H7).
* ``flow/eco.tcl``, ``flow/eco_route.tcl``, ``Makefile``: the ECO stage's
  edits end in ``7_eco_edit.odb``, and its detailed routing takes up to
  three OpenROAD sessions, each of which reads that database. A session
  that stops with DRT-1231 writes the pin's cell to a list, and the next
  destroys the wires of every net on a cell within 2 um of each listed cell
  before it routes (review row H8).

Flow stages
===========

.. list-table:: Flow stage times of run route-6, 12 threads
   :header-rows: 1

   * - Stage
     - Route-6
     - Route-4
   * - synthesis
     - 7.1 min
     - 5.8 min
   * - floorplan
     - 6.8 min
     - 6.2 min
   * - global placement and stitch
     - 16.9 min
     - 14.4 min
   * - resizing, detailed placement and repair
     - 29.2 min
     - 29.8 min
   * - clock tree and repair
     - 26.5 min
     - 24.7 min
   * - global route and repair
     - 61.7 min
     - 62.9 min
   * - detailed route
     - 69.4 min
     - 92 min
   * - fill, final report and GDS
     - 11.1 min
     - 15 min

For its first 40 minutes the run shared the machine with a CI run of
``de3d942`` (8 threads and 6 jobs) and an ECO trial (4 threads), so its
synthesis, floorplan and placement times are not a measure of the change:
the placer alone took 682 s here against 659 s in route-4, where the test
above, at equal load, gives 549 against 681 s.

Global placement gave the same database as the test of the change from the
same floorplan (placed cell area 12,944.58 um2, 422 iterations), and the
placement figures are close to route-4's: after detailed placement and its
repair, setup -6.52 ps (TNS -0.09 ns), against route-4's -7.05 ps (-0.07 ns).

The tree stage. Its hold repair found 2,141 endpoints (route-4: 2,088) with
a TNS of -90.3 ns (-86.4 ns) and reported 4,876 inserted hold buffers
(1,137). The count is the repair's own: its loop stalled for about 2,000
iterations on one scan input, ``u_output/tag_write[2]/SI``, at -115 ps, and
inserted and removed buffers as it went. The tree database holds 1,795
``hold*`` cells against route-4's 1,721 and 109,420 cells against 109,146,
so the tree stage's hold fix is the size it was. It ended at setup -2.74 ps
and hold +14.85 ps at the flow's margin (route-4: -3.18 and +14.68 ps).
The stalled endpoint lies on leaf ``clkbuf_leaf_88_core_clk_regs`` at the
east edge (x 190 um), whose parent branch buffer stands at x 89 um: the
tree builder's level-3 branches reach up to 173 um (Manhattan) from their
buffers, as in route-4 (152 um): the skew between leaves that the README
lists among the known weaknesses.

Global routing had no overflow, with the same use of each layer as route-4
to within 0.3 points (M2 32.61%, M3 32.77%, M4 20.08%, M5 5.43%, M6 8.91%,
M7 0.37%). The balance before routing took the worst core_clk port register
from 74.8 ps to 37.2 ps of its mean in two rounds (cal_clk 8.9 ps). The
stage's repair inserted 571 setup buffers and, for 642 hold endpoints, 1,077
hold buffers (route-4: 591, 743 and 657) and ended at setup -0.054 ps on one
endpoint (TNS -0.1 ps; route-4 +0.011 ps) and hold +15.0 ps at the flow's
margin.

The detailed router took 69.4 min and 36.4 GB at 12 threads, and its
violations fell from 21,061 after the first pass to 2,954, 1,807, 11, 5, 5
and 0 (route-4: 21,371, 3,415, 2,138, 32, 7, 7, 0 in 92 min). The routed
signal wire is 521,869 um (M2 124,629, M3 214,257, M4 117,462, M5 27,607, M6
36,529, M7 1,383 um) with 907,776 vias, against 519,436 um and 905,057 in
route-4. The flow's final report read setup +18.36 ps.

Hold on the routed layout. The ECO stage read hold at -13.80 ps, on the
input paths from ``layer_tdata[*]`` to ``u_input/skid_data[*]``; route-4's
routed layout read +1.02 ps. A separate timing of the same database at FF
alone, with the SDC read after the SPEF as sign-off reads it, gives -3.56 ps
on ``layer_tdata[1]`` to ``u_input/skid_data[1]``: the skid registers' clock
arrives about 38 ps after that of the register nearest the mean
(``g_lane[0].u_lane/g_three.k3_high[10]``), to which the input delay
refers, so an input path needs about 53 ps of delay, and it has about 50.
The two figures differ because the ECO stage sources the SDC before it reads
the SPEF, so that its port budgets refer to the register nearest the mean
under wire-load timing; its view was the more pessimistic here, but the
order is wrong in principle (review row H10).

ECO stage
=========

The ECO stage read the routed layout with its SPEF at both corners::

  eco: routed layout as read
  worst slack max 18.36
  worst slack min -13.80
  clock_ports: core_clk drives clkport_core_clk (BUFx4_ASAP7_75t_L) at its pin, which drives wire17645/A
  clock_ports: cal_clk drives clkport_cal_clk (BUFx4_ASAP7_75t_L) at its pin, which drives delaybuf_0_cal_clk/A, clkbuf_0_cal_clk/A
  clock_ports: 2 of 2 clock ports given a buffer at the pin
  dead_cells: 65 buffers and inverters that drove nothing removed, by name prefix: wire 65; 15 nets that fed them to route again
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 25 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 19 hold buffers.
  eco: 21 cells added or resized, 65 removed
  clock_ports: core_clk load clkport_core_clk (BUFx4_ASAP7_75t_L) 1.9 um from the pin
  clock_ports: cal_clk load clkport_cal_clk (BUFx4_ASAP7_75t_L) 1.5 um from the pin
  eco: 21 cells moved, added or resized, 943 nets to reroute

The hold repair took the 25 input paths into ``u_input/skid_data[*]`` from
-14.67 ps to +0.23 ps in its own view. The stitch's removal left no
``place*`` buffer for the stage to find; the 65 ``wire*`` buffers appear at
the tree stage (an OpenDB count finds none in the placement database and
the same 65, fed from 15 nets, in the tree and global route databases).

Detailed routing, in sessions of its own from ``7_eco_edit.odb``::

  eco_route: attempt 1, the edits' nets only
  markers after each pass: 915 247, then in the third pass:
  [ERROR DRT-1231] Pin u_rls/_58256_/CON does not have access point
  eco_route: attempt 1 stopped at u_rls/_58256_/CON (DRT-1231)
  eco_route: attempt 2, wires of 236 nets destroyed around 1 instances where an earlier attempt stopped
  markers after each pass: 1057 250 225 4 0
  21 cells changed, 65 removed, 943 nets rerouted; routed at attempt 2

The first attempt stopped as route-5's did: in the router's third pass, at
an output pin of a full adder that the ECO had not touched, after 37 min.
Unlike route-5's retry, the second attempt started from the edited database
with its wires (1,057 markers after its first pass, against 21,406 in
route-5's retry, which had routed the block afresh), passed the point of the
first stop and ended clean after five passes, in 48 min (45 min in the
router, peak 36.9 GB). The routed signal wire is 519,583 um with 907,006
vias. The edits, the two routing attempts and the fill took 1 h 39 min,
against route-5's 2 h 39 min. The session's own last report (placement
parasitics on routed wires, setup -22.69 ps, hold -119.05 ps) is no figure
of the layout; the final report extracts it.

Sign-off
========

The ECO stage's final report (``6_report``, the flow's own extraction) read
setup +20.07 ps. ``make signoff``'s sign-off step, ``signoff run
signoff/precoder.toml -D variant=lvt_eco -j 12 --record``, took 39 min::

  PASS  ir           2 of 2 items passed, 2074 s
  PASS  rtl          7 of 7 items passed, 2346 s
  SIGNOFF PASS precoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to compare in this checkout, ``frozen`` freezes nothing,
the kit has no antenna rules, no macro is a hardened block (``levels``), no
fault case is configured, and ``record`` wrote its figures to
``runs/signoff.csv`` without comparing them. The DRC deck ran its 258 rules
on the windows that the tool draws and does not judge 58,630 markers of the
rules that stock blocks break too.

.. list-table:: Route-6 against routes 5 and 4
   :header-rows: 1

   * - Figure
     - Route-4
     - Route-5
     - Route-6
   * - setup, worst (func, SS)
     - +15.6 ps
     - +16.9 ps
     - +20.1 ps
   * - hold, SS / TT / FF
     - +9.7 / +6.0 / +1.02 ps
     - +9.2 / +5.5 / +0.58 ps
     - +18.1 / +13.5 / +6.84 ps
   * - placed cells, cell area, utilization
     - 111,673, 13,535 um2, 57.1%
     - 111,500, 13,520 um2, 57.1%
     - 111,967, 13,562 um2, 57.2%
   * - wire, vias
     - 519,436 um, 905,057
     - 517,070 um, 903,725
     - 519,584 um, 907,006
   * - power at SS, virus window
     - 83.27 mW
     - 83.21 mW
     - 83.36 mW (macros 47.86)
   * - static drop VDD, VSS (limit 2.4%)
     - 1.53%, 1.95%
     - 1.53% (9.64 mV), 1.95% (12.30 mV)
     - 1.53% (9.65 mV), 1.95% (12.31 mV)
   * - mean register clock arrival at SS, core_clk and cal_clk
     - 432.8, 187.0 ps
     - 448.2, 189.9 ps
     - 459.8, 192.4 ps
   * - port register skew core_clk at SS / TT / FF (limit 58.8 ps)
     - 29.4 / 22.9 / 19.9 ps
     - 29.1 / 22.6 / 19.5 ps
     - 26.4 / 17.0 / 12.7 ps
   * - clock slew at TT (limit 60 ps)
     - 29.1 ps
     - 28.9 ps
     - 25.2 ps
   * - signal slew, worst (limit 320 ps)
     - 274.4 ps
     - 
     - 291.3 ps at FF, ``clkbuf_leaf_87_core_clk_regs/A``
   * - DRC judged markers, stock-rule markers
     - 0, 58,236
     - 0, 58,395
     - 0, 58,630

Hold at FF is +6.84 ps, the most margin of any run: the input paths into
``u_input/skid_data`` that missed by 3.56 ps before the ECO are no longer
among the worst five, and the worst is again a path from the weight
memory's read register to a lane accumulator. The worst signal slew is at
the input of a leaf buffer on the level-3 core_clk branch
``clknet_3_7_0_core_clk_regs``, which reaches 173 um from its driver
(review row H9), 29 ps under the limit at FF.

Worst paths and clocks
======================

Worst five setup and hold paths of the sign-off run by mode and corner
(``scripts/path_summary.py`` on its timing reports; shift setup counts
against the 100 MHz shift clock)::

  func SS setup
        20.1 ps  u_weight_mem/select_stage3[2]$_SDFF_PP0_ -> g_lane[2].u_lane/g_three.sum_ab[12]$_DFF_P_
        23.1 ps  g_lane[3].u_lane/g_three.k3_high[13]$_DFF_P_ -> g_lane[3].u_lane/accumulator_real[30]$_DFFE_PP_
        25.5 ps  g_lane[0].u_lane/g_three.k2_high[0]$_DFF_P_ -> g_lane[0].u_lane/accumulator_imag[28]$_DFFE_PP_
        26.1 ps  g_lane[6].u_lane/g_three.k1_high[1]$_DFF_P_ -> g_lane[6].u_lane/accumulator_imag[16]$_DFFE_PP_
        26.5 ps  u_weight_mem/select_stage3[2]$_SDFF_PP0_ -> g_lane[1].u_lane/g_three.sum_ab[12]$_DFF_P_
  func SS hold
        18.1 ps  scan_in[11] -> g_lane[2].u_lane/g_three.operand_a[2]$_DFF_P_
        19.7 ps  u_weight_mem/g_bank[4].read_low_data[21]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[26]$_DFFE_PP_
        23.0 ps  scan_in[13] -> g_lane[2].u_lane/g_three.k3_low[4]$_DFF_P_
        31.7 ps  scan_in[10] -> u_weight_mem/g_bank[2].read_low_data[7]$_DFF_P_
        33.2 ps  g_lane[2].u_lane/g_three.k1_high[4]$_DFF_P_ -> g_lane[2].u_lane/g_three.k3_high[2]$_DFF_P_
  func FF setup
       268.1 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
       277.9 ps  antenna_tready -> u_output/g_entry[2].u_entry_gate/u_icg
       280.0 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
       287.2 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
       291.0 ps  antenna_tready -> u_output/entry_count[2]$_SDFF_PP0_
  func FF hold
         6.8 ps  u_weight_mem/g_bank[4].read_low_data[21]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[26]$_DFFE_PP_
         8.4 ps  u_weight_mem/g_bank[4].read_high_data[105]$_DFF_P_ -> g_lane[4].u_lane/out_data[6]$_SDFFCE_PN1P_
         9.2 ps  u_weight_mem/g_bank[4].read_low_data[29]$_DFF_P_ -> u_output/g_entry[1].entry_data[7]$_DFF_P_
         9.3 ps  u_rls/g_state[3].coef_register[21]$_DFF_P_ -> u_weight_write/coef_snapshot[117]$_DFF_P_
        10.3 ps  u_rls/g_state[3].coef_register[22]$_DFF_P_ -> u_weight_write/coef_snapshot[118]$_DFF_P_
  shift SS setup
      5075.8 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5081.7 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5084.0 ps  u_bist/active$_SDFFE_PP0P_ -> weight_tready
      5167.2 ps  weight_tvalid -> u_weight_write/words_open[0]$_SDFF_PP0_
      5170.2 ps  weight_tvalid -> u_weight_write/beat_count[11]$_SDFFE_PP0P_
  shift SS hold
        18.1 ps  scan_in[11] -> g_lane[2].u_lane/g_three.operand_a[2]$_DFF_P_
        19.7 ps  u_weight_mem/g_bank[4].read_low_data[21]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[26]$_DFFE_PP_
        23.0 ps  scan_in[13] -> g_lane[2].u_lane/g_three.k3_low[4]$_DFF_P_
        31.7 ps  scan_in[10] -> u_weight_mem/g_bank[2].read_low_data[7]$_DFF_P_
        33.2 ps  g_lane[2].u_lane/g_three.k1_high[4]$_DFF_P_ -> g_lane[2].u_lane/g_three.k3_high[2]$_DFF_P_
  shift FF setup
      5359.2 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5360.1 ps  u_bist/active$_SDFFE_PP0P_ -> weight_tready
      5376.9 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5416.9 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
      5420.3 ps  weight_tvalid -> u_weight_write/words_open[0]$_SDFF_PP0_
  shift FF hold
         6.8 ps  u_weight_mem/g_bank[4].read_low_data[21]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[26]$_DFFE_PP_
         8.4 ps  u_weight_mem/g_bank[4].read_high_data[105]$_DFF_P_ -> g_lane[4].u_lane/out_data[6]$_SDFFCE_PN1P_
         9.2 ps  u_weight_mem/g_bank[4].read_low_data[29]$_DFF_P_ -> u_output/g_entry[1].entry_data[7]$_DFF_P_
         9.3 ps  u_rls/g_state[3].coef_register[21]$_DFF_P_ -> u_weight_write/coef_snapshot[117]$_DFF_P_
        10.3 ps  u_rls/g_state[3].coef_register[22]$_DFF_P_ -> u_weight_write/coef_snapshot[118]$_DFF_P_

Clock summary (``clocks`` check, functional mode): slew at TT 25.2 ps
(``u_output/tag_memory[2][1]``) against 60 ps on 9,615 pins; port skew of
core_clk 26.4 ps at SS, 17.0 ps at TT and 12.7 ps at FF
(``u_weight_write/beat_data[54]`` and ``[9]``) against 58.8 ps, 0 of 427
registers over; port skew of cal_clk 4.8, 4.0 and 5.7 ps against 101.7 ps;
mean register clock arrival of core_clk 459.8 ps at SS, 353.5 ps at TT and
293.9 ps at FF, of cal_clk 192.4, 144.4 and 117.5 ps. Congestion is the
global route's above: no overflow, M2 and M3 at 32.6% and 32.8% of their
resources.

Project checks
==============

``scripts/signoff_checks.sh lvt_eco 12`` in the same run. At the time of
this record the layout check and its bad case, the scan shift simulation
and the four-state reset simulation had passed::

  PASS  placed cells against the plan      111967 cells, plan 115000 (+/-20%)
  PASS  SLVT share                         3.0% of 111967 cells (limit 32%), LVT 34.6%
  PASS  no instance in keep-out            none
  PASS  signal nets routed                 128901 routed, 0 without wires
  PASS  layout
  PASS  layout-case
  PASS  scan-shift
  PASS  fourstate

  PASS  views
  FAIL  views-check
  PASS  views-case

The scan shift simulation traced 16 chains (9,615 flops) on the final
netlist and shifted 256 bits through each without a mismatch or an unknown.

The views read-back check failed on one port check. Every view is present
and read back, and the ports of the LEF, the three Liberty models and the
netlist match the RTL (467 pins); the SPEF annotates 128,901 nets at each
corner. Model minus flat slack at SS without derates is within 5 ps on the
capture stream (setup +0.3 to +0.5 ps, hold +0.5 to +0.6 ps), and 280 more
differences are the model limits (output hold arcs up to 26.3 ps and the
bounded checks of paths under a max delay or false path). The one check
outside::

  port                  check             flat ps  model ps   diff ps
  layer_tvalid          input hold          105.2     110.3       5.1
  FAIL  model against flat slack, no derates, within 5 ps: 1 port checks outside

The model is the more optimistic by 0.1 ps over the bound. The difference
was not diagnosed in this run; it is the class of route-2's ``layer_tdata``
hold differences (up to 7.6 ps), where the model lumps a port's internal
wire into one pin capacitance. It is listed in ``signoff/pending``.

The power ratio passed: virus 35.48 mW against sustained 24.35 mW of
standard-cell power, ratio 1.457 (at least 1.15); switching 11.250 against
6.912 mW (1.628), internal 14.655 against 9.835 (1.490), clock tree 8.767
against 6.658 (1.317), leakage 0.803 against 0.942 (0.852). The build
folder was empty, so every activity file was simulated in this run.

``scripts/signoff_checks.sh`` ended with 7 passed and 1 failed (its
checkout had no pending row yet), so ``make signoff`` ended with exit
status 2 after SIGNOFF PASS, 7 h 05 min after it started (10:24 to 17:29).
