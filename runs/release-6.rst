release-6: release 1.5 from a clean checkout
============================================

Commit 3c84c23 was cloned into an empty folder, with the locked files beside it as they are beside the project's
own folder, and ``make release THREADS=8 SIGNOFF_JOBS=8`` was run with an empty build folder. It built ``jfe``
from synthesis to GDS, the kit-update ECO, the functional ECO ``jfe_eco2``, the grade ``jfe_1g``, the derivative
``jfe_slots6`` with its spare cells, the metal-only ECO ``jfe_slots6_meco`` and the leakage recovery ``jfe_lp`` on
the functional ECO's routed database. It then ran the whole sign-off of all seven with ``--release``, each compared
with its recorded figures (signoff-5, eco-2, eco2-1, 1g-signoff-2, slots6-4, meco-1 and lp-1) and followed by its
own checks, and built and checked the hand-off views of all seven databases and their comparison with each
block's own timing. The run took 204 minutes and exited 0.

The builds took 18 minutes. Once they were done, a second ``make handoff handoff-arcs THREADS=4`` in the same
clone built the views and tables while the sign-off runs went on, so that the release's own hand-off steps found
them up to date. Only one whole sign-off ran at a time. The recovered database was identical to that of the working
build (DEF compared byte for byte, the same 43,092 swaps), and so was the functional ECO's DEF that it starts from.

::

   SIGNOFF PASS jfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS jfe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jfe_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS jfe_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jfe_slots6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jfe_slots6_meco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS jfe_lp: 31 passed; not applicable: antenna, rebuilt, levels
   HANDOFF PASS

Every run passed its lock and record checks, and the own checks of all seven passed, with their fault cases failing
on their broken inputs as they must. After the run, ``make check-handoff-faults`` (not part of the release) passed on
the release's views, with the two new cases of ``jfe_lp``: its abstract compared with the broken functional ECO's
(``jfe_lp/jfe.lef has pin ret_valid elsewhere than jfe_eco2/jfe.lef``) and the functional ECO's GDS in place of its
own (``jfe_lp/jfe.gds has no layout of ... (75 of 75 RVT masters)``).
