Layout at 1 GHz
===============

Run 20 took the first step of run 19's plan: release 1.3.1's RTL, unchanged, synthesized
for the 1,000 ps clock and laid out again with release 1.3.1's flow on its floorplan, at
eight threads, from commit 64120b3 (``BUILD=/var/cache/jorunna/g1_build``). Nothing else
changed. The whole sign-off then passed but for ``rebuilt``, because the committed pin order
and spare map were still release 1.3.1's, and ``--record`` wrote ``runs/signoff.csv``.

Synthesis and placement
-----------------------

Synthesis maps for the clock that the constraints give it, so release 1.3.1's netlist
carried paths sized for 1,176 ps. At 1,000 ps it gave 40,573 cells and 21,610 um2 with the
macros, against 40,735 cells and 21,568 um2, and it estimated the clock missed by 54 ps
before the layout's repair. The timed placement read the ten worst of the 1 GHz paths at
-13.7 ps, all on grant ready inputs, against run 19's -68.8 ps on release 1.3.1's
placement. It placed 44,067 cells at 46.3% of the L's core, 6.8% of them SLVT.

========================== =========================== ==========================
Stage (func, SS / FF)      Setup WNS                   Hold WNS
========================== =========================== ==========================
placement, ideal clocks    -13.7 ps                    -
tree, before repair        -278.1 ps (``rst_n``)       -26.4 ps
tree, after repair         +17.8 ps                    +5.4 ps
global route, repaired     +18.9 ps                    +6.1 ps
routed, extracted          +32.5 ps                    +1.0 ps
after the ECO stage        +20.5 ps                    +10.0 ps
sign-off                   +24.0 ps                    +7.8 ps
========================== =========================== ==========================

Global routing had no overflow and detailed routing ended with no violation.

The classes of run 19
---------------------

``make timing_map TIMING_MAP_SLACK=200`` on run 20's routed layout gives each class's
worst endpoint. Every class that failed at 1 GHz on release 1.3.1's layout now meets it:

=========================== ================================ =================
Class                       Release 1.3.1 at 1 GHz (run 19)  Run 20
=========================== ================================ =================
context bypass              -89.5 ps, 968 failing            +53.2 ps
macro write                 -64.7 ps, 17 failing             +20.4 ps
port input, completion      -63.3 ps, 2 failing              +22.7 ps
port input, grant           -116.3 ps, 121 failing           +15.3 ps
port output, grant          -102.5 ps, 12 failing            +83.8 ps
rest                        -90.5 ps, 131 failing            +32.6 ps
clock gate enable           (none failing)                   +72.6 ps
register block              (none failing)                   +185.7 ps
=========================== ================================ =================

The worst path is still a grant ready input into the FIFO count, now in SLVT cells, with
its capture register clocked 42.6 ps before the mean arrival, because the pointer gate
that clocks it is one of the port-register gates taken one tree level higher for hold
(*Jorunna-QPS Specification*, Clock tree, data and hold cells)::

  640.0  914.3 v input external delay
   21.8  938.4 v port_buffer4726/Y (BUFx3_ASAP7_75t_SL)
   28.9  967.4 v _45231_/Y (OR2x2_ASAP7_75t_SL)
   25.9  993.3 v _45485_/Y (AND2x4_ASAP7_75t_SL)
   32.2 1025.5 ^ _52229_/CON (FAx1_ASAP7_75t_SL)
   32.3 1057.8 v _52230_/CON (FAx1_ASAP7_75t_SL)
   34.7 1092.5 ^ _52231_/CON (FAx1_ASAP7_75t_SL)
  231.7 1231.7   clock network delay (propagated)
   15.3   slack (MET)

The sign-off's own timer reads the worst setup path elsewhere, from ``u_cpl.arbiter_enable``
into the in-flight table's address, at +24.0 ps, and the grant ready path at +27.0 ps.

The ten worst routed paths after run 20 (the router's timer):

=== ============================== ============================================ ========
#   Start                          End                                          Slack
=== ============================== ============================================ ========
1   ``gnt6_ready``                 ``g_grant[6].u_port.count[2]``               +15.3 ps
2   ``gnt3_ready``                 ``g_grant[3].u_port.count[1]``               +19.3 ps
3   ``gnt4_ready``                 ``g_grant[4].u_port.count[2]``               +19.6 ps
4   ``u_cpl.arbiter_enable``       ``u_cpl.u_inflight.u_macro`` address         +20.4 ps
5   ``gnt1_ready``                 ``g_grant[1].u_port.count[2]``               +21.7 ps
6   ``cpl7_data[5]``               ``u_cpl.input_stale[7]``                     +22.7 ps
7   ``gnt6_ready``                 ``g_grant[6].g_entry[2]`` gate enable        +22.8 ps
8   ``gnt4_ready``                 ``g_grant[4].u_port.head[1]``                +25.6 ps
9   ``u_cpl.arbiter_enable``       ``u_cpl.u_inflight.u_macro`` address         +25.9 ps
10  ``gnt6_ready``                 ``g_grant[6].g_entry[3]`` gate enable        +26.1 ps
=== ============================== ============================================ ========

Since every class meets the clock, the later steps of run 19's plan (the grant ports' count
and enables, the valid outputs' reset term, the bypass's compares, the early port registers)
were not needed and the RTL is release 1.3.1's. ``make unit-equiv`` proves each unit equal
to release 1.3.1's RTL, whose files it finds unchanged.

Figures
-------

============================= ================================ ================================
Figure                        Release 1.3.1 (850 MHz, run 18)  Run 20 (1 GHz)
============================= ================================ ================================
setup, func, SS / TT / FF     +68.9 / +200.1 / +269.8 ps       +24.0 / +111.6 / +155.8 ps
hold, func, SS / TT / FF      +16.2 / +13.6 / +6.7 ps          +20.9 / +14.8 / +7.8 ps
setup, shift, SS              +5,372.8 ps                      +5,435.6 ps
workload power, logic         32.23 mW, 6.720 mW               36.95 mW, 7.789 mW
IR drop at the workload       1.37%                            1.58%
IR at 1.25 times, VDD / VSS   1.72%, 1.47%                     2.28%, 2.18%
SLVT share                    1.83%                            4.95%
placed instances              48,249 and 1,674 spares          48,529 and 1,566 spares
hold cells, on scan inputs    2,511, 1,902                     2,890, 2,310
clk skew, SS                  65.9 ps                          60.6 ps
port skew                     37.7 ps                          29.8 ps
============================= ================================ ================================

All power and IR figures are estimates. The IR drop at 1.25 times counts each macro at its
stated figure scaled to 1 GHz, or at its simulated power where that is higher
(*Jorunna-QPS Specification*, Speed grade).

The clock skew
--------------

Of the 60.6 ps of ``clk`` skew at SS, the early end is the input-port registers: the
completion input data (``u_cpl.g_input_data``), the descriptor entry (``u_intake.db_entry``)
and the AXI input words of the register block, whose clock gates take the clock one tree
level higher so that their inputs meet hold without delay cells. They arrive from 227.5 ps
on. The late end is the grant FIFO entries, behind their own gates, up to 288.1 ps. The other
13,247 registers span 35.0 ps (253.2 to 288.2 ps). The tree is therefore balanced to the
registers but for the port registers that are clocked early on purpose, and release 1.3.1's
README, which put the skew down to gated registers alone, was wrong about the early end. The
tree was left as it is.

What went unchecked or stays open
---------------------------------

- The scan-input hold cells rose from 1,902 to 2,310.
- The grant ready inputs keep the least margin, and their count registers are clocked
  early by the raised pointer gate.
