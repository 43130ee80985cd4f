=============================================
Ecru-PRC precoder slice: design review
=============================================

1 Architecture review
=====================

The architecture plan was checked against the statement of work before
design work began, by working concrete cases through it and recomputing its
budgets. Every finding is listed below with its failing case, its severity,
the change made or the reason for none, and the test or run that covers it.
Section numbers refer to the specification (spec) and the interface
specification (interface).

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "R1", "A select waits for the next symbol, a set started meanwhile goes into the buffer about to go live, and a slow set still running at the swap keeps writing the live buffer.", "high", "Select held pending to the next symbol's first data beat, set target latched at beat 0 as the non-live buffer, a new set held off while a select is pending, a swap onto a set in flight postponed (spec 4.3, interface 6).", "+test=swap, select before, during and after a set"
   "R2", "A set without weight_tlast writes word 552 into the live buffer. A core reset at beat 1,002 shifts every later word by four antennas. A cal_clk reset inside a capture set pairs y of one antenna with x of the next.", "high", "Buffer k starts at row 128k, writes stop at word 551, framing restarts after every tlast, reset and BIST, and the count is checked at tlast (interface 5.2, 7).", "+test=reset with the partner mid-set on each stream, +test=framing"
   "R3", "With cal_clk stopped the first capture buffer write is never acknowledged and BIST hangs with every ready low. BIST also leaves zeroed weights in a buffer still marked valid.", "medium", "Time-out of 64 core cycles per capture buffer write, reported as untested. BIST clears every valid flag and drops interrupted sets. The capture write side does not see a BIST while cal_clk is stopped, so cal_clk must run during a BIST (interface 8).", "+test=bist, with cal_clk stopped before a BIST and during its capture buffer writes while no capture set is in progress, and with a BIST in mid-traffic on both clocks that cuts a weight set"
   "R4", "The cell ceiling of 100,000 accepts a design far above the 50,000 cells planned.", "medium", "Plan corrected once trial synthesis gave about 100,000 cells at LANE_MULTIPLIERS = 3. The planned size is now 100,000 synthesized cells, which the sign-off allows 1.5 times, and 115,000 placed cells, to which the routed database is held within 20%. LANE_MULTIPLIERS stays at 3 (spec 8.1).", "signoff size, scripts/check_layout.py on run route-2"
   "R5", "IR drop judged at TT. At 0.63 V the fixed macro power draws more current, and a grid at 2.4% at TT reads about 2.8% at SS.", "medium", "IR judged at SS. The limit is 15.1 mV, split 5.5, 5.5 and 4.1 mV (spec 9.2).", "signoff ir at SS on the virus"
   "R6", "Stepping one bank per read takes group 1's word at subcarrier 1 of group 0, wrong for 47 of 48 subcarriers.", "medium", "Group base reloaded at layer 0 of every subcarrier, advanced by 8 words per group and reset per symbol (spec 4.2).", "+test=virus reads every group of both buffers against the model"
   "R7", "Random captures drive c toward 0.07, so stored weights lose four bits and the lanes stop toggling. An unreset or zero c breaks the sustained run, and the bench cannot force clock gates open.", "medium", "c resets to 1 and P to 0x1000. Virus captures follow y = c x plus noise with unit-magnitude c and full-scale x, so the virus is defined by its traffic (spec 6.2).", "+test=virus and +test=sustained, with stored weight magnitude and lane toggling checked"
   "R8", "Timed from reset with a weight load first, the sustained run reads 98.0 against 106.0, with 0.24% of margin at best.", "medium", "Figure taken over antenna beats from first to last, weights loaded before the window, antenna_tready high, configuration between symbols (spec 3.4).", "+test=sustained, bench_subcarriers_per_us"
   "R9", "3,500 um2 of lane cells in 5,460 um2 start at 64% and reach 73 to 84% after scan and repair, under about 480 read-bus and 128 output wires.", "medium", "Lane band widened to x 55 to 181 (53%), output region moved beside the antenna pins, every region at or below 55% at start (spec 8.2).", "scripts/check_floorplan.py in CI, placement runs in runs/"
   "R10", "A pre-addition and a 17 x 13 multiply in one stage take about 1,150 ps against about 970 ps available at SS with RVT, on 46% of the cells, which also strains the 32% SLVT limit.", "medium", "Pre-additions moved into the bank-select stage, products kept as split partial products across their register, post-addition merged into the accumulation (spec 3.2).", "placement and timing runs at SS in runs/, SLVT share"

The review found the macro areas, the core size, the keep-out clearance, the
pins per edge, the clock periods and uncertainties, the IR derivation, the
capture half turnaround, one clock per scan chain, the RLS loop within 16
cycles, the accumulator widths and the weight set length sound.

2 Review of the framing and select rules
========================================

The rules for malformed sets, buffer select and the RLS state were checked in
the same way once they were written. The cases and their resolution as the
specification now states it are listed below.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Resolution", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "S1", "Dropping beats up to the next weight_tlast after a bad set also throws away the good set that follows. If the dropped beats are not counted, no set is ever accepted.", "high", "The first beat after a reset, a BIST or any weight_tlast is beat 0. Only beats after the 2,208th are dropped to their tlast, and the count check rejects the rest of a cut set. Capture sets follow the same rule (interface 5.2, 7).", "+test=framing, +test=reset"
   "S2", "A SELECT redirects a set in flight into the live buffer, also when it comes just after weight_tlast while word 551 is still being calibrated.", "high", "The target buffer is latched at the set's first beat and carried with each word. The set is in flight, and its buffer invalid, until its valid flag sets (interface 5.1, 6).", "+test=swap"
   "S3", "After a core reset inside a subcarrier the layer count is off, and the symbol ends without antenna_tlast.", "medium", "layer_tlast at any layer count closes the subcarrier, sends it with antenna_tlast, restarts the counters and sets the framing error (interface 3.3).", "+test=reset, +test=framing"
   "S4", "P has no bounds and zero is a state it cannot leave, for example a muted antenna with lambda = 1.", "medium", "P is clamped to [0x0010, 0xFFFF] at each write-back and lambda to [0.75, 1.0] (spec 6.2, 6.3).", "+test=rls, long muted and lambda = 1 runs"
   "S5", "The symbol after a postponed swap has no defined outcome.", "medium", "The symbol starts on the old buffer, the select stays pending and status reports swap postponed (interface 6).", "+test=swap"

3 Findings of the first full pass
=================================

