=========================================================
Run route-4: closing run from a clean checkout
=========================================================

The run is the closing run of the block: ``make signoff RECORD=1
THREADS=12`` in a clean checkout of main, with ``build/`` a link to a new,
empty cache folder. It answers the misses of run route-3 (rows H1 to H4 of
the review table, section 5). Every stage ran at 12 threads.

It ran in two parts in the same checkout. The first part started at commit
``d10e3b5`` and took the block from synthesis through global routing. Before
the tree stage the checkout moved to ``f2202b7`` and later ``d82c591``, which
changed only the port register balance's report, CI and the records, so the
stages up to the tree ran with the content of the final commit. Global
routing showed a clock slew miss that the new port register balance had made
(below), and the run was stopped two minutes into detailed routing. The
checkout moved to commit ``31d2b77``, whose only change is the balance before
routing (``flow/port_balance.tcl``, ``flow/pre_route.tcl``), the global
routing results were deleted, and ``make signoff RECORD=1 THREADS=12`` was
started again in the same folder. Make found synthesis, floorplan, placement
and the tree up to date and reran from global routing on. The tree stage ran
the balance procedures of ``f2202b7``; ``31d2b77`` adds arguments that the
tree stage does not pass, so the stages up to the tree are what commit
``31d2b77`` builds from a clean checkout.

Synthesis, floorplan, placement and the tree gave the same figures as run
route-3, whose flow they share: 99,508 synthesized cells, setup -7.05 ps (TNS
-0.07 ns) after placement repair, and at the tree stage 2,088 hold endpoints,
1,137 hold insertions, setup -3.18 ps and hold +14.68 ps.

