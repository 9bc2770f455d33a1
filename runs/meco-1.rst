meco-1: CAPABILITY as a metal-only ECO on the derivative's base
===============================================================

The stage ran on the signed-off base of run slots6-4 (``make meco THREADS=8``, 3 minutes, most of it the mask
comparison), after ``make meco-patch-equiv`` (synthesis of the patched RTL, the patch and its proof, 1 minute).
The result was signed off with ``signoff run signoff/jfe_slots6_meco.toml -j 8 --record`` (18 minutes), and the
ECO's own checks were run with ``make GRADE=slots6 check-meco-own THREADS=4``.

Patch
-----

The synthesis of the patched RTL (27,229 cells) differs from the base in the next state of ``reg_rdata[1]`` and
``reg_rdata[2]`` alone. Each takes a spare OAI21 on three nets of the base, ``_12401_`` (0 exactly when
``reg_addr[15:4]`` is 3), ``_12415_`` (0 exactly when ``reg_addr & 0xFF0F`` is 0x000C) and the old read value's
complement, in place of the inverter that fed pin A1 of its AO32::

   registers changed: 2
   form: oai21 (set), 2 spare cells
   spare_r4c6_oai21 OAI21x1_ASAP7_75t_L at (144.288, 128.790) um: A1=_12401_ A2=_12415_ B=_12448_, output meco_net1
   spare_r4c5_oai21 OAI21x1_ASAP7_75t_L at (120.582, 128.790) um: A1=_12401_ A2=_12415_ B=_12455_, output meco_net2
   of them with base wiring above M5: 0
   Verdict: EQUIVALENT (exit 0) ... equivalence: exit 0 after 5 s

Island ``r4c6`` is nearest to both registers but holds one OAI21, so bit 2 takes the next one, 24 um further.
Every tapped net had a single equal choice on the patterns, and none had wire above M5. The two inverters
``_32678_`` and ``_32685_`` now drive nets without a load. They stay, since a metal-only change removes no cell.

Layout
------

::

   meco: 2 spares and 2 other instances rewired, 10 nets changed, 0 of them left without pins
   held nets with the base's pins and wiring: 37958 of 37958
   wiring faults: 0, antenna violations: 0, routing rule violations: 0
   masks changed: M2 V1 V2 M3 V3 M4 V4 M5
   held masks changed: none

.. list-table::
   :header-rows: 1

   * - net
     - change
     - base um
     - ECO um
   * - ``_12401_``, ``_12415_``
     - tapped by both spares
     - 10.3, 19.4
     - 43.7, 51.6
   * - ``_12448_``, ``_12455_``
     - tapped by one spare
     - 2.2, 2.7
     - 9.3, 33.1
   * - ``meco_net1``, ``meco_net2``
     - new, spare output to AO32 pin A1
     - none
     - 9.5, 33.7
   * - ``_12449_``, ``_12456_``
     - lose their only load
     - 10.1, 5.6
     - none
   * - ``spare_r4c5_low``, ``spare_r4c6_low``
     - tie nets, lose the spares' pins
     - 4.6, 4.5
     - 4.6, 4.9

The changed masks lie between (120.5, 126.5) and (152.6, 141.1) um. M2 to M5 change because the new wires and
their vias run there; V1 changes at the pins that were rewired. M1, the base layers and every layer from V5 up
are unchanged, since no changed net had wire above M5 in the base and the route was held to M2 to M5.

The picture (``make meco-region-image``) shows the window from (112, 118) to (160, 143) um. The layout is drawn
in grey, the eight changed nets that keep a wire are drawn bright by layer (M2 blue, M3 green, M4 yellow, M5
orange, vias white), and the two rewired spares are boxed and named. It was drawn from the DEF of a rebuild of
the base and the ECO with the same sources, whose list of changes gives the figures of the table above.

.. image:: jfe_slots6_meco_region.png
   :width: 600
   :alt: the ECO's region with the layout dim, the changed nets bright and the two rewired spares boxed

Timing
------

The stage's own timing, one mode and corner a session on the router's extraction with the scaled rules::

   mode   corner          setup ps         hold ps  patch ends of the ECO
                     base      ECO    base     ECO
   func   SS        147.7    147.7    30.5    30.5  setup 5355.7 ps (u_regs.reg_rdata\[2\]$_DFFE_PP_/D), hold 38.0 ps ...
   func   FF        358.8    358.9    12.3    12.3  setup 5640.8 ps (u_regs.reg_rdata\[2\]$_DFFE_PP_/D), hold 13.5 ps ...
   shift  FF       1060.5   1060.5    12.3    12.3  ...

The worst patch end is ``reg_rdata[2]`` with 5.4 ns of setup at SS, on its 4 ns budget from ``reg_addr``. The
patched D pins hold by +35.0 and +35.3 ps at FF, so no spare buffer was needed.

Sign-off
--------

::

   PASS  frozen       15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS jfe_slots6_meco: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - base (slots6-4)
     - ECO (meco-1)
   * - setup at SS, TT, FF (func); SS (shift)
     - +161.3, +296.1, +362.3; +909.5 ps
     - +161.3, +296.1, +362.3; +909.5 ps
   * - hold at SS, TT, FF (both modes)
     - +28.8, +18.6, +11.7 ps
     - +28.8, +18.6, +11.7 ps
   * - port register skew, clock skew, latency
     - 14.1, 27.9, 233.6 ps
     - 14.1, 27.9, 233.6 ps
   * - cells added, removed, resized, moved (sign-off)
     - 
     - 0, 0, 0, 0
   * - nets rerouted (sign-off)
     - 
     - 10
   * - spares rewired (the stage's list)
     - 0 of 363 in use
     - 2 (``spare_r4c5_oai21``, ``spare_r4c6_oai21``)
   * - static IR drop, power at TT (estimates)
     - 2.29%, 73.2 mW
     - 2.29%, 73.2 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0

Sign-off's frozen check holds base layers, placement, ports, pins, pin order, outline and clock tree against the
base, and V5 to M9 as layers. Its count of changed cells reads 0 for rewired spares, so the stage's list gives the
two spares. The first run also held M1, and failed there: sign-off counts the M1 part of each new VIA12 on a
rewired pin as M1, though the M1 mask of the GDS is unchanged. M1 is no longer held, and the second run passed.
The sign-off fault entry empties the RTL patch, and the regs run then fails.

Own checks
----------

All pass: insertion 208.6 to 267.9 ps at SS, SLVT 0 of 36,322 cells, outline, four-state run on the patched
RTL, scan shift (16 chains of 459 to 460 flops), shadow release and its fault, banned cells and the banned list,
layer capacitance, macros as in the base, pin order against jfe, the spares in use equal to the stage's list, the
patch's proof and its faults, the layout netlist against the patch, the stage's faults, the CAPABILITY bench at
eight slots and its faults, and the four CAPABILITY mutants. Not checked: the per-type reach of the spares left
after this ECO (two of 33 OAI21 are now used).
