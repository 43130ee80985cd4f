==========================================
Run tree-3: the rebuilt clock tree, onward
==========================================

Run tree-3 takes commit ``aa26780`` (the rebuilt tree with the fixes that
runs tree-1 and tree-2 called for) from run place-4's placement on, in a copy
of place-4's build folder at 12 threads. Place-4's placement is route-6's
resized placement with the port cells at their pins, which main's placement
stage now does by default, so the run starts where main's flow would be after
detailed placement. It is not a clean build: synthesis to detailed placement
are place-4's (route-6's, which repeat byte for byte).

Run tree-2 (commit ``3fa9fb6``, the same placement) is not recorded on its
own. Its tree stage hung the capture buffer's read clock on the clock port's
own net, about 385 ps ahead of its registers, and the hold repair stopped
with ``u_capture/read_data`` at -33.7 ps (RSZ-0064); commit ``aa26780``
fixed the aim. Tree-2 and its twin served the repeatability check
(``tree-1.rst``).

Tree stage
==========

The stage took 26 min 28 s (04:37:10 to 05:03:38) beside other runs::

  clock_ports: core_clk drives clkport_core_clk (BUFx12f_ASAP7_75t_L) at its pin, which drives 1583 pins
  clock_gates: 31 clock gates moved to their registers' centre, 1339 um in all
  clock_leaves: 69 leaf buffers moved to their registers' centre
  clock_leaves: 138 leaf buffers added
  clock_leaves: 33 repeaters on long clock inputs in 4 rounds
  post_cts: core_clk, 458 port registers, mean arrival 473.0 ps, 0 beyond 40 ps
  [INFO FLW-0956] scan chains restitched by leaf: 9615 flops, 965 leaf runs, 79 idle buffers removed
  [INFO FLW-0958] scan chains: 446 of 949 steps between leaves go to a later leaf, by at most 8.0 ps
  [INFO RSZ-0046] Found 1484 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1667 hold buffers.
  worst slack max -9.34
  worst slack min 14.98

The weight memory's macros ended within -33.7 and +46.8 ps of their aim
(80 ps ahead of the earliest register that launches into each), eight of the
ten within 13 ps; the capture buffer's write clock 5.3 ps after its aim and its
read clock 77.2 ps ahead of it. 16 gated subtrees were hung on new taps, and
every subtree's mean then lay within -25.6 and +36.6 ps of the free
registers'. The port balance moved port registers in its first round only
(11 beyond 40 ps). The repeater pass ran all three of its rounds and still
added repeaters in the third, so clock inputs over its 65 ps limit may remain
(its message read "in 4 rounds" where 3 ran; commit ``aa85428`` corrects the
count and reports the last round's repeaters).

.. list-table:: Hold cells by cause after the tree stage (scripts/hold_cells.tcl)
   :header-rows: 1

   * - Cause
     - Route-7
     - Tree-1
     - Tree-3
   * - macro input pins
     - 3,008
     - 0
     - 0
   * - scan, same leaf
     - 87
     - 75
     - 70
   * - scan, other leaf
     - 1,004
     - 905
     - 780
   * - port inputs
     - 522
     - 424
     - 377
   * - functional (of which launched by a macro)
     - 255
     - 2,191 (1,352)
     - 1,010 (159)
   * - total
     - 4,876
     - 3,595
     - 2,237

Global route
============

The first global route stage (commit ``aa26780``, 05:03 to 05:18) was stopped
after its passes before routing. Its hooks estimated clock wires with the
platform's 51 ohm/um, as no stage but the tree stage sets M5's 19.3, so its
repeater pass read clock inputs at up to 225 ps and put 127 repeaters on
them, one ahead of the register tree's root (``clkbuf_0_clkport_core_clk_net/A``
at 121.6 ps). The port balance then read the port registers' mean at 560.1 ps
(473.0 ps at the end of the tree stage), moved registers in three rounds and
left 66 beyond its 35 ps margin (review row C11). Commit ``2342db2`` sets the
M5 estimate in ``flow/pre_route.tcl``, and the stage was started again at
05:18:04 from the same tree database, followed in one script by detailed
routing, the final stage, the ECO stage and the sign-off.

