=============================
Jorunna-QPS Integration Notes
=============================

Jorunna-QPS is a flat hard block, ``jorunna_qps``, laid out on ASAP7 as an
L whose northeast corner is left free for the DMA block's descriptor
cache. The DPU carries four copies, one for each Ethernet port. Each copy
takes descriptors from the DMA block across the notch, sends grants to
eight transport engines and takes their completions along its south edge,
and is configured over AXI4-Lite on the notch's other edge. The ports and
registers are given in *Jorunna-QPS Interface*, and the design in
*Jorunna-QPS Specification*.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Clock
     - Functional
     - Scan shift
     - What the chip must deliver
   * - ``clk``
     - 1 GHz (1.000 ns)
     - 100 MHz
     - core clock
   * - ``axi_clk``
     - 500 MHz (2.000 ns)
     - 100 MHz
     - divided from ``clk`` at its source, rising together with every
       other rising edge of ``clk`` at the block's pins

These are the clocks from release 1.4 on, the 1 GHz grade. Release 1.3.1
and earlier run ``clk`` at 850 MHz (1.176 ns) and ``axi_clk`` at 425 MHz
(2.352 ns).

The block has no synchronizer between the two domains. Paths from one to
the other are timed as synchronous paths, and ``axi_clk`` must keep its
phase to ``clk`` up to the block's pins. The block's constraints close
those paths with the two clocks in phase at the pins, and the Liberty
models have no arc between the two clocks, so timing the chip with the
models cannot check the offset. ``axi_clk`` may reach its pin up to 15 ps
after and 30 ps before ``clk`` (run 37). The register block also counts
core events on the assumption that each ``axi_clk`` edge coincides with a
``clk`` edge.

In scan shift both clocks run at 100 MHz.


Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the register block. Each is
synchronized to its own clock inside the block by two flops, and you can
drive it from an asynchronous source. Hold each reset low for at least
3 cycles of its own clock, which is 3 cycles of ``clk`` for ``rst_n`` and
3 cycles of ``axi_clk`` for ``axi_rst_n``. A shorter pulse can be missed.

The block reacts two edges after it samples a reset. A transfer can
still complete at the first two edges after the reset falls, and is then
lost.
The cycle-by-cycle behaviour is given in *Jorunna-QPS Interface*, section
Resets.

A core reset discards all queued descriptors and all grants in the
block. The engines must be reset with the core, or discard every
completion of a grant made before the reset. A completion of such a grant
can otherwise be credited to a new grant that carries the same tag. The
host must post again the work it had queued.

A reset of ``axi_rst_n`` alone drops any AXI4-Lite access in progress
with no response. Reset the AXI4-Lite master with it, or have the master
treat all outstanding accesses as lost.

In functional use the reset pins need no timing from the chip, because
only a synchronizer's first flop samples them. In ``test_mode`` they act
directly on the logic, without the synchronizers, so the tester controls
reset during scan capture and drives them with the scan pins' budget.


Completion rate
===============

Each engine may present at most one completion in any eight consecutive
``clk`` cycles on its port. The completion ports have no ready, and this
rule, with each grant completed exactly once, is what keeps them from
losing completions. A completion that comes sooner can find its port's
input register full and is then dropped and counted as an overrun.


Port budgets and edges
======================

Budgets count from the mean clock arrival at the block's port registers.
The chip's side of each port must meet the budget outside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 48

   * - Interface
     - Clock
     - Outside the block
     - Edge
   * - Descriptor
     - ``clk``
     - 470 ps in and out
     - notch, south-facing edge
   * - Grant, eight ports
     - ``clk``
     - 640 ps in and out
     - south edge
   * - Completion, eight ports
     - ``clk``
     - 590 ps in
     - south edge
   * - AXI4-Lite
     - ``axi_clk``
     - 1,060 ps in and out
     - notch, west-facing edge
   * - Clocks and resets
     -
     -
     - notch edges, near the inside corner
   * - Test
     - ``clk``, ``axi_clk``
     - 30% of the cycle in and out
     - west edge

Each data and valid port has a register next to its pin. The ready
inputs ``gnt<e>_ready``, ``s_axi_bready`` and ``s_axi_rready`` act on the
output register in the same cycle. The engine's ready path therefore
counts against the 640 ps budget as an input.

The block's timing assumes that each input is driven by a
``BUFx2_ASAP7_75t_L`` and that each output drives 10 fF.

Every output is driven by a ``BUFx4f_ASAP7_75t_L`` within 10 um of its pin,
and that buffer drives the port alone. Logic inside the block that reads an
output's value takes it ahead of the buffer. Every input that the logic
reads meets one buffer near its pin, within 25 um, the farthest being the
descriptor inputs, which stand over the ingress FIFO. Keep each output's
load at or under 15 fF, the limit that the models state. The driver itself
would reach the 320 ps slew limit only near 100 fF at SS.


Pin order
=========

The grant and completion pins, 158 for each engine and 1,264 in all, lie
along the south edge on M5 and M7 in engine order, engine 0 at the west
end and engine 7 at the east end. Each engine's pins take 31.198 um from
release 1.6 on (33.777 um up to release 1.5), with its completion pins after
its grant pins. Place each engine so that
its wires to the block run to its own group of pins.

