=====================
Jorunna-QPS Interface
=====================

Jorunna-QPS takes work-request descriptors on one valid/ready port, hands
them out as grants on eight valid/ready ports, one for each transport
engine, and takes completions back on eight valid-only ports. An AXI4-Lite
slave on the configuration clock carries limits, enables, counters and
memory BIST control. The design behind these ports is given in
*Jorunna-QPS Specification*.


Ports
=====

The top-level module is ``jorunna_qps`` with the parameter
``GRANT_FIFO_DEPTH`` (6, legal from 2 to 8). The ports are declared in the
order of the tables, with the grant and completion ports of engine 0
first, then those of engine 1, and so on to engine 7.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 10 8 64

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     - register block clock, 500 MHz, divided from ``clk`` at its source
   * - ``axi_rst_n``
     - in
     - 1
     - register block reset, active low

.. list-table:: Descriptor port (``clk``)
   :header-rows: 1
   :widths: 18 10 8 64

   * - Port
     - Direction
     - Width
     - Description
   * - ``db_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``db_ready``
     - out
     - 1
     - the block can take a descriptor
   * - ``db_conn``
     - in
     - 11
     - connection number
   * - ``db_desc``
     - in
     - 112
     - descriptor, bits 15:0 are its producer index

.. list-table:: Grant and completion ports of engine e, e = 0 to 7 (``clk``)
   :header-rows: 1
   :widths: 18 10 8 64

   * - Port
     - Direction
     - Width
     - Description
   * - ``gnt<e>_valid``
     - out
     - 1
     - a grant is offered
   * - ``gnt<e>_ready``
     - in
     - 1
     - the engine takes the grant
   * - ``gnt<e>_data``
     - out
     - 131
     - grant word
   * - ``cpl<e>_valid``
     - in
     - 1
     - a completion is presented
   * - ``cpl<e>_data``
     - in
     - 24
     - completion word

.. list-table:: AXI4-Lite slave (``axi_clk``)
   :header-rows: 1
   :widths: 18 10 8 64

   * - Port
     - Direction
     - Width
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 16
     - write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)

.. list-table:: Test
   :header-rows: 1
   :widths: 18 10 8 64

   * - Port
     - Direction
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - 0 in functional and BIST use, 1 for scan
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - one input for each scan chain; chains 0 to 14 shift on ``clk`` and
       chain 15 on ``axi_clk``
   * - ``scan_out``
     - out
     - 16
     - one output for each scan chain

Word formats
------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Word
     - Bits
     - Field
   * - Grant (``gnt<e>_data``)
     - 130:123
     - tag
   * -
     - 122:112
     - connection
   * -
     - 111:0
     - descriptor as accepted
   * - Completion (``cpl<e>_data``)
     - 23:19
     - status, not interpreted by the block
   * -
     - 18:8
     - connection
   * -
     - 7:0
     - tag of the grant being completed
   * - Descriptor (``db_desc``)
     - 15:0
     - producer index
   * -
     - 111:16
     - carried to the engine unchanged


Handshakes
==========

A transfer on a valid/ready port takes place at a rising edge of the
port's clock at which valid and ready are both 1. Whoever raises valid
holds it, and the data with it, until the transfer. The only exception is
a reset of the block's domain, which withdraws the block's valid outputs
(section Resets). The block's ready outputs do not depend on the valid
inputs in the same cycle, and its valid outputs do not wait for ready.
Any ready output of the block can be low in any cycle, and your side must
accept back-pressure at any point.

``gnt<e>_ready`` acts on the grant at the port in the same cycle. You can
hold it high with no grant offered, and an engine that holds it high takes
one grant in each cycle in which ``gnt<e>_valid`` is 1.

The completion ports have no ready. A completion is presented in each
cycle in which ``cpl<e>_valid`` is 1.


Descriptor port
===============

``db_ready`` is low while the core is in reset or in its initialization
sweep, while a March runs, while ``CTRL.intake_enable`` is 0, and while the
ingress FIFO cannot take two more descriptors. It can be low at other
times too.

