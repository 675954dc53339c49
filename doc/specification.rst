=========================
Jorunna-QPS Specification
=========================

Jorunna-QPS is the ordered queue-pair scheduler of an RDMA-offload DPU.
The host DMA block delivers 112-bit work-request descriptors, each tagged
with an 11-bit connection number. The block keeps them in one linked list
per connection and hands them to eight transport engines in round-robin
order over the connections that have work and are below their outstanding
limit. The engines return completions, which give the credit back. The DPU
carries four copies of the block, one for each Ethernet port.

The block is taken from RTL to GDS on ASAP7 at 850 MHz as one flat level,
``jorunna_qps``, of about 50,000 placed instances and nine SRAM macros. At
that size a hierarchy gains nothing, and the grant fan-out needs the whole
south edge as one placement region. The specification's limits stand in
``signoff/jorunna_qps.limits.toml``, which the sign-off configuration
``signoff/jorunna_qps.toml`` includes. Release 1.4 is a faster speed grade
of the same block, with the core clock at 1 GHz (section Speed grade).

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Sustained rate
     - one enqueue and one grant every five core cycles (170 million each
       per second)
   * - Completion to that connection's next grant, uncontended
     - at most 12 cycles, port to port
   * - Context read-modify-write bypass
     - one cycle
   * - Corner
     - SS, 0.63 V, 100 C, 5% OCV, hold also at FF
   * - Clocks
     - core 850 MHz, configuration 425 MHz, scan shift 100 MHz
   * - Clock uncertainty
     - setup 3% of each period, hold 8 ps
   * - Starting utilization
     - 46% of the L up to release 1.5; release 1.6 takes an L of at most
       43,851 um2 (85% of release 1.5's) and starts at 53.5% (section
       Outline)
   * - Static IR drop
     - at most 3% per rail at 1.25 times the workload's power
   * - Threshold voltages
     - SLVT at most 28% of instances, LVT unrestricted
   * - Layers
     - signals on M1 to M7, M8 and M9 for power only

The ports, the register map and the outcome of each case in which
requests meet are given in *Jorunna-QPS Interface*. What the chip needs
from its side is given in *Jorunna-QPS Integration Notes*.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Unit
     - Module
     - Instance
     - Contains
   * - Doorbell intake and arbiter
     - ``qps_intake``
     - ``u_intake``
     - doorbell input register, ingress FIFO, the arbiter that orders
       enqueues, dequeues and register accesses into the queue manager
   * - Queue manager
     - ``qps_queue_mgr``
     - ``u_qm``
     - enqueue context table, producer-index check, four pool banks, free
       list and its pointer cache, tail-link read-modify-write
   * - Active-ring scheduler
     - ``qps_scheduler``
     - ``u_sched``
     - schedule context table, the ring's head, tail and tail-word
       registers, pending list, pending-write forwarding, limit check,
       grant tag request
   * - Grant ports
     - ``qps_grant_port``
     - ``g_grant[0..7].u_port``
     - grant FIFO of ``GRANT_FIFO_DEPTH`` entries and the output register
   * - Completion return
     - ``qps_completion``
     - ``u_cpl``
     - eight completion input registers, port arbiter, completion FIFO,
       in-flight table, tag map and pending map
   * - Register block
     - ``qps_csr``
     - ``u_csr``
     - AXI4-Lite slave on ``axi_clk``, enables, counters, limit access,
       BIST control and status
   * - Memory BIST
     - ``qps_mbist``
     - ``u_mbist``
     - March controller for all nine macros, run at the core clock
   * - Clocks and resets
     - ``qps_clock_reset``
     - ``u_clock_reset``
     - reset synchronizers for both domains and the test-mode reset bypass

SRAMs, clock gates and synchronizers stand behind wrappers. Each memory
wrapper (``qps_sram_2048x39``, ``qps_sram_256x128``, ``qps_sram_256x64``,
``qps_sram_64x256``, ``qps_sram_128x64``) contains its macro, named
``u_macro``, the BIST collar and the multiplexer between the functional
and BIST ports. ``qps_clock_gate`` contains an ICG cell with a test enable.
``qps_sync`` and ``qps_reset_sync`` are two-flop synchronizers. Flops have
a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one.


Memories
========

All nine memories are single-port ASAP7 macros, with one read or one write
per cycle and no write mask. Their only timing view is typical, with
218 ps from clock to output and 50 ps of setup. Timing therefore applies a
10% derate to them, and the figures in this document that rest on that
view are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 20 15 12 10 25

   * - Memory
     - Macro
     - Size (um)
     - Area (um2)
     - Owner
     - Word
   * - Enqueue context
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 3,387
     - ``u_qm``
     - tail 10, depth 11, last producer index 16, 2 spare
   * - Schedule context
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 3,387
     - ``u_sched``
     - head 10, outstanding 6, limit minus 1 5, ring link 11, state 2
       (idle, pending, ring, parked), 5 spare
   * - Pool banks 0 to 3
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404 each
     - ``u_qm``
     - descriptor 112, next slot 10, 6 spare (the bank is slot bits 9:8)
   * - In-flight table
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702
     - ``u_cpl``
     - connection, grant port, producer index, issue time (the tag map
       in flops says which entries are live)
   * - Ingress FIFO
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556
     - ``u_intake``
     - two entries of connection 11 and descriptor 112, 128 entries
   * - Completion FIFO
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361
     - ``u_cpl``
     - two entries of port 3 and completion 24, 256 entries

The nine macros take 15,011 um2.

The two FIFOs write a pair of entries every other cycle and read a pair
every other cycle. A single-port macro therefore carries one entry in and
one out per cycle. While a FIFO's macro is empty, entries bypass it. The
completion FIFO holds 256 entries, as many as there are tags. Engines that
keep the completion rate rule and complete each grant once therefore
do not fill it, and the completion ports need no back-pressure.

The macro clocks are never gated. Each access is enabled by the macro's
``ce_in`` instead, because the macros' Liberty power, which the IR
analysis counts, assumes a clock in each cycle.


Data flow
=========

Enqueue
-------

An accepted doorbell passes through the ingress FIFO to the arbiter, which
issues it to the queue manager as an enqueue. The enqueue first checks the
descriptor's producer index (bits 15:0) against the connection's last one
and drops the descriptor if it is not the next. It then takes a slot from
the free-pointer cache, writes the descriptor there and links it behind the
old tail by a read-modify-write of the tail's pool word, because the macros
have no write mask. Last, it updates tail, depth and last producer index in
the enqueue context. The free-pointer cache spills to and refills from the
free list, which is threaded through the pool's next pointers. An enqueue
that takes the depth from 0 to 1 is an activation.

Scheduling
----------

A connection is eligible while it has queued work and its outstanding
count is below its limit. The scheduler keeps one ring of eligible
connections, threaded through the ring link of the schedule context, with
head and tail registers. It grants the connection at the head and appends
it at the tail if it is still eligible. The ring therefore grants in
rounds, and each eligible connection gets one grant a round.

A connection that becomes eligible during a round, because an enqueue
activated it or a completion unparked it, waits in the eight-entry pending
list. Pending connections are granted after the current round, or at
once while the ring is empty, in the order they arrived, and join the
ring with that grant. An entry holds the
connection, its head slot and, for an unparked connection, its whole
schedule word. An activation therefore costs no schedule-table access
until its first grant. The tail register and the pending list hold the
live copies of their connections' schedule words.

When the pending list is full, an activation is enqueued and waits in the
queue manager's two-entry activation queue until an entry frees. It does
not join the ring through the table, because that read and write would
take the schedule-table slot that the sustained rate needs. Enqueues go on
while the activation queue has room, and then wait in the ingress FIFO. An
unparked connection can still join the ring through the table while the
list is full.

A connection whose grant port has no room, counting grants already on
their way to that port, is not granted in that round. It moves to a wait
list for its port, threaded through the same ring link, with the list's
tail word in a register. For each grant FIFO entry that frees, one
connection returns from the list, in the order in which they were set
aside, through the pending list, or through the table when the pending
list is full.

Grant
-----

A grant reads the schedule word, checks the outstanding count against the
limit, reads the head descriptor from the pool, decrements the depth in the
enqueue context and takes a free tag from the completion unit. It writes
the grant word (tag, connection, descriptor) into the grant FIFO of port
``connection % 8``. The connection then rejoins the ring if its queue is
not empty and its outstanding count is below its limit. It is parked if
the limit is reached with work left, and goes idle if the queue is empty.
Because an append writes the previous tail's word from the tail
register, a grant costs one schedule read and one schedule write
whichever way it ends. The slot goes back to the free-pointer cache when
its descriptor has been read.

While no tag is free, or ``CTRL.grant_enable`` is 0, no grant is made.

Completion
----------

