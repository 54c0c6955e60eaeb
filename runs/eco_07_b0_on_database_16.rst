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
