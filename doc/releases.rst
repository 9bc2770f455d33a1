Release notes
=============

``jfe`` is the map delta journal and flush engine of a datacenter SSD controller, delivered as one flat ASAP7
layout in seven databases. The frozen design ``jfe`` is built from the RTL frozen at commit 4c93f26, and three
databases each start from a copy of a routed database before them: the kit-update ECO ``jfe_eco`` from ``jfe``,
the functional ECO ``jfe_eco2`` from ``jfe_eco`` and the leakage recovery ``jfe_lp`` from ``jfe_eco2``. The
1.0 GHz grade ``jfe_1g`` and the six-slot derivative ``jfe_slots6`` are built from RTL on the updated kit, and the
metal-only ECO ``jfe_slots6_meco`` starts from the derivative's routed base. Releases 1.0 to 1.5 are tagged
commits, and the record of each shows a clean checkout of it rebuilding every database of that release and giving
SIGNOFF PASS on each with ``--release``. A release adds databases and leaves the earlier ones as released, apart
from ``jfe_1g``, which release 1.2 rebuilt from the corrected RTL, and ``jfe_slots6``, which release 1.4 rebuilt
with spare cells. Release 1.5.1 changes documents alone.

RTL freeze
----------

The RTL is frozen at commit 4c93f26, with SLOTS 8. It synthesizes to 31,804 cells against the 48,000 of the
requirements (66%; SLOTS 8 is the largest value allowed and came nearest), with 8,232 flops and 13 macros. The
outline that 52% utilization of that netlist's cells and macros (19,814.9 um2) gives at 1.6:1 is now fixed:

.. list-table::
   :header-rows: 1

   * -
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 250.919
     - 158.324
     - 39,726.5
   * - core
     - 246.834
     - 153.900
     - 37,987.8

The core starts at (2.052, 2.160) on the site and row grid, at 52.16% utilization. Later RTL changes need a
reason from a report, a review or a failing test, given in the commit and in ``runs/``.

Release 1.0
-----------

Release 1.0 is commit 288c4f6 (tag ``v1.0``). The block is one flat ASAP7 layout at 800 MHz (``clk_core``) with a
100 MHz register clock (``clk_reg``), full scan on 16 chains, eight segment slots and 13 SRAM macros. Release 1.0
delivered it twice: the frozen design (``jfe``), and the same layout after the kit-update ECO (``jfe_eco``), which
removes the cells that the kit update bans and meets every target with the raised wire capacitance. The ECO is a
scripted stage, ``make eco``, on a copy of the frozen routed database, so ``make`` still rebuilds the frozen
database from the frozen RTL and scripts (Design specification, Kit update ECO). Its first run is eco-1.

Before the release the frozen layout was built again with a new clock tree. The clock gates are moved to the
middle of their registers and sized to ``ICGx5`` before the tree is built, which brought the insertion delay to
the registers at SS to 207.4 to 277.4 ps, from 243.8 to 322.4 ps in run signoff-4, and inside the aim of 300 ps.
The hold repair margin was raised to 14 ps so that sign-off reads at least +10 ps at FF (+11.6 ps, against +5.3 ps
in run signoff-4). The shift constraints time the scan crossing through the lockup latch as a synchronous path,
for setup and hold, and ``make report-lockup`` reports it.

Both databases gave SIGNOFF PASS with the same limits, in sign-off runs signoff-5 (``jfe``) and eco-2
(``jfe_eco``) on commit 288c4f6, both with ``--record``, and the project's own checks passed on both layouts.
Setup at SS is +186.2 ps in both, and hold at FF is +11.6 ps in ``jfe`` and +3.7 ps in ``jfe_eco`` (Open items,
jfe and jfe_eco). ``make handoff`` builds the hand-off views of both.

The release record is run release-1 (``runs/release-1.rst``). From a clean checkout of 288c4f6,
``make release THREADS=8 SIGNOFF_JOBS=8`` rebuilt both databases, gave SIGNOFF PASS on ``jfe`` and on ``jfe_eco``
with ``--release`` (each matching its recorded figures), passed every own check on both layouts, and built and
checked the hand-off views of both (HANDOFF PASS). The run took 41 minutes. Nothing is listed in
``signoff/pending``.

The commits after the tag add the run records signoff-5 and eco-2 and the release record, the clock arrivals of
both databases in the Integration notes, and a tool note on the lockup latch report, and the Design review's ECO
rows now cite runs eco-1 and eco-2. The later commits before release 1.1 build the speed grade.

Release 1.1
-----------

Release 1.1 is commit c45c0bb (tag ``v1.1``). It adds the faster speed grade ``jfe_1g``, which runs ``clk_core``
at 1.0 GHz with everything else as ``jfe``. The grade is built from RTL on the updated kit (no banned cell, the
raised wire capacitance in every estimate and extraction) and drops into the place of ``jfe``: same outline, ports,
pin places, layers and edges. Its pins are placed where the routed layout of ``jfe`` has them.

The Design specification (1.0 GHz speed grade) planned RTL changes from release 1.0's layout for the paths that
would fail at 1.0 ns. The grade's own synthesis and repair closed those paths without them, so the grade's RTL is
the frozen RTL, and the planned changes stay as the plan for a later build that misses. SLVT cells are don't-use in
every step of the grade's flow and are swapped in only where a path needs one, which left one SLVT cell in the
routed grade (the input buffer of ``rst_core_n``). The grade repairs hold only before detailed routing, with a
margin of 14 ps, because run eco-3 traced the ECO's +3.7 ps at FF to a repair on estimates of nets that already had
routed wires.

The grade gave SIGNOFF PASS at 1.0 GHz in run 1g-signoff-1 with ``--record``, on a layout built at commit
d7f7b08, with +41.2 ps of setup at SS, +10.9 ps of hold at FF and a port register skew of 23.2 ps at SS, and its
own checks passed.