A completion carries status, connection and tag. The completion unit
captures it in its port's input register and moves one completion a cycle
into the completion FIFO, serving the ports round robin. A completion is
credited only if its tag is allocated and the in-flight entry's connection
and port equal its own. It then frees the tag and decrements the
outstanding count, and a parked connection goes to the pending list with
its word. A completion that fails the check, or finds the outstanding
count at 0, is dropped and counted and returns no credit. A 256-bit pending
map holds back the tag of a completion that waits to be checked, so that no
waiting completion meets a new owner of its tag, and drops a second
completion for a tag whose first is still being processed. A completion
whose tag is free when it reaches the pending map, or is freed in that
cycle, can never return credit. It is marked to be dropped and sets no
bit, so it holds back no tag. The scheduler counts a tag as free for its
reservations only when the completion unit releases it for allocation, so
a grant that has reserved a tag always finds one. The rate at
which an engine may return completions, and the counters, are given in
*Jorunna-QPS Interface*, section Completion ports.

Order and bypass
----------------

Each memory port is arbitrated cycle by cycle with fixed priorities rather
than in fixed time slots. An uncontended operation therefore does not
wait for a slot.
Work on one connection is applied strictly in the order in which the
arbiter issued it. In the cycle after a context read, the word is compared
with all writes to that table that are still pending, with the tail
register and with the pending list, and the newest copy is taken. The
comparison has to cover several pending writes, because a park writes
about three cycles after its read while it waits for the pool's next
pointer. That bypass, the limit check, the increment and the multiplexer
fit in one cycle.

A register-block limit access is a read and a write of the schedule word at
the lowest priority. A limit access that has waited 32 core cycles for a
spare slot gets the highest priority for its read and its write, which
bounds the time that the register block takes to answer.


Pipeline and throughput
=======================

The block sustains one enqueue, one grant and one completion in each
five-cycle window, which is 170 million of each per second at 850 MHz. The
table gives the accesses that each kind of traffic needs in such a window.

.. list-table:: Sustained accesses per descriptor
   :header-rows: 1
   :widths: 28 24 18 30

   * - Traffic
     - Schedule context
     - Enqueue context
     - Pool
   * - Deep queues on the ring
     - grant 2, completion 2
     - enqueue 2, grant 2
     - tail read and write, descriptor write, head read
   * - One descriptor per activation
     - grant 2 (the activation rides on it), completion 2
     - enqueue 2, grant 2
     - descriptor write, head read
   * - Limit 1, next descriptor posted before the completion
     - park 2, completion 1 (word to the pending list), grant 1
     - enqueue 2, grant 2
     - descriptor write, head read
   * - Spare for the register block or BIST
     - 1
     - 1
     - 1 or more

The in-flight table takes a write for each grant and a read for each
completion. The free list costs the pool a spill or a refill only when the
free-pointer cache runs empty or full. The rate can fall below one grant
every five cycles while unparked connections join the ring through the
table because the pending list is full. A stalled engine does not block
the other ports' grants. Its queued descriptors stay in the shared pool,
however, and once the pool is full the intake stops for all connections.

The measured cycles per enqueue and per grant of the sustained run
(``+test=workload``) are given in the README.

.. list-table:: Completion to next grant, uncontended
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - completion valid at its port, captured at the edge
   * - 1
     - port arbitration, FIFO bypass, in-flight address to the macro
   * - 2
     - in-flight data checked, schedule-table address to the macro
   * - 3
     - schedule word, bypass, decrement and limit check, connection to the
       pending list
   * - 4
     - scheduler picks it from the pending list, head slot to the pool
   * - 5
     - pool data, tag allocation, grant FIFO bypass
   * - 6
     - output register, grant valid at its port
   * - 7 to 9
     - reserved for registers that distance on the die calls for

The planned path takes six cycles of the twelve allowed. The split into
stages rests on the typical-only SRAM view and is an estimate. The
measured figure of the latency run (``+test=latency``) is given in the
README.

The one-cycle bypass follows a macro read. With the derated clock to
output of 240 ps and 35 ps of setup uncertainty, about 900 ps of the
1,176 ps cycle remain for the comparison, the limit check, the increment,
the multiplexer and the setup of the next flop (estimate, typical-only
SRAM view).


Protocol models
===============

The models decide six hazards, numbered as below:

1. an enqueue behind a tail that a grant is taking,
2. a completion for a connection whose grant or park write is still pending,
3. a completion for the ring's tail or for a pending connection,
4. an activation while that connection's last grant is being written,
5. a tag or slot freed and reused inside the bypass window,
6. a limit write to a connection in flight.

The ordering protocol of the queue manager (``rtl/qps_queue_mgr.v``) and the
scheduler (``rtl/qps_scheduler.v``) is checked with two Murphi models in ``model/``,
run by the explicit-state checker rumur. ``make model`` (or ``make -C model``) runs
three checks: the message model, and the pipeline model in two configurations. Each
check is compiled with ``cc -O2 -mcx16``, runs on 4 threads, and must end within
5 minutes with no error, or the target fails. ``make -C model mutant`` runs nine
variants, each with one protocol rule removed, and fails unless every one of them is
caught. An unhit ``cover`` counts as an error, so every cover named below was reached.

Message model
-------------

``qps_messages.m`` takes each table operation as one atomic step. It has three
connections (0 and 2 share grant port 0), three pool slots, two tags, two ports with
one grant entry each, limits 1, 2 and 2, a pending list of one entry and an activation
queue of one entry. Its steps are the enqueue, the activation, the grant from the ring
or from the pending list, the pass-over into the port's wait list, the return from a
wait list, the park, the completion and unpark, and the start of a round.

It follows these choices of the RTL:

* An enqueue waits while the activation queue is full, whether or not it activates.
  An activation waits in its queue while the pending list is full; no entry is
  reserved.
* Every activation takes a pending-list entry. A connection taken from the pending list
  at its limit parks without a grant.
* A connection whose port has no room, taken from the ring or from the pending list,
  goes to the tail of its port's wait list.
* A waiting connection returns while its port has more free entries than returns under
  way. It goes to the pending list, or joins the ring when the list is full. A return
  stops being under way when its connection leaves the pending list.
* A completion that takes a parked connection below its limit unparks it to the pending
  list, or to the ring when the list is full.

It checks that:

* every slot is on exactly one list (free list or one connection's queue, walked
  through the next pointers),
* every tag has one owner and each connection's outstanding count equals its tags,
* each grant carries its own connection's next descriptor in order,
* a connection is taken from the ring at most once in a round, and every connection on
  the ring at the start of a round is taken in it (a pass-over counts),
* ring, pending list and wait lists match the connection states, no connection with
  work and credit is off all three, and a parked connection is at its limit with work,
* the returns under way equal the returned entries in the pending list,
* from every reachable state a drained state (no work, no credit out, empty wait
  lists) can be reached.

Pipeline model
--------------

``qps_pipeline.m`` advances both blocks one clock cycle per step, with the registers
and stages of the RTL. Environment steps between cycles ring a doorbell, request a
limit write, let an engine take a grant from its port, or let an engine complete a tag.

Queue manager:

* An enqueue starts when no dequeue request is waiting and the enqueue stage, the
  descriptor write, one link entry, one activation entry and a free slot are free. In
  the next cycle it takes a slot, queues the descriptor write, and either queues an
  activation (depth was 0) or queues a tail link behind the old tail.
* The link queue (two entries) reads the old tail's pool word, captures it a cycle
  later, and writes it back with the new next pointer. The pool has one bank; a
  dequeue that wants it goes first, then the descriptor write, then the link.
* A dequeue request waits while its slot's descriptor write is queued. Its stage, a
  cycle after the context read, updates the depth, reads the pool word and frees the
  slot. If a queued link targets its slot, it takes the next pointer from the link and
  drops the link (hazard 1). The response reaches the scheduler a cycle later.

Scheduler:

* Selection takes the ring's head within a round, the pending list between rounds or
  when the ring is empty, with the round bits, the pending phase and its budget of the
  RTL. It reads the schedule table unless the word is in a register (the ring's only
  member in the tail register, a pending entry with a whole word). It reserves a tag,
  and waits while no tag is left unreserved, while two selections are unresolved, or
  while its connection is held.
* The check stage, a cycle later, parks a connection at its limit, passes it over when
  its port has no credit, or grants: it takes a port credit and sends the dequeue
  request. A ring selection also names the next head from the word's link.
* The flight list resolves in order. A joining connection goes first. A grant waits for
  its dequeue response and a free tag, then pushes the grant, takes the tag, and writes
  the word to the table (idle or parked) or appends it to the ring's tail register. A
  park writes the table. A pass-over goes to the tail of its port's wait list; the old
  wait tail's word is written to the table with the link, and the new tail's word is
  kept in the port's wait-tail register. Park and pass-over give back their tag.
* The update stage serves completions, limit writes and returns, one read a cycle in
  that order. It takes the newest copy of the word (tail register, wait-tail register,
  pending entry, table) and writes the result where it found it. A parked connection
  that falls below its limit, or a returned one, goes to the pending list, or joins the
  ring through the join register when the list has no room.
* Hold: a completion or limit access waits while its connection is in the check stage,
  the flight list, the join register or the update stage; a selection waits for the
  same, and for a completion of its connection in the same cycle.
* Returns: a port is chosen a cycle ahead while it has waiting connections and more
  credits than returns under way; the read waits for a completion, for an update of
  the same connection, and for a free pending entry. Credit for a port returns when an
  engine takes a grant.
* The completion unit frees a tag and then offers its credit through a one-entry
  queue; a completion waits while that queue is full. After a grant takes a tag, no
  tag is offered in the next cycle.

