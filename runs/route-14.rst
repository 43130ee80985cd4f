=====================================================================
Run route-14: one clean build of the tree that reads before it edits
=====================================================================

Run route-14 is one ``make signoff RECORD=1 RELEASE=1 THREADS=12`` in a
fresh clone of commit ``7c2516c`` with ``build/`` a link to a new, empty
folder, from 16:16:36 to 19:49:29 (3 h 33 min). Every figure below under
Stages and sign-off comes from that run.

The mends
=========

Route-13's tree stage (commit ``826de59``) left its layout behind four
figures stated before: neighbouring leaves 110.2 ps apart at SS (release
1.4: 103.5), register insertion 410.1 ps at SS (route-11: 394.9), clock slew
at TT 24.4 ps (route-11: 23.3) and 4,935 hold cells (route-10: 3,920).
Commit ``7c2516c`` makes four mends, each tried on the same placement:
the synthesis, floorplan and placement of the clean build of ``1169b8b``
(trial base-1 of route-13), whose inputs are those of ``7c2516c`` up to
placement.

1. Read before edit. The leaf split (``split_leaves``) compared its
   parents' arrivals, the port balance (``new_leaf_for``) climbed a branch
   on buffer input arrivals, the gate loop (``retap_gates``) read each gate's
   registers and the tree's taps, and the tree stage read each macro's launch
   registers, each after edits of the same pass. Each now reads everything
   it compares before its first edit. On this placement the tree stage's
   database came out byte for byte as before (SHA-1 ``4fb3015b...`` in both).
   A probe on that database read 400 clock buffer outputs, made an edit of
   the leaf split's kind (a new leaf buffer with one register moved to it)
   and read them again: 399 read the same and one 0.4 ps apart, against up
   to 3.7 ps once estimated again. Arrivals read after such an edit keep
   their wires and miss only the edit's own effect, so the reads had not
   moved a decision on this placement; the slew reads that route-13 mended
   were the case that did. Trial A's stage before global routing printed
   the same 291 decisions of its leaf pass, gate loop and port balance as
   rep-1's.
2. Slew aim 75 ps (was 65). Route-13's extracted clock slews at SS against
   the placement estimates of its database before global routing (11,340
   clock pins matched by name): 0.96 to 1.01 times on average in each band
   of 10 ps, at most 1.16 times for pins estimated over 50 ps. The aim of
   65 ps followed route-7's reading, where the estimate was 0.6 times the
   extraction. At 65 ps the tree stage put
   104 repeaters after the leaf pass and 54 after the gate and macro loops,
   every one a stage in series on its branch (the ``u_rls`` pipe leaves at 65
   to 72 ps among them); at 75 ps, 40 and 29.
3. Slow leaves split. Sign-off's clock slew at TT is its worst register
   clock pin; route-13's was ``u_weight_mem/g_bank[3].read_high_data[36]``
   (24.4 ps at TT, 27.9 at SS, 23.0 estimated), on an 18-register leaf of
   22 um, inside the span and load limits. The leaf pass now also splits a
   leaf whose slowest register reads over 21.5 ps (SS, placement
   parasitics): 4 leaves at the tree stage and 5 before routing.
4. Macro lead 60 ps (was 80). Route-13's hold cells: 1,827 on paths
   launched by a macro (read hold at SS, where the macros' 218 ps read delay
   does not scale with the tree) and 3 on macro inputs (write hold at FF).

