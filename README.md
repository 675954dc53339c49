# Jorunna-QPS

Jorunna-QPS is the ordered queue-pair scheduler of an RDMA-offload DPU. It takes
112-bit work-request descriptors for 2,048 connections from the host DMA block,
keeps them in one linked list per connection over a shared pool of 1,024 slots, and
grants them round robin to eight transport engines while each connection stays below
its outstanding limit. Completions from the engines return the credit. The block is
one flat level, `jorunna_qps`, on ASAP7 with nine SRAM macros on an L-shaped outline.
Release 1.4 is its 1 GHz speed grade. Releases up to 1.3.1 run at 850 MHz.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.4: the two context macros fill the west
leg, the four pool banks stand in facing pairs in the south leg, and the grant and
completion ports run along the south edge. The northeast notch is left to the DMA
block's descriptor cache.

## Releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.4 | 72dbdb0 | the 1 GHz speed grade: release 1.3.1's RTL synthesized and laid out again for a 1.000 ns core clock on release 1.3.1's floorplan and boundary | `runs/19-timing-map-1ghz.rst`, `runs/20-layout-1ghz.rst`, `runs/21-scan-order-tree.rst`, `runs/22-liberty-test-slew.rst`, `runs/23-release-1.4.rst` |
| 1.3.1 | 3e72bb2 | release 1.3's layout, its final DEF byte for byte, with the wait list and completion tag tests in the testbench, Liberty models of every mode and the gates proved equal to release 1.2's RTL unit by unit | `runs/18-release-1.3.1.rst` |
| 1.3 | bf2235b | release 1.2's function with 152 more clock gates, laid out again on release 1.2's floorplan and boundary | `runs/14-power-breakdown.rst`, `runs/15-power-recovery.rst`, `runs/16-release-1.3.rst`, `runs/17-release-1.3-signoff.rst` |
| 1.2 | 8e29998 | release 1.1 with the error counters stopping at bit 31, a metal-only change made from four of its spares | `runs/12-counter-stop-eco.rst`, `runs/13-release-1.2.rst` |
| 1.1 | 90f7393 | release 1.0 with 1,593 spare and tie cells in its free sites, for a later metal-only fix | `runs/10-spare-cells.rst`, `runs/11-release-1.1.rst` |
| 1.0 | 2422842 | the first signed-off layout | `runs/08-closure-signoff.rst`, `runs/09-release-1.0.rst` |

Release 1.4 runs the core clock at 1 GHz and `axi_clk` at 500 MHz, with the function,
RTL, ports, outline, macro places, power grid and bumps of release 1.3.1. Timed at the
new clock, release 1.3.1's layout failed 1,251 endpoints, worst -116.3 ps on a grant
ready input (run 19). Synthesized for the 1,000 ps clock and laid out again with the same
flow, every class met it (run 20), so the RTL is unchanged and `make unit-equiv` proves
each unit equal to release 1.3.1's. The scan chains now run along the clock tree, which
took the hold cells on scan inputs from 2,310 to 648 (run 21). Synthesis no longer uses
the full adder, whose internal arc the Liberty model writer drops, the models carry a
15 fF limit on the outputs, the ECO repairs the slew of the test pins' nets, and the
`axi_clk` chain always takes the last scan pins (run 22). The sign-off's `frozen` check
holds ports, pins, pin order and outline to release 1.3.1's rebuilt layout
(`make release-1.3.1`). `doc/specification.rst` (Speed grade) derives the targets, and
`doc/integration.rst` (Changes from release 1.3.1) says what changes for chip
integration: the clocks, the Liberty models, power and IR.

Every release stays buildable from committed files. `make release-1.0`,
`make release-1.1`, `make release-1.2` and `make release-1.3.1` extract commits 2422842,
90f7393, 8e29998 and 3e72bb2 into `build/release-<release>` and build each release's
final layout there with that commit's own make at eight threads (`make final`, and for
release 1.2 `make eco-views`, which builds release 1.1 and its metal-only ECO with the 1.2
views). Each gives the released DEF byte for byte. Release 1.3's layout is release
1.3.1's (DEF 69ad873a13f94dbd). `make final` on the head builds release 1.4. To sign a
release off again, clone its commit and run `make signoff` in the clone, as runs 9, 11,
13, 17, 18 and 23 did. Release 1.4 is commit 72dbdb0, and the later commits change only
documents.

Run 23 built release 1.4 with `make signoff` from a clean clone of 72dbdb0 and an empty
build folder, and its layout equals run 22's byte for byte. The figures below are from
run 23, against run 18 on release 1.3.1's layout. Power and IR figures, and every timing figure through the SRAMs, rest on
the macros' typical-only views and are estimates.

