Interface figures of release 1.6
================================

Run 33 found the figures that the interface, specification, integration notes and README now
give for release 1.6, where they had pointed to the README for figures that it did not hold or
had given none. ``make views`` rebuilt commit 5c716ca in a build folder of its own
(``/var/cache/jorunna/main_build``), whose layout is run 32's (DEF 4d70e34810be83fd, netlist
66d1fa7b7fe64176). The bounds that rest on the RTL were derived from ``rtl/`` and checked by
proofs and simulations outside the build, described below.

Timing and clock trees
----------------------

The sign-off's ``slack`` check ran alone on that build (``signoff run
signoff/jorunna_qps.toml -D build=/var/cache/jorunna/main_build --only slack --out
/var/cache/jorunna/h-doc_slack``) and gave run 32's figures::

  PASS  slack        54 of 54 items passed, 326 s
  figures: period_ns=1 setup_slack_ns=0.028783 hold_slack_ns=0.007581

``make clock_report`` on the same build gave the skew and the mean insertion delay of both
trees::

  corner   clock    pins       count    min ps   mean ps    max ps   skew ps
  slow     clk      register   13565     234.8     273.6     300.6      65.8
  slow     axi_clk  register     361     257.5     281.2     288.4      30.9
  fast     clk      register   13565     135.0     155.8     166.4      31.4
  fast     axi_clk  register     361     149.4     163.4     167.8      18.4
  clock_report: slow mean insertion delay clk minus axi_clk -7.6 ps, bound 50.0 ps

Offset between the clocks
-------------------------

The sign-off's reports give each endpoint's slack without its clocks, so an OpenSTA script
outside the build timed the paths between ``clk`` and ``axi_clk``. It reads the Liberty
files of ``flow/views.tcl`` at SS or FF, the netlist and ``jorunna_qps_func.sdc`` of
``build/final/views`` and a SPEF, and reports the worst path of ``find_timing_paths -from
[get_clocks A] -to [get_clocks B]`` for setup and for hold. The library name was taken out
of the SDC's ``set_driving_cell`` lines, which name the SS library, so that the FF session
drives with its own cells. The script ran with the views' SPEF and with the sign-off's own
extraction of the same layout, which gives the sign-off's hold of +7.6 ps at FF on the same
path. The ``mbist`` constraints give the same figures.

======================  ======  ===================  ===================
Paths                   Check   SS, sign-off/views   FF, sign-off/views
======================  ======  ===================  ===================
``clk`` to ``axi_clk``  setup   +216.0 / +204.1 ps   +516.2 / +514.3 ps
``clk`` to ``axi_clk``  hold    +40.4 / +43.9 ps     +10.3 / +11.5 ps
``axi_clk`` to ``clk``  setup   +174.5 / +162.8 ps   +454.6 / +453.8 ps
``axi_clk`` to ``clk``  hold    +34.2 / +38.1 ps     +13.2 / +15.5 ps
======================  ======  ===================  ===================

The constraints put both clocks in phase at the pins. Where ``axi_clk`` reaches its pin d
later than ``clk``, paths from ``axi_clk`` lose d of setup slack and paths into it d of hold
slack, and the other two lose it where ``axi_clk`` comes earlier. The smallest figures are
the two hold slacks at FF::

  hold FF  +10.3 ps  u_csr.grant_early$_DFF_P_ (clk) -> u_csr.increment_grant[1]$_DFF_P_/D (axi_clk)
  hold FF  +13.2 ps  u_csr.lim_value[4]$_DFFE_PP_ (axi_clk) -> u_sched.limit_value[4]$_DFF_P_/D (clk)

so ``axi_clk`` may come up to 10 ps after and 13 ps before ``clk``, to the whole ps below.

Stalled engine
--------------

``make bench-run-stall`` (``SIM_THREADS=4``) ran the stalled-engine test on the RTL::

  stalled engine: 1498 grants on the other seven ports in 6000 cycles, 4.005 cycles per grant
  stalled engine: a limit write to a waiting connection took 20 clk cycles
  BENCH PASS

Bounds from the RTL
-------------------

Cycles are core cycles.

*Selection to resolution (L).* A selected connection is checked a cycle later, and the
check's dequeue request reaches the queue manager a cycle after that, with at most three
requests ahead of it, because the selection keeps at most four connections between check and
resolution. The queue manager issues it at most 15 cycles after it arrives, and the response
follows two cycles after the issue. From the response the grant is pushed within 17 cycles,
or 16 while ``CTRL.grant_enable`` is 0. L is therefore at most 2 + 15 + 2 + 17 = 36 cycles,
and 35 with grants disabled. Both parts assume engines that keep the completion rules,
because a completion that carries a free tag withdraws the tag that the completion unit
offers, and holds the grant that waits for it.