.. list-table:: Flow stage times of run route-4, 12 threads
   :header-rows: 1

   * - Stage
     - Time
     - Route-3 (10 threads)
   * - synthesis
     - 5.8 min
     - (route-2's)
   * - floorplan
     - 6.2 min
     - (route-2's)
   * - global placement and stitch
     - 14.4 min
     - 19.5 min
   * - resizing, detailed placement and repair
     - 29.8 min
     - 31 min
   * - clock tree and repair
     - 24.7 min
     - 23.5 min
   * - global route and repair, first part
     - 52.9 min
     - 45 min

First part: clock slew made by the port register balance
========================================================

Before routing, the leaf pass centred 19 leaf buffers and split 22 leaves,
which left 44 of 458 core_clk port registers beyond 58.8 ps of their mean
(worst 128.3 ps, at the placement estimate), as in route-3. The new balance
of commit ``f2202b7`` then ran three rounds and brought the worst to 59.8,
43.0 and 38.6 ps:

::

  port_spread: before the balance, core_clk: 458 registers, mean 528.9 ps, worst 128.3 ps, 44 over 58.8 ps
  post_cts: 5 registers +128.0 ps from the mean get clkleaf_port_116994 on clknet_2_0_0_core_clk_regs
  port_spread: round 1, core_clk: 458 registers, mean 527.4 ps, worst 59.8 ps, 5 over 58.8 ps
  port_spread: round 2, core_clk: 458 registers, mean 525.3 ps, worst 43.0 ps, 0 over 58.8 ps
  port_spread: round 3, core_clk: 458 registers, mean 525.0 ps, worst 38.6 ps, 0 over 58.8 ps

But the later rounds moved registers onto the leaf buffers that the first had
hung high on the tree, because those leaves' arrivals lay near the mean, and
nothing bounded a leaf's size:

::

  clock_leaves: before routing, 812 leaves, worst 12 by fanout x (span + driver distance)
        load fanout   span um  drive um  net
        3136     30      94.8       9.7  clknet_leaf_4_core_clk_regs
        3060     33      64.9      27.8  clkleaf_port_116995_net
        1119     17      62.4       3.4  clknet_leaf_31_core_clk_regs

Global routing had no overflow (17.78% of the M2 to M7 resources) and its
repair ended at setup +0.011 ps and hold +15.0 ps with 433 hold buffers. A
timing of its database at TT with the global route's parasitics
(OpenSTA, the kit's TT Liberty, the project's functional SDC) read 98.8 ps of
clock slew at ``u_weight_write/beat_data[1]`` on ``clkleaf_port_116995_net``
and 35 register clock pins above 54 ps, against sign-off's 60 ps. The same
timing on route-3's global route database reads 33.3 ps where sign-off later
read 28.9 ps, so the miss was certain, and the run was stopped.

The fix (commit ``31d2b77``): before routing, a register moves only to a leaf
that stays within the leaf pass's own limits with it (span 30 um, fanout
times span 500), and only the first round adds leaf buffers; later rounds
only move registers between existing leaves, because each buffer hung high
on a branch delays every leaf below it. An earlier try that kept the size
bound but let every round add leaf buffers ended at 76.9 ps, 19 registers
over: the second round hung two more buffers, for 26 registers, on
``clknet_2_0_0_core_clk_regs`` and delayed the first round's leaves below it
by about 25 ps. On the tree database the fix gives:

::

  port_spread: round 1, core_clk: 458 registers, mean 526.6 ps, worst 52.9 ps, 0 over 58.8 ps
  post_cts: 8 port registers moved to another leaf, 30 left
  port_spread: round 2, core_clk: 458 registers, mean 526.5 ps, worst 51.8 ps, 0 over 58.8 ps
  port_spread: round 3, core_clk: 458 registers, mean 526.3 ps, worst 52.0 ps, 0 over 58.8 ps
  clock_leaves: before routing, 818 leaves, worst 12 by fanout x (span + driver distance)
        load fanout   span um  drive um  net
         564     16      29.6       5.7  clkleaf_split_116993_net
         557     17      27.8       5.0  clkleaf_port_116995_net

The worst register, ``u_core_reset_sync/meta`` at +52.0 ps, is the reset
synchronizer's first flop; among the stream registers the worst is
``u_weight_write/wr_word[186]`` at +43.7 ps. The worst clock slew at TT at the
placement estimate is 30.8 ps, none above 54 ps.

Second part: global routing to GDS
==================================

Global routing and its repair took 62.9 min (the report of metrics
included). The balance before routing gave the figures above, the same as on
the tree database. The stage's repair inserted 591 setup buffers and, for 743
hold endpoints (396 in the first part), 657 hold buffers (433), and ended at
setup +0.011 ps and hold +15.0 ps at the flow's margin. The global router had
no overflow:

::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              809698        264661           32.69%             0 /  0 /  0
  M3             1114903        367758           32.99%             0 /  0 /  0
  M4              859032        172735           20.11%             0 /  0 /  0
  M5              927103         47476            5.12%             0 /  0 /  0
  M6              715416         61244            8.56%             0 /  0 /  0
  M7              719854          1652            0.23%             0 /  0 /  0
  Total          5146006        915526           17.79%             0 /  0 /  0

On the global route database, with the global route's parasitics, the worst
register clock slew at TT is 32.2 ps (``u_weight_write/beat_coef[29]``, leaf
``clknet_leaf_42_core_clk_regs``), none above 54 ps, and at SS the core_clk
port registers lie within 50.8 ps of their mean (``u_bist/active``; 38.3 ps
among the weight stream's registers) and the cal_clk ones within 6.6 ps.

The detailed router took 92 min and 37.3 GB at 12 threads, and its
violations fell from 21,371 after the first pass to 3,415, 2,138, 32, 7, 7
and 0. The routed signal wire is 519,436 um (M2 124,263, M3 215,238, M4
117,399, M5 25,875, M6 35,647, M7 1,011 um) with 905,057 vias, against
517,098 um and 901,449 in route-3. Fill took 0.7 min. With the flow's
extraction, the finished layout read setup +15.61 ps and hold +1.02 ps at
the flow's two corners.

The ECO stage (``make eco``, ``flow/eco.tcl``) read the routed layout with
its extracted parasitics at both corners, found no setup, hold, slew or
capacitance violation to repair at its margins of 0, and wrote the routed
database unchanged as the variant ``lvt_eco``, whose final report and GDS it
then wrote:

::

  eco: routed layout as read
  worst slack max 15.61
  worst slack min 1.02
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  eco: nothing to repair, the routed database is written unchanged

Sign-off
========

``make signoff`` then ran ``signoff run signoff/precoder.toml -D
variant=lvt_eco -j 12 --record`` on the ECO stage's output, in 45 minutes:

::

  PASS  clocks       16 of 16 items passed, 1684 s
  PASS  ir           2 of 2 items passed, 2151 s
  PASS  drc          3 of 3 items passed, 2311 s
  PASS  rtl          7 of 7 items passed, 2696 s
  SIGNOFF PASS precoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to compare in this checkout, ``frozen`` freezes nothing,
the kit has no antenna rules, no macro is a hardened block (``levels``), no
fault case is configured, and ``record`` wrote 16 figures to
``runs/signoff.csv`` without comparing them. The DRC deck ran its 258 rules
on 97 of the die's 484 windows, which the tool draws (``--seed`` draws
others), and does not judge 58,236 markers of 15 rules that stock blocks
break too.

.. list-table:: Sign-off figures of runs route-3 and route-4
   :header-rows: 1

   * - Figure
     - Route-3
     - Route-4
   * - setup, func SS
     - +20.5 ps
     - +15.6 ps
   * - hold, SS / TT / FF
     - +8.3 / +6.3 / +1.25 ps
     - +9.7 / +6.0 / +1.02 ps
   * - port skew, core_clk SS / TT / FF (limit 58.8 ps)
     - 66.4 / 61.3 / 60.1 ps
     - 29.4 / 22.9 / 19.9 ps
   * - port skew, cal_clk SS (limit 101.7 ps)
     - 4.4 ps
     - 4.5 ps
   * - clock slew at TT (limit 60 ps)
     - 28.9 ps
     - 29.1 ps
   * - signal slew and capacitance, worst
     - clean
     - 274.4 ps (limit 320), 10.9 fF (limit 23.0)
   * - placed cells, cell area, utilization
     - 111,076, 13,487 um2, 57.0%
     - 111,673, 13,535 um2, 57.1%
   * - power at SS, virus window
     - 83.1 mW
     - 83.3 mW
   * - static drop VDD, VSS (limit 2.4%)
     - 1.53%, 1.95%
     - 1.53% (9.65 mV), 1.95% (12.30 mV)
   * - DRC, router markers
     - 0, 0
     - 0, 0

The worst drops sit at the south row's east macro (VDD, 195.3, 22.6 um) and
at the capture buffer (VSS, 5.5, 18.0 um); times 1.25 they are 1.91% and
2.44% against the specification's 3%. The IR case is the signed-off
database, and its timing is met in both modes at SS, TT and FF in the same
run.

Worst paths and clocks
======================

Worst five setup and hold paths of the sign-off run, by mode and corner
(``scripts/path_summary.py`` on its timing reports; shift setup counts
against the 100 MHz shift clock):

::

  func SS setup
        15.6 ps  u_weight_mem/select_stage3[1]$_SDFF_PP0_ -> g_lane[7].u_lane/g_three.sum_ab[12]$_DFF_P_
        17.0 ps  g_lane[6].u_lane/g_three.k2_high[6]$_DFF_P_ -> g_lane[6].u_lane/accumulator_imag[31]$_DFFE_PP_
        21.1 ps  g_lane[6].u_lane/g_three.k2_high[6]$_DFF_P_ -> g_lane[6].u_lane/accumulator_imag[27]$_DFFE_PP_
        22.9 ps  u_weight_mem/select_stage3[1]$_SDFF_PP0_ -> g_lane[1].u_lane/g_three.sum_ab[12]$_DFF_P_
        23.0 ps  g_lane[6].u_lane/g_three.k1_high[2]$_DFF_P_ -> g_lane[6].u_lane/accumulator_imag[28]$_DFFE_PP_
  func SS hold
         9.7 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
        19.3 ps  scan_in[13] -> g_lane[2].u_lane/g_three.k1_low[19]$_DFF_P_
        31.5 ps  scan_in[9] -> u_weight_mem/g_bank[2].read_low_data[7]$_DFF_P_
        32.3 ps  g_lane[0].u_lane/g_three.k1_high[4]$_DFF_P_ -> g_lane[0].u_lane/g_three.operand_a[0]$_DFF_P_
        32.8 ps  u_weight_mem/g_bank[4].read_high_data[94]$_DFF_P_ -> g_lane[5].u_lane/g_three.k3_low[3]$_DFF_P_
  func FF setup
       279.5 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
       279.9 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
       280.3 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
       290.1 ps  antenna_tready -> u_output/g_entry[2].u_entry_gate/u_icg
       293.1 ps  antenna_tready -> u_output/entry_count[2]$_SDFF_PP0_
  func FF hold
         1.0 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
         7.2 ps  u_rls/s14_p[15]$_SDFF_PN0_ -> u_rls/g_state[3].p_register[15]$_DFF_P_
         8.4 ps  layer_tdata[6] -> u_input/skid_data[6]$_DFFE_PP_
         8.4 ps  u_rls/s1_cq[15]$_DFF_P_ -> g_lane[4].u_lane/product_first$_DFF_P_
         9.2 ps  u_rls/s14_p[9]$_SDFF_PN0_ -> u_rls/g_state[3].p_register[13]$_DFF_P_
  shift SS setup
      5117.3 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5174.6 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5191.4 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
      5193.4 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
      5194.7 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
  shift SS hold
         9.7 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
        19.3 ps  scan_in[13] -> g_lane[2].u_lane/g_three.k1_low[19]$_DFF_P_
        31.5 ps  scan_in[9] -> u_weight_mem/g_bank[2].read_low_data[7]$_DFF_P_
        32.3 ps  g_lane[0].u_lane/g_three.k1_high[4]$_DFF_P_ -> g_lane[0].u_lane/g_three.operand_a[0]$_DFF_P_
        32.8 ps  u_weight_mem/g_bank[4].read_high_data[94]$_DFF_P_ -> g_lane[5].u_lane/g_three.k3_low[3]$_DFF_P_
  shift FF setup
      5383.9 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5426.5 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5428.3 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
      5428.7 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
      5429.1 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
  shift FF hold
         1.0 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
         7.2 ps  u_rls/s14_p[15]$_SDFF_PN0_ -> u_rls/g_state[3].p_register[15]$_DFF_P_
         8.4 ps  layer_tdata[6] -> u_input/skid_data[6]$_DFFE_PP_
         8.4 ps  u_rls/s1_cq[15]$_DFF_P_ -> g_lane[4].u_lane/product_first$_DFF_P_
         9.2 ps  u_rls/s14_p[9]$_SDFF_PN0_ -> u_rls/g_state[3].p_register[13]$_DFF_P_

Clock summary of the same run (``clocks`` check, functional mode): slew at
TT 29.1 ps (``u_weight_write/partial_even[16]``) against 60 ps on 9,615
pins; port skew of core_clk 29.4 ps at SS, 22.9 ps at TT and 19.9 ps at FF
(``u_weight_write/beat_data[29]``) against 58.8 ps, 0 of 427 registers over;
port skew of cal_clk 4.5, 1.9 and 2.6 ps against 101.7 ps; mean register
clock arrival of core_clk 432.8 ps at SS, 331.7 ps at TT and 275.4 ps at FF,
of cal_clk 187.0, 136.8 and 108.9 ps.

Project checks
==============

``make signoff`` runs ``scripts/signoff_checks.sh`` after the sign-off. For
time, the same commands ran by hand instead: those that need no IR result
(layout check and its bad case, scan shift, four-state reset, virus
activity, power ratio and the timing views) beside the sign-off from 02:50,
and the IR maps and the views check and its bad case once the sign-off had
ended at 03:37. The ``make signoff`` process was stopped when its own
``signoff_checks.sh`` had passed the layout check and its bad case, so that
it would not build the same views a second time.

.. list-table:: Project checks of run route-4
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_layout.py`` (layout)
     - pass: 111,673 placed cells against 115,000 within 20%, utilization
       57.1%, SLVT 2.9% (limit 32%), nothing in the keep-out, every signal
       net routed
   * - layout bad case (a wire in the keep-out)
     - fails as it must
   * - ``scripts/scan_shift.py``
     - pass: 16 chains, 9,615 flops, 256 bits through each, 0 mismatches
   * - ``make fourstate``
     - pass, and its fault case shows unknown outputs
   * - ``make activity``
     - virus window 2,864.1 to 34,578.5 ns; 361,798 of 361,798 pins
       annotated from the SAIF (100%)
   * - ``scripts/power_ratio.sh``
     - pass: virus 35.38 mW against sustained 24.31 mW of standard-cell
       power, ratio 1.456 (at least 1.15); switching 1.63, internal 1.49,
       clock tree 1.31, leakage 0.86
   * - ``make views-timing``, ``make ir-map``
     - pass: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both
       modes, SAIF and the IR maps' data
   * - ``make check-views``
     - fail, listed in ``signoff/pending``: every view read back and its
       ports match the RTL (467 pins), but 66 capture stream setup checks of
       the SS model differ from flat timing by +5.4 to +5.7 ps (route-3: the
       same 66); 280 more differences lie within the model's limits (output
       hold arcs up to 26.2 ps)
   * - ``make check-views-case`` (an abstract with a pin removed)
     - fails as it must

Run time: synthesis to the tree 1 h 23 min, global route 63 min, detailed
route 92 min, fill, final report and GDS 15 min, the ECO stage with its own
final report and GDS 18 min, the sign-off 46 min.