Each transfer on the descriptor port is counted in ``DB_ACCEPTED``.

Producer index
--------------

Each connection keeps the producer index of its last enqueued descriptor.

- The first descriptor of a connection after a core reset, or after a
  March, sets its baseline and is enqueued whatever its producer index.
- A later descriptor is enqueued only if its producer index equals the
  last one plus 1, modulo 65,536. 0x0000 follows 0xFFFF.
- Any other descriptor is dropped and counted in ``DB_PI_DROPPED``. It
  takes no pool slot, is never granted, and leaves the last producer index
  as it was.

A run of dropped descriptors therefore ends at the first descriptor that
follows the last enqueued one. A reset of ``axi_rst_n`` alone does not
touch the baselines.


Grant ports
===========

A grant for connection ``c`` leaves on port ``c % 8``. It carries a tag
that no other outstanding grant carries, the connection number and the
descriptor as it was accepted.

While ``CTRL.grant_enable`` is 0, no new grant is made, and grants already
made still leave. A grant already selected when the write that clears
``grant_enable`` takes effect can still be made, up to 35 core cycles after
that write's response (run 33). While all 256 tags are outstanding, no
grant is made.

A grant made into an empty port whose output register is free appears at
the port in the next cycle. Each port holds up to ``GRANT_FIFO_DEPTH``
grants in its FIFO and one in its output register. Grants leave a port in
the order in which they were made.

Order of grants
---------------

The scheduler grants in rounds over the connections that have queued work
and outstanding grants below their limit (eligible connections). Each
eligible connection whose port has room gets one grant in each round, in
ring order. A connection that becomes eligible during a round is granted
after that round, or at once while the ring is empty, in the order in
which such connections became eligible, and joins the ring with that
grant. Activations keep the order in which their descriptors were
accepted, unless one is set aside as below. Where a connection becomes
eligible in the cycle in which a round ends, it can be granted in either
round. While every port has room, each member of a steady ring is granted
once a round, in the same order in each round.

A connection whose port has no room, counting grants already on their
way to it, is not granted in that round. It leaves the ring for a wait
list of its port. An activation whose port has no room is set aside in
the same way, and later activations overtake it. For each grant FIFO
entry that frees, one connection returns from that list, in the order in
which they were set aside, and is treated as newly eligible.

A port can have no room while its engine holds ready high, when it gets
more than ``GRANT_FIFO_DEPTH`` + 1 grants within its credit round trip of
6 cycles or more (*Jorunna-QPS Specification*, section Grant FIFO depth).


Completion ports
================

Each engine may present at most one completion in any eight consecutive
cycles on its port. As long as every engine also completes each grant
exactly once, the eight ports are always drained in time and no completion
is lost. Completions that fail their checks take room in the completion
FIFO as well. At a high rate they can fill it, and completions then find
their port's register full and are counted in ``CPL_OVERRUN``.

A completion that comes sooner, while its port's input register is still
full, is dropped and counted in ``CPL_OVERRUN``. Whether a completion that
breaks the rule finds its register full depends on the other ports'
traffic. It can be taken or counted as an overrun.

A completion is credited only when all of the following hold:

- its tag is outstanding,
- the connection of the grant that carried the tag equals the completion's
  connection,
- the port on which it arrives is the port of that grant,
- no earlier completion with the same tag that is still being processed
  is credited,
- the connection's outstanding count is above 0.

A credited completion frees its tag, lowers its connection's outstanding
count by one and is counted in ``CPL_CREDITED``. A completion that fails
any of the checks returns no credit and is counted in ``CPL_DROPPED``. A
completion presented while the core is in its initialization sweep or
running a March is counted in ``CPL_IGNORED``. A completion presented
while the core is in reset is neither taken nor counted.

You can check the counts with three rules. They hold from a point at
which traffic had stopped, the core was idle and the counters had been
cleared, as long as no core reset and no March has come since, and from
release 1.2 as long as no error counter has stopped (bit 31 of each reads
0, section Registers).

