signoff-5: the new clock tree, the scan crossing timed in shift, and 10 ps of hold
=================================================================================

The flow was run on commit 288c4f6 at 8 threads: the frozen RTL, the clock gates moved and resized before the
tree (cts-4), ``HOLD_SLACK_MARGIN`` 14, and the shift constraints that time the scan crossing through the
lockup latch as a synchronous path. The whole sign-off of ``jfe`` ran with 8 jobs and ``--record`` (about
15 minutes), then the project's own checks. The ECO's run on the same layout is eco-2.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   INSERTION PASS        registers 207.4 to 277.4 ps, macros 219.2 to 272.1 ps, skew 40.2 ps
   SLVT PASS             0.0% of 43,303 cells
   OUTLINE PASS, XPROP PASS, SCAN SHIFT PASS
   SHADOW RELEASE PASS

The ``faults`` check now runs the project's one planted fault, the shadow release without its wait for the
pre-image saves (review row L5), and the bench fails on it.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (router's tree)
     - signoff-5 (gates moved and sized)
   * - insertion at SS, registers
     - 243.8 to 322.4 ps
     - 207.4 to 277.4 ps
   * - insertion at SS, macros
     - 250.9 to 310.2 ps
     - 219.2 to 272.1 ps
   * - clock skew (sign-off)
     - not recorded
     - 37.4 ps
   * - port register skew
     - 32.8 ps
     - 24.8 ps
   * - mean ``clk_core`` arrival at SS
     - not recorded
     - 233.7 ps

The latest registers are now in the flush gather, 23 ps inside the 300 ps aim. The trunk that the plan draws
was built and is slower (cts-3).

Scan crossing in shift
----------------------

The chain that passes from ``clk_reg`` flops to ``clk_core`` flops does so once, through ``scan_lockup_0``.
``make report-lockup`` times it on this run's extracted parasitics with the shift constraints:

::

   lockup SS scan_lockup_0 setup slack 5012.6 ps
   lockup SS scan_lockup_0 hold slack 4866.5 ps
   lockup FF scan_lockup_0 setup slack 4993.3 ps
   lockup FF scan_lockup_0 hold slack 4915.7 ps

The latch opens when ``clk_reg`` falls, so both checks have about half the shift period. On the signoff-4
layout it was the only path between the clocks left without an exception in shift (not repeated here). The report fails on a netlist without the latch (the
synthesized netlist was tried once: "no lockup latch in the netlist").

Hold
----

.. list-table::
   :header-rows: 1

   * - worst hold slack, both modes
     - SS
     - TT
     - FF
   * - signoff-4 (margin 5 ps)
     - +22.5 ps
     - +11.3 ps
     - +5.3 ps
   * - signoff-5 (margin 14 ps)
     - +34.5 ps
     - +20.6 ps
     - +11.6 ps

The worst ends at FF are scan links from one flop's QN straight to the next flop's SI. Setup at SS is
+186.2 ps in func and +1030.4 ps in shift. Power at TT is 86.4 mW and IR drop 1.36% (the macros' share of
both is an estimate, since their views are typical only).
