==========================================================
Run route-7: port cells at their pins, ECO timing order
==========================================================

The run answers the one project check that run route-6 left open, the views
read-back check (review row H11), and the ECO stage's order of SDC and SPEF
(review row H10). Both changes are made by the ECO stage on the routed
database, so synthesis, floorplan, placement, the tree and routing are run
route-6's.

``make signoff RECORD=1 THREADS=12`` ran at commit ``d033957`` in a copy of
run route-6's checkout and build folder (copied with their dates kept), moved
from ``2e94392`` to ``d033957`` by ``git pull``. Between the two commits the
flow changed only in the ECO stage (``flow/eco.tcl``, the new
``flow/port_cells.tcl``); the rest are documents, records and CI. Make found
every stage up to the routed database up to date and redid the routed GDS
merge (its KLayout check is a phony target), the ECO stage, the final report,
the GDS, the sign-off and the project checks.

Diagnosis
=========

Route-6's views check compared the SS Liberty model's port slack with flat
timing of the final netlist on 896 port checks. Setting each input port's
difference beside the distance from its pin to the one cell on its net (an
OpenDB survey of route-6's final database) shows the cause:

.. list-table:: Route-6, model minus flat slack at SS without derates
   :header-rows: 1

   * - Port
     - First cell, distance from the pin
     - Setup difference
     - Hold difference
   * - ``layer_tvalid``
     - ``input184`` (BUFx2), 53.8 um
     - -2.7 ps
     - +5.1 ps
   * - ``layer_tdata[26]``
     - ``hold*`` (HB4xp67), 38.8 um
     - -2.4 ps
     - +3.9 ps
   * - ``layer_tdata[7]``
     - ``hold*`` (HB4xp67), 37.8 um
     - -3.2 ps
     - +4.2 ps
   * - ``layer_tdata[14]``
     - BUFx2, 34.9 um
     - -2.2 ps
     - +3.3 ps
   * - ``weight_tdata[*]``, ``capture_tdata[*]``, ``scan_in[*]``
     - mostly within 10 um
     - -1.1 to +0.5 ps
     - +0.5 to +1.9 ps

The difference grows by about 0.1 ps a micron of the wire between the pin
and the first cell. The model gives the port one lumped pin capacitance and
counts its arcs from the pin, so the SDC's driving cell sees the wire's whole
capacitance and none of its resistance; flat timing reduces the routed RC
tree. The model's data path is then the slower one, which reads as more
setup pessimism and more hold optimism, and only ``layer_tvalid``'s wire was
long enough to cross the 5 ps bound. Of the 467 ports, 119 data ports had
their one cell more than 10 um from the pin: 60 ``antenna_tdata`` output
buffers (10.2 to 21 um) and, on the west edge, the layer and weight
streams' input buffers (up to 76 um on route-6's routed database).

Changes (commit ``d033957``)
============================

* ``flow/port_cells.tcl``: for each data port whose net has one cell, a
  buffer more than 10 um from the pin, the ECO stage puts the cell at the
  pin, and legalises it with every other cell locked; it fails the stage if a
  moved cell ends more than 10 um from its pin. Ports with more than one cell
  (``scan_en``, nine) and the clock ports (``flow/clock_ports.tcl``) are left
  alone.
* ``flow/eco.tcl`` reads the SPEF at both corners before it sources the SDC
  (review row H10), so that the port budgets count from the registers' mean
  clock arrival on the routed wires, as sign-off counts them. On route-6's
  routed database this order reads FF hold at -2.79 ps with both corners
  loaded, against -13.80 ps in the old order and -3.56 ps at FF alone in
  sign-off's order.
* ``flow/eco.tcl`` repairs hold at a margin of 8 ps (``ECO_HOLD_MARGIN``,
  formerly 0): the stage's two-corner view read 0.77 ps more optimistic than
  sign-off's one-corner timing, the moved cells are timed on their old wires
  until rerouted, and 8 ps keeps the repaired paths at or above route-6's
  signed-off FF hold (+6.84 ps).

ECO stage
=========

The stage read route-6's routed layout with its SPEF at both corners, now
before the SDC::

  eco: routed layout as read
  worst slack max 18.36
  worst slack min -2.79
  clock_ports: 2 of 2 clock ports given a buffer at the pin
  port_cells: 119 port cells moved to their pins (the farthest 76.0 um away), 345 within 10.0 um kept
  port_cells: left alone: scan_en (9 cell pins)
  dead_cells: 65 buffers and inverters that drove nothing removed, by name prefix: wire 65; 15 nets that fed them to route again
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 18 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 14 hold buffers.
  eco: 16 cells added or resized, 119 port cells moved, 65 removed
  port_cells: after legalisation the farthest moved port cell stands 6.0 um from its pin: weight_tdata[47] (hold22681)
  eco: 135 cells moved, added or resized, 1909 nets to reroute