- Each completion presented is counted once in ``CPL_CREDITED``,
  ``CPL_DROPPED``, ``CPL_OVERRUN`` or ``CPL_IGNORED``.
- Once traffic has stopped, ``GRANTS`` less ``CPL_CREDITED`` equals 256
  less ``FREE_TAGS``.
- Once all queues are empty, ``DB_ACCEPTED`` equals ``GRANTS`` plus
  ``DB_PI_DROPPED``.

Completing each grant once
--------------------------

An engine must complete each grant it takes exactly once, on the port of
the grant, with the grant's tag and connection. The block matches a
completion only to the grant that holds its tag at that time. A
completion carries nothing else that names the grant, so the block cannot
tell the engine's own completion from another completion with the same
tag, connection and port. If an engine breaks the rule, for example by
presenting a completion with the tag of another live grant of the same
connection, the block acts as follows.

- The first completion that passes the checks takes the grant's credit,
  whether or not it was sent for that grant. It frees the tag, lowers the
  connection's outstanding count and is counted in ``CPL_CREDITED``. The
  connection can then be granted again before the engine's own completion
  of the first grant arrives.
- A later completion for the same grant, such as the engine's own
  completion after a forged one, returns no credit. It is counted in
  ``CPL_DROPPED``, or in ``CPL_OVERRUN`` if it finds its port's input
  register still full.
- The exception is a later completion presented after the block has given
  the tag to a new grant of the same connection. It passes the checks and
  takes the credit of that new grant, whose own completion then falls
  under these rules in turn.

The block gives a grant its tag in the cycle in which it writes the grant
into the port's grant FIFO, which is at least one cycle before the grant
can appear at the port. A completion presented in that cycle or earlier
is dropped. One presented in a later cycle is checked against the new
grant.

No register names a forged completion. It shows as a completion counted
in ``CPL_DROPPED`` that the engine meant to return credit, as a tag free
in ``FREE_TAGS`` while the engine still holds its grant, and as an
outstanding count in the ``LIMIT`` read word that is lower than the
engine's own count. The three counting rules above still hold, so they
do not reveal it.

The time bounds of sections Grant ports and Limit access hold only while
every engine completes each grant exactly once.


Registers
=========

The register block decodes byte addresses by word and ignores address
bits 1:0. Data is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4A515053
     - block identifier
   * - 0x04
     - CTRL
     - RW
     - 0x00000003
     - [0] intake_enable, [1] grant_enable
   * - 0x08
     - STATUS
     - RO
     - core state
     - [0] core_ready, [1] core_idle, [2] bist_busy, [3] bist_done,
       [4] bist_pass
   * - 0x0C
     - DEFAULT_LIMIT
     - RW
     - 32
     - [5:0] limit 1 to 32, given to each connection by the core's sweep
   * - 0x10
     - LIMIT_SEL
     - RW
     - 0
     - [10:0] connection that LIMIT reads and writes
   * - 0x14
     - LIMIT
     - RW, core access
     - none
     - write [5:0] new limit 1 to 32. Read [17:16] state, [13:8]
       outstanding, [5:0] limit
   * - 0x18
     - BIST_CTRL
     - WO, core access
     - none
     - write [0] 1 starts a March. Reads return 0
   * - 0x1C
     - BIST_FAIL
     - RO
     - 0 after core reset
     - [8:0] fault found in each macro by the last March
   * - 0x20
     - DB_ACCEPTED
     - RO, clear
     - 0
     - descriptors accepted at the descriptor port
   * - 0x24
     - DB_PI_DROPPED
     - RO, clear
     - 0
     - descriptors dropped for a producer-index error
   * - 0x28
     - GRANTS
     - RO, clear
     - 0
     - grants written into the grant FIFOs
   * - 0x2C
     - CPL_CREDITED
     - RO, clear
     - 0
     - completions that returned credit
   * - 0x30
     - CPL_DROPPED
     - RO, clear
     - 0
     - completions that failed a check
   * - 0x34
     - CPL_OVERRUN
     - RO, clear
     - 0
     - completions that found their port register full
   * - 0x38
     - CPL_IGNORED
     - RO, clear
     - 0
     - completions presented during the sweep or a March
   * - 0x3C
     - FREE_SLOTS
     - RO
     - core state
     - [10:0] free pool slots, 1,024 when idle
   * - 0x40
     - FREE_TAGS
     - RO
     - core state
     - [8:0] free tags, 256 when idle
   * - 0x44
     - REVISION
     - RO
     - fixed by the layout
     - [15:8] base, [3:0] metal (section Revision)

