# Jorunna-QPS

Jorunna-QPS is the ordered queue-pair scheduler of an RDMA-offload DPU. It takes
112-bit work-request descriptors for 2,048 connections from the host DMA block,
keeps them in one linked list per connection over a shared pool of 1,024 slots, and
grants them round robin to eight transport engines while each connection stays below
its outstanding limit. Completions from the engines return the credit. The block is
one flat level, `jorunna_qps`, on ASAP7 with nine SRAM macros on an L-shaped outline.
Releases from 1.4 on are its 1 GHz speed grade, and earlier ones run at 850 MHz.
The grant FIFO depth is 6 (run 2).

![Routed layout](doc/layout.png)

The picture is release 1.5's routed layout. The context macros fill the west leg, the
pool banks stand in facing pairs in the south leg above the grant and completion ports,
and the northeast notch is left to the DMA block's descriptor cache.

## Releases

| Release | Commit | What it is | Runs |
|---|---|---|---|
| 1.5 | 2749c39 | the REVISION register, with the base layers laid out again from the changed RTL | 26 to 28 |
| 1.4.1 | 2623ee1 | release 1.4's RTL laid out again with a buffer at every port pin, and Liberty models that pass their check | 24, 25 |
| 1.4 | 72dbdb0 | the 1 GHz speed grade, release 1.3.1's RTL laid out again | 19 to 23 |
| 1.3.1 | 3e72bb2 | release 1.3's layout with two more testbench runs, Liberty models of every mode and a proof against release 1.2 | 18 |
| 1.3 | bf2235b | release 1.2's function with 152 more clock gates, laid out again | 14 to 17 |
| 1.2 | 8e29998 | error counters that stop at bit 31, a metal-only change | 12, 13 |
| 1.1 | 90f7393 | release 1.0 with 1,593 spare and tie cells | 10, 11 |
| 1.0 | 2422842 | the first signed-off layout | 8, 9 |

[Jorunna-QPS Releases](doc/releases.rst) tells what each release changed, with its
figures and findings. Each run has a record in [runs/](runs/README.rst).

## Targets

Power and IR figures, and every timing figure through the SRAMs, rest on the macros'
typical-only views and are estimates.

| Target (limit) | 1.4.1 (run 25) | 1.5 (run 28) |
|---|---|---|
| Period of `clk`, `axi_clk` (1.000, 2.000 ns) | 1.000, 2.000 ns | 1.000, 2.000 ns |
| Setup slack SS / TT / FF (0, +20 ps at SS) | +26.8 / +116.6 / +159.0 ps | +40.5 / +124.5 / +168.0 ps |
| Hold slack SS / TT / FF (0) | +17.2 / +13.4 / +8.6 ps | +17.0 / +11.7 / +7.4 ps |
| Worst grant ready path, SS | +32.6 ps | +47.0 ps |
| Port budgets | met | met |
| Outputs with a buffer at the pin | 1,114 of 1,114 | 1,114 of 1,114 |
| `liberty_check`, worst optimistic, pessimistic | pass, 0.02, 0.63 ps | pass, 0.01, 0.62 ps |
| Logic power (8.960 mW), total | 7.898, 37.06 mW | 7.629, 36.80 mW |
| IR drop at the workload (2.4%) | 1.59% | 1.59% |
| IR drop at 1.25 times, VDD, VSS (3%) | 2.30%, 1.87% | 2.29%, 1.85% |
| SLVT share (28%) | 5.48% | 4.82% |
| Instances (about 50,000), spare and tie cells | 48,898, 1,458 | 48,744, 1,674 |
| Hold cells, on scan inputs | 1,350, 617 | 1,505, 643 |
| Skew of `clk`, `axi_clk`, SS | 70.4, 32.2 ps | 66.9, 51.1 ps |
| Cycles per descriptor, per grant (5) | 4.034, 4.030 | 4.034, 4.030 |
| Completion to next grant (12 cycles) | 10 | 10 |
| Mutants caught, all, control (85%, 70%) | 93.3%, 100% | 93.3%, 100% |
| Coverage, lines, branches (90%) | 99.5%, 99.8% | 99.5%, 99.8% |
| REVISION register | none, SLVERR at 0x44 | 0x00000100 at 0x44, OKAY |

## Status

