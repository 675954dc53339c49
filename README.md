# Jorunna-QPS

Jorunna-QPS is the ordered queue-pair scheduler of an RDMA-offload DPU. It takes
112-bit work-request descriptors for 2,048 connections from the host DMA block,
keeps them in one linked list per connection over a shared pool of 1,024 slots, and
grants them round robin to eight transport engines while each connection stays below
its outstanding limit. Completions from the engines return the credit. The block is
one flat level, `jorunna_qps`, on ASAP7 at 850 MHz, with nine SRAM macros on an
L-shaped outline.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.3: the two context macros fill the west
leg, the four pool banks stand in facing pairs in the south leg, and the grant and
completion ports run along the south edge. The northeast notch is left to the DMA
block's descriptor cache.

## Releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.3.1 | 3e72bb2 | release 1.3's layout, its final DEF byte for byte, with the wait list and completion tag tests in the testbench, Liberty models of every mode and the gates proved equal to release 1.2's RTL unit by unit | `runs/18-release-1.3.1.rst` |
| 1.3 | bf2235b | release 1.2's function with 152 more clock gates, laid out again on release 1.2's floorplan and boundary | `runs/14-power-breakdown.rst`, `runs/15-power-recovery.rst`, `runs/16-release-1.3.rst`, `runs/17-release-1.3-signoff.rst` |
| 1.2 | 8e29998 | release 1.1 with the error counters stopping at bit 31, a metal-only change made from four of its spares | `runs/12-counter-stop-eco.rst`, `runs/13-release-1.2.rst` |
| 1.1 | 90f7393 | release 1.0 with 1,593 spare and tie cells in its free sites, for a later metal-only fix | `runs/10-spare-cells.rst`, `runs/11-release-1.1.rst` |
| 1.0 | 2422842 | the first signed-off layout | `runs/08-closure-signoff.rst`, `runs/09-release-1.0.rst` |

Release 1.3.1 completes release 1.3 without a layout change. At a release the sign-off
counts only the mutants that the design's own testbench catches, and release 1.3's
caught 25 of 30, one below the bar, because its wait list and completion tag cases
stood in two benches beside it. They are now the testbench's eleventh and twelfth runs,
which catch 28 of 30 alone, and `signoff run signoff/jorunna_qps.toml --release` passes
(run 18). Release 1.3's RTL is proved equal to release 1.2's unit by unit
(`make unit-equiv`), and the block hands over Liberty models of the `func`, `shift` and
`mbist` modes at SS and FF (`make views`, checked by `make liberty_check`). Its final
DEF and GDS are release 1.3's, byte for byte.

Release 1.3 is a power recovery. Release 1.2's logic, the workload's power less the
macros', drew 11.200 mW, mostly in the clock pins of flops whose clocks never stopped
(run 14). Release 1.3 puts 152 more clock gates in front of the banks that load rarely,
each with an exact enable and `scan_en` as its test enable, feeds the macro clocks and
the gates of input-port registers one clock-tree level higher, and lays the block out
again. Its logic draws **6.720 mW, 40.0% below release 1.2**, against the target of 20%
(the `logic_power_mw` goal of `signoff/jorunna_qps.toml`). Release 1.2's function, with
the error counters that stop at bit 31, is part of `rtl/`. The outline, macro places, power grid, bumps, pins and pin
order are release 1.2's, and the sign-off's `frozen` check holds the ports, pins, pin
order and outline to release 1.2's rebuilt layout. The spare plan is release 1.2's,
placed again on the new layout (1,674 spare and tie cells in 62 clusters,
`doc/spare_map.csv`). `doc/integration.rst` says what changed for chip integration: the
boundary and LEF are unchanged, and power, IR and some Liberty figures moved.

Every release stays buildable from committed files. `make release-1.0`,
`make release-1.1` and `make release-1.2` extract commits 2422842, 90f7393 and 8e29998
into `build/release-1.0`, `build/release-1.1` and `build/release-1.2` and build each
release's final layout there with that commit's own make at eight threads (`make final`,
and for release 1.2 `make eco-views`, which builds release 1.1 and its metal-only ECO
with the 1.2 views). Each gives the released DEF byte for byte. Releases 1.3 and
1.3.1 share one layout, which `make final` on the head builds. Release 1.3.1 is commit
3e72bb2. The later commits change only documents and the rule by which `make unit-equiv`
calls a unit proved (c35fad5), so `make views` on the head builds its hand-off
views. To sign a release off again, clone its commit and run `make signoff` in the
clone, as runs 9, 11, 13, 17 and 18 did.

