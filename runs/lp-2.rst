lp-2: leakage recovery jfe_lp on jfe_eco3
=========================================

The stage ran on a copy of the routed database of ``jfe_eco3`` (``make lp THREADS=4``, about 4 minutes, on the
patches of commit 930cc62), with the bars of release 1.5. The result was signed off with ``signoff run
signoff/jfe_lp.toml -j 10 --record`` on commit 930cc62 (24 minutes, beside other runs), and its own checks ran with ``make check-lp-own THREADS=4``
against ``jfe_eco3`` and its sign-off run.

::

   SIGNOFF PASS jfe_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: cells_added=0 cells_removed=0 cells_resized=43163 cells_moved=0 nets_rerouted=0
   goals: setup_slack_ns 0.054502 (at least 0.05), leakage_power_mw 1.6847 (at most 1.7087)

The first pass took 16 cells into the hold step, kept 7 capture flops in LVT and kept 43,146 swaps with none
undone; the second kept 17 more and the third changed nothing, 43,163 swaps in all against 43,092 on
``jfe_eco2`` in run lp-1. 1,801 logic cells stay LVT. The stage's own extraction read +52.0 ps of setup at SS after
the passes, where sign-off reads +54.5 ps.

::

   lp pass1: 16 cells in the hold step, 7 capturing flops near the hold bar kept, 43146 swaps kept, 0 undone, 43146 in all
   lp: 43163 swaps, 0 ends under a bar

.. list-table:: Sign-off figures (ps, uW)
   :header-rows: 1

   * - figure
     - ``jfe_lp`` of release 1.5 (lp-1)
     - ``jfe_eco3`` (eco3-1)
     - ``jfe_lp`` (lp-2)
   * - setup at SS, func and shift
     - +53.5, +970.3
     - +184.3, +1046.1
     - +54.5, +970.6
   * - hold at FF, TT and SS
     - +14.4, +31.6, +52.3
     - +3.7, +15.3, +33.9
     - +14.1, +31.4, +52.3
   * - port register skew, clock skew
     - 27.5, 39.1
     - 27.3, 38.9
     - 27.4, 38.9
   * - standard-cell leakage at TT (macros' 1,675.7 uW taken off)
     - 9.0
     - 66.2
     - 9.0

The leakage goal is the project's limit from ``jfe_eco2`` (half of its 66.1 uW at TT plus the macros), which
release 1.6 keeps. Every figure that an SRAM path or SRAM power sets rests on the typical-only macro views and is an
estimate.
