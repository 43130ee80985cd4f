=======================================
Run place-3: first full-size placement
=======================================

The run took the full-size RTL through synthesis, the designed floorplan and
global placement with timing-driven resizing, at 8 threads. Its first attempts
(place-1 and place-2) stopped on four faults of the flow, each fixed before
this run:

* the north macro row snapped 0.036 um past the core edge, which the macro
  legality check reported as ``FLW-0951 macro ... leaves the core``;
* the power grid was traced at the floorplan, where unplaced cells read as
  open pins (``PSM-0069 Check connectivity failed on VDD``), so the trace moved
  after detailed placement;
* ``check_setup`` found ``scan_out[*]`` and the chain heads' SI pins
  unconstrained, so the scan ports got functional-mode delays;
* chain 15 ended on the first stage of a reset synchronizer, because a repair
  buffer hid the crossing from the stitcher, which now traces through buffers.

The detailed-placement stage of this run stopped again in ``check_setup``,
because the stage still read the floorplan's copy of the SDC, which had the
scan_in false path. The figures below come from the resized global placement
(``3_4_place_resized.odb``) timed with ``flow/place_report.tcl``.

Timing at SS in functional mode, placement parasitics and ideal clocks:

=========  ===========  ============
Clock      WNS (ps)     TNS (ns)
=========  ===========  ============
core_clk   -240.8       -38.1
cal_clk    +809.8       0
=========  ===========  ============

The worst core_clk endpoints are given below, from the report's end-point list.

::

  u_rls/s5_eqxi_high[26]$_DFF_P_/D            1100.19 1341.02 -240.84 (VIOLATED)
  u_weight_write/partial_even[190]$_DFF_P_/D  1109.45 1326.00 -216.55 (VIOLATED)
  u_rls/s5_eqxq_high[27]$_DFF_P_/D            1100.77 1303.52 -202.75 (VIOLATED)
  u_rls/s3_cxq[19]$_DFF_P_/D                  1100.82 1259.71 -158.89 (VIOLATED)
  g_lane[6].u_lane/accumulator_imag[29]$_DFFE_PP_/D  1099.24 1228.80 -129.56 (VIOLATED)

The worst path runs from ``u_rls/s4_xi[13]`` through two buffers of fanout 16
and 24, four full adders of the partial-product tree, and a chain of about
fourteen OA21 cells, which is a ripple carry. The stock adder map leaves the
final carry-propagate adder of each split product as a ripple chain. The
variant place-ks, with the adder map left out, was worse (-331 ps at the
placer, 14% more cells), so the next fix is in the RTL: register the
partial-product rows of the RLS and write-path products before their final
add, as the lanes do, or split the products once more.

The placed cells per unit and their threshold voltage are given below.

::

  unit                      cells     RVT     LVT    SLVT
  g_lane                    44866   86.6%    7.1%    6.3%
  u_rls                     32084   88.4%    5.6%    6.0%
  u_weight_write            15302   94.4%    5.3%    0.3%
  u_output                   3920   96.8%    3.2%    0.0%
  u_weight_mem               3804   85.5%   14.5%    0.0%
  total                    105027                            4.6%

The placer's final overflow was 0.195. Global routing, and so the congestion
map, were not run. Nothing of this run was checked against the floorplan
script, because the detailed placement was not written.