The release record is run release-2 (``runs/release-2.rst``). From a clean checkout of c45c0bb,
``make release THREADS=8 SIGNOFF_JOBS=8`` rebuilt all three databases, gave SIGNOFF PASS with ``--release`` on
``jfe``, ``jfe_eco`` and ``jfe_1g`` (each matching its recorded figures, those of signoff-5, eco-2 and
1g-signoff-1), passed every own check on the three layouts, and built and checked the hand-off views of all three.
The check found the grade's abstract equal to that of ``jfe``, pin by pin. The run took 72 minutes. The clean
folder has no locked files beside it, so sign-off's lock check gave N/A there, and the lock was compared in the
project's folder on the same files (LOCK PASS). Nothing is listed in ``signoff/pending``.

Later commits add the run record 1g-signoff-1 and the release record, add the testbench patch of the open items
with its check target (the ``shadowfill`` run, ``make check-bench-patch``), and change documents. The later
commits before release 1.2 make the early-completion correction.

Release 1.2
-----------

Release 1.2 is commit e3b1298 (tag ``v1.2``). It corrects an early-completion fault (Errata) in the two databases
that ship. Up to release 1.1 the Interface did not say when the fabric may complete a write, and a random lockstep
run found that a completion that arrives before its packet's CRC beat retires the write at once. The fault is in
the scoreboard, and so is the correction: a write is retired, and a checkpoint reported done, only once its CRC beat
has been accepted (Design specification, Early completion). The correction is a patch of the RTL and one of the
testbench in ``eco/``, which make applies to copies, so ``rtl/`` and ``tb/`` stay as released and ``jfe`` and
``jfe_eco`` keep their sources, testbench and records. The message model shows the fault on the rule of release
1.1 and passes on the rule of release 1.2.

``jfe_eco2`` is a functional ECO on the routed database of ``jfe_eco``: 221 cells added and 87 removed in the
scoreboard, no other cell moved. The changed cones of the patched RTL are copied into the database and proved
equal to its synthesis, the 16 new scan flops go on ungated ``clk_core`` leaves, every start cell is locked, only
the changed nets are routed again, and hold buffers are added at the patch's endpoints alone. ``jfe_1g`` is
rebuilt from the corrected RTL. Use ``jfe_eco2`` at 800 MHz and ``jfe_1g`` at 1.0 GHz (Integration notes, Early
completion).

``jfe_eco2`` gave SIGNOFF PASS in run eco2-1 on commit 7a44776 and the grade in run 1g-signoff-2 on commit
334f702, both with ``--record``, and the project's own checks passed on both layouts. ``jfe_eco2`` has +183.6 ps
of setup at SS and keeps the hold at FF of ``jfe_eco``, +3.7 ps, while every one of the patch's 1,489 endpoints
holds by at least +13.8 ps at FF. The rebuilt grade has +50.3 ps of setup at SS at 1.0 GHz, +11.6 ps of hold at
FF and a port register skew of 46.0 ps against sign-off's 50 ps.

The release record is run release-3 (``runs/release-3.rst``). A clean checkout of e3b1298, with the locked files
beside it, and ``make release THREADS=8 SIGNOFF_JOBS=8`` rebuilt all four databases, gave SIGNOFF PASS with
``--release`` on ``jfe``, ``jfe_eco``, ``jfe_eco2`` and ``jfe_1g``, each matching its recorded figures and with
sign-off's lock check comparing the locked files, passed every own check on the four layouts, and built and
checked the hand-off views of all four. The run took 90 minutes. The early-completion case failed on the released
RTL, as the fault of ``jfe_eco2``, and passed on both corrected databases in that run. Sign-off counted 224 cells
added and 87 removed by the functional ECO, as in eco2-1. Nothing is listed in ``signoff/pending``.

The commit after the tag, which adds the release record, changes only documents and records. The later commits
before release 1.3 build the derivative. One of them (1cd9fa1) has synthesis take SLOTS from the copied
package's ``SLOTS_DEFAULT``, which still gives 8 for ``jfe``, ``jfe_eco2`` and ``jfe_1g``.

Release 1.3
-----------

Release 1.3 is commit 09070ea (tag ``v1.3``). It adds the derivative ``jfe_slots6`` for controllers that cache
fewer map segments: six segment slots and eleven SRAM macros at 800 MHz, otherwise the block that ``jfe_eco2`` is
(ports, register map, clocks, modes, scan, port budgets, cycle targets and the early-completion correction). It is
built from RTL on the updated kit, from the corrected sources with ``SLOTS_DEFAULT`` set to 6, in an outline of its
own, 229.481 x 145.364 um (33,358 um2, against 39,727 for ``jfe``), with its pins on the edges and in the order of
``jfe``. Use ``jfe_eco2`` at 800 MHz with eight slots, ``jfe_1g`` at 1.0 GHz with eight slots, and ``jfe_slots6``
at 800 MHz with six slots.

The flow's hold repair before detailed routing read the derivative's port paths behind the fill's and the ingest's
clock gates 7.6 ps above sign-off (run slots6-1). The derivative's flow therefore ends with a hold round on its
routed database, which buffers every end below 12 ps at FF on extracted wires where setup allows, 21 ends in run
slots6-3. The hand-off views of every database now model the ``shift`` mode as well and carry the block's derates
in their input checks (Integration notes, Hand-off views), and ``make handoff-arcs`` compares each timing view with
its block's own timing (run handoff-1).

``jfe_slots6`` gave SIGNOFF PASS in run slots6-3 with ``--record``, with +167.4 ps of setup at SS, +10.8 ps of hold
at FF and a static IR drop of 2.29% (estimate), and its own checks passed.

The release record is run release-4 (``runs/release-4.rst``). A clean checkout of 09070ea, with the locked files
beside it, and ``make release THREADS=8 SIGNOFF_JOBS=8`` rebuilt all five databases, gave SIGNOFF PASS with
``--release`` on ``jfe``, ``jfe_eco``, ``jfe_eco2``, ``jfe_1g`` and ``jfe_slots6``, each matching its recorded
figures, passed every own check on the five layouts, built and checked the hand-off views of all five with both
modes and the block's derates, and compared each timing view with its block's own timing. The run took 143
minutes, the comparison of the views the last 23 of them, and the comparison's 30 tables equal those of run
handoff-1. Nothing is listed in ``signoff/pending``, and no locked limit misstates the requirements.