The stage run again took 41 min 40 s (05:18:04 to 05:59:44)::

  clock_leaves: 22 leaf buffers moved to their registers' centre
  clock_leaves: 15 leaf buffers added
  clock_leaves: 15 repeaters on long clock inputs in 3 rounds, 3 in the last
  post_cts: core_clk, 458 port registers, mean arrival 473.6 ps, 19 beyond 35 ps
  post_cts: core_clk, 458 port registers, mean arrival 472.6 ps, 4 beyond 35 ps
  [INFO GRT-0018] Total wirelength: 681945 um
  [INFO RSZ-0094] Found 493 endpoints with setup violations.
  [INFO RSZ-0040] Inserted 531 buffers.
  [INFO RSZ-0051] Resized 1167 instances: 70 up, 0 up match, 0 down, 1097 VT
  [INFO RSZ-0046] Found 331 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 373 hold buffers.

Global routing had no overflow (M2 32.04%, M3 33.04%, M4 20.75%). The setup
repair started at -57.0 ps (place-4: -62.6 ps) and ended at +0.027 ps; the
hold repair ended at the flow's 15 ps margin. The port balance left 4 port
registers beyond its 35 ps margin, within sign-off's 58.8 ps if routing moves
them by less than 23 ps.

.. list-table:: Hold cells by cause after global route (scripts/hold_cells.tcl)
   :header-rows: 1

   * - Cause
     - Route-7
     - Tree-3
   * - macro input pins
     - 3,733
     - 1
   * - scan, same leaf
     - 128
     - 81
   * - scan, other leaf
     - 1,218
     - 903
   * - port inputs
     - 550
     - 438
   * - functional (of which launched by a macro)
     - 324 (0)
     - 1,187 (180)
   * - total
     - 5,953
     - 2,610

Hold endpoints at global route fell from 651 (place-4) to 331.

Detailed route
==============