The model is run in two configurations of the same file:

.. list-table::
   :header-rows: 1

   * - Check
     - Ports
     - Limits
     - Why
   * - ``pipeline``
     - 1 (both connections)
     - 1 and 2
     - two connections in one wait list, pass-over behind a waiting connection
   * - ``pipeline_two_ports``
     - 2 (one each)
     - 2 and 2
     - two grants in flight, every tag out with a completion held

Common sizes: two connections, two slots, two tags, one grant entry a port, a pending
list of one entry, two unresolved selections, a credit queue of one entry, a link queue
of two entries, an activation queue of two entries. The register block may write
connection 1's limit to 1 or 2.

In every cycle in which nothing is in flight (no selection, flight entry, update, join,
dequeue request, stage or response, enqueue stage, descriptor write, link, activation
or limit access), the model checks slot ownership (walking each queue from its live
head), credits against live tags and queued credits, that every live tag is at a port,
an engine or the completion input, that the tags not reserved equal the free tags, that
port credits equal the free port entries, the ring, the wait lists and the pending list
against the word states, that no connection with work is lost, and that the returns
under way equal the returned pending entries. Every grant checks its descriptor's
owner and order, and no connection may be taken from the ring twice in one round. A
read of a freed slot or of a table word whose live copy is elsewhere (left undefined in
the model) is an error. Deadlock is checked as a state from which the only step leaves
everything unchanged; to make a stall visible, a limit write is allowed once between
two grants or credits.

Results
-------

Figures from ``make -C model`` with rumur v2025.02.02 on 4 threads. Times are the
verifier's own run time, without generation and compilation.

.. list-table::
   :header-rows: 1

   * - Check
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 2,209,044
     - 7,088,814
     - 52 s
     - no error, every cover hit
   * - ``pipeline``
     - 28,518,534
     - 76,188,942
     - 166 s
     - no error, every cover hit
   * - ``pipeline_two_ports``
     - 23,124,216
     - 63,774,656
     - 133 s
     - no error, every cover hit

.. list-table:: Mutants (each must fail)
   :header-rows: 1

   * - Mutant
     - Rule removed
     - Failure found
   * - ``messages_no_activation_wait``
     - an activation waits while the pending list is full
     - pending list overflow
   * - ``messages_no_return``
     - a waiting connection returns when its port has room
     - deadlock
   * - ``pipeline_no_hold``
     - a completion or limit access waits while its connection is in flight
     - read of the table word of a connection in flight (stale in the RTL)
   * - ``pipeline_late_tag`` (two ports)
     - a selection reserves a tag
     - deadlock with every tag out
   * - ``pipeline_no_return``
     - a waiting connection returns when its port has room
     - deadlock
   * - ``pipeline_no_link_bypass``
     - a dequeue takes its next pointer from a queued tail link and drops it
     - tail read of a free slot
   * - ``pipeline_no_tail_update``
     - an update for the ring's tail goes into the tail register
     - credits do not match live tags
   * - ``pipeline_no_pending_update``
     - an update for a pending entry with a whole word goes into the entry
     - credits do not match live tags
   * - ``pipeline_no_round_end``
     - a connection taken from the ring joins the next round
     - second grant in one round

No error was found in the choices of the RTL as modelled.

Rules the models confirm
------------------------

Hold instead of merge (hazards 2 and 6). The RTL does not merge an update into a pending grant
write. A completion or limit access for a connection between its selection and the
resolution write of its word waits, and so does a selection of a connection with an
update under way. With the hold removed, a completion reads the table word of a
connection whose live word is in the flight list.

Tag at selection. A tag is reserved when a connection is selected and given back when
it parks or is passed over. A completion that is held behind its connection's grant
therefore never blocks that grant: without the reservation, two grants in flight and a
held completion deadlock with every tag out.

Wait lists (SR-4). A passed-over connection goes to its port's wait list, threaded
through the ring link with the tail word in a register. One connection returns for
each port entry freed and not yet claimed by a return. Without the return, a waiting
connection never comes back and the pipeline stalls.

Pool bypass (hazard 1). A dequeue whose slot has a queued tail link takes the next pointer
from the link and drops the link. Without it, the dequeue reads the old null pointer
and the late link write lands on a freed slot.

Register copies (hazard 3). An update for the ring's tail goes into the tail register, an
update for a pending entry with a whole word goes into the entry, and an update for
the wait tail goes into the wait-tail register.

Activations (SR-3). The activation waits in the queue manager while the pending list is
full, and later enqueues wait behind it once the activation queue is full. An unpark
or return that finds no pending entry joins the ring through the table.

Rounds. A connection taken from the ring joins the next round; a connection taken from
the pending list joins the round after the current one.

What the models leave out
-------------------------

The pipeline model writes the schedule and enqueue contexts at once, so the context
write queues, their read bypass and their port cycles (the forced write-back) are not
checked; the bypass order of the register copies is. It has one pool bank, allocates
the lowest free slot in place of the free-pointer cache with its spill and refill,
models limit writes but not limit reads, and leaves out the urgent limit access (SR-6),
the producer-index check, the completion input FIFO and pending map, bad or duplicate
completions, resets, the initialization sweep and BIST. A grant port returns its credit
in the cycle the engine takes the grant, not a cycle later. The return throttle of the
RTL (at most five of eight pending entries in use) is modelled as a free pending entry
in a list of one. A limit write is allowed once between two grants or credits, so two
limit writes with nothing between them are not explored. The deadlock check misses a
stall in which doorbells or engines still change the state; the quiet-state invariants
cover lost connections. The pipeline model does not check that every ring member is
served in a round or that a drained state stays reachable; the message model checks
both, at the message level. Each configuration has two connections, so at most two
connections share a wait list, and a wait list of one port and two grants in flight
are not combined in one run.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 1 GHz (1.000 ns) from release 1.4, 850 MHz (1.176 ns) before
     - 100 MHz
     - core, BIST included
   * - ``axi_clk``
     - 500 MHz (2.000 ns) from release 1.4, 425 MHz (2.352 ns) before
     - 100 MHz
     - register block, divided from ``clk`` at its source, rising edges on
       every other ``clk`` rising edge

The two clocks are synchronous and keep a fixed phase. Paths between them
are timed as ordinary paths, the sign-off configuration lists them as
related clocks, and no synchronizer stands between them. The register
block counts core events on ``axi_clk`` by summing the two core cycles of
each ``axi_clk`` cycle. ``axi_clk`` is always twice the core period. At
850 MHz that is 2.352 ns rather than the 2.35294 ns of 425 MHz.

Both clocks enter at the notch edges near the inside corner of the L. The
core clock's tree spans both legs, from the context macros in the west leg
to the port band along the south edge. The ``axi_clk`` tree serves only the
register block in the west leg. The port budgets count from the mean clock
arrival at the registers, so the port registers must see their clock near
that mean. The measured skew and insertion delay of both trees are given
in the README.


Speed grade
===========

Release 1.4 runs the core clock at 1 GHz. Its function, ports, outline,
macro places, power grid and bumps are those of release 1.3.1, and the
sign-off's ``frozen`` check holds its ports, pins, pin order and outline to
release 1.3.1's rebuilt layout. The specification's limits, set for
850 MHz, still hold, and two goals of the sign-off configuration bind the
faster clocks (``period_ns`` is the period of ``clk`` in ``func``, and
``period_axi_clk_ns`` that of ``axi_clk``).

.. list-table:: Targets of the 1 GHz grade
   :header-rows: 1
   :widths: 34 24 42

   * - Target
     - 1 GHz grade
     - Derivation
   * - ``clk`` in ``func`` and ``mbist``
     - at most 1.000 ns
     - the grade's clock
   * - ``axi_clk`` in ``func`` and ``mbist``
     - at most 2.000 ns
     - divided by two at its source and synchronous, as before
   * - Scan shift
     - 100 MHz on both clocks
     - unchanged, since the tester sets it
   * - Setup uncertainty
     - 35.3 ps on ``clk``, 70.6 ps on ``axi_clk``
     - the limits' floor, 3% of the 850 MHz periods, which is 3.5% of the
       new ones and so more than the 3% that the requirements ask
   * - Hold uncertainty
     - 8 ps
     - unchanged
   * - Port budgets outside the block
     - descriptor 470 ps, completion 590 ps, grant 640 ps, AXI4-Lite
       1,060 ps
     - unchanged, because the neighbours' wires do not get faster
   * - Sustained rate
     - one enqueue and one grant every five cycles, 200 million each per
       second
     - the microarchitecture's rate at the new clock
   * - Completion to next grant, and the bypass
     - at most 12 cycles, and one cycle
     - unchanged in cycles
   * - Logic power on the workload
     - at most 8.960 mW
     - release 1.3's goal, kept at the faster clock (see below)
   * - Static IR drop
     - at most 2.4% at the workload's power, 3% per rail at 1.25 times it
     - unchanged in per cent, at the power drawn at 1 GHz
   * - SLVT share
     - at most 28% of instances
     - unchanged