| Target | Specification, 1 GHz grade | Release 1.4 (run 23) | Release 1.3.1 (run 18, 850 MHz) |
|---|---|---|---|
| Core clock `clk`, `axi_clk` (func, mbist) | at most 1.000 ns, 2.000 ns (goals `period_ns`, `period_axi_clk_ns`) | 1.000 ns, 2.000 ns | 1.176 ns, 2.352 ns |
| Setup slack, func and mbist, SS / TT / FF | at least 0 | +6.9 / +97.8 / +147.2 ps | +68.9 / +200.1 / +269.8 ps |
| Setup slack, shift, SS | at least 0 | +5,433.3 ps | +5,372.8 ps |
| Hold slack, func, SS / TT / FF | at least 0 | +23.8 / +15.2 / +8.5 ps | +16.2 / +13.6 / +6.7 ps |
| Port budgets outside, descriptor, completion, grant, AXI4-Lite | 470, 590, 640, 1,060 ps; 495, 375, 325, 869 ps left inside | met | met (671, 551, 501, 1,221 ps inside) |
| Cycles per accepted descriptor, per grant | at most 5 (200 million a second at 1 GHz) | 4.034, 4.030 | 4.034, 4.030 |
| Completion to next grant, uncontended | at most 12 cycles | 10 | 10 |
| Logic power on the workload | at most 8.960 mW | 7.831 mW | 6.720 mW |
| Workload power, of it in macros | | 36.99 mW, 29.16 mW | 32.23 mW, 25.50 mW |
| Static IR drop at the workload's power | at most 2.4% | 1.59% | 1.37% |
| Static IR drop at 1.25 times, per rail | at most 3% | VDD 2.29%, VSS 1.89% (`doc/ir_report.rst`) | VDD 1.72%, VSS 1.47% |
| SLVT share | at most 28% | 7.62% | 1.83% |
| Mutants caught by the testbench alone, all and control | 85%, 70% | 93.3%, 100% | 93.3%, 100% |
| Coverage by the testbench alone, lines and branches | at least 90% | 99.5%, 99.8% | 99.5%, 99.8% |
| Testbench runs and their time together | at most 12 runs, 40 s | 12 runs, 2.9 s | 12 runs, 4.5 s |
| Equivalence with the previous release's RTL | | six units proved against release 1.3.1 (`make unit-equiv`) | six units proved against release 1.2 |
| Liberty models | every mode, checked | `func`, `shift`, `mbist` at SS and FF; `make liberty_check` misses (see Open) | the same; `make liberty_check` passes |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass |
| Die area (bounding box) | at most 68,411 um2 | 68,410 um2 | 68,410 um2 |
| Utilization of the L | 46% at the start | 47.4% with spares and taps | 47.4% |
| Placed instances | about 50,000 | 48,077 (-3.8%), plus 1,458 spare and tie cells | 48,249, plus 1,674 |
| Hold cells, of them on scan inputs | | 1,377, 648 | 2,511, 1,902 |
| Clock skew, clk and axi_clk, SS | | 65.4, 31.7 ps | 65.9, 37.0 ps |
| Frozen boundary | same as the previous release | ports, pins, pin order and outline equal to release 1.3.1's | equal to release 1.2's |
| Scan chains | 16, full scan | 15 chains of 904 or 905 flops on clk, chain 15 of 361 on axi_clk; shift passes | the same |
| Memory BIST on the final netlist | all nine macros | pass | pass |

The outline is a polygon in a 274.212 x 249.480 um box with the northeast
136.026 x 123.660 um notched out (`doc/specification.rst`, RTL freeze). The grant
FIFO depth is 6, chosen by the sizing rule in run 2. `runs/15-power-recovery.rst` has
the power by class and by unit of releases 1.2 and 1.3, and `doc/power_map.png` shows
where their logic power went, by unit over the floorplan.

## Status

The figures of this README come from run 23, on commit 72dbdb0 (release 1.4), and from
run 18 for release 1.3.1.

Closed: release 1.4's whole sign-off, `make signoff` on a clean clone, ends in SIGNOFF
PASS in every mode at SS, TT and FF with `clk` at 1.000 ns and `axi_clk` at 2.000 ns,
with `frozen` judged against release 1.3.1, and `--record` and `--release` pass (run
23). Every project check passes but `liberty_check` (see Open), so `make signoff` ends
with a nonzero status and the Liberty models are the one part of the hand-off that is
not signed off. The logic power,
IR, SLVT, throughput and latency targets of the 1 GHz grade are met. Release 1.4's RTL
is release 1.3.1's, proved unit by unit. Releases 1.0, 1.1, 1.2, 1.3 and 1.3.1 stay
signed off at their commits and rebuild from them byte for byte (run 23).

