handoff-1: the timing views of five databases against the blocks' own timing
============================================================================

The hand-off views of all five databases were built with the block's derates kept and a ``shift`` view beside
each ``func`` view (``make -j3 handoff THREADS=4``, about 6 minutes), checked (HANDOFF PASS, and every fault of
``make check-handoff-faults`` seen), and compared with the blocks' own timing (``make -j4 handoff-arcs
THREADS=2``, about 7 minutes), on commit 671bacd. The databases of ``jfe``, ``jfe_eco``, ``jfe_eco2`` and ``jfe_1g``
are those of release 1.2 rebuilt from the same files; that of ``jfe_slots6`` is run slots6-3's.

The comparison times the hand-off netlist with the view's SPEF, SDC and derates in OpenSTA, then the same ports on
the view alone. A difference is the view's figure less the block's, in ps. The last column applies a 5% cell
derate to the instance, as the chip does. ``func`` and ``shift`` give the same figures on every database.

Summary over the three ports an edge, ``func``:

.. list-table::
   :header-rows: 1

   * - database
     - corner
     - late clock-to-output
     - early clock-to-output
     - input checks
     - outputs with 5% on the instance
   * - ``jfe``
     - SS
     - down to -32.6
     - up to +19.8
     - -0.1 to +0.3
     - within 0.6
   * - ``jfe``
     - TT
     - down to -23.2
     - up to +14.4
     - 0.0 to +0.3
     - within 0.5
   * - ``jfe``
     - FF
     - down to -17.8
     - up to +11.1
     - -0.1 to +0.2
     - within 0.4
   * - ``jfe_eco``
     - SS
     - down to -33.2
     - up to +20.2
     - 0.0 to +6.2
     - within 0.8
   * - ``jfe_eco``
     - TT
     - down to -23.7
     - up to +14.7
     - 0.0 to +0.5
     - within 0.5
   * - ``jfe_eco``
     - FF
     - down to -18.3
     - up to +11.3
     - -0.1 to +0.2
     - within 0.5
   * - ``jfe_eco2``
     - SS
     - down to -33.5
     - up to +20.2
     - -0.1 to +6.2
     - within 0.8
   * - ``jfe_eco2``
     - TT
     - down to -23.9
     - up to +14.7
     - 0.0 to +0.5
     - within 0.5
   * - ``jfe_eco2``
     - FF
     - down to -18.4
     - up to +11.3
     - -0.1 to +0.2
     - within 0.5
   * - ``jfe_1g``
     - SS
     - down to -24.0
     - up to +19.6
     - 0.0 to +16.8
     - within 0.6
   * - ``jfe_1g``
     - TT
     - down to -17.5
     - up to +14.4
     - -0.1 to +11.6
     - within 0.3
   * - ``jfe_1g``
     - FF
     - down to -13.5
     - up to +11.3
     - 0.0 to +9.1
     - within 0.3
   * - ``jfe_slots6``
     - SS
     - down to -29.0
     - up to +17.4
     - -0.1 to +0.6
     - within 0.8
   * - ``jfe_slots6``
     - TT
     - down to -20.5
     - up to +12.7
     - -0.1 to +0.3
     - within 0.7
   * - ``jfe_slots6``
     - FF
     - down to -15.9
     - up to +9.9
     - 0.0 to +0.2
     - within 0.5

The derivative's table at SS, ``func``:

::

   port paths through 2494 macro pins: 0
   edge   port           figure     block      view difference   with 5%
   west   upd_valid      setup      126.2     126.3       0.2       0.2
   west   upd_valid      hold       131.3     131.1      -0.1      -0.1
   west   ack_valid      late       574.7     548.1     -26.6       0.8
   west   ack_valid      early      322.3     339.2      16.9      -0.1
   east   cpl_valid      setup       49.3      49.4       0.1       0.1
   east   cpl_valid      hold       112.9     112.9       0.0       0.0
   east   flush_tvalid   late       625.3     596.2     -29.0       0.8
   east   flush_tvalid   early      332.5     349.8      17.4      -0.1
   north  reg_req        setup      273.9     274.5       0.6       0.6
   north  reg_req        hold        19.1      19.0      -0.0      -0.0
   north  reg_ack        late       367.7     350.5     -17.2       0.3
   north  reg_ack        early      203.9     214.7      10.7      -0.0

The view writer keeps the derates in the input checks, which agree with the block within 0.6 ps, except at the
register port of the ECOs (up to +6.2 ps) and of the grade (up to +16.8 ps), where the view asks for more, on the
safe side. It leaves the clock-to-output arcs underated, so the late ones are about 5% short and the early ones
about 5% long. A 5% derate on the instance brings them within 0.8 ps. No port path passes through a macro.
