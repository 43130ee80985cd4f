=====================
Release 1.0
=====================

Release 1.0 of the precoder block is the signed-off database of run route-4
(``runs/route-4.rst``). Its build inputs are those of commit ``31d2b77``:
``make signoff RECORD=1 THREADS=12`` ran in a clean checkout of main with
``build/`` a link to a new, empty cache folder, first from commit
``d10e3b5`` through global routing and then, after the clock slew fix, again
from global routing on at ``31d2b77``. The tag ``v1.0`` names the commit that
records the release; against ``31d2b77`` it changes only the records, the
documents, the generated IR maps and layout picture, ``runs/signoff.csv``,
and the reason text of the one row of ``signoff/pending`` (its key is
unchanged).

Verdicts
========

``make signoff``, its sign-off step on the ECO stage's output (``signoff run
signoff/precoder.toml -D variant=lvt_eco -j 12 --record``)::

  SIGNOFF PASS precoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``signoff run signoff/precoder.toml -D variant=lvt_eco -j 4 --release --out
build/signoff/release``, on the same database in the same checkout, started
beside the first::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS precoder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Under the release bars, ``record`` compared the run's 18 figures with
``runs/signoff.csv`` as the first run had written it, and passed. The release
run took 77 minutes at 4 jobs beside the other work.

The project's own checks (``scripts/signoff_checks.sh``'s commands, run
beside and after the sign-off): the layout check and its bad case, the scan
shift simulation, the four-state reset simulation, the views and IR maps, the
views check's bad case and the power ratio pass. The views check fails on
66 capture stream setup checks of the SS Liberty model, 5.4 to 5.7 ps from
flat timing against its 5 ps bar, and stays listed in ``signoff/pending``.

Figures
=======

.. list-table:: Release 1.0, run route-4
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst of both modes and all corners
     - +15.6 ps (func, SS)
   * - hold, SS / TT / FF
     - +9.7 / +6.0 / +1.02 ps
   * - port register skew, core_clk and cal_clk at SS
     - 29.4 ps (limit 58.8), 4.5 ps (limit 101.7)
   * - clock slew at TT
     - 29.1 ps (limit 60)
   * - throughput
     - 106.33 subcarriers a microsecond (at least 106.0)
   * - synthesized and placed cells
     - 99,508 and 111,673 (plan 115,000 within 20%)
   * - outline, utilization
     - 44,113.9 um2 (goal at most 44,114.0), 57.1%
   * - power at SS over the virus window
     - 83.3 mW, of which macros 47.9 mW (estimate)
   * - virus against sustained standard-cell power
     - 1.456 (at least 1.15)
   * - static drop at SS, VDD and VSS
     - 1.53% and 1.95%; times 1.25, 1.91% and 2.44% against 3% (estimates)
   * - DRC, LVS, router markers
     - 0 judged markers, clean, 0

The hand-off views are built from this database by ``make views
VARIANT=lvt_eco`` and read back by ``make check-views``
(``doc/integration.rst``). Nothing built is committed.

What the release does not include: the macros' own layout (black boxes in
the GDS), silicon-calibrated macro power and timing (every figure through a
macro is an estimate), and OCV in the Liberty models. CI takes 32.6 min
against its 20-minute aim.
