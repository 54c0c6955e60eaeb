Clock tree 02: clock-gate clones, on placement 11
================================================

Clock tree 01 clocked the large gates 200 to 260 ps ahead of their
registers, since the tree builder balances each gated group below its
gate, and an ICGx1 drove up to 618 registers through a tree of leaf
buffers. For this run `flow/cts_pre.tcl` splits every gate with more
than 48 registers into ICGx4 clones of at most 32 registers, grouped by
location, before the tree is built::

   Clock gates: 295, clones added: 364

The tree builder still put three buffers below each clone, and the
enables, now spread over many clones, were not buffered ahead of the
tree. Before repair the clone enables missed by up to 497 ps, led by
the output FIFO's spare registers, and repair brought them to -170 ps::

       0* | ... | -496.632 | ... | u_out_fifo.u_spare_gate.u_icg_clone9/ENA
      20* | ... | -233.557 | ... | u_stage...u_staging.u_data_gate.u_icg_clone7/ENA
    final | ... | -167.563 | ... | u_planner.bank_valid_q[1]/D

The final miss is placement 11's planner path, which commit 3fe01d4
removes. The project's checks on `4_cts.odb` (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree 01
     - Clock tree 02
   * - worst clock slew, SS func
     - 139.8 ps
     - 94.5 ps (27 leaf-buffer inputs over 80 ps)
   * - flop insertion at FF
     - 313 to 434 ps
     - 277 to 387 ps
   * - flop skew at FF
     - 120.6 ps
     - 110.8 ps
   * - hold cells
     - 14,006 (5.15% of cell area)
     - 11,273 (4.19%)
   * - macros in the 40 to 60 ps window at FF
     - 0 of 24
     - 4 of 24

The macros now lead their earliest wrapper registers by 43 to 99 ps,
and miss the window at the late end, by up to 90 ps. Their latest
wrapper registers are the write-data registers behind the data gates'
clones, one buffer level deeper than the enable and address registers.
A write-data register can load in every cycle, since the macro writes
only with its registered write enable, and without its gate it would be
clocked with the other wrapper registers. The same holds for the skid
entries, whose gate enable can drop the return pins. Both changes come
after placement 12, whose netlist the routed run keeps.

For the next tree the clones hold at most 20 registers, the tree
builder's cluster size, and the enables are buffered before the tree is
built.