The moved cells by port group: 60 ``antenna_tdata`` output buffers (10.2 to
21.2 um from their pins), 32 ``layer_tdata`` input cells (13.3 to 76.0 um),
19 ``weight_tdata`` (10.3 to 20.7 um), and ``layer_tvalid`` (53.8 um),
``layer_tlast`` (30.1), ``layer_tuser`` (25.4), ``weight_tvalid`` (23.1),
``weight_tlast`` (22.4), ``capture_tready`` (15.9), ``capture_tvalid``
(14.8) and ``weight_tready`` (13.4). By kind, 62 were output buffers, 7
input buffers, and 50 hold buffers that the tree and route stages' repair had
put on the port nets, between the pin and its input buffer. Legalisation
moved no cell more than 4.6 um. The hold repair, at the new 8 ps margin, took the worst of its 18
endpoints (``u_input/skid_data[1]``, -3.66 ps in its view once the cells had
moved) to +8.05 ps.

Detailed routing, in sessions of their own from ``7_eco_edit.odb``::

  eco_route: attempt 1, the edits' nets only
  markers after each pass: 1342 273, then at the start of the third pass:
  [ERROR DRT-1231] Pin u_rls/_58256_/CON does not have access point
  eco_route: attempt 2, wires of 236 nets destroyed around 1 instances where an earlier attempt stopped
  markers after each pass: 1481 276 236 4 0
  135 cells changed, 65 removed, 1909 nets rerouted; routed at attempt 2

The first attempt stopped at the same full adder pin as route-6's, at the
same point (the start of the third pass, 45 min in), although the ECO's
edits and rerouted nets differ: the stop follows the routed database, not
the edits (review row H8). The second attempt routed clean in five passes
(48 min, router peak 37.1 GB). The stage took 1 h 37 min (18:19 to 19:56),
against route-6's 1 h 39 min. The routed signal wire is 519,788 um with
907,104 vias (route-6: 519,584 um, 907,006).

Sign-off
========

The ECO stage's final report read setup +20.08 ps. ``make signoff``'s
sign-off step, ``signoff run signoff/precoder.toml -D variant=lvt_eco -j 12
--record``, took 26 min::

  PASS  ir           2 of 2 items passed, 1423 s
  PASS  rtl          7 of 7 items passed, 1584 s
  SIGNOFF PASS precoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

As in route-6, ``lock`` had nothing to compare in this checkout, ``frozen``,
``antenna``, ``levels`` and ``faults`` have nothing to judge, and ``record``
wrote its figures to ``runs/signoff.csv``. The DRC deck does not judge 58,655
markers of the rules that stock blocks break too.

.. list-table:: Route-7 against route-6
   :header-rows: 1

   * - Figure
     - Route-6
     - Route-7
   * - setup, worst (func, SS)
     - +20.1 ps
     - +20.1 ps
   * - hold, SS / TT / FF
     - +18.1 / +13.5 / +6.84 ps
     - +18.2 / +13.3 / +2.25 ps
   * - placed cells, cell area, utilization
     - 111,967, 13,562 um2, 57.2%
     - 111,962, 13,562 um2, 57.2%
   * - wire, vias
     - 519,584 um, 907,006
     - 519,788 um, 907,104
   * - power at SS, virus window
     - 83.36 mW (macros 47.86)
     - 83.38 mW (macros 47.86)
   * - static drop VDD, VSS (limit 2.4%)
     - 1.53% (9.65 mV), 1.95% (12.31 mV)
     - 1.53% (9.65 mV), 1.95% (12.31 mV)
   * - mean register clock arrival at SS, core_clk and cal_clk
     - 459.8, 192.4 ps
     - 459.0, 192.4 ps
   * - port register skew core_clk at SS / TT / FF (limit 58.8 ps)
     - 26.4 / 17.0 / 12.7 ps
     - 26.1 / 16.8 / 12.9 ps
   * - port register skew cal_clk at SS / TT / FF (limit 101.7 ps)
     - 4.8 / 4.0 / 5.7 ps
     - 4.8 / 4.0 / 5.7 ps
   * - clock slew at TT (limit 60 ps)
     - 25.2 ps
     - 25.2 ps
   * - signal slew, worst (limit 320 ps)
     - 291.3 ps at FF
     - 291.3 ps at FF, ``clkbuf_leaf_87_core_clk_regs/A``
   * - DRC judged markers, stock-rule markers
     - 0, 58,630
     - 0, 58,655

Hold at FF
==========

