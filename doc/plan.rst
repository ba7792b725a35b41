Shuffle engine specification
============================

The shuffle engine runs one ShuffleNet basic unit, layer-fused, on a 128-channel INT8 feature map
for the NPU of a smart-camera SoC. It is built in ASAP7 for 1.35 GHz (741 ps at the SS corner,
0.63 V, 100 C). Channels 0 to 63 bypass the branch and wait in a delay buffer. Channels 64 to 127
pass through a grouped 1x1 convolution (four groups of 16), a channel shuffle, a 3x3 depthwise
convolution and a second grouped 1x1 convolution, each stage with per-channel requantization and
ReLU. The branch result is concatenated with the bypass half and shuffled again. Both shuffles are
wiring: a result is written to the bank that the shuffle gives it, so neither has a mux stage.

The engine works on vertical strips up to 254 pixels wide and recomputes a one-column halo at each
strip edge. Ports, registers, data formats and the arithmetic are given in the interface
specification; this document covers how the block is built and why.

Levels
------

=================== ============================ ============ ============ ==========================================
Level               Instances                    Estimate     Routed       Holds
=================== ============================ ============ ============ ==========================================
``compute_tile``    ``u_tile0`` to ``u_tile3``   65,000 each  37,907 each  both pointwise arrays, the depthwise unit,
                                                                           3 weight and 4 line-buffer SRAMs
``stream_unit``     ``u_stream``                 25,000       42,763       AXI4-Stream input and output, channel
                                                                           split, bypass delay (8 SRAMs),
                                                                           concatenation, output shuffle
``shuffle_engine``  top                          20,000       7,041        exchange hub, stations on all tile links
                                                                           and both streams, clock divider, register
                                                                           file, reset synchronizers and port gates
total                                            305,000      201,432
=================== ============================ ============ ============ ==========================================

The estimate came before the first synthesis. The routed counts are those of run record 21 at
``LANES = 32``, standard cells with fill and tap cells left out, and they replace the estimate as
the size of each level (see Size below).

The tile and the stream unit are hardened once and placed as blocks. The four tiles are one
layout in four orientations.

The sizing parameter is ``LANES``, the pointwise MAC lanes per tile, 16 or 32 (``engine_pkg``). It
was set once, after the first synthesis, to the value whose placed count came nearest the
estimate of 305,000 cells in all. That is 32, the larger value, and the first synthesis and the
choice are recorded in ``runs/``.

Size
~~~~

The engine came out at 201,432 routed cells, 66% of the estimate. No logic is added to reach a
size and no function is cut. The synthesized netlists show where the estimate and the result
part. We counted each combinational
cell with the register whose input it feeds, on the netlists of ``make synth`` behind run record 18,
and the routed counts add what layout inserts: hold cells, clock buffers and repair buffers.

======================================== ========== ====================================================
Tile part                                Cells      Of which
======================================== ========== ====================================================
first pointwise array                    10,230     1,325 registers, 1,878 full adder, majority and XOR
                                                    cells
second pointwise array                   10,278     1,325 registers, 1,899 full adder, majority and XOR
                                                    cells
depthwise unit                           7,578      1,265 registers, 1,176 full adder, majority and XOR
                                                    cells
window registers                         3,115      1,152 registers
line buffers and weight memories         2,442      1,481 registers (read, write and address), 7 SRAMs
                                                    aside
links and slot control                   1,696      671 registers
total after synthesis                    35,339     7,219 registers, 7,318 inverters
routed                                   37,907     2,568 cells more, 884 of them from the hold repair
======================================== ========== ====================================================

The tile is where the estimate and the result part most. Its arithmetic is 82 multipliers
(32 products a cycle in each pointwise array and 18 in the depthwise unit) with their adder trees
and requantizers, and synthesis builds it from the kit's full adder, majority and compound
AND-OR cells, about 3,000 full adders a tile. A pointwise product lane with its share of the tree
and of the requantizer takes about 320 cells and a depthwise one about 420, so the three stages
come to about 28,000 cells, and the tile to 35,339 with its registers and links. About a fifth
of the tile's cells are inverters, since each DFFHQN flop has only an inverted output.

The stream unit is larger than estimated, since its output buffer is made of registers: 12
entries of four tiles' 128 result bits, and a three-beat output queue, put 7,249 registers and
25,194 cells in ``stream_output``. Its input side (``stream_input``) adds 3,121 registers. The top
is smaller than estimated, since its stations are register slices with little logic around
them. It has 4,327 cells after synthesis and 7,041 routed, with hold cells taking 5.87% of its
cell area.