Every port, with its edge, layer and position in order along each edge,
is listed in *Pin order*, which ``make pin_order`` generates from the
final layout. ``make views`` writes the same list for the layout in your
build, and both fail if the south edge is not in engine order. The LEF
holds the same pins.


Power
=====

The block's grid is fed from 50 um pitch bumps, VDD and VSS in a
checkerboard, only where a whole bump lies over the L. The bumps over the
notch belong to the DMA block. The block uses M1 to M7 for signals and M8
and M9 for its power mesh over the L, so no layer is left for chip signals
over the L. The notch is free on all layers.

The block's static IR drop is held to 3% per rail at 1.25 times the power
of its sustained workload, which is 2.4% at the workload's own power. That
figure covers the block's grid from its bumps down. In the chip, the drop
above the bumps adds to it, so the chip's IR budget must be shared
between the levels and leave the block its 3% at 1.25 times its
workload's power. The block's power and its drop per rail are estimates,
because the macro powers are assumed and the macro views are typical
only. The measured figures are given in the README, and rail by rail in
*IR report*.


Test
====

The block is fully scanned with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. The ``axi_clk`` flops are on chains of their own, so
both clocks must run during shift.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Use
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - Functional and BIST
     - 0
     - 0
     - functional
   * - Scan shift
     - 1
     - 1
     - both at 100 MHz
   * - Scan capture
     - 1
     - 0
     - 100 MHz, as in shift

``scan_en`` is also the test enable of the clock gates, which lets the
gated flops shift. The SRAM macros are not on the chains and are tested
by the memory BIST. The chain lengths of each release are given in
*Jorunna-QPS Releases*.


Memory BIST
===========

The BIST runs March C- on all nine macros at the functional clocks,
through the register block.

1. Write 0 to ``CTRL.intake_enable`` and let the grants and completions
   drain until ``STATUS.core_idle`` is 1.
2. Write 1 to ``BIST_CTRL``. The write returns SLVERR if the core is not
   idle.
3. Wait until ``STATUS.bist_done`` is 1 and ``STATUS.core_ready`` is 1.
4. Read ``STATUS.bist_pass`` and, on a fault, ``BIST_FAIL``, which has one
   bit for each macro.
5. Write 1 to ``CTRL.intake_enable`` to resume traffic.

A March destroys the tables' contents, so the core reinitializes
afterwards with each connection at ``DEFAULT_LIMIT``. Its run time is
given in *Jorunna-QPS Specification*, section Memory BIST, and the
behaviour during resets in *Jorunna-QPS Interface*, section Memory BIST.


Changes from release 1.6
========================

Release 1.7 corrects the completion path and is laid out again on release
1.6's floorplan. Its clocks, ports, port budgets, outline, pin shapes and
positions and bumps are release 1.6's, so the chip's floorplan and the
wires to the block stay as they are. The netlist, GDS, SPEF, Liberty
models and spare map are new.

- Completions. A completion whose tag is free when the block checks it
  for a duplicate no longer holds the tag back, so completions that carry
  free tags (late duplicates, stray or forged completions) cannot stop the
  completion path. In release 1.6 they could, when tags were scarce and
  the completion FIFO backed up, until a core reset. A duplicate that
  waits behind a failing completion is no longer credited to the tag's
  next grant. Engines that complete each grant exactly once see the same
  order, latency and rate as in release 1.6.
- BIST start. A completion presented at the edge that takes a start is
  counted in ``CPL_IGNORED``. Release 1.6 processed it during the March
  and counted it in ``CPL_DROPPED``.
- Register. ``REVISION`` reads 0x00000300: base 3 in bits [15:8] and metal
  0 in bits [3:0]. Release 1.6 reads 0x00000200.
- Metal revisions. The four metal bits' nets are routed on M2 and M3 as in
  release 1.6, so a metal revision of release 1.7 changes only the M1, M2,
  M3, V1 and V2 masks.
- Views. The spare plan places its clusters where the new placement
  leaves room, and gives 1,593 spare and tie cells in 59 clusters
  (``doc/spare_map.csv``), against release 1.6's 1,728 in 64. The mode
  SDC files hold the same budgets, with each port's delays counted from a
  register of the new layout. The LEF is release 1.6's, byte for byte.

The models' figures move with the new layout. At SS in ``func``, against
release 1.6's models, taking each arc's first table point and the larger
of its rise and fall figures (``checks/liberty_compare.py``, 21,074 of
53,806 figures moved by more than 0.5 ps and 1%):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps)
     - Release 1.6
     - Release 1.7
     - Change, arc by arc
   * - Setup of ``gnt<e>_ready``
     - 31.2 to 51.4
     - 16.8 to 35.0
     - -30.2 to -2.3
   * - Clock to grant outputs, late
     - 301.8 to 440.6
     - 319.7 to 454.1
     - -72.5 to +123.1
   * - Clock to ``db_ready``, late
     - 566.6
     - 536.0
     - -30.5
   * - Setup of completion inputs
     - -87.8 to 65.3
     - -98.6 to 45.1
     - -78.2 to +53.9
   * - Setup of descriptor inputs
     - -97.4 to 78.5
     - -100.5 to 82.2
     - -40.1 to +49.1
   * - Clock to AXI4-Lite outputs, late
     - 370.6 to 478.6
     - 358.8 to 491.6
     - -25.4 to +22.9
   * - Setup of ``rst_n``
     - -70.9
     - -0.5
     - +70.4
   * - ``clk`` minimum period
     - 952.1
     - 945.1
     - -7.0

