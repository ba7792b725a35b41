Shuffle engine floorplan
========================

The engine is laid out in three levels. The compute tile and the stream unit are hardened once
each, and the top, ``shuffle_engine``, places four copies of the tile and one stream unit around
its own logic. Every script finds its macros, partitions and ports by query (master name or port
name pattern), so the numbers below follow from the settings of each level in ``flow/<level>/``.

Outlines
--------

The partitions' outlines come from the first synthesis at the slow corner, and the top's row
gives its present synthesis, with both stream stations. Cells plus macros over the core
give the tile 63% and the stream unit 62%. Macro areas are the LEF outlines (1,556.1 um2 for
``fakeram7_64x256`` and 1,404.5 um2 for ``fakeram_256x128``).

================== ======= ============ ============ ============== ================= ===========
Level              Cells   Cell area    Macro area   Core (um)      Die (um)          Cells and
                           (um2)        (um2)                                         macros/core
================== ======= ============ ============ ============== ================= ===========
``compute_tile``   37,180  5,308.6      10,286.3     149.04 x       151.20 x 168.48   62.9%
                                                     166.32
``stream_unit``    36,246  5,349.8      11,235.8     77.17 x        79.33 x 348.96    62.0%
                                                     346.80
``shuffle_engine`` 4,337   673.8        partitions   435.89 x       438.05 x 365.04   82.7%
                                                     362.88                           (placed)
================== ======= ============ ============ ============== ================= ===========

Three things fix the shapes. The stream unit holds two stacks of four 84 um SRAMs, so its column
is at least 336 um tall, and it spans the two tile rows and the channel between them. The die
is 1.2:1, so the tile height is the one at which the stream column, two tiles, the 12 um channel
and the 24 um spine come to that ratio with margins of about 4 to 5 um. Last, the tile's sides
are multiples of 0.432 um (the 48 nm track pitch of M4 and M5 and the 54 nm site) and 2.16 um (48
nm and the 270 nm row), so that the pins of every mirrored copy land on the top's tracks. The
tile's own tracks start 12 nm from its origin, so a copy mirrored across an axis needs its origin
half a track (24 nm) off the grid along that axis. The east tiles therefore sit 24 nm further
east, which makes the spine 24.024 um, and the north tiles 24 nm further south, which keeps the
row channel at 11.976 um.

Compute tile
------------

The tile is drawn for the copy at the southwest (R0), whose inner edges are north and east.

=========================================== ============ ================== =========== ============
Macro                                       Use          Lower left (um)    Orientation Pins face
=========================================== ============ ================== =========== ============
``u_weight_memories.g_memory[1]``           depthwise    1.080, 1.104       MY          east
``u_weight_memories.g_memory[2]``           pointwise 2  1.080, 47.904      MY          east
``u_weight_memories.g_memory[0]``           pointwise 1  1.080, 94.704      MY          east
``u_line_buffers.g_buffer[0]``              line buffer  53.240, 1.104      R0          west
``u_line_buffers.g_buffer[1]``              line buffer  79.960, 1.104      R0          west
``u_line_buffers.g_buffer[2]``              line buffer  106.680, 1.104     R0          west
``u_line_buffers.g_buffer[3]``              line buffer  133.400, 1.104     R0          west
=========================================== ============ ================== =========== ============

The weight macros stack on the outer west edge from the south corner. The depthwise memory is at
the bottom, next to the line buffers that feed the same stage, and the first pointwise memory is
at the top, nearest the feed pins. The line buffers stand on the outer south edge, flush with the
east side of the core, with their pins facing west. Each has a 10 um gutter on its pin side, and
the westmost one shares the 18.9 um channel in front of the weight stack. With the pins facing
east instead, the four gutters and the weight channel would not fit the 149 um core. Every pin
edge carries a 1 um placement keep-out so that the router can reach the M4 pins, and rows stop
0.54 um from the macros.

