Release 1.0
===========

Release 1.0 is commit 2422842. It was cloned into an empty folder, its ``build/``
pointed at an empty cache folder, and ``make signoff`` was run there with the
default of eight threads. The make took 60 minutes, exited with 0, and its steps took:

============================================ ============
Step                                         Time
============================================ ============
synthesis to GDS (``make final``)            12 min 54 s
hand-off views (``make views``)              44 s
whole sign-off                               38 min 17 s
scan, BIST and four-state simulations        25 s
layout figures, clock and IR reports         7 min 20 s
floorplan check                              26 s
============================================ ============

The flow shared the machine with the CI run below, the sign-off's first minutes with
the first release run, which was killed, and the figures with the second.

Verdict
-------

The rebuilt DEF and final netlist are byte for byte those of run 8, and the GDS
differs only in the date records of its library and structures. The whole sign-off
printed:

::

  SIGNOFF PASS jorunna_qps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv`` from run 8 and passed
all 20. The project's own checks that ``make signoff`` runs passed (the first
``XPROP`` line is the RTL's, the second the netlist's):

::

  SCAN PASS: 16 chains, 13926 flops
  BIST PASS: all nine macros
  XPROP PASS: 16 control outputs known in all 2531 cycles checked
  XPROP PASS: 16 control outputs known in all 2531 cycles checked
  layout_figures: placed instances 52286 (52277 cells, 9 macros, 0 unplaced), planned 50000, difference +2286 (+4.6 %)
  clock_report: PASS
  ir_report: VDD solved in 112 s, 52286 pins, worst 11.11 mV at macro_clock5376 (258.6600, 76.4100)
  ir_report: VSS solved in 153 s, 52286 pins, worst 10.09 mV at macro_clock5384 (165.5100, 115.5600)
  ir_report: PASS
  fpcheck: 28 checks, 0 failed

``signoff run signoff/jorunna_qps.toml --release`` was then run on the same build
once the sign-off had ended. It took 32 minutes, its report marks the run as a
release with no check left out, and it printed:

::

  SIGNOFF PASS jorunna_qps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run 8 (``08-closure-signoff.rst``), which gives the worst
paths of each mode and the before-and-after table.

Memory BIST with a planted fault
--------------------------------

The BIST simulation was run again on the release netlist with bit 0 of word 9 of the
in-flight table read as 1 (``make bist-sim SIM_ARGS=+stuck_macro=2``). It failed as it
must, naming the faulty macro:

::

  bist: STATUS 00000008, BIST_FAIL 00000040
  ERROR: BIST_FAIL bit 6: the March found a fault in the in-flight table
  BIST FAIL: 2 errors

CI
--

``.ci/run`` on a clean clone of commit 2422842, with an empty ``HOME``, took 9 min
24 s and printed ``ci: 5 passed`` (flow through placement, floorplan and scan check,
equivalence of the placed netlist, early sign-off on the placed design, and the bench
with design rules, mutants and coverage) and ``ci: 0 failed``.

What failed or was not run
--------------------------

- A first ``signoff run --release`` started beside the whole sign-off and was killed
  for lack of memory after 7 minutes; it was run again once the sign-off had ended.
- An earlier clean clone, of commit d036816, rebuilt the same layout, but its sign-off
  step was stopped because ``runs/signoff.csv`` still held run 5's figures. Commit
  2422842 records run 8's figures and changes nothing else.
- DRC ran on the windows that the sign-off command draws, not on the whole die.
- ``make model`` (the protocol models) was not run again, since the RTL has not
  changed since they last passed. ``make formal`` passed on its own.