The commit after the tag, which adds the release record, changes only documents and records. The later commits
before release 1.4 add the spare cells and the metal-only ECO.

Release 1.4
-----------

Release 1.4 is commit 699c108 (tag ``v1.4``). Up to release 1.3 no database carried spare cells, so any change
after tape-out would have needed new base layers. Release 1.4 builds ``jfe_slots6`` again with 396 spare cells
(33 islands of eleven gates and a tie cell) in release 1.3's outline, pins, floorplan, grid, tree and chains, and
signs that build off as the frozen base (run slots6-4). The derivative is the one database whose base layers no
released ECO chain has fixed. ``jfe``, ``jfe_eco``, ``jfe_eco2`` and ``jfe_1g`` carry no spares, because their
base layers were fixed before spares were planned, and they build as released.

On that base, ``jfe_slots6_meco`` adds the read-only register ``CAPABILITY`` at 0x003C, whose bits [3:0] give
SLOTS, so that firmware can read the slot count. It is a metal-only ECO: two spare gates are rewired and ten nets
routed again, masks M2 to M5 change and no layer from V5 up (run meco-1). The register is an RTL patch on the
ECO's own copy of the sources, so the derivative and its base stay without it. ``jfe_slots6_meco`` is the database
to use for six slots. Release 1.3's derivative, with neither spares nor register, stays buildable at tag
``v1.3``.

The base gave SIGNOFF PASS in run slots6-4 with ``--record``, with +161.3 ps of setup at SS and +11.7 ps of hold
at FF with no hold buffer needed, and every own check passed. ``jfe_slots6_meco`` gave SIGNOFF PASS in run meco-1
with ``--record``, with timing equal to the base's, and its own checks passed.

The release record is run release-5 (``runs/release-5.rst``). A clean checkout of 699c108, with the locked files
beside it, and ``make release THREADS=8 SIGNOFF_JOBS=8`` rebuilt all six databases, gave SIGNOFF PASS with
``--release`` on ``jfe``, ``jfe_eco``, ``jfe_eco2``, ``jfe_1g``, ``jfe_slots6`` and ``jfe_slots6_meco``, each
matching its recorded figures, passed every own check on the six layouts, and built and checked the hand-off views
of all six and their comparison with each block's own timing. The run took 159 minutes and exited 0. A second
``make handoff handoff-arcs`` in the same clone built the views and tables while the sign-off runs went on, one
whole sign-off at a time. The rebuilt derivative and ECO were identical to those of the working build, and so were
the 36 tables of the view comparison. Nothing is listed in ``signoff/pending``, and no locked limit misstates the
requirements.

Later commits correct one hand-off fault case's expected message (``make check-handoff-faults``, which the release
does not run, so no build or check of the release changes) and change documents and records. Before release 1.5
they also add the spare step's fault cases for an SLVT and a sequential master (``make check-spares-faults``, with
the base's output unchanged) and draw the metal-only ECO's region again.

Release 1.5
-----------

Release 1.5 is commit 3c84c23 (tag ``v1.5``). Every database up to release 1.4 is built in LVT, with SLVT only
where a path needs it. ``jfe_eco2`` has +183.6 ps of setup at SS, and most of its cells lie on paths with far more.
An RVT cell of the kit has the footprint and pins of its LVT twin and leaks about a tenth as much (Design
specification, Leakage recovery jfe_lp (release 1.5)). Release 1.5 recovers leakage on the routed database of
``jfe_eco2``: 43,092 of its 44,900 logic cells take their RVT twins in place, fill, taps and decaps follow the
flavour of their neighbours, and no cell moves and no wire changes. The result, ``jfe_lp``, leaks 0.136 times as
much in its standard cells at TT (9.0 against 66.1 uW) and 0.180 times at SS and 100 C, keeps +53.5 ps of setup at
SS and lifts hold at FF from +3.7 to +14.4 ps (run lp-1). ``jfe_lp`` is the database to use at 800 MHz with eight
slots, and ``jfe_eco2`` stays buildable as released.

``jfe_lp`` gave SIGNOFF PASS in run lp-1 with ``--record``, and its own checks passed.

The release record is run release-6 (``runs/release-6.rst``). A clean checkout of 3c84c23, with the locked files
beside it, and ``make release THREADS=8 SIGNOFF_JOBS=8`` rebuilt all seven databases, gave SIGNOFF PASS with
``--release`` on ``jfe``, ``jfe_eco``, ``jfe_eco2``, ``jfe_1g``, ``jfe_slots6``, ``jfe_slots6_meco`` and
``jfe_lp``, each matching its recorded figures, passed every own check on the seven layouts, and built and checked
the hand-off views of all seven. The run took 204 minutes, 18 of them for the builds, and exited 0. The recovered
database was identical to that of the working build (DEF compared byte for byte, the same 43,092 swaps). After the
run, ``make check-handoff-faults`` passed on the release's views with the two new fault cases of ``jfe_lp``.
Nothing is listed in ``signoff/pending``, and no locked limit misstates the requirements.

Later commits change only documents and records. They add the release record and the result of a second try of
the metal-only ECO's frozen check with M1 held, on which sign-off 1.6d still reports the same 9 changes on M1
(Open items, jfe_slots6 and jfe_slots6_meco).

Release 1.5.1
-------------

Release 1.5.1 is the commit tagged ``v1.5.1``. It changes documents only. The README is cut to one page, and
what it carried beyond that moves into these release notes. The hand-off documents are brought to the seven
databases, and the README's table of make targets moves into the Integration notes as the section Build targets.
The run record lp-1 now says that the hand-off check of ``jfe_lp``'s GDS finds each RVT master by its name, and
the open items of ``jfe_lp`` give that weakness. No build or check changes, so the databases, figures and release
record of release 1.5.1 are those of release 1.5 (commit 3c84c23, run release-6).

Release 1.6
-----------

