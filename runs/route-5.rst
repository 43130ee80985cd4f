=========================================================
Run route-5: clock port buffers and dead buffers by ECO
=========================================================

The run answers the one project check that run route-4 left open, the views
read-back check (review row H3), and removes the buffers that drive nothing
(review row H7). Both changes are made by the ECO stage on the routed
database, so synthesis, floorplan, placement, the tree and routing are run
route-4's.

``make signoff RECORD=1 THREADS=12`` ran at commit ``bd22bfe`` in a copy of
run route-4's checkout and build folder (copied with their dates kept), moved
from ``31d2b77`` to ``bd22bfe`` by ``git pull``. Between the two commits only
the ECO stage's scripts (``flow/eco.tcl``, ``flow/clock_ports.tcl``,
``flow/dead_cells.tcl``) and documents changed, so make found every stage up
to GDS up to date, and the run made the ECO stage, the final report, the GDS,
the sign-off and the project checks afresh. A first start at ``15708af``
(clock port buffers only) was stopped while the ECO stage was still loading,
to add the dead-buffer removal.

Changes
=======

* ``flow/clock_ports.tcl`` (commit ``15708af``): a clock port whose net has
  more than one load, or one load more than 5 um from the pin, gets a
  BUFx4_ASAP7_75t_L at the pin, which takes every load of the port net and
  keeps its routing rule. Route-4's cal_clk pin drove two BUFx24 roots over
  40 um of wire, 8.39 fF in all, and core_clk's pin a repair buffer 25 um
  away.
* ``flow/dead_cells.tcl`` (commit ``bd22bfe``): the ECO stage removes every
  buffer and inverter that is not on a clock net and whose output reaches
  no pin, again until none is left, and reroutes the nets that fed them.

ECO stage
=========

The stage took 2 h 39 min at 12 threads (peak 39.2 GB). Its log::

  eco: routed layout as read
  worst slack max 15.61
  worst slack min 1.02
  clock_ports: core_clk drives clkport_core_clk (BUFx4_ASAP7_75t_L) at its pin, which drives wire17407/A
  clock_ports: cal_clk drives clkport_cal_clk (BUFx4_ASAP7_75t_L) at its pin, which drives delaybuf_0_cal_clk/A, clkbuf_0_cal_clk/A
  clock_ports: 2 of 2 clock ports given a buffer at the pin
  dead_cells: 175 buffers and inverters that drove nothing removed, by name prefix: place 107 wire 66 rebuffer 2; 121 nets that fed them to route again
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  eco: 2 cells added or resized, 175 removed
  clock_ports: core_clk load clkport_core_clk (BUFx4_ASAP7_75t_L) 2.4 um from the pin
  clock_ports: cal_clk load clkport_cal_clk (BUFx4_ASAP7_75t_L) 1.5 um from the pin
  eco: 2 cells moved, added or resized, 215 nets to reroute
  [ERROR DRT-1231] Pin g_lane\[6\].u_lane/_10704_/CI does not have access point
  eco: attempt 1 stopped at g_lane\[6\].u_lane/_10704_/CI, 152 wires destroyed around it

Where the dead buffers came from: an OpenDB read of route-4's stage
databases finds the 107 ``place*`` buffers first in the global placement's
database, already driving nothing, and each is driven, through buffers, by a
scan flop. Until the chains are stitched, each scan flop's SI takes its own
QN (``flow/scan_swap.tcl``); the placer's timing-driven repair buffered those
nets, and the stitch after global placement then moved every SI to its
chain, which left the buffers that served only SI pins without a load. The
15 ``wire*`` buffers lost their loads at the tree stage, and 51 more
``wire*`` and 2 ``rebuffer*`` buffers fed only dead ones. The flow that
makes them is unchanged (review row H7).

Detailed routing. The router's first attempt ended its first two passes
with 483 and 270 markers and stopped in its third with DRT-1231 at a pin of
a lane adder that the ECO had not touched, the stop that route-1's ECO met
(review row G4). The stage destroyed the wires of the 152 nets around that
cell and ran the router again. That attempt's first pass ended with 21,406
markers, as many as a route of the whole block (route-4: 21,498), so the
stopped router had left the database without its routed wires, and the
second attempt routed the block afresh on route-4's placement and guides:

::

  markers after each pass: 21406 3566 2295 332 273 272 271 269 269 ... 269 (64 passes)
  Viol/Layer          M1     M2
  Metal Spacing       89    180

