ECO 05: the B0 ECO on routed database 14
========================================

B0 of the clean-checkout `make signoff` of commit 8bcbf2e
(`drt_14_clean_checkout.rst`), built from routed database 14 and
sign-off's extraction of it (`make a0-extraction`) by the scripts of
ECO 04 (`eco/b0_eco.tcl`, `eco/b0_route.tcl`, `eco/b0_final.tcl`), with
B0's constraints (10 ps of hold uncertainty, 100 ps on data nets).

Repair
------

From `logs/asap7/prw/b0/eco.log`, each line on sign-off's extraction for
untouched nets and the placement estimate for new ones::

   frozen: 6695 tree cells, 18546 registers and macros, 5466 clock nets
   B0 a0: hold WNS -8.6 ps, setup WNS -83.6 ps, 3285 slew violators
   B0 slew: hold WNS -8.6 ps, setup WNS -115.9 ps, 28 slew violators
   B0 hold: hold WNS 2.1 ps, setup WNS -115.9 ps, 28 slew violators
   B0 final: hold WNS 2.1 ps, setup WNS -115.9 ps, 28 slew violators

The slew repair found 1,308 nets over 100 ps at SS, added 1,424
buffers and resized 189 cells. Hold repair found 97 endpoints and added
93 hold buffers. The change against A0, from
`logs/asap7/prw/b0/route.log`::

   B0 ECO: 1517 cells added, 189 resized, 114 moved, 0 removed, of 168478 A0 cells
     BUFx2_ASAP7_75t_L           673
     BUFx3_ASAP7_75t_L           480
     BUFx4f_ASAP7_75t_L          146
     HB4xp67_ASAP7_75t_L          93
     BUFx5_ASAP7_75t_L            52

That is 1,706 cells against the cap of 3,000 (ECO 04 took 3,599) and
114 moved against 1,685. The B0 gap report predicted 1,346 on this
database. A0's 90 ps target on the global route left 1,308 nets over
100 ps here, where database 13 left 2,484.

Route
-----

The route keeps the wires of the 5,466 clock nets and routes the
154,792 data nets again. It took 32 minutes on 14 threads (27.7 GB
peak) and left no marker::

   0th 51613   1st 5630   2nd 3141   3rd 194   4th 2   5th 0

Sign-off
--------

The whole `signoff run` of `signoff/prw_b0.toml` (`--record`, 8 jobs,
42 minutes, beside B0's own checks) ends::

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 505 pins over; worst _185038_/C 0.1701 ns (at most 0.1), pb_req_tag[0] 0.168 ns (at most 0.1)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.16021 ns (at least 0), g_lane[1].u_rotator.start_q[5]$_DFFE_PP_/QN to g_lane[1].u_rotator.lane_data[432]$_DFF_P_/D; 1492 of 42429 endpoints miss, by 43.94 ns in all
   OPEN  rtl          4 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row prw_b0:clocks: remove the row
   FAIL  goals        10 of 11 items passed
           fail pending/eco_cells: nothing fails under the pending row prw_b0:goals:eco_cells: remove the row
   SIGNOFF FAIL prw_b0 (not signed off): 24 passed; failed: clocks, goals; open: rtl, slack, electrical

The run fails only on two pending rows whose misses are gone: the
port-register skew now passes on the frozen tree (40.5 ps), and the ECO
fits its cap (1,706 cells, 114 moved against 1,580). Both rows are
removed. Hold passes in both modes at every corner (+0.6 ps with 10 ps
of uncertainty), LVS, DRC, equivalence with A0's netlist and every
frozen item pass, and the drop is 2.38% on VDD and 2.39% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 04 (database 13)
     - ECO 05 (database 14)
   * - cells added or resized, moved
     - 3,599, 345
     - 1,706, 114
   * - setup at SS, func
     - -194.7 ps, 2,266 endpoints
     - -160.2 ps, 1,492 endpoints, TNS -43.9 ns
   * - hold, 10 ps uncertainty
     - -3.7 ps at SS, -1.7 ps at FF
     - +0.6 ps, passed
   * - data pins over 100 ps, SS / TT / FF
     - 1,152 / 91 / 58, worst 353.6 ps
     - 505 / 26 / 23, worst 170.1 ps
   * - port-register skew
     - 50.6 ps
     - 40.5 ps
   * - clock slew at SS / TT / FF, register pins at TT
     - 63.9 ps at SS
     - 64.7 / 56.6 / 53.5 ps, 26.5 ps
   * - flop skew at SS / FF, macros in window
     - 86.3 / 55.7 ps, 4 of 24
     - 90.9 / 61.7 ps, 6 of 24
   * - SLVT share, hold-buffer area
     - 6.02%, 2.71%
     - 6.34%, 2.85%
   * - scan shift simulation
     - 16 of 16
     - 16 of 16

Setup is the one open class that B0 makes worse: the slew buffers cost
32 ps on the repair's estimate (-83.6 to -115.9 ps), and routing every
data net again cost 44 ps more. Most of the 505 pins over 100 ps are
nets that the new route laid longer than the repair's estimate. `make
handoff-b0` built and read back B0's views in the same checkout (542 s).
