=====================================================
Run tree-1: the rebuilt clock tree, to global route
=====================================================

The run is the first trial of the rebuilt clock tree and hold fix of
release 1.3 (review section 9). It reran the tree stage and global route of
commit ``0dcd13d`` on run place-4's placement (route-6's resized placement
with the port cells at their pins), in a copy of place-4's build folder at 12
threads::

  make do-cts THREADS=12        # 21 min 43 s (03:43:36 to 04:05:19)
  make do-5_1_grt THREADS=12

Before it, the tree stage alone was tried on the same placement with each
change in turn, stopped after the leaf pass (trials a to h below, 2 threads,
about 9 minutes each). The figures are the flow's own, at SS with placement
parasitics, not sign-off's.

Tree-stage trials
=================

The free registers are those below no clock gate. The gated spread is the
largest difference between a gate's registers' mean arrival and the free
registers' mean. Slews are the worst over every clock pin.

.. list-table:: Tree-stage trials on place-4's placement (SS, placement parasitics, after the leaf pass)
   :header-rows: 1

   * - Trial
     - Change
     - Free registers' mean (ps)
     - Gated spread (ps)
     - Clock pins over 100 ps
     - Clock cells, area (um2)
   * - a
     - route-7's tree stage
     - 500.6
     - 49.4
     - 27 (worst 166.7 at ``clkbuf_leaf_87_core_clk_regs/A``)
     - 1,545, 508.2
   * - b
     - a, clock gates at their registers' centre
     - 500.6
     - 49.4
     - 27
     - 1,545, 508.2
   * - c
     - clusters of 12 within 20 um, a buffer every 80 um, levels balanced
     - 457.0
     - 22.7
     - 35 (235.2 at a macro clock buffer)
     - 1,509, 547.7
   * - d
     - c, clock port buffers (BUFx12f), gates sized to ICGx4, macros on taps by aim
     - 484.0
     - 44.2
     - 29
     - 1,511, 549.8
   * - e
     - d, a buffer every 50 um
     - 473.2
     - 38.5
     - 4 (136.3 at ``clkbuf_leaf_118``)
     - 1,548, 564.3
   * - f
     - e, repeaters on clock inputs over 65 ps, macro buffer halfway to its tap
     - 483.5
     - 68.6
     - 0 (3 over 65 ps, all macro clock pins)
     - 1,566, 572.0
   * - g
     - f, gated subtrees re-tapped to the free registers' mean
     - 490.9
     - 33.5
     - 8 (133.1 at ``clkleaf_split_111241/A``)
     - 1,580, 578.1

Clustering and a short buffer distance cut the mean arrival by about 40 ps
and halved the gated spread. A buffer list of BUFx4f to BUFx24, tried on a
variant of trial c, cut clock area by a fifth (489 to 386 um2) but left 47
clock pins over 100 ps, and was not kept. Moving the gates to their registers changed nothing measurable,
since the tree builder roots each gated subtree at its sinks' centre anyway.
In trials with the port buffer, the RTL's ICGx1 drove each gated subtree's
root wire at 120 to 160 ps; ICGx4 removed those. In trial f, u_output's four
gates came out 40 ps earlier after the leaf pass and the repeaters, which set
its gated spread. Trial g is commit ``0dcd13d``. Its clock pins over 100 ps
are split leaves that the single repeater pass did not catch; the pass now
runs up to three rounds (commit ``ca43eb1``). Trial a's
``clkbuf_leaf_87`` input read 166.7 ps here and 276.8 ps at SS in route-7's
sign-off, so the flow's estimate of a long clock wire is about 0.6 times the
extracted slew, and the repeater pass acts at 65 ps.

The tree builder's own structure was kept: it starts the register tree with
seven BUFx24 delay buffers in series (about 175 ps at SS on route-7), which
balance the registers against the clock gates' subtrees (review row C10).

Tree stage of run tree-1
========================

