eco2-1: the early-completion correction as a functional ECO on jfe_eco
=====================================================================

``make eco2 THREADS=8`` ran on commit 7a44776 in the project's folder, on the routed database of ``jfe_eco`` built
by release 1.1's flow, with the RTL patch of commit ca74770. The whole stage, synthesis and the proof included,
took 1 minute 43 seconds. The whole sign-off of ``jfe_eco2`` then ran with 8 jobs and ``--record`` (21.5
minutes), followed by ``make check-eco2-own``.

::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 87 changes
           note: clock_tree: frozen.except allows 16 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jfe_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

   BANNED PASS, BANNED LIST PASS, MACROS PASS
   INSERTION PASS    registers 211.8 to 284.1 ps, macros 223.4 to 276.9 ps (scaled rules)
   SLVT PASS         0.0% of 44,900 cells
   OUTLINE PASS, SCAN SHIFT PASS (16 chains), XPROP PASS, LAYER CAP PASS
   EXCEPT PASS       87 removed cells, 16 added registers
   PATCH HOLD PASS   1,489 endpoints, worst 13.8 ps at FF

Patch
-----

Synthesis of the patched RTL at 800 MHz with the kit's banned cells barred gave 31,413 cells. Against the
netlist of ``jfe_eco``, 96 registers of ``u_scoreboard`` have a new next state (``head``, ``head_select``,
``occupancy``, ``retired``, ``ret_count``, ``ret_valid``, ``ret_error``, ``window_done``, ``window_failed``,
``ckpt_done`` and ``ckpt_error``) and 16 are new (``sent_q``, ``sent_span``, ``window_sent``, ``ckpt_unsent``,
``ckpt_ahead``, ``ckpt_hold`` and ``ckpt_hold_error``). No register outside the scoreboard changed. The copy reused
82 nets of the database that compute a function of the new cones, four of them through a new inverter, and moved
the loads of 13 nets onto their new function, which gives 93 of the changed registers their new data without a
new decoder. Each match of a net was proved with an SMT solver. The patched netlist was proved equal to the
synthesis of the patched RTL (EQUIVALENT, scan enable held at 0) before the layout stage read the patch.

.. list-table:: Instances changed
   :header-rows: 1

   * - class
     - instances
     - source
   * - added logic cells
     - 205
     - ``build/eco2/changes.csv``
   * - added registers (``SDFHx1``)
     - 16
     - ``build/eco2/changes.csv``
   * - hold buffers at the patch's endpoints
     - 3
     - ``build/eco2/changes.csv``
   * - removed cells (the old cones)
     - 87
     - ``build/eco2/changes.csv``
   * - resized, moved
     - 0, 0
     - sign-off ``frozen``
   * - nets routed again
     - 356 by the stage (350 with the patch, 6 with the hold buffers), 460 counted by sign-off
     - ``build/eco2/rerouted_nets.txt``, sign-off ``frozen``

Sign-off counts 224 cells added and 87 removed, 311 in all (goal ``eco_cells_changed``). It counts 104 more
rerouted nets than the stage changed: the router also moved neighbouring wires of untouched nets, which the
routed DEF shows as new wiring. No start cell moved.

Layout
------

The new cells were placed with every start cell locked, at most 3.6 um from the centre of their connections.
The 16 flops went on the ungated ``clk_core`` leaves 67, 68, 79 and 80, which also carry 161 existing sinks. The
stage chose each leaf by the hold margin of its sinks. ``sent_q`` samples ``flush_tready``, so it went on leaf 80,
at an arrival of 145.5 ps at FF against 145.4 ps for the mean of the other ``flush_tready`` registers. Each new
flop was stitched into a ``clk_core`` stretch of its nearest chain, at most 56 um of wire for one flop, and the
chains hold 513 to 519 elements, the spread of the start. The arrivals of the existing sinks on the four leaves
moved by +1.3 to +3.9 ps at SS and +0.2 to +2.6 ps at FF. The router reported no violation and no antenna after
each route.

Timing
------

.. list-table:: Sign-off figures before and after (ps)
   :header-rows: 1

   * - figure
     - ``jfe_eco`` (eco-2)
     - ``jfe_eco2``
   * - setup at SS, func
     - +186.2
     - +183.6
   * - hold at FF, both modes
     - +3.7
     - +3.7, the same end (journal buffer ``wd_in[114]``)
   * - hold at TT and SS
     - +16.4, +32.9
     - +16.5, +32.9
   * - port register skew, clock skew
     - 27.4, 39.1
     - 27.4, 39.1
   * - insertion delay at SS, scaled rules
     - 211.8 to 284.0
     - 211.8 to 284.1
   * - worst hold of the patch's 1,489 endpoints at FF
     - 17.0 (own extraction)
     - 13.8 (sign-off's parasitics)

The patch's worst setup path at SS runs from ``u_scoreboard.window_sent[0]`` through six new gates and the
existing head decoder to ``u_scoreboard.head_select[21]``, with +323.7 ps. Its worst hold path at FF on a D pin
runs from ``flush_tready`` through the port buffer, a new ``AND3x1`` and one of the three hold buffers to
``sent_q``, with +15.4 ps. Before the hold buffers the stage read 3.7 ps there. The worst patch endpoint of all is
the scan input of ``ckpt_hold_error`` at +13.8 ps. Both paths were timed in OpenSTA with sign-off's netlist,
parasitics and effective constraints of ``jfe_eco2``, and the hold figure of every endpoint by ``make
check-patch-hold``.

The overall hold at FF equals that of ``jfe_eco`` and stays below the 10 ps of the project's own bar, on an end
that the patch does not touch. The stage does not repair it, because repair away from the patch's endpoints would
move cells that the ``[frozen]`` table keeps (review row F6).

Not run
-------

The hand-off views and the release were not part of this run. An earlier sign-off of the stage's first patch, in
which matches of nets on random patterns alone had paired some nets with the wrong function, failed ``equiv``
on 71 registers. Every match is therefore proved, and the whole patched netlist is proved before the layout.

.. image:: jfe_eco2_route.png
   :width: 600
   :alt: routed layout of jfe_eco2
