Release 1.2
===========

Run 13 rebuilt release 1.2 and signed it off from a clean clone of commit 8e29998,
with ``build`` a link to an empty folder. ``make signoff`` took 90 minutes and ended
with status 0.

Rebuild
-------

The clone's make rebuilt release 1.1 from the sources, release 1.0 from commit 2422842
beside it, and release 1.2 from release 1.1 by the ECO stage. Each final DEF and
netlist is byte for byte that of the run before it:

========================== =========================== ==========================
Layout                     DEF (SHA-256, first digits) Same as
========================== =========================== ==========================
release 1.0                a781b597a25c1393            run 9, and run 11's rebuild
release 1.1                fd0b61a46faf9e6a            runs 10 and 11
release 1.2                df0eb289f83e477d            run 12
========================== =========================== ==========================

Sign-off
--------

Both configurations passed, with ``frozen`` judged in each and ``record`` comparing
release 1.2 with the figures of run 12:

::

  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults
  PASS  frozen       17 of 17 items passed, 442 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS jorunna_qps-eco1: 31 passed; not applicable: antenna, levels, faults

The project's own checks passed on release 1.1 (scan, BIST, four-state, layout figures,
clocks, IR, floorplan and scan check with 28 checks, spare check) and on release 1.2
(``make eco-checks``, 0 failed):

::

  COUNTER PASS: 131 checks on four error counters and three traffic counters
  counter mutants: 13 caught, 0 survived, 0 not run, of 13
  SCAN PASS: 16 chains, 13926 flops
  BIST PASS: all nine macros
  XPROP PASS: 16 control outputs known in all 2531 cycles checked
  spare check: 4 used spares checked against their marks
  spare check: PASS (0 faults)
  gds_layers: 6 layers differ once merged: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing
  gds_layers: PASS no base layer differs (11.9 s)
  Verdict: EQUIVALENT (exit 0)
  slack compare: fast hold 470 endpoints moved, 95 of them to less slack, 2 by 0.1 ps or more
  liberty_compare: 8 of 53,806 figures moved by more than 0.5 ps and 1%; largest 3.51 ps on ...

Every figure equals run 12's: setup func and mbist +70.3 / +201.9 / +270.9 ps at SS,
TT and FF, shift +5,376.5 ps at SS, hold +20.7 / +10.3 / +4.1 ps, 18 nets rerouted,
503,518 um of wire, 36.704 mW on the workload and 9.99 mV of drop (the last two are
estimates). ``runs/12-counter-stop-eco.rst`` compares them with release 1.1.

Release
-------

``signoff run signoff/jorunna_qps_eco1.toml --release`` then ran in the clone for 28
minutes and passed with nothing open, ``record`` again within 2% of run 12:

::

  PASS  frozen       17 of 17 items passed, 499 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS jorunna_qps-eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.1's configuration was not run with ``--release`` again: its sources and
layout are those of run 11, which passed it.
