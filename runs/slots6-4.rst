slots6-4: the derivative's base with spare cells
================================================

The derivative was built again with spare cells (``make GRADE=slots6 THREADS=8 final``, 6 minutes from the netlist
of release 1.3, which did not change), signed off with ``signoff run signoff/jfe_slots6.toml -j 8 --record`` (17
minutes), and the project's own checks were run with ``make GRADE=slots6 -k check-own THREADS=4``. The spare step
is ``flow/spares.tcl`` with the settings of ``flow/spares.mk``. This layout is the base of the metal-only ECO, and
its flow is frozen from here on.

Spares
------

The first try fixed every island in place. Twelve of the 33 islands stand in the channels between the macro
pairs, under the channels' partial blockages, and detailed placement stopped on them::

   [WARNING DPL-9532] 144 of them are fixed and lie under a placement blockage, first spare_r0c1_inv.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Islands in the channels are now left movable and legalised with the logic, and the other 21 stay fixed. The
second try named each island's tie net after its tie cell, which breaks the Verilog netlist (sign-off's gate
simulation stopped on it), so the nets are now ``spare_r<R>c<C>_low``. ``scripts/spare_report.py`` on the routed
DEF::

   islands 33
   spare gates 363, tie cells 33
   largest distance from a row to the nearest island 28.1 um, at (125.7, 2.2)
   largest distance from a placed cell to the nearest island 28.4 um, _36238_
   widest island r0c5, 94.6 um between its farthest cells
   largest distance from a placed cell to the nearest spare of a type, um: and2 41.5 ao22 27.7 aoi21 44.9
     aoi22 34.1 buf 49.0 inv 43.0 nand2 41.7 nor2 40.9 oai21 43.2 or2 32.4 xor2 38.3
   spares in use 0

The legaliser pulled the movable islands apart: the widest, ``r0c5``, spreads over 94.6 um, and a placed cell can
lie up to 49.0 um from the nearest spare buffer. Measured to the islands' centres every row and every cell lies
within 30 um, but per type the reach is not met. The channels' rows hold logic only in the strips beside the
macros, so a fixed island there would have to stand as a column of cells in a strip. That is left for a later
base.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS jfe_slots6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slots6-3 (release 1.3)
     - slots6-4 (with spares)
   * - setup at SS, TT, FF (func)
     - +167.4, +296.4, +358.4 ps
     - +161.3, +296.1, +362.3 ps
   * - setup at SS (shift)
     - +989.7 ps
     - +909.5 ps
   * - hold at SS, TT, FF (both modes)
     - +28.6, +18.6, +10.8 ps
     - +28.8, +18.6, +11.7 ps
   * - hold round
     - 21 ends buffered
     - none needed (flow alone +12.3 ps at FF in the round's own timing)
   * - port register skew, clock skew, latency
     - 24.4, 42.2, 234.2 ps
     - 14.1, 27.9, 233.6 ps
   * - placed cells, cell area
     - 36,893, 5,879.8 um2
     - 36,322, 5,820.5 um2 (396 spare cells included)
   * - static IR drop (estimate)
     - 2.29%
     - 2.29%
   * - power at TT, workload (estimate)
     - 73.4 mW
     - 73.2 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0

Outline, pins, floorplan, grid, tree settings and chains are release 1.3's: the outline goals, the pin-order check
against jfe's routed DEF and the scan shift check pass. The power and IR figures rest on the typical-only SRAM
views and are estimates.

Own checks
----------

All pass: insertion 208.6 to 267.9 ps at SS with the scaled rules (218.0 to 264.2 ps to the macros), SLVT 0 of
36,322 cells, outline, four-state run, scan shift, shadow release and its fault, banned cells and the banned list,
layer capacitance, pin order and its fault, macro count and its fault, the bench at eight slots and its fault, the
fill mutant, the spare report and the spare step's faults (a banned INVx1 and a don't-use NAND2xp5 refused, a spare
output in use reported).
