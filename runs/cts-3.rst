cts-3: where the insertion delay goes, and a trunk of our own
==============================================================

The tree of signoff-4 was rebuilt on the same commit and reproduced its figures exactly: 243.8 to 322.4 ps to
the registers and 250.9 to 310.2 ps to the macros at SS (``make check-insertion`` on the final layout). The
clock path of the latest and of the earliest register was read from the routed layout at SS with the
functional constraints, the latest with late derates and the earliest with early ones, as the insertion check
takes them. Each row is a cell with the wire that follows it. The first row is the ports' driving cell of the
constraints, which charges the wire from the pin to the root.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - level
     - latest cell (ps)
     - latest wire (ps)
     - earliest cell (ps)
     - earliest wire (ps)
     - cell
   * - ``clk_core`` pin to root
     - 23.9
     - 0.0
     - 21.1
     - 0.0
     - BUFx4 (driver)
   * - root
     - 45.8
     - 9.4
     - 41.0
     - 9.0
     - BUFx12
   * - level 2
     - 42.9
     - 4.5
     - 31.0
     - 0.2
     - BUFx12
   * - level 3
     -
     -
     - 26.2
     - 1.5
     - BUFx12
   * - leaf of the free tree
     - 33.4
     - 2.0
     - 27.7
     - 0.9
     - BUFx12
   * - clock gate
     - 32.1
     - 1.8
     - 19.1
     - 0.4
     - ICGx2
   * - root below the gate
     - 43.9
     - 13.0
     - 30.0
     - 2.5
     - BUFx12
   * - level 2 below the gate
     - 37.6
     - 0.8
     -
     -
     - BUFx12
   * - leaf below the gate
     - 30.1
     - 1.3
     - 32.7
     - 0.5
     - BUFx12
   * - total
     - 289.7
     - 32.8
     - 228.8
     - 15.0
     -

The latest register is ``u_journal.g_buffer[1].captured[100]`` (322.4 ps) and the earliest
``u_flush.low_word[123]`` (243.8 ps). Cells give 90% of the delay and wires 10%, so the insertion delay is
set by the number of levels, not by the distance from the pin. Both ends lie behind clock gates: 5,128 of the
7,830 registers are behind 26 ``ICGx2`` gates, and the latest ones sit three buffer levels below theirs. The
journal buffer's gate stood 53 um from the middle of its 128 registers, which are spread over 100 um of the
row, and its ``ICGx2`` gave the root below it a 40 ps edge. Placement left four gates more than 50 um from
their registers.

Trunk and taps
--------------

The plan's tree was then built by script: a ``BUFx24`` root under the pin, one trunk net kept to M6 and M7
with a non-default rule, and ten ``BUFx16f`` taps, one above each channel on a bar 4 um above the macro
row and one in the north strip above it. Every register and clock gate went to its nearest tap, the tree
builder made the local trees with ``-clk_nets``, and each SRAM was hung on the bar tap of its own channel
through a ``BUFx12``. Three tries were judged after the tree and its repair (insertion from the project's
check on placement estimates with clock wires as M5, the flow's hold buffers at the tree stage).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - try
     - registers (ps)
     - macros (ps)
     - hold buffers
     - what limited it
   * - present tree (for reference)
     - 275.7 to 359.9
     - 284.4 to 359.2
     - 3,253
     -
   * - taps and gated nets in one call
     - not measured
     - not measured
     - 8,639
     - gated trees not balanced, registers 245 ps apart
   * - gated trees built first
     - 213.8 to 407.1
     - 159.1 to 231.3
     - 4,786
     - taps not balanced against each other
   * - gates moved and sized, taps padded
     - 288.5 to 367.3
     - 181.0 to 321.9
     - 3,324
     - trunk wire, two levels at each tap, pads

With the gated nets in the same call as the taps, the tree builder built each net's tree alone: the trees
behind the gates were not balanced against the free registers, as the tool notes warn. Building the gated
trees first let each tap's tree balance its gated registers, but the ten tap trees still differed by up to
130 ps, and the router's own pass that evens out a tree changed no cell. The third try therefore padded each
early tap with ``BUFx12`` stages (two to four) until every tap's latest register was within 10 ps of the
latest tap's. It also moved and sized the gates as cts-4 describes. The rule was double spacing in the first
two tries and 0.16 um width in the third, since the layers' width table allows no width between 0.032 and
0.16 um.

Routed, the third try gave 246.3 to 327.0 ps to the registers and 146.7 to 281.1 ps to the macros, worse
than the present tree. Its latest path shows why:

::

   clk_core_root/Y              BUFx24   30.5 ps, then 43.4 ps of trunk wire (slew 136 ps)
   clk_core_tap_bar_1_delay_1   BUFx12   47.8 ps   pads
   clk_core_tap_bar_1_delay_0   BUFx12   26.0 ps
   clk_core_tap_bar_1           BUFx16f  22.2 ps   tap
   clkbuf_0_..._tap_bar_1_net   BUFx12   26.1 ps   the tree builder's own root below the tap
   ...                                             leaf, gate, two levels below the gate
   u_rmw.write_old[42]/CLK                327.0 ps

One trunk net to ten taps carries about 450 um of wire, so its far taps see 43 ps of wire and a slow edge,
which the first pad then pays again. The tree builder adds a root of its own below every tap, so each tap
costs two levels, and the pads that even out the taps lift every register to the latest tap. The plan's
budget of 120 ps to the tap would need a trunk driven in stages, which adds levels of its own. The trunk was
dropped, and the design of cts-4 keeps the tree builder's single tree from the pin.

Not run for the trunk: sign-off timing, the port register skew and the hold at FF.
