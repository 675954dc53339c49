=========================
Jorunna-QPS Design Review
=========================

The plan of Jorunna-QPS was checked against its requirements before any
design work, by working concrete cases through it step by step: area and
pin counts against the floorplan, timing budgets across the block's
boundary, the clock and power plans, and the design's own hazards. Each
fault that could be shown with a failing case was fixed in the plan. A
second review of the fixed plan found six more cases (SR-1 to SR-6), and
the fixes are part of *Jorunna-QPS Specification*.

Severity is serious where the case breaks a function or a target of the
specification, and minor where it breaks a stated property without
failing a target. The runs named are those of the self-checking
testbench (``+test=NAME``) and of the flow.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Two engines each present a completion in two consecutive cycles.
       Each port has one input register and the arbiter drains one a
       cycle, so the second completion of one engine overwrites its first.
       The lost credit leaves a limit-1 connection parked, and after 256
       losses no grant leaves.
     - serious
     - Each engine may present at most one completion in any eight
       consecutive cycles. A completion that finds its port register full
       is dropped and counted as an overrun.
     - ``errors`` (all eight ports at the highest allowed rate with no
       loss, then one counted overrun)
   * - DR-2
     - Ring a, b with b at the tail. b's word is in the tail register with
       outstanding 1 while the table still holds 0. b's completion reads
       the table and writes 0 less 1, then a's append writes the register
       copy over it, and b has lost a credit.
     - serious
     - The tail register and the pending list hold the live copies. Each
       schedule-table access compares its connection with them and with
       the pending writes and takes the newest copy.
     - pipeline model, ``directed`` (completion for the ring's tail and
       for a pending connection)
   * - DR-3
     - Limit-1 connections whose next descriptor comes after the grant and
       before its completion. Park 2, unpark 2 and grant 2 make 6 schedule
       accesses against 5 in the window, so at best one grant in six
       cycles.
     - serious
     - An unparked connection goes to the pending list with its whole
       word, so the completion costs one access and the grant one. The
       budget is given for deep queues, one descriptor per activation and
       this case.
     - ``workload`` with this traffic in the mix, ``directed`` (rate of
       each of the three patterns)
   * - DR-4
     - Connections 0 and 8 (port 0) and 1 (port 1) have work. Round robin
       over eight port rings grants 0, 1, 8, 1, so connection 1 gets half
       of the grants.
     - serious
     - One ring granted in rounds. Newly eligible connections wait in the
       pending list and are granted after the current round. A connection
       whose port has no room is passed over without a grant.
     - ``fairness`` (grant order against the reference model), the
       message model's check of one grant for each eligible connection in
       each round
   * - DR-5
     - Limit 2, outstanding 1, three descriptors. Grant g1 reads at cycle
       n, parks, and writes at n + 3 after the pool's next pointer
       returns. A completion reads at n + 2, misses the one-cycle bypass
       and writes outstanding 0 and state ring over the park. The
       connection is on no ring and its head is stale.
     - serious
     - Each context read is compared with all pending writes to its
       table, not only the last one. The compare, limit check, increment
       and multiplexer still fit one cycle.
     - pipeline model, ``directed`` (this sequence)
   * - DR-6
     - ``rst_n`` falls just after an edge while ``db_valid`` is high.
       ``db_ready`` comes from a register with a synchronous reset and is
       still high at the next edge, which also clears the logic that took
       the descriptor. The AXI readies and the grant valids behave alike.
     - serious
     - Each ready and valid output is its register ANDed with the
       domain's registered reset, which now asserts synchronously
       (SR-2).
     - ``reset_core`` and ``reset_axi`` (reset in mid-handshake, and an
       access in the first cycle after each reset)
   * - DR-7
     - BIST started with 40 grants out and 300 descriptors queued. The
       March destroys the tables while the tag map and the free-pointer
       cache keep their state, so slots are given out twice and
       completions leak or wrap the outstanding count. An ``axi_rst_n``
       in mid-March hands back half-tested tables.
     - serious
     - A start is refused with SLVERR unless the core is idle (made
       stricter in SR-5). During the March ``db_ready`` is low and
       completions are dropped and counted. The run state is in the BIST
       unit on ``clk``, and each March ends with the core
       reinitialization.
     - ``bist`` (start during traffic refused, idle run, traffic resumed,
       ``axi_rst_n`` during a March), BIST simulation on the final
       netlist
   * - DR-8
     - The limits' ``cells`` ceiling of 100,000 lets synthesis hold
       150,000 cells, three times the estimate.
     - serious as raised, no change
     - The instance count is an estimate, held by the sizing parameter
       and the placed instance count. The ceiling only stops a runaway
       synthesis and is twice the estimate, because synthesis settings
       alone move the count by half. The limits' comment says so.
     - placed instance count in the README and the runs table
   * - DR-9
     - A completion only reads the in-flight table, so no valid bit is
       ever cleared and a duplicate completion returns a second credit.
     - minor
     - The tag map says which entries are live. A pending map drops a
       second completion for a tag that is still being processed, and a
       completion that finds outstanding at 0 is dropped and counted.
     - ``errors`` (duplicate, wrong-tag, wrong-connection and wrong-port
       completions)
   * - DR-10
     - After a core reset alone, tag 0 goes to connection 5, and a
       completion for tag 0 from before the reset returns its credit
       early.
     - minor
     - The engines are reset with the core or discard every completion of
       a grant made before the reset (made stricter in SR-1).
       Completions during the sweep are dropped and counted.
     - ``reset_core`` (completions during the sweep)
   * - DR-11
     - Engine 3 stops. Its connections' descriptors fill the pool and then
       the ingress FIFO, and ``db_ready`` drops for all connections. The
       plan had said that a stalled engine never blocks other ports.
     - minor
     - The specification states that the other ports keep their grants
       until the pool is full.
     - ``stall``
   * - DR-12
     - An ``axi_rst_n`` alone leaves a register whose clock gate is closed
       at its old value.
     - minor
     - Clock-gate enables include the synchronous reset.
     - ``reset_axi``, four-state simulation after reset
   * - DR-13
     - With a registered ``gnt<e>_ready``, the output register still shows
       the same grant at the next edge, and an engine that holds ready
       high takes it twice.
     - minor
     - Ready inputs drive the output register's load enable and the FIFO
       pop directly, within the port budget.
     - ``directed`` (ready held high, and ready toggled each cycle)
   * - DR-14
     - The sign-off IR analysis adds the limits' macro power to each
       macro's own Liberty power of 2.42 mW, so a 3.0 mW figure would
       count as 5.4 mW.
     - minor
     - The limits add 0.6 mW to each 2048x39 and 256x128 macro and nothing
       to the others. Macro clocks are never gated. The project's own
       per-rail report counts the stated figures.
     - ``macro_power_mw`` of the first power run, against nine macros at
       their stated figures
   * - DR-15
     - The sizing parameter could add logic to reach a size. Depth 8 adds
       about 8,400 cells over depth 4.
     - minor
     - The depth may not be below what one port needs for a grant every
       cycle across its ready round trip, and is chosen from 2 to 8 as the
       value nearest the planned size.
     - count after the first synthesis and the choice, in the runs
       record
   * - DR-16
     - The limits allowed a 2.353 ns ``axi_clk``, and 425 MHz is
       2.35294 ns.
     - minor
     - 2.352 ns, twice the core period.
     - sign-off check of the constraints against the limits
   * - DR-17
     - An enqueue, a grant, a completion and a limit write in one window
       need 6 schedule accesses.
     - minor
     - Limit accesses are a read and a write at the lowest priority and
       wait for spare slots (bounded in SR-6).
     - ``workload`` with limit writes in the measured window, ``errors``
       (a limit raised for a parked connection, then lowered)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-1
     - The engines hold back completions of grants made before a core
       reset until the sweep ends, as the plan allowed. After the sweep a
       tag goes to a new grant of the same connection on the same port,
       and the held completion matches it and is credited early.
     - serious
     - The engines must be reset with the core, or discard every
       completion of a grant made before the reset. Holding them back is
       no longer allowed.
     - ``reset_core``
   * - SR-2
     - ``rst_n`` falls in mid-cycle. With asynchronous assertion, the
       gating drops ``db_ready`` and the grant valids part-way through the
       cycle, so the DMA block or an engine can see a transfer that the
       block does not make, and the reset reaches running flops through an
       untimed path.
     - serious
     - Each reset is asserted and released synchronously through a
       two-flop synchronizer of plain flops in its domain. The second flop
       drives the synchronous resets and gates all ready and valid
       output. The minimum reset pulse is 3 cycles of the domain's clock.
       In ``test_mode`` the port reset is used directly.
     - ``reset_core``, ``reset_axi``, four-state simulation after reset
   * - SR-3
     - More than eight connections, each posting one descriptor at a
       time, become eligible in one round. Once the pending list is full,
       each further activation joins through the table at a read and a
       write, and the rate falls below one grant every five cycles in the
       traffic that the budget assumes.
     - serious
     - An enqueue that would activate its connection waits until a pending
       entry frees. Unparked connections can still join through the table.
     - ``backlog``
   * - SR-4
     - An engine stops taking grants. Its connections stay on the ring and
       cost a schedule read and write in each round to be passed over, so
       the other engines' rate falls long before the pool is full.
     - serious
     - A connection whose port has no room moves to a wait list for that
       port, threaded through the ring link, and one connection returns
       through the pending list for each grant FIFO entry that frees.
       State: built in the scheduler's RTL.
     - ``stall``
   * - SR-5
     - The plan's idle test passes with descriptors still queued in the
       pool or grants in the grant FIFOs. A BIST start then destroys
       queued work without counting it, and grants made before the March
       leave after it.
     - serious
     - A start is accepted only with the intake disabled, the ingress FIFO
       and doorbell register empty, all tags and pool slots free, the
       completion FIFO, the completion input registers and the grant FIFOs
       empty, and no operation in any pipeline stage. New operations are
       blocked from the cycle of the start.
     - ``bist``
   * - SR-6
     - A limit access takes only spare schedule slots. Under traffic that
       uses all slots it gets none, and the AXI4-Lite master waits for
       a response for ever.
     - serious
     - A limit access that has waited 32 core cycles takes the next read
       and write slots ahead of all traffic.
     - ``errors``


