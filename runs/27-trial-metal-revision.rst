Trial metal revision of release 1.5
===================================

Release 1.5's metal field must be settable by a change in metal and vias alone. Run 27
proves it on a trial that is never released: ``eco/metal_revision.tcl`` takes a copy of
release 1.5's routed final database (run 26's layout), moves each bit's net from its
tie-low to its tie-high, takes the four nets' wires out and routes them again
incrementally. The RTL reference is ``eco/metal_revision_rtl.patch`` (``METAL_REVISION``
0 to 0xF) and the testbench's is ``eco/metal_revision_tb.patch``. The trial was built and
checked in ``/var/cache/jorunna/hb_eco`` and again in ``/var/cache/jorunna/g5c_build``
(``make eco-metal-final eco-metal-checks``), with the same results::

  metal_revision: bit 0 on net _34983_ from u_csr.g_metal[0].u_cell.u_tie_low/L to 2 loads, u_csr.g_metal[0].u_cell.u_tie_high/H open
  metal_revision: 4 nets moved to the tie-high cells, field now 0xF
  metal_revision: 0 router violations
  metal_revision: 0 wiring faults
  metal_revision: 171627 cells, none added, removed, moved or resized

Masks
-----

``make gds_compare`` compares the trial's GDS with release 1.5's layer by layer::

  gds_layers: 60 instances and 11 layers differ
  gds_layers: 10 layers differ once merged: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing
  gds_layers: PASS only metal and via layers differ (5.3 s)

M1 differs in eight shapes that merge to the same area, where the new vias land on the
tie pins. The 60 instances are via cells of the router. Every front-end layer up to V0
is unchanged. Because the old routes of the four nets reached M6, the change touches
eleven masks. A production change would restrict the new routes to the layers that the
old ones used, as release 1.2's did, to keep the masks fewer.

Function
--------

The simulator reads ``REVISION`` from the trial's final netlist as 0x0000010F with OKAY
(``make eco-metal-sim``, the testbench's ``revision`` run with the patched expectation),
and release 1.5's netlist fails the same patched check with 0x00000100. The equivalence
checker proves the trial's final netlist equal to the patched RTL (``make eco-metal-equiv``,
exit 0).

Sign-off
--------

``signoff/jorunna_qps_eco_metal.toml`` has the block's limits and goals, and a ``[frozen]``
table that holds base layers, placement, ports, pins, pin order, outline and clock tree
to release 1.5's final DEF, with goals of no cell added, removed, resized or moved and at
most four nets rerouted. The whole run in ``hb_eco`` passed every check but ``record``,
which had no row for the trial yet:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (run 26)
     - Trial
   * - Cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - Nets rerouted
     - -
     - 4
   * - Setup at SS, hold at FF
     - +40.5 ps, +7.4 ps
     - +40.5 ps, +7.4 ps
   * - Logic power, total
     - 7.629 mW, 36.80 mW
     - 7.629 mW, 36.80 mW
   * - Wire length
     - 494,338 um
     - 494,339 um

The worst paths are release 1.5's before and after the change::

  setup SS  0.0405  cpl5_data[5] (input port)    -> u_cpl.input_stale[5]$_DFF_P_
  hold FF   0.0074  u_qm.desc_data[96]$_DFF_P_   -> u_qm.g_pool[3].u_bank.u_macro

The trial's rows of ``runs/signoff.csv`` were then written with ``--record`` and
``--only bench,size,placement,routing,power,slack,constrained,exceptions,goals``, the
checks that give the recorded figures, in ``hb_eco`` and again in ``g5c_build`` with the
same rows. That run's ``goals`` fails, because ``frozen``, which measures the rerouted
nets, is not in it.

Unchecked
---------

The trial's netlist was not run through the scan, BIST and four-state simulations, and
no timing models or other hand-off views were written for it, since it is not handed off.
