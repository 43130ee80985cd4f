=======================================================
Run route-3: clock leaves, scan order and the ECO stage
=======================================================

The run answers the misses and weaknesses of run route-2 (rows G1 to G4 of
the review table, section 4). It started from route-2's synthesis and
floorplan, whose inputs did not change, and rebuilt the layout from global
placement on, because the scan stitch that runs there changed. All stages ran
at 10 threads, with the flow scripts of commit 19f5a84 and the ECO stage of
commit b363854. The sign-off ran at 14 jobs on the ECO stage's output.

* Every scan_out port gets a buffer at the stitch (flow/scan_stitch.tcl).
* After the tree and again before routing, leaf buffers move to the centre of
  their registers and long or heavily loaded leaves are split
  (flow/clock_leaves.tcl).
* Once the tree is built, the chains are stitched again leaf by leaf
  (flow/scan_order.tcl), before timing repair.
* The ECO stage repairs only what the routed layout still violates and
  reroutes the nets around every changed cell (flow/eco.tcl).
* Power and IR are counted over the virus window (signoff/precoder.toml).

Flow figures by stage are given below, the flow's own at both corners loaded
together, against route-2.

.. list-table:: Flow figures of run route-3
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Buffers added
     - Route-2
   * - global placement and stitch
     - 19.5 min
     - 
     - 
     - 16 scan_out
     - 14 min at 12 threads
   * - placement, with setup repair
     - 31 min
     - -100.7 to -7.1 (TNS -0.07 ns)
     - 
     - 202 setup
     - -85.8 to -4.9
   * - clock tree and repair
     - 23.5 min
     - -353.5 to -3.2
     - -138.9 to +14.7
     - 133 leaf splits, 60 leaf buffers moved, 199 setup, 1,137 hold (+1.5%)
     - 78 leaf splits, 279 setup, 8,447 hold (+3.8%)
   * - global route and repair
     - 45 min
     - to -5.0 (TNS -0.06 ns)
     - +6.8
     - 22 leaf splits, 864 scan_en, 594 setup, 405 hold
     - -4.5, 857 scan_en, 588 setup, 613 hold
   * - detailed route
     - 90 min, 35.6 GB
     - 
     - 
     - 
     - 74 min at 12 threads, 37.0 GB
   * - finish (extracted)
     - 12 min
     - +20.5
     - +0.7
     - 
     - +20.05
   * - ECO stage (stopped)
     - 45 min to the stop
     - +20.5
     - +1.25 to +7.1
     - 2 hold
     - no database

