Placement 19: input buffers at their pins
=========================================

The worst path of routed database 13 starts at `pb_rsp_valid`. The SDC
drives every data input through a `BUFx2`, and the flow's port buffer
stood where global placement had pulled it, 45 um east of the pin, so
the model's weak driver carried the whole port net::

   0.5500    1.0077 ^ input external delay
   0.0552    1.0629 ^ pb_rsp_valid (in)                 14.6 fF, 117.7 ps
   0.0267    1.0896 ^ input945/Y (BUFx12f_ASAP7_75t_SL)

The pre-resize hook (`flow/place_unlock.tcl`) now moves every input
port's buffer onto its pin after global placement, and the resize step
and legalization find it a site nearby (751 buffers; the clock nets are
left to the tree). Placement 19 ran the resize step with the hook on database 13's
own global placement (commit 0b36558's flow otherwise, 4 threads), so
the two differ only in where the buffers start.

.. list-table::
   :header-rows: 1

   * - Repair at placement
     - Database 13
     - Placement 19
   * - setup after repair (placement estimate, ideal clocks)
     - -50.2 ps, 737 endpoints
     - -19.8 ps, 311 endpoints
   * - TNS
     - -15.8 ns
     - -2.1 ns
   * - `pb_rsp_beat[0]` into staging bank 1 half 1
     - -50.2 ps, 252 endpoints
     - -19.8 ps, 180 endpoints
   * - `pb_rsp_beat[0]` into staging bank 1 half 0
     - -46.8 ps, 224 endpoints
     - -14.4 ps, 67 endpoints
   * - the planner's head copy into lane 1's payload word
     - -36.7 ps, 49 endpoints
     - -13.3 ps, 1 endpoint

The repair spent less of its effort on the port paths, so the planner
and lane paths behind them closed further too. The placement was then
carried through the tree and the main global route (with commit
f7a4b50's repair settings, 40% slew margin and `test_mode` free, which
act only in the later repair step):

.. list-table::
   :header-rows: 1

   * - Main global route, before its repair
     - Database 13
     - Placement 19
   * - setup
     - -116.8 ps
     - -106.7 ps
   * - TNS
     - -92.9 ns
     - -54.8 ns
   * - overflow
     - 131 tracks
     - 141 tracks

On that route the four staging write-data groups read -55.6 to
-82.2 ps, against -80.5 to -100.3 ps on database 13, and the planner's
head copy into lane 0's payload word (-106.8 ps) and lane 1's rotator
start into its lane data (-99.0 ps) lead.

The repair step on the global route (commit f7a4b50's, on 4 threads)
then ran on it. Its slew repair took 6,097 nets at the 40% margin, and
its setup repair ended well ahead of database 13's::

       final |     286 |    1725 |      237 |     32 |   159 |    +0.0% |  -48.264 |    -6185.3 |   -18264.4 |    987 | u_stage.g_bank\[1\].g_h...

.. list-table::
   :header-rows: 1

   * - Setup repair on the global route
     - Database 13 (34% slew margin)
     - Placement 19 (40%)
   * - WNS at its end
     - -104.5 ps
     - -48.3 ps
   * - TNS
     - -78.9 ns
     - -18.3 ns
   * - violating endpoints
     - 2,013
     - 987

Its hold repair added 1,534 hold buffers (database 13: 663 endpoints
found), and the full route after the repair read::

   Total          8836324       3567997           40.38%             7 /  4 / 164
   worst slack max -66.88
   worst slack min 0.16
   tns max -28294.47

against -94.9 ps, -2.0 ps, -61.5 ns and 106 tracks on database 13. The
overflow grew by 58 tracks with 3,643 more slew buffers.

Not run: the detailed route and sign-off of placement 19.
