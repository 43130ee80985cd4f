=============================================
Run route-8: release 1.3 from an empty folder
=============================================

Run route-8 is the clean build of release 1.3: one ``make signoff RECORD=1
RELEASE=1 THREADS=12`` in a fresh clone of main beside the locked files, with
``build/`` a link to a new, empty folder, started at 09:52:51. It started at
commit ``350740d``; the clone was moved to ``e1c6abf`` (the hold repair
guard, review row C12) at 09:58, during synthesis. ``e1c6abf`` changes only
``flow/hold_guard.tcl`` (new), ``flow/post_cts.tcl``, ``flow/pre_route.tcl``
and ``flow/eco.tcl``, which no stage before the tree stage reads, so every
stage ran on the inputs of ``e1c6abf``. The run had the machine to itself
except for two trials at 4 threads or less (below), which ran beside its tree
stage, global route and detailed route.

``RELEASE=1`` (commit ``350740d``) passes ``--release`` to the one sign-off
run, so the release bars, ``lock`` and ``record`` are judged in the same
run that writes the figures.

Synthesis to global route
=========================

Synthesis to detailed placement wrote the same databases as run place-4's
(route-6's) stages: ``3_place.odb`` has the sha1 of run tree-3's
(``1926d768...``), and the tree stage's ``4_cts.odb`` too (``e581efe8...``),
so the hold guard changed nothing there. The global route stage's log equals
tree-3's line for line, but for paths and the guard's own lines (531 setup
buffers, setup repair ending at +0.027 ps, 331 hold endpoints, 373 hold
buffers, hold repair ending at +15.004 ps, no overflow); its database differs
from tree-3's in its bytes. The guard kept the 16,662 adders' carry nets from
hold repair at both stages.

.. list-table:: Stage times of run route-8 (12 threads)
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 5 min 18 s
   * - floorplan, macros, taps, grid
     - 4 min 56 s
   * - global placement (with the pin step)
     - 13 min 21 s
   * - resizing
     - 4 min 44 s
   * - detailed placement, port cells, setup repair
     - 18 min 58 s
   * - tree stage
     - 23 min 29 s
   * - global route
     - 55 min 39 s (tree-3: 41 min 40 s; two trials beside it)
   * - detailed route
     - 72 min 5 s (tree-3: 69 min 12 s)
   * - fill, final report, GDS
     - 12 min 36 s
   * - ECO stage, with its routing, final report and GDS
     - 62 min 9 s (tree-3: 62 min 55 s)
   * - sign-off, with the first project checks beside it
     - 30 min 36 s
   * - project checks after the sign-off, beside the release run
     - 11 min 43 s
   * - release run, beside the checks after the sign-off
     - 30 min 26 s
   * - from the empty folder to the last check
     - 5 h 42 min (09:52:48 to 15:34:54), including the stopped first
       sign-off step and the 6 minutes to the second

Detailed route, final stage and ECO stage
=========================================

The router's markers after each pass were 21,237, 2,793, 1,882, 8, 2, 2 and
0, as in run tree-3. The ECO stage read the routed layout with its extracted
parasitics at both corners at setup +2.49 ps and hold +6.80 ps, as tree-3's
did, found no setup violation and one hold endpoint under its 8 ps margin
(one buffer, with the adders' carry nets guarded), kept both clock port
buffers (2.0 and 1.4 um from their pins), moved the six drifted
``weight_tdata`` port cells back to their pins (up to 15.3 um), removed no
idle buffer, and rerouted 642 nets, 27 of them split on their own pin. Its
routing ended in its first attempt, with 956, 267, 248 and 0 markers::

  7 cells changed, 0 removed, 642 nets rerouted; routed at attempt 1

The first sign-off step stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``:
commit ``350740d`` had passed ``--record`` and ``--release`` in one run.
Commit ``9b23c69`` splits the sign-off steps into the target
``signoff-run``, which runs the release bars in a second run after the
recorded one. The project checks that had started beside the stopped step
were ended, and ``make signoff-run RECORD=1 RELEASE=1 THREADS=12`` ran in the
same checkout, moved to ``9b23c69``, on the same ECO stage output (14:33).

Hold repair guard
=================

Runs tree-2 and its twin stopped in the global route stage's hold repair
with ``[ERROR ODB-1200] InsertBufferBeforeLoads: Load pin
'u_rls/_62910_/SN' is not connected to net 'u_rls/_26143_'`` (review row
C12). The kit's half adder (HAxp5) and full adder (FAx1) have a timing arc
from their CON output to their SN output, and the hold repair takes every
timing fanout of a path's driver for a load of the driver's net, so on a CON
net it can list SN. Commit ``e1c6abf`` runs hold repair with every adder's
CON net marked do-not-touch (16,662 nets), and takes the marks off when it
ends (``flow/hold_guard.tcl``); setup repair is unchanged.

Trial guard-1 reran the global route stage of ``2959df9`` on tree-2's tree
database, which had stopped there, with the guard added (12 threads,
09:56:38 to 10:56:32): the setup repair repeated the stopped run's exactly
(551 buffers, 1,328 resized, 654 pin swaps, ending at +0.020 ps), and the
hold repair went past the stop, found 772 endpoints and ended at +15.007 ps
with 305 hold buffers reported. In route-8 the tree stage's hold repair
inserted the same 1,667 buffers as tree-3's without the guard, and global
route's the same 373.

Bank select
===========

The worst setup path of tree-3 (and of route-7 and the clean rebuild of
release 1.2) is the weight memory's bank select, read here on tree-3's
signed-off timing at SS::

  launch  u_weight_mem/select_stage3[3] CLK at 446.9 ps (free register tree, via a repeater and a split leaf)
  clock to QN (SDFHx1, 11.1 fF, 115 ps slew)               111.2 ps
  buffer tree BUFx3 (16 loads), BUFx5 (32), BUFx2 (18)     229.5 ps
  OA22x2, NAND2x1 (operand select)                         161.6 ps
  lane 4 adder: HAxp5, INVx1, FAx1, 8 OA21x2, OA211x2, AO21x1   575.0 ps
  capture g_lane[4].u_lane/g_three.sum_ab[12] CLK at 397.7 ps (lane 4's gated subtree)
  slack +2.2 ps

So the select flop is a single-strength scan flop driving a tree of 193
loads, and it is clocked 49 ps after the lane registers that it feeds. Its
own inputs have 645 to 699 ps of setup to spare (tree stage, placement
parasitics), and its outputs' paths have 19 to 45 ps of hold.

Two measurements, neither in release 1.3:

* On tree-3's signed-off database with the ECO stage's extracted
  parasitics, replacing the five ``select_stage3`` flops by SDFHx4 in STA
  (same SDC, no legalization or rerouting) took the path from +2.2 to
  +57.5 ps; the block's worst setup became +15.0 ps (the next path), and the
  flops' worst output hold fell from +19.4 to +13.4 ps.
* Trial launch-1 (not committed) sized every SDFHx1 whose output feeds 32 or
  more loads through buffers and whose output slack was under 30 ps to
  SDFHx4, at the tree stage ahead of its timing repair, on place-4's
  placement at 4 threads. It sized 111 flops (four of the five select flops,
  most of the rest in the RLS engine's stages 1 to 4), ended the tree stage at
  -3.69 ps (tree-3: -9.34 ps) and global route with 467 setup buffers and
  931 resized cells (tree-3: 531 and 1,167) and hold repair with 377 buffers (tree-3: 373), 108,434 cells and 13,373.7 um2
  (tree-3: 108,547 and 13,374.7 um2, OpenDB counts). On the two global route
  databases with placement parasitics, ``select_stage3[3]``'s output slack
  rose from +22.1 to +80.1 ps. The step re-timed the design after each
  replacement and added 13 minutes to the tree stage; it should collect its
  flops first.

The trial's global route database was then routed and finished at 12
threads (``make do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc`` and
``make do-finish``, 15:50 to 17:16, with the router's markers at 21,119,
3,008, 1,878, 25, 1, 1 and 0). Timed on its final database with the flow's
extracted parasitics at both corners (the view in which the ECO stage reads
a routed layout; route-8's own final database reads +2.49 ps and +6.80 ps
there), it reads setup +17.06 ps (the next path, ``antenna_tready`` to
``u_output/entry_count[2]``), ``select_stage3[3]`` +66.8 ps at its output
(route-8: +2.5 ps), hold +5.50 ps (so the ECO stage would add hold buffers
under its 8 ps margin), 108,434 cells and 13,373.7 um2 (route-8:
108,547 and 13,374.7 um2, OpenDB counts). It had no ECO stage and no
sign-off. Taking the step into the flow (collecting the flops before
replacing them) is open, with a signed-off run to judge it.

Sign-off
========

The recorded sign-off run took 30 min 36 s (14:33:00 to 15:03:36) at 12 jobs,
with the project checks that need nothing from it beside it at 4 threads
(they ended 51 s after it)::

  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

The checks after it ran at 3 threads beside the release run (15:04:28 to
15:16:11), and all passed: the IR map, the views' read-back check and its bad
case, and the virus against sustained power ratio. The verdicts of both
sign-off runs are in ``release-1.3.rst``.

Every sign-off figure equals run tree-3's (``tree-3.rst``), and the ECO
stage's output draws the same layout picture byte for byte, so route-8 is
tree-3's layout rebuilt from an empty folder. The one figure that differs
is the power ratio: 1.442 here against 1.411 on tree-3. Tree-3's power-ratio
step ran in a copy of another run's build folder and, with ``--reuse``, took
the sustained activity that it found there, which an earlier netlist had
written (its log has no ``gate_sustained`` step; route-8's simulated it in
162 s). The virus power (36.199 mW of standard cells) is the same in both;
the sustained power is 25.105 mW here against tree-3's 25.661 mW.

After the release, ``scripts/gate_activity.sh`` stamps its folder with the
database's sha1 when it writes the netlist, and with ``--reuse`` reuses only
a folder of the same stamp; otherwise it drops ``--reuse`` and removes the
SAIF files there. On a copy of route-8's activity folder (files without a
stamp), ``scripts/power_ratio.sh --reuse`` dropped the reuse, rebuilt and
simulated both runs (16:07, 28 min at 3 threads beside a routing trial) and
read 1.442; run again on the stamped folder, it reused them and read 1.442 in
4 min.

.. list-table:: Run route-8 against route-7 (release 1.2), sign-off figures
   :header-rows: 1

   * - Figure
     - Route-7
     - Route-8
   * - setup, func SS / TT / FF
     - +20.1 ps at SS
     - +2.2 / +187.6 / +273.9 ps
   * - hold, func SS / TT / FF (shift the same)
     - +18.2 / +13.3 / +2.25 ps
     - +16.4 / +19.4 / +9.8 ps
   * - setup, shift SS
     - 
     - +5,116.1 ps
   * - core_clk mean register arrival, SS / TT / FF
     - 459.0 / 353.0 / 293.5 ps
     - 427.8 / 330.9 / 276.2 ps
   * - cal_clk mean register arrival, SS / TT / FF
     - 192.4 / 144.3 / 117.5 ps
     - 175.0 / 132.9 / 109.3 ps
   * - core_clk port register skew, SS / TT / FF (limit 58.8 ps)
     - 26.1 / 16.8 / 12.9 ps
     - 22.5 / 17.6 / 16.2 ps
   * - cal_clk port register skew, SS / TT / FF (limit 101.7 ps)
     - 4.8 / 4.0 / 5.7 ps
     - 4.4 / 5.8 / 6.7 ps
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
   * - virus against sustained standard-cell power
     - 1.457
     - 1.442
   * - static IR drop, VDD / VSS (limit 2.4%)
     - 1.53% / 1.95%
     - 1.53% / 1.96%
   * - DRC judged, stock markers, router markers, LVS
     - 0, 58,655, 0, clean
     - 0, 58,255, 0, clean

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
      5116.1 ps  u_bist/active$_SDFFE_PP0P_ -> weight_tready
      5152.1 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5164.7 ps  antenna_tready -> u_output/entry_count[2]$_SDFF_PP0_
      5165.7 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5184.2 ps  antenna_tready -> u_output/u_output_gate/u_icg
  shift SS hold
        16.4 ps  u_weight_mem/g_bank[4].u_low/u_macro -> u_weight_mem/g_bank[4].read_low_data[40]$_DFF_P_
        21.5 ps  u_weight_mem/g_bank[4].u_low/u_macro -> u_weight_mem/g_bank[4].read_low_data[39]$_DFF_P_
        26.5 ps  u_weight_mem/g_bank[2].u_low/u_macro -> u_weight_mem/g_bank[2].read_low_data[30]$_DFF_P_
        27.5 ps  u_weight_mem/g_bank[2].u_low/u_macro -> u_weight_mem/g_bank[2].read_low_data[63]$_DFF_P_
        28.2 ps  u_weight_mem/g_bank[2].u_low/u_macro -> u_weight_mem/g_bank[2].read_low_data[59]$_DFF_P_
  shift FF setup
      5372.2 ps  u_bist/active$_SDFFE_PP0P_ -> weight_tready
      5408.2 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5409.4 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5422.7 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
      5424.7 ps  antenna_tready -> u_output/u_output_gate/u_icg
  shift FF hold
         9.8 ps  u_rls/g_state[3].coef_register[18]$_DFF_P_ -> u_weight_write/coef_snapshot[114]$_DFF_P_
         9.8 ps  u_weight_mem/g_bank[1].read_low_data[52]$_DFF_P_ -> g_lane[3].u_lane/g_three.sum_cd[3]$_DFF_P_
        10.0 ps  u_rls/g_state[3].coef_register[20]$_DFF_P_ -> u_weight_write/coef_snapshot[116]$_DFF_P_
        10.1 ps  u_output/antenna_tdata[56]$_DFF_P_ -> u_output/g_entry[2].entry_data[145]$_DFF_P_
        10.2 ps  u_rls/s14_ghi_low[10]$_DFF_P_ -> u_rls/g_state[2].coef_register[22]$_DFF_P_

Clock tree
==========

``make clock-report`` on the sign-off's layout and SPEFs (route-7's from the
same script on its sign-off):

.. list-table:: Clock tree, route-7 against route-8 (SS unless named)
   :header-rows: 1

   * - Figure
     - Route-7
     - Route-8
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
   * - gated subtree means about the free registers', SS / TT / FF
     - -69.5 to +11.2 ps at SS
     - -17.8 to +74.3 / -10.5 to +53.5 / -8.6 to +40.9 ps; without ``u_rls/g_state[4]``, up to +20.0 ps at SS
   * - worst difference between leaves within 30 um, SS / TT / FF
     - 126.9 / 113.2 / 108.1 ps
     - 126.8 / 97.1 / 79.8 ps
   * - worst clock pin slew, SS / TT / FF; clock pins over 100 ps
     - 276.8 ps at SS; 78
     - 84.3 / 84.4 / 88.6 ps (``clkleaf_split_111110/A``, level 10); 0
   * - clock power under the virus / the sustained run
     - 8.90 mW (power check); 8.77 / 6.66 mW (power ratio)
     - 9.85 mW (power check); 9.71 / 7.42 mW (power ratio)

By tree level at SS, the worst clock net slews of core_clk rise from 23 to
52 ps at the root levels to 65 to 84 ps at levels 7 to 12 (the repeaters,
the split leaves and the macro and gate taps) and fall to 55, 37 and 16 ps at
levels 13 to 15, the leaves. The macro clock pins arrive at 295.8 to
408.7 ps at SS against the registers' 459.1 ps late mean, from the macro
taps' aim of 80 ps ahead of their launching registers.

Hold cells
==========

``make hold-report`` on the ECO stage's output counts 2,611 hold cells
(route-7: 5,967): 1 on a macro input (a write enable), 81 on same-leaf and 903
on other-leaf scan hops, 438 behind port inputs (310 of them on
``weight_tdata``), and 1,188 on other functional paths, 180 of which are
launched by a macro (read paths). None drives nothing.

Layout
======

The picture below is the signed-off database of run route-8, drawn by
``make picture-routed VARIANT=lvt_eco`` (``scripts/picture.py`` on the ECO
stage's DEF; generated, ``doc/img/precoder_routed.png``).

.. image:: ../doc/img/precoder_routed.png
   :width: 600
