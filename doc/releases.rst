====================
Jorunna-QPS Releases
====================

Jorunna-QPS is the ordered queue-pair scheduler of an RDMA-offload DPU, a flat hard
block on ASAP7 with nine SRAM macros. Its outline is an L with the northeast corner
notched out for the DMA block's descriptor cache. Releases 1.0 to 1.5 keep a 274.212 x
249.480 um box with a 136.026 x 123.660 um notch (*Jorunna-QPS Specification*, RTL
freeze), and releases 1.6 and 1.7 an L of 85% of that area around the same notch
(section Outline). Releases 1.0 to 1.3.1 run ``clk`` at 850 MHz (1.176 ns) and
``axi_clk`` at 425 MHz. Releases 1.4 to 1.7 are the 1 GHz grade, with ``axi_clk`` at
500 MHz.

Each release is one commit. You build its layout from that commit alone, and it is
signed off from a clean clone. Every figure below names the run that measured it, and
*Runs* lists the record of each run. Power and IR figures, and every timing figure
through the SRAMs, rest on the macros' typical-only views and are estimates. Setup
slack is that of the ``func`` and ``mbist`` modes, and hold slack that of ``func``,
unless a row says otherwise.


Release 1.7
===========

Release 1.7 corrects two faults of release 1.6's completion path and is laid out again on
release 1.6's floorplan (*Jorunna-QPS Design Review*, rows VF-2 and VF-3). In release 1.6 a
completion whose tag was free set that tag's bit in the pending map while it waited in the
completion FIFO, so failing completions that carried free tags could hold back every free
tag. The scheduler counted its reservations from the free tags alone, so a grant could wait
for a tag while the credit of its own connection headed a full credit queue, and the
completion path then stopped until a core reset. Such a completion is now dropped without
setting a bit, and the scheduler counts a tag when the completion unit releases it for
allocation. A completion presented at the edge that takes a BIST start was processed during
the March, and is now counted in ``CPL_IGNORED``. ``REVISION`` reads 0x00000300.

The change was reviewed afresh (rows R7-1 to R7-3). The review found that a duplicate
queued behind a failing completion could be credited to the tag's next grant, which release
1.6 did as well, and two faults of the change's first form, all mended before layout. The
testbench's ``completion_tags`` run now ends with ``stray_completions`` and its ``bist`` run
with ``bist_start_edge``, and the completion unit has a testbench of its own
(``make completion-unit``). The stream of failing completions in ``stray_completions`` does
not reach release 1.6's stop in this testbench, so the run adds a directed phase that does,
and fails on release 1.6 in both simulators.

The first layout (run 34) met setup at SS by only 8.1 ps, because the placer had left port
7's FIFO pointers and count 86 um from its ready pin. Placement now moves each ready's
logic beside its pin (run 35), and run 36 met setup by 37.3 ps, but 16 scan enables of the
moved cells were over the slew limit. Each port's moved cells now take a scan enable leaf
of their own. Run 37 laid out the result and ran ``make signoff``'s steps with ``--record``:
the block's sign-off ended in SIGNOFF PASS with nothing pending, and ``frozen`` keeps
release 1.6's ports, pin shapes, pin order and outline, so the pin order tool row of
release 1.6 is gone.

Release 1.7 is commit 7c6c2e0 (runs 33 to 38), whose layout is that of cf4d164. Run 38
built 7c6c2e0 with ``make signoff`` from a clean clone, with the same layout byte for byte,
and the block's sign-off ended in SIGNOFF PASS with ``record`` matching run 37's rows. The
LEF is release 1.6's. ``signoff run --release`` was not run for release 1.7.

.. list-table:: Figures of release 1.7 (run 37)
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification, 1 GHz grade
     - Release 1.7 (run 37)
   * - Setup slack, SS / TT / FF
     - at least 0, and at least +20 ps at SS
     - +29.2 / +111.2 / +156.6 ps
   * - Hold slack, SS / TT / FF
     - at least 0
     - +21.4 / +15.3 / +8.6 ps
   * - Logic power, total
     - at most 8.960 mW
     - 7.940 mW, 37.10 mW
   * - IR drop at the workload; at 1.25 times, VDD / VSS
     - at most 2.4%; at most 3% per rail
     - 1.15%; 1.64% / 1.78%
   * - SLVT share
     - at most 28%
     - 8.92%
   * - Instances, spare and tie cells
     - about 50,000
     - 49,431, 1,593 in 59 clusters
   * - Hold cells, on scan inputs
     -
     - 1,489, 667
   * - ``clk`` and ``axi_clk`` skew at SS (``make clock_report``)
     -
     - 61.1 ps, 31.5 ps
   * - Mutants caught, all and control; coverage, lines and branches
     - at least 85% and 70%; at least 90%
     - 90.0%, 100%; 99.5%, 99.8%


Release 1.6
===========

