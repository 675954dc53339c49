Runs
====

Each run that decided something has a record in this folder. Slack is at the slow
corner in the ``func`` mode, hold at the fast corner; a dash is a figure that the
run's stage does not give. ``signoff.csv`` holds the main figures of the last whole
sign-off, which the sign-off command compares with each later run.

=== ============================= =========== ========== ====== ======= ======== ==== ==============
Run Record                        Stage       WNS (ps)   TNS    Hold    Overflow DRC  Area
=== ============================= =========== ========== ====== ======= ======== ==== ==============
1   01-synthesis-depths           synthesis   +3 (est.)  0      -       -        -    22,033 um2
2   02-placement-depths           placement   +56.4      0      -       0        -    48,550 cells
3   03-ci-placement-depth6        placement   +56.4      0      -       0        -    48,550 cells
4   04-routed-first-signoff       sign-off    +87.8      0      +8.3    0        0    60,694 cells
5   05-signoff-record             sign-off    +87.8      0      +8.3    0        0    60,694 cells
6   06-own-checks                 own checks  -          -      -       -        -    60,703 inst.
7   07-scan-hold-cause            sign-off    +63.7      0      -0.7    0        0    53,758 inst.
8   08-closure-signoff            sign-off    +73.7      0      +4.0    0        0    52,286 inst.
9   09-release-1.0                release     +73.7      0      +4.0    0        0    52,286 inst.
10  10-spare-cells                sign-off    +70.3      0      +4.1    0        0    53,879 inst.
11  11-release-1.1                release     +70.3      0      +4.1    0        0    53,879 inst.
12  12-counter-stop-eco           sign-off    +70.3      0      +4.1    0        0    53,879 inst.
13  13-release-1.2                release     +70.3      0      +4.1    0        0    53,879 inst.
14  14-power-breakdown            analysis    -          -      -       -        -    -
15  15-power-recovery             sign-off    +68.9      0      +6.7    0        0    49,923 inst.
16  16-release-1.3                release     +68.9      0      +6.7    0        0    49,923 inst.
17  17-release-1.3-signoff        release     +68.9      0      +6.7    0        0    49,923 inst.
18  18-release-1.3.1              release     +68.9      0      +6.7    0        0    49,923 inst.
19  19-timing-map-1ghz            analysis    -116.3     -52480 -       -        -    49,923 inst.
20  20-layout-1ghz                sign-off    +24.0      0      +7.8    0        0    50,095 inst.
21  21-scan-order-tree            sign-off    +19.5      0      +7.7    0        0    48,534 inst.
22  22-liberty-test-slew          sign-off    +6.9       0      +8.5    0        0    49,535 inst.
23  23-release-1.4                release     +6.9       0      +8.5    0        0    49,535 inst.
24  24-port-buffers               sign-off    +26.8      0      +8.6    0        0    50,356 inst.
25  25-release-1.4.1              release     +26.8      0      +8.6    0        0    50,356 inst.
26  26-release-1.5-layout         sign-off    +40.5      0      +7.4    0        0    50,418 inst.
27  27-trial-metal-revision       sign-off    +40.5      0      +7.4    0        0    50,418 inst.
28  28-release-1.5                release     +40.5      0      +7.4    0        0    50,418 inst.
29  29-outline-85                 route       +21.9      0      +10.0   0        0    50,624 inst.
30  30-release-1.6-layout         sign-off    +28.8      0      +7.6    0        0    51,216 inst.
31  31-release-1.6-record         sign-off    +28.8      0      +7.6    0        0    51,216 inst.
32  32-release-1.6                release     +28.8      0      +7.6    0        0    51,216 inst.
33  33-interface-figures          analysis    +28.8      -      +7.6    -        -    -
34  34-completion-fix-layout      route       +8.1       0      +6.5    -        -    47,180 cells
35  34-completion-fix-layout      placement   -12.3      -      -       -        -    47,222 cells
36  36-release-1.7-layout         sign-off    +37.3      0      +8.2    0        0    50,827 inst.
37  37-release-1.7-record         sign-off    +29.2      0      +8.6    0        0    51,015 inst.
38  38-release-1.7                release     +29.2      0      +8.6    0        0    51,015 inst.
=== ============================= =========== ========== ====== ======= ======== ==== ==============

Run 1 gives the depth-6 row of its four depths, run 2 the depth-6 row of its three.
Area is the synthesized cell and macro area, or the placed cell count without taps,
fill and macros (runs 6 to 13 count the macros too, as instances, and runs 10 to 13
the 1,593 spare and tie cells). Run 7 failed sign-off on one hold endpoint; runs 8
and 9 passed, and run 9 rebuilt run 8's layout byte for byte from a clean clone. Run
10 added the spare cells to that layout and run 11 rebuilt it from a clean clone. Run
12 made release 1.2 from release 1.1 by a metal-only change, with four of the spares in
use and no cell added or moved, and run 13 rebuilt releases 1.0, 1.1 and 1.2 from a
clean clone. Run 14 broke release 1.2's logic power down before release 1.3, and run 15
laid release 1.3 out and signed it off with every check passing but ``mutants``. Run 16
rebuilt release 1.3 from a clean clone and signed it off with two benches beside the
locked one, and run 17 signed off release 1.3's commit from a clean clone after the
benches had been extended. Run 18 signed off release 1.3.1, release 1.3's layout with
the two benches' tests in the testbench, and passed ``--release``. Runs 19 to 22 are the
1 GHz grade: run 19 timed release 1.3.1's layout at 1.000 ns, run 20 synthesized and laid
the block out again for the new clock, run 21 ordered the scan chains along the clock tree,
and run 22 changed the synthesis, the model writing, the chain numbering and the ECO for
the Liberty models, the test pins and the scan chains, and gave release 1.4's layout. Run 23
signed release 1.4 off from a clean clone, with ``--record`` and ``--release`` passing. Run
24 laid release 1.4's RTL out again with a buffer at every port pin and hold repair kept
off the port paths into clock-gate enables, and made the Liberty models pass their check,
and run 25 signed that layout off as release 1.4.1 from a clean clone, with ``make
signoff`` exiting 0 and ``--record`` and ``--release`` passing. Run 26 laid out release
1.5's RTL, with the revision register, with every layout stage timing each input of a gate
alone, and recorded its sign-off. Run 27 set every bit of its metal field on a trial copy by
a metal-only change, and run 28 signed release 1.5 and its trial off from a clean clone.
Run 29 laid release 1.6 out on the L of 85% of release 1.5's area and judged it at placement
and global route, and run 30 placed the metal revision pairs at their loads, held their nets
to M2 and M3, set the spare grid to 23 um and ran the whole sign-off on the layout. Run 31
ran ``make signoff`` on a clean clone of 9d64695, which failed only on release 1.5's recorded
rows, and recorded release 1.6's. Run 32 built release 1.6's commit 5c716ca from a clean
clone, with every check passing but the sign-off's pin order, which stands on a tool row.
Runs 34 to 37 laid out release 1.7's corrected completion unit on release 1.6's floorplan,
moved each grant ready's logic to its pin, and recorded release 1.7's rows. Run 38 built
release 1.7's commit 7c6c2e0 from a clean clone, with the block's sign-off in SIGNOFF PASS.
Run 33 rebuilt that layout, timed the paths between its two clocks and measured its clock
trees and stalled-engine rate, and derived the RTL bounds that the interface gives.
From run 19 on, timing is at the 1.000 ns clock. DRC counts markers outside the rules that
stock blocks break.
