Trial synthesis at four grant FIFO depths
=========================================

The first synthesis of the whole RTL was run at ``GRANT_FIFO_DEPTH`` 2, 4, 6 and 8 to
find the depth whose placed cell count comes nearest the planned 50,000
(*Jorunna-QPS Specification*, section Floorplan). The RTL was that of the commits
up to 72b6c9b, with the depth set on the synthesis command line only. Synthesis ran
at SS with LVT and SLVT cells on four threads (``make synth GRANT_FIFO_DEPTH=N``).

===== ====== ========= ========== ========== ==================
depth cells  registers clock gates area (um2) setup spare (est.)
===== ====== ========= ========== ========== ==================
2     39,005 9,734     44          20,485     7 ps
4     41,856 11,830    60          21,243     5 ps
6     45,332 13,926    76          22,033     3 ps
8     48,307 16,022    92          22,756     0 ps
===== ====== ========= ========== ========== ==================

Cells include the nine macros, and area includes their 15,011 um2. Each two entries
of depth add about 3,000 cells. The setup figure is the synthesis estimate at
1,176 ps without wires.

The worst synthesized paths ran from each engine's ``gnt<e>_ready`` through an
inverter with 474 loads into a multiplexer on all 131 bits of the grant output
register, with 1 ps to spare. The output register now loads through a clock gate,
so that the ready drives one enable (commit 255f790). The next paths were
``u_sched.round`` into the pending-list registers, with 150 ps to spare.

Synthesis leaves the buffering of 131 high-fanout nets (the grant push data into
the FIFO entries) to layout, so the placed counts are higher; they decide the depth
in *Placement at three grant FIFO depths*.