=============================================== ======= ====== ===========================
Ports                                           Side    Layer  Where
=============================================== ======= ====== ===========================
``exchange_*``                                  east    M4     top 37 um, at the inner corner
``feed_*``, ``result_*``, ``rst_n``, test ports north   M5     east 11 um, at the inner corner
``core_clk``                                    north   M5     2 um from the inner corner
=============================================== ======= ====== ===========================

Stream unit
-----------

The eight ``fakeram_256x128`` macros stand in two stacks of four, both with their pins facing
east (MY), flush with the north edge of the core. The west stack holds ``g_macro[0]`` and the
east stack ``g_macro[1]`` of banks 0 to 3, bank 0 at the south. The west stack starts at
x = 1.08 um and the east one at 39.66 um, each followed by a 21.86 um logic column, and the east
column reaches the east edge. The 10.7 um strip under the stacks takes the stream port logic.

=========================================================== ======= ====== ==========================
Ports                                                       Side    Layer  Where
=========================================================== ======= ====== ==========================
``s_axis_*``, ``m_axis_*``, ``test_mode``, ``scan_*``       south   M5     whole edge
``core_clk``, ``rst_n``, ``feed*``, ``result*``             east    M4     40 um at the middle, facing
                                                                           the top's row channel
``cfg_*``, ``status_*``                                     east    M4     3 um, 10 um below the links
=========================================================== ======= ====== ==========================

Top
---

========== ================ ================= =========== ================
Instance   Master           Lower left (um)   Orientation Inner edges
========== ================ ================= =========== ================
u_stream   ``stream_unit``  10.128, 12.048    R0          east
u_tile0    ``compute_tile`` 101.424, 12.048   R0          north, east
u_tile1    ``compute_tile`` 276.648, 12.048   MY          north, west
u_tile2    ``compute_tile`` 101.424, 192.504  MX          south, east
u_tile3    ``compute_tile`` 276.648, 192.504  R180        south, west
========== ================ ================= =========== ================

The spine runs from x = 252.624 to 276.648 um. The channel between the stream unit and the tiles
is 11.970 um and the row channel 11.976 um. The four inner corners meet at the middle of the
spine, where placement puts the exchange hub, and the link stations fill the row channel between
the stream unit's link pins and the hub. The register file, divider and synchronizers end up at
the spine's south end next to their pins.

Every port is on the south edge (M5): ``core_clk`` 2 um from the southwest corner, both streams
under the stream unit (12.2 to 85.7 um), each port right under the stream unit's pin of the same
name, the test ports under the east end of tile 0 (235.7 to 240.6 um), and the control port,
resets, ``irq`` and ``cfg_phase`` at the south end of the spine (246.6 to 266.1 um).

The partitions stand 12.048 um above the south edge and 4.056 um below the north edge. The 30
extra rows under them hold the stations of both streams and the port buffers right under the
stream unit's pins, where the top had no rows before. The placement keeps both stations, with
the gates that feed their registers, in a region under the stream unit, so that their hops to
the pins and ports stay short and upright. The outline grew by those rows, and by 1.2 times as
much in width, to keep 1.2:1.

The channels, the spine and the strips along the die edges hold the top's rows. Rows under 14 um
get no taps from the stock tap step, so the floorplan adds one to every row piece that is left
without a tap. In the present layout the row-end taps already cover every piece, and none is
added.

Port registers
--------------

A port register takes an input port on its D pin, or drives an output port from its QN, with
only buffers and inverters between. The placement stage finds these registers by that query,
groups them by the side of the die that their pins are on, and keeps each group in a strip along
the core edge while global placement runs. A strip spans the pins of its side and is as deep, in
whole rows, as its registers need to fill 40% of it. Other cells may be placed there as well.

