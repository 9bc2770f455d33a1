slots6-5: jfe_slots6 built again on the corrected sources
=========================================================

``make meco THREADS=4`` built the six-slot derivative from the sources of ``jfe_eco3`` with the derivative's own
bench patch and package (patches of commit 930cc62), by its flow unchanged, spares and hold round included, before
the metal-only ECO of run meco-2. ``signoff run signoff/jfe_slots6.toml -j 14 --record`` gave SIGNOFF PASS in 17
minutes on commit b47135f, and the derivative's own checks ran after it (``make GRADE=slots6`` with the checks that
``make signoff`` runs for it).

::

   SIGNOFF PASS jfe_slots6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold eco: round 1, 2 endpoints buffered, worst hold 13.0 ps (the stage's own extraction)
   INSERTION PASS    registers 221.8 to 299.7 ps, macros 230.3 to 281.6 ps (scaled rules)
   SLVT PASS (0.0% of 38312 cells), OUTLINE PASS, XPROP PASS, SCAN SHIFT PASS, SHADOW RELEASE PASS,
   BANNED PASS, BANNED LIST PASS, PIN ORDER PASS, the bench at eight slots and the fill mutant as expected
   LAYER CAP FAIL    M2: scaled over kit 1.1191 on net _07511_, expected 1.10 within 0.5%
   spare report: a row lies 35.7 um from the nearest island, above 30.0 um

.. list-table:: Sign-off figures (ps)
   :header-rows: 1

   * - figure
     - release 1.4 (slots6-4)
     - release 1.6
   * - setup at SS, func and shift
     - +161.3, +909.5
     - +157.2, +1036.1
   * - hold at FF, TT and SS
     - +11.7, +18.6, +28.8
     - +8.9, +21.5, +30.3
   * - port register skew, clock skew
     - 14.1, not recorded here
     - 33.5, 43.7
   * - insertion delay at SS to registers
     - 208.6 to 267.9
     - 221.8 to 299.7
   * - placed cells, static IR drop, power at TT (estimates)
     - 36,322, 2.29%, 73.2 mW
     - 38,312, 2.29%, 73.7 mW

Three results miss. Hold at FF is +8.9 ps, which meets sign-off's bar of 0 but not the project's own bar of +10 ps.
The worst end is the scan link from ``u_flush.gather_word[11]`` to ``g_slot[5].u_slot.capture[8]``, between two
gated leaves, which the hold round's extraction read at about +13 ps, above its margin of 12 ps, so the round left
it. The layer capacitance check measures one long net of the layout and finds its M2 part 1.9% over the factor of
1.10; the scaled rules are those of every other database, on which the same check passes, so the miss is of the
check's single net. The spare check finds a row 35.7 um and a placed cell (``rebuffer1705``) 35.6 um from the nearest of the 33
spare islands, above its bar of 30 um, because the new placement moved logic away from the islands that the flow
places first. All three stand in ``signoff/pending``. A hold round with a larger margin and the release of the
metal-only ECO on its result were not run for lack of time.
