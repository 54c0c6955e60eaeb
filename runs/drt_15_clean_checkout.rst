Routed database 15: make signoff from a clean checkout of commit 7ea9ba6
=========================================================================

`make signoff NUM_CORES=8` ran on a fresh checkout of commit 7ea9ba6,
with `build/` linked to an empty folder. It is the first routed
database with the staging write-data select of commit 30b863a, the
placer's second timing pass at 25% overflow (commit 6285857) and the
planner change of commit 7ea9ba6 below. The floorplan, the grid, the
clock-tree hooks and the repair margins are those of database 14.

The planner's staging reads
---------------------------

On global route 14b (`grt_14_staging_write_select.rst`) the worst paths
after the main global route started at the planner's head copy. The
staging read for each bank first chose the oldest entry by the head
pointer, then that entry's slot and next word, and only then looked up
the 128-way staged bit of that slot and word. The chain was about 28
gates deep and ended in the next-read counters and the bank registers
(-107.5 ps at the main global route, about 130 ps of it in the
head-copy buffers). The second group ran from the issue candidates and
the head copy through the piece and opening decisions into lane 1's
payload-bank select, which a broadcast carries to 1,024 mux bits ahead
of the 8-to-1 payload mux (-85.3 ps on 104 endpoints).

Commit 7ea9ba6 is an RTL change whose reason is that setup report:

- Each entry forms its own next word, its need and its staged bit from
  its own registers, and the age order then picks one entry one-hot
  among those that want the bank. The read enable is the picked entry's
  staged bit and the bank's free test. A seventh head copy drives the
  age order of the payload reads and the context release, so the
  staging pick has a copy of its own.
- Lane 1's payload bank is that of `window[1]` when it is valid and that
  of the next commit's opening segment otherwise. A payload segment is
  never a middle piece, so the piece and opening decisions are not
  needed there, and an assertion compares the bank with the issued
  segment's on every payload issue.

The staging-read rewrite was checked against the old module with yosys
(`equiv_make`, `equiv_simple -seq 1`, `equiv_induct -seq 1`,
`equiv_status -assert`, with a combinational model of the clock gate):
it proved equal at a queue depth of 4, and at a depth of 3 with the
head pointer held to its reachable values, and a variant that picks
the youngest entry failed. That script was a one-off and is not in the
repository. `make bench` then passed with 206.5 Mpps and 16 cycles,
coverage passed, and the mutants passed with the same two survivors as
before (the payload-read age bit and lane 0's crossing bit, in README's
Known weaknesses).

Flow
----

Global placement converged at iteration 1,108 without a revert (global
route 14b took 1,409 on the RTL before the planner change). The repair
at placement ended with no failing endpoint, against -57.7 ps on
global route 14b and -19.8 ps on database 14::

   [INFO GPL-1001] Global placement finished at iteration 1108
       final |  7 | 207 | 16 | 1 | 13 | +0.0% |  0.314 | -2400.0 | 0.0 | 0 | u_stage.offers_after_q\[12\]$_SDFF_PN0_/D
   worst slack max 0.31

The repair after the clock tree ended at -36.6 ps on the intake's
`cmd_ready` register (global route 14b: -104.5 ps) and inserted 6,773
hold buffers to the 10 ps margin at FF. The main global route left 218
overflowing tracks, 147 of them on M6, and read -92.3 ps with a TNS of
-21.3 ns. Its worst paths had moved from the planner into lane 0's
payload word (136 failing endpoints in each lane, worst -92.5 ps in
lane 0), the output FIFO's write-data registers (-82.5 ps) and the
sorter's cut order (-74.0 ps). The planner kept 41 failing endpoints,
worst -29.2 ps, where global route 14b had -107.5 ps.

The repair on the global route found 6,256 slew violations, inserted
9,403 buffers in 4,788 nets and resized 1,984 cells, ended setup at
-39.0 ps on its estimate and inserted 789 hold buffers. After the full
route of every net::

   Total          8836124       3591775           40.65%            10 /  6 / 405
   worst slack max -67.66
   worst slack min -6.82
   tns max -1396.81