================== ====== ========== ============= ==================================
Level              Side   Registers  Strip (um)    Farthest from its pin (um)
================== ====== ========== ============= ==================================
``compute_tile``   east   258        7.6 x 31.3    12.6 (``exchange_in_data``)
``compute_tile``   north  70         6.6 x 6.5     9.3 (``feed_start``)
``stream_unit``    east   291        5.1 x 52.9    31.7 (``cfg_width``)
``stream_unit``    south  518        62.0 x 7.8    21.3 (``m_axis_tdata``)
``shuffle_engine`` south  37         7.0 x 3.5     22.2 (``scan_out``)
================== ====== ========== ============= ==================================

The strips only steer global placement, and are taken off before the repairs. The repairs put the
buffers that they cut into a register's nets into the register's group, and legalization then
pulled such buffers into the strip from up to 243 um away. The stream unit's settings registers
(``cfg_*``) are the farthest, about 30 um from their pins, which lie 10 um below the link pins in
the same strip.

Power grid
----------

================== ====== ================= ============ ========= =====================================
Level              Layer  Use               Width (um)   Pitch     Notes
================== ====== ================= ============ ========= =====================================
partitions         M1, M2 rails             0.018        0.54
partitions         M5     straps            0.12         5.4       2.7 in the compute tile; over the
                                                                   SRAMs 5.0, inside their M4 supply
                                                                   bars; a pair at each row end of the
                                                                   stream unit over 2.7 um from a strap
partitions         M6     straps, pins      0.288        5.4       the supply pins of the block
top                M1, M2 rails             0.018        0.54      in the spine and channels
top                M5, M6 straps            0.12, 0.288  5.4       cut at the partitions
top                M7     straps            0.544        10.8      over everything; picks up the
                                                                   partitions' M6 pins
top                M8     straps            1.6          5.4
top                M9     straps, pins      1.6          5.4       the supply pins of the die
================== ====== ================= ============ ========= =====================================

The vias between M6 and M7 use a cut pitch of 0.078 um, since the default arrays put cuts 34 nm
apart where the deck wants 45, and those between M8 and M9 use 0.114 um. The kit gives M8 and M9
no resistance, so the top's grid stage sets the extraction rules' values before it checks the
grid.
Each level's grid stage ends with a connectivity check of VDD and VSS.

In the partitions' abstracts each M6 supply strap is written as pieces of 10.8 um, one pitch of
the top's M7 straps, cut midway between those straps over every copy. A drop analysis at the top
feeds each pin shape of a hardened partition at one point, the middle of the shape. Written whole,
a strap drew all of its current from its middle, and the sign-off command read 2.92% at the top
against the top's 2.0% share. With a piece for each crossing, the current enters the top's grid at
every crossing, as it does in the metal (run record 19). The cuts are settings of each partition
(``supply_piece_start``). The top's M7 straps of VDD and VSS lie 3.752 um and 3.080 um past a
multiple of 10.8 um. Within the tile's own 10.8 um steps they fall at 10.328 um and 9.656 um over
the R0 and MX copies, and at 2.896 um and 3.568 um over the MY and R180 copies, so a cut at
6.612 um is 2.772 um clear of every strap edge. The stream unit's cut at 9.488 um is centred
between its straps in the same way. The top's grid stage stops if a piece holds no strap of its
net, or if a strap lies across a cut.

Scan
----

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same drive and threshold, with
SE on ``scan_en``. ASAP7's scan flops have only QN, so each chain inverts at every stage. A flop
with an asynchronous reset has no scan twin and stays off the chains. These are the six flops of
the three reset synchronizers and the divider's ``phase_set_n``, so no chain can end on a
synchronizer's first stage.

After the first global placement the flops are ordered by location, in a serpentine over 5.4 um
bands from the north, and dealt to the chains in turn, so that each chain covers the whole block.
Each chain then starts at the flop nearest its scan input port and ends at the flop nearest its
scan output port, which is taken out of its place in the order. The long hops of the chain thus
lie between two flops, and the functional path to ``scan_out`` starts within a few microns of the
pin. In the placed partitions the last flops are 2 to 5 um from their pins.

