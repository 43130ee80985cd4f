=============================================
Run route-9: release 1.4 from an empty folder
=============================================

Run route-9 is the clean build of release 1.4: one ``make signoff RECORD=1
RELEASE=1 THREADS=12`` in a fresh clone of main at commit ``55eff70``
beside the locked files, with ``build/`` a link to a new, empty folder,
started at 19:02:02. Nothing in the clone changed while it ran. Beside it ran
trials clone-1 and margin-1 (3 threads to the tree stage, then margin-1's
global route at 2 threads beside route-9's detailed route).

Against route-8 (release 1.3) the inputs change in four places:

- RTL (commit ``683da7a``): ``antenna_tready`` selects the output FIFO's
  occupancy (now a thermometer code) and the sequencer's reserve count at
  their last logic level (specification, section 3.3; no added latency).
- Tree stage (commit ``42dbb34``, ``flow/launch_flops.tcl``): launch flops
  with a QN setup slack under 30 ps and at least 32 loads behind buffers are
  listed once and sized from SDFHx1 to SDFHx4 before the stage's repair.
- Placement (commits ``42dbb34`` and ``55eff70``): the 432 port buffers of
  the data ports are LOCKED and dont_touch once at their pins; the 32 scan
  port buffers stay free.
- ECO stage (commit ``42dbb34``): hold margin 5 ps (was 8), and with nothing
  to edit the routed variant's final outputs are taken.

First start
===========

The first start, at commit ``42dbb34`` (18:02:53), stopped in the tree stage
at 18:51:04: ``[ERROR ODB-0369] Attempt to connect iterm of dont_touch
instance scan_out_buffer_0``. The scan stitch (``flow/scan_order.tcl``)
connects each scan_out buffer's input to its chain's new last flop, and the
placement stage had set all 464 port buffers dont_touch. Commit ``55eff70``
leaves the 32 scan port buffers free, and route-9 started again from an
empty folder in a new clone. The two starts wrote the same synthesis
netlist and the same synthesis, floorplan, global placement and resizing
databases byte for byte (sha1 ``008ed707`` for ``1_2_yosys.v``, ``87e891be``
for ``2_floorplan.odb``, ``50fdd3a2`` for ``3_4_place_resized.odb``), and the
first start's placement with the scan port buffers freed by an OpenDB edit
(the trials' starting point) has the sha1 of route-9's ``3_place.odb``
(``b494ffea``). The tree databases of two builds were not compared in this
release: both trials change the tree stage.

Stages
======

.. list-table:: Stage times of run route-9 (12 threads), against route-8
   :header-rows: 1

   * - Stage
     - Route-9
     - Route-8
   * - synthesis
     - 4 min 57 s
     - 5 min 18 s
   * - floorplan, macros, taps, grid
     - 4 min 2 s
     - 4 min 56 s
   * - global placement (with the pin step)
     - 9 min 43 s
     - 13 min 21 s
   * - resizing
     - 4 min 17 s
     - 4 min 44 s
   * - detailed placement, port cells, setup repair
     - 13 min 57 s
     - 18 min 58 s
   * - tree stage
     - 20 min 48 s
     - 23 min 29 s
   * - global route
     - 35 min 32 s
     - 55 min 39 s
   * - detailed route
     - 66 min 45 s
     - 72 min 5 s
   * - fill, final report, GDS
     - 9 min 29 s
     - 12 min 36 s
   * - ECO stage, with its routing, final report and GDS
     - about 62 min (21:52:00 to about 22:54)
     - 62 min 9 s
   * - sign-off, with the first project checks beside it
     - 35 min (22:54 to 23:29)
     - 30 min 36 s
   * - project checks after the sign-off, beside the release run
     - about 18 min (23:29 to about 23:47)
     - 11 min 43 s
   * - release run, beside the checks after the sign-off
     - about 37 min (23:29 to 00:06:04)
     - 30 min 26 s
   * - from the empty folder to the last check
     - 5 h 4 min (19:02:02 to 00:06:04)
     - 5 h 42 min

The tree stage's one scan stitch took 9,615 flops in 946 leaf runs and
removed 79 idle buffers (route-8: 965 runs, 79), as review row M4 asks.
The tree stage sized 87 launch flops to SDFHx4 (the final netlist holds 93
SDFHx4 flops) and ended at setup -4.71 ps and hold +14.48 ps before global
route. Global route repaired setup to +0.007 ps (340 buffers, 769 cells
resized, 500 pin swaps; route-8: 531 buffers) and hold to +15.000 ps at 625
endpoints with 302 hold buffers (route-8: 373), without overflow. Detailed
routing's markers after each pass were 21,840, 3,265, 2,428, 37, 5, 5 and 0.

ECO stage
=========

The ECO stage read the routed layout at setup +22.51 ps and hold -5.43 ps
(both corners loaded), kept both clock port buffers (2.0 and 1.4 um from
their pins) and every port buffer (0 moved; 464 within 10 um), found no
setup violation, and repaired 42 hold endpoints under its 5 ps margin, all
on the write data pins of one macro, ``u_weight_mem/g_bank[1].u_high``
(``wd_in``), with 40 hold buffers, ending at +5.146 ps. It rerouted 1,965
nets (22 split on their own pin at a gcell edge) and routed at its first
attempt (1,022, 320, 321, 13, 2, 2 and 0 markers)::

  42 cells changed, 0 removed, 1965 nets rerouted; routed at attempt 1

So the stage still edits a clean build, and took about 62 min. The port
cells are answered (review row C13): none drifted. The edits came from the
macro's clock: its write data paths read -5.43 ps of hold at FF, and after
the reroute the worst of them stands at +1.80 ps at FF alone (below), so the
ECO stage's 5 ps margin, measured on route-8 where nothing was rerouted, did
not cover the reroute of its own repair (review row R2).

Setup at its causes
===================

Run route-8's five worst setup paths at SS (func) were read before anything
was changed; each change below names the path that it answers.

Bank select (review row C14). ``u_weight_mem/select_stage3[3]`` is an
SDFHx1 whose QN took 111 ps at 115 ps of slew into a three-level buffer
tree of 193 loads (229 ps), clocked 49 ps after the lane registers. Two
fixes were open: sizing such launch flops, or one select register per lane
(or lane pair) in the RTL. Sizing was chosen. It acts on the cause that the
path shows, the flop's drive (trial launch-1 raised the path from +2.5 to
+66.8 ps on its routed layout), applies to every flop of the same shape
without a change to the RTL, the scan chains or the equivalence proofs, and
keeps the buffer tree that gives these paths their hold (review row M3: a
copy beside its lane would lose most of the 229.5 ps tree, and with it the
19 to 45 ps of hold of 193 endpoints). Per-lane copies would also have to
sit in the lane's own module to survive ``opt_merge``. The step
(``flow/launch_flops.tcl``, commit ``42dbb34``) lists every SDFHx1 whose QN
setup slack is under 30 ps and which feeds at least 32 loads through
buffers, on one timing of the placed tree, then sizes the list to SDFHx4
ahead of the tree stage's repair. No select copy exists, so the synthesized
netlist holds none.

Antenna stream's ready. ``antenna_tready -> u_output/entry_count[2]``
(+15.8 ps at SS; at FF the port began all five worst paths) went from the
port's buffer through two hold buffers, the load term (OR2, NAND2, OAI21)
and a three-bit up/down count (two half adders, a full adder, two XNORs, an
AND) to the register. The RTL change of commit ``683da7a`` holds the
output FIFO's occupancy as a thermometer code whose next value for a loaded
and a waiting antenna register is formed from registers, and the sequencer's
reserve count's next value with and without a returned place likewise; the
ready input selects at the last level. No latency is added (specification,
section 3.3); the locked bench, coverage and mutants passed on the changed
RTL before the run (signoff ``--only lock,design,bench,coverage,mutants``),
and the four-state bad case was moved to the new register.

RLS divider. ``u_rls/divide_remainder[66] -> [55]`` (+21.0 ps) and
``-> [64]`` (+23.7 ps), read in the flow's extracted view of route-8's final
database at SS: two chained carry chains of the restoring step (HAxp5 and
OA21 ripple, 19 cells), then the step's select, a BUFx2 (``place11581``, a
placement repair buffer) driving 18 loads at 68 ps of slew (51.5 ps), whose
slow edge makes the next OA211 take 90.9 ps. The clock costs the path
11.3 ps net (launch 464.7 ps late, capture 397.4 ps early plus 56.0 ps of
common path). The cause is the select's drive, not the logic depth, and the
flow's setup repair stops at 0 ps (``SETUP_SLACK_MARGIN = 0``), so nothing
asks it to upsize that buffer at +21 ps. Trial margin-1 (below) measures a
30 ps repair margin; it is not in this release.

