# Jorunna-QPS

Jorunna-QPS is the ordered queue-pair scheduler of an RDMA-offload DPU. It takes
112-bit work-request descriptors for 2,048 connections from the host DMA block,
keeps them in one linked list per connection over a shared pool of 1,024 slots, and
grants them round robin to eight transport engines while each connection stays below
its outstanding limit. Completions from the engines return the credit. The block is
one flat level, `jorunna_qps`, on ASAP7 at 850 MHz, with nine SRAM macros on an
L-shaped outline.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.0: the two context macros fill the west
leg, the four pool banks stand in facing pairs in the south leg, and the grant and
completion ports run along the south edge. The northeast notch is left to the DMA
block's descriptor cache.

## Release 1.0

Release 1.0 is commit 2422842. Run 9 (`runs/09-release-1.0.rst`) ran `make signoff`
on a clean clone of it: the flow rebuilt the layout of run 8 byte for byte, the whole
sign-off printed **SIGNOFF PASS**, the project's own checks passed, and
`signoff run signoff/jorunna_qps.toml --release` passed with nothing open. The
figures below come from runs 8 and 9, which judged that one layout. Power and IR
figures, and every timing figure through the SRAMs, rest on the macros' typical-only
views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per accepted descriptor | at most 5 | 4.034 | 9, `+test=workload` |
| Cycles per grant | at most 5 | 4.030 | 9, `+test=workload` |
| Completion to next grant, uncontended | at most 12 cycles | 10 | 9, `+test=latency` |
| Setup slack, func and mbist, SS / FF | at least 0 | +73.7 / +270.9 ps | 9 |
| Setup slack, shift, SS / FF | at least 0 | +5,377 / +5,509 ps | 9 |
| Hold slack, every mode, SS / FF | at least 0 | +20.7 / +4.0 ps | 9 |
| Router violations, DRC, LVS | none | 0, 0, pass | 9 |
| Static IR drop at the workload's power | at most 2.4% | 1.43% | 9 |
| Static IR drop at 1.25 times, per rail | at most 3% | VDD 1.76%, VSS 1.60% | 9, `doc/ir_report.rst` |
| Workload power | | 36.7 mW, 25.5 mW of it in macros | 9 |
| SLVT share | at most 28% | 1.23% | 9 |
| Starting utilization of the L | 46% | 46.0% (47.8% routed) | 9 |
| Die area (bounding box) | at most 68,411 um2 | 68,410 um2 | 9 |
| Placed instances | about 50,000 | 48,588 placed, 52,286 routed (+4.6%) | 9 |
| Coverage, lines and branches | at least 90% | 99.7%, 99.4% | 9 |
| Mutants caught, all and control | 85%, 70% | 90%, 95% | 9 |
| Clock skew, clk and axi_clk, SS | | 32.5, 8.9 ps | 9 |
| Scan chains | 16, full scan | 15 chains of 904 or 905 flops on clk, one of 361 on axi_clk; shift passes | 9 |
| Memory BIST on the final netlist | all nine macros | pass, and a planted fault is reported | 9 |

The outline is a polygon in a 274.212 x 249.480 um box with the northeast
136.026 x 123.660 um notched out (`doc/specification.rst`, RTL freeze). The grant
FIFO depth is 6, chosen by the sizing rule in run 2.

## Status

Closed: the whole sign-off passes in every mode at SS, TT and FF, with the figures in
`runs/signoff.csv`. The routed design is 4.6% over the planned 50,000 instances,
since the scan chains are ordered by clock leaf and hold repair pads only the ends that
miss (`runs/07-scan-hold-cause.rst`). The engines' rule for completions and the
block's behaviour with a forged live tag are defined and tested (review row VF-1).
The hand-off views come from `make views` (`doc/integration.rst`), and the pin order
is in `doc/pin_order.rst`.

Open:
- Four mutants survive (`runs/08-closure-signoff.rst`). Three change no output by
  reading, and `make formal` proves that the fourth, in the intake, cannot be reached.
  The sign-off command could not prove any of them equivalent.
- DRC ran on the windows that the sign-off command chooses, not on the whole die.
- The Liberty models time the `func` mode alone.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the bench, the design rules, mutants and coverage beside the flow through
placement, then the floorplan and scan check, equivalence of the placed netlist with
the RTL and the early sign-off on the placed design. It prints what ran and what
passed, and takes about 10 minutes.

`make signoff` rebuilds everything from the sources to GDS and the hand-off views,
runs the whole sign-off, and then the project's own checks. Other targets:
`make synth`, `make place`, `make route`, `make final`, `make views`,
`make sim-checks`, `make figures`, `make fpcheck`, `make picture`, `make pin_order`,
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
- `doc/ir_report.rst`: the static IR drop per rail at the stated power.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.
