# Jorunna-QPS

Jorunna-QPS is the ordered queue-pair scheduler of an RDMA-offload DPU. It takes
112-bit work-request descriptors for 2,048 connections from the host DMA block,
keeps them in one linked list per connection over a shared pool of 1,024 slots, and
grants them round robin to eight transport engines while each connection stays below
its outstanding limit. Completions from the engines return the credit. The block is
one flat level, `jorunna_qps`, on ASAP7 at 850 MHz, with nine SRAM macros on an
L-shaped outline.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.1, which release 1.2 changes only in a
few wires of the register block: the two context macros fill the west
leg, the four pool banks stand in facing pairs in the south leg, and the grant and
completion ports run along the south edge. The northeast notch is left to the DMA
block's descriptor cache.

## Releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.2 | 8e29998 | release 1.1 with the error counters stopping at bit 31, a metal-only change made from four of its spares | `runs/12-counter-stop-eco.rst`, `runs/13-release-1.2.rst` |
| 1.1 | 90f7393 | release 1.0 with 1,593 spare and tie cells in its free sites, for a later metal-only fix | `runs/10-spare-cells.rst`, `runs/11-release-1.1.rst` |
| 1.0 | 2422842 | the first signed-off layout | `runs/08-closure-signoff.rst`, `runs/09-release-1.0.rst` |

Release 1.2 changes the function of release 1.1 in its metal layers alone: the four
error counters stop once their bit 31 is set (`doc/interface.rst`, Registers). Its ECO
stage took two AO22 and two OR2 spares from the committed spare map, wired them into the
counters' clock-gate enables and routed the 18 changed nets on M2 to M4. No cell was
added, removed, resized or moved, and only the masks V1, M2, V2, M3, V3 and M4 differ
from release 1.1. The RTL change is now part of `rtl/` itself, and the testbench with
it is the one in `tb/`.

The head is work towards release 1.3, a power recovery that gates the logic's clocks
anew and lays the block out again on release 1.2's floorplan, with the same boundary.
Its target is logic power (the workload's power less the macros') at least 20% below
release 1.2's 11.200 mW, a goal of `signoff/jorunna_qps.toml`. Until release 1.3 is
signed off, the figures below are release 1.2's, from run 13 on commit 8e29998.

Release 1.1 is release 1.0's placement and routing with spare cells added by the
spare stage (`flow/spares.tcl`) and the wires near them routed again (390 nets). The
sign-off's frozen check holds its netlist, clock tree, placement, pins, pin order and
outline to release 1.0, with the spares as the only exception. The spare plan is in `doc/specification.rst`,
section Spare cells, and the spare map, which the next metal-only change reads, is in
`doc/spare_map.csv` and among the hand-off views.

Run 13 ran `make signoff` on a clean clone of 8e29998. It rebuilt release 1.1 byte
for byte, release 1.0 beside it and release 1.2 from release 1.1, and the whole
sign-off printed **SIGNOFF PASS** for both configurations, `signoff/jorunna_qps.toml`
(release 1.1) and `signoff/jorunna_qps_eco1.toml` (release 1.2), with `frozen` judged in
each. The project's own checks passed on both layouts, and
`signoff run signoff/jorunna_qps_eco1.toml --release` passed with nothing open. The
figures below are release 1.2's, from run 13. Release 1.1's are the same, but for the
rows on release 1.2's change and the shift slack, 0.3 ps higher
(`runs/12-counter-stop-eco.rst` compares the two), and release 1.1 passed `--release`
in run 11. Power and IR
figures, and every timing figure through the SRAMs, rest on the macros' typical-only
views and are estimates.

Every release stays buildable from committed files. `make release-1.0`,
`make release-1.1` and `make release-1.2` extract commits 2422842, 90f7393 and 8e29998
into `build/release-1.0`, `build/release-1.1` and `build/release-1.2` and build each
release's final layout there with that commit's own make (`make final`, and for release
1.2 `make eco-views`, which builds release 1.1 and its ECO with the 1.2 views), byte for
byte the released one. The frozen check of the head starts from release 1.2's layout. To
sign a release off again, clone its commit and run `make signoff` in the clone, as runs
9, 11 and 13 did.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per accepted descriptor | at most 5 | 4.034 | 13, `+test=workload` |
| Cycles per grant | at most 5 | 4.030 | 13, `+test=workload` |
| Completion to next grant, uncontended | at most 12 cycles | 10 | 13, `+test=latency` |
| Setup slack, func and mbist, SS / FF | at least 0 | +70.3 / +270.9 ps | 13 |
| Setup slack, shift, SS / FF | at least 0 | +5,377 / +5,509 ps | 13 |
| Hold slack, every mode, SS / FF | at least 0 | +20.7 / +4.1 ps | 13 |
| Router violations, DRC, LVS | none | 0, 0, pass | 13 |
| Static IR drop at the workload's power | at most 2.4% | 1.43% | 13 |
| Static IR drop at 1.25 times, per rail | at most 3% | VDD 1.76%, VSS 1.60% | 13, `doc/ir_report.rst` |
| Workload power | | 36.7 mW, 25.5 mW of it in macros | 13 |
| SLVT share | at most 28% | 1.20% | 13 |
| Starting utilization of the L | 46% | 46.0% (48.2% routed, spares included) | 13 |
| Die area (bounding box) | at most 68,411 um2 | 68,410 um2 | 13 |
| Placed instances | about 50,000 | 52,286 (+4.6%), plus 1,593 spare and tie cells | 13 |
| Spare cells | a plan of its own | 59 clusters, 1,357 spares and 236 tie cells, 180.6 um2 | 13 |
| Frozen, release 1.1 against 1.0 | only the spares change | 1,593 cells added, none moved, resized or removed | 13 |
| Frozen, release 1.2 against 1.1 | no cell added, removed, resized or moved | none; 18 nets rerouted; base layers and V4 to M9 unchanged | 13 |
| Spares used by release 1.2 | one gate for each error counter | 4 (2 AO22x1, 2 OR2x2) | 13 |
| Masks changed by release 1.2 | metal only | V1, M2, V2, M3, V3, M4 | 13, `make eco-layers` |
| Error counters stop at bit 31 | interface, Registers | counter bench passes on the patched RTL and the final netlist, fails on release 1.1's | 13 |
| Coverage, lines and branches | at least 90% | 99.7%, 99.4% | 13 |
| Mutants caught, all and control | 85%, 70% | 90%, 95%; 13 of 13 of the changed lines | 13 |
| Clock skew, clk and axi_clk, SS | | 32.5, 8.9 ps | 13 |
| Scan chains | 16, full scan | 15 chains of 904 or 905 flops on clk, one of 361 on axi_clk; shift passes; 118 spare flops off the chains | 13 |
| Memory BIST on the final netlist | all nine macros | pass | 13 |

