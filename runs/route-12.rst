===================================================================
Run route-12: the register root cut, macro taps and one-pin buffers
===================================================================

Run route-12 is the clean build of the tree changes after run route-11: one
``make signoff RECORD=1 RELEASE=1 THREADS=12`` in a fresh clone of main at
commit ``105a691`` beside the locked files, with ``build/`` a link to a new,
empty folder, started at 18:32:52. Nothing in the clone changed while it
ran.

Against route-11 the inputs change in the tree stage, the stage before global
routing, the global route stage's setup repair and the ECO stage's hold
margin, and nowhere else (``git diff --stat 0b46ab3 105a691 -- flow`` lists
``flow/clock_taps.tcl`` (new), ``flow/post_cts.tcl``, ``flow/clock_leaves.tcl``,
``flow/pre_route.tcl``, ``flow/hold_guard.tcl`` and ``flow/eco.tcl``; RTL,
constraints, testbench and locked files are as at route-11):

- Register tree root (``flow/post_cts.tcl``, ``choose_register_cut``): the
  number of delay buffers bypassed ahead of ``clkport_core_clk_net_regs`` is
  read off the netlist at hand, just before the gates are re-tapped. Each
  cut is set and the tree read at it (SS, placement parasitics); a cut is a
  candidate while every gate more than 15 ps off the free registers still
  has a tap that the gate loop's first round would take (within 160 um, the
  tap model's prediction no later than 10 ps past the arrival its clock pin
  then needs). The gate loop then confirms the largest candidate: a gate
  that ends the loop late on its own net gives one buffer back, and the loop
  runs again.
- Gate loop (``flow/clock_taps.tcl``, ``retap_gates``): taps within 80 um, or
  160 um for a gate that none nearer serves; nets below a macro or gate
  buffer are no taps. A gate that already has a buffer of its own has that
  buffer moved. The loop runs at the tree stage, again after the macro taps,
  and again before global routing after the leaf pass.
- Macro taps (``flow/post_cts.tcl``): after the gate loop each macro's aim
  is read again from its launch registers and its tap chosen in a closed
  loop, four rounds at most, each macro read back after every round and the
  best tap kept.
- One-pin clock buffers: the gate and macro buffers and the clock repeaters
  are BUFx12 (BUFx24 before).
- Split leaves (``flow/clock_leaves.tcl``, ``split_parent``): a bin's new
  leaf buffer hangs on its parent or on the parent's sibling whose driver is
  nearest the bin, among those within 10 ps of the parent's arrival.
- Global route's setup repair works to a margin of 25 ps
  (``::setup_repair_margin`` in ``flow/pre_route.tcl``, read by the repair
  wrapper in ``flow/hold_guard.tcl`` for the setup repair only); the tree
  stage's repair keeps 0 ps.
- The ECO stage's hold margin is 10 ps (5 ps before).

What route-11 left, and the causes mended
=========================================

Route-11's sign-off stayed behind the figures stated before it on setup
(+11.8 ps against release 1.4's +22.5), neighbouring leaves (144.0 ps against
103.5), clock power (10.21 mW against 9.92), FF hold (+0.6 ps against
route-10's +4.8) and hold cells (4,651 against route-10's 3,920), and its
register root cut was fixed at two buffers. Its own reports give these
causes, each mended at the stage named:

