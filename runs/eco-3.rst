eco-3: hold at FF, the ECO's repair against sign-off
====================================================

The kit-update ECO asks its hold repair for 14 ps, and its repair reported 14.18 ps at the fast corner, yet
sign-off run eco-2 reads +3.68 ps at FF in both modes. The frozen design, repaired with the same margin before
routing, reads +11.56 ps in sign-off run signoff-5. Both databases of release 1.0 were timed again at FF, once
as the ECO and the flow time them and once as sign-off does, and the parasitics, Liberty files, constraints and
corners were exchanged one at a time between the two sessions.

Worst endpoints
---------------

Sign-off's worst hold ends on ``jfe_eco`` are the journal buffers' write data and the fill beat register behind
``fill_tdata``. Function and shift mode give the same paths and figures to 0.01 ps, because hold is checked on
the same edge with the same derates in both.

::

  u_journal.g_buffer[1].u_sram.u_ram/wd_in[114]   from u_journal.header_word[114]/QN   3.68 (MET)
  u_journal.g_buffer[0].u_sram.u_ram/wd_in[114]   from u_journal.header_word[114]/QN   6.74 (MET)
  u_fill.beat[91]/D                               from fill_tdata[91]                  7.29 (MET)

The ECO's own last timing said 4.7 ps at the fast corner on the same first endpoint (``round 1, routed,
scaled rules`` in its log). The repair itself had ended on 14.179 ps and had not touched that path, because
it read 19.47 ps there.

Cause
-----

The ECO swaps 13,359 banned cells and remaps 35 gates into 70 cells in place, and its legalisation then moves
7,547 cells, 207 of them by more than 10 um. The repair times each net of a moved cell on the frozen layout's extracted wires plus an
estimated wire as long as the move, at the flow's signal wire capacitance (0.1907 fF/um, fitted over 400 nets
with a correlation of 1.000). The router then joins the moved cells with wires hardly longer than before, so
the repair saw data paths slower than they are. On the worst path the inverter ``_35921_`` moved 11.4 um, and
both its nets carried 2.18 fF of wire that the routed layout does not have.

::

  net _04797_ (header_word[114]/QN)   wire 2.90 fF frozen   5.08 fF in the repair   3.02 fF routed
  net _12019_ (_35921_/Y)             wire 2.97 fF frozen   5.15 fF in the repair   2.80 fF routed

The repaired round was routed and extracted again, and the router's own extraction then gave 4.7 ps. The loop
stops when no endpoint is below zero, not when all meet the margin, so the two remaining rounds were not run.

