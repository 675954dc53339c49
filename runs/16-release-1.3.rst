Release 1.3
===========

Run 16 built release 1.3 from a clean clone of commit e699b22, with ``build`` a link to
an empty folder, and signed it off. ``make signoff`` took 41 minutes. It rebuilt the
layout of run 15 from the sources and release 1.2 from its commit beside it, and ended
with one failed check, ``mutants``, because that configuration had no bench beside the
locked one. The clone was then moved to commit 5f58460, which adds the two benches of
this run and changes no input of the layout. ``make signoff`` rebuilt nothing there and
ran the sign-off and the project's own checks again.

Rebuild
-------

======================== =========================== =======================================
Layout                   DEF (SHA-256, first digits) Same as
======================== =========================== =======================================
release 1.1              fd0b61a46faf9e6a            runs 10, 11 and 13
release 1.2              df0eb289f83e477d            runs 12 and 13
release 1.3              69ad873a13f94dbd            run 15 in every sign-off figure and in
                                                     the committed pin order and spare map
======================== =========================== =======================================

Run 15's files were not kept, so release 1.3 is compared with it through the figures:
every figure of the sign-off's report equals run 15's, and the ``rebuilt`` check found
the committed pin order and spare map equal to the ones just built.

Fold-in of release 1.2
----------------------

The head's ``rtl/`` at commit 8d0525e, where release 1.2's RTL patch was folded in, is
byte for byte release 1.2's RTL with that patch applied (``diff -r``). Its synthesized
netlist was also proved equal to the patched copy by the equivalence checker, with
``scan_en`` held at 0:

::

  Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one),
  assuming inputs held at constants: scan_en=0

Benches beside the locked testbench
-----------------------------------

Run 15 left five mutants that the locked testbench does not catch. Two benches now run
beside it in the sign-off's mutant and coverage checks (``[[extra_bench]]`` in
``signoff/jorunna_qps.toml``). Both use the block's ports alone.

- ``tests/wait_lists_tb.sv`` stalls each engine in turn, then pairs of engines, so that
  every port's wait list fills and drains, and checks each grant's port, order and data
  and the counters after each phase.
- ``tests/completion_tags_tb.sv`` holds all 256 tags, builds a backlog in the completion
  queue, and for every tag presents the completion and a duplicate of it while the
  first is still queued. The duplicate must be dropped (*Jorunna-QPS Interface*,
  Completing each grant once).

``make extra-bench-mutants`` runs both on ten mutant copies of the RTL, among them those
of run 15 and three that each stop one tag's pending bit, and each bench fails on all of
its mutants. The sign-off's draw is the same as in run 15:

======== ================================================ ==================================
Mutant   Change                                           Caught by
======== ================================================ ==================================
17       pass-map group 3's gate opens on group 2's tags  ``completion_tags_tb``
21       bit 23 of the completion queue pair's older      nothing: no output reads the bit
         entry stuck at 1
22       port 4's wait list pops on port 0's return       ``wait_lists_tb``
24       tag 18's pending bit is never set                ``completion_tags_tb``
29       bit 35 of the bypassed schedule word stuck at 1  nothing: a spare bit that no
                                                          output reads
======== ================================================ ==================================

The sign-off caught 28 of the 30 (93.3%) and 17 of the 20 in control logic (85%). By the
locked testbench alone, which is what binds at a release, the figures stay 83.3% and
85%. Control mutants 92 (bit 4 of port 0's wait count), 96 and 103 (pass-map bits of one
tag) survive, within the bar of 70%. The sign-off replaces a mutant that a proof shows to
change no output, but the proofs of 21 and 29 ran out of time. Each proof runs under a
limit of 20 s of CPU, and ``patience = 12`` left that limit as it was:

::

  prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof21.blif; ... dprove ...'

Sign-off
--------

On commit 5f58460 the whole sign-off passed, with ``frozen`` judged against release 1.2's
rebuilt layout and the logic power goal met:

::

  PASS  frozen       4 of 4 items passed, 321 s
  PASS  mutants      2 of 2 items passed, 1058 s
        note: all: 83.3% by the design's own bench alone, which is what binds at a release
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults

The run with ``--record`` passed as well and wrote the same 19 figures to
``runs/signoff.csv``, which therefore did not change. The run with ``--release`` failed
on ``mutants`` alone, because at a release only the locked testbench counts:

::

  FAIL  mutants      1 of 2 items passed, 1014 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL jorunna_qps (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

Release 1.3 is therefore signed off by ``make signoff`` and not by ``--release``. The
locked testbench and the draw may not change, and the two mutants that survive every
bench change, by reading of the RTL, no output, so this stays open.

The project's own checks passed on the same layout:

::

  SCAN PASS: 16 chains, 13926 flops
  BIST PASS: all nine macros
  XPROP PASS: 16 control outputs known in all 2531 cycles checked
  COUNTER PASS: 131 checks on four error counters and three traffic counters
  layout_figures: SLVT share 1.83 % of 49914 cells, limit 28 %
  ir_report: VDD solved in 48 s, 49923 pins, worst 10.85 mV at port_buffer6770 (216.8370, 124.4700)
  ir_report: VSS solved in 74 s, 49923 pins, worst 9.28 mV at macro_clock4580 (215.3520, 124.7400)
  hold_cells: 2,511 hold cells, 609 of them off the scan inputs
  fpcheck: 28 checks, 0 failed
  spare check: PASS (0 faults)
  floorplan_compare: PASS: outline, rows, macro places and power grid are those of the reference

The four-state and counter benches ran on the RTL and on the final netlist, and the make
ended with status 0 after 21 minutes.

Every figure is run 15's, so ``runs/15-power-recovery.rst`` gives the comparison of
release 1.2 with release 1.3.

What failed on the way
----------------------

- The first completion bench tried tags 16 and 48 only. It caught group-wide mutants of
  the pending map but not the drawn mutant 24, which stops one tag's bit. The bench now
  runs the case for every tag.
- The sign-off's simulator build rejected a ``fork`` ... ``join`` in that bench
  (``'__Vfork_1__sync' was not declared``), though a plain build of it ran. The bench now
  starts its setup processes from ``initial`` blocks.
- ``make signoff`` on e699b22 failed ``mutants`` at 83.3%, as run 15 did.

Unchecked
---------

- No proof ties release 1.3 to release 1.2's RTL (run 15). The lockstep gating test
  stands in.
- DRC ran on the sign-off's 140 windows of 700, not on the whole die.
