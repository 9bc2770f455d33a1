slots6-2: a hold round on the routed database, and why its first form missed
============================================================================

Run slots6-1 left hold at FF at +6.4 ps, under the project's bar of 10 ps, on port paths into the fill's beat
register. As the specification plans for this case (1.0 GHz speed grade, hold), the derivative's flow now ends with
a hold round on the routed database (``flow/hold_eco.tcl``, ``make GRADE=slots6 final``). One session lists the
ends below a margin at FF on the router's extraction with the scaled rules, one reads their setup at SS, and one
puts a ``BUFx3`` in front of each end that misses the margin where setup at SS allows 25 ps a buffer, legalises the
buffers with every other cell locked, and routes only the changed nets again. Each session loads one corner.

First form: margin 17 ps
------------------------

On the slots6-1 layout the stage read the worst end, ``fill_tdata[39]`` into ``u_fill.beat[39]``, at 12.1 ps,
where sign-off read 6.4 ps. The first form took that gap as given and asked for 17 ps. Two tries were timed at
sign-off, the first on uncommitted changes on top of commit 9b4b066 and the second with the stage of commit
f3a2c4c:

.. list-table::
   :header-rows: 1

   * - try
     - ends buffered
     - nets routed again
     - hold at FF, sign-off
     - worst end
   * - 1 (setup read only for the ends below 17 ps)
     - 983
     - 1,966
     - +9.2 ps (``--only slack,...``)
     - ``u_fill.beat[42]``, below 17 ps only after the first routes, and then held back for want of a setup figure
   * - 2 (setup read for the ends below 25 ps)
     - 994
     - 1,988
     - +9.4 ps (whole run, SIGNOFF PASS)
     - ``u_fill.beat[167]``, which the stage read above 17 ps

The second try's whole sign-off passed every check (28 passed, IR drop 2.29%, setup +167.2 ps at SS), but its hold
was still 0.6 ps under the bar, on an end that the stage had not touched.

Cause
-----

Port budgets count from the register nearest the clock's mean arrival (``at_mean_arrival``), which the constraints
pick when they are read. The stage read them before the parasitics, on an unextracted tree, and so counted the
input delays from another register than sign-off's one-corner session at FF (``u_rmw.merge_lpn[8]``, 127.5 ps).
The flow, which reads the constraints on estimated wires with both corners loaded, has the same offset, and that
is also why its repair to 14 ps before detailed routing gave 6.4 ps at sign-off.

The stage now extracts first, reads the constraints on the extracted tree, and reads the parasitics once more for
the ports' loads, as the hand-off views do. On the slots6-1 layout it then reads 6.7 ps at FF against sign-off's
6.4 ps, and the margin returns to the functional ECO's 12 ps. The result is run slots6-3.