Unlisted bits read as 0 and are ignored on write.

Fields
------

``STATUS.core_ready`` is 1 when the core is out of reset, has finished
its initialization sweep and runs no March. ``STATUS.core_idle`` is 1 when the ingress FIFO
and the doorbell register are empty, all 256 tags and all 1,024 pool slots
are free, the completion FIFO, the completion input registers and the
grant FIFOs are empty, and no enqueue, grant or completion is in any
pipeline stage. ``STATUS.bist_done`` is 1 once a March has ended since the
last core reset, and ``STATUS.bist_pass`` is 1 when the last March found
no fault. A core reset clears ``bist_done``, ``bist_pass`` and
``BIST_FAIL``.

The ``LIMIT`` read word gives the connection's state (0 idle, 1 pending,
2 ring, 3 parked), its outstanding count and its limit, all taken at one
core cycle. A connection on its port's wait list reads as 2 (ring).

The ``BIST_FAIL`` bits are, from bit 0, the enqueue context, the schedule
context, pool banks 0 to 3, the in-flight table, the ingress FIFO and the
completion FIFO.

The counters are 32 bits wide. Any write to a counter clears it and
returns OKAY. Events that reach a counter in the cycle of its clearing
write are counted after the clear. Events reach the counters a few core
cycles after the block processes them, which for a descriptor or
completion that waits in the ingress or completion FIFO is later than at
the port. Read them once traffic has stopped.

The traffic counters (``DB_ACCEPTED``, ``GRANTS`` and ``CPL_CREDITED``)
wrap at 2^32, so that you can take the difference of two readings. From
release 1.2 an error counter (``DB_PI_DROPPED``, ``CPL_DROPPED``,
``CPL_OVERRUN`` and ``CPL_IGNORED``) stops once its bit 31 is 1. Events no
longer change it, and only a clearing write or the register-domain reset
starts it again from 0. Bit 31 then means at least 2^31 events since the
last clearing write or register-domain reset, and the low bits hold the
value at which the counter stopped.
A counter takes the events of two core cycles at each register-clock edge,
so it stops at 0x80000000 plus less than its largest increment:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Counter
     - Largest increment
     - Value once stopped
   * - ``DB_PI_DROPPED``
     - 2, one doorbell in each core cycle
     - 0x80000000 to 0x80000001
   * - ``CPL_DROPPED``
     - 4, a failed check and a completion that finds outstanding at 0 in
       each core cycle
     - 0x80000000 to 0x80000003
   * - ``CPL_OVERRUN``
     - 16, all eight ports in each core cycle
     - 0x80000000 to 0x8000000F
   * - ``CPL_IGNORED``
     - 16, all eight ports in each core cycle
     - 0x80000000 to 0x8000000F

In releases 1.0 and 1.1 the error counters wrap like the traffic counters.
A part that answers a read of ``REVISION`` with OKAY stops its error
counters. ``ID`` is the same in every release and releases up to 1.4.1
have no ``REVISION``, so software that reads bit 31 of an error counter on
such a part must learn from outside the block whether it is release 1.0 or
1.1.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Access
     - Response
     - Effect
   * - Read or write of an address from 0x48 up
     - SLVERR
     - none, read data 0
   * - Write to ID, STATUS, BIST_FAIL, FREE_SLOTS, FREE_TAGS or REVISION
     - OKAY
     - none
   * - Write to CTRL, DEFAULT_LIMIT or LIMIT_SEL
     - OKAY
     - bytes with their strobe at 1 are written
   * - Write to DEFAULT_LIMIT or LIMIT with strobe 0 set and bits [5:0]
       at 0 or above 32
     - SLVERR
     - none
   * - Write to DEFAULT_LIMIT or LIMIT with strobe 0 clear
     - OKAY
     - none
   * - Any read or write of LIMIT or BIST_CTRL, whatever its data and
       strobes, while ``core_ready`` is 0 or ``bist_busy`` is 1
     - SLVERR
     - none, read data 0
   * - Write to BIST_CTRL with bit 0 and strobe 0 set, while
       ``core_idle`` is 0 or ``intake_enable`` is 1
     - SLVERR
     - none
   * - Write to BIST_CTRL with bit 0 or strobe 0 clear
     - OKAY
     - none

