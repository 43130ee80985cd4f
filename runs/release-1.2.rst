=====================
Release 1.2
=====================

Release 1.2 of the precoder block is the signed-off database of run route-7
(``runs/route-7.rst``). Its build inputs are those of commit ``d033957``:
``make signoff RECORD=1 THREADS=12`` ran in a copy of run route-6's
checkout and build folder, moved to ``d033957``, so make reused route-6's
stages up to the routed database, whose inputs ``d033957`` does not change
(route-6 was one ``make signoff`` of ``2e94392`` in an empty build folder),
and ran the ECO stage, the final report, the GDS, the sign-off and the
project checks. The tag ``v1.2`` names the commit that records the release;
against ``d033957`` it changes only the records, the documents, the
generated IR maps and layout picture, ``runs/signoff.csv``, and
``signoff/pending``, whose one row (the views read-back check) this run
closed.

Against release 1.1 (route-5), the database comes from route-6's flow
(placement without the routability passes, dead buffers removed at the
stitch, the ECO stage's routing in sessions of its own) and route-7's ECO
stage: the one cell behind each data port at its pin, the SPEF read before
the SDC and hold repaired at an 8 ps margin (review rows H10 to H12).

Verdicts
========

``make signoff``, its sign-off step on the ECO stage's output (``signoff run
signoff/precoder.toml -D variant=lvt_eco -j 12 --record``)::

  SIGNOFF PASS precoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

and its project checks (``scripts/signoff_checks.sh lvt_eco 12``)::

  0 checks open as pending, 8 passed, 0 failed

``signoff run signoff/precoder.toml -D variant=lvt_eco -j 4 --release --out
build/signoff/release``, on the same database in the same checkout, started
once the first had written ``runs/signoff.csv``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS precoder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Under the release bars, ``record`` compared the run's 18 figures with
``runs/signoff.csv`` as the first run had written it, and passed. The release
run took 52 minutes at 4 jobs, beside the project checks and, for its last
20 minutes, a CI run of ``5f3cf46`` (which passed in 1,173 s).

Figures
=======

.. list-table:: Release 1.2, run route-7
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst of both modes and all corners
     - +20.1 ps (func, SS)
   * - hold, SS / TT / FF
     - +18.2 / +13.3 / +2.25 ps
   * - port register skew, core_clk and cal_clk at SS
     - 26.1 ps (limit 58.8), 4.8 ps (limit 101.7)
   * - clock slew at TT
     - 25.2 ps (limit 60)
   * - throughput
     - 106.33 subcarriers a microsecond (at least 106.0)
   * - synthesized and placed cells
     - 99,508 and 111,962 (plan 115,000 within 20%)
   * - outline, utilization
     - 44,113.9 um2 (goal at most 44,114.0), 57.2%
   * - power at SS over the virus window
     - 83.4 mW, of which macros 47.9 mW (estimate)
   * - virus against sustained standard-cell power
     - 1.457 (at least 1.15)
   * - static drop at SS, VDD and VSS
     - 1.53% and 1.95%; times 1.25, 1.91% and 2.44% against 3% (estimates)
   * - DRC, LVS, sign-off router check
     - 0 judged markers, clean, 0 (the ECO router's own report: 0)
   * - views read-back, model against flat slack
     - 0 port checks over 5 ps outside the model's limits; every port's setup
       and hold within 1.1 ps

The hand-off views are built from this database by ``make views
VARIANT=lvt_eco`` and read back by ``make check-views``
(``doc/integration.rst``). Nothing built is committed.

What the release does not include: the macros' own layout (black boxes in
the GDS), silicon-calibrated macro power and timing (every figure through a
macro is an estimate), and OCV in the Liberty models. Hold at FF is met by
2.25 ps, on the layer stream's inputs (review row H12).
