slots6-1: the derivative's first synthesis, its outline and the flow to GDS
===========================================================================

The six-slot sources (``make slots6-sources``, without the derivative's bench patch, which did not exist yet) were
synthesized with the kit rules, the outline was sized from that netlist, and the layout was built to GDS in one run
(``make GRADE=slots6 THREADS=8 synth``, ``place`` and ``final`` on commit 9b4b066 with uncommitted changes to
``scripts/checks.mk``; synthesis took 6 s, the flow from floorplan to GDS about 3 minutes). The final layout was
then timed with ``signoff run signoff/jfe_slots6.toml --only slack,clocks,electrical,parasitics,corners,sdc,placement,goals
-j 8``.

Synthesis and outline
---------------------

The package's SLOTS_DEFAULT reached the synthesis script, and the netlist holds the eleven macros of six slots:

::

   [FLOW-040] 27250 cells, 7356 of them registers, area 16263.2; the clock of 1250 ps is met with 31 ps to spare
   macro count: 8 fakeram_256x128 in build/flow_slots6/synth/jfe.v, 8 expected
   size outline: 27239 cells 4338.4 um2, 11 macros 12172.2 um2, core 225.396 x 140.940 um (31767.3 um2, 51.97%),
                 die 229.481 x 145.364 um (33358.3 um2)

.. list-table::
   :header-rows: 1

   * - figure
     - ``jfe`` (eight slots)
     - ``jfe_slots6``
   * - cells, registers
     - 31,817, 8,232
     - 27,250, 7,356
   * - cell area by the LEF views (um²)
     - 4,833.8
     - 4,338.4
   * - macros, area (um²)
     - 13, 14,981.1
     - 11, 12,172.2
   * - die (um)
     - 250.919 x 158.324
     - 229.481 x 145.364
   * - die area (um²), ceiling 34,000
     - 39,726.5
     - 33,358.3

Floorplan and placement
-----------------------

The floorplan script placed the six segment macros and two journal buffers in four facing pairs from the core's
west edge (the row ends at x = 191.8 um) and the three small macros in the north-east corner, unchanged. The pin
step put 413 pins on the west edge, 269 on the east and 121 on the north, each in ``jfe``'s order, and the pin-order
check passed on the floorplan and on the placement:

::

   pins: 413 pins on the west edge, offsets scaled by 0.9181
   pins: 269 pins on the east edge, offsets scaled by 0.9181
   pins: 121 pins on the north edge, offsets scaled by 0.9146
   scan: chain  0:  460 flops (402 on clk_reg) ... chain 15:  459 flops (0 on clk_reg)
   slvt place: 0 SLVT before, 0 after the swap, 0 kept (0.0% of 30481 cells), worst setup 132.2 ps

After the tree's repair 173 cells were swapped to SLVT and the swap back returned every one; the repair on global routes needed none. Global routing
ended with 6 gcell edges over their adjusted capacity, all with free tracks, and detailed routing with no
violation.

.. image:: jfe_slots6_place.png

Timing at sign-off
------------------

Every timing check that ran passed. The goals check failed only because the bench did not run in this subset and
gave no cycle figures.

::

   PASS  placement    4 of 4 items passed, 10 s
   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  electrical   13 of 13 items passed, 246 s
   PASS  corners      14 of 14 items passed, 246 s
   PASS  slack        36 of 36 items passed, 247 s
   PASS  clocks       16 of 16 items passed, 503 s
   PASS  sdc          21 of 21 items passed, 504 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, TT, FF (func)
     - +167.4, +296.4, +358.4 ps
   * - hold at SS, TT, FF (func and shift)
     - +28.6, +15.2, +6.4 ps
   * - clock latency, skew, port register skew
     - 234.2, 42.2, 24.4 ps
   * - insertion at SS, scaled rules (own check)
     - 202.8 to 277.0 ps over 6,966 registers and macros

Hold at FF is positive but 3.6 ps short of the project's bar of 10 ps. Of 39 ends below 12 ps, 29 are the fill's
beat register behind ``fill_tdata``, 6 the ingest's held update behind ``upd_data`` and 3 scan links:

::

   u_fill.beat[39]/D    from fill_tdata[39]   6.4 (MET)
   u_fill.beat[140]/D   from fill_tdata[140]  6.5 (MET)

The input delay counts from the register that sign-off takes for the mean arrival (``u_journal.header_word[9]``,
127.5 ps at FF), while the beat register sits behind the fill's clock gate at 150.9 ps, so these ends have 23 ps
of clock skew against them. The flow repaired hold to 14 ps before detailed routing, on estimated wires and with
both corners loaded; on the router's own extraction of the routed layout, timed at FF alone, the worst of them
reads 12.1 ps. The cause and the fix are in slots6-2.

The own checks that do not need the bench passed on this layout: insertion, SLVT (0 of 36,872 cells), outline
(51.97%), four-state simulation, scan shift, banned cells and the list, layer capacitance, pin order on the routed
DEF and its swapped-pair fault, and the macro count with its eight-slot fault.