What is left inside the block for each port group is the period less the
outside budget and the setup uncertainty. At 1 GHz that is 1,000 - 470 -
35.3 = 495 ps for the descriptor port, 375 ps for completions, 325 ps for
grants and 2,000 - 1,060 - 70.6 = 869 ps for AXI4-Lite, against 671, 551,
501 and 1,221 ps at 850 MHz. The grant ready input is the tightest, because
it drives the output register's load enable, the FIFO pop and the count
within its 325 ps.

Release 1.4.1 keeps these targets and adds a goal on margin: the
sign-off's worst setup slack at SS in ``func`` (``setup_slack_func_SS_ns``)
must be at least +20 ps, 2% of the period. Release 1.4 met the clock with
+6.9 ps, on a path that a delay cell placed for hold had slowed by 22.5 ps.

Logic power grows with the clock. Release 1.3.1's logic drew 6.720 mW at
850 MHz, which scales to about 7.9 mW at 1 GHz, so the 8.960 mW goal leaves
about 1 mW for the faster and larger cells that the shorter period needs.

Each macro's Liberty power with its clock running is 1.345 pJ on each
clock edge and 0.13 mW of leakage, so 2.82 mW at 1 GHz against 2.42 mW at
850 MHz. The sign-off analysis adds the limits' 0.6 mW to each 2048x39 and
256x128 macro, which then count 3.42 mW. The project's own per-rail report
at 1.25 times the workload's power scales the stated macro figures (3.0
and 2.0 mW) by the clock ratio 1,176 / 1,000, to 3.53 and 2.35 mW, and
takes a macro's simulated power where that is higher, as it is for the
small macros (2.82 mW).


Resets
======

``rst_n`` resets the core and ``axi_rst_n`` the register block. Both are
active low, and each is asserted and released synchronously. Each passes
through a two-flop synchronizer of plain D flops in its own domain. The
second flop drives the synchronous resets of the domain and gates all its
ready and valid outputs, each of which is its output register ANDed with
that flop. Because the gating switches at a clock edge, a port's
outputs change only after an edge, and the logic behind a port is reset at
the same edge at which the port stops accepting transfers. The reset cycle
by cycle is given in *Jorunna-QPS Interface*, section Resets.

Each reset must be held asserted for at least 3 cycles of its domain's
clock. A shorter pulse can fall between two edges, or be lost while the
first flop resolves. In ``test_mode`` the port's reset replaces the synchronized one, so
scan capture controls the resets directly.

Clock-gate enables include the synchronous reset, which lets a gated
register reset as well.

Core reset
----------

After ``rst_n`` the queue manager and the scheduler sweep both context
tables (2,048 cycles), rebuild the free list and set each connection's
limit from the register block's ``DEFAULT_LIMIT``. All tags are free and
no producer-index baseline is set. Until the sweep ends,
``db_ready`` stays low, no grant leaves, completions that arrive are
ignored and counted, and register accesses that need the core return
SLVERR.

Grants that left before a core reset are forgotten by the block. The
engines must therefore be reset with the core, or discard every completion
of a grant made before the reset. A completion of such a grant would
otherwise be credited to the new grant that holds the same tag.

The end of each March, complete or aborted, repeats the core
reinitialization, because the March destroys the tables' contents. The
memory BIST unit gives a one-cycle pulse that acts as a reset on the core
units.

Register block reset
--------------------

A reset of ``axi_rst_n`` alone returns the registers and counters to their
reset values while traffic goes on in the core. A limit access that the
core had already taken completes whole, and one that it had not taken is
not issued. The BIST run state lives in ``u_mbist`` on ``clk``, and an
``axi_rst_n`` alone therefore does not end a March.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - functional
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 100 MHz
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``mbist``
     - functional
     - ``test_mode`` 0, ``scan_en`` 0, BIST select ``bist_en`` 1

Timing closes in all three modes. The BIST select is the register
``bist_en`` in ``u_mbist``, which switches every macro wrapper to the
BIST's address, data and enables. The ``mbist`` mode holds it at 1, so it
times the BIST's paths into the macros and not the functional ones. The
``func`` mode leaves it free and times both, because a hold at 0 there
too would leave the select's own switching untimed in every mode.


Scan and clock gating
=====================

The block is fully scanned with 16 chains, stitched by location after the
first global placement. The ``axi_clk`` flops are on chains of their own.
The scan ports are in the RTL from the start, with ``scan_out`` tied low
until stitching, so that RTL, netlist and LEF agree.

Once the clock tree is built, each chain is put in a new order in which
the flops of one leaf buffer follow each other. The chain keeps its flops
and its synchronizer inputs at its head. A hop between flops on one leaf
shares its whole clock path, so the 5% derate on that path cancels, and
the hop meets hold at FF without a delay cell. The scan flop gives 31 ps
from clock to QN at FF, against 8 ps of hold uncertainty and about 7 ps of
SI hold time. A hop between two leaves keeps the credit only down to their
last shared buffer, and below it the derate costs 22 to 24 ps at FF. The
runs of each leaf are therefore visited depth first through the clock
tree, so that a hop between leaves mostly joins two leaves of one parent,
and at each node the nearest branch or run comes next, to keep the scan
wires short. Hops between leaves three or more levels apart still need a
delay cell in about three cases of four.

Hold repair aims at 6 ps of slack. This is the 99th percentile of the
hold slack that endpoints under 40 ps lost between the clock tree stage
and the extracted routed layout of run 4 (0.9 ps at the 90th percentile,
20.9 ps at worst). The repairs on the global routes and on the extracted
layout take the rest. Hold repair may use the kit's HB delay cells, one of
which gives the delay of two or three buffers.

Clock gates are ICG cells behind ``qps_clock_gate``. Their test enable is
``scan_en``, so every gate passes the clock while the chains shift.
Release 1.2 had 84 of them, on the grant FIFO entries and output
registers, the pair and front buffers of the ingress and completion FIFOs
and the register block's registers and counters. This
text had also named the doorbell register, the tail-word register and the
pending list, which release 1.2 did not gate (*Jorunna-QPS Design Review*,
row PR-6). Release 1.3 adds the gates of the next section. The measured
chain lengths and the result of the scan shift simulation through every
chain are given for each release in *Jorunna-QPS Releases*.


Power recovery
==============

