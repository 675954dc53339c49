# Jorunna-QPS

Jorunna-QPS is the ordered queue-pair scheduler of an RDMA-offload DPU. It takes
112-bit work-request descriptors for 2,048 connections from the host DMA block,
keeps them in one linked list per connection over a shared pool of 1,024 slots, and
grants them round robin to eight transport engines while each connection stays below
its outstanding limit. Completions from the engines return the credit. The block is
one flat level, `jorunna_qps`, on ASAP7 with nine SRAM macros on an L-shaped outline.
Releases 1.4 and 1.4.1 are its 1 GHz speed grade. Releases up to 1.3.1 run at 850 MHz.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.4.1: the two context macros fill the west
leg, the four pool banks stand in facing pairs in the south leg, and the grant and
completion ports run along the south edge. The northeast notch is left to the DMA
block's descriptor cache.

## Releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.4.1 | 2623ee1 | release 1.4's RTL laid out again with a buffer at every port pin and hold cells kept off the paths from data ports to clock-gate enables, with Liberty models that pass their check in every mode | `runs/24-port-buffers.rst`, `runs/25-release-1.4.1.rst` |
| 1.4 | 72dbdb0 | the 1 GHz speed grade: release 1.3.1's RTL synthesized and laid out again for a 1.000 ns core clock on release 1.3.1's floorplan and boundary | `runs/19-timing-map-1ghz.rst`, `runs/20-layout-1ghz.rst`, `runs/21-scan-order-tree.rst`, `runs/22-liberty-test-slew.rst`, `runs/23-release-1.4.rst` |
| 1.3.1 | 3e72bb2 | release 1.3's layout, its final DEF byte for byte, with the wait list and completion tag tests in the testbench, Liberty models of every mode and the gates proved equal to release 1.2's RTL unit by unit | `runs/18-release-1.3.1.rst` |
| 1.3 | bf2235b | release 1.2's function with 152 more clock gates, laid out again on release 1.2's floorplan and boundary | `runs/14-power-breakdown.rst`, `runs/15-power-recovery.rst`, `runs/16-release-1.3.rst`, `runs/17-release-1.3-signoff.rst` |
| 1.2 | 8e29998 | release 1.1 with the error counters stopping at bit 31, a metal-only change made from four of its spares | `runs/12-counter-stop-eco.rst`, `runs/13-release-1.2.rst` |
| 1.1 | 90f7393 | release 1.0 with 1,593 spare and tie cells in its free sites, for a later metal-only fix | `runs/10-spare-cells.rst`, `runs/11-release-1.1.rst` |
| 1.0 | 2422842 | the first signed-off layout | `runs/08-closure-signoff.rst`, `runs/09-release-1.0.rst` |

Release 1.4.1 completes the 1 GHz hand-off. Release 1.4 drove 1,085 of its 1,114
outputs from the inverter after their register, up to 114 um of wire away, and five
output nets also fed logic inside the block. Every output is now driven by a
`BUFx4f_ASAP7_75t_L` beside its pin that drives the port alone, and every input that the
logic reads meets one buffer beside its pin, kept from repair in every later stage. Hold
repair no longer puts delay cells on the nets from data ports to clock-gate enables,
where release 1.4 had slowed the worst grant ready path by 22.5 ps, so the worst setup
slack at SS went from +6.9 to +26.8 ps with the RTL unchanged (run 24). The Liberty
models' `shift` misses came from the router's timer, which times two inputs that one
signal reaches as switching together. The models and their check now time each input
alone, as the sign-off does, and all six models pass `make liberty_check`, which now also
compares the clock pins. The testbenches default to the 1.000 ns clock. The sign-off's
`frozen` check holds ports, pins, pin order and outline to release 1.4's rebuilt layout
(`make release-1.4`), and the LEF is release 1.4's. `doc/integration.rst` (Changes from
release 1.4) says what changes for chip integration.

Release 1.4 runs the core clock at 1 GHz and `axi_clk` at 500 MHz, with the function,
RTL, ports, outline, macro places, power grid and bumps of release 1.3.1 (runs 19 to 23).

Every release stays buildable from committed files. `make release-1.0`,
`make release-1.1`, `make release-1.2`, `make release-1.3.1` and `make release-1.4` extract
commits 2422842, 90f7393, 8e29998, 3e72bb2 and 72dbdb0 into `build/release-<release>` and
build each release's final layout there with that commit's own make at eight threads
(`make final`, and for release 1.2 `make eco-views`, which builds release 1.1 and its
metal-only ECO with the 1.2 views). Each gives the released DEF byte for byte. Release
1.3's layout is release 1.3.1's (DEF 69ad873a13f94dbd). `make final` on the head builds
release 1.4.1. To sign a release off again, clone its commit and run `make signoff` in the
clone, as runs 9, 11, 13, 17, 18, 23 and 25 did. Release 1.4.1 is commit 2623ee1, and the
later commits change only documents.