Every arc stays inside its port budget in the block's own sign-off (run
37). Time the chip's side of each port again with the new models.


Changes from release 1.5
========================

Release 1.6 is release 1.5's function laid out again on a smaller L, so
that four copies take less of the DPU. Its clocks, ports, port budgets,
timing modes and the order of the ports along each edge are release
1.5's. The outline, the pin positions, the bumps and every view change.

- Outline. The die is the L (0, 0), (253.584, 0), (253.584, 115.560),
  (117.504, 115.560), (117.504, 239.220), (0, 239.220), in um. The box is
  253.584 x 239.220 um, 60,662 um2, against release 1.5's 274.212 x
  249.480 um. The notch is 136.080 x 123.660 um, 0.054 um wider than
  release 1.5's, so the descriptor cache that fills it is unchanged. The
  L takes 43,835 um2, 85.0% of release 1.5's 51,589 um2.
- Pins. Every port stays on its edge in release 1.5's order (*Pin
  order*). The south edge carries the 1,264 grant and completion pins from
  x 2.000 to 251.584 um, 31.198 um for each engine, at a pitch of 0.197 um
  alternating between M5 and M7. The descriptor pins, ``clk`` and ``rst_n``
  lie on the notch's south-facing edge, now at y 115.560 um (125.820 um
  before), from x 119.504 um east. The AXI4-Lite pins, ``axi_clk`` and
  ``axi_rst_n`` lie on its west-facing edge, now at x 117.504 um (138.186
  um before), from y 117.560 um north. The test pins lie on the west edge
  from y 6.000 to 67.472 um. Each engine's pins thus move west by up to
  20.6 um, so the wires from the engines must be routed to the new groups.
- Bumps. The block takes 8 VDD and 8 VSS bumps on the 50 um grid from its
  lower left corner, where release 1.5 took 10 and 9. VDD bumps stand at
  (25, 25), (125, 25), (225, 25), (75, 75), (175, 75), (25, 125),
  (75, 175) and (25, 225) um, and VSS bumps at (75, 25), (175, 25),
  (25, 75), (125, 75), (225, 75), (75, 125), (25, 175) and (75, 225) um.
  The column at x = 125 um above the south leg now lies over the notch's
  side and belongs to the chip. The block drops 1.41% at its workload's
  power, and 1.64% on VDD and 2.12% on VSS at 1.25 times it (*IR
  report*).
- Register. ``REVISION`` reads 0x00000200: base 2 in bits [15:8] and metal
  0 in bits [3:0]. A metal-only release on these base layers would read
  0x00000201 and up. Release 1.5 reads 0x00000100.
- Metal revisions. The four metal bits' nets are routed on M2 and M3, so
  a metal revision of release 1.6 changes only the M1, M2, M3, V1 and V2
  masks.
- Views. The GDS, the LEF (outline and pin positions), the netlist, the
  SPEF, the six Liberty models, the pin order and the spare map are new.
  The spare plan gives 1,728 spare and tie cells in 64 clusters
  (``doc/spare_map.csv``), against release 1.5's 1,674 in 62. The mode
  SDC files hold the same budgets, but each port's delays now count from
  a register of the new layout (``-reference_pin``).

The models' figures move with the new layout. At SS in ``func``, against
release 1.5's models, taking each arc's first table point (the smallest
slew and load) and the larger of its rise and fall figures
(``checks/liberty_compare.py``, 19,726 of 53,806 figures moved by more
than 0.5 ps and 1%):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps)
     - Release 1.5
     - Release 1.6
     - Change, arc by arc
   * - Setup of ``gnt<e>_ready``
     - 5.7 to 16.6
     - 31.2 to 51.4
     - +20.4 to +41.4
   * - Clock to grant outputs, late
     - 317.1 to 441.6
     - 301.8 to 440.6
     - -110.0 to +78.2
   * - Clock to ``db_ready``, late
     - 587.1
     - 566.6
     - -20.5
   * - Setup of completion inputs
     - -107.2 to 75.6
     - -87.8 to 65.3
     - -58.7 to +57.5
   * - Setup of descriptor inputs
     - -96.5 to 50.7
     - -97.4 to 78.5
     - -29.2 to +34.3
   * - Clock to AXI4-Lite outputs, late
     - 374.5 to 537.3
     - 370.6 to 478.6
     - -58.6 to +26.3
   * - Setup of ``rst_n``
     - -32.6
     - -70.9
     - -38.2
   * - ``clk`` minimum period
     - 955.6
     - 952.1
     - -3.5

