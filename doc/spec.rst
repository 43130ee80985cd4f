==========================================
Ecru-PRC precoder slice: specification
==========================================

1 Design
========

The precoder slice ``precoder`` is one flat block in ASAP7. It serves 8
antennas of one 100 MHz carrier. Layer symbols arrive on a 32-bit stream at
one per core cycle, eight lanes multiply each symbol by one complex weight per
antenna and accumulate the eight layers of a subcarrier, and one 256-bit beat
of eight antenna samples leaves the block every 8 cycles.

The weights are held in a double-buffered memory of ten single-port macros,
five ``fakeram_256x128`` and five ``fakeram_256x64``. One buffer is read while
the other is loaded. A write path takes uncalibrated weights on a 64-bit
stream, multiplies each by its antenna's reciprocity coefficient and stores
the result. The coefficients are tracked by a recursive-least-squares (RLS)
engine from mutual-coupling captures, which arrive on the calibration clock
and are held in a two-clock ``fakeregfile_128x64``. Configuration travels in
band on the layer stream, and status returns in band on the antenna stream.

The block is hardened as a single level. Its ports, packets and status
fields are given in the interface specification.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, asynchronous to each other. Their constraints are
listed below.

============  ==========  ==========  ===========  ===========  =========================================
Clock         Frequency   Period      Setup        Hold         Logic
                                      uncertainty  uncertainty
============  ==========  ==========  ===========  ===========  =========================================
core_clk      850 MHz     1176.47 ps  35.3 ps      8 ps         everything except the capture write side
cal_clk       491.52 MHz  2034.5 ps   61.1 ps      8 ps         capture input, capture write port, BIST
                                                                write agent
both (shift)  100 MHz     10 ns       300 ps       8 ps         scan chains
============  ==========  ==========  ===========  ===========  =========================================

Signals cross between the clocks only through the two-flip-flop synchronizer
``prc_sync``. The crossings are listed below.

* From cal_clk to core_clk: the half-full toggles and the capture set error
  toggle of the capture buffer, the BIST write acknowledge and the reset.
* From core_clk to cal_clk: the half-free toggles, the BIST active level, the
  BIST write request with its address and data bit, and the reset.

Every crossing is a toggle or a level. The BIST write address and data are
set one core cycle before the request toggles and held until the acknowledge
returns. Their paths into the synchronizer are bounded to half a core period,
so they are stable whenever the agent sees the request.

2.2 Resets
----------

Each domain has an asynchronous active-low reset pin (``core_rst_n``,
``cal_rst_n``), synchronized in its own domain by ``prc_reset_sync``. No
flip-flop has an asynchronous reset, because the ASAP7 scan flip-flop has
none. The synchronized reset of each domain is forwarded to the other domain
through ``prc_sync``, and the reset that a domain acts on is its own or the
forwarded one. A reset at either pin therefore resets the whole block, and the
far domain follows a few cycles later. Valid flags, counters, the RLS state
and every handshake register take the reset. Datapath registers without a
reset are flushed because the pipelines keep running with no valid input
while the reset is held.

The minimum reset pulse is 40 ns at either pin, with both clocks running. The
pulse must outlast every delay in the table below. A pulse loses up to one
cycle of each clock it passes through, because its edges are sampled.

==============================================  =========================  ==========
Step                                            Cycles                     Time (ns)
==============================================  =========================  ==========
own synchronizer and reset register, pin edge   4 core or 4 cal            4.71, 8.14
to domain in reset
forwarding synchronizer and reset register      4 of the receiving clock   8.14, 4.71
into the other domain
pulse lost in the two synchronizers             1 core + 1 cal             3.21
longest pipeline flush (RLS loop bound)         16 core                    18.82
crossing toggles and BIST handshake settle      3 of the receiving clock   3.53, 6.10
==============================================  =========================  ==========

The longest requirement is the core domain under ``cal_rst_n`` alone. The
forwarded reset must still cover the RLS flush and the settling of the toggles
that arrive from the calibration side:

   3.21 + 18.82 + 3.53 = 25.6 ns

Under ``core_rst_n`` alone the core domain needs 1.18 + 18.82 + 3.53 = 23.5 ns.
The calibration side under ``core_rst_n`` alone needs 3.21 ns plus its own
flush of at most 3 cal cycles and 3 cal cycles of settling, 15.4 ns in all.
The 40 ns figure leaves at least 14.4 ns of margin. The forwarded reset leaves
from the far domain's synchronizer, ahead of its reset register, so the two
domains enter and leave reset at most 3 cycles of one clock and 4 of the
other apart, 11.7 ns when ``core_rst_n`` leads and 10.8 ns when ``cal_rst_n``
leads. No port accepts a transfer while the logic behind it is in reset.