Data path and rate
------------------

A pixel is four 256-bit beats. At ``LANES = 32`` each pointwise array computes two output channels
of 16 inputs a cycle, so one pixel of 16 outputs takes 8 cycles. The depthwise unit computes two
positions of 9 taps a cycle (18 multipliers), also 8 cycles a pixel. Every stage therefore takes
one pixel per slot of ``256 / LANES`` cycles, and the input and output streams are busy half the
time. At ``LANES = 16`` a stage computes one channel a cycle and a slot is 16 cycles.

#. The stream unit takes a pixel into the branch at the start of a slot. It writes the pixel's
   bypass half into the delay buffer, if the pixel will produce an output, and sends each tile its
   16 branch bytes over that tile's feed link, after the strip tag (five 32-bit words).
#. Each tile computes its group of the first pointwise stage and holds the 16 results in its
   pointwise output register.
#. The exchange sends slice ``k`` of tile ``g``'s result (its outputs ``4k`` to ``4k + 3``) to tile
   ``k``, where byte ``t`` lands at byte ``4t + g`` of the line-buffer word. This is the channel
   shuffle, done by wiring in the hub.
#. Each tile keeps four rotating line buffers of one row (256 pixels of 16 channels). The window
   for centre ``(r - 1, c - 1)`` is formed when the pixel of row ``r``, column ``c`` is written:
   rows ``r - 2`` and ``r - 1`` are read at column ``c``, and row ``r`` comes from the line-buffer
   write register. The buffer being written is never read in the same slot, and the fourth buffer
   lets the last reads of an old row and the first write of a new one fall in any order.
#. The depthwise results go through the second pointwise stage, and the tile returns its 16
   outputs over its result link.
#. The stream unit reads the matching bypass pixel and sends out beat ``k`` as bypass channels
   ``16k`` to ``16k + 15`` interleaved with tile ``k``'s 16 results. This is the output shuffle.

The branch is a fixed-latency pipeline driven by valid bits, with no stall signal, since no ready
could cross the die in one cycle. The stream unit controls the rate at admission. A free-running
slot counter divides time into slots, and a pixel is admitted only at the start of a slot, so
every stage keeps one fixed schedule within the slot whatever the input does. A pixel is admitted
only when the output buffer has a credit for the output that it releases, so ``m_axis_tready``
stops admission and never the branch. ``s_axis_tready`` is a register fed by a skid buffer,
because the 400 ps input and 370 ps output budgets leave no room for a path from one to the other.
The top registers the input stream in a station at its ports, on its own clock tree, and the
stream unit captures it again by its pins. A beat taken under ``s_axis_tready`` therefore reaches
the skid buffer three edges later, and the skid buffer holds three beats.

The output stream leaves through a station of the top as well, a register slice with one skid
register, so ``m_axis_tready`` reaches only top registers by the ports. The stream unit sees the
station's registered ready as its own ``m_axis_tready``, and a beat that it hands over while the
port is stalled waits in the skid register. The station tells the stream unit that it holds a
beat (``output_held``), so the output counts as busy until the port has taken the beat, and the
strip-done event comes from the port's transfer of the beat with ``m_axis_tlast``.

Inside a tile, the three weight memories are read at address ``unit * 8 + j`` in the same cycle,
and every stage processes its channel pair ``j`` at the same phase of the slot, taking from that
one read the fields it needs. This is why a strip of another unit waits until the branch is empty.

Strips, tags and padding
~~~~~~~~~~~~~~~~~~~~~~~~

A strip is ``W + 2`` columns, with the two halo columns, and yields ``W`` outputs a row. The
depthwise padding is applied at the depthwise input: halo columns at an image edge and the rows
above and below a strip read as zero there, whatever the first stage computed. The stream unit
captures the strip's settings once, when it admits the first pixel, and sends a tag with every
slot: width, unit, edge flags, first row, padding and column. The tiles have no configuration
port at all, so a register write can never split the settings between the stream unit and the
tiles. Each tile stores the tag of every line-buffer row with the row, and the depthwise stage and
everything after it use the tag of the centre row, never that of the arriving pixel. This matters
where the first row of one strip follows the last row of another directly.

