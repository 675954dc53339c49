Release 1.3 sign-off
====================

Run 17 signed release 1.3 off from a clean clone of commit bf2235b, with ``build`` a
link to an empty folder. Commit bf2235b extends the two benches beside the locked
testbench after run 16, so that the three control mutants left by run 16 are caught.
``make signoff`` took 35 minutes and ended with status 0. It rebuilt release 1.3 from
the sources, release 1.1 from its commit and release 1.2 from release 1.1, each byte
for byte the layout of run 16:

======================== =========================== ===========================
Layout                   DEF (SHA-256, first digits) Same as
======================== =========================== ===========================
release 1.1              fd0b61a46faf9e6a            runs 10, 11, 13 and 16
release 1.2              df0eb289f83e477d            runs 12, 13 and 16
release 1.3              69ad873a13f94dbd            run 16
======================== =========================== ===========================

Sign-off
--------

The whole sign-off passed, with ``frozen`` judged against release 1.2's rebuilt layout:

::

  PASS  frozen       4 of 4 items passed, 277 s
  PASS  coverage     3 of 3 items passed, 283 s
  PASS  mutants      2 of 2 items passed, 947 s
        note: all: 83.3% by the design's own bench alone, which is what binds at a release
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults

Every figure of the report equals run 16's but one: the mutants in control logic are
all caught (20 of 20, against 17 of 20). All 30 mutants of the draw stand as in run 16,
28 caught (93.3%), and 21 and 29 survive. Coverage is 99.5% of lines and 99.8% of
branches with the two benches, 99.3% and 99.5% by the locked testbench alone.

======== ================================================ ==================================
Mutant   Change                                           Caught by, from bf2235b
======== ================================================ ==================================
92       bit 4 of port 0's wait count stuck at 0          ``wait_lists_tb``: each port's
                                                          list now reaches 129 connections
96       tag 182's pass bit written by every result of    ``completion_tags_tb``: a forged
         its group                                        completion of the next case's tag
                                                          comes before each duplicate
103      tag 32's pass bit never written                  ``completion_tags_tb``: a dropped
                                                          completion of the same tag comes
                                                          before each holder's completion
======== ================================================ ==================================

Mutant 103 had passed because the sign-off starts every register at a random value, and
the unwritten bit began at 1, which drops every duplicate as the bench expected. A
completion that fails its checks ahead of the holder's now shows it, because the
holder's completion must then be credited. ``make extra-bench-mutants`` catches 16 of 16
mutant copies, among them six for these three.

The run with ``--record`` passed and wrote the same 19 figures to ``runs/signoff.csv``,
which did not change. The run with ``--release`` failed on ``mutants`` alone, because at
a release only the locked testbench counts, and it catches 25 of the 30 (the control
draw passes at 85%):

::

  FAIL  mutants      1 of 2 items passed, 988 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL jorunna_qps (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

Release 1.3 is therefore signed off by ``make signoff`` and not by ``--release``
(``runs/16-release-1.3.rst`` gives the reason).

The project's own checks passed on the same layout:

::

  SCAN PASS: 16 chains, 13926 flops
  BIST PASS: all nine macros
  XPROP PASS: 16 control outputs known in all 2531 cycles checked
  COUNTER PASS: 131 checks on four error counters and three traffic counters
  layout_figures: SLVT share 1.83 % of 49914 cells, limit 28 %
  ir_report: VDD solved in 48 s, 49923 pins, worst 10.85 mV at port_buffer6770 (216.8370, 124.4700)
  ir_report: VSS solved in 91 s, 49923 pins, worst 9.28 mV at macro_clock4580 (215.3520, 124.7400)
  hold_cells: 2,511 hold cells, 609 of them off the scan inputs
  fpcheck: 28 checks, 0 failed
  spare check: PASS (0 faults)
  floorplan_compare: PASS: outline, rows, macro places and power grid are those of the reference

Unchecked
---------

- No proof ties release 1.3 to release 1.2's RTL (run 15). The lockstep gating test
  stands in.
- DRC ran on the sign-off's 140 windows of 700, not on the whole die.
