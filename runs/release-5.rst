release-5: release 1.4 from a clean checkout
============================================

Commit 699c108 was cloned into an empty folder, with the locked files beside it as they are beside the project's
own folder, and ``make release THREADS=8 SIGNOFF_JOBS=8`` was run with an empty build folder. It built ``jfe``
from synthesis to GDS, the kit-update ECO, the functional ECO ``jfe_eco2``, the grade ``jfe_1g``, the derivative
``jfe_slots6`` with its spare cells, and the metal-only ECO ``jfe_slots6_meco`` on the derivative's routed base. It
then ran the whole sign-off of all six with ``--release``, each compared with its recorded figures (signoff-5,
eco-2, eco2-1, 1g-signoff-2, slots6-4 and meco-1) and followed by its own checks, and built and checked the
hand-off views of all six databases and their comparison with each block's own timing. The run took 159 minutes
and exited 0.

While the sign-off runs went on, a second ``make handoff handoff-arcs THREADS=4`` in the same clone built the
views and tables, so that the release's own hand-off steps found them up to date. Only one whole sign-off ran at
a time. The rebuilt derivative and ECO were identical to those of the working build (DEF, patch and mask list
compared), and the 36 tables of the view comparison equal those of the working build.

::

   SIGNOFF PASS jfe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS jfe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jfe_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS jfe_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jfe_slots6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jfe_slots6_meco: 31 passed; not applicable: antenna, rebuilt, levels
   HANDOFF PASS

Every run passed its lock and record checks, and the own checks of all six passed, with their fault cases failing
on their broken inputs as they must (among them the fill mutant's ``FILL_DROPS after a header naming slot 6``).

A later commit corrects the expected message of the hand-off fault case of ``jfe_slots6_meco`` (``make
check-handoff-faults``, which the release does not run): the broken derivative's abstract already moves three pins,
so the ECO's moved pin is reported as the fourth. No build or check of the release changed.