Release 1.6 is the commit tagged ``v1.6``. It mends two faults of the register block around a core reset of the documented
minimum of three ``clk_core`` cycles, in every database offered for use (Errata). A COMMAND write pending at a
core reset of 3 to 12 cycles could run after the release, because the register side saw such a reset only about a
third of the time, and an ARM so run let a late completion of a write from before the reset retire a new write. An
IRQ event shortly before a core reset could leave its IRQ_STATUS bit clear. The core now reports its reset for 48
cycles after the release and holds the command crossing's core side for as long, and the event flags that a core
reset would cut are held for the first snapshot after it (Design specification, Core reset correction). The
three-cycle minimum stays. At power-up the two resets must now overlap for three ``clk_core`` cycles with
``clk_core`` running.

The change is the RTL patch ``eco/jfe_core_reset_rtl.patch`` with the bench patch ``eco/jfe_core_reset_tb.patch``,
whose core reset trials run inside the ``resets`` run. ``jfe_eco3`` is the correction as a functional ECO on the
routed database of ``jfe_eco2`` (run eco3-1: 12 registers changed, 16 added, 89 instances changed), and ``jfe_lp``
is now the leakage recovery of ``jfe_eco3`` (run lp-2). ``jfe_1g`` and ``jfe_slots6`` are new runs of their flows
on the corrected sources (runs 1g-signoff-3 and slots6-5), and ``jfe_slots6_meco`` is the metal-only ECO on the new
``jfe_slots6`` (run meco-2). ``jfe``, ``jfe_eco`` and ``jfe_eco2`` build as released and keep the faults. The
scripts of the metal-only ECO and of the leakage recovery are all used again, so none is left out of the build.

Each of the five new databases gave SIGNOFF PASS in a whole sign-off run with ``--record`` and the same limits as
before. Their own checks passed but for three misses of the rebuilt six-slot base, in both databases built on it, which
stand in ``signoff/pending`` (Open items, jfe_slots6 and jfe_slots6_meco). The grade's build read +9.8 ps of hold at FF,
under the project's bar of +10 ps, so its flow now ends with the derivative's hold round (run 1g-signoff-3). A first pass of the builds ran on an earlier form of the patch, which a review
of the change then showed to lose an event registered at the edge before the reset (Design review, rows V1 to V3);
every figure here is from the builds of the mended patch. No ``make release`` ran from a clean checkout, and no
hand-off view of the release was built or checked, so the release bars and the hand-off check of release 1.6 are
open (Open items, Release 1.6).

Results
-------

