Release 1.6 outline at 85%, first layout
=========================================

Run 29 laid release 1.6's RTL (base field 2, commit 16976d7) out on the new L of
*Jorunna-QPS Specification*, section Outline, drawn by ``flow/floorplan.tcl`` from the macro
stacks, with release 1.5's methods unchanged otherwise: port buffers, spare plan, clock-gate
and hold plans, and every stage timing each input of a gate alone. It ran from synthesis to
the final layout in its own build folder (``/var/cache/jorunna/fp1``) at four threads, to
judge the outline at placement and global route before any detailed route::

  floorplan: die 253.584 x 239.220 um (1.060:1), box 60662.4 um2, notch 136.080 x 123.660 um, L 43834.7 um2
  floorplan: L core 42774.9 um2, utilization 53.5 %
  floorplan: 27.22 um between the context macros

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at placement
     - Release 1.5 (rebuilt)
     - Run 29
   * - Cells placed, utilization of the L's core
     - 46,610, 46.7%
     - 46,517, 55.0%
   * - Setup ``func`` SS, estimated wires
     - +20.2 ps
     - -121.9 ps
   * - Global route overflow
     - 0
     - 0
   * - Global route wire length, track use
     - 569,418 um, 9.30%
     - 588,811 um, 11.88%
   * - Tightest area, share of the die above 100%
     - 109%, 0.2%
     - 123%, 1.5%

The worst placement path runs from the completion return's tag register across the die to the
scheduler's pending write words, with two slew buffers of about 100 ps each on its long
wires::

  u_cpl.tag_avail_q$_DFFE_PP_ -> load_slew4296 (88.8 ps) -> load_slew4318 (103.3 ps) -> ...
    -> u_sched.write_word[0][2]$_DFFE_PP_/D    slack -121.9 ps (12 endpoints below -60 ps)

These are estimates before the clock tree and before any timing repair. The tightest area
lies over pool bank 1 near the notch's inside corner, where the west leg's logic and the
south leg meet, as release 1.5's did (over bank 1 at x 131 um). Neither the congestion nor
the path called for a change of outline, so the layout went on to routing.

Routing and the final stage
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (rebuilt)
     - Run 29
   * - Setup, hold ``func`` at global route, SS / FF (ps)
     - +3.1 / -1.8
     - -60.8 / -14.1
   * - Global route overflow, wire length
     - 0, 616,974 um
     - 0, 641,638 um
   * - Setup ``func`` SS, FF on extracted wires after repair (ps)
     - +28.3, +157.2
     - +22.1, +151.0
   * - Setup, hold after the final stage, SS / FF (ps)
     - +28.3 / +9.6
     - +21.9 / +10.0
   * - Router violations
     - 0
     - 0

The repair on the global routes took the -60.8 ps to a met layout, and the detailed route
ended with no violation. Two targets were missed, and each gave a change for run 30:

- The four metal revision nets ran from the pairs at the register block's middle to the read
  multiplexer 12 to 15 um away, and the router took them up to M5, and bit 1 up to M7, so a
  metal revision would have changed M2 to M7 and V1 to V6. Run 30 places each pair at the
  pins that its bit drives and holds the nets to M2 and M3.
- The spare plan's 30 um base grid gave 48 clusters and 1,296 spare and tie cells on the
  smaller L, under release 1.5's 62 clusters and 1,674 cells. Grids of 26, 24, 23 and 22 um
  gave 57, 61, 64 and 66 clusters on the same layout, and run 30 takes 23 um.

Unchecked
---------

No sign-off ran on this layout, and neither the IR drop nor the bench on its netlist was
measured.
