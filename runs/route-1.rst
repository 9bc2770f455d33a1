route-1: global route overflow over the macro row
=================================================

The first route of place-6 and cts-2 overflowed in global routing and was stopped in detailed routing:

::

   [INFO GRT-9038] Overflow of the first routes: 203961 tracks on 52659 gcell edges, 38585 edges short of tracks.
   [INFO GRT-9038] Overflow: 6676 tracks on 5399 gcell edges, 0 edges short of tracks.

Of 8,964 congested gcells in the last report, 7,366 were short of horizontal tracks, nearly all over the middle of
the macro row (x 60 to 140 um, y 0 to 100 um), under the crowd of cells in the north strip. The SRAMs block M1 to
M4, so every horizontal wire over the row runs on M6, and the row's own grid gave M6 a strap pair every 2.7 um
there, a third of its tracks.

Fix
---

Three changes were made together and judged at global route (route-2):

- The row's M6 straps keep the core pitch of 5.4 um. Its M5 straps stay at 2.7 um, so the row's grid is still
  twice as dense on the layer that joins the SRAM supply pins.
- The placement density falls from 0.55 to 0.45, which spreads the north strip's logic east and west over room
  that was left empty.
- M5 to M7 keep 10% of their tracks in reserve for the detailed router, not 25% (``flow/fastroute.tcl``).

route-2 then ended global routing with 6 gcell edges over by one track each, and detailed routing closed its
signal nets, but left 40 cut spacing faults on V6 of VSS. They stood where the grid of the descriptor file
ends inside an M7 strap pair, so the M6 to M7 vias of that grid and of the core grid met. The floorplan script
now moves each small macro west until the edges of its grid clear the M7 straps. route-3 routed with no fault.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
     - route-3
   * - first global route overflow (tracks)
     - 203,961
     - 117,303
     - 121,808
   * - final global route overflow
     - 6,676 tracks on 5,399 edges
     - 6 edges, 1 track each
     - 9 edges, 1 track each
   * - WNS after global route repair, SS (ps)
     - -65.0
     - +121.6
     - +90.6
   * - detailed route faults
     - stopped
     - 40 (V6 cut spacing, supply)
     - 0

route-3 also took a new RTL drop and a soft keep-out in the mouth of each channel (8 um north of the row),
which did not remove the last overflow at the channel mouths.