Run route-1 took the block to GDS and through the whole sign-off. Each miss
that needed a change of the flow, rather than a repair of the layout, is
listed below with its cause and the change that answers it.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "F1", "The planned 7.5 um M9 strap under each bump breaks the deck's 2 um maximum width (8 markers of M9.W.5), and VDD drop reached 3.06% in the south corners, far from their own net's bumps.", "high", "M8 and M9 rebuilt as a mesh of 1.8 um VDD and VSS straps in turn, 3.125 um apart, about every bump row and column (spec 9.1).", "signoff drc and ir on run route-2"
   "F2", "A gated clock branch with few, scattered registers got leaf nets up to 169 um long, and 67 register clock pins broke the 60 ps clock slew limit at typical.", "medium", "After the tree, leaf nets over 40 um are split by 30 um squares with copies of their leaf buffer on the same parent (flow/post_cts.tcl).", "signoff clocks, slew at TT, on run route-2"
   "F3", "Ten output registers sat behind a buffer that the tree builder added on a long branch, 83.5 ps after the port registers' mean arrival against a limit of 58.8 ps.", "medium", "After the tree, a port register further than 40 ps from the mean moves to a nearby leaf nearer the mean, or gets a leaf buffer higher up its own branch (flow/post_cts.tcl).", "signoff clocks, port_skew, on run route-2"
   "F4", "The scan inputs were stitched after the flow's port buffering, so 11 drove chain heads directly, and the SDC's hold exception on them hid a 47 ps shift-mode hold miss.", "medium", "The stitch buffers each scan_in, and the SDC keeps scan_in's hold check so that the flow repairs it (the scan part of constraints/func.sdc).", "signoff electrical, port_buffers, and slack, hold/shift, on run route-2"
   "F5", "Four signal pins in the weight memory reached 0.353 ns of slew after routing against 0.32 ns; repair had left no margin for the routed wires.", "low", "Repair aims 20% under the slew limit and 10% under the capacitance limit (flow/config.mk).", "signoff electrical on run route-2"

4 Findings of the second full pass
==================================

Run route-2 met every target but the clock slew at typical and one port
buffer, and its hold was met with little margin and many buffers. Each
finding is listed below with its cause and the change that answers it.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "G1", "31 register clock pins behind the weight memory's write-data gate reached 80.0 ps of slew at typical against 60 ps. The tree builder left leaf buffers at its H-tree taps, up to 80 um from the registers that they drive, and the split looked at the registers' span only.", "medium", "After the tree and again before routing, every leaf buffer more than 8 um from the centre of its registers moves there, and a leaf is split when its registers span more than 30 um or its fanout times span exceeds 500 um (flow/clock_leaves.tcl).", "signoff clocks, slew at TT, on run route-3"
   "G2", "scan_out[15] was driven by the QN net of chain 15's last flop, which also drives logic, so one port met logic with no buffer.", "medium", "The stitch places a buffer at every scan_out pin, as at every scan_in pin (flow/scan_stitch.tcl).", "signoff electrical, port_buffers, on run route-3"
   "G3", "Hold repair at the tree stage added 8,447 buffers and left 0.12 ps at FF. 9,084 of the 12,372 hold cells in the tree stage's database sat on SI steps between flops of different leaves, which see the skew between leaves; 1,266 sat on the macros' write-data pins.", "medium", "Once the tree is built, the chains are stitched again leaf by leaf, so that a step crosses leaves only between whole leaves (flow/scan_order.tcl). The macros' pins need their 50 ps of hold in any case.", "tree stage of run route-3, signoff slack on run route-3"
   "G4", "The ECO stage of run route-1 stopped in the detailed router (DRT-1231) at a pin of a flop that the ECO had not touched, beside new cells, and its retry rerouted the block afresh.", "medium", "The ECO reroutes every net on a cell within 2 um of a new, moved or resized cell with the touched nets, and repairs only what the routed layout still violates; when nothing is left it writes the routed database unchanged (flow/eco.tcl).", "make eco on runs route-2 and route-3"

5 Findings of the third full pass
=================================

Run route-3 met the clock slew, the scan port buffers and hold with fewer
buffers, and gave the ECO stage its first pass on a routed layout. Each
finding is listed below with its cause and the change that answers it.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "H1", "17 of 427 core_clk port registers arrived up to 66.4 ps from their mean at SS against 58.8 ps. The tree stage had balanced them to 40 ps, and the leaf pass before routing then moved and split the leaves that the balance had filled.", "medium", "The port register balance (flow/port_balance.tcl) runs again after the leaf pass before routing, three rounds at 35 ps, and prints the spread before and after each round. On route-3's tree database it took the worst register from 128.3 ps to 38.6 ps at the placement estimate.", "signoff clocks, port_skew, on run route-4"
   "H2", "The ECO stage held hold to a 5 ps margin, so a met endpoint at +1.25 ps was buffered, and its reroute of 201 nets ran the router's whole first pass (22 min, 37 GB) and did not end within the session.", "medium", "The ECO's hold margin is 0 by default (flow/eco.tcl): route-3's flow extraction and sign-off read the same FF hold, +1.25 ps, so the stage repairs what is violated and writes the routed database unchanged when nothing is.", "make eco in make signoff on run route-4"
   "H3", "The SS Liberty model's port slack differs from flat timing by 5.4 to 5.7 ps on the 66 capture_tdata, capture_tlast and capture_tvalid setup checks, and by up to 26 ps on output hold checks, which the model's arcs bound.", "low", "Both paths of capture_tdata[0] at SS on route-3's views, without derates, split the 5.66 ps: the model gives cal_clk one lumped pin capacitance of 8.39 fF, where flat timing's reduced RC model of the routed clock input sees 7.26 fF on the capture edge, so the SDC's driving cell is 1.67 ps later into the model and its slew 64.7 ps against 60.6 ps, and the model's setup arc at that slew is 3.95 ps smaller than the flat path. The cause is the clock port's net, two BUFx24 over 40 um of wire: the fix is row H6. The output hold differences are the model's late clock-to-output arcs and stay (README, known weaknesses).", "make check-views in make signoff on run route-5: capture stream setup +0.3 to +0.5 ps, hold +0.5 to +0.7 ps, 0 checks over 5 ps outside the model limits"
   "H4", "CI took 2,457 s with the flow to global placement; the placer's timing-driven passes take about 14 of the stage's 15 minutes.", "low", "Placing without the timing- and routability-driven passes took CI to 1,372 s but failed the floorplan check (two lane flops of g_lane[7] in the north-east keep-out), so the timing-driven passes stay. The flow now places without the routability passes, which each reverted to their snapshot and ended at 0.45% of inflation while route-4's global route had no overflow (flow/config.mk, commit 2e94392), and CI's stages leave out their metric reports, which gives the same floorplan and placement databases bit for bit (scripts/ci.sh, commit de3d942). A clean checkout of de3d942 passed CI in 1,666 s beside run route-6, against 1,995 s for c4b30ae beside the release 1.1 run; CI's own run of a5883e6, with the same CI steps as de3d942, passed in 1,220 s (20.3 min), which meets the 20-minute aim.", "CI on clean checkouts of c4b30ae and de3d942; sha1 of the floorplan and placement databases with and without the reports; run route-6 for the flow change; CI's own run of a5883e6"
   "H5", "In the first part of run route-4 the new balance before routing moved 30 registers onto leaf buffers that it had hung high on the core_clk tree, a leaf of 33 sinks over 65 um, and global routing read 98.8 ps of clock slew at TT against 60 ps.", "medium", "A register moves only to a leaf that stays within the leaf pass's limits with it (span 30 um, fanout times span 500), and only the first round hangs new leaf buffers (flow/port_balance.tcl, flow/pre_route.tcl).", "signoff clocks, slew at TT 29.1 ps and port skew 29.4 ps, on run route-4"