FF hold fell from +6.84 to +2.25 ps, on the input paths that the port move
changed. OpenSTA at FF alone, with the SDC read after the SPEF as sign-off
reads it, gives the same worst slack on each final database (+2.25 and
+6.84 ps), and the path from ``layer_tdata[18]`` to
``u_input/skid_data[18]`` differs in one place::

                                   route-6    route-7
  layer_tdata[18] (in)              8.0 ps     1.2 ps
  hold21505/Y (BUFx2_ASAP7_75t_R)  20.9 ps    18.6 ps
  input159/Y (BUFx2_ASAP7_75t_L)   18.9 ps    19.2 ps
  data arrival                    335.5 ps   326.2 ps   (input delay 274.6 and 274.1 ps)
  slack                            11.3 ps     2.3 ps

On route-6 the SDC's driving cell (a BUFx2) drove the 36 um of wire between
the pin and ``hold21505``, which took 8.0 ps and gave the buffer a slow
input; with the buffer at the pin the wire hangs on the buffer's own output,
where it costs almost nothing. The ECO stage did not see this: the moved
cells' nets keep their routed parasitics from the SPEF until the reroute, so
its view still held the old port wire and read +12.1 ps on this endpoint
after the move (an OpenSTA session on route-6's routed database with the
ECO's corners, order and move), and left it alone. Sign-off is met at every
corner, but the block's worst FF hold is 4.6 ps less than route-6's, whose
worst was a path from the weight memory's read register at +6.84 ps. Re-estimating those
nets before the repair failed in this OpenROAD build
(``est::estimate_parasitic_net`` on a net annotated from SPEF stopped with a
segmentation fault in ``computeAverageCutResistance``); moving the port
cells at placement, before routing, leaves the flow's own extraction and
repair to see them, and is the next step (README, what is open).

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
        27.2 ps  u_weight_mem/select_stage3[2]$_SDFF_PP0_ -> g_lane[1].u_lane/g_three.sum_ab[12]$_DFF_P_
  func SS hold
        18.2 ps  scan_in[11] -> g_lane[2].u_lane/g_three.operand_a[2]$_DFF_P_
        23.1 ps  scan_in[13] -> g_lane[2].u_lane/g_three.k3_low[4]$_DFF_P_
        30.3 ps  layer_tdata[18] -> u_input/skid_data[18]$_DFFE_PP_
        31.8 ps  scan_in[10] -> u_weight_mem/g_bank[2].read_low_data[7]$_DFF_P_
        32.9 ps  g_lane[2].u_lane/g_three.k1_high[4]$_DFF_P_ -> g_lane[2].u_lane/g_three.k3_high[2]$_DFF_P_
  func FF setup
       268.7 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
       277.8 ps  antenna_tready -> u_output/g_entry[2].u_entry_gate/u_icg
       279.9 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
       287.1 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
       291.1 ps  antenna_tready -> u_output/entry_count[2]$_SDFF_PP0_
  func FF hold
         2.3 ps  layer_tdata[18] -> u_input/skid_data[18]$_DFFE_PP_
         3.1 ps  layer_tdata[31] -> u_input/skid_data[31]$_DFFE_PP_
         4.7 ps  layer_tdata[29] -> u_input/skid_data[29]$_DFFE_PP_
         5.2 ps  layer_tdata[18] -> u_input/beat_data[18]$_DFFE_PP_
         6.3 ps  layer_tdata[19] -> u_input/skid_data[19]$_DFFE_PP_
  shift SS setup
      5072.1 ps  u_bist/active$_SDFFE_PP0P_ -> weight_tready
      5080.8 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5087.4 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5172.2 ps  weight_tvalid -> u_weight_write/words_open[0]$_SDFF_PP0_
      5177.2 ps  weight_tvalid -> u_weight_write/beat_count[11]$_SDFFE_PP0P_
  shift SS hold
        18.2 ps  scan_in[11] -> g_lane[2].u_lane/g_three.operand_a[2]$_DFF_P_
        23.1 ps  scan_in[13] -> g_lane[2].u_lane/g_three.k3_low[4]$_DFF_P_
        30.3 ps  layer_tdata[18] -> u_input/skid_data[18]$_DFFE_PP_
        31.8 ps  scan_in[10] -> u_weight_mem/g_bank[2].read_low_data[7]$_DFF_P_
        32.9 ps  g_lane[2].u_lane/g_three.k1_high[4]$_DFF_P_ -> g_lane[2].u_lane/g_three.k3_high[2]$_DFF_P_
  shift FF setup
      5355.5 ps  u_bist/active$_SDFFE_PP0P_ -> weight_tready
      5361.5 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5380.1 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5417.6 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
      5423.4 ps  weight_tvalid -> u_weight_write/words_open[0]$_SDFF_PP0_
  shift FF hold
         2.3 ps  layer_tdata[18] -> u_input/skid_data[18]$_DFFE_PP_
         3.1 ps  layer_tdata[31] -> u_input/skid_data[31]$_DFFE_PP_
         4.7 ps  layer_tdata[29] -> u_input/skid_data[29]$_DFFE_PP_
         5.2 ps  layer_tdata[18] -> u_input/beat_data[18]$_DFFE_PP_
         6.3 ps  layer_tdata[19] -> u_input/skid_data[19]$_DFFE_PP_

Clock summary (``clocks`` check, functional mode): slew at TT 25.2 ps
(``u_output/tag_memory[2][1]``) against 60 ps on 9,615 pins; port skew of
core_clk 26.1 ps at SS, 16.8 ps at TT and 12.9 ps at FF
(``u_weight_write/beat_data[54]`` and ``[9]``) against 58.8 ps, 0 of 427
registers over; port skew of cal_clk 4.8, 4.0 and 5.7 ps against 101.7 ps;
mean register clock arrival of core_clk 459.0 ps at SS, 353.0 ps at TT and
293.5 ps at FF, of cal_clk 192.4, 144.3 and 117.5 ps. Congestion is route-6's
global route (no overflow, M2 and M3 at 32.6% and 32.8% of their resources);
the ECO stage's incremental global route rerouted 1,909 nets.

Project checks
==============

``scripts/signoff_checks.sh lvt_eco 12`` in the same run::

  PASS  placed cells against the plan      111962 cells, plan 115000 (+/-20%)
  PASS  SLVT share                         3.0% of 111962 cells (limit 32%), LVT 34.6%
  PASS  no instance in keep-out            none
  PASS  signal nets routed                 128896 routed, 0 without wires
  PASS  layout
  PASS  layout-case
  PASS  scan-shift
  PASS  fourstate
  PASS  views
  PASS  views-check
        views-check passes: remove its row from signoff/pending
  PASS  views-case
  PASS  power-ratio
  0 checks open as pending, 8 passed, 0 failed

``make signoff`` ended with exit status 0, 2 h 43 min after it started
(18:18 to 21:01). The views-check row leaves ``signoff/pending`` with this
record.

The scan shift simulation traced 16 chains (9,615 flops) on the final
netlist and shifted 256 bits through each without a mismatch or an unknown.

The views read-back check. Model minus flat slack at SS without derates, by
port group, against route-6::

  group               check          route-6 (ps)       route-7 (ps)
  layer_tvalid        input hold     +5.1               +0.5
  layer_tvalid        input setup    -2.7               +0.5
  layer_tdata[*]      input hold     +1.1 to +4.2       +0.5 to +1.0
  layer_tdata[*]      input setup    -3.2 to +0.3       +0.4 to +0.5
  layer_tlast, tuser  input hold     +2.4, +1.7         +0.5, +0.5
  weight_tdata[*]     input hold     +0.5 to +1.9       +0.5 to +0.9
  weight_tdata[*]     input setup    -1.1 to +0.5       -0.0 to +0.5
  antenna_tdata[*]    output setup   +0.1 to +1.5       +0.1 to +0.8
  capture_tdata[*]    input setup    +0.3 to +0.5       +0.3 to +0.5
  PASS  model against flat slack, no derates, within 5 ps: 616 of 896 within; the rest are the model limits

The other 280 differences are the model limits, as before: output hold arcs
(the model's late clock-to-output arcs, up to 26.4 ps) and the bounded
setup checks of paths under a max delay or false path. Every input and
output setup and hold check of the model now lies within 1.1 ps of flat
timing.

The power ratio passed: virus 35.49 mW against sustained 24.36 mW of
standard-cell power, ratio 1.457 (at least 1.15); switching 11.263 against
6.923 mW (1.627), internal 14.655 against 9.835 (1.490), clock tree 8.767
against 6.658 (1.317), leakage 0.803 against 0.942 (0.852).

What stays open
===============

* FF hold is +2.25 ps against route-6's +6.84 ps (section Hold at FF). The
  ECO stage does not see the moved port cells' new wires before it repairs;
  the port cells belong at their pins from placement on, which needs a run
  from placement. Since 50 of the 119 moved cells were hold buffers that
  later stages put on the port nets, the port nets must also stay closed to
  later repair (for instance dont_touch once their buffer stands at the pin),
  so that its buffers go behind the port's cell.
* The ECO router's DRT-1231 stop at ``u_rls/_58256_/CON`` came back at the
  same pin and pass; it costs one 45-minute attempt a run (review row H8).
* The 65 ``wire*`` buffers that drive nothing still come from the tree
  stage, and the ECO stage removes them (review row H7).