An access to LIMIT or BIST_CTRL that is waiting for the core when
``core_ready`` falls or ``bist_busy`` rises also ends with SLVERR.

Revision
--------

``REVISION`` tells which base layers and which metal revision a part
carries. Both fields are read as unsigned numbers.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [15:8]
     - base
     - set in the RTL for each new set of base layers. It is 1 in release
       1.5 and goes up by one in each later release that is laid out
       again. It is never 0.
   * - [3:0]
     - metal
     - set by the wiring of four metal-programmable cells. It is 0 in
       every release that is laid out again, and goes up by one in each
       metal-only release on the same base layers.
   * - [31:16], [7:4]
     - none
     - read as 0

Release 1.5 reads 0x00000100, release 1.6 0x00000200 and release 1.7
0x00000300. A metal-only change of release 1.7 would read 0x00000301, and
the next set of base layers 0x00000400. Fifteen
metal-only changes fit one base (metal 0x1 to 0xF). The sixteenth needs a
new base instead, because the field would wrap to the base release's 0.

Releases 1.0 to 1.4.1 have no ``REVISION``. A read of 0x44 there ends with
SLVERR and data 0, so software can tell these releases from later ones by
the response. Make that first read with an access that tolerates an error
response, because the interconnect may turn SLVERR into a bus fault. The registers of releases 1.0 to 1.4.1 do not tell those
releases apart from one another.

The value is held by cells and not by flops, so no reset, clock or mode
changes it. Each metal bit comes from a tie-high and a tie-low cell placed
side by side, and the bit's net is wired to exactly one of them. A
metal-only change sets a bit by moving its net from one cell to the other.

- A read of ``REVISION`` while the core is in reset, in its sweep or in a
  March returns the value with OKAY, as in normal operation.
- While the register block is in reset no read is accepted (section
  Register block reset alone). A read presented in the first cycle after
  either reset ends returns the value with OKAY.
- In the functional and memory BIST modes a read returns the value. In
  scan shift no access is made, and the fields are on no scan chain.


Limit access
============

A write to ``LIMIT`` sets the limit of the connection in ``LIMIT_SEL``. The
core applies it at one core cycle, between operations on that connection,
to the newest copy of the connection's schedule word. The new limit holds
from the next limit check.

- A grant whose limit check came before the write was made under the old
  limit and stands.
- If you lower a limit below the outstanding count, the connection gets no
  grant until completions bring the count below the new limit.
- If you raise the limit of a parked connection above its outstanding
  count, the connection becomes eligible and is granted as any newly
  eligible connection.
- The OKAY response comes after the core has applied the write, so a
  later read of ``LIMIT`` returns the new limit.

A limit access waits for a spare schedule-context cycle. After 32 core
cycles of waiting it takes the next read and write slots ahead of all
traffic, after any grant of its connection already under way, and it
always completes. A LIMIT access is answered within 74 core cycles of its
acceptance (run 33). It can take longer behind the response to the
previous access on its channel, behind an access on the other channel
that goes first, and in the first 128 core cycles after a register block
reset.

Writes are applied in the order in which they are accepted, so a
``LIMIT`` write that follows a ``LIMIT_SEL`` write acts on the new
connection. A ``LIMIT`` read that waits together with a ``LIMIT_SEL``
write can use either connection (section Two AXI4-Lite accesses).