Protocol models
===============

Each row is a rule of the context pipeline that the protocol models showed
to be needed, by a variant without it that fails
(``make -C model mutant``).

.. list-table:: Findings of the protocol models
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - PM-1
     - A limit write or a completion for connection 1 is read from the schedule table
       while connection 1's grant is between its selection and the resolution write of
       its word. The table word is stale (the live word is in the check stage or the
       flight list), and the resolution write then puts the grant's word over the
       result: the limit change or the credit is lost.
     - serious
     - Hold (in the RTL): a completion or limit access waits while its connection is in
       the check stage, the flight list, the join register or the update stage, and a
       selection waits for the same and for a completion of its connection in the same
       cycle.
     - Pipeline model, mutant ``pipeline_no_hold`` (fails on the stale read). Directed
       testbench case: a completion and a limit write for a connection in each cycle
       from its selection to its resolution, including a grant that waits for its
       dequeue response.
   * - PM-2
     - Both connections (limit 2, own ports) have one grant out, so both tags are out.
       Each is selected again; connection 0's grant reaches resolution and waits for a
       tag, connection 1's grant waits behind it. An engine completes connection 1's
       tag: the completion unit frees it and offers connection 1's credit, which waits
       because connection 1 is in flight. Connection 0's grant takes the freed tag. The
       engines complete both tags, but the one-entry credit queue is full with
       connection 1's held credit, so no tag is freed and connection 1's grant waits for
       ever.
     - serious (deadlock)
     - A tag is reserved at selection and given back when the connection parks or is
       passed over (in the RTL); selection waits while no tag is left unreserved.
     - Pipeline model in two-port form, mutant ``pipeline_late_tag`` (deadlock).
       Directed testbench case: every tag out, a completion for a connection whose next
       grant is in flight.
   * - PM-3
     - Connection 1 is passed over into the wait list of its full port, and connection 0
       is passed over behind it. The engine takes the grant and frees the port entry,
       but no connection returns; both wait with work for ever.
     - serious (deadlock)
     - One waiting connection returns for each port entry freed and not yet claimed by a
       return (in the RTL: return choice a cycle ahead, count of returns under way).
     - Pipeline model, mutant ``pipeline_no_return`` (deadlock); message model, mutant
       ``messages_no_return`` (deadlock). Directed testbench case: two connections of
       one port passed over in turn, then the port drained one entry at a time.
   * - PM-4
     - Connection 1 has slot 0 queued; a doorbell queues slot 1 and a tail link for slot
       0. The grant's dequeue reads slot 0 before the link is written, takes the null
       next pointer and frees slot 0; the link then reads and writes the freed slot.
       Slot 1 is lost from the queue.
     - serious
     - A dequeue whose slot has a queued tail link takes the next pointer from the link
       and drops the link (in the RTL).
     - Pipeline model, mutant ``pipeline_no_link_bypass`` (tail read of a free slot).
       Directed testbench case: a grant of a one-descriptor queue started in each of
       the cycles after a doorbell for that connection.
   * - PM-5
     - Connection 1 is the ring's only member, so its live word is the tail register.
       Its completion writes the table, and the tail register keeps the old outstanding
       count. The credit is lost.
     - serious
     - An update for the ring's tail goes into the tail register (in the RTL).
     - Pipeline model, mutant ``pipeline_no_tail_update`` (credits do not match live
       tags). Directed testbench case.
   * - PM-6
     - Connection 1 returns from the wait list into the pending list with its whole
       word (outstanding 1). Its completion writes the table, and the pending entry keeps
       outstanding 1 for the next grant. The credit is lost.
     - serious
     - An update for a pending entry with a whole word goes into the entry (in the RTL);
       the same holds for the wait-tail register.
     - Pipeline model, mutant ``pipeline_no_pending_update`` (credits do not match live
       tags). Directed testbench case: completion during a return.
   * - PM-7
     - A connection taken from the ring rejoins in the round that is still running and
       is taken from the ring a second time in it.
     - moderate (fairness)
     - A connection taken from the ring joins the next round; one taken from the
       pending list joins the round after the current one (in the RTL).
     - Pipeline model, mutant ``pipeline_no_round_end`` (second grant in one round);
       the message model checks that every ring member is served once a round.
   * - PM-8
     - The pending list is full and an activation is taken anyway; it overwrites an
       entry.
     - serious
     - The activation waits in the queue manager while the pending list is full; the
       enqueues behind it wait once the activation queue is full (in the RTL).
     - Message model, mutant ``messages_no_activation_wait`` (pending list overflow).
       Directed testbench case: eight pending entries in use and a ninth activation.
   * - PM-9
     - Not checked by the models: the schedule and enqueue context write queues and
       their forced write-back, the urgent limit access after 32 cycles, limit reads,
       the free-pointer cache with spill and refill, more than one pool bank, and the
       return throttle at five of eight pending entries.
     - open
     - None needed from the models; these are left to simulation.
     - Directed testbench cases and the random regression; the models give no cover.