Run 18 built release 1.3.1 with `make signoff` from a clean clone of 3e72bb2 and an
empty build folder, and signed it off, with `--record` and `--release` passing too. The
figures below are from run 18. Every figure of the layout equals run 17's, and the
mutant and coverage rows now come from the testbench alone. Power and IR figures, and
every timing figure through the SRAMs, rest on the macros' typical-only views and are
estimates.

| Target | Specification | Release 1.3.1 (run 18) | Release 1.3 (run 17) |
|---|---|---|---|
| Mutants caught by the testbench alone, all and control | 85%, 70% | 93.3%, 100% (28 of 30, 20 of 20) | 83.3%, 85% (93.3%, 100% with two benches beside it) |
| Coverage by the testbench alone, lines and branches | at least 90% | 99.5%, 99.8% | 99.3%, 99.5% |
| Testbench runs and their time together | at most 12 runs, 40 s | 12 runs, 5.4 s | 10 runs, 4.7 s |
| Equivalence with release 1.2's RTL | | six units proved (`make unit-equiv`) | no verdict |
| Liberty models | every mode | `func`, `shift`, `mbist` at SS and FF | `func` at SS and FF |
| Logic power on the workload | at most 8.960 mW, 20% below 1.2's 11.200 mW | 6.720 mW (-40.0%) | 6.720 mW |
| Workload power, of it in macros | | 32.2 mW, 25.5 mW | the same |
| Cycles per accepted descriptor | at most 5 | 4.034 | 4.034 |
| Cycles per grant | at most 5 | 4.030 | 4.030 |
| Completion to next grant, uncontended | at most 12 cycles | 10 | 10 |
| Setup slack, func and mbist, SS / TT / FF | at least 0 | +68.9 / +200.1 / +269.8 ps | the same |
| Setup slack, shift, SS | at least 0 | +5,372.8 ps | the same |
| Hold slack, func, SS / TT / FF | at least 0 | +16.2 / +13.6 / +6.7 ps | the same |
| Router violations, DRC, LVS | none | 0, 0, pass | the same |
| Static IR drop at the workload's power | at most 2.4% | 1.37% | 1.37% |
| Static IR drop at 1.25 times, per rail | at most 3% | VDD 1.72%, VSS 1.47% (`doc/ir_report.rst`) | the same |
| SLVT share | at most 28% | 1.83% | 1.83% |
| Die area (bounding box) | at most 68,411 um2 | 68,410 um2 | 68,410 um2 |
| Starting utilization of the L | 46% | 46.3% placed (47.4% with spares and taps) | the same |
| Placed instances | about 50,000 | 48,249 (-3.5%), plus 1,674 spare and tie cells | the same |
| Registers behind a clock gate | full clock gating | 12,547 of 13,926 (90.1%), 236 gates | the same |
| Clock skew, clk and axi_clk, SS | | 65.9, 37.0 ps | the same |
| Frozen against release 1.2 | same boundary | ports, pins, pin order and outline equal | the same |
| Scan chains | 16, full scan | 15 chains of 904 or 905 flops on clk, one of 361 on axi_clk; shift passes; 124 spare flops off the chains | the same |
| Memory BIST on the final netlist | all nine macros | pass | pass |

The outline is a polygon in a 274.212 x 249.480 um box with the northeast
136.026 x 123.660 um notched out (`doc/specification.rst`, RTL freeze). The grant
FIFO depth is 6, chosen by the sizing rule in run 2. `runs/15-power-recovery.rst` has
the power by class and by unit, the gating coverage and the hold cells of both releases,
and `doc/power_map.png` shows where the logic power went, by unit over the floorplan.

## Status

The figures of this README come from run 18, on commit 3e72bb2, and from runs 15 and
17 on the same layout (the RTL, flow and constraints of commit 7c3b52b, with the GDS
written without dates from 3e72bb2 on).