The figures are from the whole sign-off runs signoff-5 (``jfe``) and eco-2 (``jfe_eco``) on commit 288c4f6,
with ``--record``, and the project's own checks on the same layouts (``runs/signoff-5.rst``,
``runs/eco-2.rst``). Those of ``jfe_eco2`` are from run eco2-1 on commit 7a44776 and the grade's from run
1g-signoff-2 on commit 334f702, both with ``--record`` and their own checks (``runs/eco2-1.rst``,
``runs/1g-signoff-2.rst``). Those of the rebuilt ``jfe_slots6`` are from run slots6-4 and those of
``jfe_slots6_meco`` from run meco-1, both with ``--record`` and their own checks (``runs/slots6-4.rst``,
``runs/meco-1.rst``; release 1.3's derivative is in ``runs/slots6-3.rst``). Those of ``jfe_lp`` are from run lp-1,
with ``--record`` and its own checks (``runs/lp-1.rst``), on commit 91b274e, whose stage gives the same DEF as the
signed-off one. Every figure that an SRAM path or SRAM power sets rests on the typical-only macro views and
is an estimate. The table gives the builds of release 1.5. Those of release 1.6, ``jfe_eco3`` and the rebuilt
``jfe_lp``, ``jfe_1g``, ``jfe_slots6`` and ``jfe_slots6_meco``, are in their run records (``runs/eco3-1.rst``,
``runs/lp-2.rst``, ``runs/1g-signoff-3.rst``, ``runs/slots6-5.rst`` and ``runs/meco-2.rst``) and in the README.

.. list-table::
   :header-rows: 1
   :widths: 14 8 11 11 11 11 11 11 11 3

   * - target
     - limit
     - frozen (signoff-5)
     - ECO (eco-2)
     - functional ECO (eco2-1)
     - 1.0 GHz grade (1g-signoff-2)
     - six slots, base with spares (slots6-4)
     - metal-only ECO (meco-1)
     - leakage recovery (lp-1)
     - status
   * - setup at 800 MHz (the grade at 1.0 GHz) and 100 MHz, SS, 5% OCV, both modes
     - slack >= 0
     - +186.2 ps func, +1030.4 ps shift
     - +186.2 ps func, +1041.4 ps shift
     - +183.6 ps func, +1041.3 ps shift
     - +50.3 ps func at 1.0 GHz, +934.0 ps shift
     - +161.3 ps func, +909.5 ps shift
     - +161.3 ps func, +909.5 ps shift; the patch's ends at least 5.3 ns
     - +53.5 ps func, +970.3 ps shift
     - met
   * - hold, SS, TT and FF, both modes
     - slack >= 0
     - +11.6 ps (FF), +20.6 (TT), +34.5 (SS)
     - +3.7 ps (FF), +16.4 (TT), +32.9 (SS)
     - +3.7 ps (FF), +16.5 (TT), +32.9 (SS); the patch's endpoints at least +13.8 ps at FF
     - +11.6 ps (FF), +19.0 (TT), +30.8 (SS)
     - +11.7 ps (FF), +18.6 (TT), +28.8 (SS), with no hold round needed
     - +11.7 ps (FF), +18.6 (TT), +28.8 (SS); the patched pins +35.0 ps at FF
     - +14.4 ps (FF), +31.6 (TT), +52.3 (SS); ``wd_in[114]`` lifted to +19.5 ps at FF
     - met
   * - input and output delay: west, east, register port
     - 625 ps, 500 ps, 4 ns
     - met in every mode and corner; port register skew 24.8 ps
     - met; port register skew 27.4 ps
     - met; port register skew 27.4 ps
     - met; port register skew 46.0 ps (limit 50 ps at 1.0 GHz)
     - met; port register skew 14.1 ps
     - met; port register skew 14.1 ps
     - met; port register skew 27.5 ps
     - met
   * - ``clk_core`` insertion delay to every register and macro clock pin, SS
     - 350 ps (plan 300 ps)
     - 207.4 to 277.4 ps
     - 211.8 to 284.0 ps, scaled rules
     - 211.8 to 284.1 ps, scaled rules, new flops included
     - 211.4 to 310.8 ps to registers, 222.9 to 282.6 ps to macros, scaled rules
     - 208.6 to 267.9 ps, scaled rules
     - 208.6 to 267.9 ps, scaled rules
     - 211.6 to 283.9 ps, scaled rules, within 0.2 ps of ``jfe_eco2``
     - met
   * - SLVT share of cells, no SLVT sequential cell
     - 25%
     - 0% of 43,303 cells
     - 0% of 44,763 cells
     - 0% of 44,900 cells
     - 0% of 43,911 cells
     - 0% of 36,322 cells
     - 0% of 36,322 cells
     - 0% of 44,900 cells; 43,092 RVT
     - met
   * - static IR drop per rail
     - 3%
     - 1.36% (estimate)
     - 1.36% (estimate)
     - 1.36% (estimate)
     - 1.69% with the macro powers at 1.0 GHz (estimate)
     - 2.29% (estimate)
     - 2.29% (estimate)
     - 1.36% (estimate)
     - met
   * - banned cells in the netlist (kit update)
     - 0 in the ECO
     - 13,394 (before the ECO)
     - 0 of 202 banned masters used
     - 0 of 202 banned masters used
     - 0 of 202 banned masters used
     - 0 of 202 banned masters used
     - 0 of 202 banned masters used
     - 0 of 202 banned masters used
     - met
   * - outline, pins, macro placement, clock tree as frozen
     - unchanged by the ECO
     -
     - 0 changes (sign-off's frozen check, project's macro check)
     - 0 changes but the listed ones: 87 cells removed, 16 flops added as tree sinks, none moved
     - ports, pins, pin order and outline as ``jfe``: 0 changes
     - release 1.3's outline, pins and pin order (own check); 396 spare cells
     - base layers, placement, pins, pin order, outline, clock tree and V5 to M9 as the base: 0 changes; 2 spares
       rewired, 10 nets rerouted, masks M2 to M5 changed
     - logic, placement, ports, pins, pin order, outline, clock tree and M1 to M9 as ``jfe_eco2``: 0 changes;
       43,092 cells resized, every component in place (own check)
     - met
   * - update accept to acknowledge, no contention
     - 7 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - 5 cycles
     - met
   * - consecutive completed writes retired in one cycle
     - at least 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - met
   * - update interval and flush beat interval, steady phase
     - 2.0 cycles
     - 2.000 and 2.000 (close phase 2.325 and 2.127)
     - the same
     - the same as ``jfe``
     - 2.000 and 2.000 (close phase 2.432 and 2.155)
     - 2.000 and 2.000 (close phase 2.846 and 2.088)
     - 2.000 and 2.000 (close phase 2.846 and 2.088)
     - the same as ``jfe``
     - met
   * - cell count
     - about 48,000 (ceiling 96,000)
     - 31,804 after synthesis, 43,303 placed
     - 44,763 placed
     - 31,400 after synthesis of the patched RTL, 44,900 placed
     - 31,524 after synthesis, 43,911 placed
     - 27,239 after synthesis, 36,322 placed (396 spares)
     - 27,229 after synthesis of the patched RTL, 36,322 placed
     - 31,400 after synthesis, 44,900 placed
     - below the estimate
   * - outline, 1.6:1 at 52% starting utilization
     - 52%
     - core 246.834 x 153.900 um, 52.16%
     - the same
     - the same
     - the core of ``jfe``, 58.1% at the end
     - core 225.396 x 140.940 um, 51.97%; die 33,358 um2 (ceiling 34,000)
     - the base's
     - the same
     - met
   * - scan: 16 chains, shift at 100 MHz
     - 16 chains
     - 16 chains of 513 to 518 flops, each shifted through; lockup latch path +4866 ps hold at SS
     - 16 chains shifted through
     - 16 chains of 513 to 519 elements shifted through
     - 16 chains of 515 to 518 flops shifted through
     - 16 chains of 459 to 460 flops shifted through
     - 16 chains of 459 to 460 flops shifted through
     - 16 chains of 513 to 518 flops shifted through
     - met
   * - DRC, LVS, routing, crossings, equivalence, gate-level runs
     - clean
     - clean, 0 router violations, netlists equal to the RTL
     - clean, netlist equal to the RTL and to the synthesized netlist
     - clean, netlist equal to the patched RTL and to its synthesis
     - clean, netlists equal to the patched RTL
     - clean, netlists equal to the six-slot RTL
     - clean, netlist equal to the patched RTL and to its synthesis
     - clean, netlist equal to the patched RTL
     - met
   * - coverage, lines and branches
     - 90%
     - 99.8% and 99.4%
     - 99.8% and 99.4%
     - 99.8% and 99.4%
     - 99.8% and 99.4%
     - 99.8% and 99.4%
     - 99.8% and 99.4%
     - 99.8% and 99.4%
     - met
   * - mutants caught, all modules and control logic
     - 85%, 70%
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - met
   * - standard-cell leakage, macros apart, TT from the workload and SS at 100 C
     - at most half of ``jfe_eco2``'s (``jfe_lp``)
     - not measured
     - not measured
     - 66.1 uW at TT, 561.7 uW at SS (own checks of run lp-1)
     - not measured
     - not measured
     - not measured
     - 9.0 uW at TT (0.136), 100.9 uW at SS (0.180)
     - met
   * - power at TT, workload activity
     - none
     - 86.4 mW, macros about 76.5 mW (estimate)
     - 87.0 mW (estimate)
     - 87.0 mW (estimate)
     - 109.2 mW at 1.0 GHz (estimate)
     - 73.2 mW (estimate)
     - 73.2 mW (estimate)
     - 86.5 mW (estimate)
     -

ECO records
-----------

The ECO changed 14,854 instances: 13,359 banned inverters and buffers swapped, 35 complex gates remapped into
70 cells and 1,425 hold buffers added (``build/eco/changes.csv``; sign-off counts 1,460 cells added, 13,394
resized, 7,550 moved and 23,967 nets rerouted). The functional ECO changed 311 instances: 205 logic cells and 16
scan flops added, 3 hold buffers added at the patch's endpoints and 87 cells removed, none resized or moved
(``build/eco2/changes.csv``; sign-off counts 224 added, 87 removed and 460 nets rerouted).

The metal-only ECO rewired 2 spare cells (``spare_r4c5_oai21`` and ``spare_r4c6_oai21``) and 2 other instances
and changed 10 nets, none of them left without pins (run meco-1). The masks M2, V1, V2, M3, V3, M4, V4 and M5
changed, and no held mask did. Sign-off counts 0 cells added, removed, resized and moved and 10 nets rerouted. Its
count of changed cells reads 0 for a rewired spare, so the stage's list gives the two spares.

The core reset ECO changed 86 instances: 56 logic cells and 16 scan flops added, 3 hold buffers added at the
patch's endpoints and 11 cells removed, none resized or moved (``build/eco3/changes.csv``; sign-off counts 75
added, 11 removed and 186 nets rerouted, run eco3-1).

