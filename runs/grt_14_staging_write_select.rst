Global route 14: the staging write-data select
==============================================

On routed database 13 the largest group of setup misses ran from
`pb_rsp_valid` and `pb_rsp_beat[0]` into the staging wrappers'
write-data registers. The beat on the pins went to its bank ahead of a
waiting skid entry, so the pins' bank decode selected every bit of the
write-data mux. With a 550 ps input delay that select had to reach
1,024 mux cells along the staging column, through a chain of about ten
buffers, in about 390 ps. Placement 19 (database 13's flow with the
input buffers at their pins) still had 807 of its 1,203 failing
endpoints in that group after the repair on the global route::

   Startpoint: pb_rsp_beat[0] (input port clocked by core_clk)
   Endpoint: u_stage.g_bank[1].g_half[1].u_staging.write_data[4]$_DFF_P_
        1   2.8  26.6   11.1 1006.4 ^ pb_rsp_beat[0] (in)
        2  16.9  20.2   20.5 1027.0 ^ input426/Y (BUFx12f_ASAP7_75t_SL)
        3   5.1  32.8   31.1 1058.1 v _143003_/Y (NAND2x2_ASAP7_75t_SL)
        ... nine rebuffer, place and clone buffers ...
        6   5.8  10.3   17.6 1322.3 v clone69969/Y (BUFx12f_ASAP7_75t_SL)
        1   0.8  12.7   22.8 1408.4 ^ _144157_/Y (OA21x2_ASAP7_75t_SL)
                             -66.9   slack (VIOLATED)

The fix is in the RTL of the staging unit (the reason is this report).
A skid entry that drains now goes ahead of the pins, and a beat that
meets a drain to its bank waits in a free skid entry, as it already did
when a read held the bank. The write-data and write-address muxes are
then selected by the registered drain valid, and the pins reach only
their data inputs. The return credits, the bank write rate and the
uncontended latency do not change. The bench, coverage and mutants were
run again on the new RTL (`make bench`): every test passed with
206.5 Mpps and 16 cycles of first-word latency, coverage stayed at
99.85% of lines and 99.53% of branches, and the same two control
mutants survived. A count added to the staging unit for one run, and
not kept, showed a drain meeting a pin beat of its bank hundreds of
times across the bench's tests.

Results
-------

Placement 19 is the flow of commit 8bcbf2e, whose clean-checkout run
reproduced it exactly through the repair at placement. Global route 14
is the same flow on the new RTL, on 4 threads, through the repair on
the global route and its full route. The new netlist took a
different global placement. It diverged after the placer's second
timing pass and went back to a snapshot at 22.3% overflow::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0772411, HPWL increase: 26.4515%.
   [WARNING GPL-0999] Revert to iter: 1357 overflow: 0.223 HPWL: 1773525627

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 19 (commit 8bcbf2e)
     - Global route 14 (new staging select)
   * - global placement
     - converged at iteration 1,034
     - diverged, snapshot at 22.3% overflow
   * - setup after the repair at placement
     - -19.8 ps, TNS -2.1 ns, 311 endpoints
     - -112.0 ps, TNS -3.1 ns, 81 endpoints
   * - setup at the main global route
     - -106.7 ps, TNS -54.8 ns, 2,023 endpoints
     - -123.4 ps, TNS -17.5 ns, 960 endpoints
   * - of which from the return pins into staging write data
     - 881 endpoints, worst -82.2 ps
     - 2 endpoints, worst -12.1 ps
   * - setup after the repair and full route
     - -66.9 ps, TNS -28.3 ns, 1,203 endpoints
     - -114.6 ps, TNS -3.9 ns, 210 endpoints
   * - of which from the return pins into staging write data
     - 807 endpoints
     - 3 endpoints, worst -12.0 ps
   * - hold after the repair and full route
     - +0.2 ps
     - -4.6 ps
   * - overflowing tracks after the full route
     - 164
     - 359

The group is gone and the total negative slack fell sevenfold, but the
worst slack is worse. The new worst paths run from `commit_valid` at
the west edge into the staging unit's `stage_ready` register (-114.6 ps)
and from the planner's head copy into its next-read registers
(-83.4 ps). In placement 19 neither group failed after the repair. Both
follow the diverged placement, which also leaves twice the overflow.

Global route 14b: the second timing pass at 25% overflow
--------------------------------------------------------

The divergence came right after the second timing pass, which ran at
19.4% overflow and swapped about 25,000 buffers for 22,000. Ten
iterations later overflow rose by 7.7 points and the wirelength by 26%,
and the placer went back to its snapshot. Two placements on the same
netlist did not help: with `-disable_revert_if_diverge` the placer
stopped on the same check (GPL-0307), and with a density step limit of
1.03 instead of 1.05 it ran past 3,400 iterations at 26% overflow and
was stopped. With the second pass at 25% overflow
(`-timing_driven_net_reweight_overflow {64 25}`) it ran at iteration
1,337 (24.3% overflow) and the placement converged 72 iterations later.
The same flow then ran to the full route after the repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route 14 (stock passes)
     - Global route 14b (second pass at 25%)
   * - global placement
     - diverged, snapshot at 22.3% overflow
     - converged at iteration 1,409
   * - setup after the repair at placement
     - -112.0 ps, TNS -3.1 ns, 81 endpoints
     - -57.7 ps, TNS -0.9 ns, 28 endpoints
   * - setup at the main global route
     - -123.4 ps, TNS -17.5 ns, 230 tracks
     - -107.7 ps, TNS -9.7 ns, 227 tracks
   * - setup after the repair and full route
     - -114.6 ps, TNS -3.9 ns
     - -85.2 ps, TNS -1.8 ns
   * - hold after the repair and full route
     - -4.6 ps
     - -2.6 ps
   * - overflowing tracks after the full route
     - 359
     - 288

The flow now runs the second pass at 25% overflow. Against placement 19
on the old RTL, the worst slack after the full route is 18 ps worse
(-85.2 against -66.9 ps) and the total 16 times smaller. The worst
paths are the planner's head copy into its next-read and bank
registers, about 28 gates deep, and into both lanes' payload words.

Open
----

No routed database has the new RTL or the new placement setting. The
main global route leaves about 230 overflowing tracks on the new
netlist against 146 on the old one, and the run does not show why.
