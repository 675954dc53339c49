Flow to placement at depth 6, as CI runs it
===========================================

``.ci/run`` was run on a fresh clone of main at commit efb7799, with an empty home
folder. It took 11 minutes and ended with
``ci: 5 passed, 0 failed``.

==================================== =========================================
Step                                 Result
==================================== =========================================
bench, design rules                  all ten runs pass (lock, design, bench)
mutants                              22 of 30, 12 of 20 control: open
synthesis                            45,332 cells, 13,926 registers
placement                            48,550 cells, 6,814 taps, 47.0% of the L
floorplan and scan check             27 checks, 0 failed
equivalence of the placed netlist    equivalent, with scan_en held at 0
early sign-off on the placed design  SIGNOFF PARTIAL: lock, placement, sdc,
                                     constrained, exceptions pass
==================================== =========================================

Worst setup slack at the slow corner (ideal clocks, placement parasitics) is
+56.4 ps in ``func`` and ``mbist`` and +5,369 ps in ``shift``. The ``func`` path
starts at the core reset synchronizer's output flop, fans out to the reset of every
port's valid and ready gate, and ends at ``gnt0_valid`` at the west end of the south
edge. Global routing of the placement used 9.7% of the resources with no overflow;
the tightest spot (123, 104 um, in the pool channel) reached 117% of what detailed
routing can fill, and 0.3% of the die lay above 100%.

The first attempt stopped at the equivalence step: the placed netlist holds RVT
inverters and buffers from repair and from the scan-enable tree, and the check had
only the synthesis libraries (LVT and SLVT). The equivalence job now also reads the
RVT libraries, and the placed netlist was proved equal to the RTL in 52 s.

Not judged here: clock trees, hold, routed timing, IR drop and the decks; see the
later records.