6 Findings of run route-5
=========================

Run route-5 made its changes in the ECO stage on route-4's routed database.
Each finding is listed below with its cause and the change that answers it.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "H6", "The clock ports met long nets: cal_clk drove two BUFx24 roots over 40 um of wire (8.39 fF), core_clk a repair buffer 25 um from its pin. The chip's clock driver sees the wire, and the block's Liberty model, which lumps a pin's load, misses the wire's resistance (row H3).", "medium", "The ECO stage puts a BUFx4_ASAP7_75t_L at each clock pin that takes every load of the port net (flow/clock_ports.tcl), 1.5 and 2.4 um from the pins on route-5. core_clk's insertion grows by 15.4 ps at SS; the port budgets count from the registers' mean arrival and do not move.", "signoff slack, clocks and electrical on run route-5; make check-views on run route-5"
   "H7", "Route-4's signed-off database held 122 data-path buffers that drove nothing and 53 that fed only those. The 107 place* buffers were made by the placer's timing-driven repair on the nets from each scan flop's QN to its own SI, which the scan swap connects until the stitch, and the stitch then moved every SI to its chain.", "low", "The ECO stage removes every buffer and inverter off the clock nets that drives nothing, again until none is left, and reroutes the nets that fed them (flow/dead_cells.tcl): 175 on route-5. Since commit 2e94392 the stitch runs the same removal after global placement (flow/scan_stitch.tcl): 133 place* buffers on route-6 and on CI's run of de3d942. On route-6 the placement database holds none, but the tree database holds 65 wire* buffers that drive nothing, fed from 15 nets; the ECO stage removed them. They appear at the tree stage: in the placement database they are the placer's repair buffers on the wire from each chain's last flop to its scan_out buffer (on chain 1, u_weight_write/partial_odd[138] QN through wire17458 to wire17455 into scan_out_buffer_1), and the restitch by leaf connects each scan_out buffer to its chain's new last flop but walks only the old SI nets for idle buffers (14 removed there), not the old scan_out nets; 15 such chains end in the 15 dead wire* buffers of the tree database. Adding each old scan_out net to that walk (flow/scan_order.tcl) would remove them at the tree stage; not changed, as it needs a run from the tree stage. The 8 dead clock leaf buffers and the tree builder's dummy loads stay, as their inputs load the tree as it was balanced.", "OpenDB count on route-4's stage databases (runs/route-5.rst); the stitch's and the ECO stage's logs on run route-6 (runs/route-6.rst); signoff equiv, gatesim and slack on run route-6; OpenDB trace of route-6's placement and tree databases (this row)"
   "H8", "The ECO stage's router stopped with DRT-1231 in its third pass at a lane adder pin that the ECO had not touched. Its retry started from a database that had lost its routed wires, routed the block afresh (21,406 markers after the first pass) and ended after 64 passes with 269 Metal Spacing markers between clock nets under the tree's double-spacing rule and rails or clock gate pins. FF hold went from +1.02 to +0.58 ps.", "medium", "Since commit 2e94392 the edits end in 7_eco_edit.odb and detailed routing takes up to three sessions, each reading that database (flow/eco.tcl, flow/eco_route.tcl, Makefile); a session that stops with DRT-1231 lists the pin's cell, and the next destroys the wires of every net within 2 um of it. On route-6 the first session stopped in the third pass as route-5's had, at a full adder's output pin in u_rls, and the second started from the edited database with its wires (1,057 markers after its first pass against route-5's 21,406), passed the point of the first stop and ended with 0 markers after five passes; the stage took 1 h 39 min against 2 h 39 min. The stop itself is not cured: each attempt takes about 40 min before its third pass. On route-7 the first session stopped at the same pin (u_rls/_58256_/CON) at the same point, although the ECO's edits differed (135 cells and 1,909 nets against 21 and 943): the stop follows the routed database, not the edits. The second routed clean in five passes again (stage 1 h 37 min).", "make eco in make signoff on run route-6 (runs/route-6.rst); make eco in make signoff on run route-7 (runs/route-7.rst)"

7 Findings of run route-6
=========================

Run route-6 is one ``make signoff`` of commit 2e94392 from an empty build
folder. Each finding is listed below with its cause and the change that
answers it.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "H9", "The tree stage's hold repair reported 4,876 inserted hold buffers (route-4: 1,137) for 2,141 endpoints with a TNS of -90.3 ns (-86.4 ns): its loop stalled for about 2,000 iterations on u_output/tag_write[2]/SI at -115 ps, a scan hop onto leaf clkbuf_leaf_88_core_clk_regs at the east edge, whose branch buffer stands 100 um west.", "low", "None. The tree database holds 1,795 hold* cells against route-4's 1,721 and 109,420 cells against 109,146, so the count is the repair's own and the hold fix is the size it was; the stage took 26.5 min (route-4: 24.7). The long branch is the tree builder's, as in route-4 (level-3 branches up to 173 um against 152 um).", "OpenDB count of the tree databases of runs route-4 and route-6 (runs/route-6.rst)"
   "H10", "The ECO stage sources the SDC before it reads the SPEF, so the port budgets refer to the register nearest the mean clock arrival under wire-load timing. On route-6 it read hold at -13.80 ps on layer_tdata to u_input/skid_data; a timing of the same database at FF alone with the SDC read after the SPEF, as sign-off reads it, gives -3.56 ps.", "medium", "Commit d033957: the ECO stage reads the SPEF at both corners before it sources the SDC. On route-6's routed database it then reads FF hold at -2.79 ps (sign-off's order at FF alone: -3.56 ps); the hold repair margin is 8 ps, against 0 before, to cover the remaining difference and the reroute.", "make eco in make signoff on run route-7: read -2.79 ps, 18 endpoints repaired with 14 buffers; sign-off hold met at every corner (runs/route-7.rst)"
   "H11", "On route-6's views the SS Liberty model reads layer_tvalid's input hold 5.1 ps more optimistically than flat timing without derates (110.3 against 105.2 ps), over the read-back check's 5 ps bound; every other check lies within 5 ps or within the model limits.", "low", "Diagnosed on route-6's final database: the difference follows the wire between a port's pin and its one cell, about 0.1 ps a micron (layer_tvalid's input buffer 53.8 um from its pin, layer_tdata's first cells 25 to 39 um, 0.5 ps where the cell stands at the pin), since the model lumps the wire into the pin's capacitance while flat timing reduces its RC. Commit d033957: the ECO stage moves the one buffer behind each data port that stands more than 10 um from its pin to the pin (flow/port_cells.tcl), 119 cells on route-7, all within 6.0 um after legalisation. The views-check row left signoff/pending.", "make check-views in make signoff on run route-7: every input and output setup and hold check within 1.1 ps of flat timing, layer_tvalid input hold +0.5 ps (runs/route-7.rst)"


