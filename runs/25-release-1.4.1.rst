Release 1.4.1
=============

Run 25 signed release 1.4.1 off from a clean clone of commit 2623ee1, with ``build`` a
link to an empty folder. ``make signoff`` rebuilt the layout from the sources, and release
1.4 from commit 72dbdb0 beside it for the frozen check, in 39 minutes. The sign-off command
ended in **SIGNOFF PASS** (31 passed; antenna, levels and faults not applicable), every
check of the project passed, ``liberty_check`` included, and ``make signoff`` exited 0.
The runs with ``--record`` and ``--release`` followed on the same build folder::

  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults
  liberty_check: PASS

``--record`` passed in 19 minutes and left ``runs/signoff.csv`` byte for byte as run 24
wrote it, and ``--release`` passed in 17 minutes::

  SIGNOFF PASS jorunna_qps: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults

The layout
----------

============================ =========================== ===========================
View                         SHA-256, first digits       Same as
============================ =========================== ===========================
release 1.4.1 DEF            90c2a0b3698e7a40            run 24, byte for byte
release 1.4.1 GDS            e31109feee3988c7            run 24, byte for byte
release 1.4.1 LEF            8ed83db61664c45e            releases 1.3.1 and 1.4
release 1.4 DEF, rebuilt     6ce38d0693a74434            runs 22 and 23
============================ =========================== ===========================

The six Liberty models equal run 24's byte for byte. The goals of the ``--record`` run's
``report.json`` hold the setup goal of this release beside those of release 1.4::

  pass period_ns: 1 (at most 1)
  pass period_axi_clk_ns: 2 (at most 2)
  pass setup_slack_func_SS_ns: 0.026811 (at least 0.02)
  pass logic_power_mw: 7.8982 (at most 8.96)

Sign-off figures
----------------

====================================== =================================== ===========================
Figure                                 Run 25                              Release 1.4 (run 23)
====================================== =================================== ===========================
setup, func and mbist, SS / TT / FF    +26.8 / +116.6 / +159.0 ps          +6.9 / +97.8 / +147.2 ps
setup, shift, SS                       +5,447.1 ps                         +5,433.3 ps
hold, func, SS / TT / FF               +17.2 / +13.4 / +8.6 ps             +23.8 / +15.2 / +8.5 ps
workload power, logic, macros          37.06 mW, 7.898 mW, 29.16 mW        36.99, 7.831, 29.16 mW
IR drop at the workload's power        1.59% (11.11 mV)                    1.59% (11.10 mV)
mutants, all and control               93.3%, 100% (28 of 30, 20 of 20)    the same
coverage, lines and branches           99.5%, 99.8%                        the same
bench, twelve runs                     3.9 s (``rtl_simulation_s``)        2.9 s
clock skew (sign-off), port skew       64.9 ps, 39.2 ps                    57.8 ps, 39.4 ps
excepted endpoints                     44                                  44
====================================== =================================== ===========================

Every figure but the bench's time equals run 24's. The worst setup path runs from
``cpl4_data[5]`` into ``u_cpl.input_stale[4]``, the worst grant ready path (+32.6 ps) from
``gnt2_ready`` into the FIFO count of grant port 2, and the worst hold is at FF.

The project's checks
--------------------

The scan shift simulation passed through all 16 chains, the memory BIST on the final
netlist passed on all nine macros, the four-state simulations passed on the RTL and the
netlist, and the counter benches passed on both. ``make figures``, ``make fpcheck`` (29
checks, the port buffers among them), ``make spare_check``, ``make floorplan_compare``
against release 1.4 and ``make liberty_check`` (all six models, worst 0.02 ps optimistic and
0.63 ps pessimistic, clock pins within 0.005 ps) passed.

Earlier releases
----------------

With commit 2623ee1, ``make release-1.0``, ``make release-1.1``, ``make release-1.2`` and
``make release-1.3.1`` rebuilt each release from its commit in a build folder of their own,
between 7 and 8 minutes each, and ``make signoff`` rebuilt release 1.4:

============ =========================== ===========================
Release      DEF (SHA-256, first digits) Same as
============ =========================== ===========================
1.0          a781b597a25c1393            runs 9, 11, 13 and 23
1.1          fd0b61a46faf9e6a            runs 10 to 18 and 23
1.2          df0eb289f83e477d            runs 12 to 18 and 23
1.3.1        69ad873a13f94dbd            runs 16 to 18 and 23
1.4          6ce38d0693a74434            runs 22 and 23
============ =========================== ===========================

What went unchecked
-------------------

Run 25 repeats run 24, so its list holds: the points of the Liberty tables other than the
one each arc is read at, the router's own repair stages timing with its default, and the
windows of DRC that the sign-off command did not draw.