Open:
- `make liberty_check` fails. The models miss its bounds where the model writer
  samples the load tables coarsely: the clock to `gnt7_data[12]` at SS is 1.03 ps
  optimistic (bound 1 ps), and four `shift` arcs of `rst_n` and `db_ready` are up to
  19.92 ps pessimistic (bound 6 ps). It stands in `signoff/pending`, and
  `runs/22-liberty-test-slew.rst` gives the causes and the changes that would remove
  them.
- The grant ready inputs keep the least setup margin, +6.9 ps at SS, into the enable of
  a grant port's pointer gate, whose clock pin is reached 85 ps before the mean arrival
  that the port budget counts from (review row SG-13).
- The clock skew of `clk` is 65.4 ps at SS. Its early end is the input-port registers,
  whose gates take the clock one tree level higher for hold, and the other registers
  span 51.9 ps. Every timing check holds with it, and the port skew is 39.4 ps.
- Mutants 21 and 29 survive. They set a bit that no output reads (bit 23 of a
  completion FIFO pair entry and spare bit 35 of the schedule word), but the sign-off's
  proof of that does not finish. The testbench catches 28 of 30 without them.
- The equivalence holds with `scan_en` at 0 and an ideal gate. The macros are cut at
  their wrappers, and the top level is not in the proof.
- The delay arcs of the Liberty models carry no derate, so chip integration must
  derate the block's cell as the mode SDC files do (`doc/integration.rst`, Timing
  models). The clock arcs of the models are not checked.
- The testbench's own default clock is still 1.176 ns, because the testbench is locked
  for this release. The sign-off runs it at 1.000 ns, and the project's own simulation
  targets, which count cycles, run it at its default.
- The scheduler's pending-list, write and join words (about 600 flops) keep their
  clocks, and 1,379 registers stand behind no gate.
- 648 hold cells remain on scan inputs, 224 before the macros and 188 on paths from
  input ports (`make hold_cells`).
- DRC ran on the windows that the sign-off command chooses, not on the whole die.
- The spares' reach of 300 um is an estimate, and while unused the spares are
  untestable.
- The registers do not tell the releases apart (review row CR-2).
- The counter bench cannot show from the ports in which cycle a counter stops
  (`runs/12-counter-stop-eco.rst`).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the bench, the design rules, mutants and coverage beside the flow through
placement, then the floorplan and scan check, equivalence of the placed netlist with
the RTL, the early sign-off on the placed design, the counter stop bench on the RTL,
the lockstep gating test against release 1.2 and the wait list and completion tag
tests on their mutants. It prints what ran and what passed.

`make signoff` rebuilds everything from the sources to GDS and the hand-off views of
the head, rebuilds release 1.3.1 beside it for the frozen check, and runs the whole
sign-off and then the project's own checks. Other targets:
`make synth`, `make place`, `make route`, `make spares`, `make final`, `make views`,
`make release-1.0`, `make release-1.1`, `make release-1.2`, `make release-1.2-power`,
`make release-1.3.1`, `make timing_map`,
`make sim-checks`, `make figures`, `make fpcheck`, `make spare_check`,
`make floorplan_compare`, `make hold_cells`, `make power_breakdown`,
`make power_breakdown_cases`, `make power_map`, `make picture`, `make spare_picture`,
`make pin_order`, `make spare_map`, `make counter-sim-rtl`, `make counter-sim-netlist`,
`make counter-mutants`, `make gating-test`, `make gating-mutants`,
`make bench-run-<test>`, `make bench-runs-mutants`, `make liberty_check`,
`make liberty_check_mutant`, `make gds_compare`,
and, outside CI, `make model` (the protocol models), `make formal` (the intake
proof) and `make unit-equiv` and `make unit-equiv-mutant` (the units' equivalence with
release 1.3.1). `build/` holds every result and is never committed.

The project needs the sign-off command `signoff`, which is its sign-off, OpenROAD,
OpenSTA, Yosys, Verilator, KLayout, Python 3, SymbiYosys with Yices for
`make formal` and `make unit-equiv` and, for `make model`, the Debian package rumur.
Synthesis, place and route, simulation and equivalence run on the tools named in
`tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, RTL freeze and the speed grade.
- `doc/interface.rst`: ports, registers and what happens when requests meet.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/pin_order.rst`: every port in its order along each edge.
- `doc/spare_map.csv`: every spare cell of release 1.4 with its place (generated).
- `doc/spare_map_1.2.csv`: the same for release 1.2, with the net that each used spare drives (generated).
- `doc/power_map.png`: the logic power of releases 1.2 and 1.3 by unit over the floorplan (generated).
- `doc/ir_report.rst`: the static IR drop per rail at the stated power.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.
