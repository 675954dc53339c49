Release 1.3.1
=============

Run 18 signed release 1.3.1 off from a clean clone of commit 3e72bb2, with ``build`` a
link to an empty folder. Release 1.3.1 is release 1.3's layout with the wait list and
completion tag tests moved into the testbench, Liberty models of every mode, and a
proof of release 1.3's RTL against release 1.2's. ``make signoff`` took 37 minutes and
ended with status 0. The runs with ``--record`` and ``--release`` followed on the same
build folder, and all three passed.

The layout
----------

The RTL, constraints and layout scripts are those of release 1.3. ``make signoff``
rebuilt the layout from the sources, and release 1.1 and 1.2 from their commits:

======================== =========================== ===========================
Layout                   DEF (SHA-256, first digits) Same as
======================== =========================== ===========================
release 1.1              fd0b61a46faf9e6a            runs 10, 11, 13, 16 and 17
release 1.2              df0eb289f83e477d            runs 12, 13, 16 and 17
release 1.3 and 1.3.1    69ad873a13f94dbd            runs 16 and 17
======================== =========================== ===========================

The first attempt of this run, at commit 2ee6851, was stopped after the final stage,
because its GDS differed from run 17's although the DEF was the same. The GDS writer
put the time of writing into the library header and into each of the 275 structure
headers, so no two builds of release 1.3 have given the same file. Commit 3e72bb2
writes the GDS without those dates, which changes no other byte. ``make gds_compare``
compares two GDS files record by record:

::

  gds_compare: r17_build/final/jorunna_qps.gds against r18_build/final/jorunna_qps.gds
  gds_compare: 9463914 records equal, 276 of them only after their dates are set aside
  gds_compare: PASS
  gds_compare: dev_build/final/jorunna_qps.gds against r18_build/final/jorunna_qps.gds
  gds_compare: 9463914 records equal, byte for byte
  gds_compare: PASS

The first comparison is against release 1.3's GDS of run 17, the second against a build
of commit 3e72bb2 in another folder (SHA-256 850d056e4f97b8af for both). Without
``GDS_DATES=1`` the check fails on release 1.3's GDS at its library header. It also
failed on a copy with one flipped byte (a record of 264 bytes read as 8) and on a copy
cut short. The netlist, SPEF, LEF, mode SDC files, pin order and spare map of the hand-off
equal run 17's byte for byte.

The testbench
-------------

The wait list and completion tag tests are now the testbench's runs ``wait_lists`` and
``completion_tags``, in place of the two benches beside it. The ten earlier runs are
unchanged. ``git diff bf2235b -- tb/`` adds 756 lines and changes one, the list of known
tests, which names the two new ones::

  -      "workload", "latency", "reset_core", "reset_axi", "errors", "fairness", "bist", "directed", "backlog", "stall": ;
  +      "workload", "latency", "reset_core", "reset_axi", "errors", "fairness", "bist", "directed", "backlog", "stall",
  +      "wait_lists", "completion_tags": ;

The new runs use the testbench's own host, engines and reference model, which also
checks every grant they make. Their stalls, connection sets, long lists of 136
connections a port, forged, held and duplicate completions of all 256 tags, and the
register reads after each step are those of the two benches. Completions return one a
port every 8 cycles instead of 9, and descriptors and completion status carry random
bits, because the testbench's engines work that way.

Each run's time in the sign-off's bench check (Verilator, wall time):

================= ======= ======= ================= ======= =======
Run               Cycles  Time    Run               Cycles  Time
================= ======= ======= ================= ======= =======
workload          16 us   0.213 s bist              145 us  1.492 s
latency           4 us    0.056 s directed          79 us   0.682 s
reset_core        14 us   0.144 s backlog           18 us   0.134 s
reset_axi         9 us    0.085 s stall             18 us   0.167 s
errors            42 us   0.560 s wait_lists        57 us   0.572 s
fairness          7 us    0.076 s completion_tags   20 us   0.337 s
================= ======= ======= ================= ======= =======

The twelve runs took 4.5 s together (``rtl_simulation_s`` 4.416), against the 40 s that
the sign-off allows. ``wait_lists`` runs 48,670 cycles with 1,856 grants and
``completion_tags`` 17,090 cycles with 768. Every run passed on the synthesized and the
final netlist from the three random starts and from all ones (``gatesim``, 24 of 24).

Sign-off
--------

::

  PASS  bench        16 of 16 items passed, 838 s
  PASS  coverage     3 of 3 items passed, 866 s
  PASS  gatesim      24 of 24 items passed, 966 s
  PASS  mutants      2 of 2 items passed, 1154 s
        note: survivor 21 (all): rtl/qps_completion.v:427: u_cpl.pair_old_first[23] stuck at 1
        note: survivor 29 (all): rtl/qps_scheduler.v:380: bit 35 of 'live_word | ...' stuck at 1
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults

With no bench beside it, every mutant figure is the testbench's own:

===================== ============================= =============================
Figure                Release 1.3 (run 17)          Release 1.3.1 (run 18)
===================== ============================= =============================
Mutants, all          25 of 30 (83.3%) alone,       28 of 30 (93.3%)
                      28 with two benches
Mutants, control      17 of 20 (85%) alone,         20 of 20 (100%)
                      20 with two benches
Lines                 99.3% alone                   99.5% (1,206 of 1,212)
Branches              99.5% alone                   99.8% (626 of 627)
===================== ============================= =============================

``wait_lists`` catches mutants 22 and 92, and ``completion_tags`` catches 17, 24, 96 and
103. Mutants 21 and 29 survive. They set bit 23 of a completion FIFO pair entry and bit
35 of the schedule word, which no output reads, and the sign-off's proof of that does
not finish. ``make bench-runs-mutants`` runs both new tests on 16 mutant copies of the
RTL and catches all 16, in CI.

