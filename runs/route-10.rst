=============================================
Run route-10: the repairs of release 1.4
=============================================

Run route-10 is the clean build of the repairs of release 1.4: one ``make
signoff RECORD=1 RELEASE=1 THREADS=12`` in a fresh clone of main at commit
``5a126d0`` beside the locked files, with ``build/`` a link to a new, empty
folder, started at 07:46:38. Commits up to ``79720e6`` were pulled into the
clone while the layout stages ran; they change the testbench, the bench
settings of ``design.json``, the gate-level activity script, the documents
and make targets that no stage reads, and no input of a layout stage
(``git diff --stat 5a126d0 79720e6`` lists no file under ``rtl/``,
``constraints/`` or ``flow/``). The ECO stage and the sign-off ran at
``79720e6``, so that commit holds every input of the run. The layout was
not built a second time to compare.

Against route-9 (release 1.4) the inputs change in four places:

- RTL (commit ``ad00587``): a good weight set stays in flight through the
  cycle of ``set_done`` and leaves it as its buffer's valid flag sets, and
  STATUS requests wait as a count of up to 15 for their boundary instead of
  holding the input register (review rows F1 and F2).
- Constraints (commits ``ad00587`` and ``5a126d0``): the BIST capture write
  address and data are bounded to half a core period into cal_clk, and
  ``flow/scan_swap.tcl`` removes that bound before it rebuilds the registers
  (review row F3).
- Testbench (commit ``6dd98a1``): clocks at 1.17647 and 2.0345 ns (1 fs
  precision), the status model matched where each request issues, and the
  runs ``select_after_set`` and ``status_pair`` (review rows F1, F2, F4).
- Documents (commit ``69b898e``): the interface specification, the
  specification and the integration notes where they were silent or wrong.

First starts
============

Two starts stopped in the floorplan stage and were abandoned; each new start
was a fresh clone and an empty folder.

.. list-table:: Starts of run route-10
   :header-rows: 1

   * - Start
     - Commit
     - Stopped
     - Cause
   * - 1 (07:21:54)
     - ``ad00587``
     - macro placement, 13 min in
     - ``STA-0562`` reading ``2_1_floorplan.sdc``: the bound started at the
       BIST write registers, the scan swap destroyed them, and write_sdc
       wrote the bound with an empty ``-from`` list beside the bound that
       the second reading set on the scan twins
   * - 2 (07:31:30)
     - ``db2d816``
     - floorplan, 13 min in
     - signal 11 in the timer (``ExceptionThru::matches``) after the scan
       swap, with the bound written through the registers' output nets
   * - 3 (07:46:38)
     - ``5a126d0``
     - ran to the end
     - the bound starts at the registers again and the scan swap removes it
       before it rebuilds them

Repairs and their tests
=======================

Each repair has a run of the project's testbench that fails on the RTL or
constraints before it. The RTL runs were made on the release's RTL (commit
``8b1a011``) with the repaired testbench; ``make bench`` there gave 14 of
16 items::

  BENCH FAIL at 16955.874 ns: symbol starting 4 cycles after a set's tlast
    read neither the old buffer nor the new set: got 0000...0000, ...
  BENCH FAIL at 17109.991 ns: status bit 22 (no invalid-buffer read after
    the set) is 1, expected 0
  BENCH FAIL at 5257.056 ns: two STATUS beats inside a subcarrier with
    nothing between them: layer stream stalled, 28 beats not taken in 2000
    cycles (layer_tready 0)

``status_pair`` stalled in each of its five cases (nothing, a SELECT, a
LAMBDA, a third STATUS or a BIST_START between the two beats). On the
repaired RTL ``select_after_set`` reads the old buffer with swap postponed
at 0 to 4 cycles after the tlast and the new set from 5 cycles on, and
``status_pair`` receives both pairs in order and every later beat; in a
probe 3, 7 and 15 STATUS beats inside one subcarrier passed and 16 held the
stream, the limit that interface section 3.2 states.

``make bist-bound`` on route-10's global placement database::

  PASS  u_bist/write_addr[0]$_DFFE_PP_ -> u_bist/u_request_sync/meta[0]$_DFF_P_/D: required 558.2 ps
  bist-bound: every path within 588.2 ps

and on the constraints without the bound::

  FAIL  u_bist/write_addr[0]$_DFFE_PP_ -> u_bist/u_request_sync/meta[0]$_DFF_P_/D: required 1146.5 ps, bound 588.2 ps

