place-2: CRC state loop flattened
=================================

The next RTL wrote the CRC-32C state update as a flat XOR matrix. Synthesis now meets the clock by its own
estimate (25,533 cells, 7,075 registers), and placement leaves one group of failing paths.

::

   Startpoint: u_rmw.merge_slot[0]
   Endpoint:   u_rmw.write_save
      12      fan-out of the slot decode after the first buffer, 39 after the third
      20      levels
      -295.0  slack (VIOLATED)

``write_save`` decides whether the merged word's old value must be saved into a shadow slot, which needs the
frozen slot's bitmap bit for the word. That lookup, a 256 to 1 selection, follows the slot decode in the same
cycle. The proposed fix, sent to the RTL's owners, is to look the bit up when the read is issued and register it.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - cells after synthesis
     - 30,938
     - 25,533
   * - WNS / TNS (ps)
     - -940.1 / -94,182.6
     - -295.0 / -850.6
   * - failing ends
     - 243
     - 3

The floorplan, scan and placement checks passed. Unchecked: hold (ideal clocks), routing, equivalence.
