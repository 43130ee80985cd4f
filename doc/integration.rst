=================================================
Ecru-PRC precoder slice: integration notes
=================================================

1 Block and views
=================

The precoder slice ``precoder`` is one flat ASAP7 block of 210.006 x
210.060 um. It holds eleven SRAM macros and runs on two asynchronous clocks,
core_clk at 850 MHz and cal_clk at 491.52 MHz. Its function is given in the
specification and its ports, packets and status fields in the interface
specification. Figures in these notes come from the signed-off database of
run route-12 (the layout built from commit 105a691, its ECO stage and
sign-off at commit 7242842, SIGNOFF PASS; the project's clock-path slew
check fails on it, section 5) unless stated otherwise.

The hand-off views are listed below. ``make views VARIANT=lvt_eco`` writes
them into ``build/precoder/lvt_eco/views/`` from the ECO stage's database,
and ``make signoff`` builds them at its end.
``make check-views`` reads each view back and compares the port slack of the
Liberty model with flat timing of the routed block.

=============  ======================================  ====================================================
View           File                                    Content
=============  ======================================  ====================================================
layout         precoder.gds                            routed layout, macros as empty cells (black boxes)
abstract       precoder.lef                            outline, signal and supply pins, obstructions
timing model   precoder_SS.lib, precoder_TT.lib,       functional mode, one model a corner
               precoder_FF.lib
netlist        precoder.v                              final Verilog netlist
parasitics     precoder_SS.spef, precoder_TT.spef,     extracted from the routed layout
               precoder_FF.spef
constraints    precoder_func.sdc, precoder_shift.sdc   one file a mode, clocks propagated
activity       precoder_virus.saif                     power-virus run of the testbench
IR map         precoder_ir_VDD.voltage.csv,            static drop at every cell supply pin, virus at SS
               precoder_ir_VSS.voltage.csv,
               precoder_ir_vdd.png,
               precoder_ir_vss.png
=============  ======================================  ====================================================

The corners are the kit's own, as listed below. Timing is checked at all
three, power and IR drop at SS and clock slew at TT.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

2 Pins
======

Signal pins lie on M4 at the west and east edges and on M5 at the south
edge, 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5. The north edge has
no pin. The flow confines each group to a range of its edge, and the pin
placer packs the group near its logic inside that range, so a later run can
move pins within the range but not beyond it. The groups are listed below,
with places along the edge measured from the die's south-west corner. The
LEF abstract gives each pin's exact place.

=================================  =====  =====  ====  ================  ================
Group                              Edge   Layer  Pins  Allowed (um)      Route-2 (um)
=================================  =====  =====  ====  ================  ================
scan_en, scan_in, scan_out         west   M4     33    y 41.5 to 51.5    y 48.4 to 51.5
layer stream, layer_tready         west   M4     36    y 52.6 to 110.6   y 103.3 to 106.7
core_clk, core_rst_n               west   M4     2     y 111.7 to 116.2  y 111.8 to 116.2
weight stream, weight_tready       west   M4     67    y 117.3 to 168.6  y 117.3 to 123.7
antenna stream, antenna_tready     east   M4     260   y 5.8 to 168.6    y 96.1 to 121.0
cal_clk, cal_rst_n                 south  M5     2     x 12.5 to 61.5    x 12.6 and 55.0
capture stream, capture_tready     south  M5     67    x 12.5 to 61.5    x 55.1 to 61.5
total                                            467
=================================  =====  =====  ====  ================  ================

Every east pin lies below the keep-out, which starts at y 180.06.