The testbench's clocks now run at 1.176470 and 2.034500 ns (the bench's
own clock lines). ``make bench`` gives 106.282 subcarriers per us, the
figure of specification section 3.4 (3,276 beats over 3,275 intervals of 8
cycles), and the virus window 2,865.3 to 34,586.5 ns, against 106.325 and
2,864.1 to 34,578.5 ns at 1.176 ns.

Mutants
=======

The sign-off's draw on this RTL and testbench left five survivors, the same
in every run (route-10 sign-off and two runs of ``--only mutants``). Each
was traced on the mutant netlist that the check builds, with every port
logged over all bench runs and three stress stimuli of four seeds each
(random resets, BIST with cal_clk stops, one-layer symbols with short
weight sets and STATUS beats); the port traces equalled the design's every
time, while a caught mutant differed in every run. None changes a port
under legal input, so no test was added.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Why no port changes
   * - ``prc_lane.sv:47``, reset value of lane 3's product_valid inverted
     - The stray product in reset is discarded: the first valid product
       after reset is layer 0, which reloads the accumulator, and the output
       stage takes lane data only 8 or more cycles later.
   * - ``prc_regfile_128x64.sv:16``, capture buffer written on cal_clk's
       falling edge
     - Enable, address and data are registered on the rising edge, so the
       same write lands half a cal_clk period earlier. No core read of that
       address falls inside the half period: a replay starts at least 5
       core cycles after the half-full toggle, and BIST reads wait for the
       acknowledge. It shows only with cal_clk stopped before the edge that
       must follow the last capture transfer (interface section 7).
   * - ``prc_capture.sv:257``, capture buffer read enabled throughout a BIST
     - It adds reads only. Read data is used only on BIST check cycles and
       RLS valid cycles, each reloaded from its address in the cycle before.
   * - ``prc_bist.sv:162``, write data loaded outside SETUP
     - The same value is loaded one cycle earlier and held until the
       acknowledge; it differs only after a BIST timed out with cal_clk
       stopped, which interface section 8 excludes.
   * - ``prc_weight_write.sv:402``, ``!assembly_full`` dropped from the
       set error
     - ``assembly_full`` never rises: it needs a write held for 4 cycles
       while the next word completes, and the output FIFO caps bank 0's
       repeated reads at 4, which the framing run already reaches.

Stages
======

.. list-table:: Stage times of run route-10 (12 threads), against route-9
   :header-rows: 1

   * - Stage
     - Route-10
     - Route-9
   * - synthesis
     - 4 min 54 s
     - 4 min 57 s
   * - floorplan, macros, taps, grid
     - 4 min 31 s
     - 4 min 2 s
   * - global placement (with the pin step)
     - 9 min 7 s
     - 9 min 43 s
   * - resizing
     - 3 min 13 s
     - 4 min 17 s
   * - detailed placement, port cells, setup repair
     - 12 min 44 s
     - 13 min 57 s
   * - tree stage
     - 15 min 33 s
     - 20 min 48 s
   * - global route
     - 39 min 11 s
     - 35 min 32 s
   * - detailed route
     - 52 min 11 s
     - 66 min 45 s
   * - fill, final report, GDS
     - 8 min 7 s
     - 9 min 29 s
   * - ECO stage, with its routing, final report and GDS
     - 48 min 34 s (10:16:39 to 11:05:13)
     - about 62 min
   * - sign-off, with the first project checks beside it
     - 24 min (11:05 to 11:29:21)
     - 35 min
   * - project checks after the sign-off, beside the release run
     - 10 min (11:29 to 11:39:17)
     - about 18 min
   * - release run, beside the checks after the sign-off
     - about 25 min (11:29 to 11:54:47)
     - about 37 min
   * - from the empty folder to the last check
     - 4 h 8 min (07:46:38 to 11:54:47)
     - 5 h 4 min

The tree stage stitched 9,619 flops in 962 leaf runs and removed 82 idle
buffers, inserted 2,718 hold buffers and ended at setup -3.43 ps and hold
+15.00 ps. Global route repaired setup from -32.6 ps to -0.27 ps (497
buffers, 779 cells resized, 529 pin swaps) and hold at 795 endpoints with
1,201 hold buffers, the worst at FF -89.0 ps on the read data registers of
``u_weight_mem/g_bank[1]``, without overflow. Detailed routing's markers
after each pass were 21,846, 3,277, 2,164, 51, 6, 6 and 0.

ECO stage
=========

The ECO stage read the routed layout at setup -6.24 ps and hold +3.59 ps
(both corners loaded) on the bank-select path into lane 5, moved one port
cell back to its pin (``antenna_tdata[169]``, 10.5 um away), resized one
cell (setup +6.65 ps) and added one hold buffer on a macro write data pin
(``u_weight_mem/g_bank[3].u_low``, hold +5.62 ps). It rerouted 493 nets and
routed at its first attempt::

  3 cells changed, 0 removed, 493 nets rerouted; routed at attempt 1