Found during verification
=========================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - VF-1
     - An engine presents a completion that carries another grant's live
       tag, with that grant's connection, on that grant's port, before the
       genuine completion arrives. The forged one passes the check and
       returns the credit, and the genuine one is then dropped, so the
       grant's real end is never seen.
     - minor
     - No change to the block, whose check cannot tell the two apart,
       because a completion carries nothing beyond the tag, connection and
       port. The interface states the rule for engines (each grant
       completed once, on its own port, with its tag and connection) and
       the block's defined behaviour when it is broken. The first
       completion that passes the check takes the credit. A later one for
       the same grant is dropped and counted in ``CPL_DROPPED``, unless
       the tag has meanwhile gone to a new grant of the same connection,
       whose credit it then takes.
     - ``directed``, case ``vf1_forged_live_tag`` (a forged completion
       ahead of the genuine one, with the genuine one dropped and with it
       credited to a later grant, against the reference model); covered

   * - VF-2
     - Engines complete each grant once, 10 to 40 cycles after taking it,
       and every free slot of the completion rate on each port carries a
       stray with a random tag and the next port's connection. The
       completion FIFO fills and engines' own completions overrun, so free
       tags fall. With four left, each was held in the pending map by a
       queued stray, so none was offered, while the scheduler had reserved
       one for a grant. That grant's connection held the credit at the
       head of the credit queue, the full queue stopped the FIFO, and the
       completion path stayed stopped until a core reset (release 1.6).
     - serious
     - A completion whose tag is free, or freed in that cycle, when it
       reaches the pending map is dropped and sets no pending bit. The
       scheduler counts a tag as free when the completion unit releases it
       for allocation, not when a credit is read, so its reservations
       never exceed the tags that the unit will offer (release 1.7).
     - ``stray_completions`` (fails on release 1.6)
   * - VF-3
     - A completion presented at the edge at which the BIST controller
       takes a start was captured, because the completion unit ignored
       inputs from the registered ``bist_busy`` only. It was checked during
       the March and counted in ``CPL_DROPPED``, while a start is refused
       one edge earlier and the completion ignored one edge later.
     - minor
     - The completion unit also ignores completions in the cycle in which
       the start is taken (release 1.7).
     - ``bist_start_edge`` (fails on release 1.6)

Release 1.2 change review
=========================