Release 1.2 draws 11.200 mW in its logic on the sign-off workload, besides
25.504 mW in the macros, whose clocks stay ungated. Release 1.3 must bring
the logic below 8.960 mW, 20% less, with the same ports, pins, pin order,
outline, macro placement, power grid and bumps, so that chip integration
needs no change. The breakdown of release 1.2 (``make power_breakdown``,
run 14) finds most of the logic power in the clock pins of the 5,078 flops
that have no clock gate (5.1 mW) and in the clock nets that reach them
(part of the clock tree's 2.97 mW). An ungated flop costs about 1.0 uW at
its clock pin and about as much again in its share of the clock nets. The
logic leaks 0.059 mW, so no Vt change is made.

Clock gates on rarely loaded banks
----------------------------------

The banks of the scheduler, queue manager, completion unit and intake that
load only on a grant, an enqueue or a completion are put behind clock
gates, in the order of the power they save. A gate's enable is the
condition under which its bank was written in release 1.2, with the
bank's synchronous reset ORed in, so that the bank loads in exactly the
cycles in which it loaded before and still resets. The bank then loads its
next value unconditionally under the gated clock. Array entries that load
apart get a gate each. The 256-bit maps of the completion unit get one
gate for each group of bits, enabled when any bit of the group is written,
and each bit keeps its own hold.

Where a bank's exact load condition is only known late in the cycle, from
a macro's read data and the bypass compare, the gate may take an earlier
condition that covers it, and the bank keeps its own hold multiplexer
under the gate. Such a bank still changes in exactly the cycles in which
it changed before, and the gates table says which banks these are.

An enable must meet the gate's setup at 850 MHz, with 3% uncertainty and
5% OCV, although the gate's clock arrives earlier than its flops'. The
enables therefore come from registers through a few gates. An input
register's gate may be enabled from its port's valid pin, and the port's
budget then holds for the gate as for the register. No pipeline stage is
added, so the one-cycle context bypass and the completion-to-grant loop
keep their cycles. A bank of fewer than about eight flops, or one that
loads in most cycles, gets no gate, because a gate's own clock pin costs
about 0.5 uW.

Gates of release 1.3
--------------------

Release 1.3 adds 152 gates over 3,699 flops. Every enable is the bank's
exact load condition of release 1.2, so no bank of the table keeps a hold
multiplexer under its gate, except where the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 40 16

   * - Unit
     - Gates and banks
     - Flops
     - Enable
     - Notes
   * - ``u_sched``
     - ``g_response[k].u_gate``: response entry k (descriptor and next
       slot), k 0 to 3
     - 488
     - a push lands in entry k, or a pop shifts the queue (entries 0 to 2)
     -
   * - ``u_sched``
     - ``g_flight[k].u_gate``: flight entry k (connection, word, action)
     - 200
     - the check stage pushes into entry k, or a pop shifts (entries 0 to
       2)
     - the entries' join-round and empty bits shift a 0 in on a pop and
       stay ungated
   * - ``u_sched``
     - ``g_wait[p]``: word, count, head and tail gates of port p's wait
       list
     - 512
     - a push onto port p's list, a pop from it, or a credit or limit
       write that changes its tail's live word, and reset for the count
     -
   * - ``u_sched``
     - ``u_check_gate``, ``u_tail_word_gate``, ``u_limit_gate``,
       ``u_lim_rdata_gate``, ``u_ring_count_gate``, ``u_head_conn_gate``,
       ``u_tail_conn_gate``, ``u_sweep_count_gate``
     - 177
     - a selection taken, an append, a change to the tail's word, a new
       limit request, a limit access answered, and reset or the sweep for
       the counters and the ring's ends
     -
   * - ``u_qm``
     - ``u_enq_stage_gate``, ``u_desc_gate``, ``u_deq_resp_gate``,
       ``u_link_desc_gate``, ``u_deq_stage_slot_gate``: the descriptor
       stages
     - 495
     - an offered enqueue, an accepted enqueue, a dequeue in its data
       stage, the pool's data for the kept link, a request at the head
     -
   * - ``u_qm``
     - ``g_request[e]``, ``g_write[e]``, ``g_cache[e]``,
       ``g_activation[e]``, ``g_link[e]``: entries of the request and
       write queues, the free-pointer cache, the activation and link
       registers
     - 446
     - a push into entry e or a pop that shifts it
     - request entry 3 and write entry 3 never open on the bench
   * - ``u_qm``
     - ``u_list_gate``, ``u_sweep_count_gate``, ``u_read_conn_gate``,
       ``u_fresh_count_gate``, ``u_free_slots_gate``,
       ``u_spill_slot_gate``
     - 75
     - a free-list refill or spill, the sweep, a context read, a slot
       freed or taken, and reset
     -
   * - ``u_cpl``
     - ``g_pending_map[i]``, ``g_tag_map[i]``, ``g_pass_map[i]``: 16
       groups of 16 bits of each map
     - 768
     - a bit of group i is set or cleared (tag bits 7:4 equal i), and
       reset for the pending and tag maps
     - each bit keeps its own set and clear under the group's gate
   * - ``u_cpl``
     - ``g_input_data[e].u_input_data_gate``: port e's input register
     - 192
     - ``cpl<e>_valid`` with the register free or drained, one gate from
       the pin
     -
   * - ``u_cpl``
     - ``u_write_gate``, ``u_mark_gate``, ``u_check_gate``,
       ``u_done_tag_gate``, ``u_free_count_gate``, ``u_tag_next_gate``
     - 131
     - a tag taken, the arbiter's winner, the check's read, the done
       stage, and reset for the counters
     -
   * - ``u_intake``
     - ``u_db_entry_gate``, ``u_write_address_gate``,
       ``u_read_address_gate``
     - 135
     - the doorbell handshake, one gate from the ``db_valid`` pin, and a
       macro write or read
     -
   * - ``g_grant[e].u_port``
     - ``u_pointer_gate``: the FIFO's head, tail and count
     - 80
     - a push into the FIFO, a pop from it, or reset
     - the pointers keep their own holds under the gate

The scheduler's pending list, write and join words (about 600 flops) keep
their clocks. Whether they load is decided by the schedule table's read
word through the bypass compare, late in the cycle, and their saving is
not needed for the target. The flops left ungated in every unit are
listed by ``make power_breakdown``.

Clock tree, data and hold cells
-------------------------------

The tree builder builds a tree under each gate, with the gate placed by the
placer near its registers, and balances the gates' clock pins with the
ungated registers. A gated register is therefore clocked later than an
ungated one by the gate and its own tree. Two kinds of path care about
that, and the clock stage changes both:

- A memory's inputs need 50 ps of hold. In release 1.2 each macro's clock
  buffer was fed from the input of the nearest ungated leaf buffer, so the
  macro was clocked with or after the registers that write it, and 795 of
  release 1.2's 991 functional hold cells stood before its macros. The
  buffer is now fed one tree level higher, so the macro is clocked ahead
  of its writers.
- An input port's budget counts from the mean clock arrival. The doorbell
  register and the completion input registers are now gated, so they were
  clocked after that mean and every input bit needed delay cells at FF. The
  gate of a register that takes an input port directly is clocked one tree
  level higher.

The flow also read the three mode files in one session at the clock stage,
and the BIST select that the ``mbist`` file sets stayed set when the
functional file was read again, so that stage timed no functional path
into a macro. The common constraints now forget the select once they have
used it. The hold cells that remain are given by ``make hold_cells`` and
their power by ``make power_breakdown``. The figures of release 1.3 against
release 1.2 are in *Jorunna-QPS Releases*, section Release 1.3.

The grant push data, which reaches every grant FIFO entry, switches
0.33 mW of nets in release 1.2. It is not held quiet, because the gates met
the target without it and a mask at its root would add toggles on
one-descriptor traffic.

Verification of the gates
-------------------------

The testbench cannot see a gate that opens in a cycle in which its bank's
value does not matter. Release 1.3's RTL is therefore proved equal to
release 1.2's, unit by unit (``make unit-equiv``). A proof copy of
``qps_clock_gate`` lets each flop behind a gate, on both sides, become an
enable flop on the ungated clock, so that the registers of the two
releases pair by name. Each memory wrapper is cut, with its inputs
compared as outputs and one free read value given to both sides. An
induction shows that every register and output pair that is equal in two
cycles is equal in the next, and a bounded check from equal registers in
reset covers the first two cycles and more. The table gives the result of
each unit in run 18.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 18 32

   * - Unit
     - New gates
     - Register pairs
     - Result
     - Bounded check from reset
   * - ``qps_intake``
     - 3
     - 21
     - proved
     - 13 cycles
   * - ``qps_queue_mgr``
     - 31
     - 63
     - proved
     - 20 cycles
   * - ``qps_scheduler``
     - 48
     - 163
     - proved
     - 20 cycles
   * - ``qps_completion``
     - 62
     - 112
     - proved
     - 10 cycles
   * - ``qps_grant_port``
     - 1
     - 12
     - proved
     - 20 cycles
   * - ``qps_csr``
     - 0 (same file)
     - 43
     - proved
     - 20 cycles

The proof holds with ``scan_en`` at 0 and an ideal gate that takes its
enable at the rising edge. The macros, the top level (whose only change
is the ``scan_en`` wiring of the new gates) and the gate cell's own timing
lie outside it. A copy with one grant FIFO entry's gate tied open must
fail the proof (``make unit-equiv-mutant``). A lockstep test also runs
release 1.3's RTL and release 1.2's RTL beside it on the same inputs, and
compares every bank behind a new gate and every output in every cycle, on
every test of the testbench (``make gating-test``). A bank that keeps its
own hold under its gate hides a wrong enable from that comparison, so
``tests/gating/enables.txt`` gives each such gate the condition under
which release 1.2 wrote its bank, over release 1.2's signals, and the test
holds the gate's enable equal to it in every cycle. Mutants that tie a
new enable to 1 or take the reset out of it must make the test fail
(``make gating-mutants``). The final netlist is proved equal to release
1.3's own RTL by the sign-off.

Two tests of the testbench reach cases through the ports alone that the
other ten never make. ``+test=wait_lists`` stalls every engine in turn
and in pairs, and then each behind a list of 136 connections, so that
every port's wait list fills past 128 entries and drains.
``+test=completion_tags`` presents, for each of the 256 tags, a forged
completion, the holder's completion and a duplicate of it, all while the
forged one is still queued. It expects the holder's completion to be
credited and the duplicate to be dropped. It then runs
``stray_completions``: 6,000 cycles in which every completion slot that
the rate rule leaves free on each port carries a completion that fails
the port check, beside engines completing their own grants, and a
directed phase in which failing completions on the last four free tags
queue behind a credit for a connection whose grant waits for a tag. It
expects every completion counted once and the grants to go on. The
``bist`` test ends with ``bist_start_edge``, which moves one completion
edge by edge across the start's acceptance and expects it either
dropped with the start refused or counted in ``CPL_IGNORED``.

The completion unit also has a testbench of its own
(``tb/qps_completion_tb.sv``, ``make completion-unit``). It replays a
duplicate queued behind a failing completion that holds the tag's pending
bit after the tag is freed, a storm of failing completions on the lowest
free tag, and random strays, duplicates, takes and credit back-pressure
against a reference of who owned each tag when each completion was
presented. It also holds the tags released to the scheduler equal to the
tags free to offer in every cycle.


Memory BIST
===========

The BIST runs March C- on all nine macros at 850 MHz through the wrappers'
collars. You start it and read its result through the register block.

A start is accepted only when the core is idle. That means the intake is
disabled, the ingress FIFO and the doorbell register are empty, all 256
tags and all 1,024 pool slots are free, the completion FIFO, the
completion input registers and the grant FIFOs are empty, and no enqueue,
grant or completion is in any pipeline stage. Otherwise the start is
refused with SLVERR. In the cycle in which a start is accepted, new
operations are blocked and ``bist_busy`` rises. A completion presented at
the edge that takes the start is ignored and counted like one presented
during the March.

While the March runs, ``db_ready`` is low and completions are dropped and
counted. A March applies ten operations at each of 2,048 addresses, to all
macros at once, and takes about 20,500 core cycles (24 us). Addresses
beyond a macro's depth are skipped for that macro. Each March ends with
the core reinitialization, which is the same as that after a core reset
and adds the 2,048-cycle sweep. The result of the BIST simulation on the
final netlist, which must pass on all nine macros, is given for each release
in *Jorunna-QPS Releases*.


Floorplan
=========

Outline
-------

The outline is an L whose bounding box is about 1.1:1 (width to height),
with the northeast corner notched out for the DMA block's descriptor
cache. Releases 1.0 to 1.5 were drawn at the starting utilization of 46%
(section RTL freeze). Release 1.6 draws the L again from its macro stacks
at 85% of release 1.5's area, because the DPU carries four copies of the
block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Releases 1.0 to 1.5
     - Release 1.6
   * - Bounding box (die)
     - 274.212 x 249.480 um
     - 253.584 x 239.220 um
   * - Width to height
     - 1.099:1
     - 1.060:1
   * - Notch (die)
     - 136.026 x 123.660 um
     - 136.080 x 123.660 um
   * - Box area
     - 68,410 um2
     - 60,662 um2
   * - L area (die)
     - 51,589 um2
     - 43,835 um2 (85.0%)
   * - L core area
     - 50,463 um2
     - 42,775 um2
   * - South leg height (die)
     - 125.820 um
     - 115.560 um
   * - West leg width (die)
     - 138.186 um
     - 117.504 um

The limits of release 1.6 are an L of at most 43,851 um2 (85% of
51,589 um2), a notch of at least 136.026 x 123.660 um, because the
descriptor cache does not change, and a box between 1.05:1 and 1.15:1.
With the notch kept, the box may take at most 60,672 um2, and the
sign-off configuration holds that as a goal on ``die_area_um2``.

The legs follow from what they carry:

- The south leg holds the pool banks (84.0 um high) over the port band.
  Release 1.5's band, 30.9 um of core under its banks, held its cells
  at 54% of its area, because it carries every grant FIFO and the pool's
  fan-out to them. Release 1.6 keeps nearly that height. A band of
  29.35 um, a bank and a track's snap give 113.4 um of core (210 row
  pairs), so the south leg is 115.560 um high with the notch's 123.660 um
  on top of it. The box is therefore 239.220 um high. The tallest box
  that the limits allow, 240.38 um at 1.05:1, would give the band 1 um
  more.
