=================================================
Ecru-PRC precoder slice: interface specification
=================================================

1 Interfaces
============

The precoder has four AXI4-Stream interfaces. Layer symbols and in-band
configuration enter on the layer stream, weights on the weight stream and
coupling captures on the capture stream, and precoded subcarriers and status
leave on the antenna stream. The capture stream runs on cal_clk and the others
on core_clk. A transfer takes place on a rising edge of its clock when tvalid
and tready are both high. All data fields are two's complement unless stated
otherwise, with I in the lower half of every complex field.

2 Ports
=======

The ports are listed below. Each data field is described in the section of
its stream.

=================  =====  =====  ========  ==================================================
Port               Dir    Width  Clock     Meaning
=================  =====  =====  ========  ==================================================
core_clk           in     1      (clock)   core clock, 850 MHz
core_rst_n         in     1      async     core reset, active low
cal_clk            in     1      (clock)   calibration clock, 491.52 MHz
cal_rst_n          in     1      async     calibration reset, active low
layer_tdata        in     32     core_clk  layer symbol or configuration word
layer_tuser        in     1      core_clk  1 on a configuration beat
layer_tlast        in     1      core_clk  last data beat of an OFDM symbol
layer_tvalid       in     1      core_clk  beat valid
layer_tready       out    1      core_clk  beat accepted
weight_tdata       in     64     core_clk  two uncalibrated weights
weight_tlast       in     1      core_clk  last beat of a weight set
weight_tvalid      in     1      core_clk  beat valid
weight_tready      out    1      core_clk  beat accepted
capture_tdata      in     64     cal_clk   one capture sample in [31:0]
capture_tlast      in     1      cal_clk   last word of a capture set
capture_tvalid     in     1      cal_clk   word valid
capture_tready     out    1      cal_clk   word accepted
antenna_tdata      out    256    core_clk  eight antenna samples or a status word
antenna_tuser      out    1      core_clk  1 on a status beat
antenna_tlast      out    1      core_clk  last beat of a symbol or of a status pair
antenna_tvalid     out    1      core_clk  beat valid
antenna_tready     in     1      core_clk  beat accepted
scan_en            in     1      (static)  scan shift enable, 0 in functional mode
scan_in            in     16     (shift)   scan chain inputs, chain 15 on cal_clk
scan_out           out    16     (shift)   scan chain outputs, tied low before insertion
=================  =====  =====  ========  ==================================================

Every input is budgeted as driven by a BUFx2_ASAP7_75t_R cell and every
output as loaded by 4 fF. The budgets in functional mode are listed below,
with 0 as every minimum. The ready signal of a stream returns to the same
partner and has the same budget as the stream's data.

=================  ==============  ==============
Interface          Input delay     Output delay
=================  ==============  ==============
layer stream       530 ps          530 ps
weight stream      470 ps          470 ps
capture stream     815 ps          815 ps
antenna stream     590 ps          590 ps
scan (shift mode)  4 ns            4 ns
=================  ==============  ==============

3 Layer stream
==============

3.1 Data beats
--------------

A data beat (``layer_tuser`` = 0) carries one layer symbol, I in [15:0] and Q
in [31:16], each signed Q1.15. The eight layers of a subcarrier arrive in
order 0 to 7, subcarriers arrive in order, and ``layer_tlast`` marks the last
beat of an OFDM symbol. Subcarrier *s* of a symbol belongs to group s div 48,
and a symbol has at most 69 groups. The block accepts one beat every cycle,
with no bubble at ``layer_tlast``, except while every place of the output
FIFO is reserved (the specification, section 3.3) and while a STATUS
request is being issued (section 3.2).

3.2 Configuration beats
-----------------------

A configuration beat (``layer_tuser`` = 1) carries an opcode in [31:28].
Configuration beats may fall anywhere, inside a subcarrier too, and do not
change the layer count. Their ``layer_tlast`` is ignored. The opcodes are
listed below, and bits not named are ignored.

======  ==========  =======================================================
Opcode  Name        Action
======  ==========  =======================================================
0x1     LAMBDA      [15:0] is the forgetting factor, unsigned Q1.15,
                    clamped into [0x6000, 0x8000] when written
0x2     SELECT      [0] names the buffer to read from
0x3     BIST_START  starts the memory BIST
0x4     STATUS      requests two status beats on the antenna stream
other   (none)      accepted and ignored
======  ==========  =======================================================

