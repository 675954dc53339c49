Closure layout and whole sign-off
=================================

The flow of commit d036816 was run from the frozen netlist to GDS (``make final
BUILD=/var/cache/jorunna/b10 THREADS=8``) and the whole sign-off was run on it with
``--record`` (``signoff run signoff/jorunna_qps.toml -D build=... --record``). The
clock tree stage took 9 minutes, routing 4, the ECO and the final stage 2. The sign-off
took 31 minutes and printed ``SIGNOFF PASS jorunna_qps: 28 passed``. Its figures are
now in ``runs/signoff.csv`` (commit 2422842). They moved from run 5 because the
layout changed, as the table shows, and because the BIST select held in ``mbist`` is
one more exception.

Before and after
----------------

Run 5 judged the layout of run 4. Slack is the worst of each mode at each corner.
Power and IR drop rest on the macros' typical-only views and are estimates.

======================================== ======================== ===========================
Figure                                   Run 5                    Run 8
======================================== ======================== ===========================
instances at sign-off, macros included   60,703                   52,286
hold cells on scan inputs                8,957                    1,945
hold cells on functional paths           2,078                    991
clock tree cells                         746                      780
setup and slew repair cells              162                      520
port buffers                             391                      521
scan output inverters                    0                        3
cells removed by repair                  190                      1,062
cell area                                9,612.8 um2              8,907.3 um2
setup, ``func`` and ``mbist``, SS/TT/FF  +87.8/+210.2/+275.6 ps   +73.7/+201.6/+270.9 ps
setup, ``shift``, SS/TT/FF               +5,389/+5,470/+5,514 ps  +5,377/+5,461/+5,509 ps
hold, every mode, SS/TT/FF               +29.2/+17.5/+8.3 ps      +20.7/+10.0/+4.0 ps
TNS, every mode and corner               0                        0
clock skew, port skew, clock slew        26.8, 9.2, 26.0 ps       32.9, 15.6, 24.2 ps
power on the workload (macros)           36.69 (25.50) mW         36.70 (25.50) mW
IR drop at the workload's power          10.97 mV, 1.57%          9.99 mV, 1.43%
IR drop at 1.25 times, VDD and VSS (own) 2.14%, 1.83%             1.76%, 1.60%
wire length                              489,712 um               501,967 um
router violations, DRC markers, LVS      0, 0, pass               0, 0, pass
SLVT share                               2.0%                     1.23%
======================================== ======================== ===========================

The cell counts come from ``checks/added_cells.py`` on the placed and final DEF. The
hold repair now pads only the ends that miss, so more ends sit near its margin and
the worst hold slack fell from +8.3 to +4.0 ps at FF; the ECO keeps every end at
10 ps or more as the router's timer reads it. The worst setup path moved from a grant
port's ready input to the scheduler's bypass, 14 ps lower. Wire length grew 2.5%, because
the chains now run leaf by leaf inside each band instead of straight along it.

Worst paths
-----------

Setup at SS, ``func`` (+73.7 ps) and ``mbist`` (the same path):

