place-6: eight segment slots
============================

The RTL drop with SLOTS 8 (32,260 cells, 7,991 registers after synthesis) was placed on the floorplan of
place-5. The row holds ten 256x128 macros in five facing pairs, S0 to S7 then J0 and J1, with a channel
between the partners of each pair, and the floorplan script placed it without change. The floorplan check
passed:

::

   outline      pass  core 246.8 x 153.9 um, 1.604:1
   utilisation  pass  placed 54.7% (cells 5803 um2, macros 14981 um2); outline set at 52%, aspect 0.625
   macro_row    pass  10 macros on the south edge, facing in pairs
   keep_outs    pass  5 channels, each with a partial keep-out; no cell over a macro
   scan_chains  pass  16 chains of 499 to 501 flops, 7991 in all

The setup repair after legalisation started at -187.3 ps on ``u_rmw.write_enable`` and ended at +55.0 ps with
no failing end.

.. list-table::
   :header-rows: 1

   * - figure
     - place-5 (SLOTS 6)
     - place-6 (SLOTS 8)
   * - cells after synthesis
     - 28,039
     - 32,260
   * - core (um)
     - 224.4 x 140.1
     - 246.8 x 153.9
   * - WNS / TNS after repair (ps)
     - +259.3 / 0
     - +55.0 / 0
   * - instances after placement
     - 37,549
     - 43,478

The picture ``jfe_place.png`` is of this run. Its cells crowd the middle of the north strip at the placement
density of 0.55, which route-1 showed to be the cause of its overflow (see there). Unchecked here: hold,
routing, equivalence.