Lambda resets to 0x7EB8 (0.99). An RLS update already under way when a
LAMBDA beat is accepted may use either value, and every later update uses
the new one. A SELECT that names a buffer
other than the live one makes a select pending. A SELECT that names the live
buffer cancels a pending select, and of two SELECT beats the later one
counts. A STATUS request is issued at the next subcarrier boundary, once at
most two places of the output FIFO are reserved. A further STATUS beat is
accepted like any other, and up to 15 requests can wait for one boundary.
There they are issued in the order of their beats, each once the pair of the
one before has been formed. A 16th waiting request holds its beat in the
input register until the boundary, so at most 15 STATUS beats may fall inside
one subcarrier. The layer 0 at the boundary waits while a request waits
there, and in the cycle in which the request is issued and the cycle after
it, so each request costs the layer stream at least two cycles.

3.3 Framing faults
------------------

A ``layer_tlast`` at a layer count other than 7 closes the subcarrier. Its
antenna beat carries the sum over the layers received, with
``antenna_tlast`` = 1, the layer, subcarrier and group counters restart at
the next data beat, and the sticky layer framing error is set.

A symbol longer than 69 groups keeps going. The group counter stays at 68, so
subcarrier 3,312 and every later one is precoded with the weights of group
68. The sticky layer framing error is set when subcarrier 3,311 closes without
``layer_tlast``, and again every 48 subcarriers while the symbol goes on.

4 Antenna stream
================

4.1 Data beats
--------------

One data beat (``antenna_tuser`` = 0) leaves for every subcarrier, in
subcarrier order. Antenna *a* (0 to 7) occupies the bits listed below, in
signed Q1.15, computed as in the specification, section 3.1.

==========  ======================
Field       Bits
==========  ======================
I, antenna  [32a+15:32a]
Q, antenna  [32a+31:32a+16]
==========  ======================

``antenna_tlast`` is 1 on the beat of the subcarrier that the layer stream's
``layer_tlast`` closed.

The live buffer's valid flag is sampled at the first data beat of each
symbol. If the flag is clear, every data beat of that symbol has
``antenna_tdata`` = 0, with ``antenna_tuser`` and ``antenna_tlast`` as usual,
and the sticky invalid-buffer read flag is set.

4.2 Status beats
----------------

A STATUS request produces two beats with ``antenna_tuser`` = 1. The pair
follows the antenna beat of every subcarrier begun before the request was
accepted, the one in progress included, and precedes the beats of all later
subcarriers. The fields of status beat 0 are taken in the cycle in which the
request is issued at that subcarrier boundary. They include the events of
every layer beat accepted before the request. Configuration beats accepted
after the STATUS beat and before the request is issued can show in them, and
so can the framing error of the beat that closes the subcarrier, which
otherwise goes to the next request. The sticky bits are cleared in that
cycle, and an event in the same cycle stays
set for the next request. The coefficients of status beat 1 are taken as the
pair is formed. Requests that wait for one boundary give their pairs in the
order of their STATUS beats (section 3.2). Status beat 0 has ``antenna_tlast`` = 0 and
the fields listed below, with every other bit 0.

=======  ========================================================  ======
Bits     Field                                                     Sticky
=======  ========================================================  ======
[0]      live buffer                                               no
[1]      select pending                                            no
[2]      buffer 0 valid                                            no
[3]      buffer 1 valid                                            no
[4]      capture half 0 holds a full set                           no
[5]      capture half 1 holds a full set                           no
[6]      a BIST has finished since reset                           no
[7]      capture buffer untested (last BIST timed out on cal_clk)  no
[18:8]   BIST fail bits, listed below                              no
[19]     layer framing error                                       yes
[20]     weight set error                                          yes
[21]     capture set error                                         yes
[22]     invalid-buffer read                                       yes
[23]     swap postponed                                            yes
[39:24]  lambda                                                    no
=======  ========================================================  ======

The BIST fail bits are assigned as follows.

========  =============================================
Bit       Macro
========  =============================================
0 to 4    fakeram_256x128 of bank 0 to 4
5 to 9    fakeram_256x64 of bank 0 to 4
10        fakeregfile_128x64 (capture buffer)
========  =============================================

