lp-1: leakage recovery jfe_lp on the functional ECO's routed database
=====================================================================

The stage ran on a copy of the routed database of ``jfe_eco2`` (``make lp THREADS=8``, 3 minutes). The result
was signed off with ``signoff run signoff/jfe_lp.toml -j 8 --record`` (20 minutes), and its own checks were run
with ``make check-lp-own THREADS=8``, with ``jfe_eco2``'s power and clocks from ``signoff run
signoff/jfe_eco2.toml --only clocks,power``. Later changes to the stage's scripts (the refusal order, the banned
list read by name, and the capturing cell of a hold path taken from the path's end) gave a byte-identical DEF and
the same swaps. The figures below are from the stage as committed.

::

   SIGNOFF PASS jfe_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: cells_added=0 cells_removed=0 cells_resized=43092 cells_moved=0 nets_rerouted=0

Passes
------

The stage's timing on its own extraction read +182.8 ps of setup at SS and +4.9 ps of hold at FF on the start,
where sign-off reads +183.6 and +3.7 ps. The first pass's hold step took the 13 cells on the paths of the three
ends below +11 ps at FF (clock tree cells and macros among them, which are not candidates), and 5 capture flops stayed LVT under the capture rule. The judge tried 43,238 of 43,383
candidates and kept 43,079. The timing of every mode and corner then found the worst setup at SS at +48.1 ps: the
swaps had slowed paths through the drivers of swapped cells, which the judge does not time. Undoing the 7 swapped
cells on those paths brought it to +52.0 ps. The second pass kept 20 more swaps and undid none, and the third
changed nothing.

::

   lp pass1: 13 cells in the hold step, 5 capturing flops near the hold bar kept, 43079 swaps kept, 7 undone, 43072 in all
   lp pass2: 0 cells in the hold step, 0 capturing flops near the hold bar kept, 20 swaps kept, 0 undone, 43092 in all
   lp pass3: 0 cells in the hold step, 0 capturing flops near the hold bar kept, 0 swaps kept, 0 undone, 43092 in all
   lp: 43092 swaps, 0 ends under a bar
   lp: 69384 physical cells take the flavour of their logic neighbours

Before and after
----------------

Leakage at TT is sign-off's power of the workload, and at SS and 100 C the project's own session at SS on the
extracted wires. The macros' leakage (1,675.7 uW, 128.9 uW each) comes from their typical-only views and is an
estimate, and so is every power figure.

