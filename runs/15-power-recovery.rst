Power recovery layout
=====================

Run 15 lays out release 1.3, in which 152 clock gates stand on the banks that run 14
found clocked at every edge (*Jorunna-QPS Specification*, section Power recovery). The
floorplan, power grid, pins and spare plan are release 1.2's. Three layouts were made
at eight threads in the development build, each judged by the sign-off's ``power`` and
``slack`` checks, and the last one was signed off whole with ``--record``. Its RTL,
flow and constraints are those of commit 7c3b52b, and the sign-off configuration that
of 34c1f28.

Layouts
-------

======= ================================================ ========= ======= ======= ==========
Layout  Change                                           Logic mW  Setup   Hold    Hold cells
                                                                   SS, ps  FF, ps  off scan
======= ================================================ ========= ======= ======= ==========
1.2     release 1.2, run 13                              11.200    +70.3   +4.1    991
1       gates in u_cpl, u_intake, the grant pointers     8.790     +12.3   +6.6    -
        and the first 511 flops of u_qm
2       all 152 gates, memories clocked one tree level   6.740     +82.9   +6.8    831
        higher, the BIST select forgotten after use
3       gates of registers on input ports clocked one    6.720     +68.9   +6.7    609
        tree level higher
======= ================================================ ========= ======= ======= ==========

Layout 1 already met the target. Its worst path was an existing grant FIFO gate's enable
from ``gnt5_ready``, at +12.4 ps in the flow's own timing. Layout 2 added the scheduler's
gates and the queue manager's late banks. It also mended two causes of hold cells found
in release 1.2 (row B-7 of run 14):

- 795 of release 1.2's 991 functional hold cells sat before its macros. Each macro was
  clocked with or after the registers that write it, while its inputs need 50 ps of
  hold. The macro clock buffers are now fed one tree level higher.
- The clock stage read the three mode files in one session, and the ``mbist`` file's
  BIST select stayed set when the functional file was read again. The clock stage
  therefore timed no functional path into a macro, and the repairs on the routed
  design had placed the macro hold cells. The constraints now forget the select.

Layout 2 showed a new cause. The doorbell register and the completion input registers
are gated now, so they are clocked after the mean arrival that the port budgets count
from, and 418 hold cells stood on the paths from input ports into registers at FF:

::

  clkbuf_leaf_23_clk/Y         123.9 ps
  u_cpl.g_input_data[2].u_input_data_gate.u_icg/GCLK   147.8
  u_cpl.g_input_data[2].data[5]$_DFF_P_/CLK            165.2   (reference pin 140.3)
  hold5753/Y (HB4xp67)          44.8 ps of delay on cpl2_data[5]

Layout 3 clocks the gates of such registers one tree level higher. Their hold cells
fell from 418 to 173, and the functional hold cells in all from 831 to 609
(``make hold_cells``).

Sign-off
--------

``signoff run signoff/jorunna_qps.toml --record`` on layout 3 passed 29 checks, among them
``frozen`` against release 1.2's rebuilt final DEF (ports, pins, pin order, outline),
``goals`` with ``logic_power_mw`` at 6.7197 mW against the bar of 8.960, ``equiv``,
``rtl``, ``gatesim``, ``slack``, ``clocks``, ``ir``, ``drc`` and ``lvs``. It failed
``mutants``:

::

  FAIL  mutants      1 of 2 items passed, 1766 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Release 1.2's draw was caught at 90%. The changed RTL brings new expressions into the
draw, and five of them survive the locked bench:

======== ================================================ ==================================
Mutant   Change                                           Caught by
======== ================================================ ==================================
17       pass-map group 3's gate opens on group 2's tags  ``make gating-test``: enable
                                                          against release 1.2's, cycle 12665
21       bit 23 of the completion FIFO pair's older       nothing yet
         entry stuck at 1
22       port 4's wait list pops on port 0's return       nothing yet: the bench never uses
                                                          the wait lists of ports 0, 1, 4, 6
24       pending-map group 1 never marks a completion     ``make gating-test``: group 1's
                                                          bits, cycle 12634
29       bit 35 of the bypassed schedule word stuck at 1  ``make gating-test``: the tail word,
                                                          cycle 3153 (a spare bit)
======== ================================================ ==================================