The ready inputs of the grant ports need 15 to 35 ps more setup than in
release 1.5, and a ready input to its port's credit count is the block's
worst setup path (run 30). Every arc stays inside its port budget in the block's own sign-off. Time
the chip's side of each port again with the new models and place the four
copies on the new outline.


Changes from release 1.4.1
==========================

Release 1.5 adds the read-only ``REVISION`` register at 0x44 and is laid
out again from the changed RTL on release 1.4.1's floorplan, with its port
buffers and spare plan. Its clocks, ports, pin shapes, pin order, outline,
macro places, power grid and bumps are release 1.4.1's (the sign-off's
frozen check), so the LEF and *Pin order* are unchanged. The LEF is
release 1.4.1's byte for byte.

- Register. ``REVISION`` reads 0x00000100 with OKAY: base 1 in bits
  [15:8] and metal 0 in bits [3:0] (*Jorunna-QPS Interface*, section
  Revision). A write to it answers OKAY and changes nothing. Reads and
  writes from 0x48 up answer SLVERR, as 0x44 did before.
- Reading it. Read 0x44 once after the register block is out of reset,
  with an access that tolerates an error response. An OKAY answer gives
  the base layers and the metal revision of the part. SLVERR with data 0
  means release 1.4.1 or earlier, whose registers do not tell those
  releases apart.
- Metal revisions. The metal field is wired from four pairs of tie cells
  beside the register block, so a later metal-only release can set it
  without new base layers. The scan patterns of each revision must come
  from its own netlist.
- Netlist, GDS, SPEF, the six Liberty models, the mode SDC files, the spare
  map and the power figures are new. The spare plan is release 1.4.1's,
  placed again: 1,674 spare and tie cells in 62 clusters
  (``doc/spare_map.csv``).

The models' figures move with the new netlist. At SS in ``func``, against
release 1.4.1's models:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps)
     - Release 1.4.1
     - Release 1.5
     - Change, arc by arc
   * - Setup of ``gnt<e>_ready``
     - 1.1 to 26.9
     - 5.4 to 19.5
     - -16.5 to +10.3
   * - Clock to grant outputs, late
     - 338.4 to 475.6
     - 330.5 to 463.8
     - -87.1 to +86.4
   * - Clock to ``db_ready``, late
     - 574.2 to 581.0
     - 598.5 to 599.6
     - +17.6 to +25.4
   * - Setup of completion inputs
     - -115.7 to 88.0
     - -113.8 to 77.1
     - -78.1 to +80.3
   * - Setup of descriptor inputs
     - -125.6 to 48.4
     - -97.1 to 50.7
     - +0.1 to +65.7
   * - Clock to AXI4-Lite outputs, late
     - 383.7 to 499.5
     - 383.7 to 552.0
     - -24.2 to +63.2
   * - Setup of ``rst_n``
     - 17.3 to 23.7
     - -49.0 to -32.6
     - -66.3 to -56.3
   * - ``clk`` minimum period
     - 964.8
     - 955.6
     - -9.2

Every arc stays inside its port budget in the block's own sign-off. Time
the chip's side of each port again with the new models.


Changes from release 1.4
========================

Release 1.4.1 is release 1.4's RTL laid out again with a buffer at every
port pin. Its function, clocks, registers, outline, macro places, power
grid and bumps are release 1.4's, and its ports, pin shapes, pin order and
outline are release 1.4's (the sign-off's frozen check), so the LEF and
*Pin order* are unchanged. What changes for chip integration is this:

- Output drivers. Every output is driven by a ``BUFx4f_ASAP7_75t_L``
  within 10 um of its pin, which drives the port alone. In release 1.4,
  1,085 outputs were driven by the inverter after their register, up to
  114 um of wire away, and ``db_ready``, ``s_axi_arready``,
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_bresp[1]`` also fed
  logic inside the block. The load limit of every output stays 15 fF.
- Inputs. Every input that the logic reads meets one buffer near its pin,
  as before, and no longer a delay cell or a second buffer.
- Liberty. The models are written anew, with each input of a gate timed
  alone as the sign-off times it (Timing models). All six pass
  ``make liberty_check``, which now compares the clock pins too.
- Timing. The worst setup slack at SS is +26.8 ps against +6.9 ps. The
  grant ready inputs keep at least +32.6 ps, and the pointer gates'
  enables, which limited release 1.4, at least +53.7 ps.
- Netlist, GDS, SPEF, mode SDC files, spare map and power are new. The
  spare plan is release 1.4's, placed again: 1,458 spare and tie cells in
  54 clusters (``doc/spare_map.csv``).