The port buffers, the gates and the macros::

  clock_ports: core_clk drives clkport_core_clk (BUFx12f_ASAP7_75t_L) at its pin, which drives 1583 pins
  clock_ports: cal_clk drives clkport_cal_clk (BUFx12f_ASAP7_75t_L) at its pin, which drives 67 pins
  clock_gates: 31 clock gates moved to their registers' centre, 1339 um in all

Each macro was aimed 100 ps ahead of the earliest register that launches into
it. After the second round, seven of the ten weight-memory macros stood 4.6
to 83.8 ps ahead of their aim and three 13.4 to 54.4 ps behind it; the capture buffer's read
clock was aimed from the cal_clk registers that write it and hung on the
port buffer's net (fixed in commit ``aa26780``). The leaf pass moved 69 leaf
buffers, split 138 leaves, and the repeater pass put 20 repeaters on clock
inputs. 17 gated subtrees more than 15 ps off the free registers were hung
on new taps; afterwards every subtree's mean lay within -18.0 and +33.5 ps of
the free registers' (route-7 signed off: -69.5 to +11.2 ps at SS, by the
clock report)::

  post_cts: core_clk, 458 port registers, mean arrival 482.1 ps, 0 beyond 40 ps
  post_cts: 0 port registers moved to another leaf, 0 left
  [INFO FLW-0956] scan chains restitched by leaf: 9615 flops, 966 leaf runs, 79 idle buffers removed
  [INFO FLW-0958] scan chains: 462 of 950 steps between leaves go to a later leaf, by at most 7.9 ps
  [INFO RSZ-0046] Found 1982 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3229 hold buffers.
  worst slack max -4.51
  worst slack min 9.92

The port balance found no port register beyond its margin, so it moved none.
The 79 idle buffers include the wires from each chain's old last flop to its
``scan_out`` buffer (review row H7).

The hold cells of the tree-stage database were counted by cause with
``scripts/hold_cells.tcl``, which follows each cell named ``holdN`` to its
endpoints. It counts 3,595 such cells on tree-1 (the repair's log line reads
3,229) and 4,876 on route-7, where the two agree.

.. list-table:: Hold cells by cause after the tree stage
   :header-rows: 1

   * - Cause
     - Route-7
     - Tree-1
   * - macro input pins (write data, address, enables)
     - 3,008
     - 0
   * - scan, same leaf
     - 87
     - 75
   * - scan, other leaf
     - 1,004
     - 905
   * - port inputs
     - 522
     - 424
   * - functional (1,352 of tree-1's launched by a macro)
     - 255
     - 2,191
   * - total
     - 4,876
     - 3,595

The macros' input pins need no hold cell any more, but the read paths out of
them took 1,352. The macros' read delay (218 ps, typical view only, derated by
0.9 for hold) does not scale with the corner, while the tree's delay does, so
a macro clocked early meets write hold at FF and risks read hold into the read
registers at SS. The lead is now 80 ps (commit ``ca43eb1``). The scan hops
between leaves took about one cell each, as on route-7: ordering the leaves
by clock arrival within an 8 ps window removed only a tenth of them, so the
hop's own hold need, not the skew, sets most of them.

Global route of run tree-1
==========================

The global route stage began at 04:05 and was stopped at 04:58, during its
hold repair, to free the machine for run tree-3; the figures below are those
it reached. Its ``flow/pre_route.tcl`` still stitched the scan chains a
second time, which commit ``2959df9`` removed (review row C8)::

  clock_leaves: 21 leaf buffers moved to their registers' centre
  clock_leaves: 14 leaf buffers added
  clock_leaves: 56 repeaters on long clock inputs
  post_cts: core_clk, 457 port registers, mean arrival 539.7 ps, 19 beyond 35 ps
  [INFO FLW-0956] scan chains restitched by leaf: 9615 flops, 981 leaf runs, 1057 idle buffers removed