The leakage recovery of release 1.5 swapped 43,092 logic cells to their RVT twins, 34,856 combinational and 8,236 sequential,
and 69,384 physical cells (fill, taps and decaps) took the RVT flavour of their logic neighbours (run lp-1). No cell
was added, removed or moved, and no net was routed again. Sign-off's figures line gives the 43,092 logic swaps as
resized cells::

   figures: cells_added=0 cells_removed=0 cells_resized=43092 cells_moved=0 nets_rerouted=0

Errata
------

Up to release 1.1 the Interface did not say when the fabric may complete a write. ``jfe``, ``jfe_eco`` and
``jfe_1g`` of release 1.1 retire a write at its completion even when the completion arrives before the packet's
CRC beat. A checkpoint completed that early releases its dirty list while the list is still being sent, so a
queued epoch close can swap the lists under the packet and the remaining beats carry the wrong segment ids. A
core reset that then cuts the packet leaves a write retired that the fabric discards. These three databases need
every completion to arrive in or after the cycle in which its packet's CRC beat is accepted.

``jfe_eco2`` and ``jfe_1g`` of release 1.2 take a completion in any cycle after the descriptor beat. A write is
done when both its completion has arrived and its CRC beat has been accepted, and retire and the checkpoint's
release follow from done (Interface, Completion port and Retire port; Design specification, Early completion).
``jfe`` and ``jfe_eco`` stay as released, with their records, for the fabric that completes after the CRC beat.

Up to release 1.5 the register side learnt of a core reset only through a two-flop ``clk_reg`` synchroniser of the
core's reset, which samples a reset of the three-cycle minimum about a third of the time. In ``jfe``, ``jfe_eco``
and ``jfe_eco2``, and in the builds of ``jfe_1g``, ``jfe_slots6``, ``jfe_slots6_meco`` and ``jfe_lp`` before release
1.6, a COMMAND pending at a core reset of 3 to about 12 cycles can run after the release. An ARM so run arms
completions with write ids restarted at 0, so a late completion of a write from before the reset can retire a new
write that the fabric never completed, and a CLOSE so run closes the new epoch. An error completion, dropped
completion or dropped fill packet in about the last 65 cycles before a core reset can leave its IRQ_STATUS bit
clear. ``jfe_eco3`` and the release 1.6 builds of the other four behave as the Interface states (Register port),
A chip that keeps one of the older databases avoids the first fault by holding each core reset for at least four
``clk_reg`` cycles, and has no way round the second.

Open items
----------

``signoff/pending`` lists three misses of the project's own targets on each of the two release 1.6 six-slot databases
(jfe_slots6 and jfe_slots6_meco, below), and no locked limit misstates the requirements.

Every database
~~~~~~~~~~~~~~

- The clock tree is the router's own from the ``clk_core`` pin, with the clock gates moved to the middle of
  their registers and sized to ``ICGx5`` before it is built. The trunk and taps that the specification's clock
  tree section draws were built in three forms and were slower (run cts-3); the specification describes the
  tree as built.
- Five mutants survive. Each changes only what the Interface specification leaves free or bounds without fixing
  (design review, section Surviving mutants): a fill that takes its slot a cycle early, a status acknowledge a
  register cycle early, two extra journal reads whose data nothing uses, and STATUS.NOT_EXECUTED when a core
  reset cuts a command between the core taking it and ``reg_ack``. The journal-read finding rests on reading
  the RTL and on simulation, not on a proof.
- The shadow check of review row L5 reaches inside the design, so it runs as ``make check-shadow-release`` (and
  its fault case), outside the sign-off bench. The cow run itself now fails at the flush port on RTL whose
  release does not wait for the save, and sign-off's faults check runs that case.
- Testbench limits: the bench requires a fill's first beat or a waiting update's acknowledge no earlier than
  8 cycles before a frozen page's read-out could end, which is stricter than the specification; a waiting
  update that takes a busy slot as its shadow is allowed but never seen on this RTL; a release and a freeze on
  one edge cannot be driven from the ports, so the bench queues the close instead.
- Hand-off views (``make handoff``): the timing views of both modes carry the block's derates in their input
  checks, but the view writer leaves the clock-to-output and clock-tree arcs underated, about 5% optimistic
  (``make handoff-arcs`` measures it at every corner, and the Integration notes, Hand-off views, give the table
  and what the top must apply). That comparison times the block with OpenSTA on the hand-off netlist and SPEF,
  not with sign-off's own extraction, and in shift it measures ports on ungated registers only. A Liberty view
  holds no clock period, so the check of the shift views' 10 ns reads the comment that the flow writes into each
  view.
  The abstract's obstructions are solid on every layer, and the stand-alone SDCs time outputs without clock
  reconvergence credit, up to 21 ps more pessimistic than sign-off.
- The derived list of banned cells is compared with a list of expected names by family
  (``tests/cases/banned_expected.txt``), so a kit with new cell names needs that list brought up to date.

The block is flat, so flat timing across a hierarchy does not apply.