Clock tree
==========

``make clock-report`` on the recorded sign-off's layout and SPEFs:

.. list-table:: Clock tree, route-8 against route-9 (SS unless named)
   :header-rows: 1

   * - Figure
     - Route-8
     - Route-9
   * - core_clk buffers (root and branch, leaf), area
     - 282 + 975, 549.5 um2
     - 291 + 955, 544.7 um2
   * - dummy loads and buffers with no load
     - 359, 47.8 um2
     - 289, 39.4 um2
   * - mean register arrival (midway), SS / TT / FF
     - 427.8 / 330.9 / 276.2 ps
     - 413.5 / 320.8 / 268.3 ps
   * - macro clock pins, mean (late, SS)
     - 345.7 ps
     - 376.4 ps
   * - gated subtree means about the free registers', SS
     - -17.8 to +74.3 ps
     - -67.0 (``g_lane[7]``) to +35.1 ps (``g_lane[2]``)
   * - worst difference between leaves within 30 um, SS
     - 126.8 ps
     - 103.5 ps
   * - worst clock pin slew, SS / TT / FF; clock pins over 100 ps
     - 84.3 / 84.4 / 88.6 ps; 0
     - 96.7 / 94.6 / 96.1 ps (``clkbuf_4_2__f_u_weight_mem/wdata_clk/A``); 0
   * - clock power under the virus (power check)
     - 9.85 mW
     - 9.92 mW

