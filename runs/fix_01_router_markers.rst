Fix 01: the router's markers at a power via stack, on database 06
=================================================================

Routed database 06 (`drt_06_closure.rst`) kept eleven router markers
through sixteen passes, all on M4 and M3 between x = 61.8 and 62.1 um
and y = 81.5 and 84.0 um. They left three shorts for LVS and sixteen DRC
markers. This record covers a scripted repair of that spot on the routed
database (`make route-fix`, `flow/route_fix.tcl`), run on database 06
and then on database 08.

Cause
-----

The spot lies under a core M5 strap pair, VSS at x = 61.800 to 61.920
um and VDD at x = 61.992 to 62.112 um. Each strap drops a via stack to
every rail it crosses, and each stack lands on M4 and M3. Two columns
of payload macro 2's write-data wrapper registers (`SDFHx1`, 1.35 um
wide) stand at the macro's pin edge there, at x = 60.156 and 61.506 um,
so the second column lies under the pair. Seven of the markers are
shorts between a signal wire and a VSS or VDD landing on M4, one a
short between two signal nets, and three are spacing markers against
VDD, for example::

   violation type: Short
     srcs: net:VSS net:g_slot\[2\].u_payload.wr_data\[79\]
     bbox = (61.8080, 82.0800) - (61.9120, 82.0920) on Layer M4

Repair
------

The step reads the router's marker file, finds the M5 power straps
within 0.5 um of each marker, and draws a box over those straps (0.25
um wider on each side) and the markers' rows (0.6 um beyond them). On
database 06 that gave one box, x = 61.55 to 62.362 um, y = 80.951 to
84.587 um. The cells in the box leave it: each starts beside the box on
its nearer side, every other cell is locked, and the legalizer takes the
nearest free sites. The box stays as a placement blockage. The wires of
the nets on the moved cells and on the markers are removed, global
route takes them around the wires that stay, and the router runs with
every other wire kept::

   route fix: 11 markers, 12 signal nets on them
   route fix: 1 keep-out boxes at power via stacks
   route fix: box 61.55 80.951 62.362 84.587
   route fix: 19 cells moved, at most 6.21 um
   route fix: 59 nets to route again

Seventeen of the cells were wrapper registers of the second column, two
were clock-tree load cells. The largest moves were 6.2 um along the row
and 4.9 um across rows.

Result
------

On database 06 the router stopped four minutes into its first pass (16
minutes into the step) with DRT-1231 on the scan-enable pin of a
planner register, far from the box, whose net had not been touched. Its message goes to the log and not to the Tcl error,
so the step now reads the pins that the log names, removes their nets'
wires, and runs the router again. The second run passed that point and
was at 80% of its first pass with 414 violations counted when it was
stopped, 37 minutes after the step began, because the clean-checkout
run's detailed route started and the two routers (26.5 GB for this one
on 6 threads) do not fit the machine's 47 GB together.

Run on database 08
------------------

The step ran to its end on routed database 08, after the clean-checkout
run, on 8 threads beside a CI run (37 minutes, 29.5 GB peak, two router starts). Its
box there spans the same strap pair::

   route fix: 6 markers, 7 signal nets on them
   route fix: box 61.55 80.923 62.362 85.104
   route fix: 23 cells moved, at most 4.374 um
   route fix: 62 nets to route again
   [ERROR DRT-1231] Pin u_packer.g_ring\[3\].g_byte\[35\].byte_q\[4\]$_DFF_P_/SE does not have access point
   route fix: DRT-1231, 1 more nets cleared
   0th 552   1st 249   2nd 251   3rd 201   4th 192   5th to 16th 184
   route fix: 184 markers left of 6

The six markers at the strap pair became 184 around it: 107 shorts, 51
end-of-line keep-outs and others, nearly all between signal nets on M2
and M4 at x = 62 to 70 um, y = 76 to 91 um, where the moved registers
and clock-load cells landed among wires that stayed; only 7 involve
VDD or VSS. The router, allowed to lay only the 62 nets again, could
not make room for them in that crowded strip, as in the routed ECO of
detailed route 07.

The step is therefore not part of `make final`. Moving cells on the
routed database does not clear this spot; the next attempt is to keep
the wrapper columns off the strap pairs before routing, in the placement
script that holds wrapper registers at their pin edges.
