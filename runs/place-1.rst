place-1: first placement of the full design
===========================================

The first RTL of the whole hierarchy was synthesized at SLOTS 6 (30,938 cells, 6,979 registers) and placed on
the designed floorplan: the eight 256x128 macros in one row on the south edge, in facing pairs with 14 um
channels, and the two dirty lists and the descriptor file against the north edge in the east half. The
floorplan, scan and placement checks passed. Timing failed by far more than placement can mend.

Cause
-----

The CRC-32C state loop was written as 128 single-bit steps of a shift and XOR. Synthesis kept that as a chain
of 33 XOR gates between ``u_crc.state`` and itself:

::

   Startpoint: u_crc.state[4]
   Endpoint:   u_crc.crc[3]
      ...     33 XOR2/XNOR2 in series
      -940.1  slack (VIOLATED)

Two further groups failed behind it: ``u_rmw.merge_slot`` to ``u_rmw.write_save`` (20 levels, a fan-out of 39
on the decoded slot, -414 ps) and ``u_flush.issue_word`` to the slot state of every slot (37 levels, -64 ps).

Fix
---

The paths went to the RTL's owners with their start and end points and depths. Synthesis gives up on a whole
clock when one path misses it by far, so the CRC loop was the first to fix.

Before the first real netlist arrived, the keep-outs over the channels were tried on a throwaway netlist. There
they covered the end caps of the short channel rows, which the detailed placer refused (DPL-0033), so the
keep-outs now stop 2 um short of each macro. The small macros were snapped past the core's top edge by the macro
placer, so the floorplan script now steps each one down until it lies inside.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
   * - cells after synthesis
     - 30,938
   * - WNS / TNS (ps)
     - -940.1 / -94,182.6
   * - failing ends
     - 243
   * - utilization after placement
     - 54.6%

Unchecked: hold (ideal clocks), routing, and the equivalence check, which was not run on this netlist.