Release 1.6 is release 1.5's function on a smaller L, because the DPU carries four of
these blocks. The L takes 43,835 um2 (85.0% of release 1.5's 51,589 um2) in a 253.584 x
239.220 um box (1.060:1) around release 1.5's notch, 0.054 um wider for the site grid. The
legs follow from the macro stacks: the south leg is a 29.35 um port band under the pool
banks, and the box is as wide as its area goal allows, which leaves 27.2 um between the
context macros. In release 1.5 that channel was 45 um wide and held no logic, because the
placer put the pipelines east of the schedule context. The ports keep their edges and
their order, and the pins move with the edges. The RTL changes only the base field of
``REVISION``, to 2, and every unit is proved equal to release 1.5's, the register block
with reads of word 17 left out (``make unit-equiv``). The locked testbench runs as a copy
with the expected base field at 2 (``make bench-source``).

The plan was reviewed afresh (*Jorunna-QPS Design Review*, rows R6-1 to R6-7). The
review found that the L starts at 53.5% utilization, not the requirements' 46% (R6-1),
that the port band loses 12.5% of its area (R6-2; the placer holds it at 58.2%), that
three bumps are lost above the south leg (R6-3; 8 bumps per rail against 10 and 9), and
that no check held a metal revision to its layers (R6-4).

The first layout (run 29) routed with no overflow and met timing, but its metal revision
nets reached M7 and its spares fell to 1,296 cells. Run 30 placed each metal revision pair
at the pins that its bit drives and held their nets to M2 and M3, and set the spare grid
to 23 um for 64 clusters and 1,728 cells. Its trial metal revision changes only M1 to M3,
V1 and V2, where release 1.5's changed M1 to M6 and V1 to V5. ``make
base_revision_check`` closes row RV-6: where a base layer of the GDS differs from release
1.5's rebuilt GDS, the base field read from the final netlist must be above release 1.5's,
and a release 1.6 layout with the base field left at 1 fails it.

The sign-off's ``frozen`` pin order check fails on release 1.6, because it names a pin's
side by the nearest side of the bounding box, and release 1.6's notch is more than half
of the box in each direction. Every port keeps its side of the L and its order
(``make pin_order_compare``), and the item stands as a tool row in ``signoff/pending``, so
the block's sign-off ends SIGNOFF OPEN and ``--release`` cannot pass.

Release 1.6 is commit 5c716ca (runs 29 to 32), whose layout is that of 9d64695. Run 31
built 9d64695 with ``make signoff`` from a clean clone, which failed only on release 1.5's
recorded rows, and recorded release 1.6's. Run 32 built 5c716ca the same way in 50 minutes,
with the same layout byte for byte. ``make signoff`` exited 0: every project check passed,
the trial's sign-off ended in SIGNOFF PASS, and the block's in SIGNOFF OPEN on the pin
order row alone. ``--record`` left ``runs/signoff.csv`` as run 31 wrote it, and
``--release`` failed on that row alone, since the release bars allow no open item.

.. list-table:: Figures of release 1.6 (run 32)
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification, 1 GHz grade
     - Release 1.6 (run 32)
   * - L area, box, notch
     - at most 43,851 um2, 1.05:1 to 1.15:1, at least 136.026 x 123.660 um
     - 43,835 um2, 253.584 x 239.220 um (1.060:1), 136.080 x 123.660 um
   * - Utilization of the L's core, final and start
     -
     - 56.3%, 53.5%
   * - Setup slack, SS / TT / FF
     - at least 0, and at least +20 ps at SS
     - +28.8 / +109.6 / +153.1 ps
   * - Hold slack, SS / TT / FF
     - at least 0
     - +21.0 / +15.2 / +7.6 ps
   * - Logic power, total
     - at most 8.960 mW
     - 7.845 mW, 37.01 mW
   * - IR drop at the workload; at 1.25 times, VDD / VSS
     - at most 2.4%; at most 3% per rail
     - 1.41%; 1.64% / 2.12%
   * - SLVT share
     - at most 28%
     - 9.20%
   * - Instances, spare and tie cells
     - about 50,000; at least release 1.5's 1,674
     - 49,488, 1,728 in 64 clusters
   * - Hold cells, on scan inputs
     -
     - 1,555, 664
   * - ``clk`` and ``axi_clk`` skew at SS (``make clock_report``)
     -
     - 65.8 ps, 30.9 ps
   * - Masks that the trial metal revision changes
     - M1 to M3, V1 and V2 at most
     - M1, M2, M3, V1, V2
   * - Mutants caught, all and control; coverage, lines and branches
     - at least 85% and 70%; at least 90%
     - 93.3%, 100%; 99.5%, 99.8%


Release 1.5
===========

Release 1.5 adds the read-only ``REVISION`` register at 0x44 (*Jorunna-QPS Interface*,
section Revision), so that production test and driver software can read which base
layers and which metal revision a part carries. It reads 0x00000100 with OKAY: base 1 in
bits [15:8], set in the RTL, and metal 0 in bits [3:0]. Each metal bit comes from a
tie-high and a tie-low cell placed side by side beside the register block, and the bit's
net meets exactly one of them, so a change in metal and vias alone can set it. Releases
up to 1.4.1 answer 0x44 with SLVERR. The change was reviewed afresh (*Jorunna-QPS Design
Review*, rows RV-1 to RV-7), which also closed CR-2 for parts from release 1.5 on.

The block was laid out again from the changed RTL on release 1.4.1's floorplan, port
buffers and spare plan, with every layout stage timing each input of a gate alone, as the
sign-off does (review row PB-7). With the router's default in those stages the same RTL
met setup at SS with only +5.8 ps, and timed as the sign-off times it met it with
+40.5 ps (run 26). The ports, pins, pin order and outline are release 1.4.1's (the
sign-off's ``frozen`` check against ``make release-1.4.1``), and so is the LEF.

The testbench reads ``REVISION`` in the first cycle after each reset alone, while the
core is in reset and during a March, and checks both fields. Sixteen mutants of the new
logic are each caught (``make revision-mutants``), and the floorplan check holds each
metal cell's place and tie output (``make fpcheck``, with ``make fpcheck-metal-cases``
failing on five spoiled inputs). The register block is proved equal to release 1.4.1's
with word 17 left out, and every other unit in full (``make unit-equiv``).

