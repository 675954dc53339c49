Release 1.5 from a clean clone
==============================

Run 28 cloned commit 2749c39 into a clean folder with an empty build folder
(``/var/cache/jorunna/r28_build``) and ran ``make signoff``. The make rebuilt release 1.5
from the sources to GDS and the hand-off views, release 1.4.1 beside it for the frozen
check, and the trial metal revision on a copy of the routed layout. It then ran the
block's sign-off, the project's checks, the trial's sign-off and the trial's checks.

The make took 50 minutes at eight threads and exited with 0. The block's sign-off ended in
**SIGNOFF PASS**, with ``record`` comparing every figure with ``runs/signoff.csv``; every
project check passed, ``liberty_check`` and the REVISION read from the final netlist
included; the trial's sign-off ended in SIGNOFF PASS with its own ``record`` compared; and
the trial's checks passed::

  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults
  liberty_check: PASS
  fpcheck: 35 checks, 0 failed
  SIGNOFF PASS jorunna_qps-eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  gds_layers: 10 layers differ once merged: M2 drawing, V1 drawing, V2 drawing, M3 drawing,
    V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing
  gds_layers: PASS only metal and via layers differ
  eco metal checks: 0 failed

The runs with ``--record`` and ``--release`` followed on the same build folder, each with
its own ``--out``:

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Run
     - Time
     - Verdict
   * - block, ``--record``
     - 20 min
     - SIGNOFF PASS, 30 passed; ``record`` wrote 19 figures
   * - trial, ``--record --only bench,size,placement,routing,power,slack,constrained,exceptions,goals``
     - 13 min
     - SIGNOFF FAIL, as expected: ``goals`` has no ``cells_added``, ``cells_removed``,
       ``cells_moved``, ``cells_resized`` or ``nets_rerouted``, which only ``frozen``
       measures; every check run passed; ``record`` wrote 19 figures
   * - block, ``--release``
     - 20 min
     - SIGNOFF PASS, 31 passed; not applicable: antenna, levels, faults

After both ``--record`` runs ``git status`` showed the clone clean, so ``runs/signoff.csv``
holds byte for byte the rows that runs 26 and 27 wrote, for the block and for the trial.

The ``--release`` run's checks, in the order they ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 32 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  structure    7 of 7 items passed, 48 s
  PASS  grid         7 of 7 items passed, 54 s
  PASS  design       14 of 14 items passed, 101 s
  PASS  frozen       4 of 4 items passed, 136 s
  PASS  parasitics   3 of 3 items passed, 152 s
  PASS  electrical   19 of 19 items passed, 152 s
  PASS  slack        54 of 54 items passed, 168 s
  PASS  crossings    5 of 5 items passed, 168 s
  PASS  corners      14 of 14 items passed, 175 s
  PASS  equiv        6 of 6 items passed, 176 s
  PASS  lvs          7 of 7 items passed, 275 s
  PASS  rtl          6 of 6 items passed, 450 s
  PASS  bench        16 of 16 items passed, 519 s
  PASS  gatesim      24 of 24 items passed, 716 s
  PASS  routing      6 of 6 items passed, 726 s
  PASS  coverage     3 of 3 items passed, 728 s
  PASS  macros       23 of 23 items passed, 764 s
  PASS  power        4 of 4 items passed, 893 s
  PASS  drc          3 of 3 items passed, 983 s
  PASS  mutants      2 of 2 items passed, 1042 s
  PASS  ir           2 of 2 items passed, 1048 s
  PASS  exceptions   3 of 3 items passed, 1212 s
  PASS  clocks       24 of 24 items passed, 1213 s
  PASS  constrained  26 of 26 items passed, 1213 s
  PASS  sdc          30 of 30 items passed, 1214 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS jorunna_qps: 31 passed; not applicable: antenna, levels, faults

The layout
----------

============================ =========================== =====================================
View                         SHA-256, first digits       Same as
============================ =========================== =====================================
release 1.5 DEF              89be507a652cb95e            run 26, byte for byte
release 1.5 GDS              b4e74a9e03763c6e
release 1.5 netlist          5aef71e723462aaf
release 1.5 LEF              8ed83db61664c45e            release 1.4.1
release 1.4.1 DEF, rebuilt   90c2a0b3698e7a40            runs 24 and 25
trial metal revision DEF     50385904eef2b04b
trial metal revision GDS     8c4b8904bfeb24ba
============================ =========================== =====================================