jfe and jfe_eco
~~~~~~~~~~~~~~~

- Hold at FF in the ECO is +3.7 ps, against +11.6 ps in the frozen design. The swapped hold buffers lost part
  of their delay, and the ECO's repair pads to the frozen run's margin on its own timing, which reads 1 ps
  above sign-off.
- A mutant drawn on that draft, in the unchanged segment slot (``shadow_free`` with ``release_all[5]`` stuck at 0
  in slot 6), survived the locked testbench, and the same edit on the frozen RTL also passes it. The testbench
  patch of release 1.2 carries the ``shadowfill`` case inside its cow run, so the benches of ``jfe_eco2`` and
  ``jfe_1g`` cover it; the locked testbench of ``jfe`` and ``jfe_eco`` still does not. Only a new run would
  catch it (slot 5 frozen with slot 6 as its shadow, slot 6 released after slot 5's page is read out, then a
  fill into slot 6, which must be accepted). The mutants check of neither ``jfe`` nor ``jfe_1g`` draws it, so
  nothing fails, but the locked testbench has this gap. The run that covers it (``shadowfill``) freezes every
  slot in turn with each other slot as its shadow and fills the shadow after the release. It is kept as a patch
  to the testbench for its next renewal (``tests/cases/tb_shadow_release_fill.patch``).
  ``make check-bench-patch`` runs it on a patched copy of the testbench. It passes on the RTL, as every other run
  does, and fails on the RTL with that edit (``tests/cases/mutant_shadow_free_release.patch``) at the fill into
  slot 6. The same edit for each of the other 55 ordered pairs of slots was also seen to fail it.
- The early completion (Errata) is corrected in ``jfe_eco2`` and ``jfe_1g``, not in ``jfe`` and ``jfe_eco``, which
  keep their sources and records. The message model checks one packet at a time, so a checkpoint allocated while
  the previous packet's CRC beat is still queued is covered by the testbench and by reading the RTL, not by the
  model. The testbench cannot steer a checkpoint's allocation to the exact cycle of the previous CRC beat.

jfe_eco2
~~~~~~~~

- ``jfe_eco2`` keeps the hold of ``jfe_eco``, +3.7 ps at FF on a journal buffer input that the patch does not
  touch. The functional ECO repairs only the patch's endpoints (at least +13.8 ps), so it cannot raise it.
- The functional ECO reroutes only the nets whose pins changed (356), but the router also moved wires of
  neighbouring nets, which sign-off counts among its 460 rerouted nets. No cell outside the patch moved.
- The sign-off fault of ``jfe_eco2`` empties the RTL patch with a patch that holds its text
  (``tests/cases/eco2_rtl_patch_emptied.patch``), so a change of the RTL patch must renew it.
- The functional ECO's cone copy matches nets on random patterns and proves each match with an SMT solver, but
  judges the unchanged registers on the patterns alone. The proof of the whole patched netlist against the new
  synthesis, in the stage and in sign-off's ``equiv``, covers that. It needs ``z3`` and ``numpy``.
- The testbench patch leaves two known weaknesses of the bench: its check of 64 outstanding writes tests
  completion rather than retire, and an epoch that wraps past its upper byte would be keyed wrongly in the
  reference model; no run reaches either.

jfe_1g
~~~~~~

- The grade's build of release 1.6 read +9.8 ps of hold at FF at sign-off, under the project's bar of +10 ps, on
  ``u_fill.beat[1]`` from ``fill_tdata[1]``. Its flow now ends with the hold round on extracted wires that the
  derivative runs, which added two buffers (run 1g-signoff-3). Its latest sinks are reached at 290.8 ps, within the
  300 ps aim that the builds of releases 1.1 and 1.2 missed (313.1 and 310.8 ps).
- No RTL change of the grade's own was made, so the changes that the specification plans from release 1.0's
  layout were built only as a draft, outside the repository.

jfe_slots6 and jfe_slots6_meco
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The base of release 1.6 reads +8.9 ps of hold at FF at sign-off, and ``jfe_slots6_meco`` the same, against the
  project's bar of +10 ps (sign-off's bar of 0 is met). The worst end is the scan link from
  ``u_flush.gather_word[11]`` to ``g_slot[5].u_slot.capture[8]`` between two gated leaves, which the hold round's
  own extraction read at about +13 ps, above its margin of 12 ps (runs slots6-5 and meco-2). A round with a larger
  margin, and the metal-only ECO again on its result, were not run in this release.
- On the same base the layer capacitance check reads M2 at 1.1191 of the kit's capacitance on the one long net that
  it measures (``_07511_``), against 1.10 within 0.5%, while the same scaled rules pass it on every other database;
  and the spare check finds a row 35.7 um and the cell ``rebuffer1705`` 35.6 um from the nearest spare island,
  above its bar of 30 um. Both stand in ``signoff/pending`` with the hold misses.
- Release 1.3's ``jfe_slots6`` needed a hold round on its routed database: the flow's own repair before detailed
  routing read the port paths behind the fill's and the ingest's clock gates 7.6 ps above sign-off, because it
  reads the constraints on estimated wires, where the port budgets count from another register than sign-off's
  (runs slots6-1 and slots6-2). The round stays in the derivative's flow. The rebuilt base met the bar without it
  (+12.3 ps at FF in the round's own timing, +11.7 ps at sign-off, run slots6-4).
- ``CAPABILITY`` exists in ``jfe_slots6_meco`` alone. In every other database 0x003C reads zero, and firmware takes
  SLOTS from the controller's configuration and can confirm it with a fill naming slot 6 (Interface, Register
  port).
- Spare reach: measured to the islands' centres, every row and every placed cell of the base lies within 30 um
  of an island (28.1 and 28.4 um). The 12 islands in the channels stand under the channels' partial placement
  blockages, where the legaliser refuses fixed cells, so they are movable and the legaliser pulled them apart
  (island ``r0c5`` spreads over 94.6 um). A placed cell can therefore lie up to 49.0 um from the nearest spare
  buffer, and 27.7 to 49.0 um from the nearest spare of each type (run slots6-4). A later base could stand the
  channel islands as columns of single cells in the strips beside the macros.