*LIMIT response.* If the register block accepts the access at edge t, it raises ``lim_req``
at edge t + 2, and the scheduler takes it at t + 3. Its wait counter reaches 32 at t + 35, and
from then on the access reads the schedule table in the first cycle in which its connection
is in none of the check stage, the flight list, the join register and the update stage. In
such a cycle the urgent access also holds back the selection, completions and returns of its
connection, so the connection can only be busy with a selection made by cycle t + 34, which
resolves within L, or with an update and join already under way, two cycles at most. The read
is therefore in cycle t + 35 + L at the latest, the update follows it, ``lim_ack`` rises at
edge t + 37 + L, and the register block answers at its first edge after that, t + 74 at most.
The access can take longer only behind the response to the previous access on its channel,
behind an access on the other channel that goes first, and in the first 128 cycles after a
register block reset (``settle_count``).

*Grant enable.* The write clears ``cfg_grant_enable`` at the edge E at which ``bvalid``
rises, so the last selection is in the cycle before E, and its grant is written into the port
at edge E + 35 at the latest.

*Credit round trip.* A check in cycle c takes its port's credit at edge c + 1. The dequeue
response and the push come in cycle c + 3 at the earliest, the grant transfers at edge c + 5
with the engine's ready high, and the port's pop returns the credit for a check in cycle
c + 6. While the engine keeps ready high, a port's credits are held by at most four grants
between check and push and by the grants pushed in the two cycles before a check, six in
all, so depths 5 to 8 always have room and depths 2 to 4 can run out.

*Queue manager, 15 cycles.* SymbiYosys (``abc pdr``) proved the wait on a copy of
``qps_queue_mgr.v`` whose sweep ends after four cycles, with the clock gates made load
enables by ``tests/equiv/rewrite_gates.py``, the memory wrappers and the context word (its
bypass included) returning free data, every input free, at most four requests without a
response and none before the sweep ends. A request picked freely gets its response within 17
cycles of its arrival, and the 16-cycle bound fails at depth 59 on cache-full stalls, forced
context writes and a dequeue held behind its slot's descriptor write. With the context word as
the RTL computes it, a bounded check fails 15 cycles at depth 35.

*Response to push, 17 and 16 cycles.* The flight list's head resolves in a cycle unless a
joining connection is served first or, for a grant, no tag is offered, which after a take is
the case for one cycle. A join comes from a completion or return read two cycles earlier,
which needs the schedule write queue at two entries or fewer, and appends one table write
unless the ring is empty. A cycle without such a read or a selection's table read lets a
write out. A Python search over these rules, with the traffic's choices free, three entries
ahead and every starting state of the queue, ring and tags, gives 17 cycles, and 16 with no
selection. A bounded check of the scheduler's own copy, macro data free and the environment
held to the same rules, found 13 at depth 31, three grants ahead and six joins in a row.

Behaviour in simulation
-----------------------

A probe module beside the testbench, outside the build, timed the twelve tests of seed 1. No
bound above was exceeded::

  LIMIT acceptance to response: 46 cycles (directed); an urgent access waited 8 cycles at most
    for its connection
  selection to resolution: 11 cycles (14 in completion_tags, whose forged completions withdraw tags)
  credit round trip: 6 cycles at the least; no check found a ready engine's port without room
  first edge with db_ready high after each of the five core resets of reset_core, reset_axi
    and bist: B + 2052

A directed bench outside the build showed the behaviour that the documents now describe::

  grants disabled, pending list full: FREE_SLOTS 1016, then 1015 for a ninth connection,
    1009 after six more for the first eight, 1008 for a tenth, then 1008 with the next
    descriptor in the ingress FIFO; db_ready high throughout; the ninth reads state 0
  DEFAULT_LIMIT 5, core reset, 9 written when the sweep was at connection 105:
    connections 0 to 100 read 5, 104 and above 9
  first edge with db_ready high after the core reset: B + 2052
  GRANT_FIFO_DEPTH 2, every engine ready, four connections of a port in a row on the ring:
    16 checks found no room, the first three after 3 grants of that port in 5 cycles;
    none at depth 5
  grant_enable cleared 400 times under traffic: latest grant 7 cycles after the response
  LIMIT under traffic with engine 3 stalled, 1500 writes and reads: 40 cycles at most

Unchecked
---------

The 17 and 16 cycles from response to push come from a model of the resolution stage, not
from a proof on the RTL. Property-directed proofs of the scheduler's copy did not finish
within 40 minutes. The queue manager's proof and the scheduler's check leave the memory data
free, so their figures are not shown to be reached in the block, and the bounds add worst
cases of parts that may not coincide. Every bound assumes engines that keep the completion
rules. The offset was timed in ``func`` and ``mbist`` at SS and FF, and not in ``shift`` or at
TT. Only the ``slack`` check of the sign-off ran.