The models' figures move with the new netlist. At SS in ``func``, against
release 1.4's models:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps)
     - Release 1.4
     - Release 1.4.1
     - Change, arc by arc
   * - Setup of ``gnt<e>_ready``
     - 8.4 to 59.5
     - 1.1 to 26.9
     - -41.4 to +12.1
   * - Hold of ``gnt<e>_ready``
     - 124.1 to 164.7
     - 152.1 to 171.2
     - -3.7 to +43.6
   * - Clock to grant outputs, late
     - 347.2 to 465.0
     - 338.4 to 475.6
     - -102.0 to +68.8
   * - Clock to ``db_ready``, late
     - 580.1 to 585.5
     - 574.2 to 581.0
     - -11.3 to +0.9
   * - Setup of completion inputs
     - -93.1 to 87.2
     - -115.7 to 88.0
     - -117.3 to +44.0
   * - Setup of descriptor inputs
     - -92.4 to 45.5
     - -125.6 to 48.4
     - -89.8 to +3.4
   * - ``clk`` minimum period
     - 969.1
     - 964.8
     - -4.3
   * - ``clk`` latency, earliest to latest rise
     - 189.0 to 262.6
     - 188.1 to 268.8
     -

A grant output's figure moves by up to 102 ps either way, because the
layout is new and the driver adds its delay at the pin. Time the chip's
side of each port again with the new models.

Changes from release 1.3.1
==========================

Release 1.4 is the 1 GHz grade of release 1.3.1. It has the same function,
RTL, ports, registers, outline, macro places, power grid and bumps, and it
is synthesized and laid out again for the faster clock. Its ports, pin
shapes, pin order and outline are release 1.3.1's (the sign-off's frozen
check), so the LEF and *Pin order* are unchanged. What changes for chip
integration is this:

- Clocks. ``clk`` runs at up to 1 GHz and ``axi_clk`` at up to 500 MHz,
  still divided by two from ``clk`` at its source. Scan shift stays at
  100 MHz. The port budgets outside the block are unchanged in ps, so the
  chip's side of each port must meet the same 470, 590, 640 and 1,060 ps.
- Clock arrival. The mean insertion delay at SS is 249 ps on ``clk`` and
  242 ps on ``axi_clk``, and at FF 149 and 139 ps.
- Liberty. Every model is written anew from the new layout. The models
  keep their arcs and names, and their figures move with the new netlist
  and tree (Timing models).
- Power. The workload draws 36.99 mW at 1 GHz against 32.23 mW at 850 MHz,
  29.16 mW of it in the macros and 7.83 mW in the logic. The macro figure
  counts each macro's Liberty power at 1 GHz (2.82 mW) with 0.6 mW added to
  each 2048x39 and 256x128 macro.
- IR. The static drop at the workload's power is 1.59% (sign-off), and at
  1.25 times the power 2.29% on VDD and 1.89% on VSS (*IR report*). Your
  chip's IR budget must still leave the block its 3% at 1.25 times its
  power, now the power drawn at 1 GHz.
- Netlist, GDS, SPEF, mode SDC files and the spare map are new. The spare
  plan is release 1.3.1's, placed again on the new layout: 1,458 spare and
  tie cells in 54 clusters (``doc/spare_map.csv``).
- Liberty outputs. Each output of the models now carries a
  ``max_capacitance`` of 15 fF (Timing models).
- Scan. Chain 15 shifts on ``axi_clk`` and chains 0 to 14 on ``clk``, as
  before, and the chains run in a new order along the clock tree.

All power and IR figures are estimates, as before.


Changes from release 1.3
========================

Release 1.3.1 is release 1.3's layout, byte for byte, with a testbench
that carries the wait list and completion tag tests and with Liberty
models of every mode. Its netlist, GDS, SPEF, LEF, mode SDC files, pin
order and spare map are release 1.3's. The ``func`` models hold the same
arcs and figures as before, but their files and libraries are renamed
``jorunna_qps_func_slow`` and ``jorunna_qps_func_fast``. Four models are
new, for the ``shift`` and ``mbist`` modes (see Timing models).


Changes from release 1.2
========================

Release 1.3 has release 1.2's function, counter stop included, with 152 more
clock gates, and is laid out again on release 1.2's floorplan. Its ports,
pin shapes, pin order, outline, macro places, power grid and bumps are
release 1.2's (the sign-off's frozen check and ``make floorplan_compare``,
run 15), and the LEF is byte for byte release 1.2's. Nothing changes for
chip integration but the figures below and the views written from the new
layout: netlist, GDS, SPEF, Liberty, the mode SDC files and the spare map.

The workload's power falls from 36.70 mW to 32.23 mW, all of it in the
logic, which falls from 11.20 mW to 6.72 mW. The static drop at 1.25 times
the power falls from 11.11 to 10.85 mV on VDD and from 10.09 to 9.28 mV on
VSS (``doc/ir_report.rst``). These figures are estimates.

The Liberty models move, because the clock reaches the port registers
through new gates and a new tree. The largest moves over the table are
these (run 15, ``checks/liberty_compare.py``, new minus old):

==================================  ===================  ===================
Figure                              SS, median and most  FF, median and most
==================================  ===================  ===================
hold constraint, ``cpl<e>_data``    +26 ps, +84 ps       +10 ps, +32 ps
hold constraint, ``cpl<e>_valid``   +37 ps, +101 ps      +12 ps, +44 ps
hold constraint, ``db_desc``        +20 ps, +56 ps       +9 ps, +26 ps
setup constraint, ``cpl<e>_data``   -41 ps, +78 ps       -20 ps, +37 ps
setup constraint, ``db_valid``      -210 ps              -111 ps
clock to ``gnt<e>_data``            +24 ps, +221 ps      +11 ps, +109 ps
clock to ``gnt<e>_valid``           +89 ps, +125 ps      +30 ps, +47 ps
clock to ``s_axi_awready``          +129 ps, +140 ps     +18 ps, +22 ps
==================================  ===================  ===================