The last row of a strip is released by one padding row of ``W + 2`` slots. Since the centre
``(r, c)`` is formed when column ``c + 1`` of row ``r + 1`` arrives, the last centre ``(H - 1, W)``
is formed at column ``W + 1`` of the padding row, and no further slot is needed. The first row of
the next strip takes the padding row's place when it is ready at that slot and has the same width
and unit. A strip of another width or unit, and a weight load, wait until the padding row has
left the branch. The throughput is one slot per column, 8 cycles per output pixel with halo
columns and weight loads aside, on back-to-back strips of one width and unit.

Memories
--------

=================== ======== ================== ======================================= ==============================
Macro               Count    Where              Use                                     Accesses
=================== ======== ================== ======================================= ==============================
``fakeram_256x128`` 4/tile   ``compute_tile``   line buffers, one row of 16 channels    1 write and 2 reads a slot,
                                                                                        each buffer at most twice
``fakeram7_64x256`` 3/tile   ``compute_tile``   weights of 8 units: first pointwise,    one read a cycle each while
                                                depthwise with requantization, second   a strip runs
                                                pointwise
``fakeram_256x128`` 8        ``stream_unit``    bypass delay, 512 pixels of 64          1 write and 1 read a pixel
                                                channels as 4 banks of 2 macros
=================== ======== ================== ======================================= ==============================

The total is 36. Every macro sits behind a wrapper (``sram_256x128``, ``sram_64x256``). The delay
buffer is a FIFO of the pixels that produce an output. It holds at most one row of ``W + 2``
pixels plus the outputs in flight, well inside 512. Each unit takes 8 words of each weight memory
in each tile. The macros' views are typical-only, so figures that rest on them are estimates and
carry a 10% derate.

Clocks, resets and modes
------------------------

=========== =========================== ========== ===============================
Clock       Source                      Period     Uncertainty (setup, hold)
=========== =========================== ========== ===============================
core_clk    pin at the southwest corner 741 ps     22 ps, 10 ps
cfg_clk     core_clk / 2, in the top    1,482 ps   22 ps, 10 ps
=========== =========================== ========== ===============================

The divider (``clock_divider``) is an integrated clock gate on ``core_clk`` that passes every
second rising edge. Its enable is a toggle register. The gate stands at the depth of the other
leaf gates, so ``cfg_clk`` reaches its registers inside the core window, and the crossings between
the two clocks need neither hold padding nor a multicycle path. ``cfg_clk`` is high for 370 ps of
its 1,482 ps, and only its rising edge is used. The two clocks have a fixed phase and are timed as
one family, with single-cycle paths between them. Event pulses from the core domain are held in a
core register until the next ``cfg_clk`` edge, so none is lost or counted twice. ``cfg_phase``
tells the SoC which core edges are ``cfg_clk`` edges.

The modes are ``func`` and ``shift`` (scan shift: ``core_clk`` at 10 ns, ``test_mode = 1``,
``scan_en = 1``). In ``shift`` the gate's test enable passes every edge, so every chain shifts on
``core_clk`` with no clock mux.

Each reset is asserted asynchronously and released through a synchronizer in its own domain.
A port gate register copies the synchronizer output, so every ready and valid of an interface
closes at the first clock edge after the reset is asserted, never part-way through a cycle. The
internal reset of that domain follows one cycle later. The core reset reaches the stream unit,
the tiles and the top's stations through reset stations of equal depth, so every tile leaves reset
in the same cycle. The divider's toggle register has no reset and runs through every reset, so
``cfg_clk`` keeps running and the register file is cleared even while both resets are asserted.
When the common reset ends it clears the toggle for one core cycle, which fixes the phase of
``cfg_clk`` after every common reset, and the configuration domain stays in reset until then.
ASAP7 scan flops have no asynchronous reset, so every register but the synchronizers takes a
synchronous reset or none. The minimum reset length is 16 core cycles: two for the synchronizer,
one for the port gate, one for the internal reset, the reset stations, and at least two
``cfg_clk`` edges with the register file held in reset.

Floorplan
---------

The floorplan is derived in the floorplan document from the first synthesis. The plan below is its
starting point, sized at 0.13 um2 a cell.

.. code-block:: text

    +--------+----+---------------+--------+---------------+
    |        |    |  u_tile2 (MX) |        | u_tile3 (R180)|
    |u_stream| 12 |               |  hub   |               |
    |  (R0)  |    +------ 12 -----+ spine  +------ 12 -----+
    |        |    |  u_tile0 (R0) |  24 um | u_tile1 (MY)  |
    |        |    |               |  regs  |               |
    +--------+----+---------------+--------+---------------+
    clk  stream pins                control, irq, test pins

