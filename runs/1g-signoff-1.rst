1g-signoff-1: whole sign-off of the grade
=========================================

The grade's layout was built on commit d7f7b08 (``make final-1g THREADS=8``, the flow of 1g-route-1 as committed
in 642773a) and signed off with ``signoff run signoff/jfe_1g.toml -j 8 --record``, which wrote the grade's rows
of ``runs/signoff.csv``. The project's own checks then ran with ``make GRADE=1g -k`` and the grade's list of own
checks. The layout is the one that 1g-route-1 timed: the flow repeats exactly at eight threads, and the timing
figures are equal to the picosecond.

::

   PASS  frozen       4 of 4 items passed, 132 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  clocks       16 of 16 items passed, 645 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  mutants      2 of 2 items passed, 911 s
   SIGNOFF PASS jfe_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of ``jfe_1g`` (ps unless named)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func`` at 1.0 ns
     - +41.2
     - +132.2
     - +177.5
   * - setup, ``shift`` at 10 ns
     - +969.1
     - +1,053.5
     - +1,100.8
   * - hold, both modes
     - +28.1
     - +19.8
     - +10.9
   * - ``clk_core`` port register skew (bar 50)
     - 23.2
     - 17.5
     - 14.1
   * - ``clk_core`` mean arrival at the registers
     - 260.8
     - 192.1
     - 153.2
   * - ``clk_reg`` mean arrival at the registers
     - 91.0
     - 66.6
     - 52.7

The worst setup path at SS is the bound on ``rst_core_n`` to the first synchroniser stage. Among the port inputs
it is ``cpl_id[0]`` to ``u_scoreboard.cpl_near[6]`` (+57.5 ps), and between registers ``u_rmw.merge_select[1]``
to ``u_rmw.write_status[0]`` (+89.9 ps); 1g-route-1 lists the worst path of each group at SS and FF. The worst
hold at FF is the scan link into ``u_flush.gather_word[88]``, 0.9 ps above the project's bar of 10 ps.

The frozen check against the routed DEF of ``jfe`` found 0 changes in ports, pins, pin order and outline. Its
cell counts (4,323 added, 5,006 removed, 27,385 resized, 38,270 moved) compare two separate builds and mean
nothing for the drop-in.

Other figures: 42,620 placed cells from 31,317 after synthesis, 8,232 registers, 57.5% utilization of the core
of ``jfe``; static IR drop 1.63% on ``VDD`` and 1.69% on ``VSS``, worst at the descriptor file; 108.4 mW at TT in
the workload, 95.2 mW of it in the macros. Coverage is 99.8% of lines and 99.4% of branches, and the mutants
check catches 27 of 30 and 18 of 20, with the same five survivors as ``jfe`` (design review, section Surviving
mutants), since the RTL is the same. The SRAM views are typical only, so the IR drop, the power and every path
at a macro are estimates.

Own checks on the same layout, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - insertion at SS, scaled rules
     - registers 230.3 to 313.1 ps, macros 243.0 to 300.1 ps (cap 350, aim 300 missed by 13.1 ps at the flush
       gather registers)
   * - SLVT
     - 1 of 42,620 cells (the input buffer of ``rst_core_n``), no SLVT sequential cell
   * - outline
     - die and core equal to those of ``jfe``
   * - four-state, scan shift
     - no control output unknown after reset; 16 chains of 513 to 515 flops shifted through
   * - shadow check and its fault case
     - passes, and fails on the patched slot as it must
   * - banned cells
     - 0 of 202 banned masters in the netlist; the derived list matches the expected 202
   * - layer capacitance
     - the scaled rules raise each layer's capacitance as the ECO's do
