release-1: release 1.0 from a clean checkout
============================================

Commit 288c4f6 was cloned into an empty folder with an empty build folder, and ``make release THREADS=8
SIGNOFF_JOBS=8`` was run: synthesis to GDS, the ECO stage on the new frozen database, the whole sign-off of
``jfe`` and of ``jfe_eco`` with ``--release`` (each compared with the figures recorded in signoff-5 and eco-2),
the project's own checks on both layouts, and the hand-off views of both databases. It took 41 minutes.

::

   PASS  record       21 of 21 items passed
   SIGNOFF PASS jfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   INSERTION PASS, SLVT PASS (0.0% of 43303 cells), OUTLINE PASS, XPROP PASS, SCAN SHIFT PASS,
   SHADOW RELEASE PASS

   PASS  record       22 of 22 items passed
   SIGNOFF PASS jfe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   BANNED PASS, BANNED LIST PASS, MACROS PASS, INSERTION PASS, SLVT PASS (0.0% of 44763 cells),
   OUTLINE PASS, SCAN SHIFT PASS, XPROP PASS, LAYER CAP PASS

   jfe_eco/jfe_FF.spef: median load 1.0823 times the frozen one's over 17217 shared nets
   HANDOFF PASS

The rebuilt layouts gave the recorded figures exactly: setup +186.2 ps at SS in both, hold +11.6 ps (``jfe``)
and +3.7 ps (``jfe_eco``) at FF, 86.4 and 87.0 mW at TT, and 14,854 instances changed by the ECO. Nothing is
listed in ``signoff/pending``. The hand-off folders ``build/handoff/jfe`` and ``build/handoff/jfe_eco`` each
hold GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist, and stand-alone SDCs for both modes at each
corner. Their Liberty macro figures rest on the typical-only SRAM views and are estimates.