- The width is the largest that keeps the box within 60,672 um2 on the
  grid of two sites, 253.584 um (251.424 um of core), which is 1.060:1.
- The macro row across the south leg takes 224.2 um of core: both context
  macros, the four pool banks with a channel in each facing pair, the
  channel in front of the FIFO column, the ingress FIFO and the in-flight
  table, with their halos. The channel between the context macros takes
  the remaining 27.2 um. In release 1.5 that channel was 45 um wide and
  held no logic, because the placer put the context pipelines, the
  scheduler and the queue manager east of the schedule context, where
  they stay (section Placement). The channel now holds only the macros'
  pin access and hold cells, for which a pool channel's 18.2 um is enough.
- The west leg is 117.504 um wide, the width less the notch rounded down to
  two sites, so the notch is 0.054 um wider than release 1.5's. It holds
  both context macros and their channel (67.9 um of core) and 47.5 um of
  core east of the schedule context for the pipelines and the register
  block, where release 1.5 had 50.4 um.

The flow draws the L 1.08 um inside a die whose polygon is, in um:

   (0, 0), (253.584, 0), (253.584, 115.560), (117.504, 115.560),
   (117.504, 239.220), (0, 239.220).

The scan netlist's cells (7,891.4 um2) and the macros take 53.5% of the L's
core at the floorplan, against 46% in release 1.5. Placement adds the port
buffers and repairs, to 55.0%. The README gives the final utilization.

RTL freeze
----------

The RTL was frozen at commit 9ad3e6a, with ``GRANT_FIFO_DEPTH`` at 6. Any later
change to it needs a reason from a report, a review or a failing test, which is
recorded with the change. At the freeze the scan netlist's cells take 8,182.6 um2
and the macros 15,011.4 um2 (run 4), so 46% starting utilization gives an L core of

   (8,182.6 + 15,011.4) um2 / 0.46 = 50,422 um2.

Releases 1.0 to 1.5 drew the L on the placement grid with a core of 50,462.9 um2, 1.08 um
inside a die whose polygon is, in um:

   (0, 0), (274.212, 0), (274.212, 125.820), (138.186, 125.820),
   (138.186, 249.480), (0, 249.480).

The bounding box is 274.212 x 249.480 um (1.099:1), 68,410 um2, and the notch is
136.026 x 123.660 um. The L's die area is 51,589 um2.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Object
     - Place
     - Orientation
   * - Enqueue context
     - west leg, against the west and north core edges
     - MY, pins east
   * - Schedule context
     - west leg, against the north core edge, 27.2 um east of the
       enqueue context
     - R0, pins west
   * - Context pipelines, arbiter, scheduler core
     - west leg, east of the schedule context and above the pool
     -
   * - Register block and BIST controller
     - west leg east of the schedule context, beside the AXI pins
     -
   * - Pool banks
     - south leg east of the context macros, as two facing pairs with a
       channel each, above the port band
     - MY and R0
   * - Ingress FIFO
     - south leg under the descriptor pins
     - R0, pins west
   * - In-flight table, completion FIFO
     - south leg east of the pool, above the port band
     - R0
   * - Port band
     - along the south edge, engine 0 at the west end to engine 7 at the
       east end, each engine's FIFO and registers in front of its pins
     -

The context macros, 166.6 um high, fit only in the full-height west leg,
which they fill. The pool banks, 84 um high, fit in the south leg with
29.35 um for the port band under them. Macros are not rotated,
because their M4 pins and supply stripes need the ASAP7 track directions.
Each macro keeps a halo, and the channels in front of macro pins leave
room for hold buffers.

Pins
----

Each engine has 158 pins on the south edge: grant valid, grant ready, 131
grant data bits, completion valid and 24 completion bits. The eight
engines make 1,264 pins, placed in engine order from west to east with
each engine's completion pins after its grant pins, 2 um clear of each
corner. The descriptor port is on the notch's south-facing edge and the
AXI4-Lite port on its west-facing edge. Clocks and resets are on the notch
edges near the inside corner, and the test ports on the west edge. Pins
alternate between two layers along each edge.

.. list-table::
   :header-rows: 1
   :widths: 26 24 16 34

   * - Edge
     - Span in release 1.6 (um)
     - Pins
     - Pitch, layers
   * - South, grant and completion
     - x 2.000 to 251.584, 31.198 for each engine
     - 1,264
     - 0.197 um (0.395 um on each of M5 and M7); release 1.5 had 0.214 um
   * - Notch, south-facing, at y 115.560
     - x 119.504 to 251.584
     - 127
     - 1.04 um, M5 and M7
   * - Notch, west-facing, at x 117.504
     - y 117.560 to 237.220
     - 116
     - 1.03 um, M4 and M6
   * - West, test
     - y 6.000 to 67.472
     - 34
     - 1.81 um, M4 and M6

The pins move with the edges, but every port stays on its edge and in its
order, so chip integration keeps its channel plan and changes only
coordinates (*Jorunna-QPS Integration Notes*, section Changes from
release 1.5).

The grant fan-out runs in the port band. Each pool bank's read data leave
its channel southward, and the band carries them east and west to the
grant FIFO of each engine, which stands in front of its own pins. The
band is narrower than in release 1.5 by 20.6 um of width and 1.6 um of
height, so the fan-out wires are shorter, but the band holds the same
cells in 12.5% less area. The placer spreads the grant FIFOs into the
free rows under the context macros and into the pool channels, so the
band's density rose only from 54.4% to 58.2% of its area (run 30).

Port budgets
------------

The budgets outside the block count from the mean clock arrival at the
port registers. What is left inside the block is the period less the
outside budget and the setup uncertainty (3% of the period). The table
gives the 850 MHz grade. The 1 GHz grade keeps the outside budgets and
leaves 495, 375, 325 and 869 ps inside (section Speed grade).

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Interface
     - Clock
     - Period (ps)
     - Outside (ps)
     - Uncertainty (ps)
     - Inside (ps)
   * - Descriptor
     - ``clk``
     - 1,176
     - 470
     - 35
     - 671
   * - Completion
     - ``clk``
     - 1,176
     - 590
     - 35
     - 551
   * - Grant
     - ``clk``
     - 1,176
     - 640
     - 35
     - 501
   * - AXI4-Lite
     - ``axi_clk``
     - 2,352
     - 1,060
     - 71
     - 1,221

Each data and valid port therefore has a register next to its pin. A
ready input (``gnt<e>_ready``, ``s_axi_bready``, ``s_axi_rready``) drives
its output register's load enable and the FIFO pop directly, within that
budget, because a registered ready would hand the same grant over twice.
Each grant port is timed at 640 ps in both directions, because its ready
comes from the same distance.

From release 1.4.1 each output is driven by a buffer next to its pin that
drives the port alone, and each input that the logic reads meets one
buffer near its pin. Logic that reads an output's value, such as the
descriptor gate's enable behind ``db_ready``, takes it ahead of the
driver. A port's load and drive, and the block's timing models, then do
not depend on the logic behind the pin.

Power grid and IR drop
----------------------

