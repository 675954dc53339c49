Release 1.7
===========

Run 38 ran ``make signoff`` on a clean clone of release 1.7's commit 7c6c2e0, with an empty
build folder and an empty ``HOME`` (``/var/cache/jorunna/clean38``). The layout equals run 37's
byte for byte::

  final DEF  a36ad81198f4995b   GDS  c4e320152f313ec4   netlist  b57b7e80b398e182
  LEF        1bda329cac17a7ee   (release 1.6's)
  trial DEF  7692717a87096cb4   trial GDS  4109bf27ea084f50
  release 1.6 rebuilt: DEF 4d70e34810be83fd, GDS b7d57a705aa27880

The block's sign-off passed every check and matched the rows that run 37 recorded, with the
same figures (setup +29.2 / +111.2 / +156.6 ps, hold +8.6 ps at FF, logic power 7.940 mW,
IR 1.15%, mutants 90.0%)::

  PASS  frozen       4 of 4 items passed
  PASS  mutants      2 of 2 items passed, 1778 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS jorunna_qps: 30 passed; not applicable: lock, antenna, levels, faults

``lock`` has nothing to compare in a clone outside the project's workspace, as in CI.

The project's checks on the head passed: ``sim-checks`` (scan, BIST, four-state on the RTL and
the netlist), ``counter-sim-rtl``, ``counter-sim-netlist``, ``figures``, ``fpcheck`` (35
checks), ``spare_check``, ``floorplan_compare``, ``pin_order_compare``, ``liberty_check``,
``revision-sim-netlist`` and ``base_revision_check`` (base 3 against release 1.6's 2, metal 0,
560 s).

The trial metal revision's sign-off also ended in SIGNOFF PASS with ``record`` 21 of 21, and
``eco-metal-checks`` passed (its GDS differs from the head's only on M1, M2, M3, V1 and V2).
``make signoff`` exited 0 in 104 minutes, longer than release 1.6's 50 because continuous
integration ran beside it for its first ten.

Continuous integration (``.ci/run`` on a clean clone of 7c6c2e0 with an empty ``HOME``) passed
11 steps with none failed, in 621 s, while the clean build ran beside it.

Not run: ``signoff run --release``. The sign-offs had nothing open, and the release bars were
stopped at their start for lack of time.