Memory BIST
===========

To run the BIST, write 0 to ``CTRL.intake_enable``, let the traffic drain
until ``STATUS.core_idle`` is 1, and write 1 to ``BIST_CTRL``. The start
is accepted only while ``STATUS.core_idle`` is 1 and
``CTRL.intake_enable`` is 0. Otherwise it is refused with SLVERR and has
no effect on traffic. A start during traffic is therefore refused.

From the cycle in which a start is accepted, no new enqueue, grant or
completion begins, and a completion presented at the edge that takes the
start is counted in ``CPL_IGNORED``. While the March runs, ``STATUS.bist_busy`` is 1,
``db_ready`` is low, no grant is made, completions are counted in
``CPL_IGNORED``, and ``LIMIT`` and ``BIST_CTRL`` return SLVERR.

At the end of the March the core reinitializes as after a core reset
(section Core reset alone). Then ``bist_busy`` is 0, ``bist_done`` is 1,
``bist_pass`` and ``BIST_FAIL`` give the result, and ``core_ready`` rises
when the sweep ends. A read at the end of the March can see ``bist_busy``
and ``bist_done`` both at 1. ``CTRL`` is not changed, so the intake stays
disabled until you enable it.

A reset of ``axi_rst_n`` alone during a March does not end it. The March
completes, and ``STATUS`` and ``BIST_FAIL`` give its result. ``CTRL``
returns to its reset value, which enables the intake, but ``db_ready``
stays low until the March and the sweep after it have ended. A core reset
during a March aborts it and clears ``bist_done``, ``bist_pass`` and
``BIST_FAIL``.


Resets
======

``rst_n`` and ``axi_rst_n`` are each sampled on their own clock and are
asserted and released synchronously. Hold each one low for at least
the minimum pulse width given in *Jorunna-QPS Specification*, section
Resets. In the following, edges are rising edges of the reset's own clock.

If edge A is the first edge at which the port's reset is sampled low,
transfers of that domain can still complete at edges A and A + 1. Every
ready and valid output of the domain is low from just after edge A + 1,
and the domain's logic is reset at edge A + 2. A descriptor or an
AXI4-Lite address or data taken at edge A or A + 1 is lost in the reset.
Such a descriptor, or a completion presented at edge A or A + 1, may or
may not be counted. A grant still offered after edge A + 1 is withdrawn
without a transfer.

If edge B is the first edge at which the port's reset is sampled high, the
domain is out of reset from just after edge B + 1.

A reset of both domains at once acts as the two resets below together.

Core reset alone
----------------

While the core is in reset and in its initialization sweep:

- ``db_ready`` is low.
- Every ``gnt<e>_valid`` is low. Grants still in the grant FIFOs are
  discarded and never leave.
- Completions are not taken. Those presented during the sweep are counted
  in ``CPL_IGNORED``.
- The AXI4-Lite port keeps working. ``LIMIT`` and ``BIST_CTRL`` return
  SLVERR, and ``STATUS.core_ready`` is 0. ``FREE_SLOTS`` and ``FREE_TAGS``
  are valid only when ``core_ready`` is 1.
- The counters keep their values and count no core event while the core
  is in reset. ``CTRL``, ``DEFAULT_LIMIT`` and ``LIMIT_SEL`` keep theirs.
- A ``LIMIT`` access that waits for the core ends with SLVERR. If the core
  had already applied the write, the sweep replaces it anyway.

The sweep takes 2,048 core cycles after the core is out of reset. After it
each connection is idle, no producer index baseline is set, all tags and
pool slots are free and ``core_ready`` is 1. If the intake is enabled,
``db_ready`` then rises, and the first descriptor can be taken at edge
B + 2,052. Each connection gets the value that ``DEFAULT_LIMIT`` holds when
the sweep reaches it, so write ``DEFAULT_LIMIT`` before the reset or the
March.

Grants that left before the reset are forgotten by the block. The engines
must be reset with the core, or discard every completion of a grant made
before the reset. Otherwise such a completion can match a new grant that
carries the same tag, connection and port, and is credited to it.

