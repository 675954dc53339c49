Spare cells
===========

Run 10 adds the spare cells of release 1.1 to the layout of release 1.0 and signs
the result off. The plan is in *Jorunna-QPS Specification*, section Spare cells. The
flow ran every stage again at eight threads, from the sources of commit 90f7393,
whose flow is that of 2422842 with the spare stage between the ECO and final stages.
``make release-1.0`` rebuilt release 1.0 from 2422842 beside it.

Choosing the plan
-----------------

Two trial runs of the spare stage on run 8's ECO database chose the grid. A base grid
of 40 um and a unit grid of 20 um over the middle 60% of each unit's registers gave 19
clusters, and one at the scheduler, because most points of the finer grid fell on the
pool banks. The frozen check of ``signoff`` passed on that trial (``--only frozen``,
nine items, 126 nets routed again), which showed that the fill can be taken out and
put back around new cells without failing ``placement``. A base grid of 30 um and a
unit grid of 15 um over the middle 80% gave 53 clusters but only two at the intake,
which lies between pool bank 3 and the ingress FIFO. The unit grid of 10 um, with the
12 um spacing rule, found four there. The mix then gained a third AO22 and AND4 and a
second OR2, so that four clusters hold an 11-bit mux or a 32-bit saturating counter.

The spare stage
---------------

The stage placed 59 clusters, 27 on the base grid and 2, 12, 14 and 4 at the
register block, scheduler, completion return and intake, and legalized only the
spares:

::

  spares: 59 clusters
  spares: 1593 cells created, tie cells included
  spares: 1593 cells of 180.6 um2, farthest 4.3 um from its cluster point
  [INFO DRT-0199]   Number of violations = 0.
  spares: done in 8 s

