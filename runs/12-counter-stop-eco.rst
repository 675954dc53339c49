Counter stop ECO
================

Run 12 makes release 1.2 from release 1.1 as a metal-only change. The error counters
now stop once bit 31 is set (*Jorunna-QPS Interface*, section Registers, Fields). The
ECO stage ``eco/counter_stop.tcl``, as committed in 15b914f, started from release
1.1's final database of run 10, built by the unchanged flow at eight threads. The
sign-off command then judged release 1.2 with its own configuration. Run 13 repeats
all of it from a clean clone.

Cause and choice of spares
--------------------------

Each counter register sits behind its own clock gate, whose enable is
reset OR clear OR (increment not 0). A counter that stops needs only that enable
gated with bit 31, so the change is one gate for each error counter. The RTL patch
changes the enable alone. The stage found each counter's gate, enable driver, bit-31
register and increment registers by name, and chose the gate from the driver's
structure:

::

  eco: DB_PI_DROPPED enable _019911_ from _050529_ (OR4x1), bit 31 on _037889_, inverted on _012246_
  eco: took spare_c27_ao22x1_1 (AO22x1_ASAP7_75t_R), 18.6 um of pin distance
  eco: CPL_DROPPED enable _019923_ from _050541_ (INVx1), bit 31 on _038261_, inverted on _012342_
  eco: took spare_c27_ao22x1_2 (AO22x1_ASAP7_75t_R), 39.0 um of pin distance
  eco: CPL_OVERRUN enable _019928_ from _050546_ (NAND2x1), bit 31 on _038381_, inverted on _012374_
  eco: took spare_c23_or2x2_0 (OR2x2_ASAP7_75t_R), 26.4 um of pin distance
  eco: CPL_IGNORED enable _019933_ from _050551_ (INVx1), bit 31 on _038500_, inverted on _012406_
  eco: took spare_c23_or2x2_1 (OR2x2_ASAP7_75t_R), 24.2 um of pin distance

Clusters c27 and c23 lie in the register block, 8 to 18 um (Manhattan) from the
clock gates of the counters whose spares they gave. The pin distance is the sum over
the pins that the spare joins. The specification's section Spare cells, First fix from the spares,
gives each counter's rewiring.

.. figure:: ../doc/counter_stop_spares.png

   The four used spares (magenta) and the 18 changed nets by layer, over the register
   block's cells (light blue) and the other spares (dark dots).

Routing and masks
-----------------

Three trial runs of the stage, outside the build folder, set how the nets are routed.

1. Every net that lost or gained a pin lost its wire and was routed again. The router
   took five of the 17 nets up to M5 and one to M6, where none of their old routes
   had been, so M5 and M6 would have changed.
2. Nets that only gained a pin kept their wires. The router added the new pins to
   them, but still climbed to M5 and M6 for the new branches.
3. Every changed net was held to M2 to M4 (``set_net_routing -layers``). The
   ``CPL_DROPPED`` gate then moved from an AOI21 in place of the inverter to an AO22
   ahead of it, because the enable net itself had a segment on M5 that a new route
   would have removed. This is the form that release 1.2 uses.

The stage routed 18 nets: 9 that lost a pin were routed anew, and 9 that only
gained pins (four of them new) were extended. The nets that were extended kept nearly
all their old segments (19 of 20 on the inverted bit 31 of ``DB_PI_DROPPED``, 29 of 30
on the no-reset-or-clear net of ``CPL_DROPPED``). The router moved no other net.

::

  eco: 9 nets routed anew: _019909_, _019910_, _019922_, _019924_, _019929_, spare_c23_tie_0, ...
  eco: 9 nets extended to new pins: _012246_, _019921_, _038261_, _038381_, _038500_, eco_cpl_dropped_held, ...
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 503518 um.
  [INFO DRT-9905] check_wiring: 0 faults.

The GDS of release 1.2 against that of release 1.1 (``make eco-layers``):

