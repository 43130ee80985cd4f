==========================================================
Run route-11: the clock tree of the repairs, built again
==========================================================

Run route-11 is the clean build of the tree repairs after run route-10: one
``make signoff RECORD=1 RELEASE=1 THREADS=12`` in a fresh clone of main at
commit ``0b46ab3`` beside the locked files, with ``build/`` a link to a new,
empty folder, started at 13:29:50. Nothing in the clone changed while it
ran. Main's later commit ``3fb401c`` changes only comments and the naming of
new clock buffers where a name is already in use, which no stage of this run
met (a stage that meets one stops), so it builds the same databases.

Against route-10 the inputs change in the tree stage, the stage before global
routing and the project checks, and nowhere else (``git diff --stat 79720e6
0b46ab3`` lists ``flow/post_cts.tcl``, ``flow/port_balance.tcl``,
``flow/pre_route.tcl``, ``scripts/clock_slew.tcl``,
``scripts/signoff_checks.sh`` and ``Makefile``):

- Gated subtrees (``flow/post_cts.tcl``): each clock gate's tap is read back
  after every round, four rounds at most, with taps within 80 um of the
  gate; the miss is added to the gate's correction and the best tap seen is
  kept, the gate's own net among them.
- Register tree root (``flow/post_cts.tcl``): two of the delay buffers that
  the tree builder put ahead of core_clk's register tree root are taken out.
- Port balance (``flow/port_balance.tcl``): a new leaf buffer hangs only on a
  buffer's net, never on a clock gate's output, and a slew guard takes out a
  round's new buffers on any net that they slow past 60 ps (SS, placement
  parasitics) and refuses that net for the rest of the stage.
- Before routing (``flow/pre_route.tcl``): the leaf drivers are centred and
  the slew repair runs again after the second balance.
- Project checks: ``make clock-slew`` (``scripts/clock_slew.tcl``) reads every
  clock-path pin of the signed-off layout against the constraints'
  ``set_max_transition -clock_path`` limit in both modes at SS, TT and FF,
  and is a step of the checks after the sign-off.

Why route-10's tree fell behind route-9's
=========================================

Route-10's netlist differs from route-9's in a few RTL statements, and no
step that builds the tree changed, yet its tree came out worse on every clock
figure. Its tree stage log shows two causes.

1. The gate tap step was open. Each gate was hung through a BUFx24 on the tap
   that a delay model (30 ps and 0.3 ps per um) predicted to bring its
   registers onto the free registers, and a second round moved the buffers
   by their first miss. The misses were up to 81 ps (``u_capture/u_read_gate``
   aimed at 377.9 ps, clocked at 459.3 ps), because the model does not hold
   for taps up to 224 um away, and because each gate buffer loads the tap that
   other gates share, so the first round's misses did not carry over to the
   second round's taps. The tree builder had left the gated subtrees at
   +15.1 to +77.8 ps about the free registers; the step ended them at -58.3
   to +78.2 ps (SS, placement parasitics). Route-9's -67.0 to +35.1 ps at
   sign-off came out of the same step, and was as much chance.
2. The port balance hung BUFx24 leaf buffers on clock gate outputs. A late
   port register whose branch held no earlier leaf got a leaf buffer of its
   own on the net above, which for ``u_weight_mem/g_bank[1]`` was the gate's
   output. Three went there at the tree stage, with the subtree at +30.2 ps;
   before routing, the slew repair put a chain of three repeaters behind one
   of them, the subtree's port registers stood 116 to 136 ps after the port
   registers' mean, and the second balance hung five more buffers on the
   gate, after the slew repair. The same happened on ``u_capture/read_clk``
   and ``u_rls/g_state[7]``. Those three subtrees ended at +112.5, +122.1 and
   +85.8 ps at sign-off, the 195.0 ps between neighbouring leaves came from
   ``g_bank[1]``'s leaves, and the seven buffers on its gate brought the
   clock-path slew to 223.8 ps.

