Release 1.1
===========

Release 1.1 is commit 90f7393. It was cloned into an empty folder, its ``build/``
pointed at an empty cache folder, and ``make signoff`` was run there with the
default of eight threads. The make took 51 minutes 41 seconds, exited with 0, and its
steps took:

=================================================== ============
Step                                                Time
=================================================== ============
synthesis to GDS (``make final``)                   10 min 10 s
hand-off views (``make views``)                     32 s
release 1.0 from 2422842 (``make release-1.0``)     8 min 34 s
whole sign-off, with the simulations' cell models   27 min 22 s
scan, BIST and four-state simulations               12 s
layout figures, clock and IR reports                4 min 22 s
floorplan and spare checks                          29 s
=================================================== ============

The flow shared its first minutes with the CI run below. The step times are read from
the times at which each step wrote its last file.

Verdict
-------

The rebuilt DEF and final netlist are byte for byte those of run 10, and release 1.0,
rebuilt from 2422842 beside them, is byte for byte that of run 9. The whole sign-off
printed:

::

  PASS  rebuilt      2 of 2 items passed, 0 s
  PASS  frozen       9 of 9 items passed, 506 s
          note: netlist: frozen.except allows 1593 changes
          note: clock_tree: frozen.except allows 118 changes
          note: logic: frozen.except allows 118 changes
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv`` from run 10 and
passed all 20. ``rebuilt`` found the committed ``doc/pin_order.rst`` and
``doc/spare_map.csv`` equal to the views just built. The project's own checks that
``make signoff`` runs passed (the first ``XPROP`` line is the RTL's, the second the
netlist's):

::

  scan: 118 spare flops in build/final/jorunna_qps.v stay off the chains
  SCAN PASS: 16 chains, 13926 flops
  BIST PASS: all nine macros
  XPROP PASS: 16 control outputs known in all 2531 cycles checked
  XPROP PASS: 16 control outputs known in all 2531 cycles checked
  layout_figures: design 52286 (52277 cells, 9 macros) plus 1593 spare cells
  layout_figures: utilization 48.2 % of the L's core (cells 8907.3, spares 180.6, taps 198.7, macros 15011.4 um2)
  clock_report: PASS
  ir_report: VDD solved in 63 s, 53879 pins, worst 11.11 mV at macro_clock5376 (258.6600, 76.4100)
  ir_report: VSS solved in 99 s, 53879 pins, worst 10.09 mV at macro_clock5384 (165.5100, 115.5600)
  fpcheck: 28 checks, 0 failed
  spare check: PASS (0 faults)

``signoff run signoff/jorunna_qps.toml --release`` was then run on the same build
once the sign-off had ended. It took 28 minutes, its report marks the run as a
release with no check left out, and it printed:

::

  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults

CI (``.ci/run``) ran on another clean clone of 90f7393 with an empty ``HOME`` beside
the flow's first minutes. It took 6 min 47 s and printed ``ci: 5 passed`` and
``ci: 0 failed``.

The figures are those of run 10 (``10-spare-cells.rst``), which gives the
before-and-after table against release 1.0 and the cause of the 3.4 ps of setup slack
that the port budgets' reference pin took.