::

  Startpoint: u_sched.read_conn[2]$_DFFE_PP_    Endpoint: u_sched.write_word[2][13]$_DFFE_PP_
     0.2633 ^ u_sched.read_conn[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
     0.3159 v u_sched.read_conn[2]$_DFFE_PP_/QN
     0.4001 ^ rebuffer4143/Y (BUFx6f_ASAP7_75t_L)      fan-out 31, after two more buffers
     0.7089 v _047451_/Y (OR3x4_ASAP7_75t_SL)          fan-out 12
     0.9872 ^ _057258_/Y (OR2x4_ASAP7_75t_L)           fan-out 13
     1.2958 v _057690_/Y (AO32x1_ASAP7_75t_R)
     1.2959 v u_sched.write_word[2][13]$_DFFE_PP_/D    data arrival
     1.3695   data required (clock 1.4009, uncertainty -0.0353, CRPR +0.0212, setup -0.0173)
     0.0737   slack (MET)

This is the schedule word's one-cycle bypass: the read connection is compared with
the pending writes, the tail register and the pending list, and the newest copy is
muxed into the word that is written back. About 30 cells of logic, most of them
driving wide fan-outs, take 0.98 ns after the clock-to-output. Run 5's worst path was
the grant ready input into its port's count register, which now has +75.0 ps
(``gnt7_ready``). The BIST select held in ``mbist`` does not reach the bypass, so both
modes report it. Next to try: a copy of ``read_conn`` for its widest branch, or SLVT
cells along the path (1.23% of the cells are SLVT, against 28% allowed).

Setup at SS, ``shift`` (+5,377 ps): ``axi_rst_n`` to ``s_axi_bvalid``, the raw reset
that test mode passes to the response valid gate, 263 ps of logic against the 3.0 ns
input and 1.06 ns output budgets in a 10 ns cycle. Nothing to try.

Hold at FF, every mode (+4.0 ps):

::

  cpl1_data[3] input delay 0 at the mean clock arrival   134.2 ps
    port_buffer5025 (BUFx2)                              151.6
    _063375_ (AO32x1, the capture mux)                    173.9
  u_cpl.input_data[27]$_DFFE_PP_/CLK                      155.9
  required 169.9 (uncertainty 8.0, hold 6.0)

A completion input with its minimum delay of 0 at the mean clock arrival reaches its
register, whose clock comes 21.7 ps after the mean, with 4 ps to spare. The input
registers sit at the late end of the tree. The ECO's 10 ps target, as the router
reads it, became 4.0 ps at sign-off. An earlier leaf for the completion input
registers would give the port more hold and setup alike.

Own checks
----------

- Scan shift through all 16 chains: ``SCAN PASS: 16 chains, 13926 flops``.
- Memory BIST on the final netlist: ``BIST PASS: all nine macros``.
- Four-state simulation after reset: ``XPROP PASS: 16 control outputs known`` in the
  RTL and in the netlist.
- Equivalence of the final netlist with the RTL: ``EQUIVALENT (exit 0)``.
- IR drop at 1.25 times: VDD 11.11 mV (1.76%), VSS 10.09 mV (1.60%), bar 3%
  (``doc/ir_report.rst``).
- Clocks: skew 32.5 ps (clk) and 8.9 ps (axi_clk) at SS, the mean insertion delays
  3.2 ps apart.
- Layout figures: 52,286 instances, 4.6% over the planned 50,000; utilization 47.8% of
  the L; SLVT 1.23%.
- Floorplan check: 28 checks, 0 failed.

Mutants: 27 of 30 caught over all modules (90%) and 19 of 20 in control logic (95%),
with the directed cases ``queued_completion_next_free_tag`` and
``limit_hold_fourth_in_flight``. Four survive. ``qps_completion.v:364`` (a status bit
that is stored and never read), ``qps_scheduler.v:365`` (a spare bit of the schedule
word) and ``qps_completion.v:487`` (in-flight bits that are never read) change no
output by reading. ``qps_intake.v:133`` (``move_pair`` stuck at 0) cannot be reached:
``make formal`` proves by induction that ``move_pair`` is never 1, because the queue
manager takes no enqueue in the cycle after a take.

What failed on the way
----------------------

The layout before this one (``BUILD=/var/cache/jorunna/b9``, commit 3efd78f) passed
sign-off's slack check, but the scan shift simulation failed on it:

::

  scan: chain 10:   904 flops on clk, output inverted
  ERROR: chain 10: 904 scan flops with QN only should give a true output
  SCAN FAIL: 4 errors

In four chains the scan output's pin had been moved from behind a shared inverter to
the new last flop's QN, which inverted the output. An inverter now restores the
polarity where that happens (commit d036816); three chains need one.
