cts-1: first clock tree
=======================

The clock tree step was run once, outside CI, to try the hook that reads the constraints again after the tree
(``flow/cts_repair.tcl``): the port delays then count from the mean arrival of the built tree, and setup and
hold are repaired at both corners.

::

   Clock net "clk_core" has 6741 sinks.
   Latency 219.2 - 255.1 ps, skew 35.9 ps, largest slew at a register 39.1 ps
   Clock net "clk_reg" has 403 sinks.
   Latency 100.6 - 105.5 ps, skew 5.0 ps
   Found 4549 endpoints with hold violations.
   Inserted 6293 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement repair
     - after the tree and its repair
   * - WNS / TNS at SS (ps)
     - +262.6 / 0 (ideal clocks, place-4)
     - +121.4 / 0
   * - hold at SS (ps)
     - 
     - +30.9
   * - instances
     - 37,614
     - 43,683

The tree's latency is the tree builder's own figure for the register sinks; the macros' clock pins and the
sinks behind the clock gates are not in it, and the cap of 350 ps is not yet measured to every sink. The 6,293
hold buffers for 7,131 flops, at a hold margin of 15 ps, add 2.8% of area. Where they sit was not examined;
the short scan paths between neighbouring flops are the first suspect. Fast-corner
hold was repaired by the flow but not reported here. Not routed.
