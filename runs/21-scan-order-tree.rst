Scan chains along the clock tree
================================

Run 20 met 1 GHz but carried 2,890 hold cells, 2,310 of them on scan inputs, against
release 1.3.1's 1,902. Run 21 found why and changed the order of the chains at the
clock stage (``flow/cts.tcl``, section Order each scan chain by clock leaf). It rebuilt
run 20's layout from the clock stage at eight threads (``BUILD=/var/cache/jorunna/g2_build``)
and passed the whole sign-off.

Cause
-----

A scan flop's QN drives the next flop's SI directly, so each hop is a hold check at FF
with 8 ps of uncertainty and about 6 ps of SI hold time against about 31 ps from clock to
QN. The 5% derate on the two clock branches adds 22 to 24 ps of late capture against early
launch, and reconvergence credit takes back only the part of the branches that the two
flops share. Within one leaf that is all of it and 0.4 ps stays. Between two leaves the
credit stops at their last shared buffer. The hops that carried a hold cell kept a median of
4.8 ps without it, under the 6 ps repair margin. The direction of the hop did not matter:
late and early capture split evenly, and the true skew between the leaves had a median of
1.5 ps. What mattered was how far apart the two leaves hang in the tree (run 20, final
netlist and SPEF, FF):

===================================== ===== ===========
Leaves joined by the hop              Hops  With a cell
===================================== ===== ===========
siblings, sharing the parent buffer   106   13%
sharing the buffer two levels up      138   5%
three levels apart                    1,469 62%
four or more levels apart             1,467 81%
===================================== ===== ===========

Run 7 had ordered each chain by clock leaf, with the runs of one leaf kept in the old
chain's course across the die, so a hop from one run to the next joined two leaves that
were near on the die but often far apart in the tree.

Fix
---

Each chain keeps its flops, its synchronizer heads and its ends. The runs of one leaf are
hung on the clock tree by the buffers and gates above their leaf, and the chain visits the
tree depth first, so a hop between leaves mostly joins siblings. At each node of the tree
the nearest branch or run comes next, measured from the last flop placed, and a run may be
entered from either end, to keep the scan wires short. A first version that ordered each
node's branches by their position on the old chain left only 314 scan-input cells but
added 44 mm of wire, so much of its gain came from long scan wires acting as delay. It was
dropped.

Result
------

=========================================== ======================= =======================
Figure                                      Run 20                  Run 21
=========================================== ======================= =======================
scan hops within one leaf (of 13,910)       10,728                  11,906
hold repair at the clock stage, ends/cells  1,900 / 1,776           910 / 772
hold cells, all                             2,890                   1,253
hold cells on scan inputs                   2,310                   676
other hold cells (port, macro, register)    580                     577
instances, spares included                  50,095                  48,534
wire at global route, detailed route        599.8 mm, 481.7 mm      620.1 mm, 497.6 mm
setup, func, SS, after the ECO (router)     +20.5 ps                +18.4 ps
setup, func, SS, sign-off                   +24.0 ps                +19.5 ps
hold, func, FF, sign-off                    +7.8 ps                 +7.7 ps
=========================================== ======================= =======================

The wire grew by 3.3%. Setup at SS fell by 4.5 ps at sign-off, and its worst path moved
to a completion input (``cpl6_data[5]`` to ``u_cpl.input_stale[6]``). That path does not
touch a scan wire, so the loss is read as the placement and repair moving with the new
tree stage's cells, not as an effect of the order. A second seed was not run to tell the
two apart. Of the 676 scan-input cells left, 472 sit on the hops between subtrees three
or more levels apart that the depth-first walk cannot avoid, and 145 on hops within one
leaf, placed at the clock stage on placement estimates. ``make scan-sim`` passes on the
new chains: 16 chains, 13,926 flops.

What went unchecked
-------------------

Only one seed of the placement was run, and ``make unit-equiv`` was not needed, because
the RTL did not change.
