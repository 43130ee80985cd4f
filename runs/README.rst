===================
Implementation runs
===================

Release 1.0 is run route-4 (``release-1.0.rst``), release 1.1 is run
route-5 (``release-1.1.rst``), release 1.2 is run route-7
(``release-1.2.rst``), release 1.3 is run route-8 (``release-1.3.rst``,
one ``make signoff`` in an empty build folder) and release 1.4 is run
route-9 (``release-1.4.rst``, the same); run route-10 (``route-10.rst``) signs off
the repairs of release 1.4 in the same way, run route-11 (``route-11.rst``)
their clock tree built again, run route-12 (``route-12.rst``) the tree
with its register root cut, macro taps and one-pin buffers, run route-13 (``route-13.rst``) the clock slew repair, its layout built stage by stage, and run route-14 (``route-14.rst``) the tree passes that read before they edit, in one ``make signoff`` in an empty build folder; run route-6 (``route-6.rst``) is the first
signed off from one ``make signoff`` in an empty build folder, and run
route-7 (``route-7.rst``) redid route-6's ECO stage with each port's cell at
its pin, with every project check passing. Each run below was made at
the commit named, at the thread count given in its
record. WNS and TNS are the flow's own figures at the slow corner (SS, 0.63 V,
100 C) in functional mode, with scan flops and the SDC's 5% derates: ideal
clocks and placement parasitics up to placement, the built tree and the
router's parasitics after it. Overflow is the global placer's or, from route-1
on, the global router's. Sign-off figures from the extracted layout are in the
run's own record.