The error counters' stop (*Jorunna-QPS Interface*, section Registers,
Fields, and *Jorunna-QPS Specification*, section Spare cells, First fix
from the spares) was reviewed against the requirements and the change
request alone, without the RTL, the testbench or the layout. The review
worked the Boolean form of each counter's rewiring, the stop ranges, a
clear in the stopping cycle, each reset alone, the clock gate, and scan
and BIST, and found no fault in them. It found the six faults below, all
in what the documents tell a user or a verifier.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - 2^31 + 5 descriptors with a bad producer index stop
       ``DB_PI_DROPPED`` at 0x80000000, while ``DB_ACCEPTED`` reads
       0x80000005. The rule that ``DB_ACCEPTED`` equals ``GRANTS`` plus
       ``DB_PI_DROPPED`` then fails, and so does the rule that counts each
       completion once when a completion counter stops.
     - minor
     - The interface's counting rules now hold only while no error counter
       has stopped.
     - document
   * - CR-2
     - ``CPL_DROPPED`` reads 0x80000003. On release 1.2 that means
       stopped, on release 1.1 a counter still counting, and ``ID`` is the
       same in both.
     - minor
     - No change to the registers. A release identifier would take spares
       for every changed bit of ``ID`` and is not part of the change. The
       interface says that software must learn the release from the chip.
       Closed in release 1.5 for later parts: the ``REVISION`` register
       gives the base layers and the metal revision (row RV-2). Releases
       1.0 to 1.4.1 still read alike.
     - document, ``+test=reset_core``, ``+test=reset_axi``,
       ``make revision-mutants``
   * - CR-3
     - The specification said the enable is built in one of two forms, but
       its table gives four structures, which the ECO stage must each
       recognize.
     - minor
     - The text now says four structures. The ECO stage fails on any other.
     - ``eco/counter_stop.tcl`` of release 1.2
   * - CR-4
     - The AO22 of ``CPL_DROPPED`` has four inputs for three operands. With
       A2 left tied low, the enable becomes reset OR clear OR NOT bit 31.
       Counting stays right, but the 32 flops clock at every edge.
     - minor
     - The specification names the pins: A1 and A2 both on the AND4's
       output.
     - equiv and rtl of release 1.2
   * - CR-5
     - The specification sized an exact stop at 0xFFFFFFFF by an all-ones
       detect. An increment of 2 from 0xFFFFFFFE, or of 16 from
       0xFFFFFFF8, steps over all ones, so that detect never fires.
     - minor
     - The text now gives the adder's carry out or a compare with the
       increment, and why bit 31 cannot be stepped over. The release 1.1
       estimate of a saturating counter now holds only for a counter that
       steps by one.
     - document
   * - CR-6
     - The plan gave no way to verify the stop. Writes only clear, and the
       fastest counter needs 1.3 x 10^8 register-clock cycles to reach bit
       31.
     - minor
     - The counter bench preloads each counter by a deposit into its
       registers, on the RTL and on the netlist.
     - ``counter_stop_tb`` (``make counter-sim-rtl``,
       ``make counter-sim-netlist``)


Release 1.3 plan review
=======================

The plan of the power recovery (*Jorunna-QPS Specification*, section Power
recovery, as first written) was reviewed against the requirements and the
architecture alone, before any RTL change, by working cases through it:
exact enables under each reset, the sweep, BIST and scan, the gates'
timing, the port budgets, the target's arithmetic and what the tests can
see. It found the eight faults below. The review found sound the target
arithmetic of 8.960 mW, enables of the form load OR reset in every reset
and first-cycle case, scan with the test enable on ``scan_en``, the
latencies, and IR, which can only fall.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR-1
     - The plan never added up its saving. Its banks load once in five
       cycles, so a gated flop there still costs about a fifth of an
       ungated one, and with the late banks left ungated the named banks
       give about 2.16 mW against the 2.24 mW needed.
     - serious
     - The breakdown (run 14) gives each bank's power and change rate, and
       the clock nets of the ungated flops (most of 2.97 mW) fall with
       them. The gates cover every bank that the breakdown supports, late
       banks included (PR-3), and the run record adds up the saving.
     - ``goals`` of sign-off (``logic_power_mw``), run record of release
       1.3
   * - PR-2
     - Nothing proves an enable exact. A scheduler write-word enable built
       from grant, completion and reset alone misses the register block's
       limit write, the sweep and the reinitialization after a March, and
       writes a stale word to the connection. The locked bench sees that
       only by chance, and a gating test that reads its loads off release
       1.3 itself is circular.
     - serious
     - A lockstep test runs release 1.2's RTL beside release 1.3's on the
       bench's inputs and compares every newly gated bank and every output
       in every cycle, on the workload, each reset alone, BIST, errors and
       directed cases. Mutants tie an enable to 1 or drop its reset term.
       An equivalence run of release 1.3's netlist against release 1.2's
       RTL was planned. It ended twice without a verdict. Release 1.3.1
       proves the RTL of both releases equal unit by unit, rows EQ-1 to
       EQ-6.
     - ``make gating-test``, ``make gating-mutants``, ``make unit-equiv``
       (run 18)
   * - PR-3
     - A pending-list entry also loads in place when a completion or limit
       write matches its connection, which is the bypass compare itself,
       and the wait list's park decision comes from the limit check. No
       earlier condition is exact, and the plan forbade a wider one, so
       these 624 flops would stay ungated.
     - serious
     - Where the exact condition is late, the gate may take an earlier
       condition that covers it, with the bank's own hold multiplexer kept
       under the gate. The bank still changes in exactly the cycles in
       which it changed. The specification's gates table marks such banks.
     - ``make gating-test``
   * - PR-4
     - The doorbell register and the completion input registers load on
       their ports' valid pins, so their gates' enables come from pins with
       470 ps and 590 ps outside the block, less the gate's earlier clock.
     - minor
     - The enables take the valid pin through as few gates as the capture
       condition allows. The sign-off's timing checks the path from each
       input port, with its budget as input delay, into the gate's enable
       as a clock gating check, so a miss fails sign-off.
     - ``slack`` of sign-off
   * - PR-5
     - Masking the grant push data at its root with the push adds two
       transitions a push, about as many as it saves on deep queues and
       twice as many on one-descriptor traffic.
     - minor
     - The push data is held quiet only if the gates fall short, and then
       per port with that port's push. The breakdown gives the data's nets
       0.33 mW.
     - run record of release 1.3
   * - PR-6
     - The plan's figures disagreed: 5,300 flops at 1.07 uW is 5.67 mW, the
       units named add to 4,977 flops, and the specification named the
       tail-word register and the pending list as gated while the plan
       listed them as ungated.
     - minor
     - The breakdown counts 5,078 ungated flops and 5.350 mW of flop clock
       pins. Release 1.2 did not gate the doorbell register, the tail-word
       register or the pending list, so the specification was wrong about
       it. Its list of gates is corrected, and release 1.3 gates them.
     - run 14, ``make power_breakdown``
   * - PR-7
     - The frozen check keeps only ports, pins, pin order and outline,
       while the plan promises the same macro placement, power grid and
       bumps, and release 1.2's final layout is no committed file.
     - minor
     - ``make release-1.2`` rebuilds release 1.2's layout from its commit
       with that commit's own make, and ``make floorplan_compare`` holds
       the new layout's outline, rows, macro places and power grid to it.
       The bump feed points are the committed ``flow/bumps.toml``.
     - ``make floorplan_compare`` (failed on a macro moved by 0.27 um)
   * - PR-8
     - The plan left out the documents and records the change needs, and
       its power goal should be a locked limit.
     - minor
     - The specification, this table, a run record and the README are
       updated. The power goal is a target of this change and stays in the
       sign-off configuration, out of the limits, which hold the
       specification's targets.
     - run record of release 1.3


