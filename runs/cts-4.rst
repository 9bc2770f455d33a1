cts-4: clock gates at their registers, and 10 ps of hold at sign-off
=====================================================================

cts-3 showed that the insertion delay follows the number of levels, and that the latest registers sit three
buffer levels below their clock gate. The tree builder's single tree from the pin was kept, with its bound of
30 ps on skew, and the gates were given their own place and size before it runs
(``flow/cts_prepare.tcl``): each of the 26 gates is moved to the middle of its registers and sized from
``ICGx2`` to ``ICGx5``. The gate then drives the root of its tree beside it, and the tree builder needs one
level fewer below the larger gates. The SRAMs are hung on the tree as before.

The latest register of cts-3, ``u_journal.g_buffer[1].captured[100]``, now has two levels below its gate
and comes at 275.9 ps instead of 322.4 ps. The latest register of this tree is in the flush gather:

::

   clk_core (in)                 14.3 ps   driver of the constraints
   clkbuf_0_clk_core             39.2 + 13.8 wire
   clkbuf_2_2__f_clk_core        43.0 +  6.6
   clkbuf_leaf_5_clk_core        32.6 +  1.5
   u_flush.u_gather_gate/GCLK    29.2 +  2.1   ICGx5, at the middle of its registers
   clkbuf_0__09646_              38.8 + 12.2
   clkbuf_leaf_6__09646_         43.3 +  0.9
   u_flush.gather_word[73]/CLK  277.5 ps      cells 240.4, wires 37.1

Hold
----

The worst hold ends at FF in sign-off, with the margin of 5 ps, were scan links: a flop's QN wired straight to
the SI pin of the next flop in its chain, with the two clocked from leaves 15 to 21 ps apart, on the present
tree and on this one alike.

::

   Startpoint: g_slot[6].u_slot.bitmap[82]$_SDFFE_PP0P_         (clock 127.3 ps, QN 30.8 ps)
   Endpoint:   g_slot[6].u_slot.flush_following[5]$_SDFF_PP0_   (clock 146.1 ps, SI)
       0.0059   slack (MET)

The flow's repair pads every such link only up to its margin, and many ends then sit within 2 ps of the worst
one. Sign-off read the worst end 0.9 ps above the repair's margin of 5 ps, 1.8 ps below a margin of 12 and
2.4 ps below a margin of 14, so the margin was set to 14 ps. The first of these links that the margin leaves
closest is now ``u_flush.flush_tdata[164]`` to ``u_flush.low_word[19]`` (SI), at +11.6 ps.

Figures
-------

Insertion is from the project's check at SS: at the tree stage on placement estimates with clock wires as
M5, and routed on extracted wires. Setup and hold after the repair are the flow's at SS. Sign-off figures are
from ``signoff run signoff/jfe.toml --only timing`` on each routed layout, with the shift constraints that
time the lockup latch's crossing as a synchronous path. Hold buffers are counted in the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure
     - present tree, margin 5
     - gates moved, margin 5
     - gates moved, margin 12
     - gates moved, margin 14
   * - registers at the tree stage (ps)
     - 275.7 to 359.9
     - 233.0 to 320.3
     - same tree
     - same tree
   * - macros at the tree stage (ps)
     - 284.4 to 359.2
     - 246.1 to 310.3
     - same tree
     - same tree
   * - setup / hold after the tree's repair, SS (ps)
     - +105.1 / +22.3
     - +155.3 / +19.5
     - +155.3 / +26.1
     - +155.3 / +29.9
   * - registers, routed (ps)
     - 243.8 to 322.4
     - 208.7 to 277.5
     - 208.4 to 280.1
     - 207.4 to 277.4
   * - macros, routed (ps)
     - 250.9 to 310.2
     - 220.2 to 272.9
     - 219.4 to 272.9
     - 219.2 to 272.1
   * - hold buffers (tree stage, final)
     - 3,253, 4,723
     - 2,950, 4,298
     - 4,057, 5,120
     - 5,290, 6,290
   * - sign-off setup, func SS (ps)
     - +142.3
     - +183.2
     - +186.4
     - +186.2
   * - sign-off hold FF / TT / SS, both modes (ps)
     - +5.3 / +11.3 / +22.5
     - +5.9 / +12.6 / +23.2
     - +10.2 / +19.1 / +31.6
     - +11.6 / +20.6 / +34.5
   * - port register skew (ps)
     - 32.8
     - 23.5
     - 24.0
     - 24.8
   * - clock skew, mean latency, slew (ps)
     - 41.2, 270.2, 28.8
     - 36.2, 235.0, 30.1
     - 39.0, 234.6, 29.6
     - 37.4, 233.7, 31.1

A margin of 15 ps was also routed: 7,287 hold buffers, not signed off. The port register skew was not
measured at the tree stage, only by sign-off on the routed layouts. The rebuilt flow with the margin of 14
ps gave the same DEF and netlist as the trial run. On it, ``make check-insertion`` gave 207.4 to 277.4 ps to
the registers and 219.2 to 272.1 ps to the macros, and sign-off's layout group (placement, grid, macros,
routing, power, IR) passed, with 0 router violations and 1.36% IR drop. The router's DRC is clean, and
sign-off's DRC and LVS were not run.

The latest register is 22.6 ps inside the plan's aim of 300 ps, which leaves 72.6 ps for the kit update's
extra capacitance. The 1,992 hold buffers that the larger margin added are ``BUFx2``, which the kit update
bans, so the ECO has that many more cells to swap. Every figure on a macro path rests on the typical-only
SRAM views and is an estimate.

Not run: the whole sign-off (equivalence, gate-level runs, crossings, DRC and LVS among it) on this layout.
The gates are ``ICGx5`` in the layout and ``ICGx2`` in the RTL, so the equivalence check is the first to
rerun.