At the top the partitions' chains reach the ports through the netlist. The top's own flops are
stitched onto ``scan_in[11:10]``. Each top chain takes the ``core_clk`` flops first and the
``cfg_clk`` flops (behind the divider's clock gate) last, with one ``DLLx1`` lockup latch where it
changes branch, and ends at the ``cfg_clk`` flop nearest its scan output port. ``scan_en`` gets a
buffer tree from the electrical repair at each level.

The scan check (``make check-scan``) shifts all twelve chains from the top's ports, with
``test_mode`` and ``scan_en`` high and ``core_clk`` at 10 ns, through the final routed netlists
of the top, the four tiles and the stream unit (about 201,400 cells, 30 s). Every chain must
repeat its scan input after exactly the number of flops that the stitch stage of each level it
passes wrote, and with the inversion that number implies. The partitions' own chains are shifted
alone as well.

========== ============================ ======================= =================
Top port   Chain                        Scan flops              Lockup latches
========== ============================ ======================= =================
0, 1       u_tile0 chains 0, 1          3,610, 3,609            none
2, 3       u_tile1 chains 0, 1          3,610, 3,609            none
4, 5       u_tile2 chains 0, 1          3,610, 3,609            none
6, 7       u_tile3 chains 0, 1          3,610, 3,609            none
8, 9       u_stream chains 0, 1         5,394, 5,394            none
10, 11     top chains 0, 1              838, 837                one each
========== ============================ ======================= =================

Flow
----

Each level has four scripts of its own (``floorplan.tcl``, ``pdn.tcl``, ``place.tcl`` and the
scan swap and stitch they source) and ``settings.tcl``. The common pieces are in
``flow/common``. The stages save a database and a DEF under ``build/<level>/`` as
``1_floorplan``, ``2_pdn`` and ``3_place``, and a later stage restarts from the one that
changed. A stage is rebuilt when the content of its scripts, settings or constraints changes
(each keeps a stamp of them beside its database), or when the stage before it was rebuilt.

Placement runs at the slow corner with the functional constraints: the port register strips,
timing-driven global placement, the scan stitch, the electrical repair, a setup repair, and
detailed placement. The setup repair writes its figures before and after to
``3_place.repair.rpt``, and the stage writes its figures to ``3_place.rpt``, the worst paths to
``3_place.paths.rpt`` and an 800 pixel wide picture of the placement and of the estimated
congestion. Hold is left to the clock tree stage.

The placed partitions give the top a LEF abstract and a Liberty view at each of the slow, typical
and fast corners. Each view is written in a session that has only its own corner's cells loaded,
from the functional constraints without their ``set_driving_cell`` and source latency lines. A
routed partition's views are written from its final database on its extracted wires, with the
tree propagated, so every arc counts the partition's own tree from its clock pin. The top's clock
tree and routing stages read the slow and fast views at their corners.
``make place-<level>`` runs a level, ``make views`` writes the views, ``make layout`` does all of
it, and ``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on each placed DEF.

The check fails, one line per fault, unless the utilization is within the level's band, every
macro has its pin keep-out and a free gutter in front of its pins with cells placed there (for the
stream unit at the top, die ports), the macro orientations are those stated, every port is on its
stated side and layer, every scan flop is on exactly one of the stated number of chains, and no
setting, pin or supply wire goes above the layers of the level's limits. ``make
test-check-floorplan`` moves ``feed_data[0]`` of the placed tile to the west edge and expects the
two failures in ``tests/cases/check_floorplan/pin_wrong_side.expected``.

Routed levels
-------------

The pictures are drawn by the flow from each level's routed DEF: the compute tile, the stream
unit, and the top with the partitions as their abstracts.

.. image:: images/compute_tile_routed.png
   :width: 300

.. image:: images/stream_unit_routed.png
   :width: 100

.. image:: images/shuffle_engine_routed.png
   :width: 400

