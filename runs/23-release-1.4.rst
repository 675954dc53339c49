Release 1.4
===========

Run 23 signed release 1.4 off from a clean clone of commit 72dbdb0, with ``build`` a link
to an empty folder. ``make signoff`` rebuilt the layout from the sources, and release
1.3.1 from its commit beside it for the frozen check, in 28 minutes. The sign-off command
ended in **SIGNOFF PASS** (31 passed; antenna, levels and faults not applicable), and
every check of the project passed but ``liberty_check``, which stands in
``signoff/pending``, so ``make signoff`` ended with status 2. The runs with ``--record``
and ``--release`` followed on the same build folder. ``--record`` passed in 16 minutes and
left ``runs/signoff.csv`` byte for byte as run 22 wrote it, and ``--release`` passed in 17
minutes::

  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults

The layout
----------

============================ =========================== ===========================
Layout                       DEF (SHA-256, first digits) Same as
============================ =========================== ===========================
release 1.4                  6ce38d0693a74434            run 22, byte for byte
release 1.3.1, rebuilt       69ad873a13f94dbd            runs 16 to 18
============================ =========================== ===========================

The GDS (c251232d59873223) also equals run 22's byte for byte, and the LEF equals release
1.3.1's (8ed83db61664c45e), as the frozen boundary requires. ``period_ns`` and
``period_axi_clk_ns`` in the sign-off's figures are 1.0 and 2.0, and ``period_ns`` equals
``period_clk_ns``, the period of ``clk``, which the sign-off takes from the functional
constraints. With ``-v`` the goals print::

  pass period_ns: 1 (at most 1)
  pass period_axi_clk_ns: 2 (at most 2)
  pass logic_power_mw: 7.831 (at most 8.96)

Sign-off figures
----------------

====================================== ===================================
Figure                                 Run 23
====================================== ===================================
setup, func and mbist, SS / TT / FF    +6.9 / +97.8 / +147.2 ps
setup, shift, SS                       +5,433.3 ps
hold, func, SS / TT / FF               +23.8 / +15.2 / +8.5 ps
workload power, logic, macros          36.99 mW, 7.831 mW, 29.16 mW
IR drop at the workload's power        1.59% (11.10 mV)
mutants, all and control               93.3%, 100% (28 of 30, 20 of 20)
coverage, lines and branches           99.5%, 99.8%
bench, twelve runs                     2.9 s (``rtl_simulation_s``)
excepted endpoints                     44 (run 22's record)
====================================== ===================================

The worst setup path is the one of run 22, from ``gnt5_ready`` into the enable of the grant
port's pointer gate. The worst hold is at FF, from ``g_grant[7].u_port.g_entry[2].data[11]``
into a scan input.

The project's checks
--------------------

The scan shift simulation passed through all 16 chains, with chain 15 on ``axi_clk``, the
memory BIST on the final netlist passed on all nine macros, the four-state simulations,
the counter bench on the RTL and the netlist, the layout figures, the clock report, the
IR report, the hold cell count, the floorplan check (28 of 28), the spare check and the
floorplan comparison with release 1.3.1 passed. ``make liberty_check`` failed as in run
22::

  liberty_mode_check: func_slow: 6,028 figures compared, most optimistic 1.03 ps (bound 1), most pessimistic 1.12 ps (bound 6), 1 over
  liberty_mode_check: shift_slow: 6,088 figures compared, most optimistic 1.03 ps (bound 1), most pessimistic 19.92 ps (bound 6), 5 over
  liberty_mode_check: shift_fast: 6,088 figures compared, most optimistic 0.55 ps (bound 1), most pessimistic 9.37 ps (bound 6), 4 over
  liberty_check: FAIL

Earlier releases
----------------

``make release-1.0``, ``make release-1.1`` and ``make release-1.2`` were run again at
commit 72dbdb0 in a build folder of their own, and ``make release-1.3.1`` ran inside
``make signoff``.

============ =========================== ======================
Release      DEF (SHA-256, first digits) Same as
============ =========================== ======================
1.0          a781b597a25c1393            runs 9, 11 and 13
1.1          fd0b61a46faf9e6a            runs 10 to 18
1.2          df0eb289f83e477d            runs 12 to 18
1.3.1        69ad873a13f94dbd            runs 16 to 18
============ =========================== ======================

Each took 5 to 8 minutes at eight threads.

What was not run
----------------

DRC ran on the windows that the sign-off command chooses. The Liberty models' clock arcs are
not compared. ``make unit-equiv`` last ran at commit 64120b3, whose RTL is release 1.4's.