Every other figure equals run 17's: setup slack +68.9 / +200.1 / +269.8 ps in func at SS,
TT and FF, +5,372.8 ps in shift, hold +16.2 / +13.6 / +6.7 ps, logic power 6.720 mW,
IR 1.37%, die area 68,410 um2.

The run with ``--record`` wrote the same figures to ``runs/signoff.csv``, which did not
change. The run with ``--release`` passed:

::

  PASS  frozen       4 of 4 items passed, 222 s
  PASS  mutants      2 of 2 items passed, 971 s
        note: survivor 21 (all): rtl/qps_completion.v:427: u_cpl.pair_old_first[23] stuck at 1
        note: survivor 29 (all): rtl/qps_scheduler.v:380: bit 35 of 'live_word | ...' stuck at 1
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults

The project's own checks passed on the same layout:

::

  SCAN PASS: 16 chains, 13926 flops
  BIST PASS: all nine macros
  XPROP PASS: 16 control outputs known in all 2531 cycles checked
  COUNTER PASS: 131 checks on four error counters and three traffic counters
  layout_figures: SLVT share 1.83 % of 49914 cells, limit 28 %
  ir_report: VDD solved in 34 s, 49923 pins, worst 10.85 mV at port_buffer6770 (216.8370, 124.4700)
  ir_report: VSS solved in 53 s, 49923 pins, worst 9.28 mV at macro_clock4580 (215.3520, 124.7400)
  hold_cells: 2,511 hold cells, 609 of them off the scan inputs
  fpcheck: 28 checks, 0 failed
  spare check: PASS (0 faults)
  floorplan_compare: PASS: outline, rows, macro places and power grid are those of the reference
  liberty_check: PASS

Liberty models
--------------

``make views`` now writes a model of each mode at SS and FF, each in a place-and-route session
of its own. ``make liberty_check``, part of ``make signoff``, times the final database
and SPEF in each mode and corner with a zero delay on each port and compares every
port arc of the model with it:

=================== ======== =============== ================ ======
Model               Figures  Most optimistic Most pessimistic Result
=================== ======== =============== ================ ======
func, SS            6,028    0.56 ps         2.29 ps          pass
func, FF            6,028    0.67 ps         1.23 ps          pass
shift, SS           6,088    0.56 ps         5.14 ps          pass
shift, FF           6,088    0.67 ps         2.73 ps          pass
mbist, SS           6,028    0.56 ps         2.29 ps          pass
mbist, FF           6,028    0.67 ps         1.23 ps          pass
=================== ======== =============== ================ ======

The bounds are 1 ps optimistic and 6 ps pessimistic. The ``mbist`` models equal the
``func`` models, because the BIST has no port of its own. The ``shift`` models add hold
arcs on the raw resets and 14 paths from them to handshake outputs. The ``func`` models
equal release 1.3's but for their library names, and are renamed
``jorunna_qps_func_slow.lib`` and ``jorunna_qps_func_fast.lib``. ``make liberty_check_mutant``
failed the check on each of nine spoiled copies (a changed value, a changed related
pin, the other corner, the other mode, a truncated or missing model or report).

Equivalence with release 1.2
----------------------------

``make unit-equiv`` proved each unit of release 1.3's RTL equal to release 1.2's (commit
8d0525e). A proof copy of ``qps_clock_gate`` lets each flop behind a gate become an
enable flop on the ungated clock on both sides, so that registers pair by name. The
memory wrappers are cut, with their inputs compared and one free read value given to
both sides. Yosys's ``equiv_induct`` proved that every pair equal in two cycles stays
equal in the next, and a SymbiYosys bounded check from equal registers in reset covers
the first cycles. The run on commit c35fad5 in the working tree, four units at a time:

=============== ========= ============== ================== ================== =======
Unit            New gates Register pairs Induction          Bounded check      Result
=============== ========= ============== ================== ================== =======
qps_intake      3         21             2,543 pairs, 2 s   13 cycles, 1,200 s proved
qps_queue_mgr   31        63             1,786 pairs, 37 s  20 cycles          proved
qps_scheduler   48        163            2,734 pairs, 628 s 20 cycles          proved
qps_completion  62        112            1,927 pairs, 28 s  10 cycles, 1,200 s proved
qps_grant_port  1         12             1,848 pairs, 1 s   20 cycles          proved
qps_csr         0         43             665 pairs, 1 s     20 cycles          proved
=============== ========= ============== ================== ================== =======

A bounded check that shows a time stopped at its limit. How far it gets depends on the
machine's load: the same scripts at 3e72bb2 reached 13, 20, 20, 9, 18 and 20 cycles,
and proved every unit too. The induction holds from the third cycle on, so the first
two close the proof. The scripts of 3e72bb2 asked the bounded check for one cycle and
counted a passed check one short, and commit c35fad5 asks for two. With a check of one
cycle the grant port is then undecided, and with two it proves.

``make unit-equiv-mutant`` ties grant FIFO entry 0's gate open in a copy. There the
induction left 262 of 1,848 pairs open and the bounded check found ``gnt_data``
different in cycle 5, so the target passed.

Unchecked
---------

- The equivalence holds with ``scan_en`` at 0 and an ideal gate. The macros, the top
  level (the ``scan_en`` wiring of the new gates) and the gate cell's timing are
  outside it.
- Mutants 21 and 29 survive, as in run 17.
- The Liberty check compares port arcs alone, not the clock arcs, with the same timer
  that writes the models. The delay arcs carry no derate.
- DRC ran on the sign-off's windows, not on the whole die.