Status beat 1 has ``antenna_tlast`` = 1 and carries the coefficient c of
antenna *a* in the bit positions of section 4.1, I and Q each signed Q2.14.
Its ``antenna_tlast`` ends the status pair, not a symbol.

5 Weight stream
===============

5.1 Beats and sets
------------------

A weight beat carries two uncalibrated weights in signed Q1.15, for antennas
2j and 2j + 1, laid out as listed below.

========  ===================
Bits      Field
========  ===================
[15:0]    I of antenna 2j
[31:16]   Q of antenna 2j
[47:32]   I of antenna 2j + 1
[63:48]   Q of antenna 2j + 1
========  ===================

A set is 2,208 beats, 552 words of four beats, and ends with ``weight_tlast``
on beat 2,207 (counted from 0). Beat *b* belongs to word w = b div 4 with
j = b mod 4, and word w = 8g + l holds layer l of group g. The calibrated
word layout and its place in the macros are given in the specification,
section 4.

A set is written into the buffer that is not live when its first beat is
accepted. That target is latched then and kept for every word of the set.
Its valid flag clears at the first beat and sets as word 551 of a good set is
passed to the weight memory for writing. The set is in flight from its first
beat until then, or until it ends bad. The flag sets within 5 core cycles of
the ``weight_tlast`` transfer, and word 551 is written within 7, later only
behind short symbols (section 6). A set's first beat also waits until the
previous set is no longer in flight.

5.2 Framing
-----------

The first beat after a reset, after a BIST or after any ``weight_tlast`` is
beat 0 of a set. The outcomes of a malformed set are listed below.

=============================  ================================================
Case                           Outcome
=============================  ================================================
``weight_tlast`` before beat   set ends at that beat, weight set error,
2,207                          target invalid, next beat is beat 0
no ``weight_tlast`` on beat    beats past 2,207 are accepted and dropped up to
2,207                          their ``weight_tlast``, then weight set error
                               and target invalid
cut by a reset or a BIST       words not yet written are dropped, both buffers
                               are invalid, the rest of the set arrives as a
                               new set and fails its count at its tlast
=============================  ================================================

Words written before the fault stay in the macros but are never read, since
a symbol from an invalid buffer carries zeros.

6 Buffer select and weight sets
===============================

A pending select takes effect at the first data beat of the next symbol,
that is the first data beat after a ``layer_tlast`` or after a reset.
Configuration beats act, and a symbol's first data beat makes its swap
decision, as they leave the input register, which can be some cycles after
their acceptance. A set whose first beat is accepted before the SELECT has
left the input register starts as usual, and the swap then waits for it. The
meetings of a select with weight sets have the outcomes listed below.

=====================================  ============================================
Meeting                                Outcome
=====================================  ============================================
new set while a select is pending      first beat held off (``weight_tready`` low)
                                       until the select takes effect
SELECT while a set is in flight        target stays as latched at beat 0, the set
                                       completes into it
symbol starts while a set is in        symbol read from the old buffer, select
flight into the selected buffer        stays pending, swap postponed set, retried
                                       at the next symbol
SELECT just after ``weight_tlast``,    set still in flight and its buffer invalid
valid flag not yet set                 until the flag sets, then as above
symbol starts on an invalid buffer     zero data beats, invalid-buffer read set
=====================================  ============================================

A weight read and a weight write can meet on one bank, but never on one
word, because reads use the live buffer and writes the other. The read goes
first and the write waits. With whole subcarriers the write waits at most 2
cycles and the wait is not visible at the ports. Behind short symbols
(section 3.3) it can wait longer, and ``weight_tready`` then falls for a few
cycles inside a set. No word is lost.

7 Capture stream
================

A capture word carries one sample, I in [15:0] and Q in [31:16], signed
Q1.15. Bits [63:32] are ignored. A set is 64 words and ends with
``capture_tlast`` on word 63. Word 2a + 16r is sample x of antenna *a* in
round *r* (0 to 3), and word 2a + 1 + 16r is its sample y.

The buffer has two halves of 64 words. Sets fill the halves in turn, half 0
first after a reset or a BIST, and the half of a bad set is filled again by
the next set. A full half reaches the core side within 4 core cycles of the
``capture_tlast`` transfer, is replayed into the RLS engine one word a cycle,
and is then freed. ``capture_tready`` is low while the next half is not
free. The writing and the replay never share a half, so their order is free.

