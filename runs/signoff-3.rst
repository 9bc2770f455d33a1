signoff-3: first run with every layout check passing
====================================================

The flow was run from a clean build folder on commit 4c93f26 (SLOTS 8, 31,804 cells after synthesis, 42,143
placed logic cells without taps and fill), then ``make signoff`` ran the whole sign-off with 7 jobs (about 16
minutes) and the project's own checks. The run was made without ``--record``.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  record       20 of 21 items passed
           fail timed_endpoints: 36686, recorded as 35714 (within 714)
   SIGNOFF FAIL jfe (not signed off): 27 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - setup slack, func SS / TT / FF (ns)
     - +0.153 / +0.316 / +0.381
     - +0.142 / +0.316 / +0.385
   * - hold slack, worst over modes and corners (ns)
     - +0.007
     - +0.005 (FF, a scan shift path in the flush gather)
   * - port skew at SS, clk_core (ns)
     - 0.028
     - 0.033 (limit 0.0625)
   * - IR drop, worst rail
     - 1.36%
     - 1.36% (VSS, 9.5 mV at the descriptor file)
   * - power at TT (mW)
     - 86.2
     - 86.4
   * - lines and branches covered
     - not run
     - 99.8% and 99.4%

Every figure that a macro path or macro power sets rests on the typical-only SRAM views and is an estimate.

Causes of what failed
---------------------

crossings and rtl, which failed in signoff-2, now pass. The reset synchroniser's first flop feeds only the
second, and the layout was built from the RTL it is compared with.

mutants: the unmutated workload failed in signoff-2 because the mutant netlist wrote the RMW's lane insert
(a part-select at a variable offset) as a 128-bit select from a 32-bit value, which the simulator read
differently. The RTL now selects each lane with a constant part-select, and the mutants run. Five of the 30
drawn over all modules survive (26 are needed): a pipeline-slot compare in the fill's busy check, a CDC
acknowledge under reset, an inverted descriptor-file read clock, the freeze skip of a slot with a pending
eviction, and a journal-source select in the flush. Each is answered by a better test.

record: the recorded figures came from signoff-2, whose netlist had 972 fewer timed endpoints. The next whole
run is recorded.

The project's insertion check gave 244 to 322 ps at SS to the registers and 251 to 310 ps to the SRAM clock
pins, within the 350 ps limit, but the latest sinks are above the 300 ps aim of the clock tree plan. The SLVT,
outline, four-state and scan shift checks passed (0% SLVT, core 246.83 x 153.90 um at 52.16% at placement
start, 16 chains of 513 to 518 flops).
