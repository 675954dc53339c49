Completion fix, first layout and the grant ready cones
=====================================================

Run 34 laid the corrected completion unit out on release 1.6's floorplan with release 1.6's
flow (commit 0cfa5d8, eight threads, ``/var/cache/jorunna/r17``). Synthesis gave 41,719 cells
against release 1.6's 41,441 (area 21,679.9 against 21,637.0), and placement 47,180 cells
against 46,517. The layout routed and met timing, but not the goal of +20 ps at SS::

  final: timing on extracted wires (ps)
  mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
  func   slow         8.1          0.0       10.7          0.0
  func   fast       122.3          0.0        6.5          0.0

  Startpoint: gnt7_ready (input port clocked by clk)
  Endpoint: g_grant[7].u_port.count[3]$_DFF_P_
   640.0  896.9 ^ input external delay
    21.5  922.8 ^ port_buffer_1391/Y (BUFx6f_ASAP7_75t_SL)
    11.9  934.7 v _48308_/Y (INVx8_ASAP7_75t_SL)
    31.1  965.8 v _48309_/Y (AND2x6_ASAP7_75t_SL)
    41.7 1007.6 v remap5377/Y (OA21x2_ASAP7_75t_SL)
    ...
         1159.9   data arrival time
           8.1   slack (MET)

Release 1.6's worst path was the same kind, ``gnt4_ready`` to its port's count, at +28.8 ps
with 238.6 ps inside the block. Here the path takes 263.0 ps. Its cells run west from the pin
at x = 220.7 um through x = 197.7 (the inverter), 176.0 (the AND) and 140.7 um (the OA21) to
the count register at x = 134.4 um. The placer had put port 7's pointers, count and clock gates
86 um west of the pin (release 1.6: 55 um), next to port 6's. The paths from the scheduler into
the same registers kept over 150 ps of slack. The new logic of the completion unit stands in
the east half of the port band, where ports 4 to 7 are, so the placement there differs from
release 1.6's.

The ECO stage repaired setup only where it was negative. Asked to repair every scene under
25 ps, it raised the worst setup slack at SS to +9.7 ps, because sizing cannot make up a wire
of 86 um.

Placement trials (run 35)
-------------------------

Both trials started from run 34's scan-stitched database and ran the placement stage alone.
The ready slack is the placement stage's own figure, with ideal clocks.

=============================================== =========== ========= ======= ============
Placement                                       worst ready ready 7   cells   SLVT
=============================================== =========== ========= ======= ============
release 1.6 (run 30)                            -18.0 ps    -18.0 ps  46,517  6.4%
run 34                                          -39.2 ps    -39.2 ps  47,180  6.8%
fence region over each port's pins for its      -138.3 ps   -79.2 ps  48,852  10.1%
pointers, count, output valid and clock gates
ready cone moved to its pin after global        -12.3 ps    -9.8 ps   47,222  6.8%
placement
=============================================== =========== ========= ======= ============

The fence kept the 20 registers and gates of each port in a box 31 um wide over its pins and
29.35 um high, and the placer then pulled the rest of each ready's logic and the output data
the wrong way: 1,700 more buffers, and port 4's ready at -138.3 ps. It was dropped.

The second trial follows the ready: from each ``gnt<e>_ready`` input buffer it collects the
logic up to the registers and clock gates that it reaches (60 to 72 cells a port), moves it
beside the pin, and lets the stage's legalization place it. Every port's ready came within
12.3 ps of zero at placement, and the trial's cone for port 7 had stood up to 179.6 um from
the pin. The step went into ``flow/place.tcl`` (commit 3eb3ad8), and the ECO's setup target of
25 ps stayed, since it costs nothing where setup is met.

Not checked in these runs: the sign-off, and any placement with the trials' settings beyond
the placement stage.