A trial metal revision proves the metal field (run 27). On a copy of the routed layout,
``eco/metal_revision.tcl`` moves the four bits' nets to their tie-high cells and routes
them again, with no cell added, removed, moved or resized. Its GDS differs from release
1.5's only on M1 to M6 and V1 to V5, the simulator reads 0x0000010F from its netlist, and
its own sign-off configuration, with the base layers, placement, pins and outline frozen
against release 1.5, passes. The trial is not released.

Release 1.5 is commit 2749c39 (runs 26 to 28). Run 28 built it with ``make signoff`` from
a clean clone of that commit and an empty build folder, in 50 minutes. Its layout equals
run 26's byte for byte, and the LEF is release 1.4.1's. The block's sign-off and the
trial's each ended in SIGNOFF PASS, every project check passed, ``liberty_check`` and the
REVISION read from both netlists included, and ``make signoff`` exited 0. ``--record``
left ``runs/signoff.csv`` as runs 26 and 27 wrote it, and ``--release`` passed. Releases
1.0, 1.1, 1.2, 1.3.1 and 1.4 rebuilt byte for byte from their commits in the same run,
and 1.4.1 within ``make signoff``.

.. list-table:: Figures of release 1.5 (run 28)
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification, 1 GHz grade
     - Release 1.5 (run 28)
   * - Core clock ``clk``, ``axi_clk`` (func, mbist)
     - at most 1.000 ns, 2.000 ns (goals ``period_ns``, ``period_axi_clk_ns``)
     - 1.000 ns, 2.000 ns
   * - Setup slack, SS / TT / FF
     - at least 0, and at least +20 ps at SS (goal ``setup_slack_func_SS_ns``)
     - +40.5 / +124.5 / +168.0 ps
   * - Hold slack, SS / TT / FF
     - at least 0
     - +17.0 / +11.7 / +7.4 ps
   * - Worst grant ready path, SS
     -
     - +47.0 ps
   * - Logic power, total
     - at most 8.960 mW (goal ``logic_power_mw``)
     - 7.629 mW, 36.80 mW
   * - IR drop at the workload; at 1.25 times, VDD / VSS
     - at most 2.4%; at most 3% per rail
     - 1.59%; 2.29% / 1.85%
   * - SLVT share
     - at most 28%
     - 4.82%
   * - Instances, spare and tie cells
     - about 50,000
     - 48,744, 1,674 in 62 clusters
   * - Hold cells, on scan inputs
     -
     - 1,505, 643
   * - ``clk`` and ``axi_clk`` skew at SS (``make clock_report``)
     -
     - 66.9 ps, 51.1 ps
   * - ``make liberty_check``, six models
     - at most 1 ps optimistic and 6 ps pessimistic
     - at most 0.01 ps and 0.62 ps
   * - Mutants caught, all and control; coverage, lines and branches
     - at least 85% and 70%; at least 90%
     - 93.3%, 100%; 99.5%, 99.8%


Release 1.4.1
=============

Release 1.4.1 is commit 2623ee1 (runs 24 and 25). It completes the 1 GHz hand-off and
keeps release 1.4's RTL unchanged.

Release 1.4 drove 1,085 of its 1,114 outputs from the inverter after their register, up
to 114 um of wire away, and five output nets also fed logic inside the block. In release
1.4.1 every output is driven by a ``BUFx4f_ASAP7_75t_L`` beside its pin that drives the
port alone, and every input that the logic reads meets one ``BUFx2_ASAP7_75t_L`` beside
its pin. The port nets and the output drivers are kept from repair in every later
stage.

Hold repair no longer puts delay cells on the nets from data ports to clock-gate
enables. In release 1.4 such a cell on the shared trunk of ``gnt5_ready`` had slowed the
worst grant ready path by 22.5 ps. With the port buffers and this rule, the worst setup
slack at SS went from +6.9 to +26.8 ps (run 24), above the +20 ps goal
``setup_slack_func_SS_ns``. The worst grant ready path now has +32.6 ps.

The ``shift`` misses of release 1.4's Liberty models came from the router's timer, which
times two inputs that one signal reaches as switching together. The models and their
check now time each input alone, as the sign-off does, and all six models pass
``make liberty_check``, which now also compares the clock pins (run 24). Timed so,
release 1.4's ``func`` models turned out to have passed while up to 16.9 ps pessimistic,
and release 1.4's models fail the check by up to 19.77 ps.

The testbenches default to the 1.000 ns clock, with ``axi_clk`` at 2.000 ns, and give
the same cycle counts. The sign-off's ``frozen`` check holds ports, pins, pin order and
outline to release 1.4's rebuilt layout (``make release-1.4``), and the LEF is release
1.4's. *Jorunna-QPS Integration Notes*, section Changes from release 1.4, says what
changes for chip integration.

Run 25 built release 1.4.1 with ``make signoff`` from a clean clone of 2623ee1 and an
empty build folder. Its layout and models equal run 24's byte for byte. The sign-off
ended in SIGNOFF PASS with 31 passed, every project check passed, ``liberty_check``
included, and ``make signoff`` exited 0. ``--record`` left ``runs/signoff.csv`` as run
24 wrote it, and ``--release`` passed. Releases 1.0, 1.1, 1.2, 1.3.1 and 1.4 rebuilt
byte for byte from their commits in the same run.