Register block reset alone
--------------------------

While the register block is in reset, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. An access
in progress is dropped with no response, so the AXI4-Lite master must be
reset with the register block or treat every outstanding access as lost.

- ``CTRL``, ``DEFAULT_LIMIT``, ``LIMIT_SEL`` and the counters return to
  their reset values. ``CTRL`` reset enables the intake and the grants,
  even if you had disabled them.
- The core goes on with its traffic. ``STATUS``, ``BIST_FAIL``,
  ``FREE_SLOTS`` and ``FREE_TAGS`` show the core's state and are not
  changed. Core events during the reset are not counted.
- A ``LIMIT`` write that the core had already taken is applied whole. One
  that it had not taken is not applied.
- A March in progress goes on.

An access presented in the first cycle after the register block is out of
reset is accepted in that cycle and answered normally.


Where requests meet
===================

One connection
--------------

Work on one connection is applied in the order in which the arbiter issues
it, and the result is the same as if enqueues, grants, completions and
limit accesses had been applied one at a time in that order. You can check
the following at the ports.

- The descriptors of a connection leave as grants in the order in which
  they were accepted, less those dropped for their producer index. Each
  leaves exactly once unless a core reset comes between.
- When a grant of connection ``c`` leaves, the number of earlier grants of
  ``c`` whose completions have not yet been presented is below ``c``'s
  limit, for a limit that has not changed in that time.
- An enqueue and a completion for the same connection in the same cycle
  can be applied in either order. Both orders end in the same state.
- A completion for a connection whose grant or park is still in the
  pipeline, or for the ring's tail or a pending connection, returns its
  credit, and the connection is granted again when it is eligible.

Tags and slots
--------------

A tag is taken by a grant and freed when its completion is credited. A
grant never carries a tag whose completion has not yet been presented at
the ports. A tag freed by a completion can be carried by the next grant.

A second completion for a tag is dropped while the first is still being
processed, and also when the tag is free or has been given to a grant of
another connection. If the tag has been given again to a grant of the same
connection, the second completion is credited to that grant (section
Completing each grant once).

A pool slot holds one queued descriptor and is freed when the descriptor
is read for its grant. A slot freed and taken again within a few cycles
carries the new descriptor only, and each grant carries the descriptor
that was accepted for it.

Two AXI4-Lite accesses
----------------------

The block performs one access at a time. It takes the address and the data
of a write in either order and performs the write when it holds both.
Writes are performed in the order of acceptance, and so are reads. When a
read and a write are waiting together, the block alternates between the
channels, so the order between them is free. A read then returns the value
from before or after the write, for example a counter that the write
clears, or the connection that a ``LIMIT`` read uses while ``LIMIT_SEL``
is written.

Full pool
---------

When all 1,024 slots hold queued descriptors, enqueues wait in the ingress
FIFO and nothing is dropped. When the ingress FIFO is full, ``db_ready``
drops for all connections. Each grant frees a slot, and the intake then
resumes in order.

An activation that finds the pending list full is enqueued and waits in a
two-entry activation queue until an entry frees. Its slot counts as used
in ``FREE_SLOTS``, and its connection reads as 0 (idle) in ``LIMIT``.
Enqueues go on while that queue has room, and then wait in the ingress
FIFO, so ``db_ready`` can drop then as well. While ``CTRL.grant_enable``
is 0 the pending list does not drain. Once it is full, enqueues stop at the
second activation that finds it full, until grants are enabled again.

Stalled engine
--------------

If engine ``e`` holds ``gnt<e>_ready`` low, port ``e`` fills with
``GRANT_FIFO_DEPTH`` + 1 grants, and its connections move to the port's
wait list as the ring reaches them. The other ports keep their grants at
their full rate. Descriptors for port ``e``'s connections are still
accepted and hold pool slots. Once the pool is full, ``db_ready`` drops
for all connections until engine ``e`` takes grants again, and its
connections then return from the wait list one for each grant taken. The
rate measured with one engine stalled (``+test=stall``) is given in the
README.
