===============================================================
Run place-4: port cells at their pins from placement (trial)
===============================================================

The run tries the placement-stage answer to review row H12: the one buffer
behind each data port goes to its pin after detailed placement, and the port
net is made dont_touch so that later repair puts its buffers behind that
cell. It ran the detailed placement and tree stages again on route-6's
resized global placement (``3_4_place_resized.odb``), in a copy of route-6's
build folder at commit ``ae502db``, with the trial switch on and 12 threads::

  make do-3_5_place_dp do-3_place do-3_place.sdc do-cts THREADS=12 EXTRA=PORT_CELLS_AT_PLACEMENT=1

The two stages took 36 min (2,155 s). Global routing followed in a second
command, ``make do-5_1_grt THREADS=12`` (50 min, 2,987 s), and the run
stopped there, as planned. The switch is off by default, so ``make signoff`` builds what release 1.2 signed
off; the figures below are the flow's own, not sign-off's.

Detailed placement
==================

::

  port_cells: 140 port cells moved to their pins (the farthest 77.2 um away), 324 within 10.0 um kept
  port_cells: left alone: scan_en (9646 cell pins)
  port_cells: 464 port nets with one cell set dont_touch
  port_cells: after legalisation the farthest moved port cell stands 2.5 um from its pin: weight_tdata[62] (input243)

The setup repair after detailed placement then started from -83.54 ps
(route-6: -74.64 ps) and ended at -1.94 ps, TNS -9.77 ps (route-6: -6.52 ps,
TNS -93.25 ps), having inserted 174 buffers and resized 386 cells (route-6:
171 and 324).

Tree stage
==========

.. list-table:: Tree stage, trial against route-6
   :header-rows: 1

   * - Figure
     - Route-6
     - Place-4
   * - hold endpoints found, hold buffers reported inserted
     - 2,141, 4,876
     - 2,152, 4,893
   * - hold* cells in the tree database, cells (OpenDB count)
     - 1,795, 116,371
     - 1,744, 116,389
   * - setup and hold at the stage's end (flow margin 15 ps)
     - -2.74 ps, +14.85 ps
     - -3.31 ps, +14.85 ps
   * - data ports whose one cell is a hold buffer
     - 165
     - 0
   * - data ports whose one cell stands more than 10 um from the pin
     - 107
     - 2 (``weight_tdata[23]`` 11.0 um, ``[31]`` 12.5 um)

The count of the last two rows is an OpenDB survey of each port net in the
tree database (``core_clk``'s pin, which the ECO stage buffers, left out). In
route-6 the tree stage's hold repair put a hold buffer on 165 port nets, in
front of the port's input buffer, and global routing's repair took the
number of such cells standing more than 10 um from their pins to 50; in the
trial, with the port nets dont_touch, no hold buffer stands on a port net,
and the repair's totals are those of route-6. The two weight ports moved a
few microns in the tree stage's legalisation; the ECO stage's own pass
(``flow/port_cells.tcl``) would bring them back.

Global route
============

.. list-table:: Global route stage, trial against route-6
   :header-rows: 1

   * - Figure
     - Route-6
     - Place-4
   * - overflow; M2 and M3 usage
     - 0; 32.6% and 32.8%
     - 0; 32.69% and 32.84%
   * - setup repair: endpoints, WNS before, buffers inserted, WNS after
     - 544, -62.60 ps, 571, -0.054 ps
     - 540, -62.61 ps, 548, -0.141 ps
   * - hold repair: endpoints, buffers inserted, hold after (flow margin 15 ps)
     - 642, 1,077, +15.0 ps
     - 651, 1,081, +15.0 ps
   * - data ports whose one cell is a hold buffer
     - 165
     - 0
   * - data ports whose one cell stands more than 10 um from the pin
     - 120
     - 6 (``weight_tdata[4]``, ``[13]``, ``[21]``, ``[23]``, ``[27]``, ``[31]``, 10.3 to 14.9 um)

The six weight inputs moved in the legalisation after the stage's repairs
(its largest move 9.8 um); the ECO stage's pass would take them back to
their pins.

What it decides
===============

The placement-stage move keeps the port nets free of hold buffers through
the tree stage and global routing, with no overflow and the same repair
effort and margins as route-6 (setup at global route -0.14 against -0.05 ps,
which detailed routing has so far improved by about 20 ps). Detailed
routing, the ECO stage and sign-off were not run, so FF hold at the inputs
(review row H12) is not measured: the next full run (``make signoff`` with
the switch on, or the switch made the default) has to show it.