Release 1.5 is signed off: run 28 ran `make signoff` on a clean clone of commit 2749c39,
and it exited 0 with SIGNOFF PASS for the block and for the trial metal revision and
every project check passing. `--record` left `runs/signoff.csv` unchanged and `--release`
passed. The figures of release 1.4.1 come from run 25 on commit 2623ee1, those of 1.5
from run 28, whose layout is run 26's byte for byte. Releases 1.0 to 1.4.1 rebuilt byte
for byte in run 28. Later commits change only documents.

Release 1.5 closes review rows CR-2 (the registers tell releases apart from 1.5 on) and
PB-7 (every layout stage times each input of a gate alone).

These items are open:
- The `clk` skew is 66.9 ps and the `axi_clk` skew 51.1 ps at SS, because the
  input-port registers take the clock one tree level higher for hold. Every timing
  check holds, and the port skew is 38.5 ps.
- Releases 1.0 to 1.4.1 cannot be told apart by their registers, and nothing ties the
  base field to the layout (row RV-6).
- `liberty_check` compares each arc at zero slew and 10 fF and each clock-pin table at
  zero slew, and no other table point. The models' minimum period carries the setup
  uncertainty and their pulse width no reconvergence credit.
- The Liberty delay arcs carry no derate, so you must derate the block as the mode SDC
  files do (*Jorunna-QPS Integration Notes*, Timing models).
- Mutants 21 and 29 survive. They set bits that no output reads, but the sign-off's
  proof of that does not finish.
- The equivalence holds with `scan_en` at 0 and an ideal gate, with the macros cut at
  their wrappers and the top level left out. The register block's unit proof leaves
  out word 17 (0x44).
- The scheduler's pending-list, write and join words (about 600 flops) keep their
  clocks, and 1,379 registers stand behind no gate.
- 643 hold cells remain on scan inputs (`make hold_cells`).
- DRC ran only on the windows that the sign-off chooses.
- The spares' reach of 300 um is an estimate, and unused spares cannot be tested.
- The counter bench cannot show from the ports in which cycle a counter stops (run 12).

## Building and testing

The test command, which CI runs, is `make ci`. It runs the bench, design rules,
mutants and coverage beside the flow through placement, then the floorplan and scan
check, the same check on spoiled metal revision cells, equivalence of the placed
netlist, the early sign-off, the counter bench on the RTL, the lockstep gating test
against release 1.2, and the wait list, completion tag and REVISION runs on their
mutants, and prints what passed.

`make signoff` builds the head from the sources to GDS and the hand-off views, rebuilds
release 1.4.1 beside it for the `frozen` check, and runs the whole sign-off and the
project's checks. It then makes the trial metal revision on a copy of the routed
layout (`eco/`), signs it off with `signoff/jorunna_qps_eco_metal.toml` and runs its
checks (`eco-metal-checks`). To sign a release off again, you clone its commit and run
`make signoff` in the clone. `make release-<release>` rebuilds release 1.0, 1.1, 1.2,
1.3.1, 1.4 or 1.4.1 from its commit in `build/release-<release>`, byte for byte.
`build/` is never committed.

The flow's make targets are `synth`, `place`, `route`, `spares`, `final` and `views`,
and the others are `timing_map`, `output_ports`, `sim-checks`, `figures`, `fpcheck`,
`fpcheck-metal-cases`, `spare_check`, `floorplan_compare`, `hold_cells`,
`power_breakdown`, `power_map`, `picture`,
`pin_order`, `spare_map`, `counter-sim-rtl`, `counter-sim-netlist`, `counter-mutants`,
`gating-test`, `gating-mutants`, `bench-run-<test>`, `bench-runs-mutants`,
`revision-sim`, `revision-sim-netlist`, `revision-mutants`, `liberty_check`,
`liberty_check_mutant`, `gds_compare`, `eco-metal-final`, `eco-metal-checks` and
`release-1.2-power`. Outside CI, `model` runs the protocol models, `formal` the intake
proof, and `unit-equiv` and `unit-equiv-mutant` the units' equivalence with release
1.4.1.

The project needs the sign-off command `signoff`, OpenROAD, OpenSTA, Yosys, Verilator,
KLayout and Python 3, SymbiYosys with Yices for `make formal` and `make unit-equiv`, and
the Debian package rumur for `make model`. CI installs make, patch, Python 3 and
Verilator from Debian when they are missing. Synthesis, place and route, simulation and
equivalence run on the tools that [tools/README.rst](tools/README.rst) names.

The specification, interface, integration notes, pin order, spare map, IR report and
design review are in `doc/`.
