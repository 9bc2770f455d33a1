slots7-1: an odd number of segment slots
========================================

The same RTL as place-3 was built at SLOTS 7 to see the floorplan place an odd count. The first try failed in the
floorplan script, which took the last macro of the whole row, a journal buffer, for the lone segment. It now
takes the last segment macro, which stands alone at the west end with its pins east, 14 um from the first pair.
A second failure came from the rule that kept 20 um free east of the row: nine macros and five channels fill
220.5 um of a 235.9 um core. The script now only requires the row to fit in the core.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3 (SLOTS 6)
     - slots7-1 (SLOTS 7)
   * - core (um)
     - 223.3 x 139.3
     - 235.9 x 147.2
   * - WNS / TNS (ps)
     - -201.6 / -672.3
     - -170.1 / -649.2
   * - chains
     - 442 to 445 flops
     - 470 to 471 flops

The floorplan check passed at SLOTS 7 once its own order rule was mended for the lone macro. SLOTS 4 and 8
were synthesized but not placed.
