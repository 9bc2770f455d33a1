1g-signoff-3: jfe_1g built again on the corrected sources
=========================================================

``make final-1g THREADS=4`` built the 1.0 GHz grade from the sources of ``jfe_eco3`` (build/eco3/src, patches of
commit 930cc62) with the grade's flow, in under 4 minutes. A first whole sign-off, ``signoff run
signoff/jfe_1g.toml -j 14 --record`` on commit b47135f, gave SIGNOFF PASS in 19 minutes, but read +9.8 ps of hold
at FF on ``u_fill.beat[1]`` from ``fill_tdata[1]``, under the project's bar of +10 ps (sign-off's bar of 0, with the
10 ps hold uncertainty in the constraints, was met). The grade's flow then took the derivative's hold round on the
routed database (commit 0f99a57, ``make GRADE=1g final``, 2 minutes): the stage's extraction found 2 ends under its
12 ps margin, at +10.5 ps, and two delay buffers lifted them to +12.5 ps. The second whole sign-off, with 14 jobs and
``--record`` on the same commit, gave SIGNOFF PASS in 18 minutes with +11.3 ps of hold at FF, and the grade's own
checks passed on that layout (``make GRADE=1g`` with the checks that ``make signoff`` runs for it).

::

   SIGNOFF PASS jfe_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   INSERTION PASS    registers 216.7 to 290.8 ps, macros 228.6 to 279.6 ps (scaled rules)
   hold eco: round 1, 2 endpoints below 12 ps, 2 buffers added; final hold worst 12.5 ps (stage's extraction)
   SLVT PASS (0.0% of 42507 cells), OUTLINE PASS, XPROP PASS, SCAN SHIFT PASS, SHADOW RELEASE PASS,
   BANNED PASS, BANNED LIST PASS, LAYER CAP PASS

.. list-table:: Sign-off figures (ps)
   :header-rows: 1

   * - figure
     - release 1.2 (1g-signoff-2)
     - release 1.6
   * - setup at SS, func at 1.0 GHz and shift
     - +50.3, +934.0
     - +52.5, +1079.9
   * - hold at FF, TT and SS
     - +11.6, +19.0, +30.8
     - +11.3, +20.0, +32.3 (+9.8 at FF before the hold round)
   * - port register skew, clock skew
     - 46.0, not recorded here
     - 26.3, 40.2
   * - insertion delay at SS to registers
     - 211.4 to 310.8
     - 216.7 to 290.8
   * - placed cells, static IR drop, power at TT (estimates)
     - 43,911, 1.69%, 109.2 mW
     - 42,507, 1.69%, 108.5 mW

The worst setup path at SS runs from ``fill_tlast`` to the fill's state register (+52.5 ps), and after the hold
round the worst hold end at FF is ``u_flush.low_word[81]`` from the flush's entry register ``data[68]`` (+11.3 ps).
The build is a new run of the whole flow, so every placement differs from release 1.2's, and the latest register now
sits within the 300 ps aim. The bench ran at 1.0 ns, the core reset trials included, and passed.
