1g-signoff-2: the grade rebuilt with the early-completion correction
====================================================================

``design_1g.json`` names the patched RTL and testbench from commit 334f702 on, and the grade was rebuilt from
synthesis to GDS by its own flow (``make GRADE=1g final THREADS=8``, about 2.5 minutes) and signed off with
``signoff run signoff/jfe_1g.toml -j 8 --record``, which renewed the grade's rows of ``runs/signoff.csv``. The
grade's own checks then ran with ``make GRADE=1g -k`` and its list of own checks. A trial of the same build on an
earlier draft of the RTL patch, timed at sign-off's ``slack`` and ``clocks`` checks alone, gave the same setup and
hold figures to the picosecond.

::

   PASS  frozen       7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jfe_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of ``jfe_1g`` (ps unless named), release 1.1 (1g-signoff-1) and now
   :header-rows: 1

   * - figure
     - 1g-signoff-1
     - 1g-signoff-2
   * - setup at SS, ``func`` at 1.0 ns (TT, FF)
     - +41.2 (+132.2, +177.5)
     - +50.3 (+127.3, +166.3)
   * - setup at SS, ``shift``
     - +969.1
     - +934.0
   * - hold at FF, both modes (TT, SS)
     - +10.9 (+19.8, +28.1)
     - +11.6 (+19.0, +30.8)
   * - ``clk_core`` port register skew at SS (bar 50)
     - 23.2
     - 46.0
   * - ``clk_core`` mean arrival at SS, TT, FF
     - 260.8, 192.1, 153.2
     - 241.9, 179.4, 144.0
   * - ``clk_reg`` mean arrival at SS, TT, FF
     - 91.0, 66.6, 52.7
     - 96.8, 70.7, 56.1
   * - cells after synthesis, placed
     - 31,317, 42,620
     - 31,524, 43,911
   * - static IR drop, ``VDD`` and ``VSS`` (estimate)
     - 1.63%, 1.69%
     - 1.63%, 1.69%
   * - power at TT, workload (estimate)
     - 108.4 mW
     - 109.2 mW

The worst setup path at SS is again the bound on ``rst_core_n`` to the first synchroniser stage. The worst hold
at FF ends at ``u_epoch.checkpoint_epoch[8]``, 1.6 ps above the project's bar of 10 ps, so the hold round on
extracted wires that run eco-3 tested was not needed and is not in the flow. The corrected scoreboard adds 16
registers and an AND gate a slot to the retire scan; none of the paths in sign-off's setup report at SS passes
through them.

The port register skew doubled against release 1.1's build, to 46.0 ps at SS against sign-off's bar of 50 ps:
the capture registers of journal buffer 1 (``u_journal.g_buffer[1].captured``), which take a west port, are
clocked at 287.9 ps against a mean of 241.9 ps. The netlist of the patched RTL placed differently from release
1.1's. It passes, with 4 ps to spare.

The frozen check against the routed DEF of ``jfe`` found 0 changes in ports, pins, pin order and outline. Its
cell counts compare two separate builds and mean nothing for the drop-in. Coverage is 99.8% of lines and 99.4%
of branches, and the mutants check catches 27 of 30 and 18 of 20, with the five survivors of ``jfe`` (design
review, section Surviving mutants). The bench is the patched one, so the early-completion case and ``shadowfill``
ran on the grade's RTL and, in ``gatesim``, on both of its netlists.

Own checks on the same layout, all passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - insertion at SS, scaled rules
     - registers 211.4 to 310.8 ps, macros 222.9 to 282.6 ps (cap 350, aim 300 missed by 10.8 ps at the capture
       registers of journal buffer 1)
   * - SLVT
     - 0 of 43,911 cells
   * - outline, four-state, shadow check and its fault case, banned cells and the list, layer capacitance
     - pass
   * - scan shift
     - 16 chains of 515 to 518 flops, each shifted through

.. image:: jfe_1g_route.png
   :width: 600
   :alt: routed layout of the rebuilt jfe_1g