M1 and M2 carry the rails. M5, M6 and M7 straps run over the macros too,
to reach their M4 pins, and a mesh of wide M8 and M9 straps covers the L
only. Bumps lie on a 50 um grid from the die's corner with VDD and VSS in
a checkerboard, only where a whole 16 um pad lies over the L, because the
bumps over the notch belong to the DMA block. Each rail is fed at the M9
straps under each of its bumps. The straps are sized for margin and stay
where they are while the south edge is routed.

Release 1.5's L held 10 VDD and 9 VSS bumps. Release 1.6's holds 8 of
each: two rows of five across the south leg and three rows of two in the
west leg. The column at x = 125 um loses its three bumps above the south
leg (VDD at y = 125 and 225 um, VSS at y = 175 um), because their 16 um
pads reach 15.5 um past the west leg's 117.504 um edge. Scaled by bump
count alone, the drop would rise by a quarter on VDD, from release 1.5's
2.29% to about 2.9% at 1.25 times, close to the 3% limit. The shorter
distances of the smaller L work the other way, so the per-rail drop is
measured on each layout before it is routed in detail, and the README
gives the release's figures.

The limit is a static drop of 3% per rail at 1.25 times the power of the
sustained workload with all eight engines completing. Static drop scales
with current, so the sign-off analysis, which runs at the workload's own
power, uses a bar of 3% / 1.25 = 2.4%.

For IR analysis each 2048x39 and 256x128 macro is taken at 3.0 mW and each
other macro at 2.0 mW (estimates). The sign-off analysis adds the limits'
per-macro figure to each macro's own Liberty power, which is 2.42 mW with
the clock running (1.345 pJ on each clock edge, both edges at 850 MHz, and
0.13 mW of leakage). The limits therefore add 0.6 mW to each 2048x39 and
256x128 macro, so that they reach 3.0 mW, and nothing to the other macros,
which are already above their 2.0 mW. The sign-off analysis at the
workload's own power thus counts each macro at no less than its stated
figure, with no scaling by 1.25, which errs on the safe side. The first
power run confirms that share (``macro_power_mw``). The project's own
per-rail report at 1.25 times the workload's power counts each macro at
its stated figure.

All IR and power figures are estimates, because the macro figures are
assumed and the macro views are typical only. The measured drop per rail
and the workload's power are given in the README.

Threshold voltages
------------------

SLVT cells are at most 28% of instances. LVT is unrestricted. The
measured share is given in the README.


Spare cells
===========

Release 1.1 adds spare cells to the base layers of release 1.0, so that a
late change of function can be made in the metal layers alone. The next
release is planned as such a metal-only change, signed off with the base
layers frozen. Spares are gates and flops with every input tied low and
every output open. A fix disconnects the inputs of the spares it needs
from their tie nets and wires them into the logic.

Cell mix
--------

Every cluster holds the same 23 spares and the tie cells for their inputs.
The logic is RVT, like most of the block's gates, and the buffer and flops
are LVT, like the block's own. No cell is of the kit's weak xp sizes,
which the router reaches badly.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Used for
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - the complement of a term, a select or a reset value
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - driving a new net over a long route
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - a term added to a condition
   * - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 1, 2
     - an enable, or a register's reset value forced to 0 or 1
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - a term added to a two-level condition in one cell
   * - ``AO22x1_ASAP7_75t_R``
     - 3
     - a 2:1 mux bit, with one inverter for the select
   * - ``AND4x1_ASAP7_75t_R``, ``OR4x1_ASAP7_75t_R``
     - 3, 1
     - wide terms, and the all-ones detect of a saturating counter
   * - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     - 1 each
     - a compare or a counter bit
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - an extra flop
   * - ``TIELOx1_ASAP7_75t_R``
     - 4
     - ties, at most 16 inputs each

The classes of late fix that this block is likely to need then take these
spares:

- A term added to a condition, an enable or a mux select takes one to
  three gates from one cluster.
- A register's reset value takes one gate for each bit that changes (an
  OR2 to reset it to 1, or an AND2 or NOR2 with the reset to reset it to
  0) and at most one inverter for the reset. The register block's 5-bit
  default limit, which resets to 31, takes at most six.
- A 32-bit counter that steps by one and saturates instead of wrapping
  takes an all-ones detect of ten AND4 cells and one AND2, and a gate on
  the increment. That is about 13 cells, which four clusters hold. A
  counter that steps by more than one needs more.
- An extra flop takes one SDFHx1, with a gate for its enable or reset.

Count and placement
-------------------

The clusters lie on two grids. A base grid covers the whole L, at 30 um
up to release 1.5 and at 23 um on release 1.6's smaller L.
A grid of 10 um then covers the middle 80% (the 10th to the 90th
percentile in each direction) of the registers of the register block
(``u_csr``), the scheduler (``u_sched``), the completion return
(``u_cpl``) and the intake (``u_intake``), where a late fix is likeliest.
A grid point is dropped when it lies off the rows, within 6 um of a
macro or within 12 um (Manhattan) of a cluster already taken. Rows cover
only the L's core outside the macros and their halos, so no cluster lies
in the notch or under a macro.

On the release 1.0 layout this gives 59 clusters: 27 on the base grid,
two more at the register block, 12 at the scheduler, 14 at the completion
return and four at the intake. That is 1,357 spares and 236 tie cells,
1,593 cells of 180.6 um2 in all. Measured against release 1.0, that is
3.0% of its instances and 2.0% of its standard-cell area. The same plan
on the release 1.3 layout gives 62 clusters, 1,674 spare and tie cells
of 189.8 um2, among them 124 spare flops. The count follows
from the fixes above. The largest, a saturating counter or an 11-bit mux,
takes four clusters, and each of the four units has at least four
clusters within 20 um of the middle of its registers, so it can take such
a fix and a small one beside it. The L's 46% starting utilization leaves
room for them, and the spares add 0.4 points. On release 1.6's L the
30 um grid would give only 48 clusters (1,296 cells), so its base grid is
23 um, which gives 64 clusters and 1,728 spare and tie cells of 196.0 um2,
at least release 1.5's count at the same reach (run 30). On release 1.7's
layout the same plan gives 59 clusters and 1,593 cells of 180.6 um2, fewer
than release 1.5's, because the clusters follow the room that the
placement leaves (run 37).

.. figure:: spare_clusters.png

   Spare cells of release 1.1 in red, other cells grey, macros blue
   (generated by ``make spare_picture``).

Every cluster lies within 300 um (Manhattan) of the port band and of the
channel between the context macros. Over 300 um, a net driven from a
spare with one spare buffer halfway has about 130 ps of wire delay by the
platform's wire figures (half of RC for each 150 um half, at 32 ohm and
0.17 fF per um), so with two gate delays a fix can reach either place in
about a fifth of a clock period. This is an estimate. On the release 1.0
layout the farthest cluster is 255 um away.

Names and pins
--------------

Every spare cell and tie net begins with ``spare_``. A cluster is
``spare_c<NN>``, its cells are ``spare_c<NN>_<cell>_<k>`` (for example
``spare_c07_nand2x1_1``), its tie cells ``spare_c<NN>_tielo_<k>`` and
their nets ``spare_c<NN>_tie_<k>``. Every input of a spare is on a tie
net of its own cluster, and every output is open.

Spare flops have their clock, data, scan input and scan enable tied low.
They are on no clock net and on no scan chain, and they have no reset pin,
because the block's flops reset synchronously through logic. A fix that
uses one connects its clock to the nearest leaf net of the clock tree and
builds its reset from a spare gate. The flop then stays off the chains
unless the fix also opens a hop of a chain and links it in.

This costs scan coverage. While unused, the 1,357 spares cannot be tested,
because their inputs are tied, and they do nothing. A spare flop that a
fix takes into use is not scanned, and neither is the logic that only it
observes. The 118 spare flops of release 1.1 come to 0.85% of the
block's 13,926 flops, and the 124 of release 1.3 to 0.89%.

Stage and map
-------------

The spares go into the released layout as a metal-only change would, with
no released cell moved. The stage reads the database of the ECO stage,
takes the fill out, places each cluster's cells at its grid point and lets
the detailed placer move only the spares to free sites nearby, with every
released cell locked. It then fills the rows again and routes the tie nets
incrementally. The spares go in at this stage and not at placement,
because release 1.0 meets timing with 4.0 ps of hold at FF, and a new
placement, clock tree and routing would have to close it again. The routed
L has room for them in the gaps that fill and decap cells held. Only the
wires near the spares are routed again, and the sign-off configuration
holds the netlist, clock tree, placement, pins, pin order and outline of
release 1.0, with the spares as the only exception.

The stage is ``flow/spares.tcl``, and the figures above are in
``flow/spare_plan.tcl``, which the stage and the project's spare check both
read. ``flow/spare_map.py`` writes the spare map, one line for each spare
with its name, cell, cluster, place and orientation, into the hand-off
views. The next release's ECO stage reads it to choose its spares.


First fix from the spares
-------------------------

Release 1.2 is the first metal-only change. It makes the four error
counters stop once their bit 31 is set (interface document, section
Registers, Fields), and takes four spares for it, one for each counter.

