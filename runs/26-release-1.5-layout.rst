Release 1.5 layout, timed as the sign-off times
================================================

Run 26 lays the block out again from the RTL with the ``REVISION`` register (commit d941ce8)
on release 1.4.1's floorplan, port buffers and spare plan, with the metal revision cells
placed by query (commits 4b1b11f and cffefb3). It also decides review row PB-7: whether the
layout stages should time each input of a gate alone, as the sign-off does, rather than
take two inputs that one signal reaches as switching together. Two layouts were built from
the same synthesized netlist at eight threads:

- layout A (``BUILD=/var/cache/jorunna/g5c_build``) with ``tools/timer_settings.tcl`` read by
  every stage that times the design;
- layout B (``/var/cache/jorunna/g5b_build``) with that file replaced by one that restores the
  router's default in every stage.

A first build of A (``g5_build``, before the placement fix of review row RV-4) gave the
same final DEF, 89be507a652cb95e, as ``g5c_build``.

Metal revision cells
--------------------

Placement put the four pairs beside the middle of the register block's registers::

  place: metal revision bit 0 at (127.116, 192.240) um, 0.1 um from the register block's middle
  place: metal revision bit 1 at (127.116, 191.970) um, 0.2 um from the register block's middle
  place: metal revision bit 2 at (127.116, 192.510) um, 0.4 um from the register block's middle
  place: metal revision bit 3 at (127.440, 192.240) um, 0.4 um from the register block's middle

The floorplan check finds them fixed and abutting on the final layout's placement, each
bit's net on its tie-low output (``make fpcheck``, 35 checks, 0 failed).

Joint inputs in the layout stages
---------------------------------

Both layouts were timed by the sign-off's ``slack`` check (``--only slack,electrical``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A, inputs alone
     - B, router default
     - Release 1.4.1 (run 25)
   * - Setup, ``func``, SS / TT / FF (ps)
     - +40.5 / +124.5 / +168.0
     - +5.8 / +98.4 / +143.9
     - +26.8 / +116.6 / +159.0
   * - Hold, ``func``, SS / TT / FF (ps)
     - +17.0 / +11.7 / +7.4
     - +24.4 / +15.1 / +6.8
     - +17.2 / +13.4 / +8.6
   * - Logic cells, spares aside
     - 48,744
     - 48,821
     - 48,889
   * - Buffers, inverters
     - 3,966, 10,180
     - 4,127, 10,332
     - 4,115, 10,287
   * - Hold delay cells (HB*)
     - 1,428
     - 1,226
     - 1,312

Worst setup paths at SS::

  A  0.0405  cpl5_data[5] (input port)  -> u_cpl.input_stale[5]$_DFF_P_
  A  0.0470  gnt7_ready (input port)    -> g_grant[7].u_port.count[3]$_DFF_P_
  B  0.0058  gnt5_ready (input port)    -> g_grant[5].u_port.count[3]$_DFF_P_
  B  0.0254  gnt5_ready (input port)    -> g_grant[5].u_port.u_out_gate.u_icg

The worst hold path of A at FF runs from ``u_qm.desc_data[96]`` into pool bank 3
(+7.4 ps).

B misses the goal of +20 ps at SS. Its final stage timed its worst path at -1.4 ps, where
the sign-off reads +5.8 ps, so its repair worked against a timer that is more pessimistic
than the sign-off on the gates that one signal reaches at two inputs (row PB-7), and its
cells went where the sign-off sees no need. A's final stage reads +28.3 ps where the
sign-off reads +40.5 ps. A meets the goal by
20.5 ps with 77 fewer cells and 202 more hold delay cells. The cause of the extra hold cells
was not traced. Layout A is release 1.5's, and PB-7 is closed.

Sign-off of layout A
--------------------

``signoff run signoff/jorunna_qps.toml -D build=build --record`` on layout A took 19 min 46 s::

  FAIL  rebuilt      0 of 2 items passed, 0 s
          fail doc/pin_order.rst: differs from build/final/views/pin_order.rst
          fail doc/spare_map.csv: differs from build/final/views/spare_map.csv
  PASS  mutants      2 of 2 items passed, 1126 s
          note: survivor 109 (control): rtl/qps_csr.v:238: u_csr.write_core stuck at 1
  PASS  goals        8 of 8 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL jorunna_qps (not signed off): 29 passed; failed: rebuilt

Every check of the layout passed. ``rebuilt`` failed because the committed pin order and
spare map were still release 1.4.1's. The new pin order differs only in the DEF's hash,
and the spare plan placed again gives 1,674 spare and tie cells in 62 clusters (1,458 in
54 on release 1.4.1). Both are committed from this layout.

Control mutant 109 makes every write wait for the core. It survived because the
``reset_axi`` run now holds a ``REVISION`` read across axi reset 3, so its first writes
land after the 64-cycle settle window in which the mutant stalls them. The run now also
requires the ``LIMIT_SEL`` write held across each register-block reset to be answered
within 24 cycles of the release edge. On the mutant it fails at both held writes (132
cycles), and the RTL passes.

The project's checks on layout A all passed: ``sim-checks``, ``counter-sim-rtl``,
``counter-sim-netlist``, ``figures``, ``fpcheck``, ``spare_check``, ``floorplan_compare``
against release 1.4.1, ``revision-sim-netlist`` and ``liberty_check`` (all six models, at
most 0.01 ps optimistic and 0.62 ps pessimistic).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4.1 (run 25)
     - Release 1.5 (run 26)
   * - Logic power, total (mW)
     - 7.898, 37.06
     - 7.629, 36.80
   * - IR at the workload, 1.25 times VDD / VSS
     - 1.59%, 2.30% / 1.87%
     - 1.59%, 2.29% / 1.85%
   * - ``clk`` skew at SS, clock report / sign-off
     - 70.4 / 64.9 ps
     - 66.9 / 62.3 ps
   * - Port skew at SS
     - 39.2 ps
     - 38.5 ps
   * - Wire length
     - 507,456 um
     - 494,338 um
   * - SLVT share
     - 5.48%
     - 4.82%
   * - Hold cells, on scan inputs
     - 1,350, 617
     - 1,505, 643
   * - Timed and excepted endpoints
     - 90,818, 44
     - 90,814, 36

Unchecked
---------

Layout B was not taken through the whole sign-off, only through ``slack`` and
``electrical``. The cell counts come from the final netlists, by cell name.