Route-10's worst setup path, ``u_weight_mem/select_stage3[2]`` into lane 6,
followed from the first cause: the tap step left lane 6's subtree 54.4 ps
ahead of the free registers, among which the select flop stands.

Trials
======

Each trial ran the tree stage of the new flow on a copy of a placement
database, from the same starting point as a build, beside route-11. Figures
are the flow's own at SS with placement parasitics.

.. list-table:: Tree stage trials
   :header-rows: 1

   * - Trial
     - Flow and placement
     - Gated subtrees about the free registers
     - Free registers' mean
     - Stage end
   * - tap-1
     - closed gate loop, port balance guard, no register root change; route-10's placement
     - -18.0 to +29.6 ps (tree builder: +15.1 to +77.8)
     - 483.2 ps
     - setup -1.33 ps, hold +14.91 ps; global route (6 threads): setup +0.016 ps, hold +15.010 ps with 1,613 hold buffers
   * - tap-2
     - commit ``0b46ab3`` (two delay buffers out); route-10's placement
     - -53.3 to +17.4 ps (before the loop +66.9 to +118.9)
     - 439.4 ps (428.5 after the cut, 472.1 before)
     - setup -1.77 ps, hold -20.40 ps (below); global route (3 threads): setup +0.008 ps, hold +15.000 ps with 315 hold buffers
   * - tap-3
     - commit ``0b46ab3`` with ``3fb401c``'s names; release 1.4's RTL and placement (commit ``8b1a011``)
     - -21.7 to +49.0 ps; u_output's four gates found no tap within 80 um and stayed late (+26.2 to +49.0)
     - 433.0 ps (417.2 after the cut)
     - setup -42.84 ps, hold +14.83 ps
   * - tap-4
     - as tap-3 with no delay buffer taken out; release 1.4's placement
     - -39.9 to +17.3 ps (tree builder: +15.5 to +46.1); u_output's gate stayed on its own net (+40.5 ps when read, +17.3 at the end)
     - 469.1 ps
     - setup -5.52 ps, hold -24.84 ps (``u_weight_write/beat_data[61]`` behind a locked port buffer, ``RSZ-0064``)

Tap-1 shows the closed loop alone: the gated subtrees within 30 ps of the
free registers, and no port register far enough from the mean to need a leaf
buffer of its own (the balance moved three registers and added none). Its
registers arrive 25 ps later than route-10's, whose early gated subtrees had
pulled the mean down; tap-2 takes two of the seven delay buffers out, which
brings the free registers 44 ps earlier and the whole mean below route-10's.
Tap-3 ran the same flow on release 1.4's netlist and placement: there the
chain has six buffers, and with two out the four gates of ``u_output``, the
furthest from the root, have no tap within reach that is early enough, so
their subtrees stay up to 49 ps late and setup at the stage's end is -42.84
ps. With the whole chain (tap-4) the loop brings the same netlist's subtrees
within -39.9 to +17.3 ps, and its registers arrive about 36 ps later. The number of buffers taken out fits this netlist and its placement, not
every one (listed under Not run or not compared). Tap-3's first start
stopped in the third balance round: the slew guard had removed a cell, the
cell count that names new buffers fell, and a new buffer met a name in use;
commit ``3fb401c`` raises such a name past those in use.

Tap-2's stage ended with hold at -20.40 ps at FF on the chain head
``u_rls/s3_magnitude[23]`` from ``scan_in[1]``, whose register is clocked 72
ps after the register that the port budgets count from; the stage's hold
repair stopped on it (``RSZ-0064``). A separate ``repair_timing -hold`` on
the stage's database reached +27.3 ps there, and global route's repair ended
at +15.000 ps on every endpoint, in tap-2 and in route-11.

Repeatability
=============