The commits after 2623ee1 first changed only documents. From commit d941ce8 on, the
head carries the REVISION register of release 1.5, so ``make final`` there no longer
builds release 1.4.1. ``make release-1.4.1`` rebuilds it from commit 2623ee1.

.. list-table:: Figures of release 1.4.1 (run 25)
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Specification, 1 GHz grade
     - Release 1.4.1 (run 25)
   * - Core clock ``clk``, ``axi_clk`` (func, mbist)
     - at most 1.000 ns, 2.000 ns (goals ``period_ns``, ``period_axi_clk_ns``)
     - 1.000 ns, 2.000 ns
   * - Setup slack, SS / TT / FF
     - at least 0, and at least +20 ps at SS (goal ``setup_slack_func_SS_ns``)
     - +26.8 / +116.6 / +159.0 ps
   * - Setup slack of the grant ready inputs, SS
     -
     - at least +32.6 ps
   * - Setup slack, shift, SS
     - at least 0
     - +5,447.1 ps
   * - Hold slack, SS / TT / FF
     - at least 0
     - +17.2 / +13.4 / +8.6 ps
   * - Port budgets outside, descriptor, completion, grant, AXI4-Lite
     - 470, 590, 640, 1,060 ps, leaving 495, 375, 325, 869 ps inside
     - met
   * - Output drivers
     - a buffer at each pin that drives the port alone
     - 1,114 of 1,114 outputs (``BUFx4f_ASAP7_75t_L``)
   * - Cycles per accepted descriptor, per grant
     - at most 5 (200 million a second at 1 GHz)
     - 4.034, 4.030
   * - Completion to next grant, uncontended
     - at most 12 cycles
     - 10
   * - Logic power on the workload
     - at most 8.960 mW
     - 7.898 mW
   * - Workload power, of it in macros
     -
     - 37.06 mW, 29.16 mW
   * - Static IR drop at the workload's power
     - at most 2.4%
     - 1.59%
   * - Static IR drop at 1.25 times, per rail
     - at most 3%
     - VDD 2.30%, VSS 1.87% (*IR report*)
   * - SLVT share
     - at most 28%
     - 5.48%
   * - Mutants caught by the testbench alone, all and control
     - 85%, 70%
     - 93.3%, 100%
   * - Coverage by the testbench alone, lines and branches
     - at least 90%
     - 99.5%, 99.8%
   * - Testbench runs and their time together
     - at most 12 runs, 40 s
     - 12 runs, 3.9 s
   * - Testbench default clock
     - the sign-off's 1.000 ns
     - 1.000 ns
   * - Equivalence with the previous release's RTL
     -
     - the RTL is release 1.4's, unchanged
   * - Liberty models
     - every mode, checked
     - ``func``, ``shift``, ``mbist`` at SS and FF. ``make liberty_check`` passes, worst
       0.02 ps optimistic and 0.63 ps pessimistic
   * - Router violations, DRC, LVS
     - none
     - 0, 0, pass
   * - Die area (bounding box)
     - at most 68,411 um2
     - 68,410 um2
   * - Utilization of the L
     - 46% at the start
     - 47.7% with spares and taps
   * - Placed instances
     - about 50,000
     - 48,898 (-2.2%), plus 1,458 spare and tie cells
   * - Hold cells, of them on scan inputs
     -
     - 1,350, 617
   * - Clock skew, ``clk`` and ``axi_clk``, SS
     -
     - 70.4, 32.2 ps
   * - Frozen boundary
     - same as the previous release
     - ports, pins, pin order and outline equal to release 1.4's, LEF unchanged
   * - Scan chains
     - 16, full scan
     - 15 chains of 904 or 905 flops on ``clk``, chain 15 of 361 on ``axi_clk``. Shift
       passes
   * - Memory BIST on the final netlist
     - all nine macros
     - pass

What stays open after release 1.4.1 is listed in the README. Run 24's record also notes
that the hold repair's rule keeps whole nets, so a case in which only an enable's net
could take the delay would stay a hold miss, guarded only by the stages' reports.


Release 1.4
===========

Release 1.4 is commit 72dbdb0 (runs 19 to 23), the 1 GHz speed grade. It runs the core
clock at 1 GHz and ``axi_clk`` at 500 MHz, with the function, RTL, ports, outline, macro
places, power grid and bumps of release 1.3.1.

Timed at the new clock, release 1.3.1's layout failed 1,251 endpoints, worst -116.3 ps on
a grant ready input (run 19). Synthesized for the 1,000 ps clock and laid out again with
the same flow, every class met it (run 20). The RTL is therefore unchanged, and
``make unit-equiv`` proves each unit equal to release 1.3.1's. The scan chains now run
along the clock tree, which took the hold cells on scan inputs from 2,310 to 676 (run
21), and to 648 in release 1.4's layout (run 22).

Run 22 made four more changes. Synthesis no longer uses the full adder, whose internal
arc the Liberty model writer drops. The models carry a 15 fF limit on the outputs. The
ECO repairs the slew of the test pins' nets, and the ``axi_clk`` chain always takes the
last scan pins. The sign-off's ``frozen`` check holds ports, pins, pin order and outline
to release 1.3.1's rebuilt layout (``make release-1.3.1``). *Jorunna-QPS Specification*,
section Speed grade, derives the targets, and *Jorunna-QPS Integration Notes*, section
Changes from release 1.3.1, says what changes for chip integration (the clocks, the
Liberty models, power and IR).

