==================================================
Run route-1: first full pass to GDS and sign-off
==================================================

The run took the ``lvt`` configuration from the placed database of run
place-lvt through the clock tree, global and detailed routing, fill and GDS,
at 8 threads up to global routing and 12 threads for detailed routing and the
finish, then ran the whole ``signoff run`` in groups with their own output
folders, and the project's own checks. The layout is commit 82aeeb5 plus the
filler fix of the commit that records this run.

Flow figures by stage are given below. Setup and hold are the flow's own, at
both corners loaded together.

.. list-table:: Flow figures of run route-1
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Buffers added
     - Utilization
   * - placement (start)
     - 
     - -123.5 (resized)
     - 
     - 
     - 54%
   * - clock tree and repair
     - 29 min
     - -97.2 to +0.1
     - -60.5 left
     - 611 setup, 1,814 hold
     - 56%
   * - global route and repair
     - 58 min
     - -33.4 to +0.04
     - -71.2 to +15.0
     - 864 scan_en, 548 setup, 887 hold
     - 58%
   * - detailed route
     - 77 min, 36.8 GB
     - 
     - 
     - 
     - 
   * - finish (extracted)
     - 14 min
     - +11.3
     - 0 violations
     - 
     - 58.1%

Global routing had no overflow at 18.1% of the M2 to M7 resources (M2 34%,
M3 32%, M4 21%, M5 to M7 under 10%), 694,806 um of wire. The detailed router
took 21,335 violations after its first pass to 3,092, 2,054, 25, 9, 9 and 0 in
the following passes. The routed signal wire is 528,915 um, mostly on M2 to
M4, with 943,135 vias and none on M8 or M9.

Three faults of the flow were found and fixed on the way:

* the tree builder gave the macros a tree of their own, so their clock pins
  are taken off before the tree and hung, each through a buffer of its own,
  on the register tree beside them; an earlier attempt that tied them straight
  to a leaf net put 121 um of wire on one leaf and clocked the north row
  400 ps after its registers;
* scan_en, under case analysis in the flow's SDC, drove all 9,647 scan and
  clock-gate pins unbuffered; it is now buffered before global routing with
  the case lifted (864 buffers);
* the filler step stopped on ``DPL-0050 No fillers found for SLVTN``, because
  the SLVT cells added by repair had no fillers of their own Vt.

Clock tree: 1,645 ungated registers on ``core_clk``, 30 clock gates and their
gated trees, and 65 registers on ``cal_clk``. The registers behind the gates
reach about 290 ps of insertion and the ungated ones about 460 ps, and the
scan stitch links them, so most of the hold buffers sit on scan paths. The
tree, not the repair, is the thing to improve in the next pass.

Sign-off
========

The whole ``signoff run`` ran in six groups side by side, each with its own
output folder (``-D variant=lvt``), and ``frozen``, ``levels``, ``faults`` and
``record`` on their own. The results are given below.

.. list-table:: Sign-off checks of run route-1
   :header-rows: 1

   * - Group
     - Passed
     - Failed
     - Time
   * - project
     - lock, design, bench, coverage, mutants, size, structure, crossings,
       rebuilt, goals
     - 
     - 10 min
   * - equivalence
     - equiv, rtl
     - 
     - 14 min
   * - gate-level bench
     - gatesim (20 of 20)
     - 
     - 14 min
   * - timing
     - corners, parasitics, sdc, constrained, exceptions
     - slack, clocks, electrical
     - 35 min
   * - layout
     - placement, macros, grid, routing, power (antenna not applicable)
     - ir
     - 34 min
   * - decks
     - lvs
     - drc
     - 41 min
   * - alone
     - (frozen, levels, faults not applicable)
     - record
     - 

The failures, each a row of ``signoff/pending``:

::

  fail hold/shift/SS: -0.047268 ns (at least 0), scan_in[5] to u_weight_mem/g_bank[0].read_low_data[5]$_DFF_P_/SI;
       10 of 20381 endpoints miss, by 0.2805 ns in all
  fail port_skew/func/SS/core_clk: 0.083523 ns (at most 0.058824), u_output/entry_write[0]$_SDFFE_PP0P_/CLK
       at 0.5115, mean 0.428; 14 of 427 port registers over
  fail slew/func/SS: 4 pins over; worst u_weight_mem/_3652_/A2 0.3532 ns (at most 0.32)
  fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[0], scan_in[15], ...
  fail drop/VDD: 3.0637 % (at most 2.4), 19.3 mV at u_weight_mem/g_bank[4].u_low/u_macro (195.296, 22.56)
  fail drop/VSS: 2.9117 % (at most 2.4), 18.3 mV at u_capture/u_buffer/u_macro (5.53, 17.952)
  fail rule/M9.W.5: 8 of 'Max. width of M9 : 2000nm' at (175.50, 112.90) in precoder, (117.00, 110.50)
       in precoder, (125.50, 112.90) in precoder and 5 more; stock blocks have none

