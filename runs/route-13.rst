===================================================================
Run route-13: the clock slew repair reads every pin before it edits
===================================================================

Run route-13 signs off the layout of trial rep-1: the clock tree of commit
``826de59`` built on the placement of commit ``1169b8b``, routed, and given
its ECO stage and sign-off at commit ``8c8bc9e``.

- Synthesis, floorplan and placement (trial base-1): one ``make cts
  THREADS=8`` in a fresh clone of ``1169b8b`` with ``build/`` a link to a new, empty folder
  (04:43 to 05:41; placement written at 05:10). The stages up to placement
  have the same inputs at ``826de59``: the commits after ``1169b8b`` change
  the bench, a new bench and its fault case, the CI script, the Makefile's
  bench target, the sign-off configuration's extra bench and, in the flow,
  only ``flow/clock_leaves.tcl``, ``flow/port_balance.tcl`` and
  ``flow/post_cts.tcl``, which the tree stage and the stage before global
  routing read.
- Trial rep-1: a fresh clone of ``0461031`` with those three flow files as
  committed in ``826de59``, the synthesis, floorplan and placement results
  copied in, then ``make do-cts THREADS=6`` (27 min 23 s),
  ``make do-5_1_grt THREADS=6`` (58 min), ``make do-5_2_route do-5_3_fillcell
  do-5_route do-5_route.sdc THREADS=12`` (detailed routing 54 min 42 s) and
  ``make do-finish do-gds THREADS=12``, from 05:46 to 08:15:13.
- The clone was then brought to ``8c8bc9e`` (flow files equal to
  ``826de59`` but for comments) and ran ``make bumps``, ``make eco`` and
  ``make signoff-run RECORD=1 RELEASE=1 THREADS=12`` on that routed layout,
  from 08:15:17 to 09:49:18.

Route-13 is not one ``make signoff`` from an empty folder: its layout was
built stage by stage in a trial folder, with the placement of another
clone. Nothing in a clone changed while a stage ran.

The fault mended
================