In the synthesized register block each counter's clock-gate enable is
reset OR clear OR (increment not 0). The change keeps the reset and clear
terms and gates only the increment term with bit 31 of the counter. The
enable has one of four structures, and each takes one gate:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Counter
     - Enable as synthesized
     - Spare and where it goes
   * - ``DB_PI_DROPPED``
     - OR4 of clear, reset and the two increment bits
     - AO22 of each increment bit with bit 31 low, into the OR4's two
       increment pins
   * - ``CPL_DROPPED``
     - inverter of an AND4 of no-reset-or-clear and the three increment
       bits low
     - AO22 with A1 and A2 both on the AND4's output, B1 on
       no-reset-or-clear and B2 on bit 31, into the inverter
   * - ``CPL_OVERRUN``
     - NAND2 of no-reset-or-clear and the increment low
     - OR2 of the increment low with bit 31, into the NAND2
   * - ``CPL_IGNORED``
     - inverter of an AND3 of no-reset, no-clear and the increment low
     - OR2 of the increment low with bit 31, into the AND3

Both polarities of bit 31 are at hand, on the register's QN and on the
inverter that the read path already has. The change took two AO22x1 from
cluster c27 and two OR2x2 from cluster c23, the nearest free ones to the
pins they join. Bit 31 cannot be stepped over, because 0x7FFFFFFF plus
the largest increment, 16, stays below 2^32. An exact stop at 0xFFFFFFFF
is dearer than the saturating counter of the cell mix above, because an
increment of up to 16 can step over all ones. It would need the adder's
carry out, which synthesis did not keep, or a compare of the counter with
0xFFFFFFFF less its increment, on each of 32 bits for each counter. The enable of
``CPL_DROPPED`` could also have taken one AOI21 in place of its inverter,
but that reroutes the enable net, whose route reaches M5, so the AO22 keeps
every change under M5.

The ECO stage of release 1.2 is ``eco/counter_stop.tcl`` at commit 8e29998,
which ``make release-1.2`` builds. It starts from release 1.1's
final database and finds by name the counters' clock gates, their enable
nets and drivers, the bit-31 registers and the increment registers. It
chooses each counter's form from the driver's cell and the nets on its
pins, takes the nearest free spare of the cell it needs from the committed
spare map, moves the spare's inputs off its tie net and wires it in. It
moves, adds, removes and resizes no cell. A net that lost a pin loses its
wire and is routed again, a net that only gained one is extended, and
every changed net is held to M2 to M4. The stage then writes its own
database, DEF and netlist under ``build/eco1``, the final stage writes the
parasitics and GDS as for release 1.1, and ``make eco-views`` writes the
hand-off views and the spare map of release 1.2, in which each used spare
gives the net it drives. The RTL and testbench changes were patches in
``eco/``, which that commit's make applies to a copy in ``build/eco1/src``.
From release 1.3 on, both are part of ``rtl/`` and the testbench.

The stop takes 2^31 events, far more than a simulation can give, so the
counter bench of the patch (``counter_stop_tb``) preloads each counter a
few counts below bit 31 by a deposit into its registers. On the netlist it
writes the state of each counter flop by name. It then checks the stop
under traffic, a clearing write in each register-clock cycle around the
stop, a register-domain reset, and a traffic counter wrapping through 0.
The ports cannot show which of those cycles is the stopping one, so the
bench checks that every clearing write in the window restarts the counter
with at most the events of its own cycle.


Revision register
=================

From release 1.5 the register block has a read-only ``REVISION`` word at
0x44 with a base field and a metal field (*Jorunna-QPS Interface*, section
Revision). The base field is a constant of the RTL (``BASE_REVISION`` in
``qps_csr``), which each release laid out on new base layers raises by one.
The metal field must change without new base layers, so its four bits come
from cells that a change in metal and vias alone can rewire.

Metal cells
-----------

Each metal bit is an instance of ``qps_metal_bit``, which holds a
``TIEHIx1_ASAP7_75t_L`` (``u_tie_high``) and a ``TIELOx1_ASAP7_75t_L``
(``u_tie_low``). Its parameter picks the cell whose output drives the bit,
and the other cell's output is left open. The instances are
``u_csr.g_metal[k].u_cell`` for bit k, and ``METAL_REVISION`` in
``qps_csr`` gives their parameters.

Both cells carry the keep attribute, so synthesis keeps the open one too.
Synthesis sees each cell as a library cell with an output pin, so the read
multiplexer takes the bit's net as a signal and is not reduced to
constants.

The placement stage finds the pairs by name after global placement. It
puts each pair in the free row span nearest to the middle of the pins
that its bit drives, within 20 um Manhattan of them and 18 um of the
middle of the register block's registers (the median in x and y), with
the tie-high cell west of the tie-low cell and both in the row's
orientation. The cells are then fixed and kept from repair, and so is the
bit's net. No later stage moves them, and neither fill nor the spare stage
can take their sites. Release 1.5 placed the pairs at the register
block's middle instead, about 15 um from the read multiplexer, and the
router took the bits' nets up to M6.

From release 1.6 the routing stage holds each bit's net to M2 and M3, and
so does the metal-only change for the nets that it moves. Pin access may
use M1. A change of the field then alters only the M1, M2 and M3 masks and
the V1 and V2 cut masks.

The floorplan check in CI holds every pair to this: both cells present,
fixed, in one row and abutting, within 20 um of the register block's
middle, and the bit's net meeting exactly one tie output, the one that
``METAL_REVISION`` names, and at least one other pin.

The register block of release 1.6 is proved equal to release 1.5's for
every run in which the read address register does not hold word 17
(0x44). Both designs read that word as word 18 (0x48), which is unmapped
in both, because release 1.6 reads a base field of 2 there where release
1.5 reads 1. Writes to 0x44 end with OKAY in both and stay in the proof.
Release 1.5's own proof against release 1.4.1 left out reads and writes
of word 17, because release 1.4.1 answers both with SLVERR. The proofs say
nothing of the ``REVISION`` word itself, which the testbench reads after
each reset and checks field by field.

Metal-only change
-----------------

A metal revision moves the net of each bit that changes from the output of
one cell of its pair to the other's, takes the net's wire out, and routes
it again. No cell is added, removed, moved or resized, so only metal and
via masks change. The change is made on a copy of the routed database, as
release 1.2's was (section First fix from the spares), and its RTL
reference is the RTL with ``METAL_REVISION`` changed to the new value.

Each release from 1.5 on proves this on a trial copy that sets every bit
of the field (0x0 to 0xF). The trial has its own sign-off configuration
with the same limits and with the base layers, placement, pins and outline
held against the release. It is not released.

A release that is laid out again has new base layers even when its RTL is
unchanged, as release 1.4.1 had. Such a release must raise
``BASE_REVISION`` and set ``METAL_REVISION`` back to 0. From release 1.6 a
check in ``make signoff`` ties the field to the layout: where any base
layer of the final GDS differs from the previous release's rebuilt GDS,
the base field read from the final netlist must be above the one read
from that release's netlist, and the metal field must be 0.

Scan patterns must be generated from each revision's own netlist. While a
bit is tied, some faults on the read gate that it enters cannot be tested,
and a capture with a read of 0x44 in progress loads the field into the
read data register. Patterns of one revision therefore expect its own
field value and miss faults that another revision makes testable.
Production test reads ``REVISION`` through the register port as well.

Grant FIFO depth
================

``GRANT_FIFO_DEPTH`` is the sizing parameter. It is planned at 4 and may be
set from 2 to 8. The scheduler holds ``GRANT_FIFO_DEPTH`` + 1 credits for
each port (the FIFO and the output register). A grant takes its port's
credit at its limit check, and the credit returns when the grant leaves
the output register. While the engine keeps ready high, the credit can
serve another check 6 cycles after the one that took it, or later when the
grant waits for its dequeue, its tag or a join. At most six of a port's
credits are then out at once: up to four grants between their check and
their push into the port, which the selection never exceeds, and the
grants pushed in the two cycles before, whose credits are on their way
back. From a depth of 5, a port whose engine keeps ready high therefore
always has room. At depths 2 to 4 it has none when it gets more than
``GRANT_FIFO_DEPTH`` + 1 grants within its credit round trip, and its
connections then go through the wait list, which changes the order of the
ring. After the first synthesis the parameter is set, within that
range, to the value whose placed cell count (fill, decap and tap cells
excluded) comes nearest 50,000. Depth moves the count more than any other
setting, by about 8,400 cells from 4 to 8. A deeper FIFO also absorbs
engine stalls. The chosen depth and the placed instance count are given in
the README.


Measured figures
================

The project's own scripts measure the figures that the sign-off command
does not: utilization over the L, the SLVT share, skew and insertion delay
on both clocks, the grid's drop per rail at 1.25 times the workload's
power, the placed instance count, a scan shift simulation through every
chain, and a four-state simulation in which no control output is unknown
after reset. A check in CI holds the placed design to the floorplan and
scan targets (utilization, keep-outs, pin sides, macro orientation,
chains and routing layers). The spare check holds the final layout to the
spare plan (count by cell, every spare inside the L and outside the notch,
every input tied, no output loaded, reach). The README gives the main
measured values of the current release, and *Jorunna-QPS Releases* those
of every release.
