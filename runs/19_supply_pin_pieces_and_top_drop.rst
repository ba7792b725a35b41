Supply pins in pieces, and the top's drop
=========================================

Run record 18 left the top ``SIGNOFF OPEN`` on one item, the static drop, which the sign-off
command read at 2.92% on VDD (at ``u_tile3``) and 2.35% on VSS (at ``u_tile1``) against the top's
2.0% share. This run found the cause in the partitions' abstracts and removed it. The partitions'
layouts are those of run record 17 and the top's placement, tree and routing repeat run record
18. All runs used 4 threads.

Where the current entered
-------------------------

The command writes the current of every segment of its grid model to ``ir/NET.current.csv``. On
the layout of run record 18, the current of ``u_tile1`` and ``u_tile3`` left the top's grid at one
node on each of their M6 supply straps, all at x = 352.24 um, which is the middle of the copies::

    M6,349.3520,278.0200,M6,352.2480,278.0200,2.659e-03
    M6,352.2480,278.0200,M6,360.1520,278.0200,1.319e-03
    (no other segment ends at 352.248, 278.020)

Each of the 62 VDD straps of that column took 3.7 mA to 4.3 mA at its middle, and the M7 straps
next to the middle carried it down from M8. The abstract wrote each strap as one rectangle from
one side of the tile to the other, and the solver feeds a pin shape at one point, its middle. In
the metal the strap takes current from every M7 strap that crosses it, every 10.8 um.

The abstracts now write each M6 supply strap as pieces of 10.8 um, one for each crossing, cut
midway between the top's M7 straps over all four tile orientations (see the floorplan document).
The top's grid stage checks that every piece holds one strap of its net and that no strap lies
across a cut.

Trials with the command's own scripts
-------------------------------------

Before the layout was touched, the command's drop scripts from run record 18 were run again on
that layout with changed abstracts. The top's own cells stayed in, as the command keeps them.

===================================================== ============= =============
Abstract                                              VDD drop      VSS drop
===================================================== ============= =============
Straps whole (run record 18)                          2.92%         2.35%
Pieces of 10.8 um, cut midway between the M7 straps   0.66%         0.83%
Pieces of 5.4 um, cut without regard to the straps    0.67%         not run
===================================================== ============= =============

With pieces the worst node is at the top's own cells on the south edge, next to the output
station (46.1 um, 4.1 um), and the largest segment current falls from 4.79 mA to 1.05 mA.

Our own analysis and the top's cells
------------------------------------

Our stand-in analysis (``check-top-ir``) removed the top's cells, because with them in place it
read 14.5% in the spine, and the earlier reading was that the solver drew each partition's
current through the rails of the top's cells beside it. That was not so. Run on the same
layout with the top's cells in place and every cell powered as the command powers it, our script
read 25.41% at the output buffers on the south edge. The same script without its reads of the
cell timing views read 0.671% at the same node as the command (0.67%). The solver draws current
differently when the cell views are loaded in its session, which the command does not do, so the
large drops came from our script's setup and not from any joint in the metal. In the command's
current files of the same layout, with whole straps and with pieces, no segment of the top's M1
and M2 rails carries more than 61 uA, so no partition draws its current through the top's cells.

Since the command now reads the drop correctly, our analysis no longer stands in for anything,
and it is retired with its LEF splitter and power reader. ``signoff/pending`` is empty.

The rebuilt top
---------------

The top was laid out again with the new abstracts. Placement, tree, routing and ECO repeated run
record 18 (setup +15.5 ps at SS, hold +3.3 ps at FF, 6,406 cells). The command's checks that
read the abstracts were run alone (``signoff run --only macros,grid,routing,lvs,ir,power``, 17
minutes):

=============== ============================================================================
Check           Result
=============== ============================================================================
grid            7 of 7 passed
power           439.5 mW
macros          11 of 11 passed, the pieces against the partitions' GDS
routing         6 of 6 passed, 0 violations
lvs             7 of 7 passed
ir              0.693% on VDD and 0.842% on VSS, both at ``clkbuf_0_clock_spoke_output_net``
                (46.2 um, 4.1 um), limit 2.0%
=============== ============================================================================

DRC and the other checks were left to the whole run of run record 20.

The scan check across the hierarchy
-----------------------------------

The top's scan check shifted only its own chains 10 and 11, with stubs for the partitions. It now
shifts all twelve chains from the top's ports through the final routed netlists of every level
and holds each to the stitch stages' counts. Every chain passes:

========== ============================ ============ ==============
Top chain  Through                      Flops        Lockup latches
========== ============================ ============ ==============
0 to 7     ``u_tile0`` to ``u_tile3``   3,610, 3,609 none
8, 9       ``u_stream``                 5,394, 5,394 none
10, 11     the top's own flops          837, 836     one each
========== ============================ ============ ==============

The run takes 30 s and 0.62 GB at about 200,800 cells. A stream unit netlist with chain 1 cut at
its 2,000th flop makes it fail on chain 9 alone.