.. list-table:: Runs of the precoder block
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - place-1
     - 18b2398
     - floorplan (macros)
     - 
     - 
     - 
     - 
     - 
     - 97,120 synth
     - 21,648 synth
     - ``place-1.rst``
   * - place-2
     - a689c81
     - detailed placement, stopped by check_setup
     - -182
     - -31.0
     - not run
     - 
     - 
     - 
     - 23,633
     - ``place-2.rst``
   * - place-3
     - 03816e4
     - global placement and resizing
     - -241
     - -38.1
     - not run
     - 0.195 (placer)
     - not run
     - 105,027
     - 23,633
     - ``place-3.rst``
   * - place-ks
     - 03816e4, ADDER_MAP_FILE empty
     - global placement and resizing
     - -331 (placer)
     - 
     - not run
     - 
     - not run
     - 113,351 synth
     - 27,114
     - ``place-3.rst``
   * - place-lvt
     - 4d5bbc8
     - detailed placement
     - -123.5 (resized placement)
     - -6.4
     - not run
     - 
     - not run
     - 102,289
     - 23,403
     - ``place-lvt.rst``
   * - route-1
     - 82aeeb5 and filler fix
     - GDS and whole sign-off
     - +11.3 (sign-off, func SS)
     - 0
     - func +4.2, shift -47.3
     - 0 (global route)
     - 0 router markers; deck 8 (M9.W.5)
     - 118,558
     - 13,970
     - ``route-1.rst``
   * - route-2
     - 1b65999
     - GDS and whole sign-off
     - +20.0 (sign-off, func SS)
     - 0
     - +0.12 (FF), both modes
     - 0 (global route)
     - 0 router markers; deck 0
     - 118,781
     - 14,021
     - ``route-2.rst``
   * - route-3
     - 19f5a84 and b363854, from route-2's floorplan
     - detailed route and sign-off; ECO stopped
     - +20.5 (flow, extracted)
     - 0
     - +0.7 (flow, FF)
     - 0 (global route)
     - 0 router markers
     - 118,038
     - 
     - ``route-3.rst``
   * - route-4
     - d10e3b5 to 31d2b77, clean checkout, 12 threads
     - GDS, ECO stage and whole sign-off: SIGNOFF PASS
     - +15.6 (sign-off, func SS)
     - 0
     - +1.02 (FF), both modes
     - 0 (global route)
     - 0 router markers; deck 0
     - 111,673
     - 13,535
     - ``route-4.rst``
   * - route-5
     - bd22bfe, route-4's stages up to GDS, 12 threads
     - ECO stage (clock port buffers, 175 dead buffers removed), whole sign-off: SIGNOFF PASS
     - +16.9 (sign-off, func SS)
     - 0
     - +0.58 (FF), both modes
     - route-4's guides
     - 0 sign-off router markers; deck 0; 269 markers in the ECO router's own report
     - 111,500
     - 13,520
     - ``route-5.rst``
   * - route-6
     - 2e94392, clean checkout, empty build folder, 12 threads
     - GDS, ECO stage (routed at its second attempt) and whole sign-off: SIGNOFF PASS
     - +20.1 (sign-off, func SS)
     - 0
     - +6.84 (FF), both modes
     - 0 (global route)
     - 0 router markers; deck 0
     - 111,967
     - 13,562
     - ``route-6.rst``
   * - place-4
     - ae502db, route-6's resized placement, PORT_CELLS_AT_PLACEMENT=1, 12 threads
     - detailed placement, tree and global route (trial, stopped as planned)
     - -0.141 (global route)
     - -0.0001
     - +15.0 at the flow's 15 ps margin
     - 0 (global route)
     - 
     - 116,389 at the tree stage (OpenDB count)
     - 
     - ``place-4.rst``
   * - route-7
     - d033957, route-6's checkout and stages to the routed database, 12 threads
     - ECO stage (port cells at their pins, SPEF before SDC; routed at its second attempt) and whole sign-off: SIGNOFF PASS
     - +20.1 (sign-off, func SS)
     - 0
     - +2.25 (FF), both modes
     - 0 (route-6's global route)
     - 0 router markers; deck 0
     - 111,962
     - 13,562
     - ``route-7.rst``
   * - tree-1
     - 0dcd13d, place-4's placement and build folder, 12 threads
     - tree stage and global route of the rebuilt tree (trial; global route stopped in its hold repair)
     - +0.010 (global route, setup repair)
     - 0
     - 1,070 hold endpoints open when stopped
     - 0 (global route)
     - 
     - 
     - 
     - ``tree-1.rst``
   * - tree-3
     - aa26780 (global route and later 2342db2), place-4's placement and build folder, 12 threads
     - tree stage, global route, detailed route, final stage, ECO stage (trial of release 1.3's flow)
     - +2.49 (ECO stage's read of the routed layout)
     - 0
     - +6.80 at the ECO stage's read, both corners
     - 0 (global route)
     - 0 router markers
     - 
     - 
     - ``tree-3.rst``

   * - guard-1
     - e1c6abf's ``flow/hold_guard.tcl`` on 2959df9, tree-2's tree database, 12 threads
     - global route (trial of the hold repair guard, review row C12)
     - +0.020 (global route, setup repair)
     - 0
     - +15.007 at the flow's 15 ps margin (772 endpoints, 305 hold buffers); unguarded, the same stage stopped with ODB-1200
     - 0 (global route)
     - 
     - 
     - 
     - ``route-8.rst`` (Hold repair guard)
   * - route-8
     - 350740d, moved to e1c6abf during synthesis; clean clone beside the locked files, empty build folder, 12 threads
     - GDS, ECO stage (routed at its first attempt), whole sign-off and a second with the release bars: SIGNOFF PASS (release 1.3)
     - +2.2 (sign-off, func SS)
     - 0
     - +9.8 (FF), both modes
     - 0 (global route)
     - 0 router markers; deck 0
     - 108,612
     - 13,378
     - ``route-8.rst``, ``release-1.3.rst``
   * - launch-1
     - e1c6abf with launch flops sized up at the tree stage (not committed), place-4's placement, 4 threads to global route, 12 after
     - tree stage, global route, detailed route and final stage (trial for the bank-select margin; no ECO stage, no sign-off)
     - +17.06 (routed, the flow's extracted view; global route +0.022)
     - 0
     - +5.50 routed (global route ended at +15.004 with 377 hold buffers)
     - 0 (global route)
     - 0 router markers
     - 108,434 (OpenDB count)
     - 13,374
     - ``route-8.rst`` (Bank select)

   * - route-9 (first start)
     - 42dbb34; clean clone beside the locked files, empty build folder, 12 threads
     - stopped in the tree stage at the scan stitch (ODB-0369: the scan_out buffers were set dont_touch with the other port buffers); fixed in 55eff70
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route-9.rst`` (First start)
   * - clone-1
     - 55eff70 with ``GATE_CLONES=1``, route-9's first placement (scan port buffers freed in the copy), 3 threads
     - tree stage (trial of clock gate clones, review rows C10 and M2); stopped at the start of global route
     - -3.22 (tree stage)
     - 
     - -60.95 (tree stage)
     - 
     - 
     - 
     - 
     - ``route-9.rst`` (Clock tree)
   * - margin-1
     - 55eff70 with ``SETUP_SLACK_MARGIN=30``, the same placement, 3 threads to the tree stage, 2 at global route
     - tree stage and global route (trial of a setup repair margin)
     - +28.513 (global route, setup repair; tree stage +24.03)
     - 0
     - +15.016 at the flow's margin (259 hold buffers)
     - 0 (global route)
     - 
     - 
     - 
     - ``route-9.rst`` (Setup margin trial)
   * - route-9
     - 55eff70; clean clone beside the locked files, empty build folder, 12 threads
     - GDS, ECO stage (42 cells, routed at its first attempt), whole sign-off and a second with the release bars: SIGNOFF PASS (release 1.4)
     - +22.5 (sign-off, func SS)
     - 0
     - +1.80 (FF), both modes
     - 0 (global route)
     - 0 router markers; deck 0
     - 108,843
     - 13,405
     - ``route-9.rst``, ``release-1.4.rst``
   * - route-10 (starts 1 and 2)
     - ad00587 and db2d816; clean clones beside the locked files, empty build folders, 12 threads
     - stopped in the floorplan stage: STA-0562 on the floorplan SDC (the BIST write bound lost its start registers in the scan swap), then signal 11 in the timer with the bound through nets; fixed in 5a126d0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``route-10.rst`` (First starts)
   * - route-10
     - 5a126d0 (79720e6 pulled in before the ECO stage: testbench, documents and make targets only); clean clone beside the locked files, empty build folder, 12 threads
     - GDS, ECO stage (3 cells, routed at its first attempt), whole sign-off and a second with the release bars: SIGNOFF PASS (the repairs of release 1.4)
     - +6.6 (sign-off, func SS)
     - 0
     - +4.8 (FF), both modes
     - 0 (global route)
     - 0 router markers; deck 0
     - 109,875
     - 13,527
     - ``route-10.rst``
   * - tap-1
     - 0b46ab3 without its register root change (working tree); route-10's placement, 6 threads
     - tree stage and global route (trial of the closed gate loop and the port balance guard)
     - +0.016 (global route, setup repair; tree stage -1.33)
     - 0
     - +15.010 at the flow's margin (1,613 hold buffers)
     - 0 (global route)
     - 
     - 
     - 
     - ``route-11.rst`` (Trials)
   * - tap-2
     - 0b46ab3 (the register root change under a trial switch); route-10's placement, 6 threads to the tree stage, 3 at global route
     - tree stage and global route (tree stage database equal to route-11's)
     - +0.008 (global route, setup repair; tree stage -1.77)
     - 0
     - +15.000 at the flow's margin (315 hold buffers); tree stage -20.40
     - 0 (global route)
     - 
     - 
     - 
     - ``route-11.rst`` (Trials)
   * - tap-3
     - 0b46ab3 tree stage (names of 3fb401c) on release 1.4's RTL and placement (8b1a011), 4 threads
     - tree stage (first start stopped in the port balance on a buffer name in use)
     - -42.84 (tree stage)
     - 
     - +14.83 (tree stage)
     - 
     - 
     - 
     - 
     - ``route-11.rst`` (Trials)
   * - tap-4
     - as tap-3 with no delay buffer taken out, 3 threads
     - tree stage
     - -5.52 (tree stage)
     - 
     - -24.84 (tree stage)
     - 
     - 
     - 
     - 
     - ``route-11.rst`` (Trials)
   * - route-11
     - 0b46ab3; clean clone beside the locked files, empty build folder, 12 threads
     - GDS, ECO stage (30 cells, routed at its first attempt), whole sign-off and a second with the release bars: SIGNOFF PASS (the clock tree of the repairs)
     - +11.8 (sign-off, func SS)
     - 0
     - +0.6 (FF), both modes
     - 0 (global route)
     - 0 router markers; deck 0
     - 110,611
     - 13,583
     - ``route-11.rst``
   * - cut-1
     - 105a691's first form (cut bound without the buffer's delay, taps within 80 um); route-11's placement, 6 threads
     - tree stage (cut 1 of 7 after two give-backs)
     - -2.40 (tree stage)
     - 
     - +14.86 (tree stage)
     - 
     - 
     - 
     - 
     - ``route-12.rst`` (Trials)
   * - cut-2
     - as cut-1; release 1.4's placement (8b1a011), 6 threads
     - tree stage (cut 0 of 6 after two give-backs)
     - -4.80 (tree stage)
     - 
     - -24.95 (tree stage)
     - 
     - 
     - 
     - 
     - ``route-12.rst`` (Trials)
   * - cut-5
     - 105a691 without the second gate loop; route-11's placement, 6 threads
     - tree stage (cut 5 of 7, confirmed at once)
     - -1.77 (tree stage)
     - 
     - +15.00 (tree stage)
     - 
     - 
     - 
     - 
     - ``route-12.rst`` (Trials)
   * - cut-6
     - as cut-5; release 1.4's placement, 6 threads
     - tree stage (cut 5 of 6, every gate on a tap)
     - -4.70 (tree stage)
     - 
     - -33.65 (tree stage)
     - 
     - 
     - 
     - 
     - ``route-12.rst`` (Trials)
   * - grt-1
     - cut-1's tree stage (4 threads), then 105a691's stage before global routing and its setup margin (3 threads); route-11's placement
     - global route
     - +25.000 (global route, setup repair to its 25 ps margin; 922 buffers)
     - 0
     - +15.005 at the flow's margin (395 hold buffers)
     - 0 (global route)
     - 
     - 
     - 
     - ``route-12.rst`` (Trials)
   * - route-12
     - 105a691 to the routed layout; ECO stage and sign-off at 7242842; clean clone beside the locked files, empty build folder, 12 threads
     - GDS; 105a691's ECO stage and sign-off: SIGNOFF FAIL (the capture buffer's read clock on cal_clk); ECO stage of 7242842 on the same routed database and sign-off: SIGNOFF PASS (recorded and release, record 18 of 18); project checks 9 of 10, make clock-slew fails (5 pins over 100 ps)
     - +34.0 (sign-off, func SS)
     - 0
     - +7.7 (FF), both modes
     - 0 (global route)
     - 0 router markers; deck 0
     - 110,338
     - 13,526
     - ``route-12.rst``
   * - route-14
     - 7c2516c; clean clone beside the locked files, empty build folder, 12 threads
     - GDS; ECO stage and sign-off: SIGNOFF PASS (recorded and release, record 18 of 18); project checks 10 of 10
     - +21.0 (sign-off, func SS)
     - 0
     - +7.5 (FF), both modes
     - 0 (global route)
     - 0 router markers; deck 0
     - 109,360
     - 13,455
     - ``route-14.rst``

CI times
========

The times below were measured on the commits named. ``.ci/run`` on a clean checkout of commit ``de3d942`` with an empty HOME passed in 1,666 s (27.8 min) with run route-6 at 12 threads and an ECO trial at 4 threads beside it (load 6 to 8): synthesis 6.2 min, floorplan 3.0 min, macro, tap, grid and pin steps 2.6 min, global placement 11.8 min at 8 threads (the placer 10.4 min), ``--early`` 3.2 min, and the functional sign-off 4.9 min beside the flow. From the same input database at 8 threads, the global placement stage took 903 s in that ``c4b30ae`` run, 783 s without the routability passes and 617 s without the metric reports as well (these two beside the single-threaded steps of other runs). CI's own run of ``d3f65a5``, before these changes, passed in 1,502 s (25.0 min) on the machine alone; ``.ci/run`` on a clean checkout of ``3f32d5e`` passed in 1,472 s (24.5 min; global placement step 1,289 s) beside route-6's views and power checks. CI's own run of ``a5883e6``, which runs the same steps as ``de3d942``, passed in 1,220 s (20.3 min), and ``.ci/run`` on a clean checkout of ``5f3cf46`` with an empty HOME in 1,173 s (19.6 min) beside the release 1.2 run, which meets the 20-minute aim (review row H4). CI's own run of ``bddb19d`` passed in 1,101 s (18.4 min). ``.ci/run`` on a clean clone of ``aa26780`` with an empty HOME passed in 1,576 s beside four place-and-route runs (load 18 to 36), a time not comparable with the aim. ``.ci/run`` on a clean clone of ``7581888`` with an empty HOME, which adds ``make bist-bound`` beside the floorplan checks, passed in 955 s (15.9 min) on the otherwise idle machine (global placement step 833 s, ``bist-bound`` 73 s); CI's own run after release 1.4 took 1,365 s, and after route-10 1,025 s. ``.ci/run`` on a clean clone of ``3fb401c`` with an empty HOME passed in 822 s (13.7 min) beside route-11's final and ECO stages. ``.ci/run`` on a clean clone of ``105a691`` with an empty HOME passed in 646 s (10.8 min) beside route-12's tree stage and global route. ``.ci/run`` on a clean clone of ``7c2516c`` with an empty HOME, at 3 flow threads and 3 function jobs, passed 11 of 11 steps in 846 s (14.1 min) beside route-14's global route.
