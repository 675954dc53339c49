Release 1.6 from a clean clone
==============================

Run 32 cloned commit 5c716ca, which holds release 1.6's layout (that of 9d64695) with the
rows that run 31 recorded, into a clean folder with an empty build folder
(``/var/cache/jorunna/r32_build``), and ran ``make signoff`` with an empty ``HOME``. The make
rebuilt release 1.6 from the sources to GDS and the hand-off views, release 1.5 beside it,
the release's testbench copy and the trial metal revision, and ran both sign-offs and every
project check. It took 50 minutes at eight threads and exited with 0::

  SIGNOFF OPEN jorunna_qps (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, faults
  SIGNOFF PASS jorunna_qps-eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  eco metal checks: 0 failed
  make signoff exit 0 after 50 min

The block's only open item is the ``frozen`` pin order, on its tool row in
``signoff/pending`` (run 30 gives the cause): the sign-off names a pin's side by the nearest
side of the bounding box, and release 1.6's notch is more than half the box. ``record``
compared every figure with the rows of run 31 and passed (21 of 21). Release 1.6 is
therefore not signed off, although every check but that one passed.

The block's checks, in the order they ended::

  PASS  rebuilt      2 of 2      PASS  lvs          7 of 7      PASS  routing      6 of 6
  PASS  lock         3 of 3      PASS  rtl          6 of 6      PASS  gatesim     24 of 24
  N/A   antenna                  PASS  bench       16 of 16     PASS  power        4 of 4
  PASS  placement    4 of 4      PASS  coverage     3 of 3      PASS  drc          3 of 3
  PASS  size         2 of 2      PASS  exceptions   3 of 3      PASS  mutants      2 of 2
  PASS  grid         7 of 7      PASS  clocks      24 of 24     PASS  ir           2 of 2
  PASS  structure    7 of 7      PASS  constrained 26 of 26     N/A   levels
  PASS  design      14 of 14     PASS  sdc         30 of 30     PASS  goals        9 of 9
  PASS  equiv        6 of 6      PASS  macros      23 of 23     N/A   faults
  PASS  parasitics   3 of 3      OPEN  frozen       1 of 2      PASS  record      21 of 21
  PASS  electrical  19 of 19     PASS  slack       54 of 54
  PASS  corners     14 of 14     PASS  crossings    5 of 5

The project's checks all passed::

  SCAN PASS: 16 chains, 13926 flops
  BIST PASS: all nine macros
  XPROP PASS: 16 control outputs known in all 2531 cycles checked       (RTL and netlist)
  COUNTER PASS: 131 checks on four error counters and three traffic counters   (RTL and netlist)
  layout_figures: utilization 56.3 % of the L's core; SLVT share 9.20 % of 51216 cells
  hold_cells: 1,555 hold cells, 891 of them off the scan inputs
  fpcheck: 35 checks, 0 failed
  spare check: farthest cluster 252.7 um from the band or the channel, reach 300 um; PASS (0 faults)
  floorplan_compare: PASS: outline, rows, macro places and power grid are those of the reference
  pin_order_compare: PASS: every port on the same side of the L in the same order
  liberty_check: PASS
  revision: 8 metal revision tie cells in build/final/jorunna_qps.v
  BENCH PASS                                 (+test=revision, expecting 0x00000200)
  base_revision_check: PASS base layers differ, the base field 02 against 01 is above and the metal field is 0 (373 s)
  gds_layers: 4 layers differ once merged: M2 drawing, V1 drawing, V2 drawing, M3 drawing
  gds_layers: PASS only layers among M1, M2, M3, V1, V2 differ (3.8 s)

The trial's stage moved the four nets to the tie-high cells with no cell added, removed,
moved or resized, its ``frozen`` check measured 0 cells added, removed, moved or resized
and 4 nets rerouted, and the simulator read 0x0000020F from its netlist.

Every view equals run 31's: DEF 4d70e34810be83fd, GDS b7d57a705aa27880, netlist
66d1fa7b7fe64176, LEF 1bda329cac17a7ee, trial DEF fe4ee3cbd13b2380, trial GDS
62ef6cf5aff21de0, and release 1.5 rebuilt as 89be507a652cb95e.

Record and release
------------------

The block's sign-off then ran twice more on the same build folder, each with its own
``--out``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Run
     - Time
     - Verdict
   * - block, ``--record``
     - 15 min
     - SIGNOFF OPEN, 29 passed, ``frozen`` open; ``git status`` showed the clone clean
       afterwards, so ``runs/signoff.csv`` holds the rows of run 31 byte for byte
   * - block, ``--release``
     - 14 min
     - SIGNOFF FAIL, 30 passed, ``frozen`` failed: the release bars allow no open item,
       and the pin order's tool row is one

The trial was not run again with ``--record``, because its rows from run 31 passed its
``record`` check in this run.

Figures
-------

The figures equal run 30's (*runs/30-release-1.6-layout.rst* gives them against release 1.5):
setup +28.8 / +109.6 / +153.1 ps and hold +21.0 / +15.2 / +7.6 ps in ``func`` at SS / TT /
FF, logic power 7.845 mW of 37.01 mW, IR drop 1.41% at the workload, 51,216 placed cells,
clock skew 64.7 ps and port skew 36.2 ps in the sign-off, 518,241 um of wire, 24 excepted
endpoints under 7 exceptions. The worst paths::

  setup SS  +28.8 ps  gnt4_ready (input port) -> g_grant[4].u_port.count[3]$_DFF_P_/D
  hold FF    +7.6 ps  u_intake.g_pair[0].data[33]$_DFF_P_ -> u_intake.u_ingress_ram.u_macro/wd_in[33]

Congestion, before and after: at global route release 1.5 (rebuilt) had no overflow,
616,974 um of wire and a tightest area of 115% with 0.3% of the die above 100%; release 1.6
has no overflow, 643,935 um and 123% with 2.1% (*runs/30-release-1.6-layout.rst*).

Continuous integration (``.ci/run`` with an empty ``HOME`` on a clean clone of d6e5827, which
differs from 5c716ca in documents only) passed all 11 steps in 295 s, the pin order
comparison on spoiled pins among them.

Unchecked
---------

DRC ran on the 125 windows of 624 that the sign-off chose. The trial netlist was not run
through scan, BIST or four-state simulation. The congestion map is drawn from guide boxes and
counts no track that the power straps take.
