Power breakdown of release 1.2
==============================

Run 14 breaks release 1.2's logic power down by unit and class, before any change of
RTL or flow for release 1.3. Its input is the per-instance power table of run 13's
sign-off of release 1.2 (commit 8e29998, workload ``+test=workload``, TT, activity from
the gate-level run of the final netlist), with that run's activity, report and final
netlist. ``make power_breakdown`` ran ``checks/power_breakdown.py`` at commit
3303431 plus this record's scripts. Logic power is ``power_mw - macro_power_mw``:

::

  power_breakdown: table total 33.104 mW, macro rows 21.904 mW, logic 11.200 mW
  power_breakdown: report power_mw - macro_power_mw = 36.704 - 25.504 = 11.200 mW, logic total 11.200 mW, gap -0.000 %
  power_breakdown: for reference: clock network cells 3.008 mW (report clock_power_mw 3.008), flops 6.021 mW (sequential_power_mw 6.021)

Release 1.3's target is therefore 8.960 mW or less. All figures are estimates, because
the activity rests on the macros' typical-only models.

By unit and class
-----------------

The clock pin share of a flop is its Liberty clock-pin energy times its clock rate. On
the 1,686 flops whose other pins never toggle, that estimate is 0.999 of their whole
internal power. Net switching is the switching power of the nets that each instance
drives. Repair and port buffers are counted in ``top``, so the units' own nets are
understated, and the table after this one places them by connectivity instead.

=============  ==========  =====  =====  ======  =====  =====  =========  =====  ======
unit           flop clock  flop   clock  clock   hold   other  net        leak.  total
               pins        data   gates  buffers cells  logic  switching
=============  ==========  =====  =====  ======  =====  =====  =========  =====  ======
u_intake       0.208       0.091  0.004  0       0      0.061  0.143      0.004  0.510
u_qm           1.068       0.066  0      0       0      0.133  0.340      0.004  1.611
u_sched        2.544       0.032  0      0       0      0.092  0.187      0.012  2.866
grant ports    0.125       0.312  0.024  0       0      0.099  0.144      0.023  0.727
u_cpl          1.306       0.028  0.003  0       0      0.035  0.076      0.006  1.453
u_csr          0.053       0.004  0.003  0       0      0.003  0.005      0.001  0.069
u_mbist        0.041       0      0      0       0      0      0          0      0.041
u_clock_reset  0.003       0      0      0       0      0      0          0      0.003
clock tree     0           0      0      1.063   0      0      1.905      0.004  2.972
spares         0           0      0      0       0      0      0          0.001  0.001
top            0.002       0      0      0       0.029  0.109  0.801      0.005  0.946
total          5.350       0.532  0.034  1.063   0.029  0.532  3.601      0.059  11.200
=============  ==========  =====  =====  ======  =====  =====  =========  =====  ======

With the 3,532 repair buffers placed by connectivity (``--repair-by-connectivity``),
``top`` falls to 0.031 mW and the units' net switching becomes u_sched 0.427, u_qm
0.488, grant ports 0.330, u_cpl 0.220 and u_intake 0.208 mW.

Clock-gating coverage
---------------------

Edges is the share of the clock edges of each register's domain that reach its clock pin
on the workload.

=============  =========  =====  =======  =======
unit           registers  gated  ungated  edges %
=============  =========  =====  =======  =======
u_intake       1,151      984    167      18.4
u_qm           1,057      0      1,057    100.0
u_sched        2,405      0      2,405    100.0
grant ports    7,432      7,336  96       1.6
u_cpl          1,464      212    1,252    85.7
u_csr          373        316    57       26.4
u_mbist        38         0      38       100.0
u_clock_reset  4          0      4        100.0
top            2          0      2        100.0
total          13,926     8,848  5,078    37.4
=============  =========  =====  =======  =======

The grant FIFO entries' gates never open on the workload, because a grant finds its
port's FIFO empty and goes straight to the output register.

Ungated banks
-------------

A bank is a register by name, and an array bank gathers its entries. The activity holds
no enables, so the load rate is the rate at which the bank's outputs change, a lower
bound of how often it loads. The 25 largest banks are in ``banks.csv``, and these are the
largest by unit:

========================  =====  =====  ====================
bank                      flops  mW     changes per cycle,
                                        most active bit
========================  =====  =====  ====================
u_sched.response_desc     448    0.482  0.037
u_sched.pending_word      312    0.333  0.012
u_sched.wait_word         312    0.333  0
u_sched.write_word        234    0.257  0.205
u_sched.flight_word       148    0.162  0.157
u_cpl.pending_map         256    0.274  0.036
u_cpl.tag_map             256    0.272  0.036
u_cpl.pass_map            256    0.269  0.000
u_cpl.input_data          192    0.198  0.013
u_qm.write_word           156    0.181  0.245
u_qm.enq_stage_desc       112    0.128  0.126
u_qm.desc_data            112    0.128  0.126
u_qm.deq_resp_desc        112    0.127  0.113
u_qm.link_desc            112    0.113  0.020
u_intake.db_entry         123    0.140  0.126
========================  =====  =====  ====================

Rows that the changes act on
----------------------------

==== ======================================================== ========= ====================
Row  Finding                                                  mW        Lever
==== ======================================================== ========= ====================
B-1  u_sched has no clock gate: 2,405 flops at every edge     2.544     clock gates
B-2  u_cpl: 1,252 of 1,464 flops ungated, maps and inputs     1.306     clock gates
B-3  u_qm has no clock gate: 1,057 flops at every edge        1.068     clock gates
B-4  u_intake: the doorbell register and FIFO pointers        0.208     clock gates
B-5  clock tree: buffers 1.063, clock nets 1.905              2.972     falls with B-1 to B-4
B-6  data nets through repair buffers, grant push data        0.330     held quiet, if needed
B-7  hold and delay cells, 2,936 named hold* in all           0.029     cause of the tree
B-8  leakage of the logic                                     0.059     none
B-9  grant port pointers (96) and u_mbist (38), ungated       0.166     clock gates, if cheap
==== ======================================================== ========= ====================

Clock pins of ungated flops (B-1 to B-4) and their leaf clock nets (most of B-5) make up
about 7.1 mW of the 11.2. An ungated flop costs about 1.0 uW at its clock pin and about as
much again in its share of the clock nets, while a flop behind a gate that opens every
fifth cycle would cost about a fifth of both. The leakage of the logic (B-8) is 0.5% of
it, so no Vt change is made. The hold and delay cells (B-7) draw 0.029 mW, so their count
matters for area and routing more than for power.

Checks of the script
--------------------

``make power_breakdown_cases`` runs the script on release 1.2's own inputs, which pass,
and on six spoiled ones, each of which must fail:

::

  power_breakdown cases: ok   missing_column: exit 1, power_breakdown: FAIL tests/cases/power_breakdown/missing_column.tsv lacks the column switching_w
  power_breakdown cases: ok   unknown_instance: exit 1, power_breakdown: FAIL table and netlist differ in 1 rows, first: u_sched.shadow_slot[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L) is in the table but not in the netlist
  power_breakdown cases: ok   floating_cell: exit 1, power_breakdown: FAIL 1 cells cannot be placed in a unit, such as _099990_
  power_breakdown cases: 7 passed, 0 failed

Unchecked: unnamed cells (29,731 of them, 1.23 mW) are put in a unit by connectivity,
so logic shared between units goes to the side with more loads. The clock pin energy is
read at one input transition (20 ps) for every flop.