Release 1.3.1 review
====================

Release 1.3.1 completes release 1.3 without a layout change. Its rows come
from release 1.3's sign-off and from the open items of release 1.3. The
equivalence rows hold with ``scan_en`` at 0, an ideal gate and the macros
cut at their wrappers (*Jorunna-QPS Specification*, section Verification
of the gates).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RB-1
     - At a release the sign-off counts the mutants that the testbench
       alone catches. It caught 25 of 30, below the bar of 26, because the
       wait list and completion tag cases that catch mutants 17, 22 and 24
       stood in two benches beside it.
     - serious
     - The two cases are the testbench's runs ``wait_lists`` and
       ``completion_tags``, with the same stimulus and checks, and the
       benches are gone. The testbench catches 28 of 30 and 20 of 20 in
       control logic. Mutants 21 and 29 survive. They set bit 23 of a
       completion FIFO pair entry and bit 35 of the schedule word, which no
       output reads, and the sign-off's proof of that does not finish.
     - ``--release`` of run 18, ``make bench-runs-mutants``
   * - LB-1
     - Chip integration times scan shift and memory BIST, but the block's
       Liberty models held the ``func`` mode alone.
     - minor
     - A model of each mode at SS and FF, each written in a session of its
       own. The delay arcs carry no derate, and the integration notes say
       so.
     - ``make liberty_check``, ``make liberty_check_mutant``
   * - EQ-1
     - ``qps_intake`` took 3 new gates and had no proof against release 1.2.
     - serious
     - Proved equal to release 1.2's RTL: 21 register pairs proved, bounded
       check 13 cycles from reset.
     - ``make unit-equiv`` (run 18)
   * - EQ-2
     - ``qps_queue_mgr`` took 31 new gates and had no proof against release
       1.2.
     - serious
     - Proved equal to release 1.2's RTL: 63 register pairs proved, release
       1.2's ``link_desc[0]`` paired with ``link_desc``
       (``tests/gating/counterparts.txt``), bounded check 20 cycles.
     - ``make unit-equiv`` (run 18)
   * - EQ-3
     - ``qps_scheduler`` took 48 new gates and had no proof against release
       1.2.
     - serious
     - Proved equal to release 1.2's RTL: 163 register pairs proved, bounded
       check 20 cycles.
     - ``make unit-equiv`` (run 18)
   * - EQ-4
     - ``qps_completion`` took 62 new gates and had no proof against release
       1.2.
     - serious
     - Proved equal to release 1.2's RTL: 112 register pairs proved, bounded
       check 10 cycles.
     - ``make unit-equiv`` (run 18)
   * - EQ-5
     - ``qps_grant_port`` took 1 new gate in each port and had no proof
       against release 1.2.
     - serious
     - Proved equal to release 1.2's RTL: 12 register pairs proved at a
       depth of 6, bounded check 20 cycles.
     - ``make unit-equiv`` (run 18)
   * - EQ-6
     - ``qps_csr`` is the same file in both releases, and had no proof.
     - minor
     - Proved equal to release 1.2's RTL: 43 register pairs proved, bounded
       check 20 cycles.
     - ``make unit-equiv`` (run 18)


Release 1.4 review
==================