Each data pin meets one buffer next to it: an input drives one buffer, and an
output is driven by one, within 10 um of the pin (``flow/port_cells.tcl``,
at placement, where the 432 data port buffers are then locked in place;
on route-12 all 464 stood within 10 um of their pins after the ECO stage; the clock
pins' buffers come from ``flow/clock_ports.tcl``). ``scan_en`` alone drives nine cells. The chip's drivers therefore
see a pin capacitance and almost no wire inside the block, which is what
the Liberty models assume.

3 Supply
========

3.1 Bumps and grid
------------------

VDD and VSS enter the block only through bumps of 16 um on a 50 um
checkerboard, 8 of each net. The bump sites are listed below by their
centres, measured from the die's south-west corner.

======  ======  ======  =======  =======
y (um)  x 25    x 75    x 125    x 175
======  ======  ======  =======  =======
175     VSS     VDD     VSS      VDD
125     VDD     VSS     VDD      VSS
75      VSS     VDD     VSS      VDD
25      VDD     VSS     VDD      VSS
======  ======  ======  =======  =======

Under the bumps, M8 (horizontal) and M9 (vertical) form a mesh of 1.8 um VDD
and VSS straps in turn, 3.125 um apart, over the whole core. Every bump
covers two whole straps of its own net. The straps on M7, M6 and M5 and the
rails below are given in the specification, section 9.1. M8 and M9 carry
only the block's supply, and M1 to M7 carry its signals, so the chip cannot
route across the block on any layer up to M9.

3.2 IR drop
-----------

The specification's limit is 3% static drop per rail at 1.25 times the
virus power, which is 2.4% (15.1 mV) at the virus power at SS
(specification, section 9.2). The block's analysis holds the bumps at their
ideal voltage, so the limit covers the drop from the bumps to the cells and
nothing above them. Drops of the levels of a hierarchy add, so this 2.4% is
the block's share of the chip's budget, and the drop of the package, the
bumps and any chip-level distribution must be budgeted on top of it. The
share and the drop that run route-12 measured are listed below. Static drop
scales with current, so the column at 1.25 times is the measured figure
scaled by 1.25.

=================================  ===================  ==========================
Rail                               At the virus power   At 1.25 times virus power
=================================  ===================  ==========================
block's share (limit)              2.4%, 15.1 mV        3.0%, 18.9 mV
VDD, route-12                      1.54%, 9.7 mV        1.92%, 12.1 mV
VSS, route-12                      1.97%, 12.4 mV       2.46%, 15.5 mV
=================================  ===================  ==========================

The worst VDD drop is at the east macro of the south row, the worst VSS drop
at the capture buffer in the south-west corner. The virus drew 84.15 mW at SS
over its window in route-12, of which 47.8 mW were macro power, so about
135 mA flows through the 8 bumps of each net, about 17 mA a bump on average. These power and drop
figures are estimates (section 10).

4 Keep-out for the fuse bank
============================

The chip's fuse bank sits over the north-east 30 x 30 um of the die (x 180.006
to 210.006 um, y 180.06 to 210.06 um). The block places no cell there and
routes no signal below M6 there. The use of each layer over the keep-out is
listed below.

=========  ==========================================  ================================
Layers     Block                                       Chip
=========  ==========================================  ================================
M1 to M5   nothing (no cell, rail, strap or via)       fuse bank cells and their wiring
M6, M7     VDD and VSS straps, block signals may pass  nothing
M8, M9     VDD and VSS mesh, vias from M6 upward       nothing
=========  ==========================================  ================================

The fuse bank's wiring must reach it from outside the block's outline, at
the north or east die edge, because the rest of the block is closed to chip
wiring. The LEF abstract must leave M1 to M5 open over the keep-out. On
route-12's routed database the project's layout check finds no instance and
no signal wire below M6 in the keep-out. Route-2's database was also read for
signal wires on M6 and M7 there and had none; that read was not repeated on
later runs. The VDD bump at (175, 175) um overlaps the
keep-out's south-west corner by 3 x 3 um, above M9.

5 Clocks
========