8 Findings of run route-7
=========================

Run route-7 redid route-6's ECO stage at commit d033957 on route-6's routed
database. Each finding is listed below with its cause and the change that
answers it.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "H12", "FF hold fell from +6.84 ps (route-6) to +2.25 ps, on the input paths from layer_tdata to u_input/skid_data whose first cells the ECO stage moved to the pins. On layer_tdata[18] the port's own delay fell from 8.0 to 1.2 ps: the SDC's driving cell no longer drives 36 um of wire. The ECO stage's view kept the moved cells' nets at their routed parasitics and read +12.1 ps on that endpoint after the move, so its repair left it.", "medium", "None in this run; hold is met at every corner. Re-estimating the moved cells' nets before the repair (est::estimate_parasitic_net on a net annotated from SPEF) crashed in this OpenROAD build. The port cells belong at their pins from placement on, where the flow's repair and extraction see them, and the port nets closed to later repair: 50 of the 119 cells moved on route-7 were hold buffers that the tree and route stages had put between a pin and its input buffer. Commit ae502db adds this as a placement trial switch, PORT_CELLS_AT_PLACEMENT, off by default: on run place-4 (route-6's resized placement, through global route) it moved 140 port cells and kept every port net free of hold buffers (route-6's tree stage had put them on 165), with no overflow and the tree and global route stages' repair counts and hold margins as in route-6 (setup at global route -0.14 against -0.05 ps). FF hold after detailed routing is not yet measured; that needs a full run with the switch on.", "signoff slack on run route-7; OpenSTA at FF alone on the final databases of routes 6 and 7, and on route-6's routed database with the ECO's corners, order and move (runs/route-7.rst); run place-4 (runs/place-4.rst)"


9 Review of the clock tree and hold recovery plan
=================================================

The plan for release 1.3, a clock tree and hold fix rebuilt at every target
of release 1.2, was read against the statement of work and the records of
runs route-4 to route-7 before work began. Its findings are listed below with
the change made and the run that covers it; run route-8 is release 1.3's
clean run.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "C1", "Lowering the flow's 15 ps hold repair margin. Routes 4 to 7 ended global route at +15 ps and signed off FF hold at +1.02, +0.58, +6.84 and +2.25 ps, so 8 to 14 ps is lost between the flow's estimate and extracted timing.", "high", "HOLD_SLACK_MARGIN stays at 15 ps. Hold cells are cut at their causes instead (macro clock lead, restitch, port cells at the pins).", "run route-8 (release 1.3): global route ended hold at the 15 ps margin and sign-off read +9.8 ps at FF (drift about 5 ps, route-7: 13 ps), above the +5 ps aim; the margin stays"
   "C2", "Scan hops between leaves. The restitch keeps runs within a leaf, but orders leaves by position only and stitches before the leaf pass and port balance change membership.", "medium", "Leaves of a strip are taken latest clock first within an 8 ps window (flow/scan_order.tcl). A second stitch before routing was tried and dropped (finding C8).", "run route-8: 81 same-leaf and 903 other-leaf SI hold cells in the signed-off database against 128 and 1,218 on route-7; the scan shift simulation passed on its final netlist"
   "C3", "Gated subtrees without a latency target move the worst setup and FF hold paths, which cross between subtrees, by tens of ps.", "high", "Clock gates at their registers, levels balanced by the tree builder, and every gate whose registers' mean arrival is more than 15 ps off the free registers' hung on a tap that brings it back (flow/post_cts.tcl). The port balance stays.", "run route-8 signed off: gated subtree means within -17.8 and +20.0 ps of the free registers at SS but u_rls/g_state[4] at +74.3 ps (route-7: -69.5 to +11.2 ps); port skew 22.5 ps at SS"
   "C4", "A clock slew bound of 60 ps at TT in the constraints would be judged at every corner, and repair does not buffer clock nets.", "medium", "One clock-path limit of 100 ps in both modes' SDC; the tree is built to it with a buffer every 50 um and repeaters on clock inputs estimated over 65 ps. The 60 ps at TT stays sign-off's register-pin check.", "run route-8: sign-off electrical and clocks passed with the limit in both modes' SDC; worst clock pin 84.3 ps at SS (route-7: 276.8 ps, 78 pins over 100 ps)"
   "C5", "Run time: of route-6's 7 h 05 min the ECO stage took 1 h 39 min, sign-off 39 min and the project checks about 58 min.", "medium", "Clock-port buffers and port cells placed before routing, no idle buffer left by the restitch, the ECO router's DRT-1231 cured at its cause (finding C7), project checks that need nothing from sign-off run beside it.", "run route-8: one clean build from an empty folder in 5 h 42 min, make signoff to the ECO stage and make signoff-run for the sign-off steps (ECO stage 62 min 9 s, sign-off 30 min 36 s with the first project checks beside it, 11 min 43 s after it), within the 6-hour aim"

10 Findings of the tree trials
==============================