- The metal-only ECO leaves the two inverters that fed the rewired AO32 pins (``_32678_``, ``_32685_``) driving
  nets without a load, since it removes no cell. Sign-off's structure check passes with them.
- Sign-off's ``[frozen]`` check of ``jfe_slots6_meco`` holds V5 to M9 as layers but not M1: it counts the M1
  part of each new VIA12 on a rewired pin as M1, although the GDS's M1 mask is unchanged (``build/meco/masks.txt``).
  Tried again on release 1.5's build with M1 added to the layers: sign-off 1.6d still reports the same 9 changes on
  M1, all VIA12s of the changed nets.
- The patch generator finds changed registers by simulation, with each found register then proved by a solver,
  and searches a fixed list of gate forms of up to four inputs. The whole patched netlist is proved equal to the
  new synthesis, so a register that the search missed would fail that proof rather than pass. Its preference for
  nets wired on M5 and below had no real choice to make on this patch.
- The metal-only ECO's route reads the held nets as special wiring, and the global router reported no capacity
  taken by them; the detailed route finished with no violation, but a much larger patch could route less well.
- Sign-off's mutant draw puts no mutant on the ``CAPABILITY`` line. Four written mutants of its decode and value
  each fail the bench (``make check-meco-mutants``), and the bench checks only the one-bit neighbours of 0x003C.
- The derivative's testbench patch serves six and eight slots. At four and five slots the gcmove, retire,
  checkpoint and regs runs still assume more free slots than the reserve leaves, and the checkpoint run still
  names slot 5 in one case.
- Sign-off's mutants check does not draw the fill's slot-range mutant of review row D4; only
  ``make GRADE=slots6 check-slots6-fill-mutant`` runs it. The same mutant passes the correction's bench alone at
  six slots, which is the gap that the derivative's patch closes.
- The derivative's bench times its twelve runs on this machine (compile included) against the 40 s of the design
  file; sign-off's own figure (``rtl_simulation_s``, 4.9 s in slots6-3) is the one that binds.

jfe_lp
~~~~~~

- ``jfe_lp`` keeps 1,808 logic cells in LVT: the clock tree (325), the tie cells (88), 1,099 cells whose RVT twins
  are on the flow's don't-use list (the ``xp33``, ``xp5`` and ``xp67`` sizes that the kit-update ECO left), and 296
  candidates that broke the setup bar or the capture rule. The barred twins are a rule of the project, not of the
  kit, and cost 0.6 uW at TT (run lp-1). On ``jfe_eco3`` 1,801 logic cells stay LVT (run lp-2).
- The leakage recovery judges each swap on the paths through the cell alone. A swap also changes the load on its
  drivers, which can slow other paths, and the pass's timing of every mode and corner catches those (7 cells
  undone in the first pass of run lp-1).
- The stage's own extraction reads hold at FF 1.2 to 1.8 ps above sign-off's, and its hold bar of +11 ps covers
  1 ps of it. Sign-off's hold at FF on ``jfe_lp`` is +14.4 ps, and the hold-end check lists every end below +12 ps
  in the stage's timing (none).
- The threshold-run check measures runs along each row. Where rows abut, an implant edge of one row meets the next
  row's, which the rule as written does not judge. The component check judges masters by name, and the stage's
  refusals check the LEF outline and pin shapes.
- The fault cases of the threshold-run and component checks are edits of ``jfe_eco3``'s DEF (a given row, given
  masters), so a change of that database can make them fail for the wrong reason, loudly.
- Sign-off's fault case of ``jfe_lp`` swaps one clock tree buffer, which its frozen check of the clock tree
  catches. The hand-off fault case of ``jfe_lp`` gives it the functional ECO's GDS, which holds no RVT layout.
- The hand-off check of ``jfe_lp``'s GDS looks for the name of each RVT master of the netlist in the GDS stream,
  which a reference to a cell without a layout would also satisfy, and does not read the layout. Read with KLayout
  outside the check, the GDS of ``jfe_lp``'s hand-off views in the working build of release 1.5 holds a cell with
  shapes for each of the 75 RVT masters of its netlist. The loads of ``jfe_lp`` have no hand-off fault case of their
  own (Integration notes, Hand-off views).

Release 1.6 and jfe_eco3
~~~~~~~~~~~~~~~~~~~~~~~~

- No ``make release`` ran for release 1.6. Its five new databases were each signed off in a whole run with
  ``--record`` in the project's folder (runs eco3-1, lp-2, 1g-signoff-3, slots6-5 and meco-2), not from a clean
  clone with ``--release``, and their hand-off views were neither built nor checked. The Makefile builds the views
  of the seven databases as before, and ``jfe_eco3``, the base of ``jfe_lp``, has none.
- At power-up the two resets must overlap for three ``clk_core`` cycles with ``clk_core`` running, because only a
  reset of both domains clears the held event flags. Without that overlap a four-state simulation reads
  IRQ_STATUS unknown, and a real start can show a bit that no event set (Design review, V1). The project's
  four-state check starts with both resets overlapping and does not try the other orders.
- An event in the last cycles before a core reset can set its IRQ_STATUS bit a second time, when the register side
  takes the snapshot that the reset withdraws and software clears the bit before the first snapshot after the
  reset, within about 100 ns (Design review, V3). No bench case reaches it.
- The core reset trials step the reset in whole ``clk_core`` cycles against a ``clk_reg`` of fixed phase, so phases
  within a cycle and metastability of the synchronisers are not exercised. The events are tried with one stimulus
  each and a ten-cycle reset, and the late completions use ids 0 and 1 only.
- The cone copy now takes a register's own output from the database where both netlists hold it, and patches every
  register whose new next state reads an added register. Both rest, as before, on the whole-netlist proof that
  follows the copy (run eco3-1).
- Hold at FF in ``jfe_eco3`` stays +3.7 ps at the journal buffer's ``wd_in[114]``, an end of ``jfe_eco`` that the
  patch does not touch, as in ``jfe_eco2``.
- ``jfe``, ``jfe_eco`` and ``jfe_eco2`` keep the core reset faults (Errata).
