1g-place-2: SLVT only where LVT cannot meet
===========================================

In 1g-place-1 the repairs chose SLVT cells freely, and most of them sat on paths with ample slack. The grade's
flow was changed so that SLVT is used only on paths that miss without it:

- Every SLVT cell is don't-use in every step of the stock flow (``SLVT_CELLS`` joins the don't-use list that
  the tool include gives the grade). Timing-driven placement, the design-rule repair, the clock tree, the hold
  repairs and the setup repairs therefore use LVT alone.
- After each setup repair (the repair after legalisation, the repair after the tree, the repair on global
  routes) ``flow/slvt_swap.tcl`` lifts the bar for itself and runs a setup repair that may only swap cells to
  another Vt, with the setup margin of 20 ps. It then tries every SLVT cell as its LVT twin, the cells with the
  most slack first, keeps the twin where no path through the cell falls below the margin, and bars SLVT again.
- The same script writes ``reports/.../slvt_STAGE.rpt``: each kept cell with its slack and its slack as LVT,
  and the end of the worst path through it, grouped by register.
- The repair after legalisation aims at the same 20 ps margin as the later ones. The stock flow gives it none,
  which would judge SLVT at placement against a different bar.

The runs were made on uncommitted changes on top of a5dd212 with ``make GRADE=1g final report-place report-cts
report-route report-vt THREADS=8``, on the same synthesised netlist as 1g-place-1. The first try lost the
input buffer of ``cpl_id[3]`` during placement, and sign-off's check of port buffers failed on the routed layout
(1g-route-1). The grade's floorplan hook now sources the router's own
setting that keeps every port's buffer (``tools/pnr_settings.tcl``), and in the second try sign-off found a
buffer on every port.

.. list-table::
   :header-rows: 1

   * - figure at placement
     - 1g-place-1 run 2
     - first try
     - second try (port buffers kept)
   * - WNS / TNS at SS (ps)
     - +30.0 / 0
     - +68.7 / 0
     - +61.8 / 0
   * - worst slack before the setup repair (ps)
     - not recorded
     - -279.4 (77 ends)
     - -214.2 (53 ends)
   * - SLVT after the repair and the swap back
     - 985
     - 0
     - 0
   * - instances
     - 42,969
     - 42,854
     - 42,690
   * - area, cells, taps and macros (um2)
     - 21,239.5
     - 21,216.0
     - 21,194.5
   * - global placement density overflow
     - not recorded
     - not recorded
     - 0.098

With LVT alone the repair after legalisation met the margin on every path, so the swap to SLVT changed no
cell:

::

   slvt place: 0 SLVT before, 0 after the swap, 0 kept (0.0% of 36415 cells), worst setup 61.8 ps

Worst paths by group at placement (second try, ideal clocks, paths at macros are estimates):

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - group
     - path
     - slack (ps)
   * - register to register
     - ``u_flush.packet_count[1]`` to ``u_flush.gather_word[15]``, 19 stages (cells 741 ps, wires 85 ps)
     - +115.5
   * - input to register
     - ``fill_tvalid`` to ``u_fill.state[1]``, 7 stages (207 ps, 46 ps)
     - +61.8
   * - register to output
     - ``u_ingest.upd_ready`` to ``upd_ready``, 5 stages
     - +111.0
   * - into a macro (estimate)
     - ``u_rmw.write_enable`` to the macro of slot 4, 13 stages
     - +141.1
   * - out of a macro (estimate)
     - descriptor file to ``u_scoreboard.busy_count[0][6]``, 13 stages
     - +243.0

Every stage of placement ended without an SLVT cell (``make GRADE=1g report-vt``): 0 of 31,419 cells after the
floorplan, 36,137 after global placement, 36,296 after the design-rule repair and 36,503 after the setup repair.
The placed netlist was proven equal to the RTL (``make GRADE=1g equiv``), which matters here because the repair
rebuilt 397 cones of logic. The pin check passed after the floorplan and after placement.

The swap back judges a cell by the slack of the paths through it alone. A cell kept as SLVT at one stage is
tried again at every later stage, but a path that a later LVT repair could have sped up in another way keeps
its SLVT cell if the swap back alone would leave it short.