The 269 markers stayed from the eighth pass to the last. Each lies between
a clock net that carries the tree's non-default rule (double spacing), 125
nets such as ``clknet_0_u_rls/g_state[6].state_clk``, and a VDD or VSS rail
or a clock gate's pin. The sign-off's router check (``routing``: rules, 0
violations) and the kit's deck (``drc``) find none of them: the deck gives no
M2 spacing marker anywhere in the block, and 11 of the 89 M1 markers lie
within 0.3 um of one of the 3,425 stock-rule M1.S.2 markers that the deck
finds over the cells. They are therefore read as breaches of the clock
rule's extra spacing only, which the kit's rules do not require; that the
router could not clear them is listed (review row H8).

The final report (``6_report``, the flow's own extraction) took 10.4 min and
read setup +16.93 ps. The stage's own last report, with placement
parasitics, read setup -56.4 ps and hold -114.4 ps; it times the routed
wires as if unrouted and is no figure of the layout.

Sign-off
========

``make signoff``'s sign-off step, ``signoff run signoff/precoder.toml -D
variant=lvt_eco -j 12 --record``, about 27 minutes::

  SIGNOFF PASS precoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table:: Route-5 against route-4
   :header-rows: 1

   * - Figure
     - Route-4
     - Route-5
   * - setup, worst (func, SS)
     - +15.6 ps
     - +16.9 ps
   * - hold, SS / TT / FF
     - +9.7 / +6.0 / +1.02 ps
     - +9.2 / +5.5 / +0.58 ps
   * - placed cells, cell area
     - 111,673, 13,535 um2
     - 111,500, 13,520 um2
   * - wire, vias
     - 519,436 um, 905,057
     - 517,070 um, 903,725
   * - power at SS, virus window
     - 83.27 mW
     - 83.21 mW
   * - static drop VDD, VSS
     - 1.53%, 1.95%
     - 1.53% (9.64 mV), 1.95% (12.30 mV)
   * - mean register clock arrival at SS, core_clk and cal_clk
     - 432.8, 187.0 ps
     - 448.2, 189.9 ps
   * - port register skew core_clk at SS / TT / FF
     - 29.4 / 22.9 / 19.9 ps
     - 29.1 / 22.6 / 19.5 ps
   * - clock slew at TT
     - 29.1 ps
     - 28.9 ps
   * - DRC judged markers, stock-rule markers
     - 0, 58,236
     - 0, 58,395 (97 windows)

The core_clk buffer adds 15.4 ps to every core_clk register's arrival at SS;
the port budgets count from the mean arrival, so no port path moves with it.
The worst hold path at FF is route-4's, from the weight memory's read
register to a lane accumulator, now at +0.58 ps: the full reroute moved its
clock and data wires, which the stage does not repair once routed.

Worst five setup and hold paths of the sign-off run
(``scripts/path_summary.py``; shift setup counts against the 100 MHz shift
clock)::

  func SS setup
        16.9 ps  u_weight_mem/select_stage3[3]$_SDFF_PP0_ -> g_lane[0].u_lane/g_three.sum_ab[12]$_DFF_P_
        18.9 ps  g_lane[6].u_lane/g_three.k2_high[6]$_DFF_P_ -> g_lane[6].u_lane/accumulator_imag[31]$_DFFE_PP_
        20.2 ps  u_weight_mem/select_stage3[3]$_SDFF_PP0_ -> g_lane[7].u_lane/g_three.sum_ab[12]$_DFF_P_
        22.6 ps  g_lane[6].u_lane/g_three.k1_high[5]$_DFF_P_ -> g_lane[6].u_lane/accumulator_real[30]$_DFFE_PP_
        22.6 ps  g_lane[6].u_lane/g_three.k2_high[6]$_DFF_P_ -> g_lane[6].u_lane/accumulator_imag[27]$_DFFE_PP_
  func SS hold
         9.2 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
        17.5 ps  scan_in[13] -> g_lane[2].u_lane/g_three.k1_low[19]$_DFF_P_
        27.9 ps  scan_in[9] -> u_weight_mem/g_bank[2].read_low_data[7]$_DFF_P_
        29.1 ps  scan_in[6] -> u_weight_mem/g_bank[1].read_low_data[12]$_DFF_P_
        32.4 ps  u_weight_mem/g_bank[4].read_high_data[94]$_DFF_P_ -> g_lane[5].u_lane/g_three.k3_low[3]$_DFF_P_
  func FF setup
       277.0 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
       277.2 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
       278.8 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
       287.3 ps  antenna_tready -> u_output/g_entry[2].u_entry_gate/u_icg
       292.2 ps  antenna_tready -> u_output/entry_count[2]$_SDFF_PP0_
  func FF hold
         0.6 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
         7.2 ps  layer_tdata[6] -> u_input/skid_data[6]$_DFFE_PP_
         7.5 ps  weight_tvalid -> u_weight_write/beat_end$_SDFF_PP0_
         8.3 ps  u_rls/s14_p[15]$_SDFF_PN0_ -> u_rls/g_state[3].p_register[15]$_DFF_P_
         8.5 ps  u_weight_write/assembly_last[42]$_DFFE_PP_ -> u_weight_write/wr_word[189]$_DFFE_PP_
  shift SS setup
      5115.8 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5173.7 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5190.1 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
      5191.9 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
      5193.3 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
  shift SS hold
         9.2 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
        17.5 ps  scan_in[13] -> g_lane[2].u_lane/g_three.k1_low[19]$_DFF_P_
        27.9 ps  scan_in[9] -> u_weight_mem/g_bank[2].read_low_data[7]$_DFF_P_
        29.1 ps  scan_in[6] -> u_weight_mem/g_bank[1].read_low_data[12]$_DFF_P_
        32.4 ps  u_weight_mem/g_bank[4].read_high_data[94]$_DFF_P_ -> g_lane[5].u_lane/g_three.k3_low[3]$_DFF_P_
  shift FF setup
      5381.4 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5424.3 ps  weight_tvalid -> u_weight_write/words_open[1]$_SDFF_PP0_
      5425.8 ps  antenna_tready -> u_sequencer/reserved[2]$_SDFF_PP0_
      5426.0 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
      5427.7 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
  shift FF hold
         0.6 ps  u_weight_mem/g_bank[4].read_low_data[20]$_DFF_P_ -> g_lane[2].u_lane/accumulator_real[11]$_DFFE_PP_
         7.2 ps  layer_tdata[6] -> u_input/skid_data[6]$_DFFE_PP_
         7.5 ps  weight_tvalid -> u_weight_write/beat_end$_SDFF_PP0_
         8.3 ps  u_rls/s14_p[15]$_SDFF_PN0_ -> u_rls/g_state[3].p_register[15]$_DFF_P_
         8.5 ps  u_weight_write/assembly_last[42]$_DFFE_PP_ -> u_weight_write/wr_word[189]$_DFFE_PP_

Clock summary (``clocks`` check, functional mode): slew at TT 28.9 ps
(``u_weight_write/partial_even[16]``) against 60 ps on 9,615 pins; port skew
of core_clk 29.1 ps at SS, 22.6 at TT and 19.5 at FF
(``u_weight_write/beat_data[16]``) against 58.8 ps, 0 of 427 registers over;
port skew of cal_clk 4.3, 1.7 and 2.3 ps against 101.7 ps; mean register
clock arrival of core_clk 448.2 ps at SS, 344.6 ps at TT and 286.4 ps at FF,
of cal_clk 189.9, 141.9 and 114.9 ps. Congestion is route-4's: the ECO does
not run the global router over the block, and its reroute kept route-4's
guides.

Project checks
==============

``scripts/signoff_checks.sh lvt_eco 12`` in the same run::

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

The scan shift simulation traced the same 16 chains as in route-4 (9,615
flops, chains 0 to 14 of 626 to 639 flops, chain 15 of 129) and shifted 256
bits through each without a mismatch. The virus activity annotated 361,452
of the netlist's 361,452 pins.

The power ratio step ran with ``--reuse`` in the copied build folder, and so
took the sustained run's activity that route-4 had left there, while the
gate-level build and the virus activity were made afresh by the views. The
stale file was moved aside and the step run again with the same command,
which simulated the sustained run on route-5's netlist (141 s); it gave the
same split to the last digit: switching 11.210 against 6.876 mW (1.630),
internal 14.616 against 9.810 (1.490), clock tree 8.702 against 6.641
(1.310), leakage 0.795 against 0.930 (0.855), standard cells 35.323 against
24.257 mW, ratio 1.456 (at least 1.15).

Views read-back check
=====================

With the port nets reduced to stubs, the SS model's port slack agrees with
flat timing on every capture stream check. Model minus flat slack, no
derates, ``scripts/check_views.py`` on the views of this database::

  capture_tdata[*]    input hold       64       0.5 to      0.7    (route-4: -2.0 to -1.8)
  capture_tdata[*]    input setup      64       0.3 to      0.5    (route-4: +5.4 to +5.7)
  plain: 280 port checks differ by more than 5 ps: 280 from the model limits, 0 outside them
  PASS  model against flat slack, no derates, within 5 ps: 616 of 896 within; the rest are the model limits

The 280 are the output hold checks that the model's late clock-to-output
arcs bound and the bounded setup checks of paths under a max delay or false
path, as in route-4.
