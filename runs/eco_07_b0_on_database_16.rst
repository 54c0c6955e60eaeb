ECO 07: the B0 ECO on routed database 16
========================================

B0 built from routed database 16 (`drt_16_clean_checkout.rst`) and
sign-off's extraction of it, with B0's constraints (10 ps of hold
uncertainty, 100 ps on data nets). ECO 06 on database 15 ended at
-196.2 ps of setup, since its hold repair ran with
`-allow_setup_violations` from the start and took setup from -78.4 to
-190.2 ps on its own estimate. Three changes were made to the scripts
for this run (commit 00a4a83):

- Setup is repaired after the slew repair and before hold, on the worst
  path of each round (`-repair_tns 0`), with 20 ps kept for the new
  route.
- Hold is repaired first without giving up setup. A second pass that
  allows setup violations runs only for the endpoints left.
- A new step after the detailed route (`eco/b0_swap.tcl`) extracts the
  routed block and changes only threshold flavours, which need no new
  wire. It puts back A0's LVT cell where the repair's SLVT swap is not
  needed to fit the cap, then swaps LVT cells on the paths that still
  miss setup and on the drivers of pins over 100 ps.

Repair
------

Two runs of the repair were stopped before this one, on the count of
cells and not on timing:

- With a slew margin of 10% (`repair_design -slew_margin 10`, a 90 ps
  target), the slew repair alone inserted 4,044 buffers and resized 995
  cells, against a cap of 3,000 for the whole ECO.
- With setup repaired over every failing endpoint, the repair had
  resized 850 cells and inserted 104 buffers after 1,560 rounds, while
  the worst slack moved between -23 and -32 ps.

From `logs/asap7/prw/b0/eco.log` of the run that was kept, each line on
sign-off's extraction for untouched nets and the placement estimate for
new ones::

   B0 a0: hold WNS -5.2 ps, setup WNS -52.2 ps, 3886 slew violators
   [INFO RSZ-0038] Inserted 1479 buffers in 1354 nets.
   B0 slew: hold WNS -9.7 ps, setup WNS -99.8 ps, 33 slew violators
   [INFO RSZ-0051] Resized 1787 instances: 118 up, 15 up match, 0 down, 1654 VT
   B0 setup: hold WNS -9.7 ps, setup WNS -23.9 ps, 43 slew violators
   [INFO RSZ-0032] Inserted 81 hold buffers.
   B0 hold: hold WNS 2.0 ps, setup WNS -23.9 ps, 43 slew violators
   B0 final: hold WNS 2.0 ps, setup WNS -23.9 ps, 33 slew violators

Hold met its 2 ps margin without giving up setup, so the second hold
pass did not run. The setup repair stopped at -23.9 ps on out_ready into
the output FIFO's word count, whose 17 gates are all SLVT in A0 already.
The change against A0, from `logs/asap7/prw/b0/route.log`::

   B0 ECO: 1616 cells added, 1828 resized, 184 moved, 0 removed, of 171855 A0 cells

That is 3,444 cells, over the cap of 3,000. Of the 1,828 resized, 1,654
changed only their threshold flavour, and the swap step after the route
takes back as many of those as the cap needs. The global route of the
6,899 touched nets left 2 overflowing tracks.

Route
-----

The route keeps the wires of the clock nets and routes the 154,487 data
nets again. On 10 threads, beside A0's sign-off run and for a while a
CI run, it took 2 h 3 min (27.1 GB peak; ECO 05 took 32 minutes on 14
threads) and left no marker and no antenna violation::

   52017   5291   3008   150   7   1   1   0

Threshold swaps
---------------

