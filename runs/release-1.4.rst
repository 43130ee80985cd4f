===========
Release 1.4
===========

Release 1.4 of the precoder block is the signed-off database of run route-9
(``runs/route-9.rst``): one ``make signoff RECORD=1 RELEASE=1 THREADS=12``
in a fresh clone of main at commit ``55eff70`` beside the locked files, with
``build/`` a link to a new, empty folder, and no change to the clone while
it ran. The tag ``v1.4`` names the commit that records the release; against
``55eff70`` it changes the records, the documents, the generated IR maps and
layout picture and ``runs/signoff.csv``, and no input of a flow stage.
``55eff70`` also holds the trial switch ``GATE_CLONES`` (commit ``3aeca0d``,
off by default and off in this run) and the make target ``vt-mix`` (commit
``b78c649``, which no stage reads).

Against release 1.3 (route-8): ``antenna_tready`` selects the output FIFO's
occupancy and the sequencer's reserve count at their last logic level (RTL,
commit ``683da7a``); launch flops of large buffered fan-outs with little
setup slack are sized to SDFHx4 at the tree stage (``flow/launch_flops.tcl``);
the data ports' buffers are locked at their pins from placement; the ECO
stage's hold margin is 5 ps and an ECO stage with nothing to edit reuses the
final stage's outputs.

Verdicts
========

Recorded run (``signoff run signoff/precoder.toml -D variant=lvt_eco -j 12
--record``), 22:54 to 23:29::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

Project checks beside it (``scripts/signoff_checks.sh lvt_eco 4 beside``:
layout, layout-case, scan-shift, fourstate, views)::

  0 checks open as pending, 5 passed, 0 failed

and after it, beside the release run (``scripts/signoff_checks.sh lvt_eco 3
after``)::

  PASS  views-ir
  PASS  views-check
  PASS  views-case
  PASS  power-ratio
  0 checks open as pending, 4 passed, 0 failed

Release run (``signoff run signoff/precoder.toml -D variant=lvt_eco -j 12
--release --out build/signoff/release``)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS precoder: 30 passed; not applicable: frozen, antenna, levels, faults

It ended at 00:06:04, with ``make signoff`` returning 0.

Figures against release 1.3
===========================

The full comparison is in ``runs/route-9.rst`` (Sign-off, Clock tree, Hold
cells). In short, route-8 then route-9:

- setup at SS (func): +2.2 -> +22.5 ps; endpoints under +25 ps 5 -> 3,
  under +50 ps 204 -> 161 (flow timing at SS alone); worst 50: 43 lanes,
  5 RLS, 2 output -> 48 lanes, 2 RLS.
- hold SS / TT / FF: +16.4 / +19.4 / +9.8 -> +20.9 / +14.92 / +1.80 ps.
- core_clk mean register arrival SS / TT / FF: 427.8 / 330.9 / 276.2 ->
  413.5 / 320.8 / 268.3 ps; port skew at SS 22.5 -> 21.6 ps; gated subtrees
  -17.8..+74.3 -> -67.0..+35.1 ps; neighbouring leaves 126.8 -> 103.5 ps;
  worst clock pin slew at SS 84.3 -> 96.7 ps (limit 100).
- hold cells 2,611 -> 4,059 (macro inputs 1 -> 709, scan hops same leaf
  81 -> 95 and other leaf 903 -> 855, port inputs 438 -> 513).
- synthesized cells 99,508 -> 99,014 (sign-off size check); placed cells
  108,612 -> 108,843; cell area 13,378 -> 13,405 um2; SLVT 2.89% -> 1.69%;
  wire length 521,421 -> 530,975 um.
- virus power 84.10 -> 84.16 mW, clock tree 9.85 -> 9.92 mW; power ratio
  1.442 -> 1.446; IR VDD 1.53% -> 1.53%, VSS 1.96% -> 1.94%.
- ECO stage: 7 -> 42 cells changed, 642 -> 1,965 nets rerouted, 62 -> about
  62 min.
- From the empty folder to the last check: 5 h 42 min -> 5 h 4 min (19:02:02 to 00:06:04).

Aims not reached
================

- Setup +25 ps at SS: +22.5 ps. Limit: lane accumulator carry paths, which
  the flow's setup repair (margin 0) leaves where they land; trial margin-1
  ended global route at +28.5 ps with a 30 ps repair margin.
- Mean core_clk register arrival at most 320 ps at SS: 413.5 ps; no delay
  buffer chain ahead of the register root: not reached; gated subtrees within
  25 ps: -67.0 to +35.1 ps; neighbouring leaves within 60 ps: 103.5 ps;
  clock power below route-8's: 9.92 against 9.85 mW. Limit: the RLS
  pipeline gate's deep subtree, to which the tree builder pads the rest;
  clones cut it (trial clone-1) but the gate tap step does not yet handle
  them.
- No ECO edit on a clean build, ECO stage under 15 minutes, the clean build
  within 5 hours: the stage repaired 42 hold endpoints on one macro's write
  data and took about 62 min; 5 h 4 min (19:02:02 to 00:06:04) in all, 4 min over the 5-hour aim and within the 6-hour limit.
- FF hold at least +5 ps: +1.80 ps on that macro's write data; hold cells
  at most 2,611: 4,059. Limit: the tree stage's macro clock taps missed their
  aim (macro mean arrival 376.4 ps against route-8's 345.7 ps at SS), which
  moved 709 hold cells onto macro inputs, and the ECO stage's 5 ps margin
  did not cover the reroute of its own repair (about 3.3 ps).
- Two builds' tree databases byte for byte alike: not compared (both trials
  change the tree stage); synthesis to placement repeated.