Route-11's synthesis netlist and placement database are route-10's byte for
byte (sha1 ``0db53d4d`` for ``1_synth.odb``, ``761966ca`` for
``3_place.odb``), and its tree stage database at 12 threads is trial tap-2's
at 6 threads byte for byte (sha1 ``2149fb4c`` for ``4_1_cts.odb``): the tree
stage of two builds now compares equal. The global route databases of
route-11 (12 threads) and tap-2 (3 threads) differ, while their logs give the
same figures (setup repair to +0.008 ps with 525 buffers, hold repair to
+15.000 ps with 315 buffers).

Stages
======

.. list-table:: Stage times of run route-11 (12 threads), against route-10
   :header-rows: 1

   * - Stage
     - Route-11
     - Route-10
   * - synthesis
     - 4 min 4 s
     - 4 min 54 s
   * - floorplan, macros, taps, grid
     - 3 min 35 s
     - 4 min 31 s
   * - global placement (with the pin step)
     - 8 min 41 s
     - 9 min 7 s
   * - resizing
     - 2 min 51 s
     - 3 min 13 s
   * - detailed placement, port cells, setup repair
     - 11 min 48 s
     - 12 min 44 s
   * - tree stage
     - 16 min 25 s
     - 15 min 33 s
   * - global route
     - 34 min 49 s
     - 39 min 11 s
   * - detailed route
     - 39 min 41 s
     - 52 min 11 s
   * - fill, final report, GDS
     - 8 min 27 s (to 15:40:47)
     - 8 min 7 s
   * - ECO stage, with its routing, final report and GDS
     - 40 min 15 s (15:40:47 to 16:21:02)
     - 48 min 34 s
   * - sign-off, with the first project checks beside it
     - 17 min (16:21 to 16:37:58)
     - 24 min
   * - project checks after the sign-off, beside the release run
     - about 17 min (16:38 to about 16:55)
     - 10 min
   * - release run, beside the checks after the sign-off
     - 18 min 30 s (16:38 to 16:56:28)
     - about 25 min
   * - from the empty folder to the last check
     - 3 h 27 min (13:29:45 to 16:56:36)
     - 4 h 8 min

