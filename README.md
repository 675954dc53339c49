# Jorunna-QPS

Jorunna-QPS is the ordered queue-pair scheduler of an RDMA-offload DPU. It takes
112-bit work-request descriptors for 2,048 connections from the host DMA block,
keeps them in one linked list per connection over a shared pool of 1,024 slots, and
grants them round robin to eight transport engines while each connection stays below
its outstanding limit. Completions from the engines return the credit. The block is
one flat level, `jorunna_qps`, on ASAP7 at 850 MHz, with nine SRAM macros on an
L-shaped outline.

![Placed layout](doc/layout.png)

The picture is the placed design of run 3: the two context macros fill the west leg,
the four pool banks stand in facing pairs in the south leg, and the grant and
completion ports run along the south edge.

## Targets and results

Figures come from the RTL frozen at commit 9ad3e6a, laid out by the flow of commit
f75bafc (run 4) and judged by the whole sign-off of run 5. Power and IR figures, and
every timing figure through the SRAMs, rest on the macros' typical-only views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per accepted descriptor | at most 5 | 4.034 | 5, `+test=workload` |
| Cycles per grant | at most 5 | 4.030 | 5, `+test=workload` |
| Completion to next grant, uncontended | at most 12 cycles | 10 | 5, `+test=latency` |
| Setup slack, func and mbist, SS / FF | at least 0 | +87.8 / +275.6 ps | 5 |
| Setup slack, shift, SS / FF | at least 0 | +5,389 / +5,514 ps | 5 |
| Hold slack, every mode, SS / FF | at least 0 | +29.2 / +8.3 ps | 5 |
| Router violations, DRC, LVS | none | 0, 0, pass | 5 |
| Static IR drop at the workload's power | at most 2.4% | 1.57% (VDD) | 5 |
| Static IR drop at 1.25 times, per rail | at most 3% | VDD 2.14%, VSS 1.83% | 6 |
| Workload power | | 36.7 mW, 25.5 mW of it in macros | 5 |
| SLVT share | at most 28% | 2.0% | 6 |
| Starting utilization of the L | 46% | 46.0% (49.2% routed) | 4, 6 |
| Placed instances | about 50,000 | 48,550 placed, 60,703 routed | 2, 6 |
| Coverage, lines and branches | at least 90% | 99.5%, 99.2% | 5 |
| Mutants caught, all and control | 85%, 70% | 86.7%, 85% | 5 |
| Clock skew, clk and axi_clk, SS | | 26.1, 10.3 ps | 6 |

The outline is a polygon in a 274.212 x 249.480 um box with the northeast
136.026 x 123.660 um notched out (`doc/specification.rst`, RTL freeze). The grant
FIFO depth is 6, chosen by the sizing rule in run 2.

## Status

**SIGNOFF PASS**: the whole sign-off of run 5 passed in every mode at SS, TT and FF.
Its figures are in `runs/signoff.csv` and its report lines in
`runs/05-signoff-record.rst`. The project's own checks (run 6) pass: the scan shift
through all 16 chains (15 clk chains of 904 or 905 flops and one axi_clk chain of
361), the memory BIST on the final netlist with all nine macros passing, no unknown
control output after reset, the per-rail IR drop, clock balance, SLVT share and the
floorplan check. The protocol models pass (`make model`).

Open:
- The routed design holds 60,703 instances, 21% over the planned 50,000. Hold
  buffers are most of the growth, about 6,000 of them on scan inputs.
- A completion with a forged live tag that arrives before the genuine one makes the
  genuine one drop as a duplicate (review row VF-1); the bench does not test it.
- Three mutants are not reached by the bench (`runs/05-signoff-record.rst`).
- DRC ran on 140 of the die's 700 windows, as the sign-off command chooses.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the bench, the design rules, mutants and coverage beside the flow through
placement, then proves the placed netlist equal to the RTL, runs the early sign-off
on the placed design and the floorplan and scan check. It takes about 12 minutes.

`make signoff` rebuilds everything from the sources to GDS and the hand-off views,
runs the whole sign-off, and then the project's own checks. Other targets:
`make synth`, `make place`, `make route`, `make final`, `make views`,
`make sim-checks`, `make figures`, `make fpcheck`, `make picture` and `make model`
(the protocol models, outside CI). `build/` holds every result and is never
committed.

The project needs the sign-off command `signoff`, which is its sign-off, OpenROAD,
OpenSTA, Yosys, Verilator, KLayout, Python 3 and, for `make model`, the Debian
package rumur. Synthesis, place and route, simulation and equivalence run on the
tools named in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and RTL freeze.
- `doc/interface.rst`: ports, registers and what happens when requests meet.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.