``make clock-slew`` failed on route-12 (5 of 12,589 clock-path pins over the
constraints' 100 ps, up to 113.9 ps at FF): the inputs of the level-4
buffers of ``u_weight_mem/wdata_clk``'s subtree and of a split leaf buffer.

Cause, read on the tree stage database of trial base-1, the build of
``1169b8b`` to the tree stage named above (SS, placement
parasitics, the clock wire estimated on M5 as the flow does): that net's
loads (``clknet_2_2_0_u_weight_mem/wdata_clk``, the four level-4 buffers
and split leaf buffers) read 103 to 115 ps at the end of the tree stage, yet the slew repair
(``repeat_long_clock_inputs``, aim 65 ps) had passed over them. Any edit of
the netlist drops the estimated parasitics, and the repair read the pins
after its first repeater of a round without their wires:
``clkbuf_4_11__f_u_weight_mem/wdata_clk/A`` read 114.6 ps before a round,
28.9 ps after it had put 9 repeaters elsewhere, and 113.9 ps once estimated
again. Its three rounds left 58 clock pins over 65 ps at the end of the tree
stage, 20 of them over 100 ps. The gate and macro buffers, hung on taps up
to 160 um away after the repair, were among them (``macro_clkbuf_8/A`` at
231.0 ps); the repair before routing caught the worst of them and read the
rest the same way. The port balance's slew guard read its nets after its own
edits in the same way.

Mends (commit ``826de59``):

- Each round of the repair reads every clock pin first and repeats them
  after; rounds go on until one finds no pin over the aim, up to six, and
  any pins left over are listed.
- The repair runs again at the tree stage after the gate and macro loops,
  before the port balance, so that the balance and the gate loop before
  routing work on the repaired tree.
- The port balance's slew guard reads every net before it takes any new
  leaf buffer out.

On the same placement, trial rep-1's tree stage put 104 repeaters in 4 rounds
after the leaf pass and 54 in 3 rounds after the gate and macro loops, and
ended with no clock pin over 65 ps (worst 64.5 ps,
``u_capture/u_buffer/u_macro/rclk``). Before global routing the repair found
none after the leaf pass and put one repeater after the port balance; none
was left over.

A trial that ran the repair inside each round of the gate and macro loops
(rep-2) was stopped in its tree stage: the loop's reads swung by up to
190 ps between rounds (``u_weight_mem/g_bank[0].u_read_gate`` at -192.2 ps
in its fourth round), and it was not committed.

Stages and sign-off
===================

Global route: setup repair to +24.613 ps against its 25 ps margin (996
buffers, 1,680 cells resized), hold repair to +15.015 ps with 1,589 hold
buffers at 1,035 endpoints; no overflow. Detailed routing ended with 0
markers. The ECO stage read the routed layout at setup +40.24 ps and hold
+3.07 ps, hung no macro clock pin again, repaired 30 hold endpoints to
+10.049 ps and rerouted 2,165 nets, routed at its first attempt.

Recorded run (``signoff run signoff/precoder.toml -D variant=lvt_eco -j 12
--record``)::

  SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release run (``--release``)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS precoder: 30 passed; not applicable: frozen, antenna, levels, faults

Project checks: 5 of 5 beside the sign-off and 5 of 5 after it, ``make
clock-slew`` among them; ``make signoff-run`` ended with status 0 at
09:49:18.

``make clock-slew``::

  clock-slew: PASS func SS: 12729 clock-path pins within 100 ps, worst 73.3 ps at u_capture/u_buffer/u_macro/rclk
  clock-slew: PASS func TT: 12729 clock-path pins within 100 ps, worst 70.1 ps at clkleaf_split_115708/A
  clock-slew: PASS func FF: 12729 clock-path pins within 100 ps, worst 72.9 ps at clkleaf_split_115708/A

and the same in shift mode.

.. list-table:: Sign-off figures, route-13 against route-12
   :header-rows: 1

   * - Figure
     - Route-13
     - Route-12
   * - setup, func, SS
     - +39.8 ps (lane 6, ``g_three.k3_high[0]`` to ``accumulator_real[30]``)
     - +34.0 ps
   * - hold, func, SS / TT / FF
     - +9.8 / +21.1 / +10.3 ps
     - +29.4 / +19.3 / +7.7 ps
   * - core_clk insertion at the port registers, SS / TT / FF
     - 410.1 / 312.2 / 257.4 ps
     - 345.7 / 266.9 / 222.5 ps
   * - core_clk port register skew, func, SS / TT / FF (limit 58.8)
     - 19.9 / 21.9 / 22.9 ps
     - 52.8 / 40.2 / 33.6 ps
   * - gated subtrees about the free registers, SS (``make clock-report``)
     - -37.2 to +29.1 ps
     - -31.3 to +56.6 ps
   * - neighbouring leaves, largest difference, SS
     - 110.2 ps
     - 146.6 ps
   * - clock slew at TT (limit 60)
     - 24.4 ps
     - 22.9 ps
   * - clock-path slew, worst pin SS / TT / FF (limit 100)
     - 73.3 / 70.1 / 72.9 ps, none over
     - 106.5 / 107.6 / 113.9 ps, 5 pins over
   * - hold cells (``make hold-report``)
     - 4,935 (1,827 launched by a macro)
     - 3,982
   * - placed cells / cell area
     - 111,433 / 13,619 um2
     - 110,338 / 13,526 um2
   * - SLVT share
     - 3.01%
     - 3.45%
   * - power / clock tree
     - 84.48 / 9.81 mW
     - 84.15 / 9.51 mW
   * - IR drop VDD / VSS
     - 1.54% / 1.97%
     - 1.54% / 1.97%
   * - virus against sustained power
     - 1.441
     - 1.444

Not run or not compared
=======================

- A clean ``make signoff`` of main was not run; route-13's layout comes
  from trial rep-1.
- The cause of the larger hold cell count and insertion was not read
  beyond the counts above.
