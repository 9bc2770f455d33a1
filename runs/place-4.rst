place-4: setup repair on the legal placement
============================================

In the RTL drop after place-3 (28,769 cells, 7,109 registers) ``u_rmw.write_save`` no longer failed. Placed as
before, the design failed at four ends only, by 49.6 ps at most:

::

   Endpoint: u_rmw.write_status[1]
      -49.6   slack (VIOLATED), before repair

The stock flow repairs setup only after the clock tree. A setup repair now follows detailed placement
(``flow/place_repair.tcl``), so the tree starts from paths that meet and the placed figures say what the
layout can reach. Hold is left to the tree step, since ideal clocks say nothing of it. The repair resized
about 13,000 cells, removed 731 buffers and added 1,144, and rebuilt some logic, so the equivalence check was
run again on the repaired netlist: equivalent.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4 before repair
     - place-4
   * - WNS / TNS (ps)
     - -201.6 / -672.3
     - -49.6 / -168.4
     - +262.6 / 0
   * - failing ends
     - 4
     - 4
     - 0
   * - area, cells and macros (um2)
     - 17,325
     - not reported
     - 17,355
   * - scan chains
     - 442 to 445
     - 
     - 447 to 453

The floorplan check passed. Sign-off's early checks were not run on this DEF. Unchecked: hold (ideal clocks),
clock insertion delay, routing and shift-mode timing in the flow. The "before repair" figures are the
repair's own first line, not the report script's.
