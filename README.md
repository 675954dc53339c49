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

The picture is release 1.7's routed layout, with the context macros in the west leg, the
pool banks in the south leg above the ports and the notch left to the DMA block's
descriptor cache.

## Releases

| Release | Commit | What it is | Runs |
|---|---|---|---|
| 1.7 | 7c6c2e0 | completions that carry free tags can no longer stop the completion path, base field 3 | 33 to 38 |
| 1.6 | 5c716ca | release 1.5's function on an L of 85% of its area, base field 2 | 29 to 32 |
| 1.5 | 2749c39 | the REVISION register, laid out again | 26 to 28 |
| 1.4.1 | 2623ee1 | release 1.4 laid out again with a buffer at every port pin, and checked Liberty models | 24, 25 |
| 1.4 | 72dbdb0 | the 1 GHz speed grade, release 1.3.1's RTL laid out again | 19 to 23 |
| 1.3.1 | 3e72bb2 | release 1.3's layout with more testbench runs, Liberty models of every mode and a proof | 18 |
| 1.3 | bf2235b | release 1.2's function with 152 more clock gates, laid out again | 14 to 17 |
| 1.2 | 8e29998 | error counters that stop at bit 31, a metal-only change | 12, 13 |
| 1.1 | 90f7393 | release 1.0 with 1,593 spare and tie cells | 10, 11 |
| 1.0 | 2422842 | the first signed-off layout | 8, 9 |

[Jorunna-QPS Releases](doc/releases.rst) tells what each release changed, and
[runs/](runs/README.rst) holds the run records.

## Targets

Power and IR figures, and every timing figure through the SRAMs, rest on the macros'
typical-only views and are estimates.

| Target (limit) | 1.6 (run 32) | 1.7 (run 37) |
|---|---|---|
| L area (43,851 um2), box | 43,835 um2, 253.584 x 239.220 um | the same |
| Utilization of the L's core, final and start | 56.3%, 53.5% | 56.4%, 53.7% |
| Period of `clk`, `axi_clk` (1.000, 2.000 ns) | 1.000, 2.000 ns | 1.000, 2.000 ns |
| Setup slack SS / TT / FF (0, +20 ps at SS) | +28.8 / +109.6 / +153.1 ps | +29.2 / +111.2 / +156.6 ps |
| Hold slack SS / TT / FF (0) | +21.0 / +15.2 / +7.6 ps | +21.4 / +15.3 / +8.6 ps |
| Skew, mean insertion at SS: `clk`; `axi_clk` | 65.8, 273.6; 30.9, 281.2 ps (run 33) | 61.1, 268.9; 31.5, 272.8 ps |
| Port budgets, outputs with a pin buffer | met, 1,114 of 1,114 | met, 1,114 of 1,114 |
| `liberty_check` | pass | pass |
| Logic power (8.960 mW), total | 7.845, 37.01 mW | 7.940, 37.10 mW |
| IR drop at the workload (2.4%) | 1.41% | 1.15% |
| IR at 1.25 times, VDD, VSS (3%); bumps per rail | 1.64%, 2.12%; 8, 8 | 1.64%, 1.78%; 8, 8 |
| SLVT share (28%) | 9.20% | 8.92% |
| Instances (about 50,000), spare and tie cells | 49,488, 1,728 | 49,431, 1,593 |
| Cycles per descriptor, per grant (5); completion to grant (12) | 4.034, 4.030; 10 | 4.034, 4.030; 10 |
| Cycles per grant, one engine stalled | 4.005 (run 33) | 4.005 |
| Mutants, control (85%, 70%); coverage (90%) | 93.3%, 100%; 99.5, 99.8% | 90.0%, 100%; 99.5, 99.8% |
| Masks of a metal revision (M1 to M3, V1, V2) | M1 to M3, V1, V2 | M1 to M3, V1, V2 |
| REVISION | 0x00000200 | 0x00000300 |

## Status

