The project's own checks on the routed layout
=============================================

The checks that the sign-off command does not make were run on the routed layout of
run 4 (``build/full6``): the netlist simulations (``make sim-checks``) and the layout
figures (``make figures``). Each was also run once on a bad input, to see it fail.

Results
-------

========================= ========================================== ==========
Check                     Result on the routed layout                Verdict
========================= ========================================== ==========
scan shift simulation     16 chains, 13,926 flops; 15 clk chains of  pass
                          904 or 905, one axi_clk chain of 361
memory BIST simulation    BIST_FAIL 0x000, STATUS 0x18, March of     pass
                          20,498 clk cycles
unknown control outputs   none from the eighth clk cycle of reset,   pass
                          on the RTL and on the netlist
IR drop at 1.25 times     VDD 13.49 mV (2.14%), VSS 11.50 mV         pass
the power (estimate)      (1.83%), limit 18.9 mV (3%)
clock latency balance     clk minus axi_clk mean: -10.4 ps SS,       pass
                          -3.7 ps FF, -7.2 ps TT (bound 58.8 ps)
SLVT share                1,217 of 60,694 cells, 2.01%               pass
utilization over the L    49.2% (cells, taps, macros over 50,463 um2) figure
placed instances          60,703 with the macros, 21.4% over 50,000  figure
========================= ========================================== ==========

The IR report takes sign-off's per-instance power of the workload, scales the cells
by 1.25 (13.99 mW) and sets every macro to its stated figure times 1.25 (30.00 mW),
and feeds each rail at the bumps of ``flow/bumps.toml``. At first it read drops of
about 800 mV, even with every instance at zero power: the grid analysis added the
timer's own power estimate from the loaded cell libraries. The script now reads one
Liberty file of an unused threshold for units only.

Clock skew at the registers is 26.1 ps on clk and 10.3 ps on axi_clk at SS (15.7 and
6.9 ps at FF). The macros' clock pins arrive 20.7 ps after the clk registers' mean at
SS. One SPEF serves every corner, because the kit has one set of extraction rules.

Failures on bad inputs
----------------------

================= ============================================== ===============================
Check             Bad input                                      What it printed
================= ============================================== ===============================
scan shift        one flop's scan input tied to 0                chain 9's marker never reached
                                                                 scan_out[9]
memory BIST       bit 0 of word 9 stuck at 1 in the in-flight    BIST_FAIL 0x040
                  table
unknown outputs   ``s_axi_bvalid`` forced unknown; reset of a    s_axi_bvalid is x; every
                  grant port's valid register removed            gnt*_valid x from cycle 18
IR drop           every instance's power times 10                VDD 12.17%, VSS 11.66%: fail
clock report      one flop's clock pin left open                 3 clock pins without an arrival
layout figures    RVT cells swapped for SLVT                     SLVT 70.95%: fail
floorplan check   a macro mirrored, an AXI pin on the south edge FAIL on both, exit 1
placement         the reset inputs' bound as the timer sees it   stopped on two unconstrained
                                                                 endpoints (run 2)
GDS merge         a layout with cells missing their GDS          70 empty cells, exit 1
equivalence       a netlist with one reset input rewired         not equivalent, make failed
protocol models   nine variants, each without one rule           each fails
================= ============================================== ===============================

A check that cannot run fails: a missing netlist, DEF, power file or simulator ends
each with FAIL and a nonzero exit.