.. list-table:: Global route, run tree-1 against run place-4 (route-6's flow with the port cells at their pins)
   :header-rows: 1

   * - Figure
     - Place-4
     - Tree-1
   * - overflow
     - 0
     - 0
   * - usage of M2, M3 and M4
     - 32.69%, 32.84%, 20.29%
     - 32.45%, 33.42%, 20.62%
   * - global route wirelength
     - 683,862 um
     - 688,736 um
   * - setup repair: endpoints, start, end
     - 540, -62.6 ps, -0.141 ps
     - 575, -117.6 ps, +0.010 ps (578 buffers, 1,203 cells resized, 1,127 of them to another threshold voltage)
   * - hold endpoints found
     - 651
     - 1,070 (worst -84.3 ps, scan hops of the second stitch)

Repeatability
=============

Release 1.2's flow did not repeat: a clean rebuild of commit ``93c78b1`` put
the worst setup path at +5.6 ps where route-7 read +20.1 ps, and its global
route found 648 hold endpoints where route-6 found 642. Each stage of
route-6's build was run again from route-6's own input database, in a copy of
its build folder at commit ``2e94392`` and 12 threads, and its outputs
compared by checksum (the script is kept with the run's files, not in the
repository):

.. list-table:: Stages of route-6 run again from their own inputs
   :header-rows: 1

   * - Stage
     - Output
     - Same bytes
   * - synthesis to pin placement
     - ``1_synth.odb`` to ``3_2_place_iop.odb``
     - yes, in eight clean builds of CI and runs (not rerun)
   * - global placement
     - ``3_3_place_gp.odb``
     - yes, in route-6 and two later CI builds of the same placement flow (not rerun)
   * - resizing
     - ``3_4_place_resized.odb``
     - yes
   * - detailed placement with its setup repair
     - ``3_5_place_dp.odb``
     - yes
   * - tree stage
     - ``4_1_cts.odb``
     - no; the log is the same line for line
   * - global route
     - ``5_1_grt.odb``, ``5_1_grt.sdc``, ``route.guide``
     - no

The global route logs part at the port balance of ``flow/pre_route.tcl``,
which took its stranded port registers in another order::

  rerun:   post_cts: 10 registers +77.4 ps from the mean get clkleaf_port_117270 on clknet_2_1_0_core_clk_regs
  route-6: post_cts: 8 registers +77.0 ps from the mean get clkleaf_port_117270 on clknet_2_1_0_core_clk_regs

Written out as DEF, the two tree-stage databases differ only in the order of
the pins on three clock nets, all of them nets that the port balance had
connected (``clkleaf_port_111281_net``, ``clknet_leaf_43_core_clk_regs`` and
``clknet_leaf_47_core_clk_regs``); sorted, the DEFs are equal. The port
balance listed the port registers with ``lsort -unique`` over their database
handles, whose text is a memory address, so each run took them in another
order. That order reached the nets' pin order in the tree stage and the
choice of leaves before routing, and the global router and its repair then
worked on different nets. Commit ``3fa9fb6`` sorts the registers by name and
walks the leaf nets in name order.

With that change, the tree stage of commit ``3fa9fb6`` was run twice from
place-4's placement, in two copies of its build folder side by side at 12
threads (run tree-2 and its twin). Both wrote the same ``4_1_cts.odb`` (sha1
``c0a94f9ba42227e28a6c`` in both logs), the same ``4_cts.sdc`` and the same
scan chains.

Their global route stages then ran side by side from the same tree database
(commit ``2959df9``'s ``flow/pre_route.tcl``). Both logs agree line for line:
the same passes before routing, the same setup repair (551 buffers inserted,
1,328 cells resized, 654 pin swaps, ending at +0.020 ps) and the same 772 hold
endpoints. Both stopped in the same hold repair, after 48 min 38 s, with the
same error::

  [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'u_rls/_62910_/SN' is not connected to net 'u_rls/_26143_'.

``u_rls/_62910_`` is a half adder (HAxp5); the net is its other output's
(CON). The repair took one output pin of a two-output cell for a load of the
other's net. This is a fault of the repair command, not of the flow, and the
two stages hit it at the same place, so the stage repeats up to it. Neither
stage wrote a database, so the two global route databases could not be
compared by checksum. The stray lines at the head of tree-2's log come from a
second global route that its first script started on place-4's old tree when
its tree stage was stopped; that process was stopped in its setup repair and wrote
nothing.