Detailed routing ran from 05:59:44 to 07:08:56 (69 min), followed by the
final stage, the ECO stage and the sign-off in one script (``run_t3b.sh`` in
the run's folder, not in the repository). The router's markers after each
pass were 21,237, 2,793, 1,882, 8, 2, 2 and 0 (route-6: 21,061, 2,954, 1,807,
11, 5, 5 and 0).

ECO stage
=========

The final stage ran from 07:08:56 to 07:20:33. The ECO stage read the routed
layout with its extracted parasitics at both corners at setup +2.49 ps and
hold +6.80 ps, and found::

  clock_ports: core_clk drives one cell 2.0 um from its pin, kept
  clock_ports: cal_clk drives one cell 1.4 um from its pin, kept
  port_cells: 6 port cells moved to their pins (the farthest 15.3 um away), 458 within 10.0 um kept
  dead_cells: 0 buffers and inverters that drove nothing removed, by name prefix: ; 0 nets that fed them to route again
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco: 27 nets split on their own pin at a gcell edge, routed again
  eco: 7 cells moved, added or resized, 642 nets to reroute

So the flow now leaves the ECO stage no clock port buffer and no idle
buffer to deal with (route-7's ECO stage: 2 clock port buffers, 119 port cells,
65 idle buffers). Six input cells of ``weight_tdata`` had drifted 10.4 to
15.3 um from their pins after placement, as on run place-4, so the stage
still had something to move; the one hold endpoint under its 8 ps margin
(``u_weight_write/coef_snapshot[117]``, +6.8 ps) took one buffer. Its routing
ran from 07:25 and ended in its first attempt, with 956, 267, 248 and 0
markers after its passes; the third pass, where routes 6 and 7 stopped with
DRT-1231, went through::

  7 cells changed, 0 removed, 642 nets rerouted; routed at attempt 1

The ECO stage ended with its final report and GDS at 08:23:28, 63 min after
the final stage (route-7's: 1 h 37 min).

Sign-off
========

The sign-off command ran in the run's checkout at 12 jobs, with the project
checks that need nothing from it beside it at 4 threads::

  signoff run signoff/precoder.toml -D variant=lvt_eco -j 12 --out build/signoff/precoder
  SIGNOFF PASS precoder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

It took 27.5 min (08:23:30 to 08:51:00); the layout check and its bad case,
the scan shift simulation, the four-state reset simulation and the timing
views with the virus activity passed beside it and ended 11 s after it. The
checkout has no locked files beside it, so ``lock`` had nothing to compare.
This is not a clean build (synthesis to placement are place-4's), so it does
not stand for release 1.3, but it is the first sign-off of main's flow: every
clock pin met the 100 ps clock-path limit at SS, TT and FF (``electrical``
and ``clocks`` passed with the limit in both modes' SDC).

.. list-table:: Run tree-3 against route-7 (release 1.2), sign-off figures
   :header-rows: 1

   * - Figure
     - Route-7
     - Tree-3
   * - setup, func SS (worst path)
     - +20.1 ps (``select_stage3[2]`` to lane 2 ``sum_ab[12]``)
     - +2.2 ps (``select_stage3[3]`` to lane 4 ``sum_ab[12]``)
   * - hold, func SS / TT / FF
     - +18.2 / +13.3 / +2.25 ps
     - +16.4 / +19.4 / +9.8 ps
   * - core_clk mean register arrival, SS / TT / FF
     - 459.0 / 353.0 / 293.5 ps
     - 427.8 / 330.9 / 276.2 ps
   * - core_clk port register skew, SS / TT / FF (limit 58.8 ps)
     - 26.1 / 16.8 / 12.9 ps
     - 22.5 / 17.6 / 16.2 ps
   * - cal_clk port register skew, SS (limit 101.7 ps)
     - 4.8 ps
     - 4.4 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 25.2 ps
     - 26.8 ps
   * - worst slew of the block, SS / FF (limit 320 ps)
     - 276.8 / 291.3 ps, at a clock leaf buffer's input
     - 275.1 ps at ``place13608/A`` (a data net) / 253.8 ps
   * - placed cells, cell area, utilization
     - 111,962, 13,562 um2, 57.2%
     - 108,612, 13,378 um2, 56.7%
   * - wire length, vias
     - 519,788 um, 907,104
     - 521,421 um, 893,431
   * - virus power at SS, of which clock tree
     - 83.38 mW, 8.90 mW
     - 84.10 mW, 9.85 mW
   * - static IR drop, VDD / VSS (limit 2.4%)
     - 1.53% / 1.95%
     - 1.53% / 1.96%
   * - DRC judged, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - hold cells (scripts/hold_cells.tcl), after global route
     - 5,953
     - 2,610

Hold at FF rose from +2.25 to +9.8 ps, above the aim of +5 ps on every path,
and the mean insertion delay fell by 31 ps at SS. Setup lost its margin on
the bank-select path (+2.2 ps), the known risk of every weight word fanning
out to each lane, which this job has not yet given a fix. The clock tree
draws 0.95 mW more under the virus, from its added buffers and repeaters.

After the sign-off, the IR map, the views' read-back check and its bad case,
and the power ratio passed (1.411, at least 1.15; route-7 1.457; see the
note below), so all 9
steps of ``scripts/signoff_checks.sh`` passed (the views step is now split in
two, ``views`` beside the sign-off and ``views-ir`` after it).

Note, from run route-8: the power ratio step ran here with ``--reuse`` in a
copy of place-4's build folder and took the sustained activity that an
earlier netlist had left there (the log has no ``gate_sustained`` step). Run
route-8, the same layout from an empty folder, simulated it and read 1.442;
tree-3's 1.411 does not stand.


The worst five paths of each check, from ``scripts/path_summary.py`` on the
sign-off's timing reports::

  func SS setup
         2.2 ps  u_weight_mem/select_stage3[3]$_SDFF_PP0_ -> g_lane[4].u_lane/g_three.sum_ab[12]$_DFF_P_
        15.8 ps  antenna_tready -> u_output/entry_count[2]$_SDFF_PP0_
        21.0 ps  u_rls/divide_remainder[66]$_DFF_P_ -> u_rls/divide_remainder[55]$_DFF_P_
        23.7 ps  u_rls/divide_remainder[66]$_DFF_P_ -> u_rls/divide_remainder[64]$_DFF_P_
        24.7 ps  u_weight_mem/select_stage3[1]$_SDFF_PP0_ -> g_lane[2].u_lane/g_three.sum_ab[12]$_DFF_P_
  func SS hold
        16.4 ps  u_weight_mem/g_bank[4].u_low/u_macro -> u_weight_mem/g_bank[4].read_low_data[40]$_DFF_P_
        21.5 ps  u_weight_mem/g_bank[4].u_low/u_macro -> u_weight_mem/g_bank[4].read_low_data[39]$_DFF_P_
        26.5 ps  u_weight_mem/g_bank[2].u_low/u_macro -> u_weight_mem/g_bank[2].read_low_data[30]$_DFF_P_
        27.5 ps  u_weight_mem/g_bank[2].u_low/u_macro -> u_weight_mem/g_bank[2].read_low_data[63]$_DFF_P_
        28.2 ps  u_weight_mem/g_bank[2].u_low/u_macro -> u_weight_mem/g_bank[2].read_low_data[59]$_DFF_P_
  func FF setup
       273.9 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
       275.9 ps  antenna_tready -> u_output/u_output_gate/u_icg
       280.6 ps  antenna_tready -> u_output/entry_count[2]$_SDFF_PP0_
       281.3 ps  antenna_tready -> u_output/g_entry[2].u_entry_gate/u_icg
       289.5 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
  func FF hold
         9.8 ps  u_rls/g_state[3].coef_register[18]$_DFF_P_ -> u_weight_write/coef_snapshot[114]$_DFF_P_
         9.8 ps  u_weight_mem/g_bank[1].read_low_data[52]$_DFF_P_ -> g_lane[3].u_lane/g_three.sum_cd[3]$_DFF_P_
        10.0 ps  u_rls/g_state[3].coef_register[20]$_DFF_P_ -> u_weight_write/coef_snapshot[116]$_DFF_P_
        10.1 ps  u_output/antenna_tdata[56]$_DFF_P_ -> u_output/g_entry[2].entry_data[145]$_DFF_P_
        10.2 ps  u_rls/s14_ghi_low[10]$_DFF_P_ -> u_rls/g_state[2].coef_register[22]$_DFF_P_
  shift SS setup

Clock tree
==========

``make clock-report`` on the signed-off layout with the sign-off's SPEFs
gives the tree against route-7's (the same script on route-7's sign-off).

.. list-table:: Clock tree, route-7 against tree-3 (SS unless named)
   :header-rows: 1

   * - Figure
     - Route-7
     - Tree-3
   * - core_clk buffers (root and branch, leaf), area
     - 200 + 839, 453.7 um2
     - 282 + 975, 549.5 um2
   * - dummy loads and buffers with no load
     - 580, 86.7 um2
     - 359, 47.8 um2
   * - clock gates
     - 30 ICGx1, 7.9 um2
     - 30 ICGx4, 9.2 um2
   * - mean register arrival (midway), SS / TT / FF
     - 459.0 / 353.0 / 293.5 ps
     - 427.8 / 330.9 / 276.2 ps
   * - gated subtree means about the free registers'
     - -69.5 to +11.2 ps
     - -17.8 to +20.0 ps, and +74.3 ps on ``u_rls/g_state[4]``
   * - worst difference between leaves within 30 um, SS / TT / FF
     - 126.9 / 113.2 / 108.1 ps
     - 126.8 / 97.1 / 79.8 ps
   * - worst clock pin slew, clock pins over 100 ps
     - 276.8 ps, 78
     - 84.3 ps (``clkleaf_split_111110/A``), 0
   * - clock power under the virus
     - 8.90 mW
     - 9.85 mW

The tree is 19% larger in buffer area, much of it the repeaters, the macro
and gate tap buffers, and leaf buffers of the smaller clusters; it carries
fewer dummy loads. The gated subtrees lie within 20 ps of the free registers
but one: ``u_rls/g_state[4]``'s gate was hung 26.4 ps later than its aim in the
tree stage and was not moved again before routing. The worst pair of
neighbouring leaves is as far apart as on route-7 at SS.

The final database holds 2,611 hold cells (route-7: 5,967): 1 on a macro
input, 180 on macro read paths, 81 on same-leaf and 903 on other-leaf scan
hops, 438 behind port inputs and 1,008 on other functional paths, with none
that drives nothing.

Stage times
===========

The stages below ran at 12 threads, beside other runs until 06:00. Synthesis
to detailed placement were not run. From the tree stage to the end of the
project checks the run took 4 h 07 min of stage time, against about
5 h 34 min for the same stages of routes 6 and 7 (tree stage 27 min, global
route 62 min, detailed route 69 min, final stage 12 min, ECO stage 1 h 37 min,
sign-off 39 min, checks 28 min after it).

.. list-table:: Stage times of run tree-3
   :header-rows: 1

   * - Stage
     - Time
   * - tree stage
     - 26 min 28 s
   * - global route (second run)
     - 41 min 40 s
   * - detailed route
     - 69 min 12 s
   * - final stage
     - 11 min 37 s
   * - ECO stage, with its routing, final report and GDS
     - 62 min 55 s
   * - sign-off, with the first project checks beside it
     - 27 min 30 s
   * - project checks after the sign-off
     - 7 min 11 s

Layout
======

The picture below is the signed-off database of run tree-3, drawn by
``scripts/picture.py --def build/flow/results/asap7/precoder/lvt_eco/6_final.def``
in the run's checkout (generated, ``doc/img/precoder_tree3_routed.png``).

.. image:: ../doc/img/precoder_tree3_routed.png
   :width: 600