Release 1.4 is the 1 GHz grade of release 1.3.1. Its RTL is release 1.3.1's,
unchanged, and no pipeline stage, skid buffer or bypass moved, so the
microarchitecture had no new review. The rows below come from the timing map
of release 1.3.1's layout at the new clock, from the layout of the new grade
and from the project's own checks, which had figures of the 850 MHz grade
built in.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SG-1
     - Release 1.3.1's layout timed at 1.000 ns fails 1,251 endpoints,
       worst -116.3 ps on a grant ready input into the FIFO count, -102.5 ps
       on the valid outputs' reset term and -89.5 ps through the context
       bypass (run 19).
     - serious
     - The RTL is synthesized for the 1,000 ps clock and laid out again on
       the same floorplan with the same flow. Every class then meets the
       clock, worst +24.0 ps at sign-off in run 20 and +6.9 ps in release
       1.4 (SG-13), so no RTL change was needed.
     - runs 19 and 20, ``make timing_map``, the sign-off's ``slack``
   * - SG-2
     - The clock report bounded the two trees' mean insertion delays by 5%
       of a period written into it (1,176 ps), so at 1 GHz it allowed
       58.8 ps against the 50 ps that the rule gives.
     - minor
     - The period is read from the functional constraints. The bound is
       50.0 ps, and the trees stand 0.3 to 5.5 ps apart.
     - ``make clock_report`` (run 20)
   * - SG-3
     - The per-rail IR report counted each macro at its stated figure,
       which belongs to 850 MHz. At 1 GHz a small macro's own Liberty power
       (2.82 mW) is above its stated 2.0 mW even scaled to the clock.
     - minor
     - The stated figures are scaled by 1,176 / 1,000, and a macro's
       simulated power is taken where it is higher. At 1.25 times the
       workload the drop is 2.28% on VDD and 2.18% on VSS.
     - ``make ir_report`` (run 20)
   * - SG-4
     - The sign-off runs the workload with the clock of ``design.json``,
       which must be the SDC's within 1%, so with the constraints at 1 GHz
       and ``design.json`` at 1.176 ns the power would not have been that
       of the grade.
     - minor
     - ``design.json`` gives 1.0 and 2.0 ns. The testbench's own default
       stayed 1.176 ns in release 1.4, because the testbench was locked.
       Closed in release 1.4.1: every testbench and ``tb/run_bench.sh``
       default to 1.000 ns, with ``axi_clk`` at 2.000 ns, and the cycle
       counts are unchanged.
     - the sign-off's ``bench`` (the runs applied 1.0 ns), run 24
   * - SG-5
     - The README of release 1.3.1 put the 65.9 ps ``clk`` skew down to
       gated registers clocked late. The early end is in fact the input-port
       registers, whose gates are clocked one tree level higher on purpose.
     - minor
     - No change to the tree. The other registers span 35.0 ps at SS in
       run 20 and 51.9 ps in release 1.4, and the records and README say
       where the skew comes from.
     - run 20, ``make clock_report``
   * - SG-6
     - On run 20's layout 2,310 hold cells sat on scan inputs, against
       1,902 in release 1.3.1. A hop between two clock leaves keeps
       reconvergence credit only down to their last shared buffer, and most
       hops joined leaves three or more tree levels apart.
     - minor
     - Each chain visits its leaves depth first through the clock tree, so
       a hop between leaves mostly joins siblings. 676 scan-input cells in
       run 21, 648 in release 1.4, for 3.3% more wire.
     - run 21, ``make hold_cells``, ``make scan-sim``
   * - SG-7
     - The Liberty model writer leaves out the full adder's arc from CON to
       SN, so the setup of ``gnt6_ready`` came out 3.04 ps short of the
       timer, an optimistic model.
     - serious
     - Synthesis no longer uses the full adder.
     - ``make liberty_check`` (run 22)
   * - SG-8
     - The model writer timed the path from ``rst_n`` through ``db_ready``'s
       own net to the descriptor gate at the port driver's 184 fF, so the
       ``shift`` setup of ``rst_n`` came out 137 ps over the timer.
     - minor
     - The models are written with a 15 fF limit on the outputs, which each
       output of the models states. The integration notes ask for loads at
       or under it.
     - ``make liberty_check`` (run 22)
   * - SG-9
     - ``test_mode`` is held by case analysis in every mode, so the router's
       timer gave its net no slew, and an INVx1 that the repair left there
       drove 8 pins at 369 ps against the 320 ps limit, which the sign-off
       judges.
     - serious
     - The ECO stage counts and repairs slew and load with ``test_mode`` and
       ``scan_en`` free.
     - the sign-off's ``electrical`` (run 22)
   * - SG-10
     - The chains were numbered by the height of their first flops, so the
       ``axi_clk`` chain took the pins of chain 14 on one netlist, against
       the interface, and the scan shift simulation failed when it shifted
       with ``clk`` alone.
     - serious
     - The ``axi_clk`` chains take the last pins. The floorplan check in CI
       fails a chain on the wrong clock, and failed on a DEF with two chain
       heads swapped.
     - ``make fpcheck``, ``make scan-sim`` (run 22)
   * - SG-11
     - The placement's repair put a ``CKINVDCx20`` on a scan hop, and the
       chain ordering at the clock stage stopped, because it traces only BUF
       and INV cells.
     - minor
     - Data repair leaves the clock inverters out.
     - the clock stage of run 22
   * - SG-12
     - The Liberty models of release 1.4 still miss the check's bounds: the
       clock to ``gnt7_data[12]`` at SS is 1.03 ps optimistic, and four
       ``shift`` arcs of ``rst_n`` and ``db_ready`` up to 19.92 ps
       pessimistic, where the writer samples the load tables coarsely.
     - minor
     - None in release 1.4, where the miss stood in ``signoff/pending``.
       Closed in release 1.4.1: each output has a driver of its own at its
       pin, and the models are written and checked with each input of a
       gate timed alone, which was the cause of the ``shift`` misses (row
       PB-5).
     - ``make liberty_check`` (run 24)
   * - SG-13
     - The grant ready inputs keep the least setup margin, +6.9 ps at SS on
       the enable of ``g_grant[5]``'s pointer gate, whose clock pin is
       reached 85 ps before the mean arrival that the budget counts from,
       with a 22.5 ps hold cell on the shared part of the path.
     - minor
     - None needed for release 1.4, which met. Closed in release 1.4.1:
       the hold cell and the second port buffer are gone from the ready
       paths (rows PB-2 and PB-3), and the pointer gates' enables keep
       +53.7 ps at worst. The RTL is unchanged.
     - the sign-off's ``slack`` and the goal on ``setup_slack_func_SS_ns``
       (run 24)


Release 1.4.1 review
====================