The tree of route-9 is route-8's design; what changed in the tree stage is
the launch flop sizing after the stitch. Section 2 of the plan (a shallower
core_clk tree) was read on route-8's layout and tried, and is not in this
release.

Why the tree is deep. The core_clk tree's latency balancing pads every
branch to the deepest gated subtree. On route-8 that is ``u_rls/pipe_clk``,
the RLS pipeline's one clock gate: 2,389 sinks (2,357 registers) over the
whole RLS region, 183 um of mean sink wire, path depth 4 to 5 below the
gate. The gate hangs four BUFx24 delay buffers below the clock port buffer
(``delaybuf_23`` to ``delaybuf_26``), and the register root two further down
(``delaybuf_27``, ``delaybuf_28``), so every register of the block sits
behind the delay chain (review row C10). The other gates have 48 to 331
registers each and subtrees of depth 2 to 3.

Trial clone-1 (``GATE_CLONES=1``, commit ``3aeca0d``, off by default) cut
the pipe gate's registers by location into 8 groups of 294 or 295 and gave 7
of them a clone of the gate, before the gates are placed and before the tree
and the stitch; the gate's enable comes from registers (``rst | in_valid |
|stage_valid``), not from a port (review row M2). From the first run's
placement at 3 threads: the tree builder inserted 17 delay buffers on
core_clk against 30 for the release's tree, every ``pipe_clk`` net had depth
2 to 3 and 30 um of mean sink wire, the deepest net became the free
registers' own (1,569 sinks, depth 4 to 5), and at the first gate check of
the tree stage the free registers arrived at 386.0 ps against 461.3 ps for
the release's tree (SS, placement parasitics). The tree stage's gate tap
step then spread the gated subtrees to -152.6 to +50.7 ps about the free
registers (the release's tree: -69.8 to +23.7 ps), and the stage ended at
setup -3.22 ps and hold -60.95 ps (the release's tree stage: -4.71 and
+14.48 ps). The tap step chooses each gate's tap from the tree as built for
one deep subtree; with the clones it moves gates by up to 150 ps. The trial
was stopped before global route, and the aims of a mean arrival of at most
320 ps and gated subtrees within 25 ps stay open: the tap step has to be
written for a tree without the padding before clones can be signed off.

Sign-off
========

The recorded sign-off run (``signoff run signoff/precoder.toml -D
variant=lvt_eco -j 12 --record``) started at about 22:54 and ended at
23:29, with the project checks that need nothing from it beside it::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record
  0 checks open as pending, 5 passed, 0 failed

The checks after it and the release run (``--release``, SIGNOFF PASS, 30
passed, ``lock`` and ``record`` included) are in ``release-1.4.rst``.

.. list-table:: Run route-9 against route-8 (release 1.3), sign-off figures
   :header-rows: 1

   * - Figure
     - Route-8
     - Route-9
   * - setup, func SS / TT / FF
     - +2.2 / +187.6 / +273.9 ps
     - +22.5 / +191.1 / +274.7 ps
   * - hold, func SS / TT / FF (shift the same)
     - +16.4 / +19.4 / +9.8 ps
     - +20.9 / +14.92 / +1.80 ps
   * - setup, shift SS
     - +5,116.1 ps
     - +5,109.9 ps
   * - core_clk mean register arrival, SS / TT / FF
     - 427.8 / 330.9 / 276.2 ps
     - 413.5 / 320.8 / 268.3 ps
   * - cal_clk mean register arrival, SS / TT / FF
     - 175.0 / 132.9 / 109.3 ps
     - 179.7 / 136.8 / 112.8 ps
   * - core_clk port register skew, SS / TT / FF (limit 58.8 ps)
     - 22.5 / 17.6 / 16.2 ps
     - 21.6 / 17.9 / 16.5 ps
   * - cal_clk port register skew, SS / TT / FF (limit 101.7 ps)
     - 4.4 / 5.8 / 6.7 ps
     - 4.5 / 3.2 / 3.3 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 26.8 ps
     - 23.4 ps
   * - worst slew of the block, SS / FF (limit 320 ps)
     - 275.1 / 253.8 ps
     - 284.4 ps at ``u_weight_write/_26609_/B`` / 262.9 ps
   * - synthesized cells (sign-off size check)
     - 99,508
     - 99,014
   * - placed cells, cell area, utilization
     - 108,612, 13,378 um2, 56.7%
     - 108,843, 13,405 um2, 56.8%
   * - wire length, vias
     - 521,421 um, 893,431
     - 530,975 um, 901,682
   * - virus power at SS, of which clock tree
     - 84.10 mW, 9.85 mW
     - 84.16 mW, 9.92 mW
   * - static IR drop, VDD / VSS (limit 2.4%)
     - 1.53% / 1.96%
     - 1.53% / 1.94%
   * - DRC judged, stock markers, router markers, LVS
     - 0, 58,255, 0, clean
     - 0, 58,451, 0, clean

Setup, by the flow's own timing of the ECO stage's output at SS alone
(``CORNERS=slow``, the routed SPEF; the same worst slack as sign-off):
endpoints under +25 ps fell from 5 to 3, under +50 ps from 204 to 161. Of
the worst 50 endpoints, route-8 had 43 in the lanes, 5 in ``u_rls`` and 2
in ``u_output``; route-9 has 48 in the lanes (accumulator bits 21 to 31)
and 2 in ``u_rls`` (``divide_remainder[44]`` and ``[45]``, +33.7 and
+34.5 ps). The five select flops stayed SDFHx1 in route-9 (their QN slack
at the tree stage was over 30 ps) and read +88.9 to +115.4 ps of setup at
their outputs, and +16.5 to +51.9 ps of hold at FF alone. The worst 20
endpoints at SS, route-8 then route-9::

  route-8: 2.2 g_lane[4] sum_ab[12]; 15.8 u_output/entry_count[2];
           21.0 u_rls/divide_remainder[55]; 23.7 divide_remainder[64];
           24.7 g_lane[2] sum_ab[12]; then 25.1 to 28.7 in lane accumulators
           and u_rls/s14_ghi_middle[5] (27.4)
  route-9: 22.5 g_lane[0] accumulator_imag[30]; 22.6 g_lane[4]
           accumulator_real[29]; 24.9 g_lane[3] accumulator_real[28];
           25.3 to 30.5 ps, all lane accumulators (accumulator_real and
           accumulator_imag bits 21 to 31 of lanes 0 to 6)

The worst five paths of each check, from ``scripts/path_summary.py`` on the
sign-off's timing reports::

  func SS setup
        22.5 ps  g_lane[0].u_lane/g_three.k1_high[2]$_DFF_P_ -> g_lane[0].u_lane/accumulator_imag[30]$_DFFE_PP_
        22.6 ps  g_lane[4].u_lane/g_three.k1_high[1]$_DFF_P_ -> g_lane[4].u_lane/accumulator_real[29]$_DFFE_PP_
        24.9 ps  g_lane[3].u_lane/g_three.k3_high[0]$_DFF_P_ -> g_lane[3].u_lane/accumulator_real[28]$_DFFE_PP_
        25.3 ps  g_lane[0].u_lane/g_three.k1_high[2]$_DFF_P_ -> g_lane[0].u_lane/accumulator_imag[31]$_DFFE_PP_
        25.7 ps  g_lane[4].u_lane/g_three.k1_high[1]$_DFF_P_ -> g_lane[4].u_lane/accumulator_real[31]$_DFFE_PP_
  func SS hold
        20.9 ps  u_rls/divide_quotient[18]$_DFF_P_ -> g_lane[4].u_lane/g_three.sum_cd[13]$_DFF_P_
        21.0 ps  u_rls/divide_hi[0]$_DFF_P_ -> u_rls/g_state[0].p_register[14]$_DFF_P_
        22.9 ps  u_rls/g_state[3].p_register[11]$_DFF_P_ -> g_lane[4].u_lane/out_data[14]$_SDFFCE_PN1P_
        28.0 ps  u_weight_mem/g_bank[2].u_high/u_macro -> u_weight_mem/g_bank[2].read_high_data[44]$_DFF_P_
        28.9 ps  u_weight_mem/g_bank[4].read_high_data[113]$_DFF_P_ -> g_lane[4].u_lane/out_data[3]$_SDFFCE_PN1P_
  func FF setup
       274.7 ps  antenna_tready -> u_output/u_output_gate/u_icg
       279.4 ps  antenna_tready -> u_output/g_entry[2].u_entry_gate/u_icg
       283.8 ps  antenna_tready -> u_output/g_entry[0].u_entry_gate/u_icg
       299.0 ps  antenna_tready -> u_output/g_entry[1].u_entry_gate/u_icg
       301.8 ps  layer_tvalid -> u_input/skid_data[9]$_DFFE_PP_
  func FF hold
         1.8 ps  u_weight_mem/wdata_high[65]$_DFF_P_ -> u_weight_mem/g_bank[1].u_high/u_macro
         4.4 ps  u_weight_mem/wdata_high[31]$_DFF_P_ -> u_weight_mem/g_bank[1].u_high/u_macro
         4.6 ps  u_weight_mem/wdata_high[86]$_DFF_P_ -> u_weight_mem/g_bank[1].u_high/u_macro
         5.3 ps  u_weight_mem/wdata_high[102]$_DFF_P_ -> u_weight_mem/g_bank[1].u_high/u_macro
         5.4 ps  u_weight_mem/wdata_high[5]$_DFF_P_ -> u_weight_mem/g_bank[1].u_high/u_macro
  shift SS setup
      5109.9 ps  u_bist/active$_SDFFE_PP0P_ -> weight_tready
      5122.1 ps  weight_tvalid -> u_weight_write/u_snapshot_gate/u_icg
      5149.4 ps  layer_tvalid -> u_input/skid_data[9]$_DFFE_PP_
      5149.5 ps  layer_tvalid -> u_input/skid_data[6]$_DFFE_PP_
      5150.7 ps  layer_tvalid -> u_input/skid_data[23]$_DFFE_PP_
  shift SS hold
        20.9 ps  u_rls/divide_quotient[18]$_DFF_P_ -> g_lane[4].u_lane/g_three.sum_cd[13]$_DFF_P_
        21.0 ps  u_rls/divide_hi[0]$_DFF_P_ -> u_rls/g_state[0].p_register[14]$_DFF_P_
        22.9 ps  u_rls/g_state[3].p_register[11]$_DFF_P_ -> g_lane[4].u_lane/out_data[14]$_SDFFCE_PN1P_
        28.0 ps  u_weight_mem/g_bank[2].u_high/u_macro -> u_weight_mem/g_bank[2].read_high_data[44]$_DFF_P_
        28.9 ps  u_weight_mem/g_bank[4].read_high_data[113]$_DFF_P_ -> g_lane[4].u_lane/out_data[3]$_SDFFCE_PN1P_
  shift FF setup
      5390.6 ps  layer_tvalid -> u_input/skid_data[9]$_DFFE_PP_
      5390.7 ps  layer_tvalid -> u_input/skid_data[6]$_DFFE_PP_
      5392.0 ps  layer_tvalid -> u_input/skid_data[23]$_DFFE_PP_
      5392.3 ps  layer_tvalid -> u_input/skid_data[17]$_DFFE_PP_
      5392.5 ps  u_bist/active$_SDFFE_PP0P_ -> weight_tready
  shift FF hold
         1.8 ps  u_weight_mem/wdata_high[65]$_DFF_P_ -> u_weight_mem/g_bank[1].u_high/u_macro
         4.4 ps  u_weight_mem/wdata_high[31]$_DFF_P_ -> u_weight_mem/g_bank[1].u_high/u_macro
         4.6 ps  u_weight_mem/wdata_high[86]$_DFF_P_ -> u_weight_mem/g_bank[1].u_high/u_macro
         5.3 ps  u_weight_mem/wdata_high[102]$_DFF_P_ -> u_weight_mem/g_bank[1].u_high/u_macro
         5.4 ps  u_weight_mem/wdata_high[5]$_DFF_P_ -> u_weight_mem/g_bank[1].u_high/u_macro

Clock gate enables
==================

Setup slack at each clock gate's enable (ENA) on the ECO stage's output, in
the flow's own timing with one corner loaded (``CORNERS=slow``, then
``fast``, the routed SPEF); the FF column's worst (+274.7 ps) equals
sign-off's worst FF setup path. Route-9 has no gate clone. ``u_output``'s
gates, whose enables come from ``antenna_tready``, are the tightest at SS
(+41.1 to +84.2 ps; route-8's output gate read +34.5 ps at SS in the flow's
timing with both corners loaded),
then the snapshot gate (+93.2 ps) and the RLS pipeline gate (+132.0 ps), whose
enable comes from registers (review row M2).

