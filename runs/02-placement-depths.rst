Placement at three grant FIFO depths
====================================

The flow was run through placement at depths 4, 6 and 8 (``make place
GRANT_FIFO_DEPTH=N BUILD=build/dN``), on the RTL of commit 255f790, to choose the
depth by the sizing rule. Each outline was sized by the flow at 46% starting
utilization of the L.

===== =================== ======== =========== ==== ======== =============
depth placed cells        taps     L core um2  SLVT util.    func WNS
===== =================== ======== =========== ==== ======== =============
4     45,415              6,660    48,509      3.4% 47.0%    +64.2 ps
6     48,550              6,814    50,463      3.5% 47.0%    +56.4 ps
8     52,164              7,227    52,241      2.4% 47.2%    +56.1 ps
===== =================== ======== =========== ==== ======== =============

Placed cells leave out taps, fill and decap, and the nine macros. Depth 6 comes
nearest 50,000 (1,450 under, against 2,164 over at depth 8), so
``GRANT_FIFO_DEPTH`` was set to 6 (commit 9ad3e6a). A deeper FIFO also absorbs
engine stalls, and the bench passes all ten runs at depth 6.

WNS is at the slow corner with ideal clocks and placement parasitics. The worst
path at depths 4 and 6 runs from the core reset synchronizer's output to
``gnt0_valid``, whose AND gate sits in front of the pin at the far west end of the
south edge. At depth 8 it ends in the completion unit's stale-check register.

The depth-4 run first stopped after placement, because the flow's constraint check
found the two reset inputs without an input delay and their synchronizers' first
flops unconstrained. Both carry a ``set_max_delay`` bound, which the timer's own
check does not count, so the flow now drops exactly those four names from the
check and fails on any other entry.
