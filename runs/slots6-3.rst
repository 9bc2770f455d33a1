slots6-3: the hold round on the extracted tree, and the derivative's whole sign-off
===================================================================================

The hold round with the constraints read on the extracted tree and a margin of 12 ps (slots6-2, Cause) ran on the
routed database of slots6-1 (``make GRADE=slots6 THREADS=8 final``, about 2 minutes for the five sessions and the
GDS merge). The result was signed off with ``signoff run signoff/jfe_slots6.toml -j 8 --record`` (15 minutes), and
the project's own checks were run with ``make GRADE=slots6 -k`` and the derivative's list of checks. The flow and
check files are those of commit 671bacd.

The round
---------

::

   hold eco: 3324 endpoints below 20 ps at the fast corner, worst hold 6.7 ps
   hold eco: round 1, 21 endpoints below 12 ps, 21 buffers added, 0 held back by setup
   hold eco: round 1 routed, worst hold 12.0 ps
   hold eco: 21 endpoints buffered, 42 nets routed again, antenna violations 0
   hold eco timing: final  setup worst 133.7 ps, 0 endpoints below 12 ps

The 21 ends are the fill's beat register behind ``fill_tdata``, the ingest's held update behind ``upd_data`` and
three scan links. Against the 994 buffers of the first form, the fix is now confined to the ends that miss.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS jfe_slots6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slots6-1 (flow alone)
     - slots6-3 (with the hold round)
   * - setup at SS, TT, FF (func)
     - +167.4, +296.4, +358.4 ps
     - +167.4, +296.4, +358.4 ps
   * - setup at SS (shift)
     - +989.7 ps
     - +989.7 ps
   * - hold at SS, TT, FF (both modes)
     - +28.6, +15.2, +6.4 ps
     - +28.6, +18.6, +10.8 ps
   * - worst hold end at FF
     - ``u_fill.beat[39]`` from ``fill_tdata[39]``
     - ``u_ingest.held_data[4]`` from ``upd_data[4]``
   * - port register skew, clock skew, latency
     - 24.4, 42.2, 234.2 ps
     - 24.4, 42.2, 234.2 ps
   * - placed cells
     - 36,872
     - 36,893
   * - static IR drop (estimate)
     - not run
     - 2.29% (the VDD rail 1.61%)
   * - power at TT, workload (estimate)
     - not run
     - 73.4 mW, of which macros 63.9 mW
   * - DRC, router violations
     - not run, 0
     - 0, 0

The other figures of the record: 27,239 cells after synthesis, 7,356 registers, coverage 99.8% of lines and 99.4%
of branches, 27 of 30 and 18 of 20 mutants caught (the same five survivors as ``jfe``), bench intervals 2.0 and
2.0 (close phase 2.846 and 2.088), acknowledge 5 cycles, four retires in a cycle, and 4.9 s of simulation for the
twelve runs.

Own checks
----------

Insertion 202.8 to 277.0 ps at SS with the scaled rules (218.5 to 275.8 ps to the macros), SLVT 0 of 36,893
cells, outline 51.97% at 1.6:1, four-state simulation, scan shift through 16 chains, banned cells and the list,
layer capacitance, pin order on the routed DEF, the macro count, the derivative's bench at eight slots and the
fill mutant passed, as did every fault case. The shadow release check first failed on this layout because it ran
the bench's unpatched top instead of the derivative's (the null handle of design review row D1); it now takes the
top from the configuration's bench list and passes, and its fault case fails as it must.

.. image:: jfe_slots6_route.png