Run 25 built release 1.4.1 with `make signoff` from a clean clone of 2623ee1 and an empty
build folder, and its layout equals run 24's byte for byte. The figures below are from run
25, against run 23 on release 1.4's layout. Power and IR figures, and every
timing figure through the SRAMs, rest on the macros' typical-only views and are
estimates.

| Target | Specification, 1 GHz grade | Release 1.4.1 (run 25) | Release 1.4 (run 23) |
|---|---|---|---|
| Core clock `clk`, `axi_clk` (func, mbist) | at most 1.000 ns, 2.000 ns (goals `period_ns`, `period_axi_clk_ns`) | 1.000 ns, 2.000 ns | 1.000 ns, 2.000 ns |
| Setup slack, func and mbist, SS / TT / FF | at least 0, and at least +20 ps at SS (goal `setup_slack_func_SS_ns`) | +26.8 / +116.6 / +159.0 ps | +6.9 / +97.8 / +147.2 ps |
| Setup slack of the grant ready inputs, SS | | at least +32.6 ps | at least +6.9 ps |
| Setup slack, shift, SS | at least 0 | +5,447.1 ps | +5,433.3 ps |
| Hold slack, func, SS / TT / FF | at least 0 | +17.2 / +13.4 / +8.6 ps | +23.8 / +15.2 / +8.5 ps |
| Port budgets outside, descriptor, completion, grant, AXI4-Lite | 470, 590, 640, 1,060 ps; 495, 375, 325, 869 ps left inside | met | met |
| Output drivers | a buffer at each pin that drives the port alone | 1,114 of 1,114 outputs (`BUFx4f_ASAP7_75t_L`) | 25 of 1,114 |
| Cycles per accepted descriptor, per grant | at most 5 (200 million a second at 1 GHz) | 4.034, 4.030 | 4.034, 4.030 |
| Completion to next grant, uncontended | at most 12 cycles | 10 | 10 |
| Logic power on the workload | at most 8.960 mW | 7.898 mW | 7.831 mW |
| Workload power, of it in macros | | 37.06 mW, 29.16 mW | 36.99 mW, 29.16 mW |
| Static IR drop at the workload's power | at most 2.4% | 1.59% | 1.59% |
| Static IR drop at 1.25 times, per rail | at most 3% | VDD 2.30%, VSS 1.87% (`doc/ir_report.rst`) | VDD 2.29%, VSS 1.89% |
| SLVT share | at most 28% | 5.48% | 7.62% |
| Mutants caught by the testbench alone, all and control | 85%, 70% | 93.3%, 100% | 93.3%, 100% |
| Coverage by the testbench alone, lines and branches | at least 90% | 99.5%, 99.8% | 99.5%, 99.8% |
| Testbench runs and their time together | at most 12 runs, 40 s | 12 runs, 3.9 s | 12 runs, 2.9 s |
| Testbench default clock | the sign-off's 1.000 ns | 1.000 ns | 1.176 ns |
| Equivalence with the previous release's RTL | | the RTL is release 1.4's, unchanged | six units proved against release 1.3.1 (`make unit-equiv`) |
| Liberty models | every mode, checked | `func`, `shift`, `mbist` at SS and FF; `make liberty_check` passes, worst 0.02 ps optimistic and 0.63 ps pessimistic | the same models; `make liberty_check` missed by 1.03 ps optimistic and 19.92 ps pessimistic |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass |
| Die area (bounding box) | at most 68,411 um2 | 68,410 um2 | 68,410 um2 |
| Utilization of the L | 46% at the start | 47.7% with spares and taps | 47.4% |
| Placed instances | about 50,000 | 48,898 (-2.2%), plus 1,458 spare and tie cells | 48,077 (-3.8%), plus 1,458 |
| Hold cells, of them on scan inputs | | 1,350, 617 | 1,377, 648 |
| Clock skew, clk and axi_clk, SS | | 70.4, 32.2 ps | 65.4, 31.7 ps |
| Frozen boundary | same as the previous release | ports, pins, pin order and outline equal to release 1.4's; LEF unchanged | equal to release 1.3.1's |
| Scan chains | 16, full scan | 15 chains of 904 or 905 flops on clk, chain 15 of 361 on axi_clk; shift passes | the same |
| Memory BIST on the final netlist | all nine macros | pass | pass |