.. list-table:: Enable setup slack of every clock gate, route-9 (ps)
   :header-rows: 1

   * - Gate
     - SS
     - FF
   * - ``g_lane[0].u_lane/u_lane_gate/u_icg``
     - +494.0
     - +777.0
   * - ``g_lane[1].u_lane/u_lane_gate/u_icg``
     - +544.5
     - +813.1
   * - ``g_lane[2].u_lane/u_lane_gate/u_icg``
     - +356.5
     - +637.5
   * - ``g_lane[3].u_lane/u_lane_gate/u_icg``
     - +480.0
     - +750.3
   * - ``g_lane[4].u_lane/u_lane_gate/u_icg``
     - +351.0
     - +684.5
   * - ``g_lane[5].u_lane/u_lane_gate/u_icg``
     - +367.3
     - +670.2
   * - ``g_lane[6].u_lane/u_lane_gate/u_icg``
     - +312.6
     - +656.2
   * - ``g_lane[7].u_lane/u_lane_gate/u_icg``
     - +310.1
     - +636.1
   * - ``u_bist/u_bist_gate/u_icg``
     - +360.3
     - +689.7
   * - ``u_capture/u_read_gate/u_icg``
     - +716.2
     - +934.2
   * - ``u_capture/u_wdata_gate/u_icg``
     - +697.6
     - +921.7
   * - ``u_output/g_entry[0].u_entry_gate/u_icg``
     - +70.5
     - +283.8
   * - ``u_output/g_entry[1].u_entry_gate/u_icg``
     - +84.2
     - +299.0
   * - ``u_output/g_entry[2].u_entry_gate/u_icg``
     - +45.2
     - +279.4
   * - ``u_output/u_output_gate/u_icg``
     - +41.1
     - +274.7
   * - ``u_rls/g_state[0].u_state_gate/u_icg``
     - +356.4
     - +648.6
   * - ``u_rls/g_state[1].u_state_gate/u_icg``
     - +318.3
     - +631.8
   * - ``u_rls/g_state[2].u_state_gate/u_icg``
     - +324.4
     - +637.1
   * - ``u_rls/g_state[3].u_state_gate/u_icg``
     - +287.6
     - +616.0
   * - ``u_rls/g_state[4].u_state_gate/u_icg``
     - +332.9
     - +648.1
   * - ``u_rls/g_state[5].u_state_gate/u_icg``
     - +277.4
     - +617.7
   * - ``u_rls/g_state[6].u_state_gate/u_icg``
     - +293.3
     - +620.0
   * - ``u_rls/g_state[7].u_state_gate/u_icg``
     - +327.5
     - +634.8
   * - ``u_rls/u_pipe_gate/u_icg``
     - +132.0
     - +569.9
   * - ``u_weight_mem/g_bank[0].u_read_gate/u_icg``
     - +752.9
     - +925.9
   * - ``u_weight_mem/g_bank[1].u_read_gate/u_icg``
     - +743.1
     - +920.6
   * - ``u_weight_mem/g_bank[2].u_read_gate/u_icg``
     - +723.5
     - +922.2
   * - ``u_weight_mem/g_bank[3].u_read_gate/u_icg``
     - +701.8
     - +914.5
   * - ``u_weight_mem/g_bank[4].u_read_gate/u_icg``
     - +676.7
     - +884.4
   * - ``u_weight_mem/u_wdata_gate/u_icg``
     - +425.8
     - +758.0
   * - ``u_weight_write/u_snapshot_gate/u_icg``
     - +93.2
     - +372.9

