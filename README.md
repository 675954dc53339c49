# Jorunna-QPS

Jorunna-QPS is the ordered queue-pair scheduler of an RDMA-offload DPU. It takes
112-bit work-request descriptors for 2,048 connections from the host DMA block,
keeps them in one linked list per connection over a shared pool of 1,024 slots, and
grants them round robin to eight transport engines while each connection stays below
its outstanding limit. Completions from the engines return the credit. The block is
one flat level, `jorunna_qps`, on ASAP7 at 850 MHz, with nine SRAM macros on an
L-shaped outline.

![Placed layout](doc/layout.png)

The picture is the placed design of run 3 (`runs/03-ci-placement-depth6.rst`): the
two context macros fill the west leg, the four pool banks stand in facing pairs in
the south leg, and the grant and completion ports run along the south edge.

## Targets and results

Figures come from commit efb7799 and the runs named. The design is **not signed
off**: no `signoff run` of the whole design has been made yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per accepted descriptor | at most 5 | 4.042 | bench `+test=workload`, run 3 |
| Cycles per grant | at most 5 | 4.028 | bench `+test=workload`, run 3 |
| Completion to next grant, uncontended | at most 12 cycles | 10 | bench `+test=latency`, run 3 |
| Context read-modify-write bypass | one cycle | one cycle (RTL) | protocol models, `make model` |
| Core clock at SS, placed | 1.176 ns | +56.4 ps WNS, ideal clocks | run 3 |
| Scan shift and mbist modes, placed | 10 ns and 1.176 ns | +5,369 ps and +56.4 ps | run 3 |
| Placed instances | about 50,000 | 48,550 (depth 6) | run 2 |
| Starting utilization of the L | 46% | 46.0% (47.0% placed) | run 3 |
| SLVT share | at most 28% | 3.5% | run 3 |
| Mutants caught | 85% of 30, 70% of 20 control | 73%, 60% | run 3 (open) |
| Placed netlist equal to the RTL | proved | proved | run 3 |
| Hold, routed timing, IR drop, DRC, LVS | see the specification | not yet run | |

The outline is a polygon of 274.2 x 249.5 um with the northeast 133.4 x 121.2 um
notched out (run 3). Timing figures rest on the typical-only SRAM views with a 10%
derate, and are estimates.

## Status

Closed:
- RTL of every unit, at full size, with memory BIST, clock gates and scan ports.
- The testbench: ten runs, all passing in 4.4 s after a 1.5-minute build.
- The protocol models: three checks and nine failing variants (`make model`).
- Constraints for `func`, `shift` and `mbist`; synthesis; the flow through placement
  with 16 scan chains; equivalence of the placed netlist; the early sign-off.

Open (listed in `signoff/pending` where the sign-off command judges them):
- Mutant scores below the bars (22 of 30, 12 of 20 control).
- Clock trees, routing, GDS, the whole sign-off in every mode, IR drop, the memory
  BIST and scan shift simulations on the final netlist, coverage and RTL freeze.
- A completion with a forged live tag that arrives before the genuine one makes the
  genuine one drop as a duplicate, so that credit is lost. The design review table
  lists it; the bench does not test it.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the bench, the design rules and the mutants beside the flow through
placement, then proves the placed netlist equal to the RTL, runs the early sign-off
on the placed design and the floorplan and scan check. It takes about 11 minutes.
Other targets: `make synth`, `make place`, `make fpcheck`, `make picture`,
`make model` (outside CI), `make route`, `make final` and `make signoff` (the whole
flow to GDS and the whole sign-off).

`build/` holds every result and is never committed. Make it a link to a folder
outside the checkout if you want results to survive a fresh clone.

The project needs the sign-off command `signoff`, which is the project's sign-off,
OpenROAD, Yosys, Verilator, KLayout, Python 3 and, for `make model`, the Debian
package rumur. Synthesis, place and route, simulation and equivalence run on the
tools named in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and what happens when requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.