The trials of the rebuilt tree ran on run place-4's placement: tree-stage
trials stopped after the leaf pass, then runs tree-1 and tree-2 through global
route (``runs/tree-1.rst``). Each finding is listed below with its cause and
the change that answers it.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "C6", "Route-7's macros were clocked 135 to 150 ps after the mean register at SS (120 to 135 ps at FF): hung on the register tree up to 126 um from their taps, five on one net. Route-7 holds 5,967 hold cells, not about 2,900 as its record said (it counted top-level names only), and 3,733 of them stand on macro input pins, up to 18 in series.", "high", "Macros clocked ahead of the registers that launch into them, from a tap chosen by a delay model, buffer halfway (flow/post_cts.tcl). The lead has a window: the typical-only read delay does not scale with the corner, so write hold binds at FF and read hold at SS.", "run tree-1: no hold cell on a macro input at the tree stage (route-7: 3,008), but 1,352 on read paths at a 100 ps lead; run tree-3 signed off at an 80 ps lead with 1 hold cell on a macro input and 180 on read paths (route-7: 3,733 and 0); run route-8: 1 on macro inputs and 180 on read paths"
   "C7", "The ECO router's DRT-1231 at u_rls/_58256_/CON (routes 6 and 7). The route stage left that net's M2 wire split at a gcell edge 21 nm inside the pin's end, past its last access point; the ECO router's third pass starts a tile on that edge and keeps only access points inside the tile.", "medium", "The ECO stage reroutes every net whose wire is split on its own pin at a gcell edge (25 nets on route-7's database).", "a 20 x 17 um cut of route-7's ECO database stops without the change and routes with it; run tree-3's ECO stage rerouted 642 nets (27 of them split on their own pin) in its first attempt: 956, 267, 248 and 0 markers; run route-8's ECO stage the same (27 split nets, routed at attempt 1)"
   "C8", "A second scan stitch before global routing, after the last change to leaf membership, reordered the chains and left 1,057 of the tree stage's repair buffers idle on run tree-1.", "medium", "The chains are stitched once, at the tree stage; the few hops whose leaves change later are left to global route's hold repair.", "run tree-3: no second stitch, 79 idle buffers removed at the one stitch; run route-8 the same"
   "C9", "Two builds of the same inputs parted: a rerun of route-6's global route stage from its own tree database (same bytes, 12 threads) wrote a different database, and a rerun of its tree stage wrote a different database with the same log. The logs part at the port balance, which took port registers in the order of their database handles' text, a memory address.", "high", "Port registers sorted by name and leaf nets walked in name order (flow/port_balance.tcl).", "synthesis to detailed placement repeated byte for byte; with the change, two tree stages wrote the same database and two global route stages ran line for line alike to the same stop (row C12), so their databases were not compared; run route-8 (clean, empty folder) wrote the same placement and tree databases as run tree-3 (sha1 1926d768 and e581efe8), and its global and detailed routing ran alike (same repair counts; detailed route markers 21,237, 2,793, 1,882, 8, 2, 2, 0 in both)"
   "C10", "The register tree starts with seven BUFx24 delay buffers in series (about 175 ps at SS), which the tree builder adds to balance the registers against the clock gates' subtrees.", "medium", "Not changed. Lowering it needs shallower gated subtrees or gates nearer the root.", "listed as open; run route-8's register tree has the same six BUFx24 delay buffers ahead of the register root; read again for release 1.4: the RLS pipeline gate's subtree (2,357 registers, depth 4 to 5 below the gate) is the deepest, and trial clone-1 cut the tree builder's delay buffers from 30 to 17 (row R3); run route-9 still has the chain (mean arrival 413.5 ps at SS)"
   "C11", "The global route stage's hooks estimated clock wires with the platform's 51 ohm/um, while the tree stage sets M5's 19.3. On run tree-3 the repeater pass before routing read clock inputs at up to 225 ps, put 127 repeaters on them (one ahead of the register tree's root), and the port balance then found the port registers' mean 87 ps later, with 66 of them beyond its margin after three rounds.", "high", "flow/pre_route.tcl sets the M5 clock wire estimate before its passes; the stage was run again.", "run tree-3, global route from its own tree database; run route-8"
   "C12", "The global route stage's hold repair can stop with ODB-1200 (InsertBufferBeforeLoads: a half adder's SN pin taken for a load of its CON net). Run tree-2 and its twin stopped there after 48 min; run tree-3, whose tree differs, did not. The kit's HAxp5 and FAx1 have a timing arc from CON to SN, and hold repair takes every timing fanout of a path's driver for a load of the driver's net.", "high", "Hold repair runs with the 16,662 adders' CON nets marked do-not-touch, taken off again when it ends, at the tree, global route and ECO stages (flow/hold_guard.tcl, commit e1c6abf); setup repair is unchanged. The fault is known upstream (OpenROAD issue ""repair_timing hold repair crashes with ODB-1200 InsertBufferBeforeLoads due to stale load pin / net mismatch"", open).", "trial on tree-2's tree database with commit 2959df9's global route stage and the guard: the setup repair repeated the stopped run's (551 buffers, 1,328 resized), the hold repair went past the stop and ended at the 15 ps margin (772 endpoints, 305 hold buffers), stage 59 min 53 s; run route-8 used it at every stage"
   "C13", "Port cells placed at their pins drift: on runs place-4 and tree-3 six weight_tdata input cells stood 10.3 to 15.3 um from their pins after the later stages' legalisation, so the ECO stage still moves them and reroutes their nets.", "low", "None yet. The cells could be fixed in place (or their sites blocked for other cells) once moved at placement.", "runs tree-3 and route-8: the ECO stage moved 6 port cells (up to 15.3 um) and rerouted 642 nets; commit 42dbb34 locks the 432 data port buffers once at their pins (55eff70 leaves the scan port buffers free, row R1): run route-9's ECO stage found all 464 within 10 um and moved none"
   "C14", "The bank-select path (u_weight_mem/select_stage3 to a lane's g_three.sum_ab) is the worst setup path of every build: its launch flop is an SDFHx1 (111 ps from clock to QN at 115 ps of slew) driving a buffer tree of 193 loads (229 ps), clocked 49 ps after the lane registers it feeds. Setup +2.2 ps on tree-3.", "high", "Not changed in release 1.3. Five SDFHx4 flops in STA on tree-3's routed layout gave the path +57.5 ps; trial launch-1 sized 111 such flops at the tree stage and raised select_stage3[3]'s output slack at global route from +22.1 to +80.1 ps at no area cost. Routed, the trial read setup +17.1 ps and the select path +66.8 ps in the flow's extracted view (route-8: +2.5 ps). The step is not committed and has had no sign-off.", "run route-8: setup +2.2 ps on the path; trial launch-1 routed; commit 42dbb34 sizes such launch flops at the tree stage (87 in run route-9): route-9 signed off at setup +22.5 ps at SS with no select path among the worst 50 (select flop outputs +88.9 to +115.4 ps)"

11 Review of the setup margin and clock tree plan
=================================================