Sign-off
========

Recorded run (``signoff run signoff/precoder.toml -D variant=lvt_eco -j 12
--record``), 11:05 to 11:29::

  SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release run (``--release``)::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS precoder: 30 passed; not applicable: frozen, antenna, levels, faults

Project checks: 5 of 5 beside the sign-off (layout check and its bad case,
scan shift through all 16 chains, four-state reset, timing views and
activity) and 4 of 4 after it (IR map, views' read-back and its bad case,
power ratio 1.440).

.. list-table:: Sign-off figures, route-10 against route-9
   :header-rows: 1

   * - Figure
     - Route-10
     - Route-9
   * - setup, func, SS (worst path)
     - +6.6 ps (``u_weight_mem/select_stage3[2]`` to lane 6's ``g_three.sum_ab[12]``)
     - +22.5 ps
   * - hold, func, SS / TT / FF
     - +11.0 / +10.2 / +4.8 ps
     - +20.9 / +14.92 / +1.80 ps
   * - core_clk insertion at the port registers, SS / TT / FF
     - 423.7 / 327.6 / 273.2 ps
     - 413.5 / 320.8 / 268.3 ps
   * - core_clk port register skew, SS / TT / FF
     - 34.7 / 28.4 / 25.3 ps (limit 58.8)
     - 21.6 / 17.9 / 16.5 ps
   * - cal_clk port register skew, SS
     - 5.8 ps (limit 101.7)
     - 4.5 ps
   * - clock slew at TT (sign-off)
     - 52.0 ps (limit 60)
     - 23.4 ps
   * - synthesized cells / placed cells
     - 99,868 / 109,875
     - 99,014 / 108,843
   * - cell area, utilization
     - 13,527 um2, 57.1%
     - 13,405 um2, 56.8%
   * - SLVT share (``scripts/vt_mix.py`` on the final netlist)
     - 2.33% (2,556 of 109,875)
     - 1.69%
   * - hold cells (``make hold-report``)
     - 3,920 (439 on macro inputs)
     - 4,059 (709)
   * - virus power at SS
     - 84.77 mW (clock tree 10.35)
     - 84.16 mW (9.92)
   * - virus against sustained cell power
     - 1.440
     - 1.446
   * - static IR drop, VDD / VSS
     - 1.54% / 1.97%
     - 1.53% / 1.94%
   * - mutants, all / control
     - 90.0% / 90.0%
     - 86.7% / 90.0%
   * - coverage, lines / branches
     - 98.6% / 98.0%
     - 98.6% / 98.0%

The RTL equivalence (``rtl``, 7 of 7) proves 9,702 of 9,753 registers' next
states; 51 of 30,669 compare points, bits of the lane accumulators, rest on
64 random runs of 20,000 cycles with no difference, as the check's own note
says. The synthesis-to-final proof (``equiv``, 6 of 6) is complete.

Setup fell from +22.5 to +6.6 ps on the bank-select path that review row C14
names. Its launch flop is sized (SDFHx4) as in route-9, but it is clocked
100 ps after lane 6's registers (463.0 against 362.7 ps at SS), and the
third buffer of its select tree is a BUFx2 driving 14 loads in 114 ps. The
+25 ps aim of release 1.4 stays open.

Clock-path slew
===============

The project's clock report (``make clock-report`` on the sign-off's
database) finds 9 clock pins over the SDC's 100 ps clock-path limit at SS,
the worst 223.8 ps at ``clkleaf_port_115072/A`` (183.0 ps at TT, 170.1 ps at
FF). All nine are the loads of ``u_weight_mem/g_bank[1].read_clk``, the
output of one ICGx4 clock gate (174.8 ps there): the tree's first buffer, a
repeater and seven BUFx24 buffers that the port balance
(``flow/port_balance.tcl``) hangs on the gate's net for single port
registers, two at the tree stage and five more in the second balance before
detailed routing, after the slew repair had run, placed up to 106 um from
the gate. No other clock pin is over the limit. Sign-off's ``electrical``
check holds pins to the Liberty limit (320 ps) and passes; the SDC's
clock-path limit is the project's own. This is open: the second balance must
not add loads to a gated net without the slew repair after it.

Not run or not compared
=======================

- The tree databases of two builds were not compared.
- The clock tree aims of release 1.4 were not worked on (the repairs come
  first): gated subtrees spread from -54.4 to +122.1 ps about the free
  registers at SS and neighbouring leaves up to 195.0 ps apart.