Closed: release 1.3.1's whole sign-off, `make signoff` on a clean clone, ends in
SIGNOFF PASS in every mode at SS, TT and FF, with `frozen` judged against release 1.2
and every project check passing, and `--record` and `--release` pass (run 18). The
final DEF is release 1.3's byte for byte (69ad873a...), and the GDS equals release
1.3's record for record but for the dates in its headers (`make gds_compare`). The
logic power target of release 1.3 stays met. Release 1.3's RTL is proved equal to
release 1.2's in all six units. Releases 1.0, 1.1, 1.2 and 1.3 stay signed off at
their commits and rebuild from them.

Open:
- Mutants 21 and 29 survive. They set a bit that no output reads (bit 23 of a
  completion FIFO pair entry and spare bit 35 of the schedule word), but the sign-off's
  proof of that does not finish. The testbench catches 28 of 30 without them.
- The equivalence with release 1.2 holds with `scan_en` at 0 and an ideal gate that
  takes its enable at the rising edge. The macros are cut at their wrappers, and the
  top level, whose only change is the `scan_en` wiring of the new gates, is not in the
  proof. The lockstep gating test still runs release 1.2's RTL beside release 1.3's
  on all twelve tests.
- The delay arcs of the Liberty models carry no derate, so chip integration must
  derate the block's cell as the mode SDC files do (`doc/integration.rst`, Timing
  models). The clock arcs of the models are not checked.
- The scheduler's pending-list, write and join words (about 600 flops) keep their
  clocks, and 1,379 registers stand behind no gate.
- The clock skew of `clk` doubled to 65.9 ps at SS, because a gated register is
  clocked later than an ungated one and the tree is balanced at the gates' clock pins,
  not at the registers behind them. Every timing check holds with it, and the port
  skew is 37.7 ps. This belongs to the next layout.
- 372 hold cells remain before the macros and 173 on paths from input ports
  (`make hold_cells`).
- DRC ran on the windows that the sign-off command chooses, not on the whole die.
- The spares' reach of 300 um is an estimate, and while unused the spares are
  untestable. A spare flop that a fix takes into use stands off the scan chains (124
  flops, 0.89% of the block's).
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
the head, rebuilds release 1.2 beside it for the frozen check, and runs the whole
sign-off and then the project's own checks. Other targets:
`make synth`, `make place`, `make route`, `make spares`, `make final`, `make views`,
`make release-1.0`, `make release-1.1`, `make release-1.2`, `make release-1.2-power`,
`make sim-checks`, `make figures`, `make fpcheck`, `make spare_check`,
`make floorplan_compare`, `make hold_cells`, `make power_breakdown`,
`make power_breakdown_cases`, `make power_map`, `make picture`, `make spare_picture`,
`make pin_order`, `make spare_map`, `make counter-sim-rtl`, `make counter-sim-netlist`,
`make counter-mutants`, `make gating-test`, `make gating-mutants`,
`make bench-run-<test>`, `make bench-runs-mutants`, `make liberty_check`,
`make liberty_check_mutant`, `make gds_compare`,
and, outside CI, `make model` (the protocol models), `make formal` (the intake
proof) and `make unit-equiv` and `make unit-equiv-mutant` (the units' equivalence with
release 1.2). `build/` holds every result and is never committed.

The project needs the sign-off command `signoff`, which is its sign-off, OpenROAD,
OpenSTA, Yosys, Verilator, KLayout, Python 3, SymbiYosys with Yices for
`make formal` and `make unit-equiv` and, for `make model`, the Debian package rumur.
Synthesis, place and route, simulation and equivalence run on the tools named in
`tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and RTL freeze.
- `doc/interface.rst`: ports, registers and what happens when requests meet.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/pin_order.rst`: every port in its order along each edge.
- `doc/spare_map.csv`: every spare cell of release 1.3 with its place (generated).
- `doc/spare_map_1.2.csv`: the same for release 1.2, with the net that each used spare drives (generated).
- `doc/power_map.png`: the logic power of releases 1.2 and 1.3 by unit over the floorplan (generated).
- `doc/ir_report.rst`: the static IR drop per rail at the stated power.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.
