===============================================
Run place-lvt: LVT-first synthesis at placement
===============================================

Run place-3 left the RLS stage-5 split products 241 ps short at the slow
corner. Each path there runs through about five full-adder levels of the
partial-product tree and a ripple of some fourteen OA21 cells for the final
add, all RVT. Two variants were placed from the same RTL at 6 and 4 threads,
and timed on the resized global placement (``3_4_place_resized.odb``) with
``flow/place_report.tcl``: SS, functional mode, placement parasitics, ideal
clocks.

* ``lvt``: synthesis maps to LVT and RVT (``ASAP7_USE_VT = LVT RVT``), LVT
  first, so the flops, clock buffers, taps and fill are LVT; SLVT joins at
  the floorplan for repair only.
* ``fast``: as ``lvt``, with ABC's delay target lowered from 1176 ps to 820 ps,
  the period less the clock-to-output, setup, uncertainty, placement buffering
  and derate that ABC does not see.

.. list-table:: Placed timing of the variants
   :header-rows: 1

   * - Variant
     - Synthesized cells
     - Placed cells
     - WNS (ps)
     - TNS (ns)
     - SLVT
     - LVT
   * - base (place-3)
     - 99,764
     - 105,027
     - -240.8
     - -38.1
     - 4.6%
     - 
   * - lvt
     - 100,075
     - 102,289
     - -123.5
     - -6.4
     - 1.3%
     - 35.5%
   * - fast
     - 99,586
     - 102,300
     - -135.9
     - -7.8
     - 1.3%
     - 

ABC's target made no difference, because the adder trees are mapped to FAx1
and HAxp5 before ABC runs. The fast variant was stopped after resizing. The
worst path of ``lvt`` moved to the lane accumulators: a half adder and a
chain of OA21, OR and AO cells through the 32-bit accumulate,

::

  g_lane[6].u_lane/accumulator_imag[31]$_DFFE_PP_/D  1104.68 1228.14 -123.46 (VIOLATED)
  g_lane[6].u_lane/accumulator_imag[30]$_DFFE_PP_/D  1117.58 1240.36 -122.79 (VIOLATED)
  u_rls/s6_hi[20]$_DFF_P_/D                          1112.94 1209.09  -96.15 (VIOLATED)

and the RLS products follow 25 ps behind. The flow's own report after detailed
placement gave WNS -90.5 ps and TNS -5.07 ns, still short of the 5% bar
(-59 ps). The detailed placement then
passed its hook checks, ``check_floorplan.py`` passed every item including the
16 scan chains (9,615 of 9,615 scan flops), and ``signoff run --early`` on the
placed database gave SIGNOFF PARTIAL with lock, placement (taps), sdc,
constrained and exceptions passing. Timing repair after the clock tree then
closed setup (run route-1), so ``lvt`` became the project's configuration and
the RVT-only flow stays as variant ``base``.