From `logs/asap7/prw/b0/swap.log`, timed on the step's own extraction of
the routed block (OpenRCX with the kit's rules, as sign-off extracts)::

   B0 swap routed: hold WNS -0.4 ps, setup WNS -70.3 ps, 973 slew violators
   B0 swap: 3444 cells added or resized before the swap, 1492 of them only to SLVT
   revert round 4: 194 cells back to A0's cell, 2650 changed, setup WNS -70.3 ps
   swap round 2: setup WNS -55.2 ps, 6 cells swapped below -45.2 ps
   swap round 4: setup WNS -55.2 ps, 297 cells swapped below 10.0 ps
   slew: 76 drivers swapped
   B0 swap: 794 cells back to A0's cell, 382 swapped to SLVT, 0 undone for hold, 2950 cells added or resized
   B0 swap final: hold WNS -0.4 ps, setup WNS -55.2 ps, 902 slew violators

Putting 794 cells back to LVT cost nothing at the worst path (-70.3 ps
before and after), so most of the repair's threshold swaps had been made
on paths that the later swaps of the same repair mended. The worst path
after the route is packet-buffer data into staging bank 0's write data
again (-55.2 ps), and the first swaps took it from -70.3 ps. The cap was
reached in the fourth round, with every path under 10 ps open to swaps.

The route left 973 pins over 100 ps, against 33 on the repair's
estimate. Swapping their drivers to SLVT brought only 71 of them under
the limit. The worst are two placement buffers and a gate at 290 to 293 ps,
on nets that the new route laid long.

The report lines between the rounds are not all sound. After a round of
swaps, OpenSTA's worst slack read -1,284.1 ps and -1,196.8 ps once each,
and -55.2 ps again at the next query with no change between. Round 5
took its window from the false figure and swapped nothing, which cost
nothing here, since the cap had been reached in round 4.

GDS
---

The first B0 sign-off run on this ECO failed DRC and LVS on its GDS,
with classes that no stock block has::

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 10.143 um, ...
   FAIL  drc          2 of 8 items passed
           fail rule/V1.M2.EN.2: 54252 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/M3.S.6: 3101 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The swap step had written the block that it had extracted, and the
extraction re-encodes every wire as one path through its vias. The DEF
written from it held each net as a few long paths instead of one path
per segment (1.4 million lines of nets against 4.5 million for A0).
KLayout's DEF reader warned that it joined 11 of those paths, each
ending in a 3 nm M2 stub with no extension (net `_002462_` at x =
128.817 to 128.820 um, for one), and those are the 11 shapes that the
GDS check reports as missing, though the neighbouring M2 still covers
each point. The enclosure and spacing markers were not traced one by
one, but they are new with this encoding. The step now changes the
cells in a fresh copy of the routed database (commit c4a7458). The DEF
of the rebuilt B0 holds one path per segment again (4.4 million lines),
and KLayout reported no joined path. The swaps are the same: 1,176
cells differ from the routed database, which are the 794 put back and
the 382 swapped. The first run had passed bench, equivalence, coverage,
mutants, placement, frozen, crossings, the gate-level bench, the grid
and power before it was stopped, and it gave no timing figure.

Sign-off
--------

B0's whole `signoff run` (`signoff/prw_b0.toml`, `--record`, 11 jobs)
ran on the rebuilt GDS, beside B0's extraction (`--only parasitics`)
and B0's own checks on it. Its failing items::

   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.055597 ns (at least 0), pb_rsp_data[307] to u_stage.g_bank[0].g_half[1].u_staging.write_data[51]$_DFF_P_/D; 42 of 42406 endpoints miss, by 0.5528 ns in all
           fail hold/func/FF: -0.000352 ns (at least 0), g_lane[0].u_rotator.lane_data[499]$_DFF_P_/QN to u_stage.g_bank[0].g_half[1].u_staging.write_data[177]$_DFF_P_/SI; 2 of 42402 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 902 pins over; worst place54664/A 0.293 ns (at most 0.1)
   OPEN  rtl          4 of 6 items passed
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.077333 ns (at most 0.05), u_out_fifo.out_data[452]$_DFFE_PP_/CLK at 0.5509, mean 0.4736; 312 of 5711 port registers over
   PASS  goals        10 of 10 items passed
   SIGNOFF OPEN prw_b0 (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every miss is listed in `signoff/pending`. The goals read 2,950 cells
added or resized against 3,000 and 184 moved, 1,429 under 1% of A0's
cells. The static drop is 2.30% on VDD and 2.24% on VSS, and power on
the sign-off workload 249.7 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 06 (database 15)
     - ECO 07 (database 16)
   * - cells added or resized, moved
     - 1,974, 158
     - 2,950 (1,616 added, 1,334 resized), 184
   * - setup at SS, func
     - -196.2 ps, 1,301 endpoints, TNS -41.0 ns
     - -55.6 ps, 42 endpoints, TNS -0.55 ns
   * - hold, 10 ps uncertainty
     - -1.0 ps at FF on 3 endpoints
     - -0.4 ps at FF on 2 endpoints
   * - data pins over 100 ps, SS / TT / FF
     - 504 / 39 / 26, worst 323.1 ps
     - 902 / 145 / 88, worst 293.0 ps
   * - clock slew at SS, register pins at TT
     - 85.0 ps
     - 65.3 ps, 30.2 ps
   * - flop skew at SS / FF, macros in window
     - A0's tree
     - 137.7 / 89.5 ps, 10 of 24
   * - SLVT share, hold-buffer area
     - not kept
     - 6.18%, 3.60%
   * - scan shift simulation
     - 16 of 16
     - 16 of 16

Setup is close to A0's (-52.1 ps) instead of 144 ps worse. What remains
is the packet-buffer path that A0 misses too, and out_ready into the
output FIFO's word count, which is SLVT throughout. The slew limit is
missed on more pins than with ECO 06, because the repair's estimate (33
pins over) does not hold once every data net is routed again. A second
slew repair on the routed extraction, with a route of the nets that it
touches, was not run, and the threshold swaps had already reached the
cap of 3,000 cells.

`make handoff-b0` then built B0's views from B0's extraction and read
each one back (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both
modes and the GDS).
