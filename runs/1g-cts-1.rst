1g-cts-1: the grade's clock tree with the scaled wire values
=============================================================

The tree was built on the placement of 1g-place-2 (second try) in the same run, on uncommitted changes on top
of a5dd212. It is the tree of ``jfe``: the router's own tree from the ``clk_core`` pin with ``BUFx12`` buffers,
clock wires on M5 and up, the skew bounded at 30 ps, the clock gates moved to the middle of their registers and
sized to ``ICGx5`` before it, and the SRAM clock pins hung on the register tree after it. The grade's hook after
the tree runs jfe's repair (setup and hold, LVT alone), then the swap to SLVT and back, and repairs hold again
only if the swap left it under the margin. The swap's own repair padded the two hold ends that had fallen
under the margin (two hold buffers), so that last repair was not needed.

::

   [INFO CTS-0901]  Latency 262.0 - 290.5 ps, skew 28.5 ps, largest slew at a register 39.5 ps, wire 13635 um
   [WARNING CTS-0927] clk_core reaches a clock gate or divider 152.2 ps before its last register.
   [INFO RSZ-0040] Inserted 176 buffers.
   [INFO RSZ-0032] Inserted 4801 hold buffers.
   slvt cts: 0 SLVT before, 273 after the swap, 0 kept (0.0% of 41460 cells), worst setup 24.5 ps

The repair in the hook of ``jfe`` ended at +24.4 ps of setup on ``u_core_reset.first_stage`` and +14.0 ps of
hold, with the hold buffers adding 2.1% of area. The swap to SLVT touched 273 cells, and the swap back returned
every one of them to LVT, so the tree stage ends with no SLVT cell (0 of 41,548 in the own count).

Insertion delay
---------------

From the project's insertion check at SS with the scaled layer RC: at the tree stage on placement estimates
with clock wires as M5, and on the routed layout extracted with the scaled rules (1g-route-1). The first try of
1g-place-2, without the router's setting that keeps the port buffers, built its tree on its own placement.

.. list-table::
   :header-rows: 1

   * - sinks
     - first try, tree stage
     - first try, routed
     - second try, tree stage
     - second try, routed
   * - registers (ps)
     - 245.2 to 335.8
     - 219.8 to 307.5
     - 262.2 to 341.0
     - 230.3 to 313.1
   * - macros (ps)
     - 253.1 to 315.2
     - 230.0 to 291.1
     - 274.0 to 350.4
     - 243.0 to 300.1
   * - clock gates (ps)
     - 131.4 to 206.8
     - 109.9 to 192.1
     - 145.8 to 243.3
     - 123.4 to 207.7

At the tree stage the estimate put the two clock pins of the descriptor file 0.4 ps over the 350 ps cap
(350.4 ps at ``wclk``, 350.3 ps at ``rclk``). The routed layout, which sign-off judges, has every sink under the
cap, the descriptor file at most 300.1 ps and the latest registers 13.1 ps over the 300 ps aim. On the tree of
``jfe`` the scaled rules gave 211.8 to 284.0 ps (eco-2).

The latest sinks are again the flush gather registers. Their clock path on the routed layout at SS, with late
derates and sign-off's parasitics:

::

   clk_core (in)                          22.4 ps   driver of the constraints and the pin's wire
   clkbuf_0_clk_core          BUFx12      46.7
   clkbuf_leaf_0_clk_core     BUFx12      62.7      fanout 9, 31.7 fF
   clkbuf_leaf_11_clk_core    BUFx12      44.4      fanout 1, the gather gate alone
   u_flush.u_gather_gate      ICGx5       32.5
   clkbuf_0__09646_           BUFx12      44.3      fanout 7
   clkbuf_leaf_6__09646_      BUFx12      58.4      fanout 25
   u_flush.gather_word[42]/CLK           313.1 ps

Each row is a cell with the wire before it. One level, ``clkbuf_leaf_11_clk_core``, drives only the gather
gate and costs 44 ps. The path has as many levels as the latest path of ``jfe`` in cts-4, and the latest sink is
29 ps later than that of ``jfe`` with the same scaled rules. That level is the first candidate for
the aim. Nothing was changed for it here, because the cap is met.

Timing after the tree
---------------------

Flow's figures at SS on placement estimates with propagated clocks (``make GRADE=1g report-cts``): setup
+21.7 ps, hold +31.2 ps, 47,735 instances, 21,715.2 um2 of cells, taps and macros. Worst paths by group, paths
at macros being estimates:

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - group
     - path
     - slack (ps)
   * - register to register
     - ``u_rmw.merge_select[3]`` to ``u_rmw.write_status[0]``, 17 stages
     - +76.4
   * - input to register
     - ``rst_core_n`` to ``u_core_reset.first_stage`` (bounded by a maximum delay of 1,000 ps)
     - +21.7
   * - input to register, in a port budget
     - ``fill_tlast`` to ``u_fill.state[1]``, 8 stages
     - +32.8
   * - register to output
     - ``u_scoreboard.tail[6]`` to ``scan_out[13]``, 4 stages
     - +86.7
   * - into a macro (estimate)
     - ``u_rmw.write_valid`` to the macro of slot 4, 13 stages
     - +170.4
   * - out of a macro (estimate)
     - descriptor file to ``u_scoreboard.busy_count[0][6]``, 13 stages
     - +190.9

For comparison, the tree of 1g-place-1 run 2, where SLVT was free, gave +34.0 ps of setup and +31.6 ps of hold
at this stage. Not judged at this stage: hold at FF on its own (the repair's 14.0 ps covers both corners), the
port register skew, and sign-off timing, which follow on the routed layout in 1g-route-1.
