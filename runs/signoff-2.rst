signoff-2: grid and constraints mended
======================================

The flow was run again from synthesis on the RTL in the tree at about 06:55 (32,334 cells after synthesis,
42,945 placed), with the denser grid of signoff-1, the crossing entries and the shift bound on the reset pins.
The whole sign-off took 28 minutes with 8 cores and was run with ``--record``, which wrote ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  crossings    6 of 7 items passed
           fail reset/rst_core_n: stage 1 of 2 (u_core_reset.first_stage) must feed one flip-flop of its own
           clock and nothing else, and feeds scan_out[8], u_core_reset.rst, u_core_reset.rst_ports
   FAIL  rtl          4 of 6 items passed
           fail registers: 2166 of 8218 registers' next states differ from the RTL
   FAIL  bench        16 of 18 items passed (pending rows that no longer fail)
   ERROR mutants      the unmutated workload run fails on the RTL as Yosys reads it
   SIGNOFF FAIL jfe (not signed off): 24 passed

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - IR drop, worst rail
     - 3.92% (27.5 mV)
     - 1.36% (9.5 mV)
   * - setup slack, func SS / TT / FF (ns)
     - +0.177 / +0.326 / +0.384
     - +0.153 / +0.316 / +0.381
   * - setup slack, shift SS (ns)
     - -3.085
     - +0.995
   * - hold slack, SS / TT / FF, both modes (ns)
     - +0.017 / +0.008 / +0.005
     - +0.022 / +0.013 / +0.007
   * - mean clk_core arrival at SS, skew, port skew (ns)
     - 0.241, 0.028, 0.015
     - 0.236, 0.040, 0.028
   * - power (mW)
     - 86.0
     - 86.2
   * - router violations, DRC violations
     - 0, 0
     - 0, 0

The project's insertion check on this layout gave 211 to 285 ps at SS to the registers and 223 to 274 ps to the
SRAM clock pins, within the 350 ps cap and the 300 ps aim.

Causes of what failed
---------------------

rtl: the RTL in the tree changed after this synthesis (eight files between 07:00 and 07:25), so the layout is
older than the RTL it is compared with. The next run rebuilds from the current files.

crossings: ``jfe_reset_sync`` now drives ``rst_ports`` from the first stage as well as ``rst``, so the first
stage feeds two flops, which no stitch can mend. This is an RTL cause and was sent to the RTL's owners. The
scan stitch also ended chain 8 and the register-clock part of chain 0 on these first stages, because it kept a
stage next to the flop it feeds only when it fed exactly one. It now keeps the first of the flops a stage feeds.

bench and mutants belong to the testbench: its pending rows name runs that pass, and its workload run fails on
the RTL as Yosys reads it.