Release 1.4.1 lays release 1.4's RTL out again with a buffer at every port
pin. The RTL is unchanged, so the microarchitecture had no new review. The
rows below come from the listing of release 1.4's outputs, its worst setup
path, the new layout and the Liberty models' check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PB-1
     - 1,085 of release 1.4's 1,114 outputs were driven by the inverter
       after their register, up to 114 um of wire away, and the nets of
       ``db_ready``, ``s_axi_arready``, ``s_axi_awready``, ``s_axi_wready``
       and ``s_axi_bresp[1]`` also fed logic inside the block. A port's load
       and timing model then depend on the logic behind it.
     - serious
     - Placement puts a ``BUFx4f_ASAP7_75t_L`` beside every output pin,
       driving the port alone, and one buffer beside every input pin that
       the logic reads. The port nets and output drivers are kept from
       repair, and each later stage stops if a port meets more than its
       buffer.
     - ``make output_ports``, ``make fpcheck`` (failed on a DEF with a
       second load on ``db_ready``), run 24
   * - PB-2
     - Release 1.4's hold repair at global route put a 52.9 ps delay cell
       on the shared trunk of ``gnt5_ready``, ahead of the pointer gate's
       enable, to mend four registers clocked 50 ps after the mean arrival
       at FF. Setup at SS fell from +25.0 to -15.5 ps in that step, and the
       ECO left +6.9 ps.
     - serious
     - Hold repair leaves alone the nets from data ports to clock-gate
       enables, unless a net reaches a register's data pin, where the
       repair moves only the pins that need delay. A first try that kept
       every such net left ``u_intake.db_full`` at -4.7 ps of hold.
     - the sign-off's ``slack`` and the goal on ``setup_slack_func_SS_ns``
       (+26.8 ps, run 24)
   * - PB-3
     - The clock stage's hold repair sized 177 input port buffers into
       delay cells and left 9 inputs meeting logic, so the route stage put
       a second buffer in front of 216 ports, 20 ps on ``gnt5_ready``.
     - minor
     - Hold repair leaves the input port buffers alone and puts its delay
       after them.
     - the stage check of every stage (failed on a placed database with a
       load moved onto ``db_ready``'s port net), run 24
   * - PB-4
     - The net behind each new port buffer kept the port's name, and the
       netlist writer joined it to the port: the written netlists held
       1,098 loops.
     - serious
     - The net behind the buffer is renamed, and the port's net keeps the
       port's name.
     - the sign-off's ``equiv``, ``rtl`` and ``structure``, and the
       equivalence of the placed netlist in CI (run 24)
   * - PB-5
     - The router's timer takes two inputs that one signal reaches as
       switching together. Its model writer applied that where the two legs
       of the test-mode reset mux meet, and wrote the ``shift`` arcs of
       ``db_ready``, ``gnt4_valid`` and ``rst_n`` up to 19.77 ps
       pessimistic, while the check's own timer made the same error on the
       ``func`` models (up to 16.9 ps), which had passed.
     - serious
     - The models and their check time each input of a gate alone, as the
       sign-off does (``tools/timer_settings.tcl``). Flat timing with
       OpenSTA agrees with the new figures.
     - ``make liberty_check`` (release 1.4's models now fail it by up to
       19.77 ps), run 24
   * - PB-6
     - The models' minimum period carries the block's setup uncertainty
       (35.3 ps on ``clk`` in ``func``), while their port arcs carry none,
       and their pulse width takes no reconvergence credit (up to 15 ps
       above the block's own check).
     - minor
     - None. Both err on the safe side, ``make liberty_check`` compares
       them as written, and the integration notes say so.
     - ``make liberty_check``, *Jorunna-QPS Integration Notes*, Timing
       models
   * - PB-7
     - The layout's own repair stages still time with the router's default
       for gates whose inputs one signal reaches, up to 17 ps more
       pessimistic than the sign-off on those gates.
     - minor
     - None in this release, since the flow then errs on the safe side and
       a change would move the whole layout. Closed in release 1.5: every
       layout stage times each input alone. On release 1.5's RTL the
       routed layout meets setup at SS with +40.5 ps, against +5.8 ps with
       the old setting, and hold at FF with +7.4 ps against +6.8 ps.
     - the sign-off's ``slack``, run 26


Release 1.5 review
==================

Release 1.5 adds the ``REVISION`` register and lays the block out again.
The change to the register map was reviewed afresh against the
requirements, the specification and the change itself. Each row gives the
case that the review worked through.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - The testbench still took 0x44 as unmapped. ``+test=errors`` on the
       new RTL ended with "unmapped read: read of 0044 answered OKAY,
       expected SLVERR", and no run read ``REVISION`` at all, after a
       reset or otherwise.
     - serious
     - The testbench and the reference model map 0x44. The reset runs read
       ``REVISION`` in the first cycle after each reset alone and while
       the core is in reset, and the first unmapped word is 0x48.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=errors``,
       ``make revision-mutants``
   * - RV-2
     - The interface told software to tell the releases apart by
       ``REVISION`` before reading bit 31 of an error counter. A release 1.1
       and a release 1.2 part both answer 0x44 with SLVERR, and every part
       that answers it with OKAY stops its counters, so the read never
       settles that case.
     - serious
     - The interface says that a part that answers 0x44 with OKAY stops its
       error counters, and that release 1.0 or 1.1 must be learned from
       outside the block.
     - document
   * - RV-3
     - The interface said that sixteen metal revisions fit one base. Metal
       0 is the base release, so a sixteenth metal-only change would need
       the value 16 and read 0, the base release's value.
     - minor
     - Fifteen metal-only changes fit one base, and the sixteenth needs a
       new base.
     - document
   * - RV-4
     - Placement searched a box of 20 um in x and 20 um in y, so it could
       take a span 30 um (Manhattan) from the register block's middle,
       while the specification and the floorplan check allow 20 um.
     - minor
     - Placement takes no span over 20 um (Manhattan) away.
     - ``make fpcheck``
   * - RV-5
     - While a metal bit is tied, faults on the inputs of the read gate
       that it enters cannot be tested, and a capture with a read of 0x44
       loads the field into the read data register. After a metal change,
       release 1.5's patterns expect the old value and miss faults that
       the new wiring makes testable.
     - minor
     - The specification says that each revision's patterns come from its
       own netlist and that production test reads ``REVISION`` through the
       register port too. The project generates no patterns.
     - document
   * - RV-6
     - Nothing ties ``BASE_REVISION`` to the layout. A release laid out
       again from unchanged RTL, as release 1.4.1 was, would have new base
       layers and still read base 1.
     - minor
     - From release 1.6, ``make base_revision_check`` in ``make signoff``
       compares the base layers of the final GDS with the previous
       release's rebuilt GDS and, where any differs, requires the base
       field read from the final netlist to be above that release's.
     - ``make base_revision_check``, ``make base_revision_check_mutant``
       (release 1.6 laid out with the base field left at 1 fails it)
   * - RV-7
     - On releases 1.0 to 1.4.1 the probe of 0x44 ends with SLVERR, which
       some interconnects turn into a bus fault for the processor.
     - minor
     - The interface says that the first read of 0x44 must tolerate an
       error response.
     - document


Release 1.6 review
==================

Release 1.6 lays release 1.5's function out again on an L of 85% of its
area around the same notch, with the base field of ``REVISION`` at 2
(*Jorunna-QPS Specification*, section Floorplan). The plan was reviewed
afresh against the requirements, the specification and the change, by
working the floorplan, pin, bump, spare and revision figures through
again. Runs 29 and 30 are the layouts that decided it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-1
     - The requirements ask for a starting utilization of 46%. The scan
       netlist's cells (7,891.4 um2) and the macros (15,011.4 um2) take
       53.5% of release 1.6's 42,775 um2 core, and 46% would need a core
       of 49,789 um2, nearly release 1.5's.
     - serious
     - None in an L of 85%. Release 1.6 starts at 53.5%, by its area
       target, and the floorplan check holds that figure. The 46% stays
       the starting point of releases 1.0 to 1.5.
     - runs 29 and 30 (no overflow at global route, setup and hold met)
   * - R6-2
     - The plan said the port band needs release 1.5's height again but
       gave it 29.35 um, and its area falls by 12.5%, not 7%, so at
       release 1.5's cell area the band would be 71% full. The tallest
       box that the limits allow (240.38 um at 1.05:1) gives only 1 um
       more.
     - serious
     - The band keeps 29.35 um. The placer moves grant FIFO cells into the
       free rows under the context macros and into the pool channels, so
       the band's density rose from 54.4% to 58.2% of its area.
     - run 30 (band density, no overflow, worst setup path away from
       the band)
   * - R6-3
     - Every pad at x = 125 um reaches past the 117.504 um west leg, so
       three bumps are lost, not one: VDD at y = 125 and 225 um and VSS
       at y = 175 um. By bump count alone VDD would drop 2.86% at 1.25
       times, near the 3% limit.
     - minor
     - The specification names the three bumps and measures the drop on
       each layout. Release 1.6 drops 1.64% on VDD and 2.12% on VSS at
       1.25 times, and 1.41% in the sign-off's analysis at the workload.
     - ``make ir_report``, sign-off ``ir`` (run 30)
   * - R6-4
     - Neither the new base revision check nor the trial said which GDS
       layers are base layers, and no check held a metal revision to M1
       to M3 and V1 to V2. A router repair could move a neighbour's M4
       wire in the trial unseen.
     - serious
     - Base layers are every layer below M1 with V0, as in
       ``checks/gds_layers.py``. The trial's layer comparison fails when
       any layer other than M1 to M3 or V1 to V2 differs.
     - ``make eco-metal-checks`` (run 30: M1, M2, M3, V1 and V2 differ;
       fails with only M1 and M2 allowed)
   * - R6-5
     - The base revision check compares with a rebuild of the previous
       release, not with the released masks. A tool update that changed
       the rebuild would move the reference.
     - minor
     - None in the check. Each release's run record gives its GDS digest,
       and each ``make release-<release>`` rebuild is compared with it
       byte for byte before a release.
     - run records (release 1.5 rebuilt as b4e74a9e)
   * - R6-6
     - A release laid out again with base 3 and ``METAL_REVISION`` left at
       5 passes the new check, while the interface sets the metal field
       to 0 in every release laid out again.
     - minor
     - ``make base_revision_check`` also requires the metal field to be 0
       where the base layers differ.
     - ``make base_revision_check_metal_case`` (the trial metal revision,
       taken as a release laid out again, fails it)
   * - R6-7
     - The plan gave the west leg 48.5 um east of the schedule context.
       The core edge is at 116.424 um and the macro ends at 68.94 um, so
       it has 47.5 um (release 1.5 had 50.4 um).
     - minor
     - The specification gives 47.5 um.
     - document

Release 1.7 change review
=========================

Release 1.7 changes the completion unit's pending map, the scheduler's tag
count and the completion input at a BIST start (rows VF-2 and VF-3). The
change was reviewed afresh against the requirements, the specification and
the change itself, by working duplicates, strays and tag takes and frees
through each stage cycle by cycle, with directed and random simulations of
the completion unit alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R7-1
     - Tag 0 is live for connection 9 on port 1. A stray for tag 0 on the
       wrong port holds its pending bit, and the engine's completion
       queues behind it as a duplicate. The stray fails, a second stray
       for tag 0 takes the pending bit, and the engine's duplicate queues
       behind that. The engine's first completion is credited and frees
       the tag. The second stray, dropped, wrote its failure into the pass
       map over that credit, so once the tag went to connection 9's next
       grant the engine's duplicate was credited to it (release 1.6 too).
     - serious
     - A completion whose tag was freed before its check records nothing
       in the pass map.
     - completion unit testbench, ``duplicate_after_free`` and ``random``
       (fail on release 1.6)
   * - R7-2
     - In the first form of the change, strays on the lowest free tag at
       every port's full rate withdrew its offer each cycle, so a reserved
       grant waited with 255 tags free for as long as the strays lasted.
     - minor
     - An offer is withdrawn only when its tag is taken, since a stray for
       a free tag no longer sets a pending bit.
     - completion unit testbench, ``stray_storm``
   * - R7-3
     - In the first form of the change the tag release reached the
       scheduler a cycle after the done stage, so with all 256 tags out a
       ring connection's next grant came 12 cycles after the completion
       that freed a tag, against 11.
     - minor
     - The scheduler takes the release in the done cycle, as it took the
       credit before.
     - no bench run measures this case; ``latency`` measures the
       uncontended 10 cycles