The plan for release 1.4, setup margin at the causes of the worst paths, a
shallower core_clk tree and an ECO stage with no routine edits, was read
against the statement of work and the records of run route-8 before work
began. Its findings are listed below with the change made and the run that
covers it; run route-9 is release 1.4's clean run.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "M1", "The ECO stage cannot get under 15 minutes as built: it repeats the final stage's extraction, report and GDS (12.6 min) with nothing changed, reads for about 4.5 min, and any changed cell starts a router pass over the whole die. With its 8 ps hold margin a cell changes on every build (route-8's ECO view read FF hold +6.80 ps and added a buffer; trial launch-1's read +5.50 ps).", "high", "Commit 42dbb34: the ECO hold margin is the +5 ps aim, since on route-8's signed-off database the ECO view reads FF hold +9.82 ps against sign-off's +9.8 ps (route-8's +6.80 ps was read before its drifted port cells moved back); with nothing to edit the database is not written again and the final stage's outputs are taken (tried on a copy of route-8's ECO output: 4 min 11 s). The port cells no longer drift (row C13).", "run route-9: the port cells stayed at their pins (0 moved), but the stage repaired 42 hold endpoints at one macro's write data pins with 40 buffers and rerouted 1,965 nets (about 62 min); the aim of no edit on a clean build was not met (row R2)"
   "M2", "Gates nearer the root or cloned break the enable timing of u_output's gates, whose enables come from antenna_tready; clones at 12-register clusters add about 87 enable pins to the port's cone, and the port balance moves a port register only under its own gate.", "high", "antenna_tready settled first: it now enters u_output's state at the last logic level (commit 683da7a). Gate clones are a trial switch (GATE_CLONES, commit 3aeca0d), off in the release: only gates of more than 600 registers are cut, which on this design is the RLS pipeline gate alone, whose enable comes from registers; u_output's gates are left at their registers. The port balance is unchanged, since no clone is in the release.", "run route-9: sign-off setup +22.5 ps at SS, antenna_tready no longer among the worst five at SS, port skew 21.6 ps at SS; enable slack of the u_output gates at FF +274.7 to +299.0 ps (the worst FF setup paths); trial clone-1 (row R3)"
   "M3", "Per-lane select copies in the RTL are merged back by synthesis (opt_merge) when written in the weight memory's module, and a copy beside its lane loses the 229.5 ps buffer tree that gives the select paths 19 to 45 ps of hold.", "medium", "No copies: the launch flops are sized instead (flow/launch_flops.tcl, commit 42dbb34), which keeps the select's buffer tree and its hold, and changes neither the RTL nor the scan order. The synthesized netlist holds no select copy.", "run route-9: 87 launch flops sized at the tree stage; the five select flops stayed SDFHx1 (QN slack over 30 ps at the tree stage) with +88.9 to +115.4 ps of setup and +16.5 to +51.9 ps of FF hold at their outputs (flow timing at one corner); equiv 6 of 6 and rtl 7 of 7 in sign-off"
   "M4", "Scan stitching after the last change to leaf membership repeats row C8 (1,057 idle repair buffers on run tree-1), and clones made after the stitch add hops between leaves.", "medium", "The chains are still stitched once, at the tree stage. Gate clones (trial) are made before the gates are placed, before the tree and the stitch; launch flop sizing comes after the stitch and changes no leaf.", "run route-9: one stitch, 16 chains and 9,615 flops in sign-off's structure check; idle buffers and scan-hop hold cells in runs/route-9.rst"

12 Findings of release 1.4's runs
=================================

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "R1", "Release 1.4's first clean start (commit 42dbb34) stopped in the tree stage with ODB-0369, 'Attempt to connect iterm of dont_touch instance scan_out_buffer_0': the placement stage had set every port buffer dont_touch, and the scan stitch reconnects the scan_out buffers' inputs.", "high", "Commit 55eff70: the 32 scan port buffers are neither locked nor dont_touch; the other 432 port buffers are.", "the tree stages of trials clone-1 and margin-1 and of run route-9 stitched all 16 chains"
   "R2", "The ECO stage of run route-9 read hold -5.43 ps at 42 write data pins of u_weight_mem/g_bank[1].u_high and repaired them to its 5 ps margin with 40 buffers; after the reroute of its own repair, sign-off read FF hold +1.80 ps on the same pins, under the +5 ps aim. The 5 ps margin was measured on route-8's database, where the ECO view and sign-off agreed because nothing was rerouted.", "medium", "Commit 105a691: the ECO hold margin is 10 ps, the +5 ps aim plus the reroute's cost (3.3 ps on route-9, 4.5 ps on route-11), and the macro taps that set the write data's hold are chosen in a closed loop (row F8). A read-back of hold after the stage's own reroute, with a second repair where it falls short, is not built.", "run route-9's ECO stage log and sign-off slack (runs/route-9.rst); run route-12 (the ECO stage repaired 46 hold endpoints to +10.079 ps in its own view and sign-off read FF hold +7.7 ps after its reroute of 3,203 nets)"
   "R3", "Trial clone-1 cut the pipe gate into 8 clones: the tree builder inserted 17 delay buffers on core_clk instead of 30, and the free registers arrived at 386.0 ps instead of 461.3 ps at the first gate check (SS, placement parasitics), but the tree stage's gate tap step then spread the gated subtrees to -152.6 to +50.7 ps about the free registers and the stage ended at setup -3.22 ps and hold -60.95 ps.", "medium", "Not in the release. The tap step picks each gate's tap on a tree padded to one deep subtree; it needs rewriting for a tree without that padding before clones can go in.", "trial clone-1 (runs/route-9.rst, Clock tree); listed as open"
   "R4", "The flow repairs setup to 0 ps (SETUP_SLACK_MARGIN = 0), so paths whose cause is a weak driver (the RLS divider's select, a BUFx2 into 18 loads) stay at +20 ps and the +25 ps aim is left to chance.", "medium", "Commit 105a691: global route's setup repair works to a 25 ps margin (the tree stage keeps 0 ps). Trial margin-1 repaired to a 30 ps margin at the tree stage and global route: global route ended at +28.5 ps (release: +0.007 ps) with 1,694 cells resized against 769, 261 buffers inserted against 340, +0.1% area, and 259 hold buffers against 302.", "trial margin-1 through global route (runs/route-9.rst); trial grt-1 and run route-12 at global route: +25.000 and +25.024 ps; route-12 sign-off +34.0 ps at SS"

13 Findings after release 1.4
=============================

The faults below were found in the signed-off release 1.4 (commit
``8b1a011``) on legal input or in its constraints and testbench, and in the layout of their repairs. Each was
repaired at its cause: run route-10 is the clean build of rows F1 to F4,
run route-11 of rows F5 and F6, and run route-12 of rows F7 and F8, with its
ECO stage and sign-off at commit 7242842 for row F9. Run route-13 signs off
the layout of row F10, built stage by stage on route-12's placement inputs
(runs/route-13.rst); row F11 needs no layout. Run route-14 is the clean
build of row F12 (runs/route-14.rst).

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix or reason for none", "Covered by"
   :widths: 5, 35, 8, 32, 20

   "F1", "A SELECT just after weight_tlast and a symbol whose first data beat leaves the input register in the one cycle between the set leaving flight and its buffer's valid flag setting: the swap went ahead onto a buffer that read as invalid, and the whole symbol was sent as zeros with the invalid-buffer read flag set.", "high", "Commit ad00587: a good set stays in flight through the cycle of set_done and leaves it as the valid flag sets, so no cycle sees it out of flight with its buffer invalid. The hold on a new set's first beat, the other user of the in-flight flag, waits one cycle longer (interface 5.1).", "+test=select_after_set, a symbol 0 to 20 cycles after the tlast (fails at 4 cycles on the RTL before the repair); route-10 sign-off bench and gatesim"
   "F2", "Two STATUS beats inside one subcarrier, also with a SELECT, LAMBDA or BIST_START between them: the second waited in the input register for the first request's issue at the next boundary, which needed the data beats behind it, and the layer stream hung until a reset.", "high", "Commit ad00587: STATUS beats leave the input register at once and up to 15 requests wait for the boundary, where they issue in order, each after the pair before it has been formed. A 16th STATUS beat inside one subcarrier still holds the stream, a limit stated in interface 3.2.", "+test=status_pair, with nothing, a SELECT, a LAMBDA, a third STATUS and a BIST_START between the two (every case stalls on the RTL before the repair); route-10 sign-off bench and gatesim"
   "F3", "The BIST capture write address and data had only the one-period bound of every core_clk to cal_clk path, so they could arrive as late as a request launched one cycle after them, and the agent could take a new request with old data.", "medium", "Commits ad00587 and 5a126d0: their paths into cal_clk are bounded to half a core period in constraints/func.sdc. The scan swap, which rebuilds the registers, removes the bound first and sets it again on the scan twins.", "make bist-bound in CI on the global placement database (fails on the constraints without the bound); route-10 sign-off slack"
   "F4", "The testbench toggled its clocks at 1 ps precision, so core_clk ran at 1.176 ns and cal_clk at 2.034 ns, and the recorded throughput (106.325 per us) and the virus window came from a clock 0.04% fast.", "medium", "Commit 6dd98a1: 1 fs precision in the testbench, the bench settings and the gate-level activity run, so the clocks run at 1.17647 and 2.0345 ns.", "the bench's clock lines (1.176470 and 2.034500 ns) and figures in route-10 sign-off"
   "F5", "Run route-10's clock report finds 9 clock pins over the SDC's 100 ps clock-path limit at SS (223.8 ps), all loads of u_weight_mem/g_bank[1].read_clk behind one ICGx4 gate: the port balance hung seven BUFx24 buffers for single port registers on the gate's net, five of them in its second round before detailed routing, after the slew repair. Sign-off's electrical check holds pins to the Liberty limit and passes, and no project check read the SDC's limit.", "medium", "Commit 0b46ab3: a new leaf buffer of the port balance hangs only on a buffer's net, never on a clock gate's output, and a slew guard takes out a round's new buffers on any net that they slow past 60 ps (SS, placement parasitics); before routing, the leaf drivers are centred and the slew repair runs again after the balance. Commit f59b393: make clock-slew, a step of the project checks after sign-off, reads every clock-path pin against the constraints' limit in both modes at SS, TT and FF.", "make clock-slew fails on route-10's database (10 of 12,679 clock-path pins over 100 ps at SS) and passes on route-11 (0 of 12,683 over, worst 77.2 ps at FF), in the project checks of its sign-off (runs/route-11.rst, Clock-path slew)"
   "F6", "Route-10's tree fell behind route-9's from nearly the same netlist: setup +6.6 ps (lane 6's registers 100 ps ahead of the bank-select launch flop), gated subtrees -54.4 to +122.1 ps about the free registers, neighbouring leaves 195.0 ps apart, clock power 10.35 mW, clock slew at TT 52.0 ps. The tree stage hung each clock gate on a tap chosen by a delay model in two open rounds, whose misses reached 81 ps, and each gate buffer loaded taps that other gates shared; route-9's spread came out of the same step by chance. The port balance then loaded three gates' outputs (row F5).", "high", "Commit 0b46ab3: the gate tap step is a closed loop (each gate read back after every round, four at most, taps within 80 um, the best tap seen kept, its own net among them), and two of the seven delay buffers ahead of core_clk's register tree root are taken out, so that the balanced registers arrive earlier; the port balance keeps off gate outputs (row F5).", "trials tap-1 and tap-2 on route-10's placement (gated subtrees -18.0 to +29.6 and -53.3 to +17.4 ps at the tree stage, against -58.3 to +78.2); run route-11 sign-off (SIGNOFF PASS): register insertion 394.9 ps at SS (release 1.4: 413.5), clock slew at TT 23.3 ps (23.4), bank-select paths +47.3 ps; still behind release 1.4 on setup (+11.8 ps, a lane accumulator path), the latest gated subtree (+39.9 ps, span -37.7 to +39.9), neighbouring leaves (144.0 ps), clock power (10.21 mW), listed as open; route-11's tree stage database equals tap-2's byte for byte (runs/route-11.rst)"
   "F7", "The number of delay buffers taken out ahead of the register tree root is fixed at two. On release 1.4's netlist and placement (trial tap-3) the chain has six, and with two out the four clock gates of u_output find no tap within 80 um early enough: their subtrees stay up to 49.0 ps late and the tree stage ends at setup -42.84 ps. With none out (tap-4) the loop holds that netlist's subtrees within -39.9 to +17.3 ps.", "medium", "Commit 105a691: the cut is read off the netlist at hand. Each cut is set and the tree read at it; the largest at which every gate off the free registers still has a tap that the gate loop's first round would take (within 160 um) is tried, and a gate that ends the loop late on its own net gives one buffer back. Bypassed buffers are removed as idle.", "trial tap-3 fails before the mend; trials cut-2 and cut-6 on release 1.4's netlist and placement (every gate on a tap within reach or within 15 ps; cut 0 of 6 with the first form of the bound, 5 of 6 with the committed one) and cut-5 on route-11's (5 of 7); run route-12 took 5 of 7 (runs/route-12.rst)"
   "F8", "Route-11 stayed behind the figures stated before it: setup +11.8 ps (release 1.4: +22.5), neighbouring leaves 144.0 ps (103.5), clock power 10.21 mW (9.92), FF hold +0.6 ps (route-10: +4.8) and 4,651 hold cells (3,920). Causes in its own reports: setup repair to a 0 ps margin (row R4); a split leaf of lane 0 behind three repeaters in series on a 100 um wire to its parent; 226 one-pin BUFx24 clock buffers (71% of the clock figure is BUFx24 internal power); macro taps chosen by the delay model in two open rounds (-86.3 to +75.7 ps about their aims, 1,330 hold cells on macro pins); an ECO hold margin that its own reroute ate (row R2); and no gate loop after the leaf pass before routing.", "high", "Commit 105a691: global route's setup repair works to 25 ps; a split bin's buffer hangs on the parent or its sibling nearest the bin; gate and macro buffers and clock repeaters are BUFx12; the macro taps are chosen in a closed loop after the gates; the gate loop runs again after the macro taps and before routing; the ECO hold margin is 10 ps.", "run route-12 (SIGNOFF PASS at the ECO stage of 7242842: setup +34.0 ps at SS, clock power 9.51 mW, FF hold +7.7 ps, register insertion 345.7 ps at SS, clock slew at TT 22.9 ps; missed: hold cells 3,982 (377 on macro pins), neighbouring leaves 146.6 ps, latest gated subtree +56.6 ps, and make clock-slew fails on 5 of 12,589 pins (up to 113.9 ps at FF), all listed as open); trial grt-1 (global route at +25.000 ps)"
   "F9", "Run route-12's sign-off as built from commit 105a691 failed: gatesim 15 of 24, equiv 5 of 6 (u_capture.u_buffer.u_macro/rclk differs from the synthesized netlist), rtl 4 of 6 and crossings 5 of 6 (72 unlisted core_clk to cal_clk crossings into the capture buffer's read pins), and power and ir could not run the virus workload. The closed macro loop kept its best tap per macro instance, so the capture buffer's read clock buffer took its write clock's tap (delaynet_0_cal_clk).", "high", "Commit 7242842: the best tap is kept per instance and clock pin; the ECO stage reads each macro clock pin's clock net from the placement database (flow/macro_clock_roots.tcl) and hangs the tap buffer of any pin off its own clock's tree back on that tree, routing the left tap again. A missing list or pin stops the stage.", "route-12's first sign-off (SIGNOFF FAIL, runs/route-12.rst); the ECO stage of 7242842 on route-12's routed database found the one pin and hung it on clknet_leaf_7_clkport_core_clk_net; its sign-off SIGNOFF PASS with gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 and crossings 6 of 6; the tree stage of 7242842 was not run through routing (listed as open)"
   "F10", "Run route-12's make clock-slew found 5 clock-path pins over the constraints' 100 ps (up to 113.9 ps at FF), loads of one net of u_weight_mem/wdata_clk's subtree. The slew repair read every pin after its first edit of a round without its wire (an edit drops the estimated parasitics: clkbuf_4_11__f_u_weight_mem/wdata_clk/A read 28.9 ps so, 113.9 ps estimated again), and its three rounds left 58 clock pins over its 65 ps aim at the end of the tree stage of 1169b8b, 20 of them over 100 ps, among them gate and macro buffers hung on far taps after it (up to 231.0 ps). The port balance's slew guard read its nets the same way.", "medium", "Commit 826de59: each round reads every clock pin before it repeats any, rounds go on until none is over (six at most) and any left are listed; the repair runs again after the gate and macro loops at the tree stage, before the port balance; the slew guard reads every net before it edits.", "trial rep-1 on 1169b8b's placement (tree stage: no pin over 65 ps, worst 64.5 ps; none left before routing); run route-13, make clock-slew in its project checks (none of 12,729 pins over 100 ps, worst 73.3 ps at SS; SIGNOFF PASS, recorded and release)"
   "F11", "A one-line fault of the BIST sequencer (prc_bist.sv: past each March C- element's last address, the branch for the last element) passed every run of the bench. With fault-free macros it writes zeros once to each macro and ends with every fail bit clear, about 1,900 core cycles after BIST_START against about 11,500, and no run timed the BIST.", "medium", "Commit 0461031: the BIST bench (tb/precoder_bist_tb.sv), an extra bench of the sign-off configuration, times three BISTs at the ports against the specification's durations (11,000 to 12,000 core cycles with cal_clk running, 2,400 to 2,900 with it stopped) and checks the ready hold-off; the locked testbench is unchanged. The extra bench counts for coverage and mutants, but not at a release, where mutants are drawn against the locked bench alone.", "make bench-faults in CI: the BIST bench fails on tests/cases/bist_element_skip.patch (the BIST after reset at 1,922 cycles) and passes on the RTL (11,484, 2,653 and 11,489 cycles); CI on a clean clone of 826de59, 11 of 11 steps"
   "F12", "Route-13 stayed behind figures stated before: neighbouring leaves 110.2 ps apart at SS (release 1.4: 103.5), register insertion 410.1 ps at SS (route-11: 394.9), clock slew at TT 24.4 ps (route-11: 23.3) and 4,935 hold cells (route-10: 3,920), and its layout was not one clean build. Its slew repair aimed at 65 ps on an estimate that route-13's extraction matched to within 1.16 times above 50 ps, and put 158 repeaters in series on branches at the tree stage; its macros hung on the root net with long wires and ended 32 to 125 ps behind their aims, while 1,827 hold cells stood on paths that a macro launches; its worst register clock pin at TT sat on an 18-register leaf inside the split limits. The leaf split, the port balance, the gate loop and the macro taps read arrivals after edits of their own pass.", "medium", "Commit 7c2516c: those four passes read everything they compare before their first edit; the slew repair aims at 75 ps; a leaf whose slowest register reads over 21.5 ps (SS, placement parasitics) is split; macros lead their launch registers by 60 ps (was 80).", "trials A to E on one placement, each mend added in turn (runs/route-14.rst: the tree stage database is unchanged by the read-first mend alone; with all four, register insertion 345.1 against 418.9 ps, neighbouring leaves 100.5 against 141.7 ps and 1,759 against 2,173 hold buffers at the tree stage); run route-14, one make signoff from an empty folder: SIGNOFF PASS, recorded and release, with gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 and make clock-slew among the 10 project checks (worst clock-path pin 92.4 ps); register insertion 330.5 ps at SS, clock slew at TT 20.4 ps, 2,986 hold cells, clock power 9.56 mW, FF hold +7.5 ps; missed, listed as open: neighbouring leaves 138.0 ps, latest gated subtree +65.0 ps, setup +21.0 ps at SS"
