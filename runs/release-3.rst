release-3: release 1.2 from a clean checkout
============================================

Commit e3b1298 was cloned into an empty folder, with the locked files beside it as they are beside the project's
own folder, and ``make release THREADS=8 SIGNOFF_JOBS=8`` was run with an empty build folder. It built ``jfe``
from synthesis to GDS, the kit-update ECO on its routed database, the functional ECO ``jfe_eco2`` on that one's,
and the grade ``jfe_1g`` from the corrected RTL with the pins of the new ``jfe``. It then ran the whole sign-off of
all four with ``--release``, each compared with its recorded figures (signoff-5, eco-2, eco2-1 and 1g-signoff-2)
and followed by its own checks, and built and checked the hand-off views of all four databases. It took 90
minutes.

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

   jfe_eco2/jfe.lef: size 250.919 BY 158.324, 805 pins, 0 placed elsewhere than in jfe_eco/jfe.lef
   jfe_1g/jfe.lef: size 250.919 BY 158.324, 805 pins, 0 placed elsewhere than in jfe/jfe.lef
   HANDOFF PASS

Sign-off's lock check compared the locked files in this run, which release 1.1's clean folder could not. The
fault of ``jfe_eco2`` ran the patched testbench on the released RTL, and its checkpoint run failed as recorded, so
the early-completion case fails on the released RTL and passes on both corrected databases in one run. The
fault cases of the functional ECO's exception and patch hold checks failed on their broken inputs, as they must,
in the same run.

The rebuilt layouts gave the recorded figures: setup at SS of +186.2 ps (``jfe`` and ``jfe_eco``), +183.6 ps
(``jfe_eco2``) and +50.3 ps (``jfe_1g`` at 1.0 GHz), and hold at FF of +11.6 ps, +3.7 ps, +3.7 ps and +11.6 ps.
Sign-off counts 224 cells added and 87 removed by the functional ECO, as in eco2-1. Nothing is listed in
``signoff/pending``.

The hand-off folders ``build/handoff/jfe``, ``build/handoff/jfe_eco``, ``build/handoff/jfe_eco2`` and
``build/handoff/jfe_1g`` each hold GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist, and stand-alone SDCs
for both modes at each corner. The check compared the abstracts of the grade and of ``jfe_eco2`` with those of
``jfe`` and ``jfe_eco``, pin by pin, and found them equal. Liberty figures that a macro sets rest on the
typical-only SRAM views and are estimates. The hand-off check's own fault case was not part of this run; it
passed on the views of the project's folder before the release.
