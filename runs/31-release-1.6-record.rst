Release 1.6, first clean sign-off and record
=============================================

Run 31 cloned commit 9d64695 into a clean folder with an empty build folder
(``/var/cache/jorunna/r31_build``) and ran ``make signoff`` with an empty ``HOME``. The make
rebuilt release 1.6 from the sources to GDS and the hand-off views, release 1.5 beside it,
the release's testbench copy and the trial metal revision, and then ran both sign-offs and
every project check. It took 58 minutes and exited with 2, because both ``record`` checks
compared the new layout with release 1.5's rows in ``runs/signoff.csv``::

  SIGNOFF FAIL jorunna_qps (not signed off): 29 passed; failed: record; open: frozen; ...
    fail core_area_um2: 59603, recorded as 67284 (within 1.35e+03)
    fail die_area_um2: 60662, recorded as 68410 (within 1.37e+03)
    fail excepted_endpoints: 24, recorded as 36 (within 0.02)
    fail logic_power_mw: 7.8453, recorded as 7.6287 (within 0.153)
    fail wire_length_um: 5.1824e+05, recorded as 4.9434e+05 (within 9.89e+03)
  SIGNOFF FAIL jorunna_qps-eco_metal (not signed off): 29 passed; failed: record; ...
  eco metal checks: 0 failed

Every other check of both sign-offs passed, the pin order item of ``frozen`` stood open on
its tool row, and every project check passed, among them ``liberty_check`` in all six
models, ``pin_order_compare`` against the rebuilt release 1.5 and::

  base_revision_check: PASS base layers differ and the base field 02 against 01 is above (481 s)
  gds_layers: 4 layers differ once merged: M2 drawing, V1 drawing, V2 drawing, M3 drawing
  gds_layers: PASS only layers among M1, M2, M3, V1, V2 differ (4.3 s)

The check's message predates its metal field rule (commit 3d66328), which ran on run 30's
layout instead.

The layout is run 30's byte for byte. The sign-off then ran with ``--record`` on the same
build folder, for the block (SIGNOFF OPEN, 29 passed, frozen open) and for the trial, and
the rows that they wrote replace release 1.5's in ``runs/signoff.csv``.

=========================== ================= =====================================
View                        SHA-256, first    Note
=========================== ================= =====================================
release 1.6 DEF             4d70e34810be83fd  run 30's, at four and at eight threads
release 1.6 GDS             b7d57a705aa27880
release 1.6 netlist         66d1fa7b7fe64176
release 1.6 LEF             1bda329cac17a7ee  new outline and pin positions
trial metal revision DEF    fe4ee3cbd13b2380
trial metal revision GDS    62ef6cf5aff21de0
release 1.5 DEF, rebuilt    89be507a652cb95e  run 28's
release 1.5 GDS, rebuilt    b4e74a9e03763c6e  run 28's
=========================== ================= =====================================

The trial's stage moved the four nets to the tie-high cells with 146,970 cells kept, none
added, removed, moved or resized, and 0 router violations.

Releases 1.0 to 1.5 were rebuilt on the same day by ``make release-1.0`` to ``make
release-1.5`` in the working tree's build folder, each from its own commit at eight threads,
and each gave its released DEF byte for byte: 1.0 a781b597, 1.1 fd0b61a4, 1.2 df0eb289,
1.3.1 69ad873a, 1.4 6ce38d06, 1.4.1 90c2a0b3 and 1.5 89be507a, in 4 to 9 minutes each.

Unchecked
---------

The figures are those of run 30, which run 32 repeats on the release commit.