Run 23 built release 1.4 with ``make signoff`` from a clean clone of 72dbdb0 and an
empty build folder, and its layout equals run 22's byte for byte. The sign-off ended in
SIGNOFF PASS with 31 passed, and ``--record`` and ``--release`` passed. Every project
check passed but ``liberty_check``, which stood in ``signoff/pending``, so
``make signoff`` ended with a nonzero status and the Liberty models were the one part of
the hand-off that was not signed off. Releases 1.0, 1.1, 1.2, 1.3 and 1.3.1 rebuilt byte
for byte in the same run.

.. list-table:: Figures of release 1.4 (run 23)
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Release 1.4 (run 23)
   * - Core clock ``clk``, ``axi_clk`` (func, mbist)
     - 1.000 ns, 2.000 ns
   * - Setup slack, SS / TT / FF
     - +6.9 / +97.8 / +147.2 ps
   * - Setup slack of the grant ready inputs, SS
     - at least +6.9 ps
   * - Setup slack, shift, SS
     - +5,433.3 ps
   * - Hold slack, SS / TT / FF
     - +23.8 / +15.2 / +8.5 ps
   * - Port budgets
     - met
   * - Output drivers at the pin, driving the port alone
     - 25 of 1,114
   * - Cycles per accepted descriptor, per grant
     - 4.034, 4.030
   * - Completion to next grant, uncontended
     - 10 cycles
   * - Logic power on the workload
     - 7.831 mW
   * - Workload power, of it in macros
     - 36.99 mW, 29.16 mW
   * - Static IR drop at the workload's power
     - 1.59%
   * - Static IR drop at 1.25 times, per rail
     - VDD 2.29%, VSS 1.89%
   * - SLVT share
     - 7.62%
   * - Mutants caught by the testbench alone, all and control
     - 93.3%, 100%
   * - Coverage by the testbench alone, lines and branches
     - 99.5%, 99.8%
   * - Testbench runs and their time together
     - 12 runs, 2.9 s
   * - Testbench default clock
     - 1.176 ns
   * - Equivalence with the previous release's RTL
     - six units proved against release 1.3.1 (``make unit-equiv``)
   * - Liberty models
     - ``func``, ``shift``, ``mbist`` at SS and FF. ``make liberty_check`` missed by
       1.03 ps optimistic and 19.92 ps pessimistic
   * - Router violations, DRC, LVS
     - 0, 0, pass
   * - Die area (bounding box)
     - 68,410 um2
   * - Utilization of the L
     - 47.4% with spares and taps
   * - Placed instances
     - 48,077 (-3.8%), plus 1,458 spare and tie cells
   * - Hold cells, of them on scan inputs
     - 1,377, 648
   * - Clock skew, ``clk`` and ``axi_clk``, SS
     - 65.4, 31.7 ps
   * - Frozen boundary
     - ports, pins, pin order and outline equal to release 1.3.1's
   * - Scan chains
     - 15 chains of 904 or 905 flops on ``clk``, chain 15 of 361 on ``axi_clk``. Shift
       passes
   * - Memory BIST on the final netlist
     - pass

These items were open at release 1.4, and release 1.4.1 closed the first four:

- ``make liberty_check`` failed. The clock to ``gnt7_data[12]`` at SS was 1.03 ps
  optimistic (bound 1 ps), and four ``shift`` arcs of ``rst_n`` and ``db_ready`` were up
  to 19.92 ps pessimistic (bound 6 ps). Run 22's record gives the causes.
- The grant ready inputs kept +6.9 ps of setup at SS into the enable of a grant port's
  pointer gate, whose clock pin is reached 85 ps before the mean arrival that the port
  budget counts from (review row SG-13).
- The testbench's own default clock was still 1.176 ns, because the testbench was locked
  for the release. The sign-off ran it at 1.000 ns.
- The clock arcs of the Liberty models were not checked.
- The ``clk`` skew was 65.4 ps at SS, with the input-port registers at its early end.
  The other registers spanned 51.9 ps, and the port skew was 39.4 ps.
- 648 hold cells remained on scan inputs, 224 before the macros and 188 on paths from
  input ports.


Release 1.3.1
=============

Release 1.3.1 is commit 3e72bb2 (run 18). It completes release 1.3 without a layout
change, at 850 MHz.

At a release the sign-off counts only the mutants that the design's own testbench
catches. Release 1.3's testbench caught 25 of 30, one below the bar, because its wait
list and completion tag cases stood in two benches beside it. They are now the
testbench's eleventh and twelfth runs, which catch 28 of 30 alone. Release 1.3's RTL is
proved equal to release 1.2's unit by unit (``make unit-equiv``, run on commit c35fad5),
and the block hands over Liberty models of the ``func``, ``shift`` and ``mbist`` modes at
SS and FF (``make views``, checked by ``make liberty_check``).

Run 18 built release 1.3.1 with ``make signoff`` from a clean clone of 3e72bb2 and an
empty build folder, and signed it off, with ``--record`` and ``--release`` passing too.
Its final DEF is release 1.3's byte for byte (69ad873a...), and its GDS equals release
1.3's record for record but for the dates in its headers (``make gds_compare``). From
commit 3e72bb2 on, the GDS is written without dates. Every layout figure equals run 17's
(section Release 1.3). *Jorunna-QPS Integration Notes*, section Changes from release 1.3,
says what changed for chip integration.

