===================
Implementation runs
===================

Each run below was made with ``make place`` at 8 threads on the commit named,
with the stock ASAP7 adder map unless the variant says otherwise. WNS and TNS
are the flow's own figures at the slow corner (SS, 0.63 V, 100 C) in
functional mode, with placement parasitics, ideal clocks, scan flops and the
SDC's 5% derates. Overflow is the global placer's final overflow. No run has
reached global routing, so DRC counts and routed hold are not yet measured.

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