Setup margin trial
==================

Trial margin-1 ran route-9's tree stage and global route on route-9's
placement (the same sha1) with ``SETUP_SLACK_MARGIN=30``. The tree stage
ended at setup +24.03 ps and hold +14.32 ps (route-9: -4.71 and +14.48 ps),
and global route's setup repair at +28.513 ps (route-9: +0.007 ps) with
1,694 cells resized (route-9: 769), 261 buffers inserted (340), 383 pin
swaps (500) and +0.1% area; hold repair then ended at +15.016 ps with 259
hold buffers (302), without overflow. It was not routed. Its first global
route was ended by hand together with clone-1's (both ran in one process
group), and it was started again beside route-9's detailed routing at 2
threads (62.9 min).

Hold cells
==========

``make hold-report`` on the ECO stage's output counts 4,059 hold cells
(route-8: 2,611): 709 on macro inputs (route-8: 1), 650 of them on write
data (508 on the 256x128 macros) and 27 on the capture buffer's read
address; 95 on same-leaf and 855 on other-leaf scan hops (81 and 903); 513
behind port inputs (438), 360 of them on ``weight_tdata``; and 1,887 on
other functional paths. The macros' clocks arrive at 376.4 ps at SS
against route-8's 345.7 ps, while the registers' mean fell from 459.1 to
443.9 ps (late): the tree stage's macro taps were clocked -57.8 to +45.0 ps
about their aims (the stage's last check), and hold repair filled the write
data paths of the macros clocked late.

Layout
======

The picture below is the signed-off database of run route-9, drawn by
``make picture-routed VARIANT=lvt_eco`` (``scripts/picture.py`` on the ECO
stage's DEF; generated, ``doc/img/precoder_routed.png``).

.. image:: ../doc/img/precoder_routed.png
   :width: 600