Placement put the metal revision cells where run 26 put them, 0.1 to 0.4 um from the
middle of the register block's registers, and the trial's stage moved the four bits' nets
to the tie-high cells with 171,627 cells kept, none added, removed, moved or resized, and
0 router violations. The trial's ``frozen`` check measured 0 cells added, removed, moved or
resized and 4 nets rerouted. The committed pin order and spare map are the build's (the
sign-off's ``rebuilt``, 2 of 2).

Figures
-------

The ``--release`` run's figures equal run 26's:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 28
   * - Setup slack ``func``, SS / TT / FF
     - +40.5 / +124.5 / +168.0 ps
   * - Hold slack ``func``, SS / TT / FF
     - +17.0 / +11.7 / +7.4 ps
   * - Logic power, total
     - 7.629 mW, 36.80 mW
   * - IR drop at the workload
     - 1.59%
   * - Placed cells, registers
     - 50,418, 13,926
   * - Wire length, vias
     - 494,338 um, 595,317
   * - Clock skew (sign-off), port skew
     - 62.3 ps, 38.5 ps
   * - Mutants caught, all and control
     - 93.3%, 100%
   * - Coverage, lines and branches
     - 99.5%, 99.8%
   * - Excepted endpoints, exceptions
     - 36, 7
   * - Cycles per descriptor, per grant; completion to next grant
     - 4.034, 4.030; 10

The worst paths are run 26's::

  setup SS  0.0405  cpl5_data[5] (input port)    -> u_cpl.input_stale[5]$_DFF_P_
  hold FF   0.0074  u_qm.desc_data[96]$_DFF_P_   -> u_qm.g_pool[3].u_bank.u_macro

The simulator read ``REVISION`` from release 1.5's final netlist as 0x00000100 and from
the trial's netlist as 0x0000010F (``+test=revision``, each ``BENCH PASS``), in the first
cycle after each reset alone and while the core was in reset.

Earlier releases
----------------

In another clone of 2749c39, with a build folder of its own, ``make release-<release>``
rebuilt each earlier release from its commit byte for byte, while the sign-off runs above
went on:

=========== ========= =========================== ========
Release     Commit    DEF (SHA-256, first digits) Time
=========== ========= =========================== ========
1.0         2422842   a781b597a25c1393            5 min
1.1         90f7393   fd0b61a46faf9e6a            5 min
1.2         8e29998   df0eb289f83e477d            7 min
1.3.1       3e72bb2   69ad873a13f94dbd            4 min
1.4         72dbdb0   6ce38d0693a74434            5 min
1.4.1       2623ee1   90c2a0b3698e7a40            in ``make signoff``
=========== ========= =========================== ========

Unit equivalence
----------------

``make unit-equiv`` in the release clone, four units at a time, proved each unit of
commit 2749c39 equal to release 1.4.1's (commit 2623ee1) in 21 minutes. The induction
step proves each unit; the bounded check from reset ran beside it, within its budget of
1,200 s::

  unit            step               bounded check from reset      matched registers  left out
  qps_intake      2543 pairs, 2 s    13 cycles in 1,200 s          21                 -
  qps_queue_mgr   2233 pairs, 5 s    20 cycles                     63                 -
  qps_scheduler   3953 pairs, 530 s  20 cycles                     163                -
  qps_completion  2888 pairs, 5 s    10 cycles in 1,200 s          112                -
  qps_grant_port  1848 pairs, 2 s    20 cycles                     12                 -
  qps_csr         661 pairs, 1 s     20 cycles                     43                 word 17 (0x44) on
                                                                                      reads and writes
  unit-equiv: 0 of 6 units not proved

The register block's proof leaves out the reads and writes of word 17, the new
``REVISION`` word, so it says nothing of that word; the testbench's ``revision`` run and
its sixteen mutants test that word instead.

CI
--

``.ci/run`` on a clean clone of 2749c39, with an empty ``HOME``, took 9 minutes and
printed ``ci: 10 passed`` and ``ci: 0 failed``, beside the first ten minutes of the
make.

Unchecked
---------

- The trial's netlist was not run through the scan, BIST and four-state simulations, and
  no timing models or other hand-off views were written for it, since it is not handed off.
- The Liberty models were not compared with run 26's, whose build folder no longer
  exists; ``liberty_check`` passed on them in this run.
- Nothing checks that the base field in the RTL changes with the base layers (review row
  RV-6): a later release that changes the base layers must set it by hand.
- DRC ran only on the windows that the sign-off chooses.
- Mutants 21 and 29 survive, as in run 26.
