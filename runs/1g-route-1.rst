1g-route-1: the grade routed, and its timing at sign-off's terms
================================================================

The placement of 1g-place-2 and the tree of 1g-cts-1 were routed in the same run (``make GRADE=1g final
report-cts report-route report-vt THREADS=8``, on uncommitted changes on top of a5dd212; the whole flow from
the floorplan to GDS took 3 minutes). The final layout was then timed with ``signoff run signoff/jfe_1g.toml
--only timing -j 4``, using a draft of the grade's sign-off configuration that names the scaled extraction rules
as ``rcx`` on every corner. A rerun of the flow on the files as they now stand gave the same database at every
stage and the same DEF and netlist.

Routing
-------

The global router ended with 4 gcell edges over their adjusted capacity by one track each, and 2 after the
repairs, all with free tracks. Detailed routing ended with no violation:

::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The repair on global routes used LVT alone and ended at +19.6 ps on ``u_core_reset.first_stage``, 0.4 ps under
the margin, with 970 hold buffers. The swap to SLVT then touched 981 cells, and the swap back kept one:

::

   slvt route: 0 SLVT before, 981 after the swap, 1 kept (0.0% of 42532 cells), worst setup 23.3 ps
   slvt route:    1 on paths to u_core_reset.first_stage, 19.6 ps as LVT

The kept cell is ``input448``, the port buffer of ``rst_core_n``, as ``BUFx12f`` in SLVT. The final layout holds
1 SLVT cell in 42,620 (the own SLVT check, which also finds no SLVT flop, latch or clock gate). On sign-off's
parasitics the same path has +41.2 ps with that cell and +37.7 ps with its LVT twin, so the estimate on global
routes was 18 ps more pessimistic here and the cell is not needed at sign-off's figures.

.. list-table::
   :header-rows: 1

   * - SLVT cells after each stage
     - first try
     - second try
   * - floorplan, placement, detailed placement and setup repair
     - 0
     - 0
   * - clock tree and its repair (cells swapped in, then back)
     - 0 (90, 90)
     - 0 (273, 273)
   * - global route and its repair
     - 2 (1,613, 1,611)
     - 1 (981, 980)
   * - final layout
     - 2
     - 1

The first try was timed at sign-off as well and failed one check:

::

   FAIL  electrical   12 of 13 items passed, 385 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cpl_id[3]

Its other timing figures were +50.3 ps of setup at SS and +12.1 ps of hold at FF. The cause and the fix are in
1g-place-2. The second try passed every timing check:

::

   PASS  electrical   13 of 13 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  slack        36 of 36 items passed, 369 s
   PASS  corners      14 of 14 items passed, 369 s
   PASS  clocks       16 of 16 items passed, 660 s
   PASS  constrained  19 of 19 items passed, 660 s
   PASS  exceptions   3 of 3 items passed, 660 s
   PASS  sdc          21 of 21 items passed, 661 s
   SIGNOFF PARTIAL jfe_1g (not signed off): 8 passed; not run: lock, design, bench, ...

Timing at sign-off
------------------

Worst slack by mode and corner, sign-off's own figures. Hold is the same in both modes, on the same ends.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +41.2
     - +132.2
     - +177.5
   * - setup, shift
     - +969.1
     - +1,053.5
     - +1,100.8
   * - hold, func and shift
     - +28.1
     - +19.8
     - +10.9

Worst paths by group, from the project's own report on sign-off's layout and parasitics in functional mode:
setup at SS and hold at FF. Paths at a macro pin rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 34 9 28 9

   * - group
     - setup at SS
     - slack (ps)
     - hold at FF
     - slack (ps)
   * - register to register
     - ``u_rmw.merge_select[1]`` to ``u_rmw.write_status[0]``
     - +89.9
     - ``u_journal.g_buffer[1].captured[88]`` to ``u_flush.gather_word[88]`` (SI)
     - +10.9
   * - input to register
     - ``rst_core_n`` to ``u_core_reset.first_stage`` (maximum delay)
     - +41.2
     - ``reg_wdata[30]`` to ``u_regs.epoch_start[30]``
     - +13.6
   * - input to register, in a port budget
     - ``cpl_id[0]`` to ``u_scoreboard.cpl_near[6]``
     - +57.5
     - ``fill_tdata[22]`` to ``u_fill.beat[22]``
     - +14.5
   * - register to output
     - ``u_scoreboard.ret_id[2]`` to ``ret_id[2]``
     - +120.2
     - ``u_scoreboard.ev_cpl_drop_id[1]`` to ``scan_out[12]``
     - +37.6
   * - into a macro (estimate)
     - ``u_fill.write_high`` to ``wd_in[67]`` of slot 4
     - +134.3
     - ``u_ingest.lookup_read[4]`` to ``we_in`` of slot 4
     - +18.1
   * - out of a macro (estimate)
     - descriptor file ``rdata_out[24]`` to ``u_scoreboard.busy_count[0][6]``
     - +208.4
     - journal buffer 0 ``rd_out[80]`` to ``u_journal.g_buffer[0].captured[80]``
     - +159.7