2.3 Modes
---------

The block is timed in two modes, listed below.

=====  ======================  ================================  ==============
Mode   Constraints             Clocks                            Case analysis
=====  ======================  ================================  ==============
func   constraints/func.sdc    core_clk 1176.47 ps, cal_clk      scan_en = 0
                               2034.5 ps
shift  constraints/shift.sdc   core_clk and cal_clk at 10 ns     scan_en = 1
=====  ======================  ================================  ==============

3 Precoding
===========

3.1 Lane arithmetic
-------------------

For subcarrier *s* with layer symbols x(l), antenna *a* sends the sum over the
received layers of w(g, l, a) x(l), where g is the four-PRB group of the
subcarrier. Symbols are signed Q1.15, stored weights signed Q1.11. Each lane
forms the exact complex products and sums them in a 32-bit signed
accumulator. A product is at most 2^26 in magnitude, a complex component sums
two of them and a subcarrier sums eight. The accumulator stays below 2^30 and
never overflows.

The output is rounded to nearest with ties toward positive infinity and
saturated, separately for I and Q:

   out = sat16((acc + 2^10) >>> 11)

where ``>>>`` is an arithmetic shift and sat16 limits to [-32768, 32767]. The
result is again Q1.15.

3.2 Pipeline
------------

Because the read address depends only on the layer and subcarrier counters,
the weight read is issued when a symbol is accepted and the symbol is delayed
to meet its weight at the lane. The stages of the core pipeline are listed below.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
0      input register, configuration beats removed, layer and subcarrier counted,
       bank and row formed
1      address and enables registered at the macro pins
2      macro read (220 ps clock to output), data registered beside the macro
3      symbol and bank selects registered beside the lanes
4      bank select (AND-OR over five banks) and pre-additions, registered in
       each lane
5      complex multiply, products held as split partial products
6      partial products merged into the accumulation, cleared at layer 0
7      round and saturate
8      antenna register, the head of the output FIFO
=====  ==========================================================================

A subcarrier's last layer beat reaches the antenna register 8 cycles after it
is loaded into the input register. The latency from that beat's acceptance
to its antenna beat is thus 8 core cycles with an empty FIFO. The lane
covers stages 4 to 7, the 4 cycles of the ``LATENCY`` parameter of
``prc_lane``, and takes its inputs from the stage 3 registers. The streams are
flow-controlled, and the testbench checks order and content, not a latency.

3.3 Output FIFO
---------------

The output FIFO has four places, three entries of 258 bits (data,
``antenna_tuser``, ``antenna_tlast``) and the antenna register at its head.
It never overflows, because every beat that will produce an antenna beat
reserves a place before it leaves the input register. A subcarrier reserves
one place when its layer 0 leaves, a STATUS request reserves two, and a place
is returned when its antenna beat is taken. A layer 0 waits in the input
register while all four places are reserved. The pipeline behind the input
register never stalls.

The depth follows from the time a subcarrier holds its place. Its layer 0
leaves the input register in cycle t, layer 7 in cycle t + 7, and its antenna
beat is in the antenna register in cycle t + 15. With ``antenna_tready`` high
the beat is taken in that cycle, and the place is free again in cycle t + 16.
One subcarrier starts every 8 cycles, so at full rate two places are held:

   places = 16 / 8 + 2 (status pair) = 4

A STATUS request is issued only at a subcarrier boundary and only while at
most two places are reserved. The layer 0 at that boundary waits while the
request waits, and also in the cycle in which the request is issued and the
cycle after it, which leave the FIFO's input free for the two status beats.
Each request therefore costs the layer stream at least two cycles.
The worst case for the reserve is a ``layer_tlast`` on every data beat, which
makes one-layer subcarriers. Each then holds its place for 9 cycles. Such
traffic runs at 4 subcarriers in 9 cycles and slows down the layer stream
instead of overflowing the FIFO. With ``antenna_tready`` low, ``layer_tready``
falls once all four places are reserved and the input register and its skid
register are full.