Slack by mode and corner is listed below (ns), from the timing group.

=====  ======  ======  ======  ======  ======  ======
Mode   Setup                   Hold
-----  ----------------------  ----------------------
\      SS      TT      FF      SS      TT      FF
=====  ======  ======  ======  ======  ======  ======
func   0.011   0.190   0.278   0.025   0.016   0.004
shift  5.101   5.274   5.372   -0.047  -0.036  -0.032
=====  ======  ======  ======  ======  ======  ======

Causes. The scan inputs' hold was a false path in the flow's SDC, so the
flow never repaired it, while shift mode checks it against the chain head's
late clock. The scan inputs also met their chain heads without a buffer. The
port skew comes from the tree: the output FIFO's port registers sit on gated
branches that arrive up to 84 ps after the mean of all port registers. The
drop is worst in the south-east and south-west corners, where a macro sits
far from the nearest bump of its own net on the 50 um checkerboard, and the
macros draw their current through the M5 macro straps alone. The DRC markers
are the 7.5 um M9 straps under the bumps, wider than the deck's 2 um; the deck
ran on 97 of the die's 484 windows.

Power of the virus at SS with extracted parasitics, from the sign-off's power
check: 75.8 mW in all, of which the macros take 47.8 mW, sequential cells
7.1 mW, combinational cells 14.1 mW and the clock tree 6.7 mW; internal
42.7 mW, switching 11.0 mW, leakage 2.3 mW.

Project checks (``scripts/signoff_checks.sh``):

* ``check_layout.py``: outline near square (die 210.006 x 210.060 um), 58.1%
  utilization, SLVT 2.9% and LVT 32.4% of 118,558 cells, no cell and no
  signal wire below M6 in the keep-out, no signal wire above M7; it fails on
  the cell count against 50,000, and on its bad case as it must;
* scan shift simulation on the final netlist: 16 chains, 9,615 flops, PASS
  (207 s to trace and compile);
* four-state reset simulation: PASS, and its fault case shows unknown outputs;
* virus against sustained cell power: the first run on the final netlist
  stopped in ``read_saif`` on a port net whose name holds a '/' (the scan_out
  net of chain 15); the script now renames such nets, and the rerun passed
  with a ratio of 1.468, as listed below (mW, SS, ORFS's extracted SPEF).

::

  run         group            internal mW  switching mW  leakage mW  total mW
  virus       sequential             7.204         1.298       0.249     8.751
  virus       combinational          7.806        10.142       0.438    18.386
  virus       clock                  5.247         2.677       0.107     8.031
  virus       macro                 26.532         0.000       1.418    27.950
  sustained   sequential             5.027         0.908       0.242     6.177
  sustained   combinational          5.018         6.131       0.561    11.710
  sustained   clock                  3.932         2.007       0.128     6.067
  sustained   macro                 26.518         0.000       1.418    27.936
  POWER virus standard cells 35.167 mW
  POWER sustained standard cells 23.953 mW
  POWER ratio 1.468 (at least 1.15)

The sign-off's own power check and this script differ on the macros (47.8
against 28.0 mW), since the sign-off adds the specification's macro power to
each macro's Liberty power; the ratio counts standard cells alone.

ECO attempt
===========

``make eco`` (``flow/eco.tcl``) copies the routed database into the variant
``lvt_eco`` and, on ORFS's extracted SPEF, buffers the 16 scan inputs, runs
repair_design (2 slew nets buffered) and hold repair with the 15 ps margin
(531 endpoints, 417 hold buffers), legalizes the new cells with the old ones
locked, and reroutes the 1,077 nets it touched. Both attempts stopped in the
detailed router:

* ``[ERROR DRT-1231] Pin u_rls/divide_divisor\[111\]$_DFF_P_/SE does not
  have access point``, on a flop that the ECO neither moved nor resized, with
  no padding and again with one site of padding around the new cells;
* after the script destroyed the wires around that flop and ran the router
  again, the router set out to route the whole block afresh (4,419 violations
  at half of its first pass, as in run route-1), which would have taken about
  80 minutes, and the run was stopped.

The ECO therefore gave no database, and the misses above stand. The cause of
the lost access point is not yet known; the next step is to read the pin
access of that flop in the ECO session before routing.

What was not done: no ECO was signed, the RC rules of one corner serve both
(the sign-off notes it), and the macro timing views are typical only.