The stages ran beside the trials (tap-1 to tap-4, 2 to 6 threads each) and
CI's run of ``3fb401c``. The tree stage added 127 split leaf buffers and 48
repeaters, removed 21 idle clock buffers, moved two port registers between
leaves and hung six early port registers on leaf buffers of their own below
their leaves, stitched 9,619 flops in 961 leaf runs
(82 idle buffers removed) and ended at setup -1.77 ps and hold -20.40 ps
(trial tap-2, above). Global route's stage before routing centred 24 leaf
buffers, split leaves and put 32 repeaters on long clock inputs; the port
balance, with eight new leaf buffers below the leaves of early port
registers, took the worst port register from 89.0 to 43.5 ps off the mean;
leaf drivers centred again (5) and 19 more repeaters; no overflow. Its setup
repair went from -59.7 ps to +0.008 ps (525 buffers, 890 cells resized, 536
pin swaps) and its hold repair from -73.2 ps at 656 endpoints (the worst on
``u_weight_mem/g_bank[1].u_high``'s write data) to +15.000 ps with 315 hold
buffers. Detailed routing's markers after each pass were 22,169, 3,565,
2,183, 40, 1, 1 and 0.

ECO stage
=========

The ECO stage read the routed layout at setup +11.18 ps and hold -2.62 ps
(both corners loaded), the hold at the write enable and data pins of
``u_weight_mem/g_bank[1].u_high``. It moved one port cell back to its pin
(``antenna_tdata[169]``, 10.5 um away), repaired 31 hold endpoints with 24
buffers to +5.06 ps in its own view, rerouted 2,594 nets (26 of them split on
their own pin) and routed at its first attempt::

  30 cells changed, 0 removed, 2594 nets rerouted; routed at attempt 1

Sign-off reads FF hold +0.6 ps on the pin that the stage left at +5.06 ps
(``wd_in[1]``), after the reroute.

Sign-off
========

Recorded run (``signoff run signoff/precoder.toml -D variant=lvt_eco -j 12
--record``), 16:21 to 16:37:58::

  SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release run (``--release``)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS precoder: 30 passed; not applicable: frozen, antenna, levels, faults

Project checks: 5 of 5 beside the sign-off (layout check and its bad case,
scan shift through all 16 chains, four-state reset, timing views and
activity) and 5 of 5 after it (IR map, views' read-back and its bad case,
clock-path slew in both modes at SS, TT and FF, power ratio 1.440).

.. list-table:: Sign-off figures, route-11 against route-10 and route-9 (release 1.4)
   :header-rows: 1

   * - Figure
     - Route-11
     - Route-10
     - Route-9
   * - setup, func, SS (worst path)
     - +11.8 ps (lane 6, ``g_three.k1_high[5]`` to ``accumulator_real[30]``)
     - +6.6 ps (bank select into lane 6)
     - +22.5 ps (lane accumulators)
   * - hold, func, SS / TT / FF
     - +25.3 / +21.6 / +0.6 ps
     - +11.0 / +10.2 / +4.8 ps
     - +20.9 / +14.92 / +1.80 ps
   * - core_clk insertion at the port registers, SS / TT / FF
     - 394.9 / 305.9 / 255.5 ps
     - 423.7 / 327.6 / 273.2 ps
     - 413.5 / 320.8 / 268.3 ps
   * - core_clk port register skew, SS / TT / FF (limit 58.8)
     - 41.6 / 31.2 / 25.5 ps
     - 34.7 / 28.4 / 25.3 ps
     - 21.6 / 17.9 / 16.5 ps
   * - cal_clk port register skew, SS (limit 101.7)
     - 5.6 ps
     - 5.8 ps
     - 4.5 ps
   * - gated subtrees about the free registers, SS (``make clock-report``)
     - -37.7 to +39.9 ps
     - -54.4 to +122.1 ps
     - -67.0 to +35.1 ps
   * - neighbouring leaves, largest difference, SS
     - 144.0 ps
     - 195.0 ps
     - 103.5 ps
   * - clock slew at TT (sign-off, limit 60)
     - 23.3 ps
     - 52.0 ps
     - 23.4 ps
   * - clock-path slew, worst pin SS / TT / FF (limit 100, ``make clock-slew``)
     - 75.0 / 74.0 / 77.2 ps, none over
     - 223.8 / 183.0 / 170.1 ps, 10 pins over
     - 96.7 ps at SS (clock report)
   * - synthesized cells / placed cells
     - 99,868 / 110,611
     - 99,868 / 109,875
     - 99,014 / 108,843
   * - cell area, utilization
     - 13,583 um2, 57.2%
     - 13,527 um2, 57.1%
     - 13,405 um2, 56.8%
   * - SLVT share (``scripts/vt_mix.py`` on the final netlist)
     - 2.39% (2,647 of 110,611)
     - 2.33%
     - 1.69%
   * - hold cells (``make hold-report``)
     - 4,651 (1,330 on macro pins)
     - 3,920 (439)
     - 4,059 (709)
   * - virus power at SS
     - 84.63 mW (clock tree 10.21)
     - 84.77 mW (10.35)
     - 84.16 mW (9.92)
   * - virus against sustained cell power
     - 1.440
     - 1.440
     - 1.446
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

The RTL equivalence (``rtl``, 7 of 7) leaves 52 of 30,669 compare points,
bits of the lane accumulators, on 20,000 random cycles, as the check's own
note says; the synthesis-to-final proof (``equiv``, 6 of 6) is complete.

What the new tree left behind release 1.4, read on the signed-off layout:

- Setup: the worst path is now inside lane 6's accumulator, with its two
  registers clocked 7 ps apart (419.5 and 426.5 ps at SS) and 1,097 ps of
  logic: the flow repairs setup to a margin of 0 ps (review row R4), so its
  last picoseconds are the repair's. The bank-select launch flops, route-10's
  worst, read +47.3 ps at SS (OpenSTA on the sign-off's SS extraction with
  ``constraints/func.sdc``).
- Gated subtrees: the tree stage ended them within -53.3 to +17.4 ps; the
  leaf pass before routing, its repeaters and the routed wires moved
  ``u_output/g_entry[0]`` (+39.9), ``u_rls/g_state[5]`` (+38.6), lanes 2
  (+37.5) and 3 (+36.4) and ``u_output/u_output_gate`` (+35.7) past +35.1 ps.
  The loop does not run again before routing.
- Neighbouring leaves: ``clkleaf_split_111257_net`` (6 registers of lane 0)
  arrives at 524.6 ps, behind three repeaters in series (``clkrepeat_111314``,
  ``111305``, ``111288``, about 100 ps) on the wire from its parent
  (``clkbuf_2_1__f_g_lane[0]``) to a bin of a split leaf about 100 um away;
  its neighbours in ``u_output/g_entry[1]`` arrive at 380.6 ps.
- Hold at FF and hold cells: the macro clock taps are chosen in two open
  rounds like the gates' used to be, and route-11's tree stage left them
  -86.3 to +75.7 ps about their aims (``g_bank[1].u_low`` early,
  ``g_bank[4].u_low`` late); 1,330 hold cells stand on macro pins, and the
  worst FF hold is at ``g_bank[1].u_high``'s write data.

Clock-path slew
===============

``make clock-slew`` reads every pin of every clock net, from each clock's
port through buffers, inverters and clock gates to the register and macro
clock pins, against the constraints' clock-path limit, in both modes at each
corner, on the sign-off's own extraction. On route-10's signed-off database
it fails::

  clock-slew: FAIL func SS: 10 of 12679 clock-path pins over 100 ps, worst 223.8 ps at clkleaf_port_115072/A
  clock-slew: FAIL func TT: 10 of 12679 clock-path pins over 100 ps, worst 183.0 ps at clkleaf_port_115072/A
  clock-slew: FAIL func FF: 7 of 12679 clock-path pins over 100 ps, worst 170.1 ps at clkleaf_port_115072/A

and the same in shift mode (ten pins, the nine loads of
``u_weight_mem/g_bank[1].read_clk`` and the gate's own output). On route-11::

  clock-slew: PASS func SS: 12683 clock-path pins within 100 ps, worst 75.0 ps at clkbuf_4_13__f_u_weight_mem/wdata_clk/A
  clock-slew: PASS func TT: 12683 clock-path pins within 100 ps, worst 74.0 ps at clkbuf_4_13__f_u_weight_mem/wdata_clk/A
  clock-slew: PASS func FF: 12683 clock-path pins within 100 ps, worst 77.2 ps at clkbuf_4_13__f_u_weight_mem/wdata_clk/A

and the same in shift mode. No leaf buffer of the port balance hangs on a
clock gate's output; the slew guard took nothing out in route-11 (it took one
buffer out in trial tap-1 and one in tap-3).

Not run or not compared
=======================

- The count of delay buffers taken out ahead of the register tree root is
  fixed at two. On release 1.4's netlist and placement (tap-3) it leaves
  u_output's gates without a tap within reach; a feasibility test by the tap
  model, tried before the cut on both placements, found one buffer out
  infeasible for ``g_lane[7]`` where the loop in fact reached it, so it was
  not taken (review row F7).
- The gate loop runs at the tree stage only; the leaf pass before routing is
  not followed by a second loop.
- The macro clock taps keep their two open rounds.
- A setup repair margin (review row R4) was not tried on this tree.
- The trials ran their tree stages only (tap-1 and tap-2 also global route);
  none was routed or signed off.
- The global route databases of two builds differ (above); the detailed route
  and later stages of two builds were not compared.