``antenna_tready`` enters the FIFO's state only at its last logic level. The
occupancy is held as a thermometer code, and its next value for a loaded and
for a waiting antenna register is formed from registers alone; the reserve
count's next value with and without a returned place likewise. The ready
input then selects between the two, so that its path after the 590 ps of
input delay that the integration notes give the antenna stream is a few
gates long. The form adds no cycle of latency and changes no beat at the
pins.

3.4 Throughput
--------------

A lane takes one layer symbol a cycle with no bubble at ``layer_tlast``, so
the block delivers 850 MHz / 8 = 106.25 M subcarriers/s. The carrier needs
3,276 subcarriers per symbol at 28,000 symbols/s, 91.7 M subcarriers/s, and
the block has 15.8% in hand. A symbol of 3,276 subcarriers spans 69 groups of
48 (68.25, the last group partial), 26,208 core cycles (30.8 us).

The testbench reports ``bench_subcarriers_per_us``, the number of antenna
beats divided by the time from the first to the last of them, over at least
one symbol. Weights are loaded before the window, ``antenna_tready`` stays
high and configuration beats fall only between symbols. The figure must be
at least 106.0.

4 Weight memory
===============

4.1 Word layout
---------------

A 192-bit word holds one layer's eight weights for one group. The fields of
antenna *a* (0 to 7) are given below.

=====================  ======  =====================================
Field                  Format  Bits
=====================  ======  =====================================
I weight of antenna a  Q1.11   [24a+11:24a]
Q weight of antenna a  Q1.11   [24a+23:24a+12]
=====================  ======  =====================================

Bank *b* (0 to 4) is one ``fakeram_256x128`` and one ``fakeram_256x64``
macro at the same row. The upper 8 bits of every weight lie in the wide macro
and the lower 4 bits in the narrow one, as listed below. Every lane takes
16 bits from one macro and 8 from the other.

=================  =========================  ==========================
Macro              I of antenna a             Q of antenna a
=================  =========================  ==========================
fakeram_256x128    [16a+7:16a] holds I[11:4]  [16a+15:16a+8] holds Q[11:4]
fakeram_256x64     [8a+3:8a] holds I[3:0]     [8a+7:8a+4] holds Q[3:0]
=================  =========================  ==========================

4.2 Bank and row mapping
------------------------

A buffer holds 69 groups of 8 layers, 552 words. Word w = 8g + l of buffer
*k* lies in bank w mod 5 at row 128k + (w div 5). Buffer 0 uses rows 0 to 110
and buffer 1 rows 128 to 238, so the top row bit is the buffer and no count
error in one buffer can reach the other. Banks 0 and 1 hold 111 words of a
buffer, banks 2 to 4 hold 110.

The address generators never divide. A group base (bank, row) is reset to
(0, 128k) at the first data beat of a symbol and advanced by 8 words at each
new group: the bank by 3 modulo 5, the row by 1, and the row by one more when
the bank wraps. The base is reloaded at layer 0 of every subcarrier, and each
further layer moves to the next bank, with a row step when the bank wraps.
The group counter saturates at 68.

Two reads in a row hit the same bank only when a symbol ends and the next
begins, because the last word read and word 0 may share a bank. A write is
issued in the first cycle its bank is not read, which with whole subcarriers
is at most 2 cycles after it is ready. Symbols shorter than a subcarrier read
word 0 of bank 0 up to four times in a row and can hold a write longer
(interface specification, section 6). The eight reads of a subcarrier touch
three banks twice and two banks once, and the base bank rotates from group to
group, so the SRAM current is spread over all ten macros.

4.3 Buffers and select
----------------------

Each buffer has a valid flag. The live buffer is 0 after reset. A SELECT
request names a buffer, and if that differs from the live buffer the select
is pending until the first data beat of the next symbol, where the live
buffer changes. Weight sets always go to the other buffer, latched at a set's
first beat. A swap onto a buffer whose set is still in flight is postponed
to a later symbol. A new set is held off while a select is pending. The
outcomes of every such meeting are given in the interface specification,
section 6.

5 Write path and calibration
============================

A weight beat carries two uncalibrated weights (signed Q1.15) for antennas 2j
and 2j + 1. Four beats make a word and 552 words, 2,208 beats, make a set.
Beat *b* of a set belongs to word b div 4 with j = b mod 4. The path makes two
complex products a cycle and writes at most one word every 4 cycles. A write
delay of 2 cycles therefore never builds a backlog. A longer delay behind
short symbols fills the path's two word registers and holds off the weight
stream for a few cycles.