::

  gds_layers: 135 instances and 7 layers differ
     19/0    M1 drawing             36 shapes  merged    0.0000 um2
     20/0    M2 drawing            166 shapes  merged    0.2844 um2
     21/0    V1 drawing             36 shapes  merged    0.0117 um2
     25/0    V2 drawing             55 shapes  merged    0.0178 um2
     30/0    M3 drawing            166 shapes  merged    2.1206 um2
     35/0    V3 drawing             44 shapes  merged    0.0190 um2
     40/0    M4 drawing             67 shapes  merged    0.9542 um2
  gds_layers: 6 layers differ once merged: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing
  gds_layers: PASS no base layer differs (11.0 s)

The 135 instances are vias. The M1 shapes that differ are the bottom plates of the
V1 vias, which lie inside the cells' M1 pins, so the merged M1 layer, and its mask,
is unchanged. The change needs six masks: V1, M2, V2, M3, V3 and M4. The same script
failed, with exit 1, on a copy of release 1.1's GDS with one spare moved by one site:
it named the 13 base layers of that cell.

Sign-off
--------

The first whole sign-off of the configuration ``signoff/jorunna_qps_eco1.toml`` passed
every check but ``rebuilt``. That check compared the committed pin order with the one
written from release 1.2's DEF, which names its DEF and its checksum. The pins are
release 1.1's, as ``frozen`` shows, so the configuration no longer rebuilds the pin
order and keeps only the spare map.

::

  PASS  frozen       17 of 17 items passed, 527 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 468 s
  PASS  rtl          6 of 6 items passed, 802 s
  PASS  gatesim      20 of 20 items passed, 804 s
  PASS  mutants      2 of 2 items passed, 1749 s
  SIGNOFF FAIL jorunna_qps-eco1 (not signed off): 29 passed; failed: rebuilt; ...

The second whole sign-off, with ``--record``, passed on the same layout, from the
sources of commit 57fea46:

