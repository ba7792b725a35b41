Placement with setup repair and port register strips
=====================================================

This run placed the three levels on the RTL with the tile's split requantizer and operand
registers, the stream unit's port capture registers, feed stage and per-lane output selects, and
the top's status bridge and irq gate. The netlists are synthesized without a layout derate
(the run record "Synthesis with a layout derate"), and the outlines are those of the run record "Placement of all three levels on track-grid outlines".
Against that run the placement stage gained a setup repair, strips that hold the port registers
by their pins during global placement, and scan chains that end at the flop nearest their scan
output port. Figures are at the slow corner with each level's functional constraints, with scan
flops, 5% derates and 22 ps of setup uncertainty, after detailed placement. Repeated runs of the
same scripts gave the same figures.

Results
-------

================== =========== =========== ========= ========= =========== ========== ========
Level              WNS (ps)    TNS (ps)    Failing   Hold WNS  Utilization SLVT share Cells
                                           endpoints (ps)
================== =========== =========== ========= ========= =========== ========== ========
``compute_tile``   +3.3        0           0         +22.7     64.7%       7.2%       36,941
``stream_unit``    +33.3       0           0         +17.0     66.8%       8.7%       39,308
``shuffle_engine`` +32.4       0           0         -11.5     86.2%       0.1%       2,808
================== =========== =========== ========= ========= =========== ========== ========

In the run record "Placement of all three levels on track-grid outlines" the same levels were placed at -44.0, -70.5 and -11.5 ps, with
TNS of -1,720.8, -4,263.4 and -20.4 ps. Hold is timed with ideal clocks and is left to the clock
tree stage. The top's 257 hold misses are the stream inputs (``s_axis_*``) and one ``scan_in``,
which reach the stream unit's pins 2 ps after the mean clock arrival, while its capture
registers now sit by those pins and need them 14 ps after it. The top's budget for these inputs
has a minimum delay of 0 and the stream unit's one of 50 ps, so the top's hold repair must add
the difference.

In ``runs.csv`` the placement rows give as DRC the slew, capacitance and fanout faults of the
placed netlist, none at any level, since nothing is routed yet. Their area counts the standard
cells without taps and the SRAM macros, and at the top its own cells alone.

Global routing after placement ends without overflow at every level.

================== ============= ============================== ====================================
Level              Track usage   Tightest spot                  Share of the die over what detailed
                                                                routing can fill
================== ============= ============================== ====================================
``compute_tile``   16.3%         120%, pins of line buffer 1    3.4%
``stream_unit``    25.5%         118%, east column 13 um above  9.1%
                                 the link pins
``shuffle_engine`` 2.4%          90%, row channel               0.0%
================== ============= ============================== ====================================

Setup repair
------------

``repair_timing -setup`` runs after the electrical repair and before detailed placement. Its
figures before and after:

================== ========================== ========================== ==========================
Level              Before (WNS, TNS, ends)    After (WNS, TNS, ends)     Cells (SLVT), before and
                                                                         after
================== ========================== ========================== ==========================
``compute_tile``   -33.3 ps, -274.2 ps, 23    +12.7 ps, 0, 0             37,095 (2,591), 36,941
                                                                         (2,668)
``stream_unit``    +4.6 ps, 0, 0              +33.6 ps, 0, 0             39,395 (2,711), 39,308
                                                                         (3,429)
``shuffle_engine`` -49.0 ps, -69.7 ps, 4      +64.4 ps, 0, 0             3,010 (76), 2,808 (2)
================== ========================== ========================== ==========================

The repair resized 7,720 cells in the tile (5,996 of them to another threshold), 21,793 in the
stream unit and 1,767 at the top, replaced buffers on the late paths, and rebuilt 410 cones of
logic in the tile and 3 at the top. Legalization afterwards took 9.4 ps from the tile, 0.3 ps
from the stream unit and 32 ps from the top. At the top, cells that stood over the partitions
after the repair moved up to 38.7 um into the channels. Among them is the gate on
``m_axis_tready``, which found no free row under the stream unit and went to the channel east of
it, so the top's worst path now runs through it.

