release-4: release 1.3 from a clean checkout
============================================

Commit 09070ea was cloned into an empty folder, with the locked files beside it as they are beside the project's
own folder, and ``make release THREADS=8 SIGNOFF_JOBS=8`` was run with an empty build folder. It built ``jfe``
from synthesis to GDS, the kit-update ECO on its routed database, the functional ECO ``jfe_eco2`` on that one's,
the grade ``jfe_1g`` and the derivative ``jfe_slots6`` from the corrected RTL, the derivative with its hold round on
the routed database. It then ran the whole sign-off of all five with ``--release``, each compared with its recorded
figures (signoff-5, eco-2, eco2-1, 1g-signoff-2 and slots6-3) and followed by its own checks, built and checked the
hand-off views of all five databases, and compared every timing view with its block's own timing. The whole run
took 143 minutes, the comparison of the views the last 23 of them, and its 30 tables equal those of run
handoff-1.

::

   PASS  lock         3 of 3 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS jfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   INSERTION PASS, SLVT PASS (0.0% of 43303 cells), OUTLINE PASS, XPROP PASS, SCAN SHIFT PASS,
   SHADOW RELEASE PASS

   PASS  lock         2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS jfe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   BANNED PASS, BANNED LIST PASS, MACROS PASS, INSERTION PASS, SLVT PASS (0.0% of 44763 cells),
   OUTLINE PASS, SCAN SHIFT PASS, XPROP PASS, LAYER CAP PASS

   PASS  lock         2 of 2 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS jfe_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   BANNED PASS, BANNED LIST PASS, MACROS PASS, INSERTION PASS, SLVT PASS (0.0% of 44900 cells),
   OUTLINE PASS, SCAN SHIFT PASS, LAYER CAP PASS, XPROP PASS, EXCEPT PASS, PATCH HOLD PASS

   PASS  lock         3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS jfe_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   INSERTION PASS, SLVT PASS (0.0% of 43911 cells), OUTLINE PASS, XPROP PASS, SCAN SHIFT PASS,
   SHADOW RELEASE PASS, BANNED PASS, BANNED LIST PASS, LAYER CAP PASS

   PASS  lock         3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS jfe_slots6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   INSERTION PASS, SLVT PASS (0.0% of 36893 cells), OUTLINE PASS, XPROP PASS, SCAN SHIFT PASS,
   SHADOW RELEASE PASS, BANNED PASS, BANNED LIST PASS, LAYER CAP PASS, PIN ORDER PASS,
   SLOTS6 BENCH EIGHT PASS

   jfe_slots6/jfe.lef: 413 pins on the west edge in jfe's order
   jfe_slots6/jfe.lef: 269 pins on the east edge in jfe's order
   jfe_slots6/jfe.lef: 121 pins on the north edge in jfe's order
   jfe_slots6/jfe_func_SS.lib: upd_valid setup 126.3 ps, 101.3 ps without derates
   HANDOFF PASS

The fault cases of the derivative's own checks failed on their broken inputs, as they must, in the same run: the
pin order on the swapped pair, the macro count on the eight-slot netlist of ``jfe``, the eight-slot comparison on
the bench made one cycle later, and the fill run on the slot-range mutant (``FILL_DROPS after a header naming slot
6``). So did those of the functional ECO's exception and patch hold checks, and the shadow release fault of the
grade and the derivative.

The rebuilt layouts gave the recorded figures:

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS (func)
     - hold (worst, FF)
     - IR drop (estimate)
     - port register skew
   * - ``jfe``
     - +186.2 ps
     - +11.6 ps
     - 1.36%
     - 24.8 ps
   * - ``jfe_eco``
     - +186.2 ps
     - +3.7 ps
     - 1.36%
     - 27.4 ps
   * - ``jfe_eco2``
     - +183.6 ps
     - +3.7 ps
     - 1.36%
     - 27.4 ps
   * - ``jfe_1g``
     - +50.3 ps at 1.0 GHz
     - +11.6 ps
     - 1.69%
     - 46.0 ps
   * - ``jfe_slots6``
     - +167.4 ps
     - +10.8 ps
     - 2.29%
     - 24.4 ps

Nothing is listed in ``signoff/pending``. The hand-off folders ``build/handoff/<database>`` each hold GDS, LEF,
the netlist, SPEF at SS, TT and FF, and Liberty views and stand-alone SDCs of ``func`` and ``shift`` at each
corner. Liberty figures that a macro sets rest on the typical-only SRAM views and are estimates. The hand-off
check's own fault case was not part of this run; it passed on the views of the project's folder before the
release (run handoff-1).