::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  frozen       17 of 17 items passed, 607 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jorunna_qps-eco1: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` kept base layers, placement, ports, pins, pin order, outline, clock tree and
V4 to M9, with no change on any, and counted 0 cells added, removed, resized or moved
and 18 nets rerouted. The goals bound those five figures. Sign-off measures no count
of spares, so the four used spares are the project's own target, which the spare check
holds (``ECO_USED_SPARES`` in ``eco/eco.mk``). The bench, gate simulation,
coverage and mutants ran on the patched RTL and testbench. Mutants scored 27 of 30 and
19 of 20 in control logic, as in release 1.1: the draw took no mutant from the changed
lines, so ``make counter-mutants`` covers them (13 mutants, all caught by the counter
bench).

Before and after
----------------

Slack, power and IR are those of ``signoff`` (SS and FF, 5% OCV, extracted
parasitics). Power and IR rest on the SRAMs' typical-only models and are estimates.

======================================= =========================== ===========================
Figure                                  Release 1.1 (run 10)        Release 1.2 (run 12)
======================================= =========================== ===========================
setup func and mbist, SS / TT / FF      +70.3 / +201.9 / +270.9 ps  +70.3 / +201.9 / +270.9 ps
setup shift, SS / TT / FF               +5,376.8 / +5,460.8 /       +5,376.5 / +5,460.7 /
                                        +5,508.9 ps                 +5,508.8 ps
hold, SS / TT / FF                      +20.7 / +10.3 / +4.1 ps     +20.7 / +10.3 / +4.1 ps
worst hold endpoint at FF               ``u_cpl.input_data[27]``    ``u_cpl.input_data[27]``
                                        from ``cpl1_data[3]``       from ``cpl1_data[3]``
cells added, removed, resized, moved    1,593, 0, 0, 0              0, 0, 0, 0
nets rerouted                           390                         18
wire length                             503,365 um                  503,518 um
vias                                    624,446                     624,513
power on the workload                   36.704 mW                   36.704 mW
IR drop, sign-off                       9.99 mV (1.43%)             9.99 mV (1.43%)
IR drop at 1.25 times, VDD / VSS        11.11 / 10.09 mV            11.11 / 10.09 mV
spares used                             0                           4 (2 AO22x1, 2 OR2x2)
masks changed against the release       all                         V1, M2, V2, M3, V3, M4
======================================= =========================== ===========================

The shift setup slack moved by 0.3 ps at SS, on a path of the register block.

Endpoints that moved
--------------------

``make eco-endpoints`` timed every endpoint of both releases in the ``func`` mode at SS
and FF with each release's parasitics, without the OCV derate that sign-off adds, so
its slacks are larger than sign-off's, and compared them:

::

  slack compare: slow setup 661 endpoints moved, 563 of them to less slack, 251 by 0.1 ps or more
  slack compare:   u_csr.g_counter[4].u_gate.u_icg/ENA  516.83 -> 444.96 ps (-71.87)
  slack compare:   u_csr.g_counter[1].value[28]$_DFF_P_/SI  2179.46 -> 2149.17 ps (-30.29)
  slack compare: slow hold 552 endpoints moved, 122 of them to less slack, 32 by 0.1 ps or more
  slack compare:   u_csr.g_counter[3].value[19]$_DFF_P_/SI  39.44 -> 39.13 ps (-0.31)
  slack compare: fast hold worst 10.01 ps at g_grant[6].u_port.g_entry[5].data[53]$_DFF_P_/SI, then 10.01 ps at ...
  slack compare: fast hold 470 endpoints moved, 95 of them to less slack, 2 by 0.1 ps or more
  slack compare: fast hold least slack among them 10.24 ps at u_csr.ar_ready$_DFFE_PP_/SI
  slack compare:   u_csr.g_counter[3].value[19]$_DFF_P_/SI  16.29 -> 16.17 ps (-0.12)

The script failed on a table cut short (43,398 endpoints in one table only) and on a
table with a word for a slack.

The largest losses are on the counters' own clock-gate enables and data inputs, which
keep over 440 ps of setup. No hold slack fell by more than 0.31 ps, and the least hold
slack of any endpoint that moved is 10.2 ps at FF (``u_csr.ar_ready``), against
10.0 ps at the block's worst endpoint, which did not move.

Own checks
----------

Every own check of release 1.2 passed (``make eco-checks``):

- The counter bench passed on the patched RTL and on the final netlist, and failed on
  the RTL and on the final netlist of release 1.1 with 12 errors in 131 checks, the
  first ``DB_PI_DROPPED after events across bit 31: reads 0x80000017``.
- Scan shift through all 16 chains (13,926 flops), BIST on all nine macros and the
  four-state check passed on the final netlist.
- The spare check accepted the four used spares against their marks in
  ``doc/spare_map_1.2.csv`` and held every other spare to its ties. It failed on
  release 1.2's DEF without the marks (28 faults), on a map that marks a spare next to
  the used one instead (9 faults), and with the planned count set to 3.
- The flow's own equivalence check proved the final netlist equal to the patched RTL.
- Utilization 48.2%, SLVT 1.20%, clocks and the IR report are as in release 1.1.
- The Liberty models moved by at most 3.5 ps, on the ``s_axi_bready`` setup and hold
  constraints (8 figures at SS and 6 at FF of 53,806 moved by more than 0.5 ps and 1%).

What failed on the way
----------------------

- The first comparison of the GDS files listed only M2 to M4. A callback of the
  layout comparison raised an error on each differing via, which the comparison
  only printed as a warning. The script now stops on any error in its callbacks.
- The IR report of the first ``make eco-checks`` failed, because the sign-off run whose
  power it reads had not ended.
- ``rebuilt`` failed on the pin order, as above.

What went unchecked
-------------------

- The ports cannot show in which register-clock cycle a counter stops, so the counter
  bench checks that a clearing write in each cycle around the stop restarts the
  counter with at most the events of its own cycle, not that the write falls exactly
  in the stopping cycle.
- DRC covers the windows that ``signoff`` samples, as in release 1.1.
- The own endpoint timing leaves out OCV. Sign-off times every endpoint with it.
