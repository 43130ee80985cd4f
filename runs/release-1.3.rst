=====================
Release 1.3
=====================

Release 1.3 of the precoder block is the signed-off database of run route-8
(``runs/route-8.rst``): one ``make signoff RECORD=1 RELEASE=1 THREADS=12``
in a fresh clone of main beside the locked files, with ``build/`` a link to a
new, empty folder. Its build inputs are those of commit ``e1c6abf`` (the run
started at ``350740d``, whose stages up to detailed placement ``e1c6abf``
does not change). The tag ``v1.3`` names the commit that records the release;
against ``e1c6abf`` it changes the Makefile's sign-off recipe (commit
``9b23c69``, the target ``signoff-run`` that ran the sign-off steps), the
records, the documents, the generated IR maps and layout picture, and
``runs/signoff.csv``, and no input of a flow stage.

Against release 1.2 (route-7), the flow rebuilds the clock tree by plan and
repairs hold at its causes (review rows C1 to C13): one clock-path slew limit
of 100 ps in both modes; clock port buffers and clock gates at their
registers before the tree; clusters of 12 within 20 um and a buffer every
50 um; macros clocked 80 ps ahead of the registers that launch into them;
gated subtrees brought to the free registers' arrival; repeaters on long
clock inputs; scan chains restitched by leaf and clock arrival; port cells at
their pins from placement; idle buffers removed in the flow; the ECO stage's
router cured of DRT-1231; stages that repeat byte for byte; hold repair with
the adders' carry nets guarded against ODB-1200; and the project checks that
need nothing from the sign-off beside it.

Verdicts
========

``make signoff RECORD=1 RELEASE=1 THREADS=12``: its first sign-off step
stopped at once with ``SIGNOFF ERROR`` (the command refuses ``--record`` and
``--release`` in one run, which commit ``350740d`` had asked for), and the
sign-off steps then ran by ``make signoff-run RECORD=1 RELEASE=1 THREADS=12``
(commit ``9b23c69``) in the same checkout on the same ECO stage output
(``runs/route-8.rst``). Its recorded run (``signoff run signoff/precoder.toml
-D variant=lvt_eco -j 12 --record``)::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

its project checks beside it (``scripts/signoff_checks.sh lvt_eco 4 beside``)::

  0 checks open as pending, 5 passed, 0 failed

and after it (``scripts/signoff_checks.sh lvt_eco 3 after``)::

  PASS  views-ir
  PASS  views-check
  PASS  views-case
  PASS  power-ratio
  0 checks open as pending, 4 passed, 0 failed

The release run (``signoff run signoff/precoder.toml -D variant=lvt_eco -j 12
--release --out build/signoff/release``), started once the first had
written ``runs/signoff.csv``, beside the checks after it::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS precoder: 30 passed; not applicable: frozen, antenna, levels, faults

It took 30 min 26 s (15:04:28 to 15:34:54).

So all 9 steps of the project checks passed (the 8 checks of release 1.2,
with the views step split in two), and ``lock`` passed in both runs, as the
checkout stood beside the locked files.

Figures
=======

.. list-table:: Release 1.3 (run route-8) against release 1.2 (run route-7) and the clean rebuild of release 1.2's flow (commit 93c78b1)
   :header-rows: 1

   * - Figure
     - Route-7
     - Rebuild of 93c78b1
     - Route-8
   * - setup, worst of both modes and all corners
     - +20.1 ps (func, SS)
     - +5.6 ps (func, SS)
     - +2.2 ps (func, SS), ``select_stage3[3]`` to lane 4 ``sum_ab[12]``
   * - hold, SS / TT / FF
     - +18.2 / +13.3 / +2.25 ps
     - +18.3 / +14.0 / +3.5 ps
     - +16.4 / +19.4 / +9.8 ps
   * - core_clk mean register arrival at SS / TT / FF
     - 459.0 / 353.0 / 293.5 ps
     - 
     - 427.8 / 330.9 / 276.2 ps
   * - port register skew, core_clk SS / TT / FF (limit 58.8 ps); cal_clk SS (101.7 ps)
     - 26.1 / 16.8 / 12.9 ps; 4.8 ps
     - 25.7 ps at SS
     - 22.5 / 17.6 / 16.2 ps; 4.4 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 25.2 ps
     - 24.7 ps
     - 26.8 ps
   * - worst clock pin slew at SS, clock pins over 100 ps
     - 276.8 ps, 78
     - 
     - 84.3 ps, 0
   * - hold cells (``make hold-report``)
     - 5,967
     - 
     - 2,611
   * - placed cells, cell area, utilization
     - 111,962, 13,562 um2, 57.2%
     - 111,964
     - 108,612, 13,378 um2, 56.7%
   * - virus power at SS, of which clock tree
     - 83.38 mW, 8.90 mW
     - 83.38 mW
     - 84.10 mW, 9.85 mW
   * - virus against sustained standard-cell power
     - 1.457
     - 1.457
     - 1.442
   * - static drop at SS, VDD / VSS (limit 2.4%)
     - 1.53% / 1.95%
     - equal to route-7's
     - 1.53% / 1.96%
   * - DRC judged, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - time from an empty folder to the last check
     - 7 h 05 min (route-6, of which route-7 reran the last 2 h 48 min)
     - 3 h 09 min (machine to itself)
     - 5 h 42 min

Route-8's figures equal those of run tree-3 (``runs/tree-3.rst``), whose
layout they repeat: the routed layout picture of the two runs is the same
file byte for byte. The clock tree, the hold cells by cause and the worst
five paths of each check are given in ``runs/route-8.rst``.

The hand-off views are built from this database by ``make views
VARIANT=lvt_eco`` and read back by ``make check-views``
(``doc/integration.rst``). Nothing built is committed.

What the release does not include, or does not reach:

* The bank-select path keeps only +2.2 ps of setup at SS (review row C14):
  its cause is read and a fix measured (``runs/route-8.rst``, Bank select),
  but not taken into the flow.
* The macros' own layout (black boxes in the GDS), silicon-calibrated macro
  power and timing (every figure through a macro is an estimate), and OCV in
  the Liberty models.
* The register tree's delay buffers (review row C10), the one late gated
  subtree ``u_rls/g_state[4]``, the drift of six port cells (C13), and the
  clock tree's 19% larger buffer area and about 1 mW more clock power than
  route-7's.
