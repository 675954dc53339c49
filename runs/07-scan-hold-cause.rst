Hold cells on the scan inputs
=============================

Run 4 routed 60,703 instances against the planned 50,000. This run found why, changed
the flow at the cause and rebuilt the layout from the frozen netlist on the outline now
pinned in the floorplan (``BUILD=/var/cache/jorunna/b7``, commits 6b96011 to ec3a464).
Placement gave 48,588 instances with the macros, against run 4's 48,559, because the
timed placement now sees the ``mbist`` mode with its BIST select held.

Cells added after placement
---------------------------

``checks/added_cells.py`` compares the placed DEF with the final one and sorts every
added cell by the stage that adds it. A hold cell counts against the scan inputs when
everything that it drives, through further hold cells, is an SI pin.

========================== ============= ==================
Class                      Run 4         Run 7 (this run)
========================== ============= ==================
hold, scan inputs          8,957         2,636
hold, functional paths     2,078         1,258
clock tree                 746           780
setup and slew repair      162           270
port buffers               391           583
added in all               12,334        5,527
removed by repair          190           357
instances at sign-off      60,703        53,758
========================== ============= ==================

Run 7's column is its second layout, the one that sign-off judged last.

Cause
-----

A scan flop's QN feeds the next flop's SI directly. The worst of these hops at FF
in run 4 read, with the router's timer on the extracted layout:

::

  Startpoint: u_csr.r_data[27]$_DFF_P_          Endpoint: u_csr.g_counter[6].value[31]$_DFF_P_/SI
    130.9  ^ u_csr.r_data[27]$_DFF_P_/CLK         (leaf clkbuf_leaf_1__014975_)
     31.0    161.9 v .../QN (SDFHx1)
     15.2    177.1 v hold10268/Y (BUFx2_ASAP7_75t_R)
    156.3  ^ u_csr.g_counter[6].value[31]$_DFF_P_/CLK   (leaf u_csr.g_counter[6] gate)
      8.0    clock uncertainty
    -11.9    clock reconvergence pessimism
      6.8    library hold time
     18.0    slack (MET)

The two flops hang on different leaves, 25.4 ps apart at FF with the 5% derate, and
reconvergence credit takes back only the 11.9 ps of their common path. Without the
buffer the hop keeps 2.8 ps, under the 15 ps that hold repair aimed at, so it got a
buffer. The chains were stitched by location before the tree existed, and 64% of the
13,910 hops crossed from one leaf to another. Of these, 87% carried a hold cell, and of
the hops within one leaf only 15%. In short: the chains ignored the clock tree, so most
hops carried the skew between two leaves on top of 8 ps of uncertainty and 7 ps of SI
hold time, against 31 ps from clock to QN, and the 15 ps margin turned a few ps of need
into a buffer on almost every such hop.

Fix
---

- ``flow/cts.tcl`` puts each chain in a new order once the tree is built: the flops of
  one leaf follow each other, in runs that keep the old chain's course, with the
  synchronizer inputs still at the head. Hops within one leaf rose from 5,071 to
  11,064 of 13,910. Chain lengths are unchanged (15 of 904 or 905 flops on ``clk``, 361
  on ``axi_clk``), and the scan shift simulation passes through all 16.
- The hold margin is 6 ps instead of 15 ps. This is the 99th percentile of the slack
  that hold endpoints under 40 ps lost between the clock tree stage and the extracted
  layout of run 4 (median 0.3 ps gained, 90th percentile 0.9 ps, 99th 5.9 ps, worst
  20.9 ps).
- Hold repair may use the kit's HB delay cells, one of which gives the delay of a run
  of two or three buffers.

What failed on the way
----------------------

- The first reordered layout failed sign-off's gate-level workload run: ``grant for
  connection 22 carries descriptor pi 0000 ... which was never queued``. To hang each
  chain's scan output on its new last flop, the script traced the output back from
  its port through every buffer and moved the input of the buffer next to the old
  flop. In four chains that buffer was a repair buffer that also fed functional loads,
  which then read the wrong flop. The trace now moves only the pin on the old flop's
  side of the cells that serve the scan output alone (commit ec3a464). The rebuilt
  final netlist was proved equal to the RTL (equivalent, exit 0) before sign-off ran
  again.
- A repair margin of 4 ps on the global routes, measured the same way between the
  global routes and extraction (99th percentile 3.4 ps), changed nothing (1,342 hold
  cells on the global routes against 1,321), so it was left out. Those cells follow
  the setup repair on the global routes, which resizes about 3,700 cells.
- The whole sign-off of the rebuilt layout failed on one hold endpoint at FF, in
  ``func`` and ``shift``:

  ::

    fail hold/func/FF: -0.0007 ns (at least 0), u_qm.write_word[0][35]$_DFFE_PP_/QN
         to u_qm.u_enq_ctx.u_macro/wd_in[35]; 1 of 29001 endpoints miss

  The router's timer read that endpoint at +2.1 ps. Over the endpoints under 20 ps at
  FF it read hold 0.4 ps better than sign-off at the median, 6.1 ps at the 99th
  percentile and 9.3 ps at worst; with sign-off's own SPEF the worst gap was still
  6.4 ps, so the gap is partly in the timer. The ECO stage (``flow/eco.tcl``) now
  pads every endpoint that the router's timer reads under 10 ps, and runs the setup
  and slew repairs only where those miss.
- That ECO put 750 hold cells on the 18 endpoints under 10 ps, and the repair on the
  global routes had put 1,321 on 102. Without ``-hold_missed_only`` the hold repair
  also pads ends that already meet its margin. Every hold repair now has it (commit
  3efd78f), and run 8 is the layout that followed.

Next
----

Run 8 (``08-closure-signoff.rst``) gives the figures of the layout that followed.
