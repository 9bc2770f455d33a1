signoff-4: SIGNOFF PASS on the frozen RTL
=========================================

The flow was run on commit 568776a, the RTL freeze: the RTL of 4c93f26 at SLOTS 8, the outline now given to
the flow as fixed die and core areas, and the testbench with the cases of review rows L1 to L5. The whole
sign-off ran with 7 jobs and ``--record`` (about 17 minutes) and wrote ``runs/signoff.csv``. The project's
own checks were run after it with ``make -k check-own``.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   INSERTION PASS   registers 243.8 to 322.4 ps, macros 250.9 to 310.2 ps, skew 43.3 ps
   SLVT PASS (0.0% of 42143 cells)
   OUTLINE PASS     core 246.834 x 153.900 um, 1.6039
   XPROP PASS
   SCAN SHIFT PASS  16 chains of 513 to 518 flops

The fixed outline reproduced the layout of signoff-3 exactly, so every layout figure is the same: setup
+0.142 ns at SS, hold +0.005 ns at FF, IR drop 1.36%, 86.4 mW at TT. The mutants check now passes with 27 of
30 caught over all modules and 17 of 20 in control logic, after the testbench's new cases.

Every figure that a macro path or macro power sets rests on the typical-only SRAM views and is an estimate.
The latest clock sinks, in the second journal buffer's capture register, stay 22 ps above the plan's 300 ps
aim for the insertion delay; the limit is 350 ps.

After this run the testbench gained the six cases of the Murphi models (commit 2f819c6). The lock, design,
bench, gate-level, coverage and mutants checks were run again on that commit and all passed: 12 runs, 24
gate-level runs on the synthesized and final netlists, 99.8% of lines and 99.4% of branches, and 27 of 30 and
17 of 20 mutants. The layout and the recorded figures are unchanged by it.
