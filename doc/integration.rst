=============================
Jorunna-QPS Integration Notes
=============================

Jorunna-QPS is a flat hard block, ``jorunna_qps``, laid out on ASAP7 as an
L whose northeast quarter is left free for the DMA block's descriptor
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
     - 850 MHz (1.176 ns)
     - 100 MHz
     - core clock
   * - ``axi_clk``
     - 425 MHz (2.352 ns)
     - 100 MHz
     - divided from ``clk`` at its source, rising together with every
       other rising edge of ``clk`` at the block's pins

The block has no synchronizer between the two domains. Paths from one to
the other are timed as synchronous paths, and ``axi_clk`` must keep its
phase to ``clk`` up to the block's pins. Any offset between the two at the
pins is taken from the margin of those paths. The register block also
counts core events on the assumption that each ``axi_clk`` edge coincides
with a ``clk`` edge.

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
rule is what keeps them from losing completions. A completion that comes
sooner can find its port's input register full and is then dropped and
counted as an overrun.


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


Pin order
=========

The grant and completion pins, 158 for each engine and 1,264 in all, lie
along the south edge on M5 and M7 in engine order, engine 0 at the west
end and engine 7 at the east end. Each engine's pins take about 32 um,
with its completion pins after its grant pins. Place each engine so that
its wires to the block run to its own group of pins. The exact pin
positions are in the block's LEF.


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
only. The measured figures are given in the README.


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
by the memory BIST. The chain lengths are given in the README.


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


Hand-off views
==============

``make views`` builds the views that chip integration takes from the
routed block:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - File under ``build/final``
     - Contents
   * - GDS
     - ``jorunna_qps.gds``
     - the block's layout, with the standard cells merged; the SRAM macros
       are placed as their abstract cells
   * - LEF
     - ``views/jorunna_qps.lef``
     - outline, pins and blockages for placement and routing at the chip
   * - Liberty
     - ``views/jorunna_qps_slow.lib``, ``views/jorunna_qps_fast.lib``
     - timing of the block's ports at SS and FF, each written in a session
       of its own from the constraints without the driving cells
   * - Netlist
     - ``jorunna_qps.v``
     - the final netlist, with scan, without fill and tap cells
   * - SPEF
     - ``jorunna_qps.spef``
     - parasitics of the routed block (one set of extraction rules serves
       both corners)
   * - SDC
     - ``views/jorunna_qps.sdc``, and ``constraints/`` for each mode
     - the constraints of the block's ports
