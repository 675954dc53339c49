A buffer at every port, and hold cells off the ready trunk
==========================================================

Release 1.4 left three things open at its ports: ``make liberty_check`` missed its bounds,
the grant ready inputs kept +6.9 ps of setup at SS, and most outputs were driven from deep
inside the block. Run 24 lays release 1.4's RTL out again with a buffer at every port pin
and with hold repair kept off the paths from data ports to clock-gate enables
(``BUILD=/var/cache/jorunna/g4_build``, commits f599057 and 00a1200), and writes and checks
the timing models with each input of a gate timed alone (commits 69a583c and af3730e). The
synthesized netlist is release 1.4's, byte for byte.

The outputs of release 1.4
--------------------------

``make output_ports`` lists every output port of a routed layout with its driver, wire and
load. On release 1.4's layout::

  output_ports: 1114 output ports, 29 driven by a buffer, 25 of them driving the port alone
  output_ports: longest wire 113.934 um, gnt7_data[78] (_41414_, INVx2_ASAP7_75t_SL)
  output_ports: highest load 23.036 fF, gnt7_data[60] (_41401_, INVx2_ASAP7_75t_SL)

1,085 outputs were driven by the inverter after their register's QN, up to 114 um of wire
away, and five nets also fed logic inside the block: ``db_ready``, ``s_axi_arready``,
``s_axi_awready`` and ``s_axi_wready`` the AND gates of their clock-gate enables, and
``s_axi_bresp[1]`` the D input of ``u_csr.b_error``. ``gnt7_data[12]``, whose clock to
output was 1.03 ps optimistic in the model, was driven by an INVx2 12 um from its register
over 74.0 um of wire and 16.60 fF. The model writer then starts an output's load table at
the wire's own load and spreads it to the limit.

The grant ready margin
----------------------

Release 1.4's worst setup path at SS ran from ``gnt5_ready`` into the enable of
``g_grant[5]``'s pointer gate::

  0.9134 v gnt5_ready (in)
  0.9374 v port_buffer7669/Y (BUFx2_ASAP7_75t_L)
  0.9577 v port_buffer4760/Y (BUFx2_ASAP7_75t_SL)
  0.9803 v remap5486/Y (OR2x2_ASAP7_75t_SL)
  1.0028 v hold7318/Y (BUFx2_ASAP7_75t_L)
  1.0273 v _46828_/Y (AND2x2_ASAP7_75t_SL)
  ...
  1.1079 v g_grant[5].u_port.u_pointer_gate.u_icg/ENA
  0.0069   slack (MET)

Two cells on it did no work for this path:

- ``hold7318`` was put there by the hold repair on global routes as an HB2xp67 (52.9 ps at
  SS). Setup at SS fell from +25.0 to -15.5 ps in that step, and the ECO sized the cell to a
  BUFx2 (22.5 ps). Timed again at global route from release 1.4's clock-tree database, the
  flops behind the pointer gate (head, tail, count) and ``out_valid`` were the hold ends:
  at FF their clock came 50 ps after the mean arrival that the input budget counts from,
  and ``tail[0]`` had -5.1 ps, ``count[0]`` -3.9 ps and ``out_valid`` -4.2 ps. They all
  hang behind the AND gate that also feeds the pointer gate's enable, so one cell on the
  shared trunk mended them all. Extracted, the same leaf net is 12 ps faster than its
  global-route estimate, and on the final layout these flops keep 34 ps of hold at FF with
  the cell (about 24 ps without it).
- ``port_buffer7669`` stood in front of the clock stage's ``port_buffer4760``. The clock
  stage's hold repair had sized 177 input port buffers into delay cells and left 9 inputs
  meeting logic, so the route stage buffered 216 ports again.

The pointer gate's own clock pin is reached 85 ps before the mean arrival at SS: the gate
is a tree level above its flops, and the branch is wire-heavy, so at SS its flops are 40 ps
early and at FF 34 ps late. That costs the enable setup at SS and the flops hold at FF,
which is what put the hold cell there.

Changes
-------

- Placement puts a ``BUFx4f_ASAP7_75t_L`` beside every output pin, driving the port alone,
  and a ``BUFx2_ASAP7_75t_L`` beside every input pin that the logic reads
  (``flow/place.tcl``), after global placement and ahead of repair. Logic that reads an
  output's value stays ahead of the driver. The port nets and the output drivers are kept
  from repair in every later stage, and each stage stops if a port meets more than its
  buffer. The BUFx4f is 36.7 ps at SS with 10 fF against 48.8 ps for a BUFx4.