The coefficients of all eight antennas are copied at a set's first beat and
the whole set is calibrated with that copy. With weight w = wr + j wi (Q1.15)
and coefficient c = cr + j ci (signed Q2.14), the exact integer products are

   re = wr cr - wi ci,   im = wr ci + wi cr

Each has 29 fractional bits. The stored weight is rounded to 11 fractional
bits and saturated to 12 bits:

   w_cal = sat12((v + 2^17) >>> 18)

for v = re and v = im, with sat12 limiting to [-2048, 2047].

A set's buffer stays invalid while the set is in flight. The flag is set as
word 551 of a set that ended at the right count is passed to the weight
memory for writing. The framing rule for malformed sets is given in the
interface specification, section 5.

6 Capture buffer and RLS engine
===============================

6.1 Capture buffer
------------------

The capture buffer is one ``fakeregfile_128x64``, written on cal_clk and read
on core_clk, and used as two halves. Half *h* occupies addresses 64h to
64h + 63. A capture set of 64 words fills one half. Its word 2a + 16r is the
sample x of antenna *a* in round *r* (0 to 3), and word 2a + 1 + 16r is the
matching sample y. The write side passes a full half to the core side by a
toggle, and the core side replays it one word a cycle in address order into
the RLS engine and returns it by another toggle. The toggle leaves on the
cal_clk edge that accepts ``capture_tlast``, one edge before word 63 reaches
the macro, which limits when cal_clk may stop (interface specification,
section 7). A half is owned by exactly one side at a time, and the two ports
never meet on one address.

Replay visits each antenna every 16 cycles, also from one half into the next,
because an antenna's pair of words recurs every 16 addresses.

6.2 RLS formats
---------------

Each antenna's state is its coefficient *c* and its inverse correlation *P*,
held in flip-flops. The formats are listed below.

=============  ======================  ==============  =======================
Quantity       Format                  Reset           Range
=============  ======================  ==============  =======================
c (I and Q)    signed Q2.14            0x4000 + j0     sat16 at each update
P              unsigned Q4.12          0x1000 (P0)     [0x0010, 0xFFFF]
lambda         unsigned Q1.15          0x7EB8 (0.99)   [0x6000, 0x8000]
x, y           signed Q1.15            none            full scale
=============  ======================  ==============  =======================

With c = 1 and no captures, uncalibrated weights pass unchanged apart from
rounding. The lower bound on P keeps the state out of zero, from which the
update could not leave. The upper bound holds P finite on a muted antenna,
where each update divides P by lambda.

6.3 Update
----------

For antenna *a* and one measurement (x, y), the update uses only exact
integers. ``>>>`` is an arithmetic (floor) shift and the division is unsigned
and rounds down.

::

   m   = xi*xi + xq*xq
   cxi = (ci*xi - cq*xq) >>> 14
   cxq = (ci*xq + cq*xi) >>> 14
   ei  = yi - cxi
   eq  = yq - cxq
   d   = (lambda << 1) + ((P * m) >> 26)
   g   = min(0xFFFF, (P << 16) / d)
   Pn  = max(0x0010, g)
   hi  = (xi*ei + xq*eq) >>> 15
   hq  = (xi*eq - xq*ei) >>> 15
   ci' = sat16(ci + ((g*hi + 2^12) >>> 13))
   cq' = sat16(cq + ((g*hq + 2^12) >>> 13))

This is the scalar RLS for y = c x. d carries 16 fractional bits, g is
``P / (lambda + P |x|^2)`` in the Q4.12 format of P, and the new P equals g.
Since lambda is at least 0x6000, d is at least 0xC000 and never zero. The quotient
reaches 0x10000 exactly when P >= d. One comparison gives the saturation,
and the divider needs only 16 quotient bits. Updates of one antenna are
applied in capture order.

6.4 Update pipeline
-------------------

One pipeline serves the eight antennas and accepts one update every 2 cycles.
An antenna's state must be written back before the antenna returns 16 cycles
later, and an RTL assertion checks this. The chain is listed below. Stage 1
is loaded in the cycle the x word arrives, together with the antenna's c and
P.

==========  ================================================================
Stage       Work
==========  ================================================================
1           x, c and P registered
2           y registered, partial products of m and c x
3           m and c x summed
4           e formed, partial products of P m
5           d formed, partial products of conj(x) e
6           h formed, P >= d compared, quotient bits 15 and 14
7 to 13     quotient bits 13 to 0, two a stage
14          g saturated, Pn formed and clamped, partial products of g h
15          c' rounded and saturated, c' and Pn written
==========  ================================================================