Within 20 um of the middle of each unit's registers lie 8 clusters at the register
block, 19 at the scheduler, 22 at the completion return and 4 at the intake. The
farthest cluster is 255.2 um from the port band or the channel between the context
macros, against a reach of 300 um. The layout before the spare stage (the ECO
stage's DEF) and release 1.0 rebuilt by ``make release-1.0`` are both byte for byte
those of run 8 (DEF and final netlist).

.. figure:: ../doc/spare_clusters.png

   Spare cells in red, other cells grey, macros blue, the notch dark.

Sign-off
--------

The first whole sign-off passed 29 checks and failed ``record`` on one figure, as the
spares were meant to do:

::

  fail cell_area_um2: 9087.9, recorded as 8907.3 (within 178)

The spares add 180.6 um2, 2.03% of the cell area, against the 2% that ``record``
allows. A second whole run with ``--record`` renewed ``runs/signoff.csv`` and printed:

::

  PASS  rebuilt      2 of 2 items passed, 0 s
  PASS  frozen       9 of 9 items passed, 561 s
          note: netlist: frozen.except allows 1593 changes
          note: clock_tree: frozen.except allows 118 changes
          note: logic: frozen.except allows 118 changes
  SIGNOFF PASS jorunna_qps: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` compared the final DEF with release 1.0's for ports, netlist, clock tree,
logic, placement, pins, pin order and outline, and found 1,593 cells added, none
removed, resized or moved, and 390 nets routed again. The 118 changes that it allows
in the clock tree and logic are the spare flops. ``structure`` passed without a new
``[[allow]]`` entry: the tied inputs and open outputs need none.

The project's own checks passed on the same layout:

::

  scan: 118 spare flops in build/final/jorunna_qps.v stay off the chains
  scan: PASS in 11.3 s
  BIST PASS: all nine macros
  XPROP PASS: 16 control outputs known in all 2531 cycles checked
  spare check: 1593 spare cells in 59 clusters
  spare check: 236 tie nets, 0 inputs untied
  spare check: PASS (0 faults)
  layout_figures: design 52286 (52277 cells, 9 macros) plus 1593 spare cells
  layout_figures: utilization 48.2 % of the L's core (cells 8907.3, spares 180.6, taps 198.7, macros 15011.4 um2)
  clock_report: PASS
  ir_report: VDD solved in 66 s, 53879 pins, worst 11.11 mV at macro_clock5376 (258.6600, 76.4100)
  ir_report: VSS solved in 97 s, 53879 pins, worst 10.09 mV at macro_clock5384 (165.5100, 115.5600)
  fpcheck: 28 checks, 0 failed

Equivalence of the final netlist with the RTL, by the flow's own equivalence check
(``make equiv`` on ``build/final/jorunna_qps.v``), ended ``EQUIVALENT (exit 0)``.

Three of the project's checks first failed on the spares, and each was changed to
match the plan, which keeps the spare flops off the chains and off the clock:

- The scan shift simulation compared the 13,926 flops on the chains with every flop
  of the netlist, 14,044. It now leaves out the spare flops and says how many.
- The clock report failed on 354 clock pins without an arrival, the 118 spare flops
  at three corners. It now leaves them out and counts them. The spare check holds
  their clock pins on tie nets.
- The count of added cells knew no class for the spares. They are now a class.

Before and after
----------------

Release 1.0 is run 8 and 9. Slack is the sign-off's, at SS, TT and FF.

============================================ ===================== =====================
Figure                                       Release 1.0 (run 9)   With spares (run 10)
============================================ ===================== =====================
Instances, design                            52,286                52,286
Spare and tie cells                          0                     1,593
Instances, placed                            52,286                53,879
Cell area (sign-off)                         8,907.3 um2           9,087.9 um2
Utilization of the L's core                  47.8%                 48.2%
Setup, func and mbist, SS / TT / FF          +73.7 / +201.6 /      +70.3 / +201.9 /
                                             +270.9 ps             +270.9 ps
Setup, shift, SS / TT / FF                   +5,376.8 / +5,460.8 / +5,376.8 / +5,460.8 /
                                             +5,508.9 ps           +5,508.9 ps
Hold, every mode, SS / TT / FF               +20.7 / +10.0 /       +20.7 / +10.3 /
                                             +4.0 ps               +4.1 ps
Power, workload                              36.702 mW             36.704 mW
Leakage                                      1.2182 mW             1.2188 mW
IR drop, sign-off                            9.99 mV, 1.43%        9.99 mV, 1.43%
IR drop at 1.25 times, VDD / VSS             11.11 / 10.09 mV      11.11 / 10.09 mV
Wire length                                  501,967 um            503,365 um
Router violations, DRC beyond stock, LVS     0, 0, pass            0, 0, pass
============================================ ===================== =====================

The spares draw 0.5 uW of leakage and, with their tie nets, 0.3% more wire. IR drop
moves by less than 0.01 mV. Every figure that rests on the macros' typical-only views
is an estimate.

Setup at SS fell by 3.4 ps. The worst path is now ``gnt7_ready`` to
``g_grant[7].u_port.count[3]``, whose data path and capture clock are the same as in
release 1.0 to 0.1 ps. Its 640 ps budget counts from the register clock pin nearest the
mean arrival, and the sign-off chose a pin 4.7 ps later than before
(``g_grant[0].u_port.g_entry[2].data[84]`` at 266.7 ps in place of
``u_sched.write_word[4][38]`` at 262.0 ps), as the rerouted wires moved the mean by
0.01 ps. Release 1.0's worst path, in the scheduler, is at +73.6 ps.

The check's own failures
------------------------

Each check that this run adds was seen to fail on a bad copy of the run's final DEF:

- ``frozen`` with one released flop, ``core_idle$_DFF_P_``, moved by two sites:
  ``fail placement: 1 changes: core_idle$_DFF_P_ (was 129.33 157.41 MX, is 129.438
  157.41 MX)``.
- ``frozen`` with the ``gnt3_valid`` pin moved 0.432 um east: ``fail pins: 1 changes``
  and ``fail pin_order: 3 changes``.
- The spare check with one spare moved 10 um into the notch (``spare_c26_nand2x1_0
  lies outside the L or in the notch``), with a spare flop's clock moved from its tie
  net onto a clock tree net (``net clknet_0__014901_ joins spare pins to
  clkbuf_0__014901_/Y``), and with a spare output wired to a released net (``net
  _000371_ joins spare pins to u_cpl.tag_next_q\[0\]$_DFFE_PP_/QN``). Each ended
  ``FAIL`` with exit 1.

Not checked
-----------

No fix was made from the spares in this run, so whether the router can reach them
through the finished wiring of the dense regions is not yet shown. The reach of 300 um
is an estimate from the platform's wire figures, not a timed route.