- Hold repair leaves alone the nets from data ports to clock-gate enables, unless a net
  reaches a register's data pin, where the repair moves only the pins that need delay behind
  its cell. The input port buffers are kept from it too, so the repair puts its delay after
  them (``flow/corners.tcl``). The first try kept every such net, and one register
  (``u_intake.db_full``, whose D shares a net with the descriptor gate's enable) was left at
  -4.7 ps of hold at FF after the ECO.
- The netlist writer joins a net to the port of the same name, so the net behind each
  buffer is renamed and the port's net keeps the port's name. Without that the first
  layout's netlists held 1,098 loops, which the sign-off's ``equiv``, ``rtl`` and
  ``structure`` failed.
- Placement times every port group against its budget, with ideal clocks.
- The floorplan check fails a port whose net has a second load, an output driver more than
  10 um from its pin or an input buffer more than 25 um away. It failed on a copy of the
  placed DEF with ``db_ready``'s internal load moved onto the port's net (``db_ready shares
  its net with 1 more pins``). The descriptor inputs stand over the ingress FIFO, so their
  buffers sit beside the macro, up to 20.2 um from the pin.

The timing models in shift
--------------------------

With the drivers in place the ``func`` and ``mbist`` models passed ``make liberty_check``,
but the ``shift`` models still missed by the same amounts as release 1.4's::

  over: through_early db_ready rst_n fall fall: model 355.74 ps, timing 375.51 ps, pessimistic by 19.77 ps
  over: setup rst_n clk rise -: model 658.92 ps, timing 647.58 ps, pessimistic by 11.34 ps
  over: late db_ready clk - rise: model 592.68 ps, timing 581.38 ps, pessimistic by 11.30 ps

So ``db_ready``'s shared net was not their cause. The offsets are the same at every slew
and load point of each table, and come from two gates where the two legs of the test-mode
reset mux meet again (``_42242_`` before ``db_ready`` and ``remap7004`` before
``gnt4_valid``). The router's timer takes inputs that one signal reaches as switching
together, and its model writer applies that to these legs, which changes the gate's output
slew for every path through it. The sign-off's timer switches one input at a time. With
that setting off (``tools/timer_settings.tcl``) the writer's figures equal the timer's to
within 0.5 ps, and flat timing with OpenSTA agrees with them:

============================================= ========= ========= ======= =========
``shift`` at SS (ps)                          model     model     check   OpenSTA
                                              before    after
============================================= ========= ========= ======= =========
``rst_n`` to ``db_ready``, early, fall        355.74    375.28    375.51  375.52
``clk`` to ``db_ready``, late, rise           592.68    581.88    581.38  581.61
setup of ``rst_n``, rise                      658.92    647.58    647.58  -
``clk`` to ``gnt4_valid``, early, fall        374.79    381.91    382.19  382.20
============================================= ========= ========= ======= =========

The check's own timer had made the same error elsewhere, so release 1.4's ``func`` models
had passed while up to 16.9 ps pessimistic on ``gnt<e>_ready`` hold and ``cpl<e>`` setup.
The check now reads the same settings, and release 1.4's models fail it by up to 19.77 ps.
The layout's own repair stages still time with the router's default.

Result
------

The layout of run 24 is the last of these. The whole sign-off on it failed only
``rebuilt``, because the committed pin order and spare map were release 1.4's, and they
are refreshed from it. The project's own checks all passed but ``liberty_check``, which ran
on models written before the timer setting, and passed once they were written again. The
sign-off with ``--record`` then passed and wrote ``runs/signoff.csv``::

  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS jorunna_qps: 30 passed; not applicable: antenna, levels, faults, record

Its slack at SS::

  PASS  slack        54 of 54 items passed, 178 s
  setup_slack_func_SS_ns 0.026811   (goal at least 0.020)
  slack max setup  0.032566  g_grant[2].u_port.count[0]$_DFF_P_/D             gnt2_ready
  slack max setup  0.053691  g_grant[3].u_port.u_pointer_gate.u_icg/ENA       gnt3_ready

The worst path now runs from ``cpl4_data[5]`` into ``u_cpl.input_stale[4]``. The models
written with each input timed alone passed ``make liberty_check`` in all six::

  liberty_mode_check: shift_slow: 6,104 figures compared, port arcs most optimistic 0.02 ps (bound 1),
    most pessimistic 0.63 ps (bound 6), 0 over, 0 only in the model, 0 only in the timing, ...
  liberty_check: PASS

=========================================== ======================= =======================
Figure                                      Release 1.4 (run 23)    Run 24
=========================================== ======================= =======================
setup, func, SS / TT / FF                   +6.9 / +97.8 / +147.2   +26.8 / +116.6 / +159.0
hold, func, SS / TT / FF                    +23.8 / +15.2 / +8.5    +17.2 / +13.4 / +8.6
worst grant ready path, SS                  +6.9 (pointer gate)     +32.6 (FIFO count)
pointer gates' enables, SS                  +6.9 to +62.8           +53.7 to +75.1
outputs on a driver of their own at the pin 25 of 1,114             1,114 of 1,114
inputs meeting a delay cell or a 2nd buffer 216                     0
``make liberty_check``, worst per model     1.03 opt., 19.92 pess.  0.02 opt., 0.63 pess.
placed instances, plus spares               48,077 + 1,458          48,898 + 1,458
hold cells, on scan inputs                  1,377, 648              1,350, 617
SLVT                                        7.62%                   5.48%
logic power, workload                       7.831 mW                7.898 mW
IR at 1.25 times, VDD / VSS                 2.29% / 1.89%           2.30% / 1.87%
clk skew at SS                              65.4 ps                 70.4 ps
=========================================== ======================= =======================

Logic power rose by 0.067 mW with the 1,511 port buffers and the new layout, and the clk
skew by 5 ps at its late end. The LEF is release 1.4's byte for byte (8ed83db6...),
and the sign-off's ``frozen`` check passed against release 1.4's DEF.

What went unchecked
-------------------

- The hold repair's rule keeps whole nets. A register whose data pin sits on a kept net's
  branch gets its delay there, but a case in which only the enable's net could take the
  delay would stay a hold miss, and the stages' reports are the only guard.
- The router's repair stages keep timing with joint inputs (row PB-7), so their slack
  figures read up to 17 ps below the sign-off's on the gates concerned.
- The OpenSTA comparison of the ``shift`` arcs covered the arcs in the table above and
  the registers outside clock gates held open.
- The spoiled-input tests of the floorplan check and the stage check were run by hand on
  copies of run 24's placement, not in CI.
- ``make liberty_check`` reads each port arc at zero input slew and 10 fF, and each
  clock-pin table at zero slew. The other points of the tables are not compared, and the
  timer it compares with is the router's, set as the sign-off times, not the sign-off's own.