Port budgets, the worst path of each edge in functional mode:

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 20 10

   * - ports
     - setup at SS
     - slack (ps)
     - hold at FF
     - slack (ps)
   * - west inputs
     - ``fill_tlast`` to ``u_fill.state[1]``
     - +62.4
     - ``fill_tdata[22]``
     - +14.5
   * - west outputs
     - ``u_scoreboard.ret_id[2]`` to ``ret_id[2]``
     - +120.2
     - ``ack_tag[2]``
     - +48.2
   * - east inputs
     - ``cpl_id[0]`` to ``u_scoreboard.cpl_near[6]``
     - +57.5
     - ``cpl_valid``
     - +21.6
   * - east outputs
     - ``u_core_reset.rst`` to ``flush_tvalid``
     - +188.3
     - ``flush_tdata[223]``
     - +43.6
   * - register port inputs
     - ``reg_addr[11]`` to ``u_regs.epoch_start[20]``
     - +5,423.1
     - ``reg_wdata[30]``
     - +13.6
   * - register port outputs
     - ``u_reg_reset.rst`` to ``reg_ack``
     - +5,605.2
     - ``reg_rdata[31]``
     - +41.1

The registers on ``clk_core`` port paths lie within 23.2 ps of the mean arrival at SS (17.5 ps at TT,
14.1 ps at FF), against sign-off's bar of 50 ps, and those on ``clk_reg`` within 1.1 ps. The mean ``clk_core``
arrival is 260.8 ps at SS, the clock skew 46.9 ps and the largest clock slew 31.5 ps at TT.

The worst setup path of the block is the reset pin's. Its input delay of 625 ps counts from the mean clock
arrival, and its maximum delay of 1,000 ps ignores the clock latency, so the path keeps what the period leaves
after the input delay and the arrival: 95 ps for the pin's wire, a buffer, an inverter and the flop's setup.

::

   625.0  904.9 v input external delay
     4.3  909.2 v rst_core_n (in)
    18.3  927.5 v input448/Y (BUFx12f_ASAP7_75t_SL)
     9.3  936.8 ^ _51099_/Y (INVx2_ASAP7_75t_L)
          978.1   data required time (max_delay 1000.0, setup -21.9)
           41.2   slack (MET)

Hold: the flow's figure against sign-off's
-------------------------------------------

The flow repairs hold with a margin of 14 ps, as ``jfe`` does. The table gives each of the ten worst hold ends
at FF in sign-off, with the flow's own figure for the same end: on global routes, which the last hold repair
saw, and on the flow's own extraction of the final layout with the scaled rules, read once for both corners.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - end (pin)
     - flow, global routes (ps)
     - flow, extracted (ps)
     - sign-off FF (ps)
   * - ``u_flush.gather_word[88]`` (SI)
     - +15.8
     - +12.6
     - +10.9
   * - ``g_slot[1].u_slot.bitmap[228]`` (SI)
     - +16.8
     - +12.2
     - +11.7
   * - ``u_flush.low_word[16]`` (SI)
     - +14.4
     - +12.1
     - +11.8
   * - ``u_regs.checkpoints[2]`` (SI)
     - +14.0
     - +12.0
     - +11.9
   * - ``g_slot[1].u_slot.bitmap[14]`` (SI)
     - +14.6
     - +12.4
     - +12.0
   * - ``u_regs.u_config_cdc.source_settle[6]`` (SI)
     - +14.1
     - +13.0
     - +12.8
   * - ``u_regs.checkpoints_copy[10]`` (SI)
     - +14.3
     - +13.8
     - +13.4
   * - ``u_regs.epoch_start[30]`` (D)
     - +14.9
     - +13.5
     - +13.6
   * - ``u_regs.u_snapshot_cdc.dst_data[20]`` (SI)
     - +14.4
     - +14.3
     - +13.7
   * - ``u_regs.epoch_start[31]`` (D)
     - +14.1
     - +13.6
     - +13.7

The flow's worst hold at FF is +14.0 ps on global routes and +11.5 ps on its extraction, against +10.9 ps at
sign-off, which meets the grade's bar of 10 ps with 0.9 ps to spare. On the worst end the two clock paths
differ by 32.1 ps on global routes and 30.1 ps at sign-off, while the link from QN to SI is 5.2 ps slower on
global routes (18.8 fF against 15.3 fF at QN) and the hold check 1.0 ps smaller. The margin was left at 14 ps.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - result
     - figure
   * - insertion delay at SS, scaled rules
     - pass
     - registers 230.3 to 313.1 ps, macros 243.0 to 300.1 ps
   * - SLVT
     - pass
     - 1 of 42,620 cells, no SLVT flop, latch or clock gate
   * - banned cells (``scripts/check_banned.py``)
     - pass
     - 0 of 42,633 instances of the 202 banned masters
   * - pins against the routed DEF of ``jfe``
     - pass
     - after the floorplan, after placement and on the final DEF

The final netlist was also proven equal to the RTL with the flow's equivalence rule (EQUIVALENT), since the
repairs after the tree rebuilt 101 more cones of logic. Cells and macros take 21,658.5 um2 without taps and
fill (``jfe``: 21,396.3 um2), with 5,771 hold buffers (``jfe``: 6,290).

Not run: the rest of sign-off (among them equivalence, gate-level simulation, DRC, LVS, IR and the frozen
table), the scan shift, outline, four-state and shadow checks on the grade, the grade's routed picture and its
hand-off views. The hold repair that the tree and route hooks run after the swap, when hold has fallen under
the margin, was not needed in either try and is untested. The SRAM figures are estimates throughout. The
latest sinks miss the 300 ps aim by 13.1 ps (1g-cts-1).