The four tiles form a 2 x 2 group around a 24 um spine, which is the top's own region: the
exchange hub and link stations at its centre, and the register file, divider and synchronizers
at its south end. Plain channels are 12 um. The stream unit is a column on the west edge, so its
stream pins sit on the south edge below it, near the clock pin. The tile is placed in four
orientations so that its inner edges face the spine and the row channel in every copy. Its
exchange pins are at the inner corner, its feed and result pins along its inner edges.

Every SRAM has its pins on one long edge in M4, and that edge must face logic with room for hold
buffers. In a tile the three weight macros are stacked on the outer west edge with their pins
facing east, and the four line buffers stand side by side along the outer south edge, each with
a 10 um gutter on its pin side. The stream unit's eight SRAMs stand in two stacks of four, both
facing east, each stack followed by a logic column, and the east column reaches the east edge
where the link pins face the row channel.

Partitions route signals and supplies on M1 to M6, with supply pins as M6 straps. The top routes
signals on M1 to M7, M7 running over the partitions, and carries power on M7 straps, M8 and M9.

Clock distribution and budgets
------------------------------

The top's trunk runs from the pin at the southwest corner to one tap at the hub. From that tap,
spokes of matched delay go to each tile's clock pin, to the stream unit's clock pin and to the
top's own station clusters. Only the trunk, about 200 ps, is common to two partitions, so about
280 ps of every sink path is uncommon, and 5% OCV on it costs about 28 ps on every path between
partitions. The stations of the two streams and the port registers are the exceptions, since
they stand far from the hub: the stations by the clock pin, some 400 um from the tap, and the
port registers at the spine's south end. The input station takes a spoke of its own off the
trunk's first stage, built of short buffers, and is aimed 30 ps before the other registers at
SS. Its ports' earliest arrival counts from the registers' mean, and the derates fall on both
clock paths with no common path credited, so a station at the mean needed a delay cell or two on
every port. A spoke of short buffers loses more of its delay from SS to FF than the others, so at
FF this station comes about 40 ps before the mean, which its hops into the stream unit allow for
(their hold budget is -30 ps, see the partition budgets). The input station is clocked apart
from the mean on purpose, for its ports' timing, and the top's sign-off configuration lists it as
such, with that reason, so that the port registers' window around the mean does not apply to it.

The output station and the port registers (the core_clk registers on paths from or to the
ports, the stations' aside: the reset's port gate, ``cfg_phase`` and the first register of a top
scan chain) take spokes off the trunk's third stage. These spokes are mostly the trunk's wire and
need few or no short buffers, so their registers stay near the mean at both corners. That keeps
the port registers within the 5% of the period that sign-off allows them around the mean, and it
puts a large group of registers at the mean at FF. The port budgets count from the register
nearest the mean, and with the top's registers in two groups at FF and the mean between them,
that register moved from one group to the other between two extractions and shifted the inputs'
earliest arrival by 26 ps. The budget below names SS only. The measured arrivals at FF, and the
skew over the hierarchy at both corners, are tabled in the partition budgets.

=============================== ======================== ======================
Sinks                           Arrival at partition pin Arrival at the sinks
=============================== ======================== ======================
tile registers                  220 ps                   470 +/- 25 ps
stream unit registers           290 ps                   470 +/- 25 ps
top stations                                             470 +/- 25 ps
top port registers                                       462 +/- 25 ps
input stream station                                     440 +/- 10 ps
SRAM clock pins, every level                             425 +/- 15 ps
``cfg_clk`` registers                                    470 +/- 40 ps
=============================== ======================== ======================

This spreads 85 ps against the 120 ps skew limit, about 110 ps with OCV on the uncommon segments,
and reaches at most 510 ps against the 650 ps and 765 ps insertion limits. The SRAM clock pins
lead their level's registers by about 45 ps at SS (27 ps at FF). That covers part of the 50 ps
hold that the SRAM views ask at their inputs and costs nothing at their outputs (240 ps clock to
output with the derate). The rest of the SRAM input hold is repaired with the kit's HB delay
cells.

Each partition's SDC states its pin arrival as source latency, and its port delays come from a
hop budget: a partition output reaches its pin within 180 ps of the mean clock arrival, an input
arrives at the pin at most 500 ps after it, and the top's wire and station take the rest of the
741 ps. Each port also has a hold budget, the earliest arrival that the partition repairs for
(first about 50 ps after the mean at FF, now 10 ps at the compute tile's inputs), so that hold on a
hub hop is repaired inside the partition. The top's own repair sees a partition only through its
timing view, whose hold checks ask for less than these budgets, so a pin that flat timing finds
early takes delay cells at the top, with a margin named in the top's settings (the stream unit's
``rst_n``). The budgets are tabled in the partition budgets document, and flat timing replaces
them with measured figures.

