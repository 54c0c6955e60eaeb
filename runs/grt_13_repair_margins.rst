Global route 13: the repair's blind spots and the B0 slew margin
================================================================

Routed database 12 left three things that the repair on the global route
should have caught: a `test_mode` net at 449 ps, hold endpoints that
the full route after the repair took back under the 10 ps margin, and
2,411 data nets over B0's 100 ps. Each was traced on database 12's own
global route and sign-off extraction, and one change was then run on
the clock tree of commit 0b36558's clean-checkout run.

The test_mode net
-----------------

The net runs 170 um from an `INVx1` at the south edge to the three gates
of the core reset synchronizer's bypass. The flow's SDC ties
`test_mode` to 0 in func, and the resizer leaves every driver that case
analysis holds constant, as it does for tie cells. On database 12's
global route (after its repair), `repair_design` was run twice:

.. list-table::
   :header-rows: 1

   * - Run
     - Nets repaired
     - `_110335_/B` (ps)
   * - `test_mode` tied
     - 20 (33 buffers)
     - 439.9
   * - then `test_mode` free
     - 1 (2 buffers, 1 resize)
     - under 150

The step now frees `test_mode` for its slew repair alone and ties it
again for setup and hold (commit 7d4a302).

The B0 gap's hold count
-----------------------

`make b0-gap` counted every endpoint with less than 10 ps of slack at FF
with B0's 10 ps of hold uncertainty, that is every endpoint under 15 ps
of A0 slack. On database 12 that was 7,166 endpoints. Read from the same
report files, 101 endpoints fail with B0's uncertainty (267 within 2 ps
and 1,062 within 5 ps of failing), and B0's repair on that database added
138 hold buffers. A delay cell is needed only where an endpoint fails,
so the report now counts those (commit 50acedc). On database 12 it
predicts 2,512 cells (101 hold endpoints, 2,411 data nets) and still
fails against about 2,000::

   hold endpoints at or under 0 ps of slack at FF, hold uncertainty 10 ps:
   hold endpoints: 101 pins in 1 groups
   data nets over the limit: 2411
   predicted ECO: 101 delay cells + 2411 buffers or resizes = 2512 cells, limit 2000
   B0-GAP FAIL

A second repair after the full route
------------------------------------

The repair step ends with a full route, and that route made hold worse
again (135 endpoints under 10 ps, worst +5.1 ps) and left 70 pins over
150 ps. A second slew and hold repair was run on database 12's full
route, followed by detailed placement and another full route, on 6
threads:

.. list-table::
   :header-rows: 1

   * - Global route of database 12
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Hold endpoints under 10 ps
     - Pins over 150 ps
   * - after the repair step
     - -38.3
     - -10.1
     - +5.1
     - 135
     - 70
   * - second repair (898 buffers, 173 resized, 132 hold buffers)
     - -62.8
     - -11.3
     - +10.0
     - 0
     - 0
   * - its full route
     - -56.6
     - -10.4
     - +4.6
     - 123
     - 8

The new route took hold back as the first had, and setup lost 18 ps, so
the second pass was not adopted. Hold after a full route moves by a few
ps on about 130 endpoints, which is the B0 gap's 101, not its thousands.

Global route against extraction
-------------------------------

The slew of every data net over 60 ps was read on database 12's global
route after the repair and on its sign-off extraction at SS:

- Of the 2,408 nets over 100 ps on the extraction, 637 were already over
  99 ps on the global route (the full route after the repair lengthened
  them), and 1,771 were at 99 ps or less: 1,000 at 90 to 99 ps, 526 at
  80 to 89 ps and 219 at 70 to 79 ps.
- Over all nets above 70 ps on the global route, the extraction reads
  1.03 times the global route's slew at the median. Over the nets that
  cross 100 ps it reads 1.17 times (1.05 to 1.43 from the 10th to the
  90th percentile).

The repair's 34% margin (99 ps) thus leaves the nets just under it to
cross 100 ps after routing. Global route 13 ran the repair step with a
40% margin (90 ps), and `test_mode` free for it, on the clock tree of
commit 0b36558's clean-checkout run, from the same input database as
that run's own repair, on 6 threads where that run used 8.

.. list-table::
   :header-rows: 1

   * - Repair step
     - Slew repair
     - Setup after repair (ps)
     - TNS after repair (ns)
     - After the full route: setup, hold (ps)
   * - clean-checkout run, 34%
     - 3,095 nets, 5,078 buffers, 655 resized
     - -104.5
     - -78.9
     - -94.9, -2.0
   * - global route 13, 40%
     - 5,981 nets, 8,649 buffers, 1,921 resized
     - -103.5
     - -79.1
     - -106.1, -6.5

Data nets by slew on each full route after the repair:

.. list-table::
   :header-rows: 1

   * - Repair step
     - 80 to 89 ps
     - 90 to 99 ps
     - 100 ps and over
     - Over 100 ps once routed, estimated
   * - clean-checkout run, 34%
     - 5,128
     - 2,680
     - 629
     - 2,373
   * - global route 13, 40%
     - 4,801
     - 711
     - 358
     - 1,375

The estimate applies database 12's share of each 10 ps bin of the global
route that crossed 100 ps on its extraction (9.8% at 80 to 89 ps, 36.5%
at 90 to 99 ps, 90% and more above) to each run's bins. It is not a
routed figure: global route 13 was not routed in detail.

The 40% margin costs 3,571 more buffers and 1,266 more resized cells in
A0, 11 ps of setup and 4.5 ps of hold on the global route, and saves B0
about 1,000 cells, where B0's repair on the clean-checkout run took
3,599 cells on its estimate against a cap of 3,000. A0 has no cell cap
and B0 has, so the margin is now 40% (`DATA_SLEW_MARGIN`). On the
clean-checkout run's full route, the 11 hold endpoints under 0 ps are
scan inputs, which the flow times in func because it leaves `scan_en`
free. The worst launches from a free-running register and captures
behind a packer clock gate, on branches that part at the second buffer
of the tree, with 4.3 ps of common path at FF.

Not run: the detailed route and sign-off of global route 13, and a
hold margin above 10 ps to cover the full route's loss.
