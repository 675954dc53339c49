Whole sign-off with the figures recorded
========================================

After the fixes of run 4 (commits 4da9a6f and 63683b4, and the removal of the mutant
rows from the pending list), the whole sign-off was run again on the same routed
layout (``build/full6``, the flow of commit f75bafc on the RTL frozen at 9ad3e6a)
with ``--record``, which wrote ``runs/signoff.csv``. It took 37 minutes.

Verdict: ``SIGNOFF PASS``, 28 checks passed; frozen, antenna (ASAP7 has no antenna
rules), rebuilt, levels, faults and record were not applicable. The checks' lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 91 s
   PASS  size         2 of 2 items passed, 98 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  bench        14 of 14 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  crossings    5 of 5 items passed, 419 s
   PASS  parasitics   3 of 3 items passed, 562 s
   PASS  electrical   19 of 19 items passed, 565 s
   PASS  gatesim      20 of 20 items passed, 570 s
   PASS  slack        54 of 54 items passed, 581 s
   PASS  corners      14 of 14 items passed, 582 s
   PASS  lvs          7 of 7 items passed, 661 s
   PASS  rtl          6 of 6 items passed, 824 s
   PASS  power        4 of 4 items passed, 1067 s
   PASS  macros       23 of 23 items passed, 1132 s
   PASS  routing      6 of 6 items passed, 1158 s
   PASS  ir           2 of 2 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 1977 s
   PASS  mutants      2 of 2 items passed, 2040 s
   PASS  exceptions   3 of 3 items passed, 2221 s
   PASS  clocks       24 of 24 items passed, 2223 s
   PASS  constrained  26 of 26 items passed, 2223 s
   PASS  sdc          30 of 30 items passed, 2226 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jorunna_qps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of run 4: setup slack +87.8 ps (func and mbist at SS), hold
+8.3 ps (FF), power 36.7 mW, IR drop 1.57%, 0 router violations and 0 DRC markers
outside the stock rules. The bench's figures are 4.034 cycles per descriptor, 4.030
per grant and 10 cycles from a completion to the next grant.

Mutants: 26 of 30 caught over all modules (86.7%) and 17 of 20 in control logic
(85%); three more were proved to change no output and replaced. The survivors, and
why no test catches them yet:

- ``qps_completion.v:364``, bit 23 of the pair buffer stuck at 1: the top bit of the
  completion's status field, which is stored but never read.
- ``qps_scheduler.v:365``, bit 35 of the bypassed schedule word stuck at 1: a spare
  bit, copied between words and decoded nowhere.
- ``qps_completion.v:487``, ``take_now`` stuck at 0 where the producer index is
  written: those bits of the in-flight word are never read.
- ``qps_intake.v:133``, ``move_pair`` stuck at 0: a pair move needs two enqueues two
  cycles apart just as the ingress macro's last word is read, which no run produced.
- ``qps_completion.v:639``, the free-tag offer's compare stuck at 1: it shows only
  when a queued completion for the next free tag is marked in the cycle after a tag
  is taken, which no run produced.
- ``qps_scheduler.v:226``, the limit-access hold's compare inverted: it acts only on
  the fourth grant in flight, which was never occupied while a limit access waited.

By reading, the first three change no output, but the command could not prove that
within its time, so they stand as survivors. The last three need directed cases that
the bench does not have yet.

DRC ran on 140 of the die's 700 windows, as the command draws them; 111,148 markers
lie in the 12 rules that stock blocks break too.
