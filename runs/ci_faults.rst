Faults that CI must catch
=========================

``make ci`` must fail on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro and an unconnected supply. Each was planted once in
a copy of the project or of the build, and each stopped its step.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Result
   * - ``res_*`` outputs without a max output delay
     - early sign-off of the partition
     - ``sdc`` fails, because the outputs lack ``-max -rise`` and ``-max -fall``
   * - A multicycle path to ``u_nothing*/D``
     - early sign-off of the partition
     - ``sdc`` fails on a pin not found, and ``exceptions`` on an exception that
       matches no path
   * - Banks overlapping, bank 0 in MX, the store apart from bank 1, pins on
       the wrong edges, a chain ending on ``stage1_q``
     - ``make check-floorplan-bad`` on ``tests/cases/floorplan_bad``
     - 23 of 56 checks fail
   * - Grid without the SRAM straps
     - the grid check at the end of the power grid step
     - the step stops, because the SRAMs' Metal4 supply pins are cut off
   * - One ``xor2`` cell changed to ``and2`` in the placed netlist
     - equivalence of the placed partition
     - not equivalent (exit 1), and the changed cell is named

The floorplan check passes on both placed levels (803 and 725 checks). Its bad
case is a DEF of 7 components that breaks the outline settings, the keep-out of
a macro, the macro stack, the telemetry pins, the layers of the grid and the
scan rules at once, so that a change which stops one of these checks from
failing shows up in ``make check-floorplan-bad``.

The SDC faults and the grid fault were run by hand and are not part of CI,
because they need a changed copy of files that other steps own.
