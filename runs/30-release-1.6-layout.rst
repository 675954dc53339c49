Release 1.6 layout and its sign-off
===================================

Run 30 laid release 1.6 out with the two changes that run 29 called for (commits 488f842 and
f3e8a8b): each metal revision pair placed at the pins that its bit drives and the four bits'
nets held to M2 and M3 by the routing stage, and the spare plan's base grid at 23 um. It was
built at four threads (``/var/cache/jorunna/fp2``) and again at eight (``fp3``), the thread
count of ``make signoff``, and both gave the same final DEF, 4d70e34810be83fd. The whole
sign-off ran on the four-thread build with a copy of the configuration whose design file named
a testbench copy with ``EXPECTED_BASE_REVISION`` at 2, because the release's own copy
(``make bench-source``) was not merged yet. The project's checks ran on the eight-thread build.

Metal revision field
--------------------

::

  place: metal revision bit 0 at (111.402, 181.710) um, 0.1 um from its loads, 15.4 um from the register block's middle
  place: metal revision bit 1 at (111.240, 182.250) um, 0.1 um from its loads, 14.7 um from the register block's middle
  place: metal revision bit 2 at (110.484, 183.600) um, 0.1 um from its loads, 12.6 um from the register block's middle
  place: metal revision bit 3 at (110.916, 181.710) um, 0.0 um from its loads, 14.9 um from the register block's middle
  route: 4 metal revision nets held to M2 and M3

The final DEF routes the four nets on M1 to M3 with V1 and V2 alone. The trial metal
revision of this layout moves them to the tie-high cells, and its GDS differs from the
base's on those layers only::

  gds_layers: 10 instances and 5 layers differ
     19/0    M1 drawing              8 shapes  merged    0.0000 um2
     20/0    M2 drawing             18 shapes  merged    0.0159 um2
     21/0    V1 drawing              8 shapes  merged    0.0026 um2
     25/0    V2 drawing              2 shapes  merged    0.0006 um2
     30/0    M3 drawing              4 shapes  merged    0.0006 um2
  gds_layers: PASS only layers among M1, M2, M3, V1, V2 differ (3.7 s)

With ``GDS_LAYERS_ALLOWED="M1 M2"`` the same comparison fails ("layers outside M1, M2 differ:
V1 drawing, V2 drawing, M3 drawing"), as it must. Release 1.5's trial changed M2 to M6 and V1
to V5, so a change of the field now costs five masks (three of them metal with a changed
merged area) in place of ten. The trial's netlist reads 0x0000020F in the revision test.

Congestion
----------

``make congestion_map`` routes the clock tree stage's database globally again with the
routing stage's layers and draws each 2.5 um tile's guide length against its tracks
(``doc/congestion.png``, over the macros with M2 to M4 closed). Its wire length is within 0.3%
of the routing stage's own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at global route
     - Release 1.5 (rebuilt)
     - Run 30
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 616,974 um
     - 643,935 um
   * - Tightest area, share of the die above 100%
     - 115%, 0.3%
     - 123%, 2.1%
   * - Map: worst tile, tiles over 50% of their tracks
     - 90%, 289 of 11,000
     - 120%, 496 of 9,792

The crowded tiles are over the pool banks and in the channel between banks 0 and 1, where the
west leg's pipelines meet the pool and the port band, and along the port band. The port band
(29.35 um of core under the banks) holds its cells at 58.2% of its area against release 1.5's
54.4%, because the placer moves grant FIFO cells into the free rows under the context macros
and into the pool channels. The detailed route ended with 0 violations, so the outline holds.

Sign-off
--------

The sign-off ended with 28 checks passed and three failed: ``record``, because the copied
configuration's name had no rows in ``runs/signoff.csv``; ``rebuilt``, because the committed
pin order and spare map were still release 1.5's (they are this layout's from commit
9d64695); and ``frozen``::

  FAIL  frozen       1 of 2 items passed, 130 s
        fail pin_order: 45 changes: axi_clk (was top edge after the corner, is left edge after
        scan_out[15]), ... clk (was top edge after s_axi_wvalid, is bottom edge after
        gnt3_data[121]), ...

