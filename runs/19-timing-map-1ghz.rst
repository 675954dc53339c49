Timing map at 1 GHz
===================

Run 19 timed release 1.3.1's layout, unchanged, with the constraints of the 1 GHz grade:
``clk`` at 1.000 ns and ``axi_clk`` at 2.000 ns, the setup uncertainty of 35.3 and 70.6 ps,
and the port budgets unchanged in ps (``constraints/func.sdc``). The layout is the one that
``make release-1.3.1`` builds from commit 3e72bb2 (final DEF 69ad873a13f94dbd, release
1.3.1's byte for byte). ``make timing_map TIMING_MAP_BUILD=build/release-1.3.1/build``
times it at SS in the ``func`` mode twice: the routed netlist with its extracted SPEF and
propagated clocks, and the placed database on placement estimates with ideal clocks.

Each failing endpoint is put in one class by its worst path, from the start first. A path
from a context table's read, or from ``read_conn``, the registered address of that read which
the bypass compares with every pending copy, is the context bypass, wherever it ends. Then
come paths from input ports by port group, paths to output ports, paths from the other
macros, paths into macro pins, clock-gate enables, the register block and the rest. The
gate enables column counts the endpoints of each class that are clock-gate enables.

Failing endpoints
-----------------

=========================== ========= ============ ========= ============ ========= =========
Class                       Routed                                        Placed
--------------------------- ------------------------------------------- -------------------
\                           Endpoints Gate enables WNS (ps)  TNS (ps)     Endpoints WNS (ps)
=========================== ========= ============ ========= ============ ========= =========
context bypass              968       15           -89.5     -40,456.9    99        -59.7
macro write                 17        0            -64.7     -480.7       1         -25.3
port input, completion      2         0            -63.3     -71.6        0
port input, grant           121       64           -116.3    -5,886.3     9         -68.8
port output, grant          12        0            -102.5    -762.2       5         -28.7
rest                        131       0            -90.5     -4,822.0     30        -32.9
all                         1,251     79           -116.3    -52,479.8    144       -68.8
=========================== ========= ============ ========= ============ ========= =========

No path from a macro read other than the context tables fails, and nothing in the register
block, whose ``axi_clk`` doubles to 2.000 ns with the core clock. The descriptor and AXI
ports meet their budgets.

The ten worst routed paths:

=== ============================================ ============================================= =========
#   Start                                        End                                           Slack
=== ============================================ ============================================= =========
1   ``gnt4_ready``                               ``g_grant[4].u_port.count[3]``                -116.3 ps
2   ``gnt4_ready``                               ``g_grant[4].u_port.count[2]``                -107.2 ps
3   ``u_clock_reset.u_core_reset.u_sync.q``      ``gnt0_valid``                                -102.5 ps
4   ``u_clock_reset.u_core_reset.u_sync.q``      ``gnt2_valid``                                -97.8 ps
5   ``u_clock_reset.u_core_reset.u_sync.q``      ``gnt5_valid``                                -95.7 ps
6   ``gnt7_ready``                               ``g_grant[7].u_port.count[3]``                -94.0 ps
7   ``u_clock_reset.u_core_reset.u_sync.q``      ``gnt3_valid``                                -93.3 ps
8   ``u_clock_reset.u_core_reset.u_sync.q``      ``gnt6_valid``                                -91.4 ps
9   ``u_cpl.credit_entries[4]``                  ``u_sched.write_word[1][12]``                 -90.5 ps
10  ``u_qm.read_conn[5]``                        ``u_qm.cache_count[0]``                       -89.5 ps
=== ============================================ ============================================= =========

Causes by class
---------------

Grant ready inputs. The engine's ready reaches the port after 640 ps, which leaves 325 ps.
The worst path runs from ``gnt4_ready`` through the port buffer, the load and pop terms and
a chain of three full adders of the FIFO count to ``count[3]``, 371 ps of logic, and its
capture register is clocked 47 ps before the mean arrival that the budget counts from (241
against 288.5 ps). 64 of the 121 endpoints are the enables of the pointer and output gates.

::

  640.0  928.5 ^ input external delay
   32.0  962.9 ^ port_buffer4512/Y (BUFx2_ASAP7_75t_L)
   36.9  999.9 ^ _46286_/Y (OR2x2_ASAP7_75t_L)
   51.0 1062.4 v _46290_/Y (OA211x2_ASAP7_75t_L)
   53.9 1116.3 ^ _52945_/CON (FAx1_ASAP7_75t_R)
   52.7 1169.0 v _52946_/CON (FAx1_ASAP7_75t_R)
   48.3 1217.3 ^ _52948_/CON (FAx1_ASAP7_75t_R)
   52.9 1270.2 v _52950_/Y (XOR2x2_ASAP7_75t_R)
  241.0 1241.0   clock network delay (propagated)
 -116.3   slack (VIOLATED)

Grant valid outputs. Each ``gnt<e>_valid`` is its output register ANDed with the core's
synchronized reset, so that no grant is offered in reset. The reset flop stands near the
inside corner of the L, and its one net reaches the eight ports along the south edge through
the test-mode reset mux and seven buffers and inverters, 399 ps from its clock pin to
``gnt0_valid`` against the 325 ps left.

Context bypass. The compare of ``read_conn`` with the pending writes, the tail register,
the wait lists and the pending list, the newest-copy select and the update of the word take
from 0.93 to 0.98 ns after the clock-to-output, as in run 8. The 968 endpoints are the words
and connections that the bypass writes (``pending_word``, ``write_word``, ``pending_conn``,
``pending_slot``, the flight entries) and the queue manager's free-pointer cache.

The rest. The completion's credit path into the scheduler (``u_cpl.credit_entries`` to
``u_sched.write_word``, ``write_conn`` and ``wait_out``), the tag check that sets
``credit_entries``, and ``pending_count`` into ``write_conn``. Macro writes: the limit
access's address into the schedule context and the arbiter's address into the in-flight
table. Completion inputs: the stale check of two completion ports.

Plan of record
--------------

Release 1.3.1's netlist was synthesized for 1,176 ps and most of its logic was mapped to
LVT cells, 1.83% SLVT. Every failing class is a path of ordinary logic between registers
or ports, with no macro read in it but the context table's, so the first and cheapest step
is to synthesize the RTL for the 1,000 ps clock and lay it out again with the same flow,
judged at placement and after the clock tree. A class that then still fails is fixed
where it starts, in this order: the grant ports' count and enables and the valid outputs'
reset term, the bypass's compares, and the clock tree's early port registers. Run 20 took
the first step, and it was enough (``runs/20-layout-1ghz.rst``).

What was not run
----------------

Only the ``func`` mode at SS was mapped, because ``mbist`` differs in the macros' BIST
inputs alone and ``shift`` runs at 100 MHz. Hold was not mapped.
