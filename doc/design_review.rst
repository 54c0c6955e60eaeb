PRW design review
=================

The plan was reviewed by working concrete cases through it step by
step, and each fault below was shown with its failing case before the
plan was changed. Every row gives the case, its severity, the change or
the reason for none, and the testbench run (by its plusarg) or flow
report that covers it. Rows S1 to S5 come from a second review of the
plan, and all five are fixed in the specification. Rows P1 to P5 come
from a review of the power grid, outline and B0 margins as revised after
the first routed run, done by reading with a small resistor model of the
mesh and the kit's rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Copy segments stopped at every head-word boundary. Four 8-byte overwrites at 40, 96, 152 and 208 leave copies across 64, 128 and 192, which makes twelve segments and six cycles a commit (167 Mpps).
     - high
     - A copy segment holds up to 64 contiguous original bytes and may cross one head-word boundary. Each lane merges two consecutive head words by start offset before it rotates.
     - `+test=workload` (`bench_mpps` at least 200 on random four-edit commits of nine segments), `+test=directed` (copies across each boundary)
   * - R2
     - With one command write a cycle the intake needs four of every five cycles, and the commit read blocks the banks for one. A payload read on the bank of a waiting command pushes it into the next period, and the rate settles near 170 Mpps.
     - high
     - A four-entry command buffer writes two commands a cycle when their slots differ.
     - `+test=workload` with commits at random phase, and the `intake_peak` register read at its end
   * - R3
     - Two segments of one cycle can need two words of the same staging bank. After a delete of 128 bytes at 14 the copies come from words 0 and 2, both in bank 0, and the plan had no rule for it.
     - high
     - Two segments pair only when they need at most one new word from each staging bank and replace no word still in use.
     - `+test=directed` (deletes around every head word, byte for byte against the model), and an assertion of one address per staging bank and cycle in every run
   * - R4
     - One FIFO entry per head wastes macro cycles. A five-word head takes three pair writes and three pair reads, six macro cycles per five-cycle commit, and after one stall of `out_ready` the tile stays at 167 Mpps.
     - medium
     - The FIFO holds a stream of words, an entry is any two consecutive words, and a descriptor queue in flip-flops keeps handle, word count and last byte count. A lone word is written only when no word follows it.
     - `+test=backpressure` (`out_ready` low for 20 cycles, then 1,000 commits at 200 Mpps), `+test=directed` (one five-word commit, then idle)
   * - R5
     - A two-word packer cannot take a pair whose bytes span three output words, as after a 14-byte delete at offset 0. Common header rewrites then stall the lanes and take seven cycles.
     - high
     - A four-word packer ring, and a pair issues only when its bytes fit beside the words not yet drained.
     - `+test=directed` (14-byte delete at 0 against the model), `+test=latency` (the header rewrite cycle by cycle), and an assertion that no byte lands outside the ring's free words
   * - R6
     - An edit can pass the intake and still lie past the head that the commit brings. An overwrite at 200 on an 80-byte packet would read staging words 2 and 3, which still hold an earlier packet.
     - high
     - At commit the sorter checks each command against `L`, leaves out those that fail and sets `past_head`. A head word past `L` is never read.
     - `+test=errors` (32 full heads staged, then an 80-byte head with overwrites at 200 and 76, checked for outcome, status bit, count and no byte of an earlier head)
   * - R7
     - B0 cannot close macro input hold or the slew of long flip-flop nets within 3,000 cells. One macro with 0 to 5 ps of A0 hold slack costs 264 cells, and a net from a frozen flip-flop over about 12 um fails 100 ps.
     - high
     - A0 closes macro input hold with 10 ps of uncertainty at FF in both modes and sizes flip-flop-to-macro nets for 100 ps at SS. Each routed A0 run gives the B0 gap report.
     - B0 gap report (`make b0-gap`) on each routed A0 database, and the B0 sign-off counts of cells added or resized and instances moved (on routed database 08, the clean-checkout build of release 1.0, it predicts 12,692 cells, mostly hold at flip-flops and slow data nets, since no repair runs after the tree, and the B0 ECO on that database took 10,160 cells, so R7 is not met; database 06 gave 12,978 and 10,635; the routed A0 ECO that would apply both margins ended worse than it began and is not in the flow)
   * - R8
     - With a plain synchronous reset `cmd_ready` stays high for an edge after the reset has started, so the cluster counts a command that the intake then drops.
     - medium
     - The ready and valid outputs are ANDed with their domain's synchronized reset after their registers (see S3).
     - Reset runs (each reset at random phases while valid and ready are high, with no handshake while the logic behind the port is in reset)
   * - R9
     - A delete of the whole head leaves nothing to send, so the handle never leaves and the tail is never joined.
     - low
     - Every commit ends with a word that has `out_end` set, with 0 bytes when the head is empty.
     - `+test=directed` (256-byte and 40-byte whole-head deletes)
   * - R10
     - The pipeline met 16 cycles only for first words of up to four segments. A MAC, VLAN, TTL and checksum rewrite puts seven there and took 18 cycles, and eight 1-byte edits can put seventeen there.
     - high
     - The pipeline was shortened so that a first word of `p` pairs leaves in cycle `7 + p` (see S5).
     - `+test=latency` (a fixed set with a nine-segment first word and the eight-edit worst case, maximum printed as `FIGURE first_word_cycles`)
   * - R11
     - An 80 ps clock slew at every corner does not give 60 ps at register clock pins at TT, because the wire's part of a slew does not scale with the corner.
     - medium
     - Both limits are stated and both are measured.
     - `make check-clock-slew` at every pin of the tree at TT, SS and FF in both modes, failing on a miss over 80 ps (on the first tree, clock tree 01, it fails with 139.8 ps behind the intake entry gates, on routed database 05 with 200.5 ps on one leaf net, and on routed database 06 with 146.2 ps at leaf-buffer inputs on one trunk net). The 60 ps at register clock pins at TT is judged by the sign-off clocks check, and routed database 06 gives 38.4 ps.
   * - R12
     - Chain 15 cannot hold only the ring flip-flops and also match the other chains, since the ring domain has about a hundred flip-flops against over ten thousand in the core.
     - low
     - Fifteen core chains of about equal length and one ring chain. The balance applies to the core chains only.
     - CI floorplan and scan check, which traces the 16 chains by clock and holds the core chains within 1% (placement 08a: 1212 to 1213 flops, ring chain 67), and `make scan-sim`, which shifts every chain
   * - S1
     - The number of return beats per request was not defined, so a reused staging slot could still hold beats of its previous packet, and a new head could take them as its own words.
     - high
     - Every request returns exactly four beats, and a slot is reused only after all four are written and its last read has issued.
     - `+test=random` and `+test=credits` (beats in any order and interleaved, slots reused as early as allowed)
   * - S2
     - Credits sent just after reset were lost when the tile and the packet buffer left reset in different cycles.
     - high
     - Neither side sends a credit before 16 cycles after its own release, and the two releases lie within 8 cycles of each other.
     - Reset runs with the packet buffer's release offset by up to 8 cycles each way, and `+test=credits`
   * - S3
     - An asynchronous reset assertion changed handshake outputs between the clock edges of running neighbours.
     - medium
     - The reset synchronizers synchronize assertion as well as release, and the same signal gates the ports.
     - Reset runs (reset asserted at random phases within a cycle, outputs checked to change only after clock edges)
   * - S4
     - The packer ring freed a word only after it had drained, which held the target insert case to 160 Mpps.
     - high
     - Output FIFO space is reserved before a commit's first segment issues, so the ring drains a word every cycle, and the planner counts the words that will have drained by the merge cycle.
     - `+test=workload` on the insert case (`bench_mpps` at least 200)
   * - S5
     - The pipeline missed 16 cycles in the eight-edit case, and its table left out the cycle in which the SRAM samples its inputs.
     - high
     - The edit-list read registers load from the commit port, and the lanes use macro outputs read ahead (payload words and first head words), so a first word of nine pairs leaves in cycle 16.
     - `+test=latency`
   * - P1
     - The drop below the mesh is too large for a 10 mV share. Routed database 05 dropped 58 mV at the median cell, of which the mesh explains about 20 mV, so a denser M8 and M9 alone would leave the median cell near 29 mV (4.1%).
     - high
     - The split between the mesh and the lower stack comes from the per-layer drop of routed database 05, and M5 to M7 and the via cuts are sized from it (PRW plan, Power). Sign-off's own analysis with one layer group made ideal at a time put 53.6 mV of the median cell's 57.8 mV in the mesh and its 24 point feeds, so the lower stack keeps its core pitches.
     - Sign-off's `ir` check on each new grid, with the drop at the median and worst cells attributed by layer. The new grid laid on a copy of routed database 05 reads 2.11% on VDD and 1.89% on VSS, 3.8 and 11.6 mV at the median and worst cells with an ideal mesh.
   * - P2
     - The edit-list banks draw about 16 uA/um2 through three M5 straps and one M6 pair each, and their own path from M4 to M8 drops 9 to 15 mV before any logic beside them.
     - high
     - The banks have a macro grid of their own: M5 straps every 1.08 um, three M6 pairs per bank, two M7 pairs through each stack to the M8 straps, and vias of four cuts or more above M5.
     - The drop at each bank in every `ir` check: 11.2 mV on both rails on the new grid, laid on a copy of routed database 05.
   * - P3
     - A denser core M6 (the bank pitch of 6.48 um) made global placement diverge, so a grid strengthened across the core may not place.
     - high
     - The core M6 stays at 10.8 um and the extra straps are in the edit-list grid. The grid is built once at the floorplan, and placement runs on the grid that is routed. Global placement itself diverged on every grid until its bins and wirelength reference were set (placement 15).
     - Global placement on the proposed grid, converged, with its overflow in the run table.
   * - P4
     - M8 straps are at most 2.0 um wide, and straps over 1 um need 1.0 um spacing. The first grid's 1.6 um straps at 0.4 um spacing broke that rule, and VDD and VSS feed points 2 um apart could not be two bumps.
     - high
     - M8 and M9 are 2.0 um straps at 1.0 um spacing, 6.0 um per net (the deck also limits M9 to 2.0 um). The feed points are the NP's bumps, VDD and VSS at distinct sites 35 um apart, each as three points on every strap of its net under the 16 um pad (PRW integration, Power).
     - Sign-off DRC on the routed grid, and `power.sources` generated from the bump map (`make power-sources`).
   * - P5
     - Nothing held the die: the outline came from a make variable, and a change there would move it with no check failing.
     - medium
     - The locked limits hold the die's area, width and height as goals.
     - The goals of every whole sign-off run.