.. list-table:: Figures of release 1.3.1 (run 18)
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Release 1.3.1 (run 18)
   * - Mutants caught by the testbench alone, all and control
     - 93.3%, 100% (28 of 30, 20 of 20)
   * - Coverage by the testbench alone, lines and branches
     - 99.5%, 99.8%
   * - Testbench runs and their time together
     - 12 runs, 4.5 s
   * - Equivalence with release 1.2's RTL
     - six units proved (``make unit-equiv``)
   * - Liberty models
     - ``func``, ``shift``, ``mbist`` at SS and FF. ``make liberty_check`` passes, worst
       0.67 ps optimistic and 5.14 ps pessimistic
   * - Port budgets
     - met, with 671, 551, 501, 1,221 ps left inside

These items were open at release 1.3.1:

- The equivalence with release 1.2 holds with ``scan_en`` at 0 and an ideal gate that
  takes its enable at the rising edge. The macros are cut at their wrappers, and the top
  level, whose only change is the ``scan_en`` wiring of the new gates, is not in the
  proof. The lockstep gating test still runs release 1.2's RTL beside release 1.3's on
  all twelve tests.
- The clock arcs of the Liberty models are not checked.
- The ``clk`` skew doubled to 65.9 ps at SS. Every timing check holds with it, and the
  port skew is 37.7 ps.
- 372 hold cells remain before the macros and 173 on paths from input ports.
- A spare flop that a fix takes into use stands off the scan chains (124 flops, 0.89% of
  the block's).


Release 1.3
===========

Release 1.3 is commit bf2235b (runs 14 to 17). It is a power recovery at 850 MHz.

Release 1.2's logic, the workload's power less the macros', drew 11.200 mW, mostly in
the clock pins of flops whose clocks never stopped (run 14). Release 1.3 puts 152 more
clock gates in front of the banks that load rarely, each with an exact enable and
``scan_en`` as its test enable. It feeds the macro clocks and the gates of input-port
registers one clock-tree level higher, and lays the block out again. Its logic draws
6.720 mW, 40.0% below release 1.2, against the target of 20% (the ``logic_power_mw``
goal). Run 15 has the power by class and by unit, the gating coverage and the hold
cells of releases 1.2 and 1.3, and the power map (``make power_map``) shows where their
logic power went, by unit over the floorplan.

Release 1.2's function, with the error counters that stop at bit 31, became part of the
RTL, and the testbench was release 1.2's, locked. The outline, macro places, power grid,
bumps, pins and pin order are release 1.2's, and the sign-off's ``frozen`` check holds
ports, pins, pin order and outline to release 1.2's rebuilt layout. The spare plan is
release 1.2's, placed again on the new layout (1,674 spare and tie cells in 62
clusters). *Jorunna-QPS Integration Notes*, section Changes from release 1.2, says what
changed for chip integration. The boundary and LEF are unchanged, and power, IR and some
Liberty figures moved.

Run 16 rebuilt release 1.3 from a clean clone and signed it off with two benches beside
the locked testbench. Run 17 signed off commit bf2235b from a clean clone, after the
benches had been extended, with every project check passing. ``--record`` passed, and
``--release`` failed on ``mutants`` alone, because at a release only the locked
testbench counts and it caught 25 of the 30 drawn mutants, one below the bar of 26.
Release 1.3 is therefore signed off by ``make signoff`` but not by ``--release``.
Release 1.3.1 has the same layout (DEF 69ad873a13f94dbd) and passed ``--release``.

.. list-table:: Figures of release 1.3 (run 17)
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Release 1.3 (run 17)
   * - Logic power on the workload (at most 8.960 mW, 20% below release 1.2)
     - 6.720 mW, 40.0% below release 1.2's 11.200 mW
   * - Workload power, of it in macros
     - 32.2 mW, 25.5 mW
   * - Clock power
     - 2.193 mW, against 3.008 mW in release 1.2 (run 14)
   * - Registers behind a clock gate
     - 12,547 of 13,926 (90.1%) behind 236 gates, against 8,848 (63.5%) behind 84 gates
       in release 1.2 (run 14)
   * - Hold cells off the scan inputs
     - 609, against 991 in release 1.2 (run 13)
   * - Cycles per accepted descriptor, per grant
     - 4.034, 4.030
   * - Completion to next grant, uncontended
     - 10 cycles
   * - Setup slack, SS / TT / FF
     - +68.9 / +200.1 / +269.8 ps
   * - Setup slack, shift, SS
     - +5,372.8 ps
   * - Hold slack, SS / TT / FF
     - +16.2 / +13.6 / +6.7 ps
   * - Router violations, DRC, LVS
     - 0, 0, pass
   * - Static IR drop at the workload's power
     - 1.37%
   * - Static IR drop at 1.25 times, per rail
     - VDD 1.72%, VSS 1.47%
   * - SLVT share
     - 1.83%
   * - Die area (bounding box)
     - 68,410 um2
   * - Utilization of the L
     - 46.3% placed, 47.4% with spares and taps
   * - Placed instances
     - 48,249 (-3.5%), plus 1,674 spare and tie cells
   * - Clock skew, ``clk`` and ``axi_clk``, SS
     - 65.9, 37.0 ps
   * - Coverage, lines and branches
     - 99.5%, 99.8%, and 99.3%, 99.5% by the locked testbench alone
   * - Mutants caught, all and control
     - 93.3%, 100%, and 83.3%, 85% by the locked testbench alone
   * - Frozen against release 1.2
     - ports, pins, pin order and outline equal
   * - Scan chains
     - 15 chains of 904 or 905 flops on ``clk``, one of 361 on ``axi_clk``. Shift
       passes, and 124 spare flops stand off the chains
   * - Memory BIST on the final netlist
     - pass