Clock leaves. As built, the tree left leaf buffers up to 59 um from the
centre of their registers and leaves spanning up to 168 um; the worst leaf by
fanout times reach (span plus the buffer's distance) scored 2,044 um. After
centring and splitting it scored 592, and before routing 499 (leaf nets of
the RLS pipeline and the output stage, 16 to 22 registers within 25 um). The
port register balance moved 22 registers to other leaves and added one leaf
buffer, for 10 output registers 59.9 ps late; it left seven leaves of up to
69 um, which the pass before routing split.

::

  clock_leaves: tree as built, 670 leaves, worst 12 by fanout x (span + driver distance)
        load fanout   span um  drive um  net
        2044      9     167.8      59.4  clknet_4_8__leaf_u_weight_mem\/g_bank\[4\].read_clk
        1594     17      59.6      34.2  clknet_4_10__leaf_u_weight_mem\/wdata_clk
        1555     23      16.0      51.6  clknet_4_11__leaf_u_weight_mem\/wdata_clk
  clock_leaves: 60 leaf buffers moved to their registers' centre
  clock_leaves: 133 leaf buffers added
  clock_leaves: before routing, 815 leaves, worst 12 by fanout x (span + driver distance)
        load fanout   span um  drive um  net
         499     19      25.9       0.3  clknet_leaf_38_u_rls\/pipe_clk
         483     18      26.6       0.3  clknet_leaf_0_u_output\/output_clk
         481     18      26.7       0.0  clknet_4_15__leaf_u_weight_mem\/wdata_clk

Scan order and hold. The chains were stitched again with 793 runs of whole
leaves (16 chains, 9,615 flops, 624 to 646 flops in chains 0 to 14, 129 in
chain 15). Hold repair at the tree stage then found 2,088 endpoints and
reported 1,137 insertions (+1.5% of area), against 6,161 endpoints and 8,447
insertions (+3.8%) in route-2. An insertion can be a string of cells, so the
hold cells in each tree-stage database were also counted by the sinks that
each string feeds, as listed below. The rest feed inverters, buffers and D
pins of logic paths.

.. list-table:: Hold cells in the tree stage's database by what they feed
   :header-rows: 1

   * - Sink
     - Route-2
     - Route-3
   * - SI of a flop on another leaf
     - 9,084
     - 1,077
   * - SI of a flop on the same leaf
     - 81
     - 71
   * - macro pins (wd_in, wdata_in, addr_in, we_in, ce_in)
     - 1,379
     - 1,381
   * - all hold cells
     - 12,372
     - 4,799

The macros' pins need 50 ps of hold at every corner from their typical-only
view, so their cells stay. The skew between leaves at FF now costs hold only
at the crossings between leaves.

Global routing had no overflow at 17.8% of the M2 to M7 resources (M2 32.6%,
M3 32.9%, M4 20.1%, M5 5.1%, M6 8.7%, M7 0.3%), 679,911 um of wire.

The detailed router took 21,498 violations after its first pass to 3,314,
1,980, 34, 9, 9 and 0. The routed signal wire is 517,098 um with 901,449
vias, against 526,917 um and 944,801 in route-2.

ECO stage. On the routed layout with the flow's extracted parasitics, the
stage read setup +20.5 ps and hold +1.25 ps, found no slew, capacitance or
setup violation, and buffered the 2 hold endpoints under its 5 ps margin
(worst after repair +7.1 ps). It legalized the 2 cells with every other cell
locked and rerouted the 201 nets on cells within 2 um of them. The router
passed pin access and its whole first pass without a DRT-1231 stop, unlike
route-1's ECO, and ended that pass with 341 violations; the first pass is a
pass over the whole die, 22 minutes and 37 GB at 10 threads, although only
201 nets had lost their wires.

::

  eco: routed layout as read
  worst slack max 20.54
  worst slack min 1.25
  [INFO RSZ-0046] Found 2 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2 hold buffers.
  eco: 2 cells moved, added or resized, 201 nets to reroute
  [INFO DRT-0199]   Number of violations = 341.

The stage was stopped in the router's second pass, 45 minutes in, so that the
sign-off could run within the session, and it gave no database. The sign-off
below therefore judges the routed database of ``lvt`` (``6_final.odb``), not
the ECO's output, and the 2 hold endpoints that the ECO repaired are still
there, 1.25 ps above zero in the flow's reading. Whether the ECO's reroute
converges, and how long it takes, is open.

Sign-off
========

``signoff run signoff/precoder.toml -D variant=lvt -j 10 --record`` ran on
the routed database in 47 minutes, with ``scripts/signoff_checks.sh lvt 4``
beside it. 27 checks passed and frozen, antenna, levels, faults and record
were not applicable. The verdict was FAIL, on one real miss and two rows of
``signoff/pending`` under which nothing failed any more (clock slew and
port_buffers, removed in the commit that records this run):

::

  fail port_skew/func/SS/core_clk: 0.066422 ns (at most 0.058824), u_weight_write/beat_data[63]$_DFF_P_/CLK
       at 0.4963, mean 0.4299; 17 of 427 port registers over
  fail port_skew/func/TT/core_clk: 0.061348 ns, 7 of 427 over
  fail port_skew/func/FF/core_clk: 0.0601 ns, 7 of 427 over

Figures against route-2 are given below.

.. list-table:: Sign-off figures of runs route-2 and route-3
   :header-rows: 1

   * - Figure
     - Route-2
     - Route-3
   * - clock slew at TT (limit 60 ps)
     - 80.0 ps
     - 28.9 ps
   * - port buffers
     - scan_out[15] unbuffered
     - clean
   * - setup, func SS
     - +20.0 ps
     - +20.5 ps
   * - hold, SS / TT / FF
     - +13.4 / +13.6 / +0.12 ps
     - +8.3 / +6.3 / +1.25 ps
   * - port skew, core_clk SS (limit 58.8 ps)
     - 38.2 ps
     - 66.4 ps
   * - placed cells
     - 118,781
     - 111,076
   * - cell area, utilization
     - 14,021 um2, 58.2%
     - 13,487 um2, 57.0%
   * - power at SS
     - 76.0 mW (whole run)
     - 83.1 mW (virus window)
   * - static drop VDD, VSS (limit 2.4%)
     - 1.51%, 1.80%
     - 1.53% (9.64 mV), 1.95% (12.30 mV)
   * - DRC, router markers
     - 0, 0
     - 0, 0

The power and IR figures of route-3 count over the virus window (2,864.1 to
34,578.5 ns), route-2's over the whole run. The worst drops times 1.25 are
1.91% (VDD) and 2.44% (VSS) against the specification's 3%.

Cause of the port skew miss. The port register balance runs at the tree
stage and left every port register within 40 ps of the mean. The leaf pass
before routing then moved 19 leaf buffers and split 22 leaves, among them
the leaves that the balance had filled with moved registers (up to 69 um
wide), and their registers' arrivals moved with them. The fix is to run the
balance again after that pass; it is not yet in the flow and has not run.

Project checks: check_layout passes, cell count included (111,076 against
115,000 within 20%), and its bad case fails; the scan shift simulation passes
through the restitched chains; the four-state simulation passes; the views
are written and their bad case fails, but the views check fails on 66 port
checks where the SS model's slack differs from flat timing by more than
5 ps (a row of ``signoff/pending``). The power ratio, which finished after
these records were first written, passed at 1.457 (virus 35.20 mW against
sustained 24.15 mW of standard-cell power).

What was not done: no ECO database, so the routed database and not the ECO's
output was signed; the run did not start from a clean checkout; the scan
order and leaf pass changed the layout from placement on only.

Worst paths and clocks
======================

Worst five setup and hold paths of the sign-off run above, by mode and
corner (``scripts/path_summary.py`` on its timing reports; shift setup counts
against the 100 MHz shift clock). The FF hold path into
``accumulator_real[11]`` is the one that the stopped ECO stage buffered.

::

  func SS setup
        20.5 ps  g_lane[6].u_lane/g_three.k1_high[2]$_DFF_P_ -> g_lane[6].u_lane/accumulator_imag[28]$_DFFE_PP_
        20.6 ps  g_lane[6].u_lane/g_three.k2_high[6]$_DFF_P_ -> g_lane[6].u_lane/accumulator_imag[31]$_DFFE_PP_
        21.4 ps  g_lane[6].u_lane/g_three.k3_high[0]$_DFF_P_ -> g_lane[6].u_lane/accumulator_real[30]$_DFFE_PP_
        24.6 ps  g_lane[6].u_lane/g_three.k2_high[6]$_DFF_P_ -> g_lane[6].u_lane/accumulator_imag[27]$_DFFE_PP_
        24.8 ps  g_lane[1].u_lane/g_three.k1_high[2]$_DFF_P_ -> g_lane[1].u_lane/accumulator_real[30]$_DFFE_PP_
  func SS hold
         8.3 ps  scan_in[6] -> u_weight_mem/g_bank[1].read_low_data[12]$_DFF_P_
        10.1 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
        20.4 ps  scan_in[13] -> g_lane[2].u_lane/g_three.k1_low[19]$_DFF_P_
        23.4 ps  scan_in[9] -> u_weight_mem/g_bank[2].read_low_data[7]$_DFF_P_
        30.1 ps  scan_in[10] -> u_weight_mem/g_bank[3].read_low_data[10]$_DFF_P_
  func FF setup
       281.6 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
       283.8 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
       292.9 ps  antenna_tready -> u_output/g_entry[2].u_entry_gate/u_icg
       296.9 ps  antenna_tready -> u_output/entry_count[2]$_SDFF_PP0_
       299.8 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
  func FF hold
         1.2 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
         7.1 ps  u_rls/s14_p[15]$_SDFF_PN0_ -> u_rls/g_state[3].p_register[15]$_DFF_P_
         7.7 ps  g_lane[2].u_lane/g_three.k1_low[20]$_DFF_P_ -> u_output/antenna_tdata[71]$_DFF_P_
         8.3 ps  u_rls/s14_p[14]$_SDFF_PN0_ -> u_rls/g_state[3].p_register[14]$_DFF_P_
         8.6 ps  scan_in[6] -> u_weight_mem/g_bank[1].read_low_data[12]$_DFF_P_
  shift SS setup
      5123.1 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5173.6 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5192.1 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
      5197.3 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
      5200.8 ps  antenna_tready -> u_output/entry_count[2]$_SDFF_PP0_
  shift SS hold
         8.3 ps  scan_in[6] -> u_weight_mem/g_bank[1].read_low_data[12]$_DFF_P_
        10.1 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
        20.4 ps  scan_in[13] -> g_lane[2].u_lane/g_three.k1_low[19]$_DFF_P_
        23.4 ps  scan_in[9] -> u_weight_mem/g_bank[2].read_low_data[7]$_DFF_P_
        30.1 ps  scan_in[10] -> u_weight_mem/g_bank[3].read_low_data[10]$_DFF_P_
  shift FF setup
      5386.7 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5425.8 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5430.4 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
      5432.7 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
      5440.2 ps  u_bist/active$_SDFFE_PP0P_ -> weight_tready
  shift FF hold
         1.2 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
         7.1 ps  u_rls/s14_p[15]$_SDFF_PN0_ -> u_rls/g_state[3].p_register[15]$_DFF_P_
         7.7 ps  g_lane[2].u_lane/g_three.k1_low[20]$_DFF_P_ -> u_output/antenna_tdata[71]$_DFF_P_
         8.3 ps  u_rls/s14_p[14]$_SDFF_PN0_ -> u_rls/g_state[3].p_register[14]$_DFF_P_
         8.6 ps  scan_in[6] -> u_weight_mem/g_bank[1].read_low_data[12]$_DFF_P_

Clock summary of the same run (``clocks`` check, functional mode): slew at TT
28.9 ps against 60 ps on 9,615 pins; port skew of cal_clk 4.4 ps at SS
against 101.7 ps; port skew of core_clk 66.4 ps at SS, 61.3 ps at TT and
60.1 ps at FF against 58.8 ps; mean register clock arrival of core_clk
429.9 ps at SS, 329.3 ps at TT and 273.3 ps at FF, of cal_clk 187.1, 136.8
and 108.9 ps.