Exchange latency, in ``core_clk`` edges from the pointwise output register of tile ``g``: the
tile's exchange output register (1), the hub station (2), tile ``k``'s exchange input register
(3), the line-buffer write register (4) and the SRAM write (5). The limit is 6, and one spare
station is kept for the diagonal paths. Every one of the 16 links, a tile's own slice included,
takes the same path through the hub, so the four tiles stay in lockstep.

Power and IR
------------

The static drop limit of 3% per rail is shared: 2.0% at the top, from the bumps to the partition
pins, and 1.0% inside each partition. The SRAMs count 4 mW per ``fakeram_256x128`` and 3 mW per
``fakeram7_64x256`` at 1.35 GHz, so a tile's macros draw 25 mW and the stream unit's 32 mW. The
top models flip-chip bumps on M9 at a 50 um pitch as its power sources, each as a pad-sized area
of source points. Each partition's abstract gives its supply straps as pieces, one for each
crossing of the top's straps, so that the top's analysis draws the partition's current where the
metal does. Figures that rest on these SRAM numbers are estimates.

Hazards
-------

* The tiles must stay in lockstep: equal link depth, one reset release cycle, and a slot phase
  that every slot tag resets.
* A line buffer is never read and written in the same slot: the newest row comes from the
  write register.
* A configuration write, a weight load, a change of width or unit, or a reset during a strip has
  the outcome that the interface specification states, and the testbench checks each.
* ``m_axis_tready`` low for long periods stops admission, and no result may be lost or duplicated.
* Hold at SRAM inputs and on the hub hops, where tile and station trees meet, must fit in 7% of
  cell area for hold buffers at each level.
* SLVT at most 25% of cells at each level.

RTL freeze
----------

The RTL is frozen at commit ``d2dae6d``, the last change to ``rtl/``, which made the RTL checks
start after the first reset. All runs of the bench together reach 100% of the RTL's lines and
branches at every level (the sign-off command's coverage check), and the mutants check catches 27
of 30 and 20 of 20. From here on, an RTL change needs a reason from a report, a review or a
failing test, and its commit names it.

Four changes have been made since. The RTL's own simulation checks in the stream unit and the
exchange hub arm only after 16 reset cycles, the minimum reset length, since the sign-off
command's netlist simulation of the routed top failed from random start states in which the
reset stations held ``rst_n`` low for a cycle before the real reset (commit ``74d6e4b``, run record
14). Synthesis drops these checks, so every netlist is unchanged.

A second change (commit ``c8e2b6a``, run record 15) added the station on the input stream's ports
above. The top's sign-off run timed hold on the input stream at -39.1 ps at FF, because the ports'
earliest arrival counts from the mean of the top's registers and the stream unit's capture
registers come about 60 ps after it at FF. The same commit added an assertion on the bypass
SRAMs' write data, which their two-cycle timing exception rests on. A review of the station then
found that it registered the reserved ``s_axis_tuser[1]``, which commit ``b975cc1`` left out.

A third change (commit ``8a1b45e``, run record 16) added the output stream's station above. The
top's sign-off run of run record 15 timed hold on ``m_axis_tready`` into the stream unit at -28.7 ps
at FF against the stream unit's timing view, and flat timing at -2.6 ps, for the same reason as the
input stream. Delay cells at the top would have cost more setup at SS than the port had, so the port
now meets top registers only. The stream unit gained the ``output_held`` input and lost its
``status_strip_done`` output, whose event now comes from the station. A review of the change found
that a last beat taken on the edge that closes the ports for a core reset lost its strip-done event,
because the domain bridge gated the event a second time; the same commit lets the bridge take the
port's event as it is.

A fourth change (commit ``e1f4390``, run record 21) is also in the domain bridge. A core reset that
closed the ports one to three edges after a load's last word had left the stream unit lost the
load's load-done event, although all 96 words were written; the bench's core reset run now sweeps
the reset across the end of a load. The bridge now takes the stream unit's load-done pulse through a
station that shares the feed links' reset, so it keeps the event exactly when the last word reaches
its tile, and its event registers take that reset two edges later, so a kept event still reaches the
register file.