Figures at the end of the tree stage on that placement (SS, placement
parasitics written as SPEF and read by ``scripts/clock_tree_report.tcl``
and ``scripts/clock_slew.tcl``; hold buffers from the stage's own repair):

.. list-table::
   :header-rows: 1

   * - Trial
     - Mends
     - Register insertion (midway)
     - Neighbouring leaves
     - Largest gated subtree
     - Worst clock pin
     - Repeaters
     - Hold buffers
   * - rep-1 (route-13)
     - none
     - 418.9 ps
     - 141.7 ps
     - 90.5 ps
     - 64.5 ps
     - 104 + 54
     - 2,173
   * - A
     - 1
     - 418.9
     - 141.7
     - 90.5
     - 64.5
     - 104 + 54
     - 2,173
   * - B
     - 1, 2
     - 387.3
     - 131.2
     - 40.9
     - 71.6
     - 40 + 29
     - 2,453
   * - C
     - 1, 2, 3
     - 392.4
     - 117.1
     - 40.9
     - 71.6
     - 40 + 34
     - 2,027
   * - D
     - 1, 2, 3, 4
     - 345.1
     - 100.5
     - 32.5
     - 74.1
     - 48 + 13
     - 1,759
   * - E
     - 1, 2, 3, lead 40 ps
     - 360.0
     - 103.6
     - 33.2
     - 72.9
     - 46 + 10
     - 2,141

With the lead at 60 ps the eleven macro clock pins ended the tree stage
within -34.0 to +17.1 ps of their aims; at 80 ps (rep-1) eight of the ten
weight macros ended 32.0 to 125.0 ps late, hung on the root net with long
wires that the repair then cut (``macro_clkbuf_2/A`` at 425.1 ps).
Trial D's global route stage (``make do-5_1_grt``) put in 466 hold buffers
(rep-1: 1,589), met its 25 ps setup margin (rep-1 could not), and read,
before routing: register insertion 345.4 ps (rep-1: 427.7), largest gated
subtree 38.1 ps (40.9), neighbouring leaves 119.4 ps (106.5). Commit
``7c2516c`` is trial D's flow, the lead set as the default in place of the
trial's environment variable.

Neighbouring leaves before routing, trial D: the worst pair is
``clkleaf_split_111217_net`` (two registers of the ``u_rls`` pipe gate, a
split bin hung on a level-3 net, 315.4 ps) and ``clkleaf_split_111166_net``
(bank 4's read clock, behind a repeater that the repair before routing put
on its input, 434.8 ps), 29.5 um apart.

Trial F, a fifth mend not in ``7c2516c``: the leaf split gives no buffer of
its own to a bin of fewer than four registers; such a bin's registers join
the bin whose centre is nearest, smallest bins first (a two-register bin on
a BUFx24 arrives tens of ps ahead of its neighbours). On the same placement,
with trial D's flow otherwise: tree stage register insertion 353.3 ps,
neighbouring leaves 98.5 ps, largest gated subtree 45.8 ps, 2,403 hold
buffers; before routing 345.1 ps, 83.1 ps, 25.8 ps, and 687 hold buffers
in global route's repair. Trial F ended at global route, after route-14's
clean build had started from ``7c2516c``; it was not committed, and it was
not routed or signed off.

Stages and sign-off
===================

The clean build's placement equals trial base-1's (the detailed placement
database's SHA-1 ``761966ca...`` in both), and its tree stage database equals
trial D's byte for byte (``093bc81f...``). Stage times at 12 threads:
synthesis to placement 16:16:36 to 16:47, tree stage 23 min 47 s (to
17:11:28), global route 36 min 20 s (to 17:47:50), detailed routing 40 min 5 s
(to 18:27:57), finishing to 18:34, ECO stage 18:34 to 19:12:29, sign-off and
the project checks from 19:12 to 19:49:29.

Global route: setup repair to its 25 ps margin with no warning, hold repair
with 466 hold buffers (tree stage: 1,759); no overflow. Detailed routing
ended with 0 markers. The ECO stage read the routed layout at setup +21.68 ps
and hold +1.09 ps (both corners loaded), hung no macro clock pin again, put
in 18 hold buffers at 19 endpoints and moved one port cell, and rerouted
2,263 nets, clean at its first attempt.

Recorded run (``signoff run signoff/precoder.toml -D variant=lvt_eco -j 12
--record``)::

  SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release run (``--release``)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS precoder: 30 passed; not applicable: frozen, antenna, levels, faults

Project checks: 5 of 5 beside the sign-off and 5 of 5 after it, ``make
clock-slew`` among them; ``make signoff`` ended with status 0 at 19:49:29.
``make clock-report``, ``make hold-report``, ``make vt-mix`` and ``make
input-hold`` ran on the finished run after it.

``make clock-slew``::

  clock-slew: PASS func SS: 12595 clock-path pins within 100 ps, worst 91.2 ps at clkrepeat_114231/A
  clock-slew: PASS func TT: 12595 clock-path pins within 100 ps, worst 89.9 ps at clkrepeat_114231/A
  clock-slew: PASS func FF: 12595 clock-path pins within 100 ps, worst 92.4 ps at clkrepeat_114231/A

and the same in shift mode.

.. list-table:: Sign-off figures, route-14 against route-13 and the figures asked
   :header-rows: 1

   * - Figure
     - Route-14
     - Route-13
     - Asked
   * - setup, func, SS
     - +21.0 ps (``antenna_tready`` to ``u_output/g_entry[0].u_entry_gate/u_icg/ENA``)
     - +39.8 ps
     - at least +22.5 ps: missed
   * - hold, func, SS / TT / FF
     - +16.2 / +19.6 / +7.5 ps
     - +9.8 / +21.1 / +10.3 ps
     - FF at least +4.8 ps: met
   * - core_clk register insertion, SS / TT / FF
     - 330.5 / 257.0 / 215.3 ps
     - 410.1 / 312.2 / 257.4 ps
     - SS at most 394.9 ps: met
   * - core_clk port register skew, func, SS / TT (limit 58.8)
     - 38.0 / 35.8 ps
     - 19.9 / 21.9 ps
     -
   * - gated subtrees about the free registers, SS (``make clock-report``)
     - -8.5 to +65.0 ps (``g_lane[2]``)
     - -37.2 to +29.1 ps
     - latest within 39.9 ps: missed
   * - neighbouring leaves, largest difference, SS / TT / FF
     - 138.0 / 113.1 / 98.7 ps
     - 110.2 ps at SS
     - at most 103.5 ps at SS: missed
   * - clock slew at TT (limit 60)
     - 20.4 ps
     - 24.4 ps
     - at most 23.3 ps: met
   * - clock-path slew, worst pin SS / TT / FF (limit 100)
     - 91.2 / 89.9 / 92.4 ps, none over
     - 73.3 / 70.1 / 72.9 ps
     - every pin within 100 ps: met
   * - hold cells (``make hold-report``)
     - 2,986 (6 on paths launched by a macro, 262 on macro pins)
     - 4,935 (1,827 launched by a macro)
     - at most 3,920: met
   * - clock power
     - 9.56 mW
     - 9.81 mW
     - at most 9.92 mW: met
   * - placed cells / cell area
     - 109,360 / 13,455 um2
     - 111,433 / 13,619 um2
     -
   * - SLVT share
     - 2.85%
     - 3.01%
     -
   * - power
     - 84.09 mW
     - 84.48 mW
     -
   * - IR drop VDD / VSS
     - 1.54% / 1.96%
     - 1.54% / 1.97%
     -

Misses and what was read of them
================================

- Neighbouring leaves: the worst pair is the one trial D showed before
  routing, ``clkleaf_split_111217_net`` (two registers of the ``u_rls`` pipe
  gate, 297.0 ps) and ``clkleaf_split_111166_net`` (bank 4's read clock
  behind a repeater, 435.0 ps), 29.5 um apart. Before routing they read
  315.4 and 434.8 ps. Trial F's mend (no buffer for a bin under four
  registers) read 83.1 ps before routing on the same placement; it was not
  built through routing.
- Gated subtrees: before routing (trial D, placement parasitics) the free
  registers' mean read 369.1 ps and the latest gated subtree +38.1 ps; on
  the routed layout the free registers' mean is 342.7 ps and lane 2's gate
  +65.0 ps (407.7 ps). The free tree came out 26 ps earlier on the routed
  wires than estimated while the lane gates did not; the cause was not read
  further.
- Setup: the worst path at SS is the input ``antenna_tready`` into the
  clock gate enable of output entry 0 (+21.0 ps); at TT and FF the same path
  is the worst (+178.2 and +266.0 ps). The ECO stage repairs setup only
  below 0 ps.

Not run or not compared
=======================

- Trial F's mend was not built through routing or signed off.
- The routed tree was not compared pin by pin with its estimate before
  routing.

