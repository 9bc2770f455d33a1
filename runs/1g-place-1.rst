1g-place-1: first placements of the 1.0 GHz grade
==================================================

The grade was synthesised from the frozen RTL through its own file list and placed at 1.0 GHz with
``make GRADE=1g place report-place THREADS=8``, in the outline of ``jfe`` with the pins of its routed layout, on
the updated kit (banned cells don't-use, scaled layer RC). Both runs were made on the build changes that were
then committed as 86e57e6 and a5dd212, before the commit. Run 2 has the constraints as committed. Synthesis
mapped to LVT, and every repair could choose SLVT cells freely. The stock flow gives the repair after
legalisation no setup margin, so it aimed at 0 ps. Timing is the flow's own at SS on wires estimated from the
placement, with ideal clocks.

The runs differ in the flow's constraint on ``scan_en``. Run 1 kept the functional 625 ps input delay, so the
enable's paths to every scan flop and clock gate had 340 ps. Both sign-off modes hold ``scan_en`` constant, so
neither times these paths, and run 2 gives them the whole period (``flow/jfe_1g_flow.sdc``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (``scan_en`` at 625 ps)
     - run 2 (``scan_en`` free)
   * - WNS / TNS at SS (ps)
     - -11.3 / -34.9
     - +30.0 / 0
   * - instances after placement
     - 43,368
     - 42,969
   * - area, cells, taps and macros (um2)
     - 21,274.4
     - 21,239.5
   * - SLVT after global placement
     - 1,655 (4.5%)
     - 716 (2.0%)
   * - SLVT after the placement repair of the design rules
     - 1,719 (4.7%)
     - 834 (2.3%)
   * - SLVT after detailed placement and setup repair
     - 1,960 (5.3%)
     - 985 (2.7%)

No cell was SLVT after the floorplan in either run, and no flop, latch or clock gate was SLVT at any stage.

Worst paths by group
--------------------

Slack at SS, from one report per group on each run's placed database. Stages count the cells of the path,
launch included. Paths into or out of a macro rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 38 10

   * - group
     - run 1
     - slack (ps)
     - run 2
     - slack (ps)
   * - register to register
     - ``u_rmw.merge_select[2]`` to ``u_rmw.write_status[1]``, 20 stages (cells 846 ps, wires 93 ps)
     - -11.3
     - ``u_rmw.merge_select[4]`` to ``u_rmw.write_enable``, 20 stages (783 ps, 80 ps)
     - +73.2
   * - input to register
     - ``fill_tvalid`` to ``u_fill.state[0]``, 9 stages (281 ps, 24 ps)
     - -3.3
     - ``cpl_id[0]`` to ``u_scoreboard.cpl_near[4]``, 15 stages (377 ps, 15 ps)
     - +30.0
   * - input to register, next
     - ``upd_valid`` to ``u_ingest.reserved[2]``, 7 stages
     - -1.8
     - ``fill_tvalid`` to ``u_fill.state[0]``, 11 stages
     - +31.0
   * - register to output
     - ``u_core_reset.rst`` to ``ack_valid``, 4 stages
     - +78.2
     - ``u_core_reset.rst`` to ``flush_tvalid``, 8 stages
     - +84.0
   * - into a macro (estimate)
     - ``u_fill.write_high`` to the macro of slot 1, 15 stages
     - +89.2
     - ``u_fill.write_high`` to the macro of slot 2, 18 stages
     - +170.2
   * - out of a macro (estimate)
     - descriptor file to ``u_scoreboard.busy_count[0][6]``, 13 stages
     - +245.3
     - the same path
     - +244.4

The worst paths are those that the specification's RTL changes name: the update outcome behind
``merge_select``, the completion window behind ``cpl_id``, the fill port and the update reservation. Cells take
nine tenths of their delay.

SLVT
----

In run 2, 825 of the 985 SLVT cells at placement lay on paths with at least 100 ps of slack, so the repairs had
used SLVT where LVT would have served. The swap back to LVT of ``flow/slvt_swap.tcl`` was then tried on run 2's
placed database alone, at a margin of 20 ps. It kept 47 SLVT cells and left the worst slack at +20.1 ps:

::

   slvt test: 985 SLVT before, 987 after the swap, 47 kept (0.1% of 36700 cells), worst setup 20.1 ps
   slvt test:   17 on paths to u_rmw.write_enable, 0.7 ps as LVT
   slvt test:    1 on paths to flush_tvalid, 8.2 ps as LVT
   slvt test:   14 on paths to u_scoreboard.cpl_near[*], 9.2 ps as LVT
   slvt test:    2 on paths to u_journal.sequence_plus[*], 11.8 ps as LVT
   slvt test:    8 on paths to u_fill.state[*], 12.6 ps as LVT
   slvt test:    2 on paths to u_rmw.write_status[*], 15.9 ps as LVT
   slvt test:    2 on paths to u_ingest.reserved[*], 18.8 ps as LVT
   slvt test:    1 on paths to u_rmw.write_save, 19.1 ps as LVT

This led to the flow of 1g-place-2, in which SLVT is don't-use in every step but a swap after each setup
repair.

The placed netlist of run 2 was proven equal to the RTL (``make GRADE=1g equiv``). A clock tree was built on run 2
(``make GRADE=1g cts report-cts``): +34.0 ps of setup and +31.6 ps of hold at SS after the tree's repair, and an
insertion delay of 243.9 to 326.0 ps to the registers and 255.3 to 318.7 ps to the macros on placement estimates
with clock wires as M5 (which layer values that check read was not recorded). Not recorded: the SLVT count after
that tree, the number of SLVT cells in run 1's ``scan_en`` tree, and the placement density overflow of both runs.
Hold before the tree means little and was not judged.