cal_clk may stop outside a reset or a BIST once at least one rising edge has
followed the last capture transfer. The core side runs on, and a set cut by
the stop goes on when the clock returns.

The framing rule is the one of the weight stream. The first word after a
reset of either domain, after a BIST or after any ``capture_tlast`` is word
0. Words past 63 are dropped up to their ``capture_tlast``. A
``capture_tlast`` at any other count marks the half invalid, which is freed
without replay, and sets the sticky capture set error. A set cut by a reset or
a BIST is lost with its half.

The coefficients used to calibrate a weight set are copied at its first beat.
If an RLS write-back falls in the same cycle, the copy takes the value before
the write-back.

8 BIST
======

A BIST_START beat starts the BIST once every data beat accepted before it has
read its weights and the capture replay has stopped. The BIST then owns all
eleven macros, with the effects listed below.

* The weight stream stops when BIST_START leaves the input register, and the
  capture stream a few cal_clk cycles later. ``layer_tready``,
  ``weight_tready`` and ``capture_tready`` then stay low until the BIST ends.
* The beat right behind BIST_START can be accepted before ``layer_tready``
  falls. It waits in the input register and is handled after the BIST. Later
  beats wait at the port.
* Beats accepted before BIST_START are precoded and sent, and the antenna
  stream keeps draining. Layer counting carries on across the BIST.
* The weight set or capture set in progress as its stream stops is dropped
  without a set error, and its framing restarts at beat 0 or word 0. A set
  that ended bad just before may or may not show its error.
* A capture replay in progress stops after the measurement it has begun, and
  the rest of its half is discarded.

At the end both weight buffers and both capture halves are invalid, status
bit 6 is set and the fail bits are latched until the next BIST or reset. The
live buffer and a pending select are kept. The duration is given in the
specification, section 7.3.

cal_clk must run during a BIST. A capture buffer write not acknowledged
within 64 core cycles ends the BIST with status bit 7 set and fail bit 10
clear. Such a BIST can leave the capture buffer's write side as it was before
the BIST, so a reset with both clocks running must follow before the next
capture set. The status should be read first, since the reset clears it.

9 Resets
========

Each reset pin is asynchronous and active low. A pulse at either pin must
last at least 40 ns with both clocks running, which the specification,
section 2.2, derives. Either reset alone resets the whole block. The domain
of the pin enters reset within 4 cycles of its clock, and the other domain
follows at most 3 cycles of the first clock and 4 of its own after the pin
edge. Both resets together act as one.

A reset has the effects listed below.

* All four streams stop. No port accepts a transfer (tready low) while the
  logic behind it is in reset, own or forwarded.
* ``antenna_tvalid`` is low, and beats in the pipeline and the output FIFO
  are lost, so a symbol in progress ends without ``antenna_tlast``.
* The next data beat is layer 0 of subcarrier 0 of a new symbol.
* Weight and capture sets in progress are dropped, and the next beat or word
  starts a set.
* Both buffers are invalid, buffer 0 is live, no select is pending and both
  capture halves are free.
* Every c is 1, every P is 0x1000 and lambda is 0x7EB8.
* Every flag of status beat 0 is 0, the BIST results included.
* A BIST in progress is abandoned.

Each port may accept a transfer in the first cycle after the reset of the
logic behind it ends. The core ports and the capture port can leave reset up
to 11.7 ns apart.

10 Order summary
================

The table below collects every place where two requests meet on one address
or resource, with its outcome.

=======================================  ===============================================
Meeting                                  Outcome
=======================================  ===============================================
weight read and write on one bank        read first, write waits, section 6
SELECT against a set in flight           section 6
second SELECT before the first applies   the later one counts, section 3.2
STATUS against data beats                in stream order, section 4.2
second STATUS before the first issues    accepted, pairs in order, section 3.2
sticky event as status beat 0 forms      kept for the next request
LAMBDA against RLS updates in flight     either value, section 3.2
coefficient copy against RLS write-back  copy takes the value before the write-back
capture write against replay             never on one half, order free
weight set against capture set           independent, order free
any beat during BIST                     held off, section 8
reset of one domain during a transfer    section 9
``layer_tlast`` at a layer count not 7   section 3.3
more than 69 groups                      section 3.3
malformed weight set                     section 5.2
malformed capture set                    section 7
symbol from an invalid buffer            zero data beats, section 4.1
=======================================  ===============================================