The port budgets of the specification still hold inside the block at every
corner, as sign-off checks them, so these moves matter only where the chip
had timed the block from release 1.2's models. Replace the models and time
the grant and completion interfaces again.

The spare map lists 1,674 spare and tie cells in 62 clusters of the new
placement, none of them in use. Release 1.2's map and its used spares do
not apply to release 1.3.


Changes from release 1.1
========================

Release 1.2 is a metal-only change of release 1.1. The four error counters
now stop once their bit 31 is set, and the traffic counters wrap as
before. *Jorunna-QPS Interface*, section Registers, Fields, gives the rule
and each counter's value once stopped. Software that reads bit 31 of an
error counter must know which release it runs on, because the ``ID``
register is the same in every release.

The change takes four spare cells of release 1.1 and rewires 18 nets on M2
to M4. No cell was added, removed, resized or moved, and the ports, pins,
pin order, outline, clock tree, base layers and every layer from V4 up are
those of release 1.1, as the frozen check shows (run 12). Only six masks
differ from release 1.1: V1, M2, V2, M3, V3 and M4. The M1 shapes of the
new vias lie inside the cells' M1 pins, so M1 is unchanged once merged.

The LEF is the same as release 1.1's, and so are the mode SDC files but
for the reference pins of the port budgets. The netlist, GDS and SPEF
carry the new connections. The Liberty models moved by at most 3.5 ps at
SS and 1.8 ps at FF, on the setup and hold constraints of ``s_axi_bready``,
and by under 1.5 ps elsewhere (run 12). Power and IR drop are those of
release 1.1 to within 0.1 uW and 0.01 mV. ``make release-1.2`` builds
commit 8e29998, whose make writes the views of release 1.2 into
``build/release-1.2/build/eco1/final/views``, with the spare map of release
1.2, in which each used spare gives the net that it drives.


Changes from release 1.0
========================

Release 1.1 differs from release 1.0 only by its spare cells. The 1,593
spare and tie cells stand in free sites of the release 1.0 placement, and
only the wires near them were routed again (390 nets). No released cell was
added, removed, resized or moved, and the ports, pins, pin order, outline,
clock tree and the released cells' netlist are those of release 1.0, as the frozen
check shows (runs 10 and 11). The spares are listed in the spare map, a
new view, and *Jorunna-QPS Specification*, section Spare cells, gives the
plan.

The LEF is the same as release 1.0's. The netlist, GDS and SPEF gain the
spares and their tie nets. The Liberty models and the mode SDC files are
written again from the new layout. Their figures move by the rerouted
wires, and the SDC's port budgets count from reference pins chosen again
nearest the mean clock arrival. The two releases' Liberty models were not
compared arc by arc. The spares add 0.5 uW of leakage to the workload's
power (run 10).


Hand-off views
==============

``make views`` writes every view that chip integration takes into
``build/final/views``, from the final layout in ``build/final``. With
another ``BUILD`` both folders move with it. Each view is checked as it
is written, and a view that fails its check is removed.

.. list-table::
   :header-rows: 1
   :widths: 11 22 34 33

   * - View
     - File in ``build/final/views``
     - Written from
     - Left out
   * - GDS
     - ``jorunna_qps.gds``
     - a copy of the final stage's GDS, the routed DEF merged with the
       kit's standard-cell layouts
     - the SRAM layouts. The kit has abstracts only, so each macro is an
       empty cell of its own name, to be filled from each memory's own
       layout.
   * - Netlist
     - ``jorunna_qps.v``
     - the final database, with scan and the clock trees
     - fill, decap and tap cells, which have no logic, and supply
       connections. A netlist that still holds such cells is refused.
   * - SPEF
     - ``jorunna_qps.spef``
     - extraction of the final layout with the kit's one set of rules,
       which serves SS and FF
     - the parasitics inside the SRAM macros
   * - LEF
     - ``jorunna_qps.lef``
     - the final database, with every layer that it uses blocked over the
       L. ``checks/lef_abstract.py`` compares each pin with the final DEF
       (name, direction, layer and rectangle) and fails on any difference
       or on an obstruction outside the L.
     - the notch, which is free on every layer. ``SIZE`` is the bounding
       box, so the DMA block must be allowed to overlap the macro's box in
       the notch. No routing over the block and no antenna data.
   * - Liberty
     - ``jorunna_qps_MODE_CORNER.lib``, one for each of the modes
       ``func``, ``shift`` and ``mbist`` at each of the corners ``slow``
       (SS, 0.63 V, 100 C) and ``fast`` (FF, 0.77 V, 0 C), six in all
     - the final database and SPEF, each in a session that reads only its
       own corner's cells, timed by ``constraints/MODE.sdc`` less its
       ``set_driving_cell`` lines, with each input of a gate timed alone
     - the input drive, which the chip supplies, the clock uncertainty
       and the port budgets. See Timing models below.
   * - SDC
     - ``jorunna_qps_func.sdc``, ``jorunna_qps_shift.sdc``,
       ``jorunna_qps_mbist.sdc``
     - ``constraints/MODE.sdc``, read on the final database and SPEF at
       both corners and written back with ``write_sdc``
     - the comments and the helper procedures of the sources. Each
       budget is a plain number against a reference pin (see below).
   * - Pin order
     - ``pin_order.rst``
     - the final DEF, by ``flow/pin_order.py``
     - nothing. The committed copy is *Pin order*.
   * - Spare map
     - ``spare_map.csv``
     - the final DEF, by ``flow/spare_map.py``: each spare cell's name,
       cell, cluster, lower left corner in um and orientation
     - the tie nets, which follow from the names. The committed copy is
       ``doc/spare_map.csv``.