.. list-table::
   :header-rows: 1

   * - figure
     - ``jfe_eco2``
     - ``jfe_lp``
   * - standard-cell leakage at TT
     - 66.1 uW
     - 9.0 uW (0.136)
   * - standard-cell leakage at SS and 100 C
     - 561.7 uW
     - 100.9 uW (0.180)
   * - leakage at TT, macros included (goal 1.7087 mW)
     - 1.7418 mW
     - 1.6847 mW
   * - total power at TT
     - 87.02 mW
     - 86.54 mW
   * - setup at SS, func and shift
     - +183.6 and +1,041.3 ps
     - +53.5 and +970.3 ps
   * - setup at TT and FF, func
     - +307 and +383 ps (stage's timing)
     - +266.1 and +348.5 ps
   * - hold at FF, func and shift
     - +3.7 and +3.7 ps
     - +14.4 and +14.4 ps
   * - hold at TT and SS
     - +16.4 and +32.9 ps
     - +31.6 and +52.3 ps
   * - insertion at SS, scaled rules
     - 211.8 to 284.1 ps
     - 211.6 to 283.9 ps
   * - clock skew, port register skew
     - 39.1, 27.4 ps
     - 39.1, 27.5 ps
   * - swaps: combinational, sequential, physical
     - none
     - 34,856, 8,236, 69,384
   * - narrowest run, LVT and RVT
     - 0.918 um, none
     - 0.216 um, 0.216 um

Worst paths
-----------

The worst setup path at SS runs from the completion port's ``cpl_id[0]`` to the scoreboard's ``cpl_near[6]``
(+53.5 ps), through RVT gates of the id compare. The next are the same compare's ``cpl_near[7]`` and
``cpl_near[8]`` (+54.8 and +57.4 ps). Shift's worst is the crossing from ``u_regs.config_needed`` to its
synchroniser (+970.3 ps, against +1,041.3 ps for the worst end of ``jfe_eco2``), bounded at 1,250 ps in both
modes.

The worst hold end at FF is ``u_fill.beat[91]`` from ``fill_tdata[91]`` (+14.4 ps), then ``beat[11]`` and
``beat[47]`` (+16.9 and +18.5 ps), all west port paths through an RVT input buffer. The journal buffer's
``wd_in[114]``, the worst end of ``jfe_eco2`` at +3.7 ps, is at +19.5 ps: its launching flop
``u_journal.header_word[114]`` and its two gates took their RVT twins in the hold step.

What limited the recovery
-------------------------

Of 44,900 logic cells 1,808 stay LVT. Their leakage and the RVT cells' make up the 9.0 uW left at TT:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - leakage at TT
   * - swapped to RVT
     - 43,092
     - 6.6 uW
   * - clock tree, not a candidate
     - 325
     - 1.5 uW
   * - RVT twin on the don't-use list (``xp33``, ``xp5``, ``xp67`` sizes)
     - 1,099
     - 0.6 uW
   * - candidates kept LVT by the setup bar or the capture rule
     - 296
     - 0.3 uW
   * - tie cells
     - 88
     - 0

Setup at SS ends at +53.5 ps, so the bar, not the supply of candidates, set where the recovery stopped on the
completion compare and the other paths within a few ps of it.

Own checks
----------

Every own check passed, with each fault case failing on its broken input:

::

   BANNED PASS, BANNED LIST PASS, MACROS PASS, INSERTION PASS, SLVT PASS (0.0% of 44900 cells), OUTLINE PASS,
   SCAN SHIFT PASS, LAYER CAP PASS, XPROP PASS, PATCH HOLD PASS (1489 endpoints timed)
   L    9167 cells  2365 runs  narrowest 0.216 um at (162.864, 11.340) in ROW_34_8: _41967_ (NAND2xp33_ASAP7_75t_L)
   R  112476 cells  4474 runs  narrowest 0.216 um at (242.190, 53.730) in ROW_191_11: _40111_ (INVx2_ASAP7_75t_R)
   VT RUNS PASS
   compared 121656: masters equal 9180, swapped to RVT 34856 combinational, 8236 sequential, 69384 physical
   LP COMPONENTS PASS
   clock check: insertion 211.6 to 283.9 ps, clock skew 39.12 ps, port register skew 27.52 ps, CLOCK CHECK PASS
   hold at FF: worst 15.40 ps in func and shift, no end below 12 ps, HOLD ENDS PASS
   LEAKAGE PASS
   refusals: clock tree cell, SLVT, banned, don't-use, other outline, other pin shapes, each refused

The hand-off views of ``jfe_lp`` were built (``make handoff-jfe_lp``) and checked with those of ``jfe``,
``jfe_eco`` and ``jfe_eco2``: its abstract has the size and pins of ``jfe_eco2``'s, its parasitics the scaled rules'
factors against ``jfe``'s, and its GDS names each of its 75 RVT masters (the check reads the names in the stream,
not the layouts under them). The hand-off fault cases and the
view comparison tables ran in the release, not here.

Picture
-------

.. image:: jfe_lp_vt.png
   :width: 600
   :alt: jfe_lp with cells coloured by flavour, RVT blue and LVT orange

RVT logic is light blue and RVT fill, taps and decaps dark blue; LVT logic is orange and LVT physical cells brown;
macros are grey (``make lp-image``). The LVT area in the north-east corner is rows of fill and decaps with no logic
cell, which stay LVT.
