Placement 01: first full RTL
============================

The first complete RTL was synthesized at the slow corner and placed on
the planned floorplan, with the core sized from the synthesized cell area
for 56% utilization at 1.6:1. Timing was read at SS in `func` with scan
flops, OCV and uncertainty, on ideal clocks.

Synthesis gave far more logic than the plan expects::

   176914 4.55E+04 cells
    19791 5.77E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\prw': 45544.611040

Global placement needed 24 minutes and stopped at 22% overflow after a
divergence. After detailed placement the worst setup slack was -1357 ps
with 9,479 failing endpoints. The worst paths, in order:

- `u_sorter` rank to `u_planner` plan table: the whole overlap resolution
  sat in one cycle.
- `u_planner.head_q` through the plan-table lookup to the read address
  registers, the rotator selects and the packer, about 25 levels with two
  nets of about 160 loads.
- the intake's process stage to the edit-list address registers.
- the synchronized core reset, one net to about 20,000 flops.

A generic synthesis of each unit showed where the cells go: planner
28,400, packer 19,500, each rotator 15,500, sorter 15,600, output FIFO
13,300, staging 12,100 and intake 21,000. The cause is width, not
function: the intake AND-ORed every buffer entry into every payload bank,
each rotator rotated both window words and built a 128-byte frame, and
the packer merged two such frames into the ring with index shuffles.

Fix: the intake writes through two shared buses (21,000 to 8,700), and
the rotators, packer, planner, sorter, staging and output FIFO are
rebuilt lean, with the timing paths above in mind.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - synthesized cells
     - 176,914
   * - placed cells (taps aside)
     - 213,873
   * - core
     - 387.2 x 241.9 um
   * - utilization
     - 55.6%
   * - WNS / TNS at SS
     - -1357 ps / -3013 ns
   * - worst hold at FF
     - -17.7 ps

Not run: clock tree, routing and everything after them.