The sign-off names each pin's side by the nearest side of the bounding box. On release 1.5's
L the notch was less than half the box in each direction, so its pins counted as top pins.
Release 1.6's notch, 123.660 of 239.220 um high and 136.080 of 253.584 um wide, is more than
half, and the descriptor pins on its south-facing edge lie nearer the box's bottom than its
top. They would need a box over 247.32 um high, which the limits (at most 60,672 um2, at least
1.05:1) do not allow. ``make pin_order_compare``, which names sides by the L's own edges, finds
every port on its side in release 1.5's order, and the item stands in ``signoff/pending`` as a
tool row.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (run 28)
     - Run 30
   * - Setup ``func`` SS / TT / FF
     - +40.5 / +124.5 / +168.0 ps
     - +28.8 / +109.6 / +153.1 ps
   * - Hold ``func`` SS / TT / FF
     - +17.0 / +11.7 / +7.4 ps
     - +21.0 / +15.2 / +7.6 ps
   * - Logic power, total
     - 7.629 mW, 36.80 mW
     - 7.845 mW, 37.01 mW
   * - IR drop at the workload (sign-off)
     - 1.59%
     - 1.41% (VSS; VDD 1.11%)
   * - IR drop at 1.25 times, VDD, VSS (``make ir_report``)
     - 2.29%, 1.85%
     - 1.64%, 2.12%
   * - Bumps, VDD and VSS
     - 10, 9
     - 8, 8
   * - Utilization of the L's core, SLVT share
     - 47.6%, 4.82%
     - 56.3%, 9.20%
   * - Placed cells (sign-off), spare and tie cells
     - 50,418, 1,674 in 62 clusters
     - 51,216, 1,728 in 64 clusters
   * - Hold cells, on scan inputs
     - 1,505, 643
     - 1,555, 664
   * - Skew of ``clk``, ``axi_clk`` at SS; port skew
     - 66.9, 51.1 ps; 38.5 ps
     - 65.8, 30.9 ps; 36.2 ps
   * - Wire length
     - 494,338 um
     - 518,240 um
   * - Mutants, control; coverage, lines and branches
     - 93.3%, 100%; 99.5%, 99.8%
     - 93.3%, 100%; 99.5%, 99.8%

The worst paths::

  setup SS  +28.8 ps  gnt4_ready (input port) -> g_grant[4].u_port.count[3]$_DFF_P_/D
  hold FF    +7.6 ps  u_intake.g_pair[0].data[33]$_DFF_P_ -> u_intake.u_ingress_ram.u_macro/wd_in[33]
  IR        9.85 mV  clkbuf_leaf_8_clk at (147.96, 103.14) um, VSS

The worst setup path is now a grant port's ready, which drives its credit count directly
within the 325 ps that the port leaves inside the block, and its margin is 8.8 ps over the
goal. Release 1.5's was a completion input. The goal of +20 ps holds at every corner.

The project's checks on the eight-thread build passed: ``fpcheck`` (35 checks, after its
context channel rule was set to a pool channel's width), ``fpcheck-metal-cases``,
``spare_check``, ``floorplan_compare`` (against the power grid stage of the same build),
``pin_order_compare``, ``pin_order_compare_cases``, ``sim-checks``, ``counter-sim-netlist``,
``revision-sim-netlist``, ``liberty_check`` (all six models), ``figures`` and
``eco-metal-checks``.

Base revision check
-------------------

``make base_revision_check_mutant`` laid the head of the merge of the base revision check with
this outline (fd0730a) out again with ``BASE_REVISION`` patched back to 1, in 13 minutes on a
loaded machine, and the check failed on it as it must::

  base_revision_check: FAIL base layers differ and the base field 01 against 01 is not above (313 s)
  base revision 1: PASS the check fails on the head with base 1

On this layout the check passed against the rebuilt release 1.5, and with the trial metal
revision taken as a new release it failed on the metal field (``make
base_revision_check_metal_case``)::

  base_revision_check: PASS base layers differ, the base field 02 against 01 is above and the metal field is 0 (359 s)
  base_revision_check: FAIL base layers differ and the metal field is f, not 0 (348 s)

Unchecked
---------

The trial's own sign-off did not run on this build; it runs in ``make signoff`` (runs 31
and 32). The congestion map is drawn from guide boxes, which overstate a
net's use of a tile, and it counts no track that the power straps take.