The state read into stage 1 is written back at most 14 cycles later, inside
the 16-cycle bound, and no bypass is needed. An x word not followed by the y word of
the same antenna starts no update.

7 Test
======

7.1 Scan
--------

Scan insertion maps every flip-flop to an SDFH cell and orders 16 chains by
placement. Chains 0 to 14 hold core_clk flip-flops and chain 15 holds the
cal_clk flip-flops, which keeps one clock per chain and needs no lockup
latch. A synchronizer's first stage is never the last cell of a chain. The RTL
carries ``scan_en``, ``scan_in`` and ``scan_out`` as ports, with ``scan_out``
tied low until the chains are stitched.

7.2 Clock gating
----------------

Clock gates are ICG cells behind ``prc_clock_gate``, with SE driven by
``scan_en`` so that every gated register shifts in scan mode. The lanes, the
write path, the RLS engine, the capture replay and the BIST each gate their
registers on their own valid or active signal.

7.3 Memory BIST
---------------

The BIST runs March C- over all eleven macros with solid data backgrounds:

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The ten weight macros are tested first, together on core_clk, 10 operations
on each of 256 rows. The capture buffer follows. It is read on core_clk and
written by a cal_clk agent through a request and acknowledge handshake, with
5 writes and 5 reads on each of 128 addresses. Each write takes about 13
core cycles, because its handshake crosses the clocks twice. From BIST_START
leaving the input register to its end, a BIST takes about 11,500 core cycles
(13.5 us) in RTL simulation. Each step of a write handshake waits at most 64
core cycles. A write not acknowledged by then ends the BIST with the capture
buffer reported untested, after about 2,650 core cycles when cal_clk is
stopped from the start. The time-out bounds the BIST, but the capture write
side does not see a BIST while its clock is stopped. The resulting limit on
cal_clk, and the BIST's start, hold-off and results, are given in the
interface specification, section 8. The BIST run of the testbench passes on
the final netlist. With fault-free macros a BIST that leaves elements out
ends with the same results, so the BIST bench (``tb/precoder_bist_tb.sv``)
holds each BIST's duration at the ports, from BIST_START to its status beat,
to 11,000 to 12,000 core cycles with cal_clk running and 2,400 to 2,900 with
it stopped.

8 Floorplan and clocking
========================

8.1 Core size
-------------

The outline is near square at 54% starting utilization, counting cells, taps
and macros over the core. The macro areas are listed below.

=====================  =====  ===============  ===========
Macro                  Count  Size (um)        Area (um2)
=====================  =====  ===============  ===========
fakeram_256x128        5      16.72 x 84.0     7,022.4
fakeram_256x64         5      16.72 x 42.0     3,511.2
fakeregfile_128x64     1      8.36 x 33.6      280.9
total                  11                      10,814.5
=====================  =====  ===============  ===========

The floorplan was first drawn for an estimate of 8,000 um2 of cells. The core
area was then (8,000 + 10,814.5) / 0.54 = 34,842 um2, a square of 186.7 um,
and the regions and pin ranges below are drawn for a 186 um core (54.4%).
They scale with the real core.

Trial synthesis replaced the estimate. At LANE_MULTIPLIERS = 3, the smaller
setting, it gave about 100,000 cells (99,764 cells of 13,900 um2, run place-3
of the run records). The planned size is therefore about 100,000 synthesized
cells and about 115,000 placed cells, because scan insertion, the clock tree,
timing repair and taps add about 15% to synthesis. The cells of each unit are
listed below, as synthesized from the frozen RTL in run route-2 and as placed
and resized in run place-3, before scan stitching and the clock tree. The
rest holds the input stage, the sequencer, the capture side, the BIST and the
synchronizers.

=============================  =====================  =====================
Unit                           Synthesized (route-2)  Placed (place-3)
=============================  =====================  =====================
eight lanes                    43,000 (5,380 a lane)  44,900 (5,600 a lane)
RLS engine                     31,300                 32,100
write path                     15,000                 15,300
output stage                   4,100                  3,900
weight memory, without macros  3,500                  3,800
rest                           2,600                  5,000
total                          99,500                 105,000
=============================  =====================  =====================

The specification's limits carry the planned 100,000 synthesized cells, and
the sign-off's size check allows 1.5 times that, 150,000. The routed database
is held to 115,000 placed cells within 20%, that is 92,000 to 138,000. Run
route-2 synthesized 99,508 cells and placed 118,781. LANE_MULTIPLIERS = 4
would add about 730 cells a lane, so 3 stays.

