meco-2: jfe_slots6_meco on the rebuilt jfe_slots6
=================================================

``make meco THREADS=4`` ran the metal-only ECO that adds ``CAPABILITY`` on a copy of the routed database of the
``jfe_slots6`` of run slots6-5, with the patches of release 1.4 applied after the core reset correction's (commit
930cc62). The derivative's flow and the ECO took 9 minutes together. ``signoff run signoff/jfe_slots6_meco.toml -j
14 --record`` gave SIGNOFF PASS in 16 minutes on commit b47135f, and ``make GRADE=slots6 check-meco-own`` ran after
it.

::

   spares rewired: 2 (spare_r4c5_oai21, spare_r4c6_oai21), other instances rewired: 2
   nets changed, each without its base wire: 10, removed: 0
   held nets with the base's pins and wiring: 39942 of 39942
   masks changed: M2 V1 V2 M3 V3 M4 V4 M5; held masks changed: none
   MECO DEF PASS, MECO MASKS PASS, MECO TIMING PASS
   SIGNOFF PASS jfe_slots6_meco: 30 passed; not applicable: antenna, rebuilt, levels, record

The patch is that of run meco-1: the same two spare OAI21 gates and the same ten nets, on the new base. Sign-off's
timing equals that of the base to the tenth of a ps: setup at SS +157.2 ps in func and +1036.1 ps in shift, hold at
FF +8.9 ps, port register skew 33.5 ps, clock skew 43.7 ps, static IR drop 2.29% and power at TT 73.7 mW
(estimates). Hold at FF therefore misses the project's bar of +10 ps on the base's scan link, as in run slots6-5.
The ECO's own checks passed, and the derivative's checks on its files found the base's two other misses again: the
layer capacitance check on net ``_07511_`` (M2 at 1.1191 against 1.10) and a row and ``rebuffer1705`` over 30 um
from a spare island. All three stand in ``signoff/pending``. Sign-off's coverage of the patched RTL is 99.84% of lines and 99.43% of branches,
and its mutants check caught 27 of 30 and 18 of 20 in control logic.