Of the 149 failing endpoints, the worst are eleven bits of lane 1's
payload word (-67.7 ps), launched from the planner's head copy. The
capture clock is 32 ps earlier than the launch after pessimism removal.
Of the data path, about 190 ps is the window and bank select, about
390 ps its buffers out to the 1,024 mux bits, 80 ps the payload mux,
and about 260 ps four wire buffers and two gates between the payload
mux and the lane register::

   2    3.2   26.9   44.4  627.2 v _107367_/Y (OA211x2_ASAP7_75t_SL)
   3    9.1   18.5   62.6  896.1 v place54516/Y (BUFx12f_ASAP7_75t_SL)
   9    8.2   24.9   33.6 1091.7 v load_slew79879/Y (BUFx4f_ASAP7_75t_L)
   1    2.7   19.4   22.8 1172.0 v _119674_/Y (OA21x2_ASAP7_75t_SL)
   1   18.0   53.7   29.7 1228.9 v wire79192/Y (BUFx3_ASAP7_75t_SL)
   1   17.9   49.1   36.3 1345.3 v wire79190/Y (BUFx4f_ASAP7_75t_L)
                            -67.7   slack (VIOLATED)

The next groups are the output FIFO's
control (41 endpoints, -32.3 ps) and the staging unit (30, -33.1 ps).

The flow took 5 h 0 min from synthesis to GDS, against 3 h 1 min for
database 14: the slew repair on the global route ran at about 1,000
nets a minute over 154,000 nets, and the detailed route took 48 min on
14 threads (28.6 GB). It reached no violation in its eighth pass::

   [INFO DRT-0199]   Number of violations = 44238.
   [INFO DRT-0199]   Number of violations = 7975.
   [INFO DRT-0199]   Number of violations = 5999.
   [INFO DRT-0199]   Number of violations = 137.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

A0 sign-off
-----------

The whole `signoff run signoff/prw.toml -j 4 --record`::

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 240 pins over; worst u_intake.g_entry[3].u_entry_gate.u_icg_clone16/ENA 0.5063 ns (at most 0.15)
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.04781 ns (at least 0), pb_rsp_data[208] to u_stage.g_bank[1].g_half[0].u_staging.write_data[208]$_DFF_P_/D; 230 of 42434 endpoints miss, by 2.513 ns in all
           fail hold/func/TT: -0.002425 ns (at least 0), g_slot[6].u_payload.write_data[47]$_DFF_P_/QN to g_slot[6].u_payload.write_data[46]$_DFF_P_/SI; 4 of 42430 endpoints miss
           fail hold/func/FF: -0.009125 ns (at least 0), g_slot[6].u_payload.write_data[22]$_DFF_P_/QN to g_slot[6].u_payload.write_data[31]$_DFF_P_/SI; 16 of 42430 endpoints miss
   PASS  macros       11 of 11 items passed
   OPEN  rtl          4 of 6 items passed
           fail registers: 10042 of 19014 registers' next states differ from the RTL
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.082715 ns (at most 0.05), u_out_fifo.spare_data[460]$_DFFE_PP_/CLK at 0.5119, mean 0.4292; 368 of 5707 port registers over
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF FAIL prw (not signed off): 24 passed; failed: clocks; open: rtl, slack, electrical

The run took 75 min on 4 jobs. The hold misses in `shift` are the same
as in `func`. DRC ran the kit's deck on 166 of the die's 828 windows.
Power at the sign-off workload is 250.3 mW.

Setup at SS improved from -83.6 ps on 1,338 endpoints to -47.8 ps on
230 (TNS from -34.7 to -2.5 ns). Hold at FF is worse, -9.1 ps on 16
endpoints (-2.4 ps on 4 at TT, which database 14 passed), and data slew
is worse, 240 pins over 150 ps at SS against 86. The static drop
passes at 2.62% on VDD (18.3 mV) and 2.31% on VSS (16.2 mV). The `rtl`
check was run again and reads the same fault of its register pairing as
on database 14 (10,042 of 19,014 registers and 124 of 4,536 macro
inputs).

Port-register skew fails for the first time since database 08:
82.7 ps at SS against 50 ps (database 14: 41.2 ps), on 368 of 5,707
port registers, led by the output FIFO's spare-data registers, whose
clock arrives 83 ps after the mean. No pending row listed it, so the
clocks check reads FAIL, and the run's verdict with it.

Causes left
-----------

- Setup. The worst paths run from `pb_rsp_data` into the staging
  write-data registers. Three hold buffers (`hold73636`, `hold71188`,
  `hold73637`) on the input take 113 ps at SS of the 362 ps from the
  pin to the register. The input's hold is counted from the reference
  register's clock with a minimum delay of 0, and at SS this capture
  clock arrives 60 ps before that reference, which also costs the setup::

     1    2.5899    0.0249    0.0104    1.0223 ^ pb_rsp_data[208] (in)
     1    9.1487    0.0617    0.0451    1.0674 ^ hold73636/Y (BUFx2_ASAP7_75t_L)
     1    0.6414    0.0119    0.0343    1.1017 ^ hold71188/Y (BUFx2_ASAP7_75t_L)
     1    5.8200    0.0405    0.0336    1.1353 ^ hold73637/Y (BUFx2_ASAP7_75t_L)
     2   11.4387    0.0540    0.0454    1.1807 ^ input548/Y (BUFx3_ASAP7_75t_L)
                                       -0.0478   slack (VIOLATED)

  Both hold repairs (after the tree and on the global route) keep a
  10 ps margin at FF for B0. Which of them placed these buffers was not
  traced.