With the scan flops and taps counted, the flow sizes a square core of
207.1 um at 54%. The outline frozen at RTL freeze is given in section 8.6.

8.2 Regions
-----------

The regions follow the data flow from west to east. Their places on a 186 um
core are given below.

================  ===============================  ==============================================
Region            Place (um)                       Contents
================  ===============================  ==============================================
north macro row   x 25 to 151, y 102 to 186        five fakeram_256x128, flush with the north edge
south macro row   x 55 to 181, y 0 to 42           five fakeram_256x64, flush with the south edge
capture corner    x 0 to 55, y 0 to 70             capture buffer, cal_clk logic, RLS engine
west strip        x 0 to 55 from y 70, and x 0 to  input stage, configuration, sequencer, BIST,
                  25 beside the north row          write path
lane band         x 55 to 181, y 46 to 98          eight lanes, each fed from all five banks
output region     x 151 to 186, y 102 to 156       output FIFO and antenna register
keep-out          north-east 30 x 30 of the die    no cells, no routing below M6
================  ===============================  ==============================================

The lane band holds about 3,500 um2 of lane cells in 6,552 um2 (53%). The west
strip and capture corner hold about 3,300 um2 in 7,700 um2 (43%). No region
starts above 55% cell density, and a CI script (``scripts/check_floorplan.py``)
measures each region after scan insertion. About 480 read-bus wires and 128
output wires cross the lane band's midline, which is why it is kept at this
density.

8.3 Macro placement
-------------------

A macro has all its signal pins on its west side in R0. Four macros of a row
are placed as two pairs, the west one of each pair in MY with its pins turned
east and the east one in R0. The two share one pin channel of about 14 um. The fifth macro is in R0 with a channel of its own on its west
side. A row is then 5 x 16.72 + 3 x 14 = 125.6 um wide, inside its 126 um
span. The read registers stand in the channels next to their macro, and there
is room beside each macro input for five hold buffers. A soft placement
blockage over every channel keeps its entrance clear of other cells. The
capture buffer stands at the south-west corner of the core in MY, with its
pins turned east toward the capture corner logic.

8.4 Pins and keep-out
---------------------

The pin edges are listed below.

===========================================  ==========  ======================================
Pins                                         Edge        Place
===========================================  ==========  ======================================
layer, weight, core_clk, core_rst_n, scan    west        level with the lane band and write path
antenna                                      east        below the keep-out
capture, cal_clk, cal_rst_n                  south       under the capture corner
===========================================  ==========  ======================================

The keep-out is a hard placement blockage with routing blockages on M1 to M5,
and the power grid leaves it free below M6. Signals route on M1 to M7, and M8
and M9 carry only power.

8.5 Clock structure
-------------------

Each clock has its own tree, core_clk from the west edge and cal_clk from the
south edge. cal_clk reaches only the capture corner. Clock gates are placed
beside the registers they drive, and the tree is built after placement on
the gated clocks. The synchronizers sit at the boundary of the capture
corner, each pair of flip-flops abutted.

8.6 Outline at RTL freeze
-------------------------

The RTL is frozen at the commit that declares it in the README. At 54%
starting utilization the flow sized the outline listed below (run route-1 of
the run records), and the regions of section 8.2 scale with its core. After
freeze, an RTL change needs a reason from a report, a review or a failing
test, given in its commit.

=============  ====================  ============
Outline        Width x height (um)   Area (um2)
=============  ====================  ============
die            210.006 x 210.060     44,114
core           207.306 x 207.360     42,987
=============  ====================  ============

9 Power grid and IR drop
========================

9.1 Grid
--------

The supply enters only through bumps on a 50 um checkerboard. The first row
and column lie 25 um from the south-west corner of the die, and a site is VDD
when its row and column indices sum to an even number, VSS otherwise. A die
of up to 225 um has sites at 25, 75, 125 and 175 um in each direction, 16
bumps with 8 on each net. The bump's 16 um square covers an M9 strap of its
net, and the IR analysis takes the strap points inside the square as its
sources. A flow script computes the sites from the outline.