At release 1.3 no proof tied its RTL to release 1.2's, because the equivalence checker
gave no verdict on the whole gated block. The lockstep gating test (``make gating-test``)
runs release 1.2's RTL beside release 1.3's on every test of the testbench and compares
every gated bank and every output in every cycle, and it stood in until release 1.3.1.
The scheduler's pending-list, write and join words (about 600 flops) kept their clocks.


Release 1.2
===========

Release 1.2 is commit 8e29998 (runs 12 and 13). It changes the function of release 1.1
in its metal layers alone. The four error counters stop once their bit 31 is set
(*Jorunna-QPS Interface*, Registers).

The ECO stage takes two AO22 and two OR2 spares from the committed spare map, wires them
into the counters' clock-gate enables and routes the 18 changed nets on M2 to M4. No cell
is added, removed, resized or moved, and only the masks V1, M2, V2, M3, V3 and M4 differ
from release 1.1. At commit 8e29998 the RTL and testbench changes were patches that make
applied to a copy, and release 1.2 had a sign-off configuration of its own
(``signoff/jorunna_qps_eco1.toml``). Its frozen check held base layers, placement, pins,
pin order, outline, clock tree and every layer from V4 up to release 1.1.
``make eco-views`` wrote its hand-off views, and *Jorunna-QPS Integration Notes*,
section Changes from release 1.1, says what changed for chip integration.

Run 13 ran ``make signoff`` on a clean clone of 8e29998. It rebuilt release 1.1 byte for
byte, release 1.0 beside it and release 1.2 from release 1.1, and the whole sign-off
printed SIGNOFF PASS for both configurations, with ``frozen`` judged in each. The
project's own checks passed on both layouts, and ``--release`` passed for release 1.2
with nothing open. The router reached the four spares in the register block through the
finished wiring of release 1.1, on M2 to M4 alone, with no violation (run 12).

.. list-table:: Figures of release 1.2 (run 13)
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Release 1.2 (run 13)
   * - Cycles per accepted descriptor, per grant
     - 4.034, 4.030 (``+test=workload``)
   * - Completion to next grant, uncontended
     - 10 cycles (``+test=latency``)
   * - Setup slack, SS / TT / FF
     - +70.3 / +201.9 / +270.9 ps
   * - Setup slack, shift, SS / FF
     - +5,377 / +5,509 ps
   * - Hold slack, every mode, SS / TT / FF
     - +20.7 / +10.3 / +4.1 ps
   * - Router violations, DRC, LVS
     - 0, 0, pass
   * - Static IR drop at the workload's power
     - 1.43%
   * - Static IR drop at 1.25 times, per rail
     - VDD 1.76%, VSS 1.60%
   * - Workload power, of it in macros
     - 36.7 mW, 25.5 mW
   * - SLVT share
     - 1.20%
   * - Utilization of the L
     - 46.0% at the start, 48.2% routed with the spares
   * - Die area (bounding box)
     - 68,410 um2
   * - Placed instances
     - 52,286 (+4.6%), plus 1,593 spare and tie cells
   * - Spare cells
     - 59 clusters, 1,357 spares and 236 tie cells, 180.6 um2
   * - Frozen, release 1.2 against 1.1
     - no cell added, removed, resized or moved. 18 nets rerouted, base layers and V4 to
       M9 unchanged
   * - Spares used
     - 4 (2 AO22x1, 2 OR2x2)
   * - Masks changed
     - V1, M2, V2, M3, V3, M4 (``make eco-layers``)
   * - Error counters stop at bit 31
     - the counter bench passes on the patched RTL and the final netlist, and fails on
       release 1.1's
   * - Coverage, lines and branches
     - 99.7%, 99.4%
   * - Mutants caught, all and control
     - 90%, 95%, and 13 of 13 of the changed lines
   * - Clock skew, ``clk`` and ``axi_clk``, SS
     - 32.5, 8.9 ps
   * - Scan chains
     - 15 chains of 904 or 905 flops on ``clk``, one of 361 on ``axi_clk``. Shift
       passes, and 118 spare flops stand off the chains
   * - Memory BIST on the final netlist
     - pass

These items were open at release 1.2:

- Four mutants survive (run 8). The draw of release 1.2 took no mutant from its changed
  lines, which ``make counter-mutants`` covers instead.
- The Liberty models time the ``func`` mode alone.
- The fix took spares within 18 um of the logic it changed, and no spare flop or long
  route has been tried.
