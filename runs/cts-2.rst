cts-2: the tree of the plan, and where the hold buffers went
=============================================================

The clock tree was built on place-6 as the plan draws it. The clock pins are at the centre of the north edge.
The tree builder makes a balanced tree from the root, with a non-default rule on the upper half of its levels.
It uses only the largest LVT buffer allowed (BUFx12), its wires are estimated on M5 and routed on M5 to M7, and
skew is bounded at 30 ps. The SRAM clock pins are taken off the clock net before the tree is built and hung on
the register tree after it (``flow/cts_prepare.tcl``, ``flow/cts_repair.tcl``). The constraints are then read
again, so that the port budgets count from the built tree's mean arrival, and setup and hold are repaired at SS
and FF together. From this run on, the flow's constraints (``flow/jfe_flow.sdc``) leave scan_en free, so that
the repair also sees the shift paths, which sign-off times in the shift mode.

Hold
----

cts-1 (SLOTS 6) inserted 6,293 hold buffers for 7,131 flops. Its database was not kept, so the cause was
looked for on this design, from a snapshot taken after the SRAMs were hung on the tree and before the repair.
The first try hung each SRAM's clock pin on the nearest leaf net of the register tree. At FF the worst hold
paths were then the SRAM inputs, whose clock came 96 ps after the launching flop's (the descriptor file stood
50 um from its leaf buffer) on top of the SRAM's 50 ps hold time:

::

   Startpoint: u_flush.packet_epoch[18]$_DFFE_PP_
   Endpoint:   u_scoreboard.u_descriptors.u_rf   (wdata_in[42])
       138.2   clock network delay at the flop
       234.3   clock network delay at wclk
        50.0   library hold time
       -75.8   slack (VIOLATED)

Each SRAM now gets its own BUFx12 beside its clock pins, fed from the net that drives the nearest leaf buffer,
so its clock arrives with the leaf level. The ends that failed at FF before the repair, by kind:

.. list-table::
   :header-rows: 1

   * - ends failing hold at FF
     - SRAM pins on leaf nets
     - a buffer for each SRAM
   * - SRAM inputs
     - 281, worst -80.4 ps
     - 47, worst -18.6 ps
   * - flop D pins (mostly input ports against late port registers)
     - 211, worst -24.6 ps
     - 203, worst -23.6 ps
   * - flop SI pins (shift paths)
     - 190, worst -24.3 ps
     - 192, worst -23.5 ps

The rest of the buffers come from the repair margin. With a margin of 10 ps about 3,000 ends were padded, with
5 ps about 1,700.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock
     - hold margin (ps)
     - hold buffers
   * - cts-1 (SLOTS 6)
     - tree builder's own
     - 15
     - 6,293
   * - cts-2a
     - nearest leaf net
     - 10
     - 5,058
   * - cts-2b
     - own buffer at the leaf level
     - 10
     - 4,167
   * - cts-2c
     - own buffer at the leaf level
     - 5
     - 3,642

Insertion delay
---------------

At SS, on placement estimates with the derates, the tree reaches the registers of clk_core in 227 to 301 ps
and the SRAM clock pins in 271 to 293 ps (the descriptor file is last). The tree builder's own figure for the
registers is 250 to 287 ps, with 37.5 ps of skew. Setup after the repair is +74.1 ps at SS.

Not routed in this run. The 350 ps cap is measured to every sink by the project's own check on the final
layout.
