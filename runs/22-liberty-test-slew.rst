Liberty models and the test pins at 1 GHz
=========================================

``make liberty_check`` failed on run 20's layout in every model, although it had passed on
release 1.3.1. Run 22 found three causes, changed the synthesis and the model writing for
two of them, and laid the block out again from synthesis with run 21's chain order
(``BUILD=/var/cache/jorunna/g3_build``, commits a5ed011 and 9883602). The new layout then
failed the sign-off's ``electrical`` check on the ``test_mode`` tree, which the ECO stage
now repairs.

The misses on run 20
--------------------

::

  over: setup gnt6_ready clk rise -: model 36.01 ps, timing 39.05 ps, optimistic by 3.04 ps
  liberty_mode_check: func_slow: 6,028 figures compared, most optimistic 3.04 ps (bound 1), ...
  over: setup rst_n clk rise -: model 832.50 ps, timing 695.34 ps, pessimistic by 137.16 ps
  over: hold gnt3_ready clk fall -: model 183.96 ps, timing 175.83 ps, pessimistic by 8.13 ps
  liberty_check: FAIL

Each arc was traced by cutting endpoints with case analysis and writing the model again.

- ``gnt6_ready``. The timer's worst path passes a full adder from CI to CON and then from
  CON to SN, an arc between the cell's two outputs. The model writer leaves that arc out
  and takes CI to SN directly, 3.03 ps shorter. With the arc disabled the timer gives
  exactly the model's 36.01 ps, and OpenROAD's timer on the flat design gives 39.03 ps, so
  the model was optimistic. No setting of the writer changes it, so synthesis no longer
  uses the full adder (``FAx1``, 185 instances in run 20).
- ``rst_n`` in ``shift``. The model's figure comes from one endpoint, the descriptor gate's
  enable, which ``db_ready``'s own net feeds through an AND gate. The writer times a path
  through an output's net at the largest load that the net allows, the port buffer's
  184 fF, where the sign-off and the check load each output with 10 fF. With 182 fF on
  ``db_ready`` the timer gives the model's 832.5 ps. The models are now written with a
  15 fF limit on the outputs (``flow/handoff.tcl``), which covers the 10 fF and the
  nets' own capacitance, and each output of the models states that limit.
- ``gnt3_ready`` hold in ``shift`` came from one endpoint, the grant FIFO count, and only
  with ``scan_en`` at 1 on its neighbouring count flop. The cause was not found. It did
  not recur on the new layout.

The test_mode tree
------------------

The layout without full adders failed ``electrical``::

  fail slew/func/SS: 8 pins over; worst _42242_/A1 0.3686 ns (at most 0.32)

An INVx1 left by the repair drove seven loads of the ``test_mode`` net, the test-mode
reset muxes. ``test_mode`` and ``scan_en`` are held by case analysis in every mode, so the
router's timer gives their nets no slew, and its ECO stage counted no violation, while the
sign-off judges every net. The ECO stage now counts and repairs slew and load with both
pins free, and reads the constraints again before timing. It found the 8 pins and mended
them, and ``electrical`` passed.

Two faults of the flow that the new netlist showed
---------------------------------------------------

- The stitch stage numbered the chains by the height of their first flops, as the scan pins
  stand, so the ``axi_clk`` chain took pins 15 only where its flops lay highest. On the
  netlist without full adders it took pins 14, and ``make scan-sim`` failed when it shifted
  with ``clk`` alone (``chain 15 (axi_clk) gave 1 after 1826 edges, expected 0``). The
  interface gives chain 15 to ``axi_clk``, so the ``axi_clk`` chains now take the last pins
  and the ``clk`` chains are numbered by height (``flow/stitch.tcl``). The floorplan check
  in CI now fails a chain on the wrong clock. It failed on a copy of the placed DEF whose
  ``scan_in[14]`` and ``scan_in[15]`` were swapped (``chain 14 shifts on axi_clk, not clk``).
- The placement's repair then put a ``CKINVDCx20`` on a scan hop, and the clock stage stopped
  (``cts: cannot trace the scan input of u_qm.g_link[0].tail[3]``), because the chain
  tracing takes only BUF and INV cells. The repairs now leave the clock inverters out.

Result
------