The configuration of run 15 had no bench beside the locked one, whose draw cannot be
changed, so the survivors are answered by tests outside it (run 16). Mutant 29 changes
only a spare bit of the schedule word, which no output reads, but the sign-off's proof
of that did not end in its minute, nor with four times the time (``patience = 4``,
``--only mutants``).

Release 1.2 against release 1.3
-------------------------------

Power is the sign-off's at TT on the workload, IR the project's own report at 1.25
times the power with every macro at its stated figure. Both are estimates. Class and
unit figures are those of ``make power_breakdown``.

================================== ============== ==============
Figure                             Release 1.2    Release 1.3
================================== ============== ==============
Logic power                        11.200 mW      6.720 mW (-40.0%)
Flop clock pins                    5.350 mW       1.877 mW
Flop data                          0.532 mW       0.617 mW
Clock gates                        0.034 mW       0.093 mW
Clock buffers                      1.063 mW       0.879 mW
Net switching (clock nets incl.)   3.601 mW       2.676 mW
Hold and delay cells               0.029 mW       0.010 mW
Other logic                        0.532 mW       0.504 mW
Leakage of the logic               0.059 mW       0.064 mW
u_sched                            2.866 mW       1.574 mW
u_qm                               1.611 mW       0.783 mW
u_cpl                              1.453 mW       0.399 mW
u_intake                           0.510 mW       0.402 mW
grant ports                        0.727 mW       0.629 mW
clock tree                         2.972 mW       2.089 mW
Registers behind a gate            8,848 (63.5%)  12,547 (90.1%)
Register clock edges let through   37.4%          13.1%
Clock gates                        84             236
Clock power (sign-off)             3.008 mW       2.193 mW
Hold cells, on scan inputs / other 1,945 / 991    1,902 / 609
Placed instances (sign-off)        53,870         49,914
Cell area                          9,088 um2      8,730 um2
Setup func, SS / TT / FF           +70.3 / +201.9 / +270.9 ps  +68.9 / +200.1 / +269.8 ps
Setup shift, SS                    +5,376.5 ps    +5,372.8 ps
Hold func, SS / TT / FF            +20.7 / +10.3 / +4.1 ps     +16.2 / +13.6 / +6.7 ps
Hold mbist, FF                     +4.1 ps        +8.8 ps
clk skew, SS / FF                  32.5 / 18.2 ps 65.9 / 36.0 ps
clk mean insertion, SS             263.1 ps       285.6 ps
axi_clk skew, SS                   9.0 ps         37.0 ps
IR at 1.25 times, VDD / VSS        11.11 / 10.09 mV  10.85 / 9.28 mV
Wire length                        503,518 um     482,508 um
SLVT share                         1.20%          1.83%
Cycles per descriptor, per grant   4.034, 4.030   4.034, 4.030
Completion to next grant           10 cycles      10 cycles
Coverage, lines / branches         99.7 / 99.4%   99.3 / 99.5%
Mutants, all / control             90 / 95%       83.3 / 85%
================================== ============== ==============

The gates took 3,699 flops' clock pins off the every-edge clock and, with them, the leaf
nets that reached those pins, which is most of what the clock tree lost. The flop data
class grew because each gated bank now loads without its hold multiplexer, so its data
pins switch with the new value only. The skew of ``clk`` doubled: a register behind a
gate is clocked later than an ungated one by the gate and its own tree, and the tree
builder balances the gates' clock pins rather than the registers behind them. Sign-off
holds every clock check with it, and the port skew is 37.7 ps.

Unchecked and open
------------------

- The locked bench catches 25 of the 30 drawn mutants, below the bar of 26. The lockstep
  gating test catches three of the five survivors, and mutants 21 and 22 have no test
  in this run. Run 16 adds two benches beside the locked one.
- No proof ties release 1.3 to release 1.2's RTL. The equivalence checker ran on the
  synthesized netlist against release 1.2's RTL twice, without and with a named reset,
  and stopped without a verdict both times (no relation between the registers, and then
  its budget of an hour used up). The lockstep gating test stands in.
- The scheduler's pending list, write and join words (about 600 flops) keep their clocks.
- The macro clock buffers fed one level higher left 372 hold cells before the macros
  (macro inputs and the wrappers' logic), against 795, and 173 stay on the paths from
  input ports into registers.
