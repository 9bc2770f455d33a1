Runs
====

``runs.csv`` holds one row for each run that decided something, and each has a record here under its name.
Up to cts-2, timing is the flow's own at the slow corner (SS, 0.63 V, 100 C) with the functional constraints
on wires estimated from the placement; hold figures before the clock tree mean little. The route rows give the
flow's figures after the repair at global route. The signoff rows give sign-off's own figures on extracted
parasitics: the worst setup slack of the functional mode at SS and the worst hold slack over both modes and
every corner. The cts-3 row gives the flow's figures after the tree's repair, and the cts-4 row sign-off's
timing figures, as the signoff rows do. Overflow is the placement density overflow for placement runs and the
global router's last overflow, in gcell edges over their adjusted capacity, for routed runs; every such edge
still had free tracks.
The DRC column counts the router's violations after detailed routing, and sign-off's DRC found none in
any signoff run. Area counts cells and macros. The SRAM views are typical only, so every figure that
a macro path sets is an estimate.

The rows named 1g are of the 1.0 GHz grade ``jfe_1g``, with ``clk_core`` at 1.0 ns and the scaled wire values.
Their placement and tree rows give the flow's figures at SS as above, and the 1g-route-1 row gives sign-off's
timing figures as the signoff rows do, with the area of cells and macros alone. 1g-signoff-1 is the grade's whole
sign-off, whose figures are sign-off's own.

The eco2 row is the functional ECO ``jfe_eco2`` of release 1.2, with sign-off's figures, and 1g-signoff-2 the
grade rebuilt from the corrected RTL.

The slots6 rows are of the six-slot derivative ``jfe_slots6`` of release 1.3, with sign-off's figures; slots6-1
ran only sign-off's timing checks. handoff-1 records the hand-off views of all five databases against the
blocks' own timing.

The lp row is the leakage recovery ``jfe_lp`` of release 1.5 on the database of ``jfe_eco2``, with sign-off's
figures; its area is that of ``jfe_eco2``, since no cell changes size.

The rows of release 1.6 are the core reset correction: eco3-1 is the functional ECO ``jfe_eco3`` on the database of
``jfe_eco2``, lp-2 the leakage recovery on ``jfe_eco3``, and 1g-signoff-3, slots6-5 and meco-2 the grade, the
derivative and the metal-only ECO built again on the corrected sources, all with sign-off's figures.

``signoff.csv`` is written by the sign-off command with ``--record`` (signoff-5 wrote the rows of ``jfe``, eco-2
those of ``jfe_eco``, eco2-1 those of ``jfe_eco2``, 1g-signoff-2 those of ``jfe_1g``, slots6-3 those of
``jfe_slots6``, slots6-4 those of the rebuilt ``jfe_slots6``, meco-1 those of ``jfe_slots6_meco`` and lp-1 those
of ``jfe_lp``).
