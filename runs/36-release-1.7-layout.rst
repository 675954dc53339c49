Release 1.7 layout and its first sign-off
=========================================

Run 36 laid out commit 1a0e627 (the final RTL of release 1.7, the ready cones moved to their
pins, the ECO's setup target of 25 ps) at eight threads in ``/var/cache/jorunna/r17`` and ran
``make signoff`` on it. The trial metal revision's sign-off was stopped before its end, because
the block's sign-off had already found the fault below.

The sign-off ended SIGNOFF FAIL on three checks::

  FAIL  rebuilt      0 of 2 items passed
          fail doc/pin_order.rst: differs from build/final/views/pin_order.rst
          fail doc/spare_map.csv: differs from build/final/views/spare_map.csv
  FAIL  electrical   13 of 19 items passed
          fail slew/func/SS: 16 pins over; worst g_grant[7].u_port.pop$_DFF_P_/SE 0.4105 ns (at most 0.32)
  FAIL  record       18 of 21 items passed
          fail excepted_endpoints: 16, recorded as 24
          fail logic_power_mw: 8.0431, recorded as 7.8453
          fail wire_length_um: 5.3439e+05, recorded as 5.1824e+05

Every other check passed, ``frozen`` among them (4 of 4: ports, pin shapes, pin order and
outline against release 1.6), so the pin order tool row that release 1.6 carried is gone. The
rebuilt documents and the record follow from a new layout.

The 16 slew faults were the scan enables of the registers and clock gates that the new placement
step had moved to the ready pins of ports 3, 4, 6 and 7. Their scan enable leaf buffers stayed
with the other loads of each leaf, and the leaf nets are kept from repair (``flow/stitch.tcl``
builds the tree and marks it), so the wires ran up to the pin. The timer of the flow's stages
holds ``scan_en`` by case analysis and gives its nets no slew, and the ECO's own count of slew
faults, with the test pins freed, found none on its estimate of these nets. The fix (commit
e2a5a96) gives each port's moved cells a scan enable leaf of their own beside the pin, fed from
the nearest trunk.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 32)
     - Run 36
     - Goal or limit
   * - Setup slack SS / TT / FF
     - +28.8 / +109.6 / +153.1 ps
     - +37.3 / +120.5 / +162.6 ps
     - +20 ps at SS
   * - Hold slack SS / TT / FF
     - +21.0 / +15.2 / +7.6 ps
     - +18.4 / +14.7 / +8.2 ps
     - 0
   * - Logic power, total
     - 7.845, 37.01 mW
     - 8.043, 37.21 mW
     - 8.960 mW
   * - IR drop at the workload
     - 1.41%
     - 1.16%
     - 2.4%
   * - Mutants, control
     - 93.3%, 100%
     - 90.0%, 100%
     - 85%, 70%

The project's checks that ran passed: ``sim-checks``, ``counter-sim-rtl``,
``counter-sim-netlist``, ``figures``, ``fpcheck`` (35 checks), ``spare_check``,
``floorplan_compare``, ``pin_order_compare`` and ``base_revision_check`` (base 3 against
release 1.6's 2, metal 0). ``liberty_check`` was stopped in its fifth model, and
``revision-sim-netlist`` and ``eco-metal-checks`` did not run.

Unit equivalence against release 1.6 (``make unit-equiv EQUIV_RELEASE=5c716ca EQUIV_NAME=1.6``)
proved the intake, the queue manager, the grant port and the register block (with reads of word
17 left out) and found the scheduler and the completion unit different, their ports having
changed. The BIST controller is not among the units of ``tests/equiv/units.txt``.