Port registers
--------------

A trial without the strips placed the same netlists with the same scripts otherwise.

================== ===================== ========== ===============================================
Level              Strips                WNS (ps)   Farthest port register from its pin (um)
================== ===================== ========== ===============================================
``compute_tile``   none                  +5.1       104.5
``compute_tile``   east and north        +3.3       12.6
``stream_unit``    none                  -3.6       265.5
``stream_unit``    east and south        +33.3      31.7
================== ===================== ========== ===============================================

Without the strips the stream unit's capture registers for ``s_axis_tdata`` were 78 um from their
pins on the median and up to 187 um, and the tile's feed registers 53 to 134 um. With them no
capture register is more than 21 um from its pin.

In the first version the strips stayed through the repairs and legalization. The repairs put the
buffers that they cut into a port register's nets into its group, and legalization pulled them
into the strip. With the netlists of this run, cells moved up to 151 um in the tile and 243 um in
the stream unit, which left them at -125 and -660 ps. The strips now come off right after global
placement, and the largest move in legalization is 11.1 um in the tile and 10.7 um in the stream
unit.

Scan chain ends
---------------

A trial with the former order, in which a chain only started at the flop nearest its scan input
port, compares as follows.

================== ============= ========================== ==========================
Level              Chain order   Last flop from scan_out    scan_out slack (ps)
                                 pins (um)
================== ============= ========================== ==========================
``compute_tile``   start only    15.6, 5.0                  +35.1, +55.5
``compute_tile``   both ends     4.7, 3.6                   +56.4, +57.6
``stream_unit``    start only    65.0, 68.3                 +50.6, +45.8
``stream_unit``    both ends     1.9, 4.6                   +58.4, +51.2
================== ============= ========================== ==========================

The setup repair meets the long scan output paths of the former order too, with buffers. The
trial's WNS was +10.0 ps in the tile and +42.2 ps in the stream unit, so a changed stitch alone
moves WNS by up to 9 ps.

Partition views
---------------

The LEF abstracts and the Liberty views at the slow, typical and fast corners were written from
the placed partitions, each view in a session of its own. At every corner the clock pin carries
the partition's ideal network latency (250 ps in the tile, 180 ps in the stream unit) as its clock
tree path. We wrote the stream unit's slow view again with the source latency set to 0, 290 and
600 ps, and the three files were equal. With the network latency set to 0, every arc fell by
180 ps (the clock to ``m_axis_tvalid`` from 266.4 to 86.4 ps, the setup of ``s_axis_tdata[0]``
from -153.2 to +26.8 ps). The views thus count the network latency once and the source latency
not at all, and the top's timing in placement shows the tiles' clock pins at 220 ps and the
stream unit's at 290 ps, which with the views' latency brings their registers to 470 ps. The slow
views' minimum periods are 737.7 ps for the tile and 683.3 ps for the stream unit.

Paths
-----

The tile's worst endpoints are all arithmetic registers, in the second pointwise array's sums
and the depthwise products, at +3.3 to +8 ps. Their paths are adder chains of cells with small
loads, so wire plays little part. The stream unit's worst endpoints are the output ports of the
feed links and ``m_axis_tdata``. Each is driven by its register through one inverter into the
10 fF port load, and reaches the pin 125 ps after the register's clock edge. The top's worst path
runs from the ``m_axis_tready`` port to the stream unit's pin (+32.4 ps), followed by the
partitions' scan outputs.

Pictures
--------

``build/<level>/3_place.png`` and ``3_place_congestion.png`` are 800 pixels wide. The top's
overview shows the partitions and channels but not its cells at that scale, so
``3_place_detail.png`` (0.1 um a pixel) shows them. The congestion estimate is highest at the pin
edge of the tile's lower weight memories and over the stream unit's east stack, as before.