Each port budget in the written SDC counts from ``-reference_pin``, the
clock pin of the register whose clock arrival is nearest the mean at both
corners. That pin exists only in the final netlist, so these files time
the block flat, with the netlist and SPEF. They also tell you the budget
that the block was closed against at each port. With the LEF and Liberty,
time the chip's side against the Liberty arcs instead. The driving cell in
the SDC names the SS library. The session refuses a file that holds a
``source`` line or a reference to the helper, so you can read each one on
its own.

Every timing figure through the SRAMs rests on their typical-only views,
derated by 10% each way at every corner, and is an estimate. The port arcs
of the Liberty models end at the registers next to the pins, but the
internal timing that the models take as closed includes paths through the
macros, and flat timing with the SDC times those paths directly.


Timing models
-------------

The block has one Liberty model for each mode at each corner. Each model
is the block's port timing in its own mode, so you choose the model by
the mode and the corner of each analysis of the chip, and time it with
the chip's constraints for that same mode.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chip analysis
     - SS model
     - FF model
     - The block's pins in that analysis
   * - Functional
     - ``jorunna_qps_func_slow.lib``
     - ``jorunna_qps_func_fast.lib``
     - ``test_mode`` and ``scan_en`` at 0, functional clocks
   * - Scan shift
     - ``jorunna_qps_shift_slow.lib``
     - ``jorunna_qps_shift_fast.lib``
     - ``test_mode`` and ``scan_en`` at 1, both clocks at 100 MHz
   * - Memory BIST
     - ``jorunna_qps_mbist_slow.lib``
     - ``jorunna_qps_mbist_fast.lib``
     - ``test_mode`` and ``scan_en`` at 0, functional clocks

Load exactly one model of the block in each analysis. The ``func`` model
in a shift analysis, for example, gives the resets no hold arc and no
path to the outputs, and the SS model in an FF analysis hides hold
misses at the chip. Hold ``test_mode`` and ``scan_en`` at the values of
the table, because each model was written with them held there and has
no arc on them. Earlier hand-offs named the ``func`` models
``jorunna_qps_slow.lib`` and ``jorunna_qps_fast.lib``. The files are the
same but for the library name, which is now ``jorunna_qps_func_slow`` and
``jorunna_qps_func_fast``, so replace both names in your scripts.

Each arc counts from the clock edge at the block's clock pin, and its
tables start at zero slew at the port. The setup and hold figures carry
the block's own derate and no clock uncertainty, which your constraints
add. Each delay arc comes as a late group and an early group, the early
one marked by an ``sdf_cond``. Both corners of a mode hold the same arcs.

The clock-to-output, input-to-output and clock tree path figures carry no
derate, because your timer derates them as cell delays. Derate the
block's cell as the mode SDC derates cells, and leave its checks alone,
since a check derate would count the block's derate twice on setup and
hold. For the SS model in a functional analysis::

    set_timing_derate -early 0.95 -cell_delay [get_lib_cells jorunna_qps_func_slow/jorunna_qps]
    set_timing_derate -late 1.05 -cell_delay [get_lib_cells jorunna_qps_func_slow/jorunna_qps]

The minimum period on each clock pin is the block's own register-to-register
limit with the block's setup uncertainty in it (35.3 ps on ``clk`` and
70.6 ps on ``axi_clk`` in ``func`` and ``mbist``, 300 ps in ``shift``), so
it needs no margin of yours on top. The minimum pulse width takes no
reconvergence credit, and is up to 15 ps above the block's own check.

