eco3-1: the core reset correction as a functional ECO on jfe_eco2
=================================================================

``make lp THREADS=4`` ran the stage of ``jfe_eco3`` on the patches of commit 930cc62, on the routed database of
``jfe_eco2`` built earlier in the project's folder by the same Makefile, on a new machine. The stage, synthesis and
the proof included, took under 4 minutes. The whole sign-off of ``jfe_eco3`` then ran with 14 jobs and
``--record`` on commit b47135f (19 minutes), and ``make check-eco3-own`` after it.

Three earlier whole runs failed and decided the setup. The first, on the first form of the patches, failed
sign-off's design check alone, because a thirteenth bench run (``corereset``) exceeds the twelve that sign-off
allows, so the trials now run inside the ``resets`` run. The second passed, and a review of the change then found
an event registered at the edge before a core reset still lost (Design review, V2), so the RTL patch and the bench
changed and the stage ran again. The third, on the mended patch, failed only in the faults check, because the
fault case still emptied the first form of the RTL patch and no longer applied.

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed (27 of 30, 18 of 20 in control, 1 more proved equivalent)
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       1 of 1 items passed (the resets run fails on the RTL of jfe_eco2)
   SIGNOFF PASS jfe_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

   BANNED PASS, BANNED LIST PASS, MACROS PASS, OUTLINE PASS, SCAN SHIFT PASS, XPROP PASS, LAYER CAP PASS
   INSERTION PASS    registers 212.1 to 284.1 ps, macros 223.4 to 276.9 ps (scaled rules)
   SLVT PASS         0.0% of 44,964 cells
   EXCEPT PASS       11 removed cells, 16 added registers
   PATCH HOLD PASS   worst 11.9 ps at FF

Patch
-----

Against the netlist of ``jfe_eco2``, 12 registers of ``u_regs`` have a new next state (``irq_status``, the first
stage of the core reset synchroniser, the three flag bits of the snapshot's held data, and five registers of the
command crossing's core side) and 16 are new (the report and its counter, the held and in-flight flags, the
snapshot's ``src_done``, which nothing read before, and the two flops of ``u_reg_reset_core``). No register outside
the register block and the new synchroniser changed. The copy reused 37 nets of the database, two through an
inverter, and moved the loads of 8 nets, which give 11 changed registers their new data. The patched netlist was
proved equal to the synthesis of the patched RTL (EQUIVALENT, scan enable held at 0).

Two changes of the cone copy were needed. The register outputs of the reset synchronisers have the same pattern
values as many other nets, so the search by value tried three other nets, none of which the solver proved, and
stopped on ``u_reg_reset.rst``. A register's own output in the database is now taken first. Then the proof of the
patched netlist was inconclusive on the snapshot's held data: the in-flight flags change those registers only when
a snapshot starts, which the settle counter's exact value gates, and the random patterns never reached it, so the
copy judged them unchanged. A register whose next state reads an added register is now patched whatever the
patterns show. With both changes the stage rebuilt ``jfe_eco2`` from ``jfe_eco`` with the same 221 added and 87
removed cells as its release.

.. list-table:: Instances changed
   :header-rows: 1

   * - class
     - instances
     - source
   * - added logic cells
     - 56
     - ``build/eco3/changes.csv``
   * - added registers (``SDFHx1``)
     - 16
     - ``build/eco3/changes.csv``
   * - hold buffers at the patch's endpoints
     - 3
     - ``build/eco3/changes.csv``
   * - removed cells (the old cones)
     - 11
     - ``build/eco3/changes.csv``
   * - resized, moved
     - 0, 0
     - sign-off ``frozen``
   * - nets routed again
     - 157 by the stage (153 with the patch and 6 with the hold buffers, 2 of them in both), 186 counted by sign-off
     - ``build/eco3/rerouted_nets.txt``, sign-off ``frozen``

Sign-off counts 75 cells added and 11 removed, 86 in all (goal ``eco_cells_changed``).

Layout
------

The 16 flops went on ungated ``clk_core`` leaves, and each was stitched into a ``clk_core`` stretch of its nearest
chain at up to 104 um of wire; the chains hold 513 to 519 elements. The stage's extraction read the patch's worst
setup end at +180.1 ps (``flush_tvalid``) and the worst patch hold end at +12.0 ps at FF after three hold buffers
(+8.3 ps before them, at ``irq_status[1]``). The router reported no violation and no antenna after each route.

.. list-table:: Sign-off figures before and after (ps)
   :header-rows: 1

   * - figure
     - ``jfe_eco2`` (eco2-1)
     - ``jfe_eco3``
   * - setup at SS, func and shift
     - +183.6, +1041.3
     - +184.3, +1046.1
   * - hold at FF, TT and SS
     - +3.7, +16.5, +32.9
     - +3.7, +15.3, +33.9
   * - port register skew, clock skew
     - 27.4, 39.1
     - 27.3, 38.9
   * - insertion delay at SS, scaled rules
     - 211.8 to 284.1
     - 212.1 to 284.1
   * - static IR drop, power at TT (estimates)
     - 1.36%, 87.0 mW
     - 1.36%, 87.0 mW

The worst hold end stays the journal buffer's ``wd_in[114]`` at +3.7 ps, which the patch does not touch (Open
items, jfe_eco2). The patch hold check's fault case adds that end and fails, as it must.

Not run
-------

No hand-off views are built for ``jfe_eco3``, which is the base of ``jfe_lp`` and not a database for the chip.
