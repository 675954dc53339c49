Runs
====

Each run that decided something has a record in this folder. Slack is at the slow
corner in the ``func`` mode unless the record says otherwise; a dash is a figure that
the run's stage does not give.

=== ============================= =========== ========== ====== ====== ======== ==== ============
Run Record                        Stage       WNS (ps)   TNS    Hold   Overflow DRC  Area
=== ============================= =========== ========== ====== ====== ======== ==== ============
1   01-synthesis-depths           synthesis   +3 (est.)  0      -      -        -    22,033 um2
2   02-placement-depths           placement   +56.4      0      -      0        -    48,550 cells
3   03-ci-placement-depth6        placement   +56.4      0      -      0        -    48,550 cells
=== ============================= =========== ========== ====== ====== ======== ==== ============

Run 1 gives the depth-6 row of its four depths, run 2 the depth-6 row of its three.
Area is the synthesized cell and macro area, or the placed cell count without taps.