core_clk enters at the west edge and cal_clk at the south edge, and each
drives its own tree. The port budgets of section 7 count from the mean clock
arrival at the block's port registers, not from the clock pins. The chip must
therefore treat each clock pin as a sink with the insertion delay below, and
balance its own launching and capturing registers to it. The insertion delay
is the mean arrival at the port registers from the clock pin, each taken
midway between its early and late arrival, and the skew is the largest
distance of one port register from that mean. The figures of run route-12's
sign-off are listed below. Shift mode has the same tree and the same
figures, with the scan ports' registers added and a skew limit of 500 ps.

=========  ======  =================  ================  =============  ==========
Clock      Corner  Insertion delay    Port-register     Skew limit     Port
                   (ps)               skew (ps)         (ps)           registers
=========  ======  =================  ================  =============  ==========
core_clk   SS      345.7              52.8              58.8           427
core_clk   TT      266.9              40.2              58.8           427
core_clk   FF      222.5              33.6              58.8           427
cal_clk    SS      173.8              4.4               101.7          86
cal_clk    TT      131.4              3.4               101.7          86
cal_clk    FF      107.6              3.6               101.7          86
=========  ======  =================  ================  =============  ==========

Each clock pin drives one BUFx12f_ASAP7_75t_L at the pin (2.2 um from
core_clk's, 1.4 um from cal_clk's), placed before the tree is built
(``flow/clock_ports.tcl``), so the chip's clock driver sees one input: the
Liberty models give core_clk 2.36, 2.54, 2.82 fF and cal_clk 2.42, 2.60, 2.88 fF at SS, TT
and FF. Inside the block the clock paths are held to a transition of 100 ps
at every corner (both modes' SDC). Route-12 misses that limit on 5 of its
12,589 clock-path pins, in both modes: the input of one split leaf buffer,
``clkleaf_split_111148`` (106.5 ps at SS, 113.9 ps at FF), and the inputs of
four buffers of ``u_weight_mem/wdata_clk``'s subtree (up to 113.4 ps at FF,
``make clock-slew``); every other clock pin is within it.

The skew limit is 5% of each clock's period. The two clocks are
asynchronous, every crossing between them passes a synchronizer inside the
block, and the chip needs no timing relation between them.

6 Resets
========

Each reset pin is asynchronous and active low, and either one alone resets
the whole block. A pulse at either pin must last at least 40 ns with both
clocks running, because no flip-flop has an asynchronous reset and each
reset is synchronized in its own domain and forwarded to the other
(specification, section 2.2). Both pins asserted together act as one reset.
The delays of each reset are listed below, counted from the pin's falling
edge.

===========  =========  ================================  ===================================
Reset        Minimum    Own domain in reset within        Other domain in reset within
===========  =========  ================================  ===================================
core_rst_n   40 ns      4 core_clk cycles, 4.7 ns         3 core_clk and 4 cal_clk cycles,
                                                          11.7 ns
cal_rst_n    40 ns      4 cal_clk cycles, 8.1 ns          3 cal_clk and 4 core_clk cycles,
                                                          10.8 ns
===========  =========  ================================  ===================================

Either reset stops all four streams with their tready low while the logic
behind each port is in reset, and loses the beats in the pipeline and the
output FIFO, so a symbol in progress ends without ``antenna_tlast``. Weight
and capture sets in progress are dropped, both weight buffers become invalid
with buffer 0 live, the coefficients, P and lambda return to their reset
values, every status flag is cleared and a BIST in progress is abandoned.
The full list is in the interface specification, section 9. Each port may
accept a transfer in the first cycle after the reset of its own logic ends,
and the core ports and the capture port can leave reset up to 11.7 ns apart.

7 Port budgets
==============

The block was closed to the budgets listed below at SS, FF and TT. Each
delay counts from the mean clock arrival at the port registers (section 5),
the minimum of every delay is 0, and a stream's ready signal has the budget
of its data.