- Hold. The 16 misses at FF are scan links between neighbouring
  write-data registers of payload bank 6, from one clock leaf to the
  next. The capture leaf `clkbuf_leaf_41_core_clk_regs` takes 53.5 ps
  at FF against 20.4 ps for the launch leaf, with 7.1 fF of load. The
  global route's hold repair saw these links at +10 ps before the full
  route of every net, which routed the clock nets again, and read
  -6.8 ps after it.
- Data slew. 34 of the 240 pins are one enable net of intake entry 3's
  clock gate, a BUFx12 (`wire70591`) driving the ENA pins of 34 gate
  clones spread over 74 by 62 um of the west band, at up to 506 ps. The
  rest are skid, staging and FIFO write-data and lane pins up to
  323 ps.
- No repair runs on the routed database, which would see all three on
  the extraction. The routed ECO stage (`make route-eco`) is not part
  of `make final` since database 06.

B0 repair on this database
--------------------------

The B0 ECO's repair (`make b0-repair`, `eco/b0_eco.tcl`) ran on this
database and sign-off's extraction of it. From its log::

   B0 a0: hold WNS -14.1 ps, setup WNS -45.2 ps, 3731 slew violators
   [INFO RSZ-0038] Inserted 1501 buffers in 1348 nets.
   B0 slew: hold WNS -14.1 ps, setup WNS -78.4 ps, 25 slew violators
   [INFO RSZ-0032] Inserted 222 hold buffers.
   B0 hold: hold WNS 2.0 ps, setup WNS -190.2 ps, 25 slew violators

The slew repair costs 33 ps of setup on its estimate, as on ECO 05, but
the hold repair, which runs with `-allow_setup_violations`, now takes
setup from -78.4 to -190.2 ps. On database 14 the same step left setup
unchanged. Which of the 222 hold buffers sit on the failing setup paths
was not traced. The route then took 51 min, and B0's whole sign-off
run reads::

   B0 ECO: 1723 cells added, 251 resized, 158 moved, 0 removed, of 169918 A0 cells
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.19623 ns (at least 0), g_lane[0].u_rotator.lane_dest[4]$_DFF_P_/QN to u_out_fifo.g_quarter[1].u_fifo_ram.write_data[6]$_DFF_P_/D; 1301 of 42434 endpoints miss
           fail hold/func/FF: -0.000976 ns (at least 0); 3 of 42430 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 504 pins over; worst place54466/A 0.3231 ns (at most 0.1)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.081677 ns (at most 0.05); 389 of 5707 port registers over
   SIGNOFF FAIL prw_b0 (not signed off): 25 passed; failed: clocks; open: rtl, slack, electrical

B0 took 1,974 cells against the cap of 3,000 and moved 158, but its
setup is worse than ECO 05's (-196.2 against -160.2 ps), and A0's tree
carries the port skew into it.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check on the routed database
     - Database 14
     - Database 15
   * - clock slew, SS / TT / FF (`make check-clock-slew`)
     - 65.0 / 56.8 / 53.8 ps, passed
     - 82.8 / 79.1 / 78.5 ps, 2 pins over 80 ps at SS, failed
   * - flop skew at SS / FF (`make check-clock-tree`)
     - 90.1 / 60.9 ps
     - 143.7 / 113.3 ps
   * - macros inside their window at FF
     - 6 of 24
     - 9 of 24
   * - utilization (`make check-floorplan`)
     - 60.8%
     - 60.9%, over the check's 60%
   * - SLVT share, hold-buffer area
     - 6.40%, 2.82%
     - 5.73%, 2.79%, passed
   * - B0 gap (`make b0-gap`)
     - 1,346 cells
     - 1,560 cells, passed
   * - scan shift simulation, x-check
     - 16 of 16, passed
     - 16 of 16, passed

The two clock pins over 80 ps at SS are the inputs of the leaf buffers
`clkbuf_leaf_41` and `clkbuf_leaf_42`, the same leaves as the hold
misses in payload bank 6. The latest flop is the output FIFO's
`spare_data[460]`, the same register that leads the port skew, so the
tree's late branch into the FIFO's spare registers is the next cause to
trace. `make handoff` was not run on this database.
