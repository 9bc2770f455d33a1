release-2: release 1.1 from a clean checkout
============================================

Commit c45c0bb was cloned into an empty folder with an empty build folder, and ``make release THREADS=8
SIGNOFF_JOBS=8`` was run: synthesis to GDS of ``jfe``, the ECO stage on its new routed database, synthesis to GDS
of the grade ``jfe_1g`` with the pins of the new ``jfe``, the whole sign-off of all three with ``--release``
(each compared with its recorded figures: signoff-5, eco-2 and 1g-signoff-1), the project's own checks on each
layout, and the hand-off views of all three databases. It took 72 minutes.

::

   PASS  record       21 of 21 items passed
   SIGNOFF PASS jfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   INSERTION PASS, SLVT PASS (0.0% of 43303 cells), OUTLINE PASS, XPROP PASS, SCAN SHIFT PASS,
   SHADOW RELEASE PASS

   PASS  record       22 of 22 items passed
   SIGNOFF PASS jfe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   BANNED PASS, BANNED LIST PASS, MACROS PASS, INSERTION PASS, SLVT PASS (0.0% of 44763 cells),
   OUTLINE PASS, SCAN SHIFT PASS, XPROP PASS, LAYER CAP PASS

   PASS  record       21 of 21 items passed
   SIGNOFF PASS jfe_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   INSERTION PASS, SLVT PASS (0.0% of 42620 cells), OUTLINE PASS, XPROP PASS, SCAN SHIFT PASS,
   SHADOW RELEASE PASS, BANNED PASS, BANNED LIST PASS, LAYER CAP PASS

   HANDOFF PASS

The clean folder has no locked files beside it, so sign-off's lock check had nothing to compare there and gave
N/A. The lock was compared in the project's own folder on the same files (``signoff lock``, and ``--only lock``
for each configuration): LOCK PASS, with no pending row. The rebuilt layouts gave the recorded figures exactly,
among them setup at SS of +186.2 ps (``jfe`` and ``jfe_eco``) and +41.2 ps (``jfe_1g`` at 1.0 GHz) and hold at FF
of +11.6 ps, +3.7 ps and +10.9 ps. Nothing is listed in ``signoff/pending``.

The hand-off folders ``build/handoff/jfe``, ``build/handoff/jfe_eco`` and ``build/handoff/jfe_1g`` each hold GDS,
LEF, Liberty and SPEF at SS, TT and FF, the netlist, and stand-alone SDCs for both modes at each corner. The
grade's views are extracted with the scaled rules and include its SLVT cell's timing views. The check compared
the grade's abstract with that of ``jfe`` pin by pin and found them equal. Liberty figures that a macro sets rest
on the typical-only SRAM views and are estimates.