=========================  ===========================  ============  ============
Interface                  Clock and period             Input delay   Output delay
=========================  ===========================  ============  ============
layer stream               core_clk, 1176.47 ps         530 ps        530 ps
weight stream              core_clk, 1176.47 ps         470 ps        470 ps
capture stream             cal_clk, 2034.5 ps           815 ps        815 ps
antenna stream             core_clk, 1176.47 ps         590 ps        590 ps
every port in shift mode   core_clk or cal_clk, 10 ns   4 ns          4 ns
=========================  ===========================  ============  ============

An input delay is the time the chip takes outside the block, from the clock
edge at the port registers to the pin. An output delay is the time the chip
needs from the pin to its own capturing register, setup included. Every input
is budgeted as driven by a BUFx2_ASAP7_75t_R cell and every output as loaded
by 4 fF. Setup uncertainty is 35.3 ps on core_clk, 61.1 ps on cal_clk and
300 ps in shift mode, hold uncertainty is 8 ps, and cells and wires carry 5%
derates (10% on the macros).

The block's hold margin at each input interface is the worst hold slack of
any path from its inputs in route-12's sign-off database (``make input-hold``;
functional mode, minimum input
delay 0, the hold uncertainty and derates above), listed below in ps. A chip
whose inputs change earlier after the clock than the budget's minimum uses up
this margin.

=================  ======  ======  ======  ==========================
Inputs             SS      TT      FF      Worst input at FF
=================  ======  ======  ======  ==========================
layer stream       38.5    21.7    8.2     ``layer_tdata[31]``
weight stream      52.9    28.7    11.4    ``weight_tvalid``
capture stream     44.2    27.3    14.4    ``capture_tdata[47]``
antenna_tready     95.3    49.6    22.4    ``antenna_tready``
scan_in            38.8    27.6    18.8    ``scan_in[9]``
=================  ======  ======  ======  ==========================

The reset pins are asynchronous inputs into synchronizers, bounded to one
core period from the pin with no hold check. ``scan_en`` is held at 0 in
functional mode and at 1 in shift mode and has no budget. In functional mode
``scan_out`` is not timed and ``scan_in`` is bounded to one core period.
The scan ports belong to core_clk except ``scan_in[15]`` and
``scan_out[15]``, which belong to cal_clk.

8 Scan
======