.. list-table::
   :header-rows: 1
   :widths: 30 9 11 25 25

   * - Ports
     - Count
     - Clock
     - ``func`` and ``mbist``
     - ``shift``
   * - Descriptor inputs ``db_valid``, ``db_conn``, ``db_desc``
     - 124
     - ``clk``
     - 124 setup, 124 hold
     - the same
   * - Descriptor output ``db_ready``
     - 1
     - ``clk``
     - 1 clock to output
     - the same, and 1 from ``rst_n``
   * - Grant inputs ``gnt<e>_ready``
     - 8
     - ``clk``
     - 8 setup, 8 hold
     - the same
   * - Grant outputs ``gnt<e>_valid``, ``gnt<e>_data``
     - 1,056
     - ``clk``
     - 1,056 clock to output
     - the same, and 8 from ``rst_n`` to the valids
   * - Completion inputs ``cpl<e>_valid``, ``cpl<e>_data``
     - 200
     - ``clk``
     - 200 setup, 200 hold
     - the same
   * - AXI4-Lite inputs
     - 73
     - ``axi_clk``
     - 46 setup, 46 hold
     - the same
   * - AXI4-Lite outputs
     - 41
     - ``axi_clk``
     - 39 clock to output
     - the same, and 5 from ``axi_rst_n``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 30
     - ``clk``
     - 15 setup, 15 hold, 15 clock to output
     - the same
   * - ``scan_in[15]``, ``scan_out[15]``
     - 2
     - ``axi_clk``
     - 1 setup, 1 hold, 1 clock to output
     - the same
   * - ``rst_n``, ``axi_rst_n``
     - 2
     - own clock
     - 1 setup each
     - 1 setup, 1 hold each
   * - ``test_mode``, ``scan_en``
     - 2
     -
     - none
     - none
   * - ``clk``, ``axi_clk``
     - 2
     -
     - minimum period, minimum pulse width, early and late clock tree path
     - the same

The 27 AXI4-Lite inputs without an arc are those that the register block
never reads (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``,
``s_axi_wdata[31:11]``, ``s_axi_wstrb[3:2]``), and the 2 outputs without
one are the constant ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``. The
AXI4-Lite ports have arcs to ``axi_clk`` alone and every other
functional port to ``clk`` alone. The scan pins keep their arcs in every
mode, because the scan flops' scan-input setup is timed whatever
``scan_en`` holds.

In ``func`` and ``mbist`` each reset has only the setup arc of its
synchronizer's first flop, which needs no timing from the chip (see
Resets). In ``shift`` the raw resets act on the logic, so each gets a hold
arc, and ``rst_n`` reaches ``db_ready`` and the eight ``gnt<e>_valid`` and
``axi_rst_n`` reaches ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` without a
register. The functional ports keep their arcs and figures in ``shift``,
but for the clock to these same outputs, which is 18 to 84 ps shorter at
SS, and the setup of three ``gnt<e>_ready``, which is 5 ps longer.

The BIST has no port of its own. It is started and read over AXI4-Lite,
and ``mbist`` differs from ``func`` only by holding the BIST select at 1,
which switches paths into the macros and none at a port. The ``mbist``
models are therefore equal to the ``func`` models at both corners, arc for
arc and value for value. They are handed over as models of their own, so
that each mode of the chip reads its own.

``make liberty_check`` compares every model with the block's own timing.
For each mode and corner, a session of its own times the final database
and SPEF with that mode's constraints, no driving cell, no clock
uncertainty, a zero delay on each port against each clock in turn and
10 fF on each output. The comparison reads every setup, hold, clock-to-output
and input-to-output arc of the model at that point, and fails on an arc
that the timing lacks, on a path that the model lacks, or on a model or
report that is missing or cannot be read. A model may be up to 1 ps more
optimistic than the timing, which covers its rounding and its load tables,
and up to 6 ps more pessimistic. On each clock pin it compares the
minimum period, the high and low minimum pulse width and the earliest and
latest clock tree path at zero slew with the timer's, to 0.01 ps either
way, and fails on a clock-pin figure that either side lacks. Both the
model writer and this check time each input of a gate alone, as the
sign-off does. The router's timer otherwise takes two inputs that one
signal reaches as switching together, which made release 1.4's ``shift``
models up to 19.77 ps pessimistic on ``db_ready``, ``gnt4_valid`` and the
setup of ``rst_n``, and its ``func`` models up to 16.9 ps pessimistic on
the hold of ``gnt<e>_ready`` and the setup of the completion inputs.

Each output of the models carries a ``max_capacitance`` of 15 fF. Keep
each output's load at or under it. The block is timed with 10 fF on every
output, and the limit keeps the points of each output's load table close
around that load.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Model
     - Figures
     - Most optimistic
     - Most pessimistic
   * - ``jorunna_qps_func_slow.lib``
     - 6,044
     - 0.02 ps
     - 0.63 ps
   * - ``jorunna_qps_func_fast.lib``
     - 6,044
     - 0.01 ps
     - 0.55 ps
   * - ``jorunna_qps_shift_slow.lib``
     - 6,104
     - 0.02 ps
     - 0.63 ps
   * - ``jorunna_qps_shift_fast.lib``
     - 6,104
     - 0.01 ps
     - 0.55 ps
   * - ``jorunna_qps_mbist_slow.lib``
     - 6,044
     - 0.02 ps
     - 0.63 ps
   * - ``jorunna_qps_mbist_fast.lib``
     - 6,044
     - 0.01 ps
     - 0.55 ps

The figures are those of release 1.4.1's layout (run 24). A figure counts
one table of one arc, rise or fall, so each setup, hold or delay arc gives
two. 16 figures of each model are on the clock pins, and they agree with
the timer within 0.005 ps.
