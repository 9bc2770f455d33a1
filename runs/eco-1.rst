eco-1: the kit-update ECO on the frozen routed layout
=====================================================

The ECO stage ran once, ``make eco THREADS=4``, on a copy of the frozen routed database that ``make final
THREADS=4`` had just built from the RTL freeze (commit 568776a's RTL, SLOTS 8). That layout gives sign-off the
same timing figures as signoff-4. The stage took 34 s, and its derived inputs (``make eco-inputs``) 29 s.
Sign-off then ran on ``signoff/jfe_eco.toml`` in two parts with 4 jobs: ``--only logic,timing`` (10 minutes)
and ``--only layout,decks`` (11 minutes). Both parts passed every check they ran:

::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      14 of 14 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   antenna      the kit has no antenna rules

The project's own checks on the ECO layout (``make check-eco-own``, 79 s) passed:

::

   BANNED PASS       0 banned instances among 42,650 in build/eco/jfe.v
   BANNED LIST PASS  202 cells, 202 expected
   MACROS PASS       13 macros, names, places and orientations as frozen
   INSERTION PASS    registers 247.6 to 328.7 ps, macros 257.4 to 315.7 ps, skew 44.3 ps (scaled rules)
   SLVT PASS         0.0% of 42,637 cells
   OUTLINE PASS      core 246.834 x 153.900 um, 1.6039
   SCAN SHIFT PASS   16 chains of 513 to 518 flops
   XPROP PASS

Changes
-------

The frozen netlist held 12,581 banned instances, all of them LVT, and no SLVT cell. None was in the clock
tree, which the stage found as 361 cells on 363 nets and left untouched. The stage swapped or remapped all of
them in one round, and repair added hold buffers. ``build/eco/changes.csv`` lists 13,075 changed instances:

.. list-table::
   :header-rows: 1

   * - class
     - instances
     - masters
   * - banned swap
     - 12,546
     - ``INVxp33`` to ``INVx2`` 5,394, ``BUFx2`` to ``BUFx3`` 4,573 (and to ``BUFx4`` 56), ``INVx1`` to
       ``INVx2`` 1,241, ``HB1xp67`` to ``BUFx3`` 644 (and to ``BUFx4`` 133), ``INVxp67`` to ``INVx2`` 495,
       ``HB2xp67`` to ``BUFx3`` 10
   * - remap
     - 70
     - 35 complex gates, each two cells: ``OAI221xp5`` 8, ``AOI211`` 7, ``AOI31xp33`` 5, ``A2O1A1Ixp33`` 5,
       ``O2A1O1Ixp33`` 3, ``AOI221xp5`` 3, ``OAI211xp5`` 2, ``AOI32xp33`` 1, ``A2O1A1O1Ixp25`` 1
   * - repair buffer
     - 459
     - ``BUFx3`` 447, ``BUFx4`` 12, all hold buffers
   * - resize
     - 0
     - repair resized 199 cells, all of them swapped ones, which keep their class
   * - removal
     - 0
     -

Sign-off's ``frozen`` check counted ``cells_added`` 494, ``cells_removed`` 0, ``cells_resized`` 12,581,
``cells_moved`` 7,621 and ``nets_rerouted`` 21,230. The resized count holds the 12,546 swaps and the 35
remapped gates, whose output cell keeps the instance's name. The added count holds the 459 repair buffers and
the 35 other halves of the remaps.

The stage removed the wires of 22,745 nets, every net on a changed or moved instance. The incremental global
route left 471 gcell edges over their adjusted capacity by 484 tracks, all with free tracks, and detailed
routing ended with 0 violations. Legalisation, with every unchanged cell locked, moved 595 cells over more
than 12 rows, the farthest 34.6 um (``hold9948``), because no site was free nearer in the dense parts of the
rows.

Timing
------

Sign-off's figures, on parasitics extracted with the kit's rules for the frozen layout and with the scaled
rules for the ECO layout, 5% OCV. Every figure of a macro path is an estimate, since the SRAM views are
typical only.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (kit rules)
     - ECO (scaled rules)
   * - setup, func, SS
     - +142.3 ps
     - +161.0 ps
   * - setup, shift, SS
     - +1034.4 ps
     - +1035.1 ps
   * - setup, func, FF
     - +384.8 ps
     - +381.5 ps
   * - hold, func, SS
     - +22.5 ps
     - +28.6 ps
   * - hold, func and shift, FF
     - +5.3 ps
     - +5.5 ps
   * - clock latency (sign-off, registers)
     - 270.2 ps
     - 275.4 ps
   * - clock skew, port register skew
     - 41.2 ps, 32.8 ps
     - 43.1 ps, 33.6 ps
   * - insertion delay, latest sink at SS (own check)
     - 322.4 ps
     - 328.7 ps

The frozen column comes from ``signoff run signoff/jfe.toml --only timing`` on the same frozen build (9.5
minutes), which matched signoff-4 to the last digit. Setup at SS gained 19 ps, because the swaps made the
smallest drivers two to six times stronger. The loss from wire alone shows in the stage's own timing, which
extracts and times the flow's constraints (``scan_en`` free, both corners) before any cell changes:

::

   frozen, kit rules                slow setup  72.1 hold 23.1  fast setup 300.4 hold  5.6  misses 0
   frozen, scaled rules             slow setup  63.3 hold 23.3  fast setup 295.7 hold  5.5  misses 0
   round 1, before repair           slow setup  63.2 hold 10.1  fast setup 295.7 hold -0.6  hold misses 1
   round 1, routed, scaled rules    slow setup  64.7 hold 29.0  fast setup 296.4 hold  6.9  misses 0

The scaled rules alone cost 8.8 ps of setup at SS. After the swaps, with the old wires, 14 endpoints missed
the 5 ps hold margin at FF, the worst at -0.6 ps on the scan input of ``u_regs.u_config_cdc.held_data[46]``,
and hold repair took them to +5.6 ps with 459 buffers. No endpoint missed after the route, so the stage ended
after its first round.

With the scaled rules the insertion delay at SS of the frozen layout rises from 243.8 to 322.4 ps to 248.3 to
330.1 ps, and the ECO layout reads 247.6 to 328.7 ps. The latest sinks stay above the 300 ps aim and within
the 350 ps limit.

Extracted capacitance
---------------------

``make check-eco-rc`` picked the signal net of the frozen layout that uses the most routing layers, and the
longest of those (``net5190``, 221 um on M2 to M7), and extracted it (3.7 minutes) with the kit's rules and with
``rcx_eco.rules``, once for each layer with the other layers' capacitance set to zero:

.. list-table::
   :header-rows: 1

   * - layer
     - length (um)
     - kit rules (fF)
     - scaled rules (fF)
     - ratio
   * - M2
     - 0.84
     - 0.224
     - 0.247
     - 1.100
   * - M3
     - 1.49
     - 0.223
     - 0.245
     - 1.100
   * - M4
     - 19.01
     - 3.676
     - 4.043
     - 1.100
   * - M5
     - 27.76
     - 4.339
     - 4.599
     - 1.060
   * - M6
     - 107.07
     - 19.582
     - 20.756
     - 1.060
   * - M7
     - 64.90
     - 7.430
     - 7.876
     - 1.060
   * - whole net
     - 221.07
     - 35.473
     - 37.767
     - 1.065

The layers' parts add up to the whole net's capacitance with either rules file. The net has only vias on M1, so M1 is not in the table. Its rows in the rules are scaled like those of M2
to M4.

Layout
------

Cell area rose from 6,319 to 6,560 um² (macros 14,981 um²), and utilisation to 57.2%. Power at TT is
86.97 mW against 86.4 mW, the macros about 76.5 mW of it (estimate). Static IR drop stays at 1.36%.

Not run, and open
-----------------

- The function group (bench, gate-level runs, coverage, mutants) and the project group (goals, including the
  ECO's ``eco_cells_changed``, and record) of ``jfe_eco`` were not run, and no whole sign-off of ``jfe_eco``
  was run. No row was written to ``runs/signoff.csv`` for it.
- The ECO's hand-off views (LEF, Liberty and SPEF) were not built: ``make handoff`` takes the frozen database
  only. The stage writes the ECO's database, DEF, netlist, SDC and GDS.
- Only the first round ran, so the later rounds' path (repair on the routed wires, a new incremental route)
  has not been exercised.
- The banned masters on near-critical paths were not counted, so the margin against remapped gates rests on
  the measured slack alone.
- ``make check-insertion-faults`` fails on the routed frozen layout with an SPEF syntax error
  (``STA-1670``, a net left with an empty connection list by the fault case) instead of with its two
  messages. It does so with the unchanged check script too, so the fault case predates the ECO.