Current flows from the M8 and M9 mesh through straps on M7, M6 and M5 down
to the rails on M1 and M2. The M5 straps cross the M4 supply pins of every
macro. The kit's deck limits an M8 or M9 strap to 2 um and wants 1 um between
wide straps, so a single 7.5 um M9 strap per net under each bump, as first
planned, breaks the width rule (run route-1: eight M9.W.5 markers). M8 and
M9 carry no signals, so each is instead a dense mesh over the whole core:
1.8 um straps of VDD and VSS in turn, 3.125 um apart, VSS half a step below
(M8) or west (M9) of each bump row or column and VDD half a step above or
east. Each net thus has 29% of each layer, against 13% on M8 and 15% on M9
in the first grid, and every 16 um bump covers two whole straps of its own
net and part of a third. The table lists the straps.

=====  =====================  ==========  ==========  ==============
Layer  Direction              Width (um)  Pitch (um)  Nets
=====  =====================  ==========  ==========  ==============
M1     horizontal, rails      0.018       0.54        VDD, VSS
M2     horizontal, rails      0.018       0.54        VDD, VSS
M5     vertical               0.12        5.4         VDD, VSS
M6     horizontal             0.288       5.4         VDD, VSS
M7     vertical               0.544       10.8        VDD, VSS
M8     horizontal             1.8         6.25        VDD, VSS
M9     vertical               1.8         6.25        VDD, VSS
=====  =====================  ==========  ==========  ==============

The pitch is that of one VDD and VSS pair.

9.2 IR budget
-------------

Static IR drop is judged at the slow corner (SS, 0.63 V, 100 C) on the power
virus. Static drop scales with current, so a limit of 3% at 1.25 times the
virus power becomes 3% / 1.25 = 2.4% at the virus power, which is
0.024 x 0.63 V = 15.1 mV per rail. The budget is split as listed below.

======================  ==========
Part of the grid        Drop (mV)
======================  ==========
M8 and M9 mesh          5.5
M5 to M7 straps         5.5
vias and rails          4.1
total                   15.1
======================  ==========

The macros have no power model and are counted at 2.4 mW per
``fakeram_256x128``, 1.4 mW per ``fakeram_256x64`` and 0.8 mW for the
``fakeregfile_128x64`` at one access a cycle, 19.8 mW in all. With an
estimated 20 to 40 mW of cells, the virus draws 40 to 60 mW, 63 to 95 mA at
0.63 V, or 1.2 to 1.7 W/mm2 over the core. These figures rest on estimated
macro power. The measured power is given in section 9.4 and the measured
drop in section 9.5.

9.3 Threshold voltage mix
-------------------------

Synthesis maps to LVT and RVT, and the flip-flops and clock buffers are
LVT. SLVT is added only by timing repair, and stays at or below 32% of
cells. With RVT alone, the final adders of the RLS and write-path split
products left placement 241 ps short of the period (run place-3).

9.4 Power under the virus
-------------------------

The virus run of the testbench (``+test=virus``) drives all eight lanes with
full-scale random symbols and weights, reads a weight word every cycle, and
meanwhile loads 12 weight sets and replays 240 capture sets. Its window opens
when this traffic starts and closes when it has drained, and the run prints
both ends (``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``): 2,865.3 to
34,586.5 ns, about 26,960 core cycles. The sustained run (``+test=sustained``)
precodes one full symbol from one weight buffer, and its window spans its
antenna data beats, 2,885.3 to 33,708.8 ns.

``make activity`` simulates the virus run on the final netlist and writes its
switching activity over the virus window as the view ``precoder_virus.saif``
in the build's views folder. On run route-11, OpenSTA's ``read_saif`` takes the
activity of 360,874 of the netlist's 360,874 pins from this file (100%).

Power was computed by OpenSTA from each run's activity on the final netlist of
run route-12 (the layout built from commit ``105a691``, the ECO stage's database of
commit ``7242842``), with the flow's
extracted parasitics
(``6_final.spef``) and the SS Liberty files. The standard-cell power is split
into four parts that add up to it: switching and internal power of the
logic (sequential and combinational cells), the dynamic power of the clock
tree (its buffers, inverters and clock gates), and the leakage of all cells.
The macros have no power model, so their row is the estimate of section 9.2
at one access a cycle, scaled by each macro's access rate. The rate is the
duty of the macro's enables, and a write of the capture buffer on cal_clk
counts at the ratio of the two clock periods. The split was written by the
command below (it also writes ``power_split.csv`` into its output folder).

::

   scripts/power_ratio.sh --odb build/flow/results/asap7/precoder/lvt_eco/6_final.odb \
       --spef build/flow/results/asap7/precoder/lvt_eco/6_final.spef --variant lvt_eco \
       --threads 4 --out build/precoder/lvt_eco/activity --reuse