- Setup: the setup repair stops at a margin of 0 ps, so the last
  picoseconds of the worst logic path (1,097 ps inside lane 6's accumulator)
  are whatever the repair left. Global route's setup repair now works to
  25 ps, the setup aim (review row R4); trial margin-1 of release 1.4 had
  reached +28.5 ps there with a 30 ps margin.
- Neighbouring leaves: a split leaf of lane 0 (``clkleaf_split_111257_net``,
  6 registers, 524.6 ps) hung on its parent 100 um away, behind three
  repeaters in series that the slew repair put on that wire. A split bin's
  buffer now hangs on the parent or the parent's sibling nearest the bin
  (``split_parent``), and the gate loop runs again after the leaf pass before
  routing, so the gated subtrees that the leaf pass moves are brought back.
- Clock power: 71% of route-11's 10.21 mW clock figure is the internal power
  of BUFx24 cells, about 5 uW each at full core_clk activity whatever their
  load (sign-off's own instance table). 226 of them drive a single pin (gate
  and macro tap buffers, repeaters, single-flop leaves); as BUFx12 the same
  layout reads 9.54 mW (read on route-11's database with the cells swapped,
  not re-timed). The gate and macro buffers and the repeaters are BUFx12.
- FF hold and hold cells: the macro clock taps were chosen by the delay
  model in two open rounds, which left the macros -86.3 to +75.7 ps about
  their aims, and 1,330 hold cells on macro pins. They are now chosen in a
  closed loop after the gates, as the gates' taps are. The ECO stage held
  hold to +5 ps in a view that cannot see its own reroute, which then took
  4.5 ps off the worst pin; its margin is now 10 ps.
- Register root cut: fixed at two buffers, which on release 1.4's netlist
  and placement left u_output's four gates without a tap (trial tap-3). The
  count is now read off the netlist at hand and confirmed by the gate loop
  (``choose_register_cut``).

Trials
======

Each trial ran the tree stage of a form of the new flow on a copy of a
placement database, from the same starting point as a build, at 6 threads
(grt-1 at 4 and 3). Figures are the flow's own at SS with placement
parasitics. Trial tap-3 of run route-11 is the test that fails before the
mend: route-11's fixed cut of two on release 1.4's netlist and placement
left u_output's four gates with no tap within 80 um, up to 49.0 ps late
(``route-11.rst``, Trials).

.. list-table:: Tree stage trials
   :header-rows: 1

   * - Trial
     - Flow and placement
     - Register root cut
     - Gates and macros
     - Stage end
   * - cut-1
     - first form (cut bound without the gate buffer's delay, taps within
       80 um, BUFx12, split leaves on siblings); route-11's placement
     - candidate 3 of 7; given back to 2 (``g_lane[7]`` +112.2 ps and
       ``u_output/u_output_gate`` late on their own nets), then to 1
       (``g_lane[7]`` +93.0 ps); 1 confirmed
     - a macro tap loop read ``u_capture``'s read clock at -inf: its tap was
       the repeater net below its own buffer (taps below macro and gate
       buffers are left out since); subtrees -15.1 to +65.4 ps
     - setup -2.40 ps, hold +14.86 ps
   * - cut-2
     - as cut-1; release 1.4's placement (commit ``8b1a011``)
     - candidate 2 of 6; given back to 1 (``g_lane[7]`` and u_output's four
       gates late on their own nets), then to 0 (two of u_output's); 0
       confirmed
     - every gate on a tap within reach or within 15 ps
     - setup -4.80 ps, hold -24.95 ps
   * - cut-3, cut-4
     - taps within 160 um where none within 80 um serves, the cut bound still
       without the buffer's delay; both placements
     - candidates 5 of 7 and 5 of 6
     - stopped after the candidate step, for the bound below
     - 
   * - cut-5
     - commit ``105a691`` without the gate loop after the macro taps;
       route-11's placement
     - candidate 5 of 7 (at 6 ``u_rls/u_pipe_gate`` has no tap); 5 confirmed
       at once
     - gates -27.2 to +52.7 ps when read; macros -23.6 to +17.2 ps about
       their aims (route-11: -86.3 to +75.7); after the macro taps the
       subtrees read -24.8 to +84.1 ps, as the macro buffers load taps that
       gates share, which commit ``105a691`` answers with the gate loop run
       again
     - setup -1.77 ps, hold +15.00 ps; port registers' mean 386.7 ps at the
       stage's first balance (route-11: 453.3 ps)
   * - cut-6
     - as cut-5; release 1.4's placement
     - candidate 5 of 6; 5 confirmed at once
     - every gate on a tap within reach (-76.5 to +62.0 ps when read); macros
       -26.4 to +21.6 ps; subtrees after the macro taps -96.4 to +61.6 ps
     - setup -4.70 ps, hold -33.65 ps; 73 of u_output's port registers stay
       43.6 ps early, their leaf refused by the slew guard

Stages
======

.. list-table:: Stage times of run route-12 (12 threads), against route-11
   :header-rows: 1

   * - Stage
     - Route-12
     - Route-11
   * - synthesis
     - 2 min 56 s
     - 4 min 4 s
   * - floorplan, macros, taps, grid
     - 2 min 29 s
     - 3 min 35 s
   * - global placement (with the pin step)
     - 5 min 10 s
     - 8 min 41 s
   * - resizing
     - 2 min 6 s
     - 2 min 51 s
   * - detailed placement, port cells, setup repair
     - 8 min 14 s
     - 11 min 48 s
   * - tree stage
     - 18 min 13 s
     - 16 min 25 s
   * - global route
     - 36 min 10 s
     - 34 min 49 s
   * - detailed route
     - 40 min 38 s
     - 39 min 41 s
   * - fill, final report, GDS
     - 7 min 22 s
     - 8 min 27 s

Route-12's synthesis netlist and placement database are route-11's byte for
byte (sha1 ``0db53d4d`` for ``1_synth.odb``, ``761966ca`` for
``3_place.odb``), so its tree stage started where trial cut-5 started.

The tree stage bypassed 5 of the 7 delay buffers ahead of the register tree
root (candidates 1 to 5; at 6 ``u_rls/u_pipe_gate`` had no tap), and the gate
loop confirmed the cut at once. The free registers' mean arrival was 356.2 ps
at the first gate loop and 402.8 ps at the second, after the macro taps (the
gates' and macros' buffers load the free tree's upper nets); the macros ended
within their closed loop, and the subtrees at the stage's end read -51.6 to
+37.1 ps (placement parasitics). The stage ended at setup -1.77 ps and hold
-12.49 ps, with 94 hold buffers.

Before global routing the leaf pass found the subtrees at -82.7 to +93.5 ps
(after the tree stage's hold repair and this pass's own splits and
repeaters); the gate loop brought them to -27.4 to +46.3 ps, and the port
balance held every core_clk port register within 35 ps of their mean of
400.1 ps but one. Global route's setup repair, to its 25 ps margin, ended at
+25.024 ps (960 buffers, 2,124 cells resized of which 1,985 by threshold
voltage, 816 pin swaps; 995 s), and its hold repair at +15.000 ps (1,010
hold buffers at 1,002 endpoints; 395 s); no overflow. Detailed routing's
markers after each pass were 21,982, 3,615, 2,228, 46 and 0.

Hold cells on the global route database (``scripts/hold_cells.tcl``):
3,939, of which 347 on macro pins, against route-11's 4,622 and 1,301 on its
own global route database.

ECO stages and the first sign-off
=================================

The ECO stage of commit ``105a691`` read the routed layout at setup +35.93
ps and hold -0.88 ps (both corners loaded; the worst hold at a scan input,
``u_input/lambda[12]``), moved one port cell back to its pin
(``antenna_tdata[169]``, 10.5 um away), repaired 45 hold endpoints to +10.108
ps in its own view, most of them write data pins of ``u_weight_mem/g_bank[0]``,
rerouted 2,900 nets (24 of them split on their own pin) and routed at its
first attempt::

  43 cells changed, 0 removed, 2900 nets rerouted; routed at attempt 1

Its recorded sign-off failed::

  SIGNOFF FAIL precoder (not signed off): 23 passed; failed: gatesim, equiv, rtl, crossings, power, ir

- ``equiv``: 1 of 1216 macro inputs differ from the synthesised netlist:
  ``u_capture.u_buffer.u_macro/rclk``.
- ``crossings``: 72 crossings from core_clk to cal_clk with no entry, into the
  capture buffer's read address, read enable and out of its read data.
- ``gatesim``: 15 of 24; every failing test reads wrong antenna data.
- ``power`` and ``ir``: the virus workload fails on the final netlist.

The tree stage's closed macro loop had kept its best tap per macro instance;
the capture buffer has two clock pins on one instance, so its read clock
buffer was put on the write clock's best tap (``delaynet_0_cal_clk``) at the
loop's end (review row F9). The sign-off's release run was not started.

Commit ``7242842`` keeps the best tap per clock pin and adds a check of each
macro clock pin's clock net to the ECO stage. That ECO stage ran on the same
routed database (``make eco`` in the clone, brought to ``7242842``, from
21:32:46). It listed the 12 macro clock pins' nets from the placement
database, found the one pin off its tree and hung its buffer again::

  eco: u_capture/u_buffer/u_macro/rclk was clocked from cal_clk, not core_clk: macro_clkbuf_1 hung on clknet_leaf_7_clkport_core_clk_net (tap at 219.9 ps, aim 286.8 ps)

then moved the same port cell, repaired 46 hold endpoints to +10.079 ps
(the worst now the capture buffer's read address), rerouted 3,203 nets and
routed at its first attempt (markers 3,161, 400, 310, 1 and 0)::

  45 cells changed, 0 removed, 3203 nets rerouted; routed at attempt 1

Sign-off
========

Recorded run on the ECO stage of ``7242842`` (``signoff run
signoff/precoder.toml -D variant=lvt_eco -j 12 --record``), 22:15 to
22:36::

  SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release run (``--release``)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS precoder: 30 passed; not applicable: frozen, antenna, levels, faults

Project checks: 5 of 5 beside the sign-off (layout check and its bad case,
scan shift through all 16 chains, four-state reset, timing views and
activity) and 4 of 5 after it (IR map, views' read-back and its bad case,
power ratio 1.444 pass; ``make clock-slew`` fails, below). ``make
signoff-run`` therefore failed (make exit status 2) at 22:56:49.

.. list-table:: Sign-off figures, route-12 against route-11 and route-9 (release 1.4)
   :header-rows: 1

   * - Figure
     - Route-12
     - Route-11
     - Route-9
   * - setup, func, SS (worst path)
     - +34.0 ps (``antenna_tready`` to the enable of ``u_output/g_entry[0]``'s gate)
     - +11.8 ps (lane 6's accumulator)
     - +22.5 ps (lane accumulators)
   * - hold, func, SS / TT / FF
     - +29.4 / +19.3 / +7.7 ps (FF at the capture buffer's read address, ``raddr_in[2]``)
     - +25.3 / +21.6 / +0.6 ps
     - +20.9 / +14.92 / +1.80 ps
   * - core_clk insertion at the port registers, SS / TT / FF
     - 345.7 / 266.9 / 222.5 ps
     - 394.9 / 305.9 / 255.5 ps
     - 413.5 / 320.8 / 268.3 ps
   * - core_clk port register skew, SS / TT / FF (limit 58.8)
     - 52.8 / 40.2 / 33.6 ps
     - 41.6 / 31.2 / 25.5 ps
     - 21.6 / 17.9 / 16.5 ps
   * - cal_clk port register skew, SS (limit 101.7)
     - 4.4 ps
     - 5.6 ps
     - 4.5 ps
   * - gated subtrees about the free registers, SS (``make clock-report``)
     - -31.3 to +56.6 ps (``u_output/u_output_gate`` latest)
     - -37.7 to +39.9 ps
     - -67.0 to +35.1 ps
   * - neighbouring leaves, largest difference, SS
     - 146.6 ps (``g_bank[4].read_clk``'s leaf at 317.7 ps against lane 0's ``clkleaf_split_111259_net`` at 464.4 ps, 23.4 um apart)
     - 144.0 ps
     - 103.5 ps
   * - clock slew at TT (sign-off, limit 60)
     - 22.9 ps
     - 23.3 ps
     - 23.4 ps
   * - clock-path slew, worst pin SS / TT / FF (limit 100, ``make clock-slew``)
     - 106.5 / 107.6 / 113.9 ps, 5 of 12,589 pins over, in both modes
     - 75.0 / 74.0 / 77.2 ps, none over
     - 96.7 ps at SS (clock report)
   * - synthesized cells / placed cells
     - 99,868 / 110,338
     - 99,868 / 110,611
     - 99,014 / 108,843
   * - cell area
     - 13,526 um2
     - 13,583 um2
     - 13,405 um2
   * - SLVT share (``scripts/vt_mix.py`` on the final netlist)
     - 3.45%
     - 2.39%
     - 1.69%
   * - hold cells (``make hold-report``)
     - 3,982 (377 on macro pins)
     - 4,651 (1,330)
     - 4,059 (709)
   * - virus power at SS
     - 84.15 mW (clock tree 9.51)
     - 84.63 mW (10.21)
     - 84.16 mW (9.92)
   * - static IR drop, VDD / VSS
     - 1.54% / 1.97%
     - 1.54% / 1.97%
     - 1.53% / 1.94%
   * - mutants, all / control
     - 90.0% / 90.0% (route-10's five survivors)
     - 90.0% / 90.0%
     - 86.7% / 90.0%
   * - coverage, lines / branches
     - 98.6% / 98.0%
     - 98.6% / 98.0%
     - 98.6% / 98.0%

The RTL equivalence (``rtl``, 7 of 7) and the synthesis-to-final proof
(``equiv``, 6 of 6) pass; gate simulation of the final netlist passes 24 of
24, the BIST among them.

What route-12 still leaves, read on the signed-off layout:

- Clock-path slew: ``make clock-slew`` fails in both modes at every corner::

    clock-slew: FAIL func SS: 5 of 12589 clock-path pins over 100 ps, worst 106.5 ps at clkleaf_split_111148/A
    clock-slew: FAIL func TT: 5 of 12589 clock-path pins over 100 ps, worst 107.6 ps at clkleaf_split_111148/A
    clock-slew: FAIL func FF: 5 of 12589 clock-path pins over 100 ps, worst 113.9 ps at clkleaf_split_111148/A

  The other four pins are the inputs of ``clkbuf_4_8`` to ``clkbuf_4_11`` of
  ``u_weight_mem/wdata_clk``'s subtree (107.5 to 113.4 ps at FF). Route-11
  had none over (77.2 ps). The cause was not read in this run.

- Hold cells: 3,982 against route-10's 3,920 (aim at most 2,611), though
  those on macro pins fell from 1,330 to 377. Functional hold cells rose
  (2,232 against 1,910 on the two runs' global route databases), with global
  route's hold repair at 1,010 buffers against 315. A likely cause, not read
  in this run: the gates now hang on taps far up the tree, up to 160 um
  away, so registers of different subtrees differ more at FF than at SS.
- Neighbouring leaves: 146.6 ps, behind route-11 and release 1.4. Lane 0's
  subtree spans 387.6 to 464.4 ps; its split leaves ``clkleaf_split_111258``
  and ``111259`` stand 60 to 77 ps after the subtree's mean, beside the
  early leaves of ``g_bank[4].read_clk``. The sibling rule of the leaf split
  did not move them; the cause was not read further in this run.
- The latest gated subtree: ``u_output/u_output_gate`` +56.6 ps about the
  free registers (route-11: +39.9; aim within 25). The gate loop before
  routing had left it within -27.4 to +46.3 ps on placement parasitics; the
  routed wires of its 160 um taps moved it further.

Not run or not compared
=======================

- Route-12's layout was built to the routed database by commit ``105a691``,
  whose macro loop keeps one best tap per macro instance (row F9). The ECO
  stage and sign-off of commit ``7242842`` ran on that routed database; the
  tree stage of ``7242842``, which keeps the best tap per clock pin, was not
  run through routing. A build from ``7242842`` differs from route-12 in the
  capture buffer's read clock tap only if the loop's choices for it differ,
  which no run has shown.
- The trials ran their tree stages only (grt-1 also global route); none was
  routed or signed off. Trial cut-6 ran the committed cut on release 1.4's
  netlist without the second gate loop of ``105a691``.
- The cut's candidate test leaves out nothing it could reach, but the loop's
  confirmation can give buffers back one at a time, each with a whole loop
  (about 3 min at 6 threads).
- The ECO stage's hold margin is a margin: hold is not read back after the
  stage's own reroute (row R2).
- The BUFx12 saving was read on route-11's database with the cells swapped
  and not re-timed; route-12 measures the built tree.
