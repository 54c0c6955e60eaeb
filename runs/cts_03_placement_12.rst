Clock tree 03 and global route 02: placement 12
===============================================

The clock tree of the routed run, on placement 12 (commit 3fe01d4),
with the hooks of commit 8bf89a9: clones of at most 20 registers, and
the enables buffered before the tree is built::

   Clock gates: 295, clones added: 636

The tree builder still put three buffers below each clone. After the
SDC is read again on the built tree, the clone enables of the output
FIFO lead the misses, and repair stops at -186 ps::

       0* | ... | -266.438 | ... | u_out_fifo.u_spare_gate.u_icg_clone18/ENA
    final | ... | -185.508 | ... | u_out_fifo.u_output_gate.u_icg_clone16/ENA
   [INFO RSZ-0046] Found 8799 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10359 hold buffers.
    final | ... | -37.328 | ... | u_regs.commit_event/SI

Both FIFO enables follow `out_ready`, an input with 450 ps of the
cycle taken outside, and a gate is clocked ahead of its registers. Commit
61583e4 holds those registers by a select and removes the other gates
whose enables come from ports; clock tree 04 is its first tree. The
hold misses that repair left are scan paths, where a chain stitched by
location before the tree joins flops on different leaf buffers.

The project's checks on `4_cts.odb`, on placement parasitics with the
platform's clock-wire estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree 02
     - Clock tree 03
   * - worst clock slew, SS func
     - 94.5 ps
     - 157.8 ps (38 pins over 80 ps)
   * - flop insertion at FF
     - 277 to 387 ps
     - 290 to 402 ps
   * - flop skew at FF
     - 110.8 ps
     - 112.6 ps
   * - hold cells
     - 11,273 (4.19%)
     - 10,359 (3.81%)
   * - macros in the 40 to 60 ps window at FF
     - 4 of 24
     - 0 of 24

The worst slew is an edit-list data gate, an ICGx1 with 28 registers and
so not cloned, which drives a buffer tens of microns away. Every gate is
an ICGx4 from commit 3818630 on. The next worst are leaf buffers at
111 ps, which the routed extraction judges again.

Global route 02 then needed 11 extra iterations and ended with no
overflow, in 9 minutes 18 seconds. Global route 01 had 50 overflowing
gcells after 25 iterations at the west edit-list stack, which now
stands beside the body of payload macro 5::

   Total          9217507       3305538           35.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2162195 um

At iteration 10 five gcells were still over by one track, at the
mouths of the gaps in the staging and PB columns.