The outline is a polygon in a 274.212 x 249.480 um box with the northeast
136.026 x 123.660 um notched out (`doc/specification.rst`, RTL freeze). The grant
FIFO depth is 6, chosen by the sizing rule in run 2. `runs/15-power-recovery.rst` has
the power by class and by unit of releases 1.2 and 1.3, and `doc/power_map.png` shows
where their logic power went, by unit over the floorplan.

## Status

The figures of this README come from run 25, on commit 2623ee1 (release 1.4.1), and from
run 23 for release 1.4.

Closed: release 1.4.1's whole sign-off, `make signoff` on a clean clone, ends in SIGNOFF
PASS in every mode at SS, TT and FF with `clk` at 1.000 ns and `axi_clk` at 2.000 ns,
with `frozen` judged against release 1.4 and the setup goal of +20 ps met, and every
project check passes, `liberty_check` included, so `make signoff` exits 0. `--record`
and `--release` pass (run 25). The logic power, IR, SLVT, throughput and latency targets
of the 1 GHz grade are met. Release 1.4.1's RTL is release 1.4's. Releases 1.0, 1.1, 1.2,
1.3, 1.3.1 and 1.4 stay signed off at their commits and rebuild from them byte for byte
(run 25).

Open:
- The clock skew of `clk` is 70.4 ps at SS. Its early end is the input-port registers,
  whose gates take the clock one tree level higher for hold. Every timing check holds
  with it, and the port skew is 39.2 ps.
- The layout's own repair stages time with the router's default, which takes two inputs
  that one signal reaches as switching together. On the gates where that applies they
  read up to 17 ps more pessimistic than the sign-off, so they may add cells that the
  sign-off would not need. Only the timing models and their check use the sign-off's
  view (`tools/README.rst`).
- `make liberty_check` compares each arc at zero slew and 10 fF, and each clock-pin
  table at zero slew. The rest of the tables is not compared. The models' minimum period
  carries the block's setup uncertainty and their pulse width no reconvergence credit,
  which the integration notes state.
- Mutants 21 and 29 survive. They set a bit that no output reads (bit 23 of a
  completion FIFO pair entry and spare bit 35 of the schedule word), but the sign-off's
  proof of that does not finish. The testbench catches 28 of 30 without them.
- The equivalence holds with `scan_en` at 0 and an ideal gate. The macros are cut at
  their wrappers, and the top level is not in the proof.
- The delay arcs of the Liberty models carry no derate, so chip integration must
  derate the block's cell as the mode SDC files do (`doc/integration.rst`, Timing
  models).
- The scheduler's pending-list, write and join words (about 600 flops) keep their
  clocks, and 1,379 registers stand behind no gate.
- 617 hold cells remain on scan inputs (`make hold_cells`).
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
the head, rebuilds release 1.4 beside it for the frozen check, and runs the whole
sign-off and then the project's own checks. Other targets:
`make synth`, `make place`, `make route`, `make spares`, `make final`, `make views`,
`make release-1.0`, `make release-1.1`, `make release-1.2`, `make release-1.2-power`,
`make release-1.3.1`, `make release-1.4`, `make timing_map`, `make output_ports`,
`make sim-checks`, `make figures`, `make fpcheck`, `make fpcheck-metal-cases`, `make spare_check`,
`make floorplan_compare`, `make hold_cells`, `make power_breakdown`,
`make power_breakdown_cases`, `make power_map`, `make picture`, `make spare_picture`,
`make pin_order`, `make spare_map`, `make counter-sim-rtl`, `make counter-sim-netlist`,
`make counter-mutants`, `make gating-test`, `make gating-mutants`,
`make bench-run-<test>`, `make bench-runs-mutants`, `make liberty_check`,
`make liberty_check_mutant`, `make gds_compare`,
and, outside CI, `make model` (the protocol models), `make formal` (the intake
proof) and `make unit-equiv` and `make unit-equiv-mutant` (the units' equivalence with
release 1.4.1). `build/` holds every result and is never committed.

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
- `doc/spare_map.csv`: every spare cell of release 1.4.1 with its place (generated).
- `doc/spare_map_1.2.csv`: the same for release 1.2, with the net that each used spare drives (generated).
- `doc/power_map.png`: the logic power of releases 1.2 and 1.3 by unit over the floorplan (generated).
- `doc/ir_report.rst`: the static IR drop per rail at the stated power.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.
