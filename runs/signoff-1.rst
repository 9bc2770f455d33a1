signoff-1: first whole sign-off
===============================

The layout of route-4 (the RTL drop after route-3, 32,290 cells after synthesis, 43,341 placed) was taken to
GDS and through the whole sign-off, both modes and every corner, in 26 minutes with 8 cores. The flow's own
steps to GDS took about 3 minutes.

::

   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 174 crossings with no [[crossing]] entry
   FAIL  slack        33 of 36 items passed
           fail setup/shift/SS: -3.0845 ns (at least 0), rst_core_n to u_core_reset.first_stage$_DFF_P_/D
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.3267 % (at most 3), 23.3 mV at u_scoreboard.u_descriptors.u_rf (224.112, 141.936)
           fail drop/VSS: 3.9219 % (at most 3), 27.5 mV at u_scoreboard.u_descriptors.u_rf (224.112, 141.936)
   FAIL  exceptions   2 of 3 items passed
   FAIL  bench        16 of 18 items passed
           fail pending/run/test=fill,seed=1: nothing fails under the pending row
   ERROR mutants      with no mutant on, run test=workload,seed=1 does not pass on the RTL as Yosys reads it
   ERROR record       runs/signoff.csv has no row for jfe
   SIGNOFF FAIL jfe (not signed off): 22 passed

Every other check passed, among them routing, drc, lvs, clocks, electrical, sdc, constrained, equiv, rtl,
gatesim, power and goals.

Causes and fixes
----------------

Crossings. The configuration listed none. The clock-domain crossings of the register block (two-flop
synchronisers, the held data of the three four-phase crossings, the command result) and the two reset pins now
have entries; ``signoff run --only crossings`` then passed 7 of 7.

Slack in shift. The reset pins were bounded at 1.25 ns from the pin in both modes, but in shift every input has
the tester's 4 ns delay, which counts in that bound. The shift constraints now bound them at one shift period.

Exceptions. The shift constraints were edited while the run went on, and the check read the new file against
the old one's line numbers. It is judged again in signoff-2.

IR drop. The descriptor file draws 5.9 mW (its Liberty power and the 1.5 mW that the limits add) and the dirty
lists 3.8 mW each, all in the north-east corner. About 12 mV fell inside the small macros' own grid (an M5 strap
pair every 5.4 um over an 8.4 um wide macro) and about 15 mV on the M9, M8 and M7 straps that bring the
current from the nearest bump. The small macros' grid now has M5 at 1.35 um and M6 at 2.7 um, and the M8 and
M9 straps stand at 8.1 um, so every bump pad covers two straps of its rail and no M7 run is longer than
about 4 um. The flow's own drop analysis fell from 17.4 to 6.2 mV.

Bench, mutants and record are not the flow's. The bench's pending rows name runs that now pass. The mutant run
fails its first, unmutated run on the RTL as Yosys reads it. The record needs a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure (signoff-1)
     - value
   * - setup slack, func, SS / TT / FF (ns)
     - +0.177 / +0.326 / +0.384
   * - hold slack, func and shift, SS / TT / FF (ns)
     - +0.017 / +0.008 / +0.005
   * - mean clk_core arrival at SS (ns), skew (ns), port skew (ns)
     - 0.241, 0.028, 0.015
   * - power (mW), of it macros
     - 86.0, 76.5
   * - IR drop (worst rail)
     - 3.92% (27.5 mV, VSS)
   * - router violations, DRC violations
     - 0, 0
   * - cell area (um2), utilisation
     - 6,347, 56.6%