The rest of the gap is the extraction. The router's extraction gives 7% more capacitance in total than
sign-off's with the same scaled rules (14% on the median net), which makes the data paths slower and the
clock slightly later. Exchanging the SPEF alone brings the ECO's worst figure to sign-off's within 0.003 ps.
Liberty, constraints, timer and corner count change nothing on register paths. The fast Liberty sets differ
(sign-off adds RVT files and edited copies of the SEQ files without the ICG arcs' ``when``), but no RVT cell is
used and the figures are equal to 0.001 ps. Both sets are at 0.77 V and 0 C, with typical views of the macros.
Derates (0.95 early), 10 ps of uncertainty, propagated clocks and CRPR are the same in both. The rules hold one
model, so ``ext_model_index 0`` is the only choice, and both timers count coupling capacitance as grounded.
Sign-off's cut resistances are part of its extraction (without them it would read 0.8 ps better), and the
router's extraction carries a similar total resistance.

Port paths have one more term. The input delay counts from the register that ``at_mean_arrival`` picks. With
two corners loaded, the router's session picks another register than sign-off's one-corner session, so port
hold reads 2.2 ps better in the flow (1.95 ps from the corner count, 0.23 ps from the timer).

.. list-table:: Hold at FF on ``jfe_eco`` by view, and the step between views (ps)
   :header-rows: 1

   * - endpoint
     - repair
     - routed, own extraction
     - sign-off
     - moved cells
     - clock nets' SPEF
     - data nets' SPEF
     - port reference register
     - Liberty, SDC, timer
   * - ``g_buffer[1]`` ``wd_in[114]``
     - 19.47
     - 4.72
     - 3.68
     - -14.75
     - -0.23
     - -1.01
     - 0
     - 0.00 to -0.02
   * - ``g_buffer[0]`` ``wd_in[114]``
     - 21.56
     - 7.65
     - 6.74
     - -13.92
     - -0.19
     - -0.90
     - 0
     - 0.00 to -0.03
   * - ``beat[91]``
     - 16.32
     - 10.34
     - 7.29
     - -5.97
     - -0.24
     - -0.65
     - -2.18
     - 0.00
   * - ``g_buffer[1]`` ``wd_in[98]``
     - 25.50
     - 15.38
     - 13.37
     - -10.12
     - -0.52
     - -1.50
     - 0
     - 0.00

The steps add up to sign-off's figure with 0.20 ps of fill, which the ECO places after its last timing. Of the
twelve worst endpoints, every one that lost more than 3 ps from the repair to the routed layout has a moved
cell on its data path.

The frozen design did not meet this, because its repair ran at global routing on estimates of every net from
its global routes. It read 14.0 ps there, 12.17 ps on the router's extraction of the routed layout and 11.56 ps
at sign-off, on scan links between flops (``u_flush.low_word[19]/SI`` first).

Fix
---

Hold after routing is repaired on parasitics that sign-off would extract, and never on estimates of routed
nets. A SPEF is written from the routed DEF by OpenROAD's extraction with the scaled rules, model 0 and
sign-off's cut resistances, and read for both corners, since the kit has one RC model for SS, TT and FF. The
repair runs with the fast corner alone, so that port budgets count from the register that sign-off uses. Only
new and resized cells move, the changed nets are routed again, and the round is extracted and timed again
until every endpoint meets the margin, not zero. A session of the fast corner alone on that SPEF gave
sign-off's figure exactly, on both databases.

One such round was run on the eco-2 database in a scratch folder, for each setting below. Sign-off's view is
a one-corner session with sign-off's Liberty, SPEF and mode SDC. Setup at SS is from the same kind of session.

.. list-table:: One post-route hold round on the eco-2 database
   :header-rows: 1

   * - parasitics the repair reads
     - corners in the repair
     - margin (ps)
     - instances changed
     - repair's figure (ps)
     - hold at FF, sign-off's view (ps)
     - setup at SS (ps)
   * - as released (eco-2)
     - slow, fast
     - 14
     - 14,858
     - 14.18
     - 3.68
     - 186.2
   * - router's extraction
     - slow, fast
     - 14
     - 1,464
     - 14.08
     - 11.34
     - 186.0
   * - sign-off's extraction
     - slow, fast
     - 14
     - 1,924
     - 14.15
     - 11.93
     - 185.6
   * - sign-off's extraction
     - slow, fast
     - 12
     - 947
     - 12.21
     - 9.16
     - 185.6
   * - sign-off's extraction
     - fast
     - 11
     - 809
     - 11.19
     - 11.17
     - 185.7

With sign-off's extraction, register paths ended within 0.02 ps of the repair's figure or above it. With two
corners in the repair, port paths ended 2.2 to 3.0 ps below it. With the fast corner alone, port paths ended
above it too, and the round met 10 ps with a margin of 11 ps. The extra picosecond is kept for the wires of the
repair's own nets, which it can only estimate, so that one round is enough. The margin of 14 ps before
routing stays, because the frozen design lost 2.4 ps from its global-route estimates to sign-off.

Not checked
-----------

The rounds above are scratch runs on the released ECO database and were not signed off. They were checked for
router DRC (0 violations each), hold at FF in both modes and setup at SS, but not for slew, capacitance,
antennas, IR drop or the TT corner. A repair with the fast corner alone cannot see setup at SS, which had
186 ps to spare here and will have far less at 1.0 GHz, so a setup check at SS must follow each round there.
The ECO's database cannot be read by OpenROAD's own build (its schema is newer), so sign-off's import of the
ECO's DEF was timed in its place. SLVT cells are not in either release database, so the SLVT fast views were
not compared.