Release 1.7 is commit 7c6c2e0, with the layout of cf4d164. Run 37 ran `make signoff`'s
steps on that layout with `--record`: both sign-offs ended SIGNOFF PASS with nothing
pending, `frozen` included, and every project check passed. Run 38 rebuilt 7c6c2e0 from a
clean clone byte for byte: `make signoff` exited 0, both sign-offs in SIGNOFF PASS. The figures are run 37's unless a row names another run. Release 1.7 closes review rows VF-2,
VF-3 and R7-1 to R7-3. Later commits change only documents.

These items are open:
- The random stream of `stray_completions` does not reach release 1.6's stop. Its directed
  phase does.
- The `LIMIT` and `grant_enable` bounds rest partly on a model of the scheduler (run 33).
- `make gating-test` fails on release 1.7, whose completion unit no longer has release
  1.2's function, and is out of CI.
- Release 1.7 has 1,593 spare and tie cells, fewer than release 1.5's 1,674.
- Mutant 18 (a cache refill enable stuck at 1) survives without a test. Mutants 21 and
  29 set bits that no output reads.
- The L starts at 53.7% utilization, not the requirements' 46% (row R6-1).
- The input-port registers take `clk` one tree level higher for hold, which doubles its
  skew.
- Releases 1.0 to 1.4.1 cannot be told apart by their registers.
- `liberty_check` compares one table point per arc, and the arcs carry no derate.
- The equivalence holds with `scan_en` at 0 and an ideal gate, with the macros cut at
  their wrappers and the top level left out.
- About 600 scheduler flops are ungated, and 667 hold cells stand on scan inputs.
- DRC ran on the sign-off's windows only. The spares' 300 um reach is an estimate, and
  unused spares cannot be tested.
- The counter bench cannot show in which cycle a counter stops (run 12).

## Building and testing

The test command, which CI runs, is `make ci`. It runs the bench, design rules,
mutants and coverage beside the flow through placement, then the floorplan and scan
check, the same check on spoiled metal revision cells, the pin order comparison on
spoiled pins, equivalence of the placed netlist, the early sign-off, the counter bench on
the RTL, the completion unit's testbench, and the wait list, completion tag and REVISION
runs on their mutants, and prints what passed.

`make signoff` builds the head from the sources to GDS and the hand-off views, rebuilds
release 1.6 beside it for the `frozen`, pin order and base revision checks, and runs the
whole sign-off and the project's checks. It then makes the trial metal revision on a copy
of the routed layout (`eco/`), signs it off with `signoff/jorunna_qps_eco_metal.toml` and
runs its checks. The sign-off and the testbench runs take the testbench from
`make bench-source`, a copy with the expected base field at 3, so they need `BUILD=build`.
To sign a release off again, run `make signoff` in a clone of its commit.
`make release-<release>` rebuilds release 1.0 to 1.6 from its commit in
`build/release-<release>`, byte for byte. `build/` is never committed.

The flow's make targets are `synth`, `place`, `route`, `spares`, `final` and `views`,
and the others are `timing_map`, `output_ports`, `sim-checks`, `figures`, `fpcheck`,
`fpcheck-metal-cases`, `spare_check`, `floorplan_compare`, `pin_order_compare`,
`base_revision_check`, `congestion_map`, `hold_cells`,
`power_breakdown`, `power_map`, `picture`,
`pin_order`, `spare_map`, `counter-sim-rtl`, `counter-sim-netlist`, `counter-mutants`,
`gating-test`, `gating-mutants`, `bench-run-<test>`, `bench-runs-mutants`, `completion-unit`,
`revision-sim`, `revision-sim-netlist`, `revision-mutants`, `liberty_check`,
`liberty_check_mutant`, `gds_compare`, `eco-metal-final`, `eco-metal-checks` and
`release-1.2-power`. Outside CI, `model` runs the protocol models, `formal` the intake
proof, and `unit-equiv` and `unit-equiv-mutant` the units' equivalence with a release.

The project needs the sign-off command `signoff`, OpenROAD, OpenSTA, Yosys, Verilator,
KLayout and Python 3, SymbiYosys with Yices for `make formal` and `make unit-equiv`, and
the Debian package rumur for `make model`. CI installs make, patch, Python 3 and
Verilator from Debian when they are missing. Synthesis, place and route, simulation and
equivalence run on the tools that [tools/README.rst](tools/README.rst) names.

The specification, interface, integration notes and the other documents are in `doc/`.