The outline is a polygon in a 274.212 x 249.480 um box with the northeast
136.026 x 123.660 um notched out (`doc/specification.rst`, RTL freeze). The grant
FIFO depth is 6, chosen by the sizing rule in run 2.

## Status

Closed: the whole sign-off passes in every mode at SS, TT and FF for releases 1.1 and
1.2, with the figures in `runs/signoff.csv`. Release 1.1 is held to release 1.0 and
release 1.2 to release 1.1 by their frozen checks. The design is 4.6% over the planned
50,000 instances, since the scan chains are ordered by clock leaf and hold repair pads
only the ends that miss (`runs/07-scan-hold-cause.rst`); the spares come on top of that
count. The engines' rule for completions and the block's behaviour with a forged live
tag are defined and tested (review row VF-1). The router reached four spares in the
register block through the finished wiring of release 1.1, on M2 to M4 alone, with no
violation (run 12). The hand-off views come from `make views` and `make eco-views`
(`doc/integration.rst`), and the pin order is in `doc/pin_order.rst`.

Open:
- Four mutants survive (`runs/08-closure-signoff.rst`). Three change no output by
  reading, and `make formal` proves that the fourth, in the intake, cannot be reached.
  The sign-off command could not prove any of them equivalent. The draw of release 1.2
  took no mutant from its changed lines, which `make counter-mutants` covers instead.
- DRC ran on the windows that the sign-off command chooses, not on the whole die.
- The Liberty models time the `func` mode alone.
- The spares' reach of 300 um is an estimate: the fix of release 1.2 took spares within
  18 um of the logic it changed, and no spare flop or long route has been tried.
- While unused, the spares are untestable, and a spare flop that a fix takes into use
  stands off the scan chains (118 flops, 0.85% of the block's).
- The registers do not tell the releases apart (review row CR-2), so software must learn
  from the chip whether an error counter stops.
- The counter bench cannot show from the ports in which cycle a counter stops, so a
  clearing write in exactly the stopping cycle is checked only as one of the cycles
  around it (`runs/12-counter-stop-eco.rst`).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the bench, the design rules, mutants and coverage beside the flow through
placement, then the floorplan and scan check, equivalence of the placed netlist with
the RTL and the early sign-off on the placed design, and the counter stop bench on the
RTL. It prints what ran and what passed, and takes about 10 minutes.

`make signoff` rebuilds everything from the sources to GDS and the hand-off views of
the head, rebuilds release 1.2 beside it for the frozen check, and runs the whole
sign-off and then the project's own checks. Other targets:
`make synth`, `make place`, `make route`, `make spares`, `make final`, `make views`,
`make release-1.0`, `make release-1.1`, `make release-1.2`, `make sim-checks`,
`make figures`, `make fpcheck`, `make spare_check`, `make picture`,
`make spare_picture`, `make pin_order`, `make spare_map`,
`make counter-sim-rtl`, `make counter-sim-netlist`, `make counter-mutants`,
and, outside CI, `make model` (the protocol models) and `make formal` (the intake
proof). `build/` holds every result and is never committed.

The project needs the sign-off command `signoff`, which is its sign-off, OpenROAD,
OpenSTA, Yosys, Verilator, KLayout, Python 3, SymbiYosys with Yices for
`make formal` and, for `make model`, the Debian package rumur. Synthesis, place and
route, simulation and equivalence run on the tools named in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and RTL freeze.
- `doc/interface.rst`: ports, registers and what happens when requests meet.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/pin_order.rst`: every port in its order along each edge.
- `doc/spare_map.csv`: every spare cell of release 1.1 with its place (generated).
- `doc/spare_map_1.2.csv`: the same for release 1.2, with the net that each used spare drives (generated).
- `doc/ir_report.rst`: the static IR drop per rail at the stated power.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.
