Clock tree, hold repair and routing of the compute tile
========================================================

This run took the placed compute tile of the run record "Placement after the RTL fixes" through
the two new stages, ``flow/compute_tile/cts.tcl`` (``make cts-compute_tile``) and
``flow/compute_tile/route.tcl`` (``make route-compute_tile``). Both time
the SS and FF corners in one session, with the LVT, RVT and SLVT libraries of each corner and the
fakerams' single view in both, and the functional constraints read again once the tree stands, so
that the port budgets count from the mean register arrival. The tile routes on M2 to M6 with no
setup failure at either corner. Hold fails only at the 165 output ports, at FF, by up to 16.5 ps,
which the run record "Output hop budget of the compute tile" traces to the budgets. The router
leaves two spacing markers at the seams of the weight memory stack.

Clock structure
---------------

``core_clk`` enters at the tile's inner (northeast) corner. The register tree is built by the
tree builder from LVT buffers with a 25 ps skew bound, after the seven SRAM clock pins are taken
off the net. Three edits follow, each found by query and sized by trial against arrival targets:

================== ============================================== ===============================
Part               Structure                                      Target
================== ============================================== ===============================
Root pad           one buffer between the pin and the tree's      registers' mean arrival at
                   root buffer                                    470 ps at SS
SRAM branches      one buffer for each SRAM clock pin, beside     45 ps ahead of the registers'
                   the tree buffer of the level and place that    mean at SS, 27 ps at FF
                   bring the pin nearest its targets, driving
                   the wire to the pin
Port registers     the leaves of the 328 port registers sized     the registers' mean at both
                   among R, L and SL buffers                      corners
================== ============================================== ===============================

The trials put six SRAM buffers beside buffers of the tree's third level of five and one beside
the second, where an LVT buffer of drive 2 to 12, with the long wire to its pin, arrives about 45 ps
ahead of the registers at SS and 27 ps at FF. A first
version put these buffers in front of the SRAM pins with their inputs on the tree. The long
input wires then loaded the tree's upper nets, and the registers came 123 ps late. The global
routes and the extraction price the tree's wires lower than the placement estimate, so the
route stage sizes the root pad and the SRAM buffers again on the global routes, and once more on
the first extraction, after which the changed cells' nets are routed again.

The tree's flavour was chosen from three trials on the same placement with a 30 ps skew bound,
before any pad or SRAM branch (arrivals from the top's port, 220 ps of source latency included,
mean of early and late):

================== =============== =============== =========== ==========
Tree buffers       Mean at SS (ps) Mean at FF (ps) Tree skew   Buffers
                                                   (ps)
================== =============== =============== =========== ==========
RVT                503.7           383.3           10.2        265
LVT                446.1           361.4           6.2         182
SLVT               436.4           363.6           7.9         176
================== =============== =============== =========== ==========

RVT lands 34 ps over the 470 ps budget and cannot be padded down, while LVT lands 24 ps under it,
which one pad makes up.

Results
-------

Figures at the end of each stage. Arrivals are counted from the top's ``core_clk`` port as the
mean of early and late, and skew is the spread of the registers' arrivals. The global route
figures use the routes' estimated parasitics, the routed ones an extraction with the platform's
rules. The route stage's time includes its 48 s up to the global route.

============================ ============== ============ ============ ============
Figure                       Tree, before   Clock tree   Global       Routed
                             repair                      route
============================ ============== ============ ============ ============
Setup WNS, SS (ps)           -27.2          +4.0         +4.1         +6.4
Setup WNS, FF (ps)           +68.6          +71.4        +73.1        +73.6
Setup TNS, SS (ps)           -1,342.3       0            0            0
Hold WNS, SS (ps)            -9.7           +15.8        +16.5        +16.4
Hold WNS, FF (ps)            -21.7          -14.2        -15.5        -16.5
Hold TNS, FF (ps)            -1,862.0       -1,843.0     -2,007.3     -2,079.8
Failing endpoints, setup     218            0            0            0
Failing endpoints, hold      342            165          165          165
Registers, SS (ps)           464.3 to 474.3 464.3 to     461.3 to     460.9 to
                             mean 468.8     474.8, 468.8 479.6, 469.2 475.8, 467.7
Registers, FF (ps)           367.3 to 382.5 367.3 to     367.4 to     360.7 to
                             mean 374.6     382.6, 374.6 385.7, 376.0 376.6, 368.8
Register skew, SS / FF (ps)  10.0 / 15.2    10.4 / 15.3  18.3 / 18.3  14.9 / 15.9
SRAM pins, SS (ps)           416.5 to 425.1 416.5 to     415.1 to     414.8 to
                                            425.1        438.8        423.1
SRAM lead, SS / FF (ps)      47.1 / 23.9    47.1 / 23.9  43.4 / 29.9  49.3 / 30.5
Hold cells                   90             687          965          965
Hold cells' share of cell    0.09%          0.76%        1.04%        1.04%
area
SLVT share of cells          7.2%           11.1%        11.0%        11.0%
Cells                        37,131         37,805       38,083       38,083
Overflow                                                 0            0
Router violations                                                     2
Stage time (s)                              101          48           101
============================ ============== ============ ============ ============

Before repair, the worst setup paths were the second pointwise array's adder chains (-27.2 ps
into ``u_pointwise2.g_channel[1].sum[9]``), which placement had met at +3.3 ps with an ideal
clock. The hold misses were the output ports at FF and the registers behind ``feed_*`` and
``exchange_in_*`` at SS. The repair cured all but the output ports. Its 90 hold cells before
repair are HB cells that the placement stage's repairs had used. The 1,344 SRAM data inputs
needed a hold cell on 81 nets, and their worst hold slack at FF on the routed tile is +24.3 ps.

Every figure in the table is within the budgets of the clock tables: registers at 470 +/- 25 ps
and SRAM clock pins at 425 +/- 15 ps at SS. The routed tile also times in the scan shift mode
with its own constraints. There the 163 functional output ports fail hold at FF as in the
functional mode, and every scan path and both scan outputs are met. Scan inputs are held in the repair to the shift mode's earliest arrival, at the mean, since
the first flop of a chain missed hold by 14.2 ps without it.

Routing
-------

Global routing, with the capacity of M2 to M6 cut by 25%, used 22.9% of the tracks and left no
gcell edge over its tracks. Nine edges ended over the cut capacity, the tightest spot at 108%
beside the weight memories' channel, at (42, 63) um. Detailed routing, with the extraction round,
took 48 s and left two Metal Spacing markers on M4, at (34.29, 47.90) and (34.29, 94.70) um. They
are the pins ``rd_out[0]`` of ``g_memory[2]`` and ``g_memory[0]``, which lie 48 nm above their
macros' bottom edges, against the M4 obstruction of the macro stacked flush below. The technology
LEF asks 72 nm beside wide metal, so the stack needs a gap of one M4 track (48 nm) between its
macros, which is a floorplan change. The antenna check found no violation.

``build/compute_tile/5_route.png`` is the routed tile at 800 pixels. The routed database,
DEF, netlist and GDS are ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``. The GDS is
merged by KLayout from the kit's cell layouts, and the fakerams, which have no layout in the kit,
stay empty cells. In ``runs.csv`` these rows give setup at SS and the worse hold of the two corners.
The DRC column holds the electrical faults for the clock tree and global route rows and the
router's markers for the routed row, and the area counts the standard cells without taps and
fill, and the SRAM macros. The logic cell count is left empty, since the repairs' buffers are not
told apart from the logic here.