The split is listed below in mW.

==================  =========  ===========  =======
Component           Virus      Sustained    Ratio
==================  =========  ===========  =======
switching, logic    11.33      7.04         1.61
internal, logic     14.72      10.00        1.47
clock tree          9.38       7.11         1.32
leakage             0.85       0.98         0.86
standard cells      36.28      25.12        1.444
macros, estimate    5.53       3.80         1.46
total               41.81      28.92        1.45
==================  =========  ===========  =======

The specification requires the standard-cell power under the virus to exceed
the sustained workload's by at least 15%. It does so by 44.4%, and the script
fails below a ratio of 1.15.

The virus raises all three dynamic parts. Switching power charges the load of
a net at each transition of its driver, and internal power is the
short-circuit current and internal capacitance of a cell at each transition
at its inputs (*Low Power Electronic Design: VLSI Power Architecture*,
section 2.1). Both follow the toggle rate, which the virus raises because its
full-scale random operands reach every bit of the multipliers while the write
path and the RLS engine run as well. Internal power rises less than switching
power, because part of it is drawn at the clock pins of the flip-flops, which
toggle in every clocked cycle of either run (on run route-11, sequential
internal power 1.44 times, combinational 1.52 times).

The clock tree rises least. Its root and its ungated branches, which include
the macros' clocks and the clock inputs of the gates, toggle in every cycle of
both runs. Only the branches behind the clock gates of the lanes, the write
path, the RLS engine and the capture replay follow their enables, and a gated
branch draws power only in the cycles in which its enable is asserted (same
document, section 3.1). The virus asserts these enables more often, since it
adds the weight writes and the capture replay that the sustained workload
does not run.

Leakage does not rise. It is static power (same document, section 2.2), set
by the logic state at each cell's inputs and not by the toggle rate, and the
states that the virus leaves behind leak 14% less than those of the sustained
run. It is 2.3% of the standard-cell power under the virus and 3.9% in the
sustained run.

The macro row is an estimate. Under the virus each weight macro sees 0.24
accesses a cycle (one read a cycle over five banks, and the writes of the
weight sets) against 0.20 in the sustained run, and the capture buffer sees
1.14 accesses a core cycle (reads and cal_clk writes) against none. The
sign-off's power check counts the macros differently. It adds the full
19.8 mW of section 9.2 to the power of the kit's macro Liberty files, 47.8 mW
in all, and this is the macro power that the IR analysis carries.

9.5 Static drop under the virus
-------------------------------

The sign-off's IR check feeds each supply net at the sources under its eight
bumps and loads the grid with the power of the sign-off's power check, counted
over the virus window (signoff/precoder.toml): 84.2 mW at SS in run route-12,
of which 47.8 mW is the macros' estimate. The IR case is the signed-off
database of run route-12 (the ECO stage's output), and the same sign-off run
meets setup and hold on it in both modes at SS, TT and FF.

The specification's limit is 3% per rail at 1.25 times the virus power.
Static drop scales with current, so the measured worst drop times 1.25 is
held against 3% (18.9 mV), which is the same as the 2.4% (15.1 mV) of
section 9.2 at the virus power. The worst drops of run route-12 are listed
below (estimates, as they rest on the macros' power estimate).

=====  ===============  ================  =====  ===================================
Rail   Worst drop       Drop x 1.25       Limit  Place (um)
=====  ===============  ================  =====  ===================================
VDD    9.7 mV, 1.54%    12.1 mV, 1.92%    3%     195.3, 22.6, south row's east macro
VSS    12.4 mV, 1.97%   15.5 mV, 2.46%    3%     5.5, 18.0, capture buffer
=====  ===============  ================  =====  ===================================

Each worst point lies in a corner of the die whose nearest bump belongs to
the other net, 56 um (VDD) and 60 um (VSS) from the nearest bump of its own
net. The maps below show the drop of each rail on one colour scale in mV,
with the bumps of both nets (squares for VDD, crossed squares for VSS) and
the worst point circled. Grey areas hold no cell pins (the
macros and the keep-out). ``scripts/ir_map.py`` generates both pictures
(``make ir-map``) from the sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, and the target also copies these files into the
build's views folder.

.. image:: img/precoder_ir_vdd.png
   :alt: Static drop of VDD under the virus at SS, run route-12

.. image:: img/precoder_ir_vss.png
   :alt: Static drop of VSS under the virus at SS, run route-12
