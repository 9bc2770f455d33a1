eco-2: the kit-update ECO on the layout with the new clock tree
===============================================================

The ECO stage ran on the frozen layout of signoff-5 (commit 288c4f6's flow, at 8 threads), which has the new
clock tree and the hold margin of 14 ps. The stage and its inputs are those of eco-1. The whole sign-off of
``jfe_eco`` then ran with 8 jobs and ``--record`` (about 15 minutes), followed by ``make check-eco-own`` and
``make check-eco-rc``.

::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jfe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   BANNED PASS       0 banned instances in build/eco/jfe.v
   BANNED LIST PASS  202 cells, 202 expected
   MACROS PASS       13 macros, names, places and orientations as frozen
   INSERTION PASS    registers 211.8 to 284.0 ps, macros 223.3 to 277.0 ps, skew 42.1 ps (scaled rules)
   SLVT PASS         0.0% of 44,763 cells
   OUTLINE PASS, SCAN SHIFT PASS, XPROP PASS

Changes
-------

The new frozen layout holds more banned cells than the old one, because its hold buffers, of which there are
1,567 more, are ``BUFx2``. ``build/eco/changes.csv`` lists 14,854 changed instances:

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - masters
   * - banned swap
     - 13,359
     - ``INVxp33`` to ``INVx2`` 5,406, ``BUFx2`` to ``BUFx3`` 5,230 (to ``BUFx4`` 335), ``INVx1`` to ``INVx2``
       1,113, ``HB1xp67`` to ``BUFx3`` 727 (to ``BUFx4`` 51), ``INVxp67`` to ``INVx2`` 487, ``HB2xp67`` to
       ``BUFx3`` 8
   * - remap
     - 70
     - 35 complex gates, each replaced by two cells
   * - repair buffer
     - 1,425
     - ``BUFx3`` 1,373, ``BUFx4`` 52, all hold buffers
   * - resize, removal
     - 0
     -

Sign-off's ``frozen`` check found no change to the ports, pins, pin order, outline or clock tree, and counted
``cells_added`` 1,460, ``cells_removed`` 0, ``cells_resized`` 13,394, ``cells_moved`` 7,550 and
``nets_rerouted`` 23,967.

Timing
------

The stage's own timing (``build/eco/timing_rounds.txt``), worst slack in ps with the flow's merged
constraints:

::

   frozen, kit rules                   slow setup    147.6 hold    34.2  fast setup    339.7 hold    12.2
   frozen, scaled rules                slow setup    140.8 hold    34.6  fast setup    336.8 hold    12.6
   round 1, before repair              slow setup     63.9 hold    18.9  fast setup    336.4 hold     2.5
   round 1, routed, scaled rules       slow setup    138.9 hold    34.6  fast setup    335.5 hold     4.7

The scaled capacitance alone costs 6.8 ps of setup at SS. The swaps and remaps cost 77 ps before repair (where
the loss lies was not read), and repair and routing give it back. Sign-off's figures, frozen (signoff-5)
against the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - setup, func, SS / FF
     - +186.2 / +382.2 ps
     - +186.2 / +381.3 ps
   * - setup, shift, SS / FF
     - +1030.4 / +1140.6 ps
     - +1041.4 / +1142.4 ps
   * - hold, both modes, SS / TT / FF
     - +34.5 / +20.6 / +11.6 ps
     - +32.9 / +16.4 / +3.7 ps
   * - clock skew, port register skew
     - 37.4 ps, 24.8 ps
     - 39.1 ps, 27.4 ps
   * - insertion delay at SS (project's check)
     - 207.4 to 277.4 ps
     - 211.8 to 284.0 ps (scaled rules)
   * - power at TT, IR drop
     - 86.4 mW, 1.36%
     - 87.0 mW, 1.36%

Hold at FF falls from +11.6 to +3.7 ps. The hold buffers that became ``BUFx3`` lost part of their delay, and
the ECO's repair pads to the frozen run's margin on its own timing, which reads 4.7 ps at FF where sign-off
reads 3.7. Every check passes, but the ECO does not keep the frozen design's 10 ps of hold margin.

The extracted capacitance of each layer with and without the scaled rules is shown in eco-1;
``make check-eco-rc`` repeated that comparison on this layout's frozen start and passed.

Every figure that a macro path or macro power sets rests on the typical-only SRAM views and is an estimate.
