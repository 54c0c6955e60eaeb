ECO 03: the B0 ECO on routed database 08
========================================

B0 of release 1.0, built inside the clean-checkout `make signoff`
(`drt_08_clean_checkout.rst`) from routed database 08 and a run of
sign-off's parasitics check on it (`make a0-extraction`), by the same
scripts as ECO 02 (`eco/b0_eco.tcl`, `eco/b0_route.tcl`,
`eco/b0_final.tcl`), with B0's constraints (10 ps of hold uncertainty,
100 ps on data nets).

Repair
------

From `logs/asap7/prw/b0/eco.log`, each line on sign-off's extraction for
untouched nets and the placement estimate for new ones::

   frozen: 6709 tree cells, 18442 registers and macros, 5490 clock nets
   B0 a0: hold WNS -32.9 ps, setup WNS -152.6 ps, 26770 slew violators
   B0 slew: hold WNS -32.9 ps, setup WNS -161.8 ps, 75 slew violators
   B0 hold: hold WNS 2.0 ps, setup WNS -306.4 ps, 75 slew violators
   B0 final: hold WNS 2.0 ps, setup WNS -306.4 ps, 75 slew violators

The slew repair found 5,837 nets over 100 ps at SS, added 7,372
buffers and resized 1,597 cells. Hold repair found 1,290 endpoints and
added 1,066 hold buffers, reaching +2.0 ps on the estimate. The change
against A0, from `logs/asap7/prw/b0/route.log`::

   B0 ECO: 8563 cells added, 1597 resized, 811 moved, 0 removed, of 160058 A0 cells
     BUFx2_ASAP7_75t_L          3557
     BUFx3_ASAP7_75t_L          1993
     HB4xp67_ASAP7_75t_L        1179
     BUFx4f_ASAP7_75t_L          613
     BUFx5_ASAP7_75t_L           478
     HB1xp67_ASAP7_75t_L         455

That is 10,160 cells against the cap of 3,000 and 811 moved against
1,600 (1% of A0's cells). The B0 gap report had predicted 12,692 on
this database.

Route
-----

The route keeps the wires of the 5,490 clock nets and routes the
139,361 data nets again on their global routes. It took 55 minutes on
14 threads (28.3 GB peak) and left four markers, all at the power strap
pair beside payload macro 2 where A0 keeps its own::

   0th 57661   1st 5782   2nd 3586   3rd 357   4th 80   5th 51   8th 18
   12th 10     14th 4     15th 4     16th 4

ECO 02 on database 06 left 22, sixteen of them in front of staging
bank 0 half 1; that spot is clean here.