The layout of run 22 is the last of these, built with all three changes and the ECO
fix. It passed the whole sign-off with ``--record`` (``SIGNOFF PASS jorunna_qps: 30
passed``), and the project's checks but ``liberty_check``.

=============================== ======================= ========================
Figure                          Run 21                  Run 22
=============================== ======================= ========================
synthesized cells               40,573                  41,047
full adders                     185                     0
placed, worst setup (ideal)     -13.7 ps                -11.0 ps
setup, func, SS, sign-off       +19.5 ps                +6.9 ps
setup, func, TT / FF            -                       +97.8 / +147.2 ps
hold, func, SS / TT / FF        -, -, +7.7 ps           +23.8 / +15.2 / +8.5 ps
hold cells, on scan inputs      1,253, 676              1,377, 648
placed instances, spares        48,534                  48,077 and 1,458 spares
SLVT share                      -                       7.62%
logic power, workload           -                       7.831 mW, 36.99 mW
=============================== ======================= ========================

The setup margin fell to +6.9 ps. Its path runs from ``gnt5_ready`` to the enable of
``g_grant[5].u_port.u_pointer_gate``, whose clock pin is reached 85 ps before the mean
arrival that the port budget counts from, and a hold cell on the shared part of the path
takes 22.5 ps of it::

   640.0   911.1 v input external delay
    24.1   937.4 v port_buffer7669/Y (BUFx2_ASAP7_75t_L)
    22.5  1002.8 v hold7318/Y (BUFx2_ASAP7_75t_L)
     0.2  1107.9 v g_grant[5].u_port.u_pointer_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
          1186.5 ^ g_grant[5].u_port.u_pointer_gate.u_icg/CLK
   -35.3  1151.2   clock uncertainty
   -36.4  1114.8   library setup time
     6.9           slack (MET)

The sign-off's ``record`` now counts 44 excepted endpoints against 20. The exceptions are
the same two resets, but synthesis split the test-mode reset mux on ``rst_n`` into eight
gates, at whose inputs the timing of the raw reset stops in the functional modes.

``make liberty_check`` on run 22's layout:

============ ================ ======================= ======================= =====
Model        Figures          Most optimistic         Most pessimistic        Over
============ ================ ======================= ======================= =====
func_slow    6,028            1.03 ps                 1.12 ps                 1
func_fast    6,028            0.55 ps                 2.61 ps                 0
shift_slow   6,088            1.03 ps                 19.92 ps                5
shift_fast   6,088            0.55 ps                 9.38 ps                 4
mbist_slow   6,028            1.03 ps                 1.12 ps                 1
mbist_fast   6,028            0.55 ps                 2.61 ps                 0
============ ================ ======================= ======================= =====

What stays open
---------------

The check still fails, against its bounds of 1 ps optimistic and 6 ps pessimistic, on
arcs whose load tables the writer samples coarsely:

::

  over: late gnt7_data[12] clk - fall: model 451.07 ps, timing 452.10 ps, optimistic by 1.03 ps
  over: through_early db_ready rst_n fall fall: model 345.82 ps, timing 365.74 ps, pessimistic by 19.92 ps
  over: late db_ready clk - rise: model 592.28 ps, timing 580.10 ps, pessimistic by 12.18 ps
  over: setup rst_n clk rise -: model 592.26 ps, timing 580.26 ps, pessimistic by 12.00 ps

The load points of the output tables are the net's own capacitance and 1/32, 1/16, 1/8,
1/4, 1/2 and all of the port driver's limit, and some tables leave points out.
``gnt7_data[12]`` is driven by an inverter next to its register, 16.6 fF of wire away from
the pin, and its table keeps 16.6, 23.04, 46.08 and 92.16 fF, so the 26.6 fF of the check
is read between two points 23 fF apart. ``db_ready``'s net also feeds the descriptor gate's
enable, so the 15 fF limit now sets the load that the writer gives that internal path
(12 ps of pessimism on the ``rst_n`` setup in ``shift``). An output driver at its pin, and
``db_ready``'s internal load taken before the port buffer, would remove both causes. They
were not tried. The one optimistic arc is 1.03 ps, on a clock-to-output at SS. The miss
stands in ``signoff/pending`` and in the README.
