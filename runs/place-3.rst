place-3: the reference placement for CI
=======================================

The RTL drop after place-2 (28,105 cells, 7,107 registers at SLOTS 6) was taken through the whole CI sequence:
synthesis, floorplan, grid, pins, scan swap and stitch, global and detailed placement, the placement checks,
the floorplan check, equivalence and sign-off's early checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement checks (constraints, endpoints, macros, supplies)
     - clean
   * - floorplan check
     - all passed: core 223.3 x 139.3 um (1.603:1), 54.7% placed, 16 chains of 442 to 445 flops
   * - equivalence of the placed netlist with the RTL (functional mode, scan_en low)
     - equivalent
   * - sign-off early checks on the placed DEF
     - partial, with lock, placement (taps), constrained, exceptions and sdc passed

Timing
------

Only the ``write_save`` group of place-2 still fails, four ends, the worst at -201.6 ps:

::

   Startpoint: u_rmw.merge_select[0]
   Endpoint:   u_rmw.write_save
      38      fan-out of the select after buffering
      19      levels, several x1 gates at 120 to 165 ps on long wires
      -201.6  slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - WNS / TNS (ps)
     - -295.0 / -850.6
     - -201.6 / -672.3
   * - failing ends
     - 3
     - 4
   * - area, cells and macros (um2)
     - 17,170
     - 17,325

Unchecked: hold (ideal clocks), routing, shift-mode timing in the flow (only sign-off's early check reads it).