- A spare flop that a fix takes into use stands off the scan chains (118 flops, 0.85% of
  the block's).
- Because the registers do not tell the releases apart (review row CR-2), software must
  learn from the chip whether an error counter stops.
- A clearing write in exactly the stopping cycle is checked only as one of the cycles
  around it (run 12).


Release 1.1
===========

Release 1.1 is commit 90f7393 (runs 10 and 11). It is release 1.0's placement and
routing with 1,593 spare and tie cells added in its free sites by the spare stage, for a
later metal-only fix, and the wires near them routed again (390 nets). The sign-off's
frozen check holds its netlist, clock tree, placement, pins, pin order and outline to
release 1.0, with the spares as the only exception. *Jorunna-QPS Specification*, section
Spare cells, gives the spare plan, and the spare map, which the next metal-only change
reads, is among the hand-off views.

Run 11 ran ``make signoff`` on a clean clone of 90f7393. The whole sign-off printed
SIGNOFF PASS with ``frozen`` judged, which found 1,593 cells added and none moved,
resized or removed. The project's own checks passed, and ``--release`` passed with
nothing open. Release 1.1's figures are those of release 1.2 in run 13 but for the rows
on release 1.2's change and the shift slack, 0.3 ps higher (run 12 compares the two).
*Jorunna-QPS Integration Notes*, section Changes from release 1.0, says what changed
for chip integration.

At release 1.1 no fix had been made from the spares, so the router's access to them
through the finished wiring was not shown until release 1.2.


Release 1.0
===========

Release 1.0 is commit 2422842 (runs 8 and 9), the first signed-off layout. Run 9 ran
``make signoff`` on a clean clone of it. The flow rebuilt the layout of run 8 byte for
byte, the whole sign-off printed SIGNOFF PASS, the project's own checks passed, and
``--release`` passed with nothing open. The figures come from runs 8 and 9, which judged
that one layout.

.. list-table:: Figures of release 1.0 (runs 8 and 9)
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Release 1.0 (runs 8 and 9)
   * - Cycles per accepted descriptor, per grant
     - 4.034, 4.030 (``+test=workload``)
   * - Completion to next grant, uncontended
     - 10 cycles (``+test=latency``)
   * - Setup slack, SS / FF
     - +73.7 / +270.9 ps
   * - Setup slack, shift, SS / FF
     - +5,377 / +5,509 ps
   * - Hold slack, every mode, SS / FF
     - +20.7 / +4.0 ps
   * - Router violations, DRC, LVS
     - 0, 0, pass
   * - Static IR drop at the workload's power
     - 1.43%
   * - Static IR drop at 1.25 times, per rail
     - VDD 1.76%, VSS 1.60%
   * - Workload power, of it in macros
     - 36.7 mW, 25.5 mW
   * - SLVT share
     - 1.23%
   * - Utilization of the L
     - 46.0% at the start, 47.8% routed
   * - Die area (bounding box)
     - 68,410 um2
   * - Placed instances
     - 48,588 placed, 52,286 routed (+4.6%)
   * - Coverage, lines and branches
     - 99.7%, 99.4%
   * - Mutants caught, all and control
     - 90%, 95%
   * - Clock skew, ``clk`` and ``axi_clk``, SS
     - 32.5, 8.9 ps
   * - Scan chains
     - 15 chains of 904 or 905 flops on ``clk``, one of 361 on ``axi_clk``. Shift passes
   * - Memory BIST on the final netlist
     - pass, and a planted fault is reported

The routed design is 4.6% over the planned 50,000 instances, since the scan chains are
ordered by clock leaf and hold repair pads only the ends that miss (run 7). The engines'
rule for completions and the block's behaviour with a forged live tag are defined and
tested (review row VF-1). These items were open at release 1.0:

- Four mutants survive (run 8). Three change no output by reading, and ``make formal``
  proves that the fourth, in the intake, cannot be reached. The sign-off command could
  not prove any of them equivalent.
- The Liberty models time the ``func`` mode alone.
- DRC ran on the windows that the sign-off command chooses, not on the whole die.


Rebuilding a release
====================

Every release stays buildable from committed files. ``make release-1.0``,
``make release-1.1``, ``make release-1.2``, ``make release-1.3.1``,
``make release-1.4``, ``make release-1.4.1`` and ``make release-1.5`` extract the release's
commit into ``build/release-<release>`` and
build its final layout there with that commit's own make at eight threads. Release 1.2
runs ``make eco-views``, which builds release 1.1 and its metal-only ECO with the 1.2
views, and the others run ``make final``. Each gives the released DEF byte for byte.
Release 1.3's layout is release 1.3.1's. To sign a release off again, you clone its
commit and run ``make signoff`` in the clone, as runs 9, 11, 13, 17, 18, 23, 25, 28, 31 and
32 did.

.. list-table:: Released layouts, rebuilt in run 31
   :header-rows: 1
   :widths: 16 18 30 36

   * - Release
     - Commit
     - Target
     - DEF (SHA-256, first digits)
   * - 1.6
     - 5c716ca
     - ``make final`` in a clone
     - 4d70e34810be83fd
   * - 1.5
     - 2749c39
     - ``make release-1.5``
     - 89be507a652cb95e
   * - 1.4.1
     - 2623ee1
     - ``make release-1.4.1``
     - 90c2a0b3698e7a40
   * - 1.4
     - 72dbdb0
     - ``make release-1.4``
     - 6ce38d0693a74434
   * - 1.3 and 1.3.1
     - bf2235b, 3e72bb2
     - ``make release-1.3.1``
     - 69ad873a13f94dbd
   * - 1.2
     - 8e29998
     - ``make release-1.2``
     - df0eb289f83e477d
   * - 1.1
     - 90f7393
     - ``make release-1.1``
     - fd0b61a46faf9e6a
   * - 1.0
     - 2422842
     - ``make release-1.0``
     - a781b597a25c1393