Every flip-flop is an SDFH scan cell on one of 16 chains. The chains are
stitched by placement after global placement and stitched again leaf by leaf
once the clock tree is built, so that a scan step crosses leaves only
between whole leaves. Chains 0 to 14 hold the core_clk flip-flops and chain
15 the cal_clk flip-flops, so no chain changes clock and no lockup latch is
needed. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` at
1 selects the scan inputs of every flip-flop and opens every clock gate.
Shift runs at 100 MHz on both clocks.

The ASAP7 scan flip-flop has only an inverted output (QN), and each flop's
QN drives the next flop's scan input, through inverters and buffers where
the stitch or repair put them. Whether a chain delivers at ``scan_out`` the
bits that entered at ``scan_in`` or their complement therefore depends on the
chain. The chains of route-12's final netlist are listed below, as the
project's scan shift simulation traced them through their buffers and
inverters and shifted 256 bits through each without a mismatch.

========  ========  =====  ==========
Chain     Clock     Flops  Inverting
========  ========  =====  ==========
0         core_clk  631    yes
1         core_clk  630    no
2         core_clk  631    yes
3         core_clk  639    yes
4         core_clk  638    no
5         core_clk  623    yes
6         core_clk  641    yes
7         core_clk  629    yes
8         core_clk  629    yes
9         core_clk  634    no
10        core_clk  629    yes
11        core_clk  634    no
12        core_clk  634    no
13        core_clk  638    no
14        core_clk  630    no
15        cal_clk   129    yes
total               9,619
========  ========  =====  ==========

The longest chain loads in 641 shift
cycles, 6.41 us at 100 MHz. The flow writes the order of every chain, head
first, to ``scan_chains_cts.txt`` among its results, and the pattern tool
should take the order and the inversions from the final netlist.

9 Memory BIST
=============

The BIST runs March C- over all eleven macros (specification, section 7.3).
It is started and read through the in-band packets of the interface
specification, sections 3.2, 4.2 and 8, as follows.

1. Keep both clocks running (interface specification, section 8). The
   capture buffer is written on cal_clk, and a write not acknowledged within
   64 core cycles ends the BIST with the capture buffer reported untested.
2. Send a configuration beat (``layer_tuser`` = 1) with opcode 0x3
   (BIST_START) in ``layer_tdata[31:28]``.
3. The BIST starts once every data beat accepted before it has read its
   weights and the capture replay has stopped. From then on
   ``layer_tready``, ``weight_tready`` and ``capture_tready`` stay low until
   it ends, while the antenna stream keeps draining the beats accepted before
   it. Weight and capture sets in progress are dropped.
4. Send a configuration beat with opcode 0x4 (STATUS). It is handled once
   the BIST has ended, from the port or, if it follows BIST_START directly,
   from the input register, and is then issued at the next subcarrier
   boundary. The BIST takes about 11,500 core cycles (13.5 us).
5. Read status beat 0, the first of the two antenna beats with
   ``antenna_tuser`` = 1. The BIST passed when its bits are as listed below.
6. Load a full weight set and select its buffer before precoding again,
   because the BIST leaves both weight buffers and both capture halves
   invalid. If bit 7 is set, follow the interface specification, section 8,
   before the next capture set.

The BIST bits of status beat 0 are listed below. The fail bits stay latched
until the next BIST or reset.

========  ==========================================================  ============
Bits      Meaning                                                     Pass value
========  ==========================================================  ============
[6]       a BIST has finished since reset                             1
[7]       capture buffer untested (a write timed out on cal_clk)      0
[12:8]    fail, fakeram_256x128 of bank 0 to 4                        0
[17:13]   fail, fakeram_256x64 of bank 0 to 4                         0
[18]      fail, fakeregfile_128x64 (capture buffer)                   0
========  ==========================================================  ============

The testbench's BIST run passed on route-12's final netlist in the sign-off,
from three random starts and from all ones.

10 Caveats
==========

* The block has SIGNOFF PASS on run route-14, with every clock-path pin
  within the constraints' 100 ps transition (worst 92.4 ps at FF, section 5);
  hold is met by +16.2 ps at SS and +7.5 ps at FF, and setup at SS by
  +21.0 ps, on the input ``antenna_tready`` into a clock gate enable. The
  other figures of this note are route-12's where they name it, so a top
  that times the block flat should leave margin
  for the spread between its timing and the block's. The input hold margins
  of section 7 are the block's own. The SS Liberty model's port slack agrees
  with flat timing within 5 ps on every port's setup and hold check
  outside the model's limits (route-12, ``make check-views``), but the models carry
  no on-chip variation and their output hold arcs are the late clock-to-output
  arcs: time the block's ports on its netlist and SPEF where
  that matters.
* The macros have abstract views and a typical-only Liberty model, which
  is used at SS and FF with a 10% derate. Timing through a macro, in the
  sign-off and in the block's Liberty models alike, is an estimate.
* The GDS holds each macro as an empty cell of its master's name. The
  macros' own layout is not in it and was not checked by DRC or LVS with the
  block.
* The macros have no power model. The sign-off takes their power from the
  abstract Liberty models and the specification's per-access estimates. The
  virus power, the IR drop of section 3.2 and the IR map rest on it and are
  estimates.
* The virus activity comes from a simulation without cell delays and leaves
  out glitch power.
* ASAP7 has one extraction rule set. The SPEF files of the three corners
  therefore carry the same wire parasitics.
* The Liberty models cover functional mode only. Shift mode is held to the
  4 ns budgets of section 7. Scan capture is not a timed mode of the block.
* The BIST duration of section 9 was measured in RTL simulation
  (``make figures``), not by the testbench's BIST run and not on the netlist.
