place-5: the whole CI sequence on one RTL drop
==============================================

The RTL of place-5 (28,039 cells, 7,153 registers at SLOTS 6) went through ``make test``, the sequence that CI
runs, in one pass of 7 minutes with 4 threads: sign-off's lock, design and bench checks, synthesis, placement
with its checks and setup repair, the floorplan check and its broken copy, the placement checks on their
broken copy, equivalence and sign-off's early checks. Every step passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off lock, design, bench
     - passed (bench 5 of 5)
   * - placement checks, and on the broken copy
     - clean; the copy failed on a name that matches nothing, an output without a delay, a turned and an
       overlapping macro, and a flop cut off its supply
   * - floorplan check, and on the broken copy
     - all passed: core 224.4 x 140.1 um (1.602:1), 54.7% placed, 16 chains of 446 to 448 flops; the copy failed on the turned
       macro, a cell over a macro, a pin on the east edge and a cut chain
   * - equivalence, placed netlist against the RTL
     - equivalent (functional mode, from reset)
   * - sign-off early checks
     - partial: lock, placement (taps), constrained, exceptions and sdc passed

Timing
------

The setup repair started from -406.3 ps at ``u_rmw.write_save``, the path of place-2 and place-3, which this
RTL drop brought back, and ended at +259.3 ps with no failing end. The repair rebuilt logic on that path; the
equivalence check ran after it.

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
     - place-5
   * - cells after synthesis
     - 28,769
     - 28,039
   * - WNS before repair (ps)
     - -49.6
     - -406.3
   * - WNS / TNS after repair (ps)
     - +262.6 / 0
     - +259.3 / 0
   * - instances after placement
     - 37,614
     - 37,549

The layout picture ``jfe_place.png`` is of this run. Unchecked: hold (ideal clocks), routing, clock insertion to
the macros, and shift-mode timing in the flow.
