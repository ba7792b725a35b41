Shuffle engine interface
========================

The shuffle engine computes one ShuffleNet basic unit on a stream of 128-channel INT8 pixels.
Software loads the weights of up to eight units over the input stream, sets the strip width, the
edge flags and the unit in the register file, and then streams strips of pixels in and out.
This document gives everything that can be seen at the ports and registers of the top level,
``shuffle_engine``, and of its two hardened partitions.
The arithmetic is defined here once, and the reference model (``model/shuffle_model.py``) follows it bit for bit.

Top-level ports
---------------

======================== ===== ======= ========= ==================================================
Port                     Dir   Width   Clock     Use
======================== ===== ======= ========= ==================================================
``core_clk``             in    1                 core clock, 1.35 GHz
``core_rst_n``           in    1       async     core reset, active low
``cfg_rst_n``            in    1       async     configuration reset, active low
``s_axis_tdata``         in    256     core_clk  input stream data
``s_axis_tvalid``        in    1       core_clk
``s_axis_tready``        out   1       core_clk
``s_axis_tlast``         in    1       core_clk  last beat of a strip
``s_axis_tuser``         in    2       core_clk  bit 0: weight beat, bit 1: reserved
``m_axis_tdata``         out   256     core_clk  output stream data
``m_axis_tvalid``        out   1       core_clk
``m_axis_tready``        in    1       core_clk
``m_axis_tlast``         out   1       core_clk  last beat of a strip's last output pixel
``s_axil_awaddr``        in    8       cfg_clk   AXI4-Lite write address
``s_axil_awvalid``       in    1       cfg_clk
``s_axil_awready``       out   1       cfg_clk
``s_axil_wdata``         in    32      cfg_clk
``s_axil_wstrb``         in    4       cfg_clk
``s_axil_wvalid``        in    1       cfg_clk
``s_axil_wready``        out   1       cfg_clk
``s_axil_bresp``         out   2       cfg_clk
``s_axil_bvalid``        out   1       cfg_clk
``s_axil_bready``        in    1       cfg_clk
``s_axil_araddr``        in    8       cfg_clk
``s_axil_arvalid``       in    1       cfg_clk
``s_axil_arready``       out   1       cfg_clk
``s_axil_rdata``         out   32      cfg_clk
``s_axil_rresp``         out   2       cfg_clk
``s_axil_rvalid``        out   1       cfg_clk
``s_axil_rready``        in    1       cfg_clk
``cfg_phase``            out   1       core_clk  high in each core cycle that ends on a rising edge of ``cfg_clk``
``irq``                  out   1       cfg_clk   interrupt, active high, level
``test_mode``            in    1       static    1 in scan shift and capture
``scan_en``              in    1       core_clk  scan shift enable
``scan_in``              in    12      core_clk  scan chain inputs
``scan_out``             out   12      core_clk  scan chain outputs
======================== ===== ======= ========= ==================================================

``cfg_clk`` is not a port. It is ``core_clk`` divided by two inside the block, and the SoC clocks
its AXI4-Lite master so that a transfer starts on a core edge where ``cfg_phase`` was high in the
cycle before. ``s_axis_tuser[1]`` is reserved: it is not read, and software should drive it low.

Data formats
------------

Pixels
~~~~~~

A pixel is 128 bytes, sent as four 256-bit beats. Byte ``i`` of a beat is ``tdata[8i+7:8i]``.

==== ===================== ============================
Beat Input channels        Output channels
==== ===================== ============================
0    0 to 31 (bypass)      0 to 31
1    32 to 63 (bypass)     32 to 63
2    64 to 95 (branch)     64 to 95
3    96 to 127 (branch)    96 to 127
==== ===================== ============================

Input bytes are signed 8-bit integers. The bypass bytes (input channels 0 to 63) leave the
engine unchanged. Branch channel ``c`` (0 to 63) is input channel ``64 + c``, and group ``g``
(0 to 3) of the first pointwise stage is branch channels ``16g`` to ``16g + 15``.
Output byte ``2j`` of beat ``k`` is input channel ``16k + j``, and output byte ``2j + 1`` of
beat ``k`` is branch output channel ``16k + j``. So output channel ``2i`` is bypass channel ``i``
and output channel ``2i + 1`` is branch output ``i``, which is the final channel shuffle.

Strips
~~~~~~

The image is cut into vertical strips. A strip of width ``W`` (1 to 254) is sent row by row,
top row first, each row as ``W + 2`` pixels from left to right: column 0 is the left halo,
columns 1 to ``W`` are the strip itself and column ``W + 1`` is the right halo. A strip has
``H`` rows (``H`` at least 1); ``s_axis_tlast`` on beat 3 of the pixel in column ``W + 1`` ends it.
``s_axis_tlast`` is read on no other beat. The engine returns ``W`` output pixels a row, ``H``
rows, in the same order, and raises ``m_axis_tlast`` on beat 3 of the last output pixel.

The width, the edge flags and the unit of a strip are taken from the registers
``STRIP_WIDTH`` and ``STRIP_CTRL`` when its first pixel is admitted, and travel with the
strip's data from then on. A register write during a strip therefore applies to the next
strip. A write whose response has arrived at least 16 core cycles before the first beat of a
strip applies to that strip.

Weight loads
~~~~~~~~~~~~

A weight load writes the weights of one unit, the one named by ``WEIGHT_UNIT`` when the input
port accepts the load's first beat (a write whose response has arrived by then applies). It is 96 beats, each carrying one 256-bit memory word. Beat ``24t + 8m + w``
goes to tile ``t`` (0 to 3), memory ``m`` and word ``w`` (0 to 7):

== ===================================================================
m  memory
== ===================================================================
0  first pointwise weights
1  depthwise taps and requantization
2  second pointwise weights
== ===================================================================

A load starts with a beat that has ``s_axis_tuser[0] = 1`` and arrives when no strip is open.
At the input, a strip is open from its first pixel until the beat that carries its ``tlast``.
While a strip is open there, ``s_axis_tuser`` is not read, and the beats are pixels. Once a load has started, its
next 95 beats are taken as weights whatever their ``tuser`` and ``tlast``. No weight word
is sent to a tile before the last output pixel of the strip before the load has left the
engine. Until then the load's first beats wait in the input buffer (at most 12 beats), and
the rest wait with ``s_axis_tready`` low. The strip after a load uses the new weights.

A pointwise word ``w`` holds the weights of the tile's output channels ``2w`` (bytes 0 to 15)
and ``2w + 1`` (bytes 16 to 31). Byte ``i`` of each half is the weight of the group's input
channel ``i``. Weights are signed 8-bit integers.

A depthwise word ``w`` of tile ``t`` covers the tile's depthwise positions ``2w`` and ``2w + 1``,
and the tile's own first-stage and second-stage outputs ``2w`` and ``2w + 1``:

========= =========================================================================
Bytes     Field
========= =========================================================================
0 to 8    taps of depthwise position ``2w``, byte ``3ky + kx`` for row ``ky`` and column ``kx``
9 to 17   taps of depthwise position ``2w + 1``
18, 19    depthwise position ``2w``: multiplier ``m``, bias ``b``
20, 21    depthwise position ``2w + 1``: ``m``, ``b``
22, 23    first-stage output ``2w``: ``m``, ``b``
24, 25    first-stage output ``2w + 1``: ``m``, ``b``
26, 27    second-stage output ``2w``: ``m``, ``b``
28, 29    second-stage output ``2w + 1``: ``m``, ``b``
30, 31    shifts as a 16-bit word: bits 4:0 first stage, 9:5 depthwise, 14:10 second stage; bit 15 is ignored
========= =========================================================================

Taps are signed, ``m`` is unsigned and ``b`` is signed. Row ``ky = 0`` of the taps is the row
above the centre, and column ``kx = 0`` the column to its left. A shift applies to both channels
of its word in its stage.

Arithmetic
----------

Every stage ends in the same requantization, with a 20-bit signed sum ``acc``:

``y = clamp(((acc * m + r) >> s) + b, 0, 127)``, with ``r = 2^(s-1)`` for ``s`` from 1 to 31 and
``r = 0`` for ``s = 0``.

The product and the sum are exact (34 bits are enough), ``>>`` is an arithmetic shift that rounds
towards minus infinity, and the clamp saturates. Results are 0 to 127, stored as bytes.

For a pixel ``x`` (input channels) of tile ``g``:

1. First pointwise stage: ``a[o] = q1(sum over i of x[64 + 16g + i] * w1[o][i])`` for the
   tile's outputs ``o`` = 0 to 15, where ``q1`` uses word ``o / 2`` of the depthwise memory.
2. Channel shuffle: first-stage output ``o`` of tile ``g`` is shuffled position ``p = 4o + g``.
   Tile ``k`` holds positions ``16k`` to ``16k + 15`` as its depthwise positions 0 to 15, so
   byte ``t`` of slice ``k`` (outputs ``4k`` to ``4k + 3``) of tile ``g`` becomes depthwise
   position ``4t + g`` of tile ``k``.
3. Depthwise stage, at centre row ``r`` and column ``c`` (1 to ``W``) of the strip, for position ``q`` of tile ``k``:
   ``d[q] = qd(sum over ky, kx of tap[q][3ky + kx] * a'[r + ky - 1][c + kx - 1])``, where ``a'``
   is the shuffled first-stage result, and is zero in a row above the strip's first row or
   below its last row, in column 0 when the strip has the left-edge flag, and in column
   ``W + 1`` when it has the right-edge flag.
4. Second pointwise stage: ``z[o] = q2(sum over q of d[q] * w2[o][q])`` for tile ``k``'s
   outputs ``o``, which are branch output channels ``16k + o``.

A halo column that is not at an image edge carries the neighbouring strip's pixels and is
computed like any other column; it only produces no output of its own.

Registers
---------

The register file is a 32-bit AXI4-Lite slave on ``cfg_clk``, with 8-bit byte addresses.

======= ================ ======= ============ ==============================================
Address Name             Access  Reset        Fields
======= ================ ======= ============ ==============================================
0x00    ``ID``           RO      0x53450120   31:16 0x5345, 15:8 version 1, 7:0 ``LANES``
0x04    ``STRIP_WIDTH``  RW      0x00000001   7:0 width ``W``, 1 to 254
0x08    ``STRIP_CTRL``   RW      0x00000000   0 left edge, 1 right edge, 6:4 unit
0x0C    ``WEIGHT_UNIT``  RW      0x00000000   2:0 unit written by the next weight load
0x10    ``STATUS``       RO      0x00000000   0 busy, 1 strip open, 2 weight load in progress
0x14    ``IRQ_STATUS``   RW1C    0x00000000   0 strip done, 1 weight load done
0x18    ``IRQ_ENABLE``   RW      0x00000000   0 strip done, 1 weight load done
======= ================ ======= ============ ==============================================

Bits not listed read as 0 and ignore writes. ``wstrb`` selects the bytes written.

* A write of 0 or 255 to ``STRIP_WIDTH[7:0]`` (with ``wstrb[0]`` set) leaves the register
  unchanged and returns SLVERR.
* An access with ``addr[1:0]`` not zero, or to an address not in the table, returns SLVERR;
  a read then returns 0 and a write changes nothing. A write to ``ID`` or ``STATUS`` returns
  OKAY and changes nothing.
* ``busy`` is 1 while any pixel, padding slot, output or weight word is inside the engine, and
  until the branch has drained after the last admission of a pixel or padding slot. At
  ``LANES = 32`` the branch drains before the last output leaves. At ``LANES = 16`` busy can
  stay 1 for up to 7 core cycles after the core edge at which the port transfers the last
  output beat.
* ``strip open`` is 1 from the admission of a strip's first pixel to the admission of its last
  pixel. Between strips of one width and unit that follow at once it is low for one slot only.
* ``weight load in progress`` is 1 from the first weight word sent to a tile to the last. A load
  whose first beats wait behind a strip reads 0 until then, with ``busy`` at 1.
* A ``STATUS`` read returns bits 1 and 2 as they stood three core cycles before the core edge
  that accepts the read, and bit 0 as it stood four or five core cycles before.
* ``IRQ_STATUS`` bit 0 is set when the last beat of a strip (``m_axis_tlast``) is accepted,
  and bit 1 when a weight load has ended. Writing 1 clears a bit, and
  an event in the same cycle as the clear wins, so the bit stays set. The load-done event comes
  when the last word of the load has been sent to its tile, which writes it before any pixel
  that follows the load reaches that tile.
* ``IRQ_STATUS`` bit 0 is set at the first ``cfg_clk`` edge that is at least three core cycles after the core
  edge at which the port transfers the ``m_axis_tlast`` beat, so three or four core cycles after
  it. Bit 1 is set at the first ``cfg_clk`` edge at or after the core edge at which the tile
  writes the load's last word, so at most one core cycle after it. ``irq`` rises at the same edge.
* ``irq`` is a register, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, gated by the
  control port's gate like the port's valid and ready outputs.

The slave takes one write and one read at a time. A write is accepted once both its address
and data are valid (``awready`` and ``wready`` rise together, for one cycle), and its response
follows in the next cycle; the next write is accepted after ``bready`` has taken the response.
A read is accepted by ``arready`` and answered in the next cycle. Where a read and a write to
the same register are accepted in the same cycle, the read returns the value from before the
write. A read accepted after a write has been accepted returns the written value, even before
the write's response. A status event and an access in the same cycle are ordered as stated above.

Every valid and ready output of the three interfaces is a register ANDed with its domain's
port gate, which is itself a register, so no path runs from an input port to an output port.
The same gate masks the interface's incoming valid and ready, so the logic behind a closed
port never sees a transfer that the outside did not.

Flow of a strip
---------------

The stream unit takes a pixel into the branch only at the start of a slot of
``256 / LANES`` core cycles (8 at ``LANES = 32``), from a free-running slot counter, and only
when the output buffer has room for the output that the pixel releases. The branch has no stall.

* The input takes at most four beats in eight cycles on average. ``s_axis_tready`` is high
  while the input buffer has room, so a source may send beats back to back in short bursts.
* A row of a strip releases the previous row's outputs: the pixel at column ``c`` releases the
  output at column ``c - 1`` of the row above. After the last row of a strip the stream unit
  issues one row of ``W + 2`` padding slots, which release the last row's outputs.
* If the first pixel of the next strip is in the input buffer at the slot where the padding row
  would start, and the registers give it the same width and unit, its first row takes the place
  of the padding row. Otherwise the padding row is issued, and a strip of another width or unit,
  or a weight load, waits until the padding row has left the branch.
* ``m_axis_tready`` low stops the output and, once the output buffer is full, admission. No
  result is lost or repeated however long it stays low.

The sustained rate is one output pixel per slot for columns 1 to ``W``: ``W + 2`` slots a row
of ``W`` outputs, with the halo columns and weight loads aside.

Clocks and phase
----------------

``cfg_clk`` comes from an integrated clock gate on ``core_clk`` whose enable is a toggle
register, so it has one rising edge in every two core cycles. ``cfg_phase`` is a ``core_clk``
register equal to that enable: it is high in each core cycle that ends on a rising edge of
``cfg_clk``. The SoC samples the control port's outputs and launches its inputs on those edges.

With ``test_mode = 1``, in scan shift and capture, the gate passes every edge of ``core_clk``. The
control port then runs on every core edge and answers a read in the core cycle after it accepts
it, and ``cfg_phase``, which keeps alternating, no longer marks the ``cfg_clk`` edges.

Resets
------

Both resets are asynchronous, active low, and released through two-stage synchronizers in their
own clock domain. The minimum length of each reset, alone or together, is 16 ``core_clk`` cycles
with ``core_clk`` running.

================== ==========================================================================
Reset              What it does
================== ==========================================================================
``core_rst_n``     Closes the stream ports at the first core edge after assertion
                   (``s_axis_tready`` and ``m_axis_tvalid`` low). Four core edges later it
                   clears the link and stream stations and the exchange, and one edge after
                   that the stream unit and the tiles. Pixels, outputs and a weight load in
                   progress are lost, and no strip-done or load-done event is raised for
                   them. A load whose last word has been written to its tile has ended and
                   raises its load-done event. A last beat that the port took on the edge
                   that closes it still raises its strip-done event. The registers keep their
                   values, and ``cfg_clk`` and ``cfg_phase`` keep running. Weight memories
                   keep their contents, apart from the words of an interrupted load.
``cfg_rst_n``      Closes the control port at the first ``cfg_clk`` edge after assertion and
                   clears the register file and ``irq``. The engine finishes the strip in
                   progress with the settings that it captured; a strip admitted later uses the
                   reset values until software writes the registers again. A strip whose first
                   beats are in but that is not yet admitted also takes the reset values, so
                   the configuration domain is reset alone only while no strip waits for
                   admission; otherwise both domains are reset. An event that comes while
                   ``cfg_rst_n`` is asserted, or before the port accepts accesses again, may be
                   lost.
both               Both of the above. ``cfg_clk`` keeps running throughout. When the common reset
                   ends (the first of the two is released), the toggle register is cleared
                   for one core cycle, so ``cfg_clk`` has a fixed phase after every common reset,
                   and the configuration domain is held in reset until that phase is set.
================== ==========================================================================

In operation (``test_mode = 0``), ``s_axis_tready`` rises within 16 core cycles after
``core_rst_n`` is released, once every partition is out of reset, and the control port accepts
an access within 8 ``cfg_clk`` cycles after ``cfg_rst_n`` is released. An access or beat that is offered earlier waits, since its ready
output stays low; none is taken while the logic behind the port is in reset.

Partition ports
---------------

``compute_tile``, one per group (``u_tile0`` to ``u_tile3``):

======================== ===== ======= =================================================
Port                     Dir   Width   Use
======================== ===== ======= =================================================
``core_clk``             in    1
``rst_n``                in    1       synchronous reset, active low
``feed_data``            in    32      slot words or weight words from the stream unit
``feed_valid``           in    1
``feed_start``           in    1       first word of a slot or of a weight word
``feed_weight``          in    1       the word belongs to a weight load
``result_data``          out   32      second-stage results
``result_valid``         out   1
``result_start``         out   1       first word of an output pixel
``exchange_out_data``    out   128     first-stage results, slice ``k`` in bits ``32k+31:32k``
``exchange_out_valid``   out   1
``exchange_in_data``     in    128     one line-buffer word, as the exchange gathers it
``exchange_in_valid``    in    1
``test_mode``            in    1
``scan_en``              in    1
``scan_in``              in    2
``scan_out``             out   2
======================== ===== ======= =================================================

``stream_unit`` (``u_stream``) has ``core_clk``, ``rst_n``, the two stream interfaces under the
top's names, ``feed0_*`` to ``feed3_*`` and ``result0_*`` to ``result3_*`` (the tile link
signals above, seen from the other end), the settings ``cfg_width[7:0]``, ``cfg_left_edge``,
``cfg_right_edge``, ``cfg_unit[2:0]`` and ``cfg_weight_unit[2:0]``, the status outputs
``status_busy``, ``status_strip_open``, ``status_weight_load`` and ``status_weight_done`` (a
one-cycle pulse), the input ``output_held``, and the same test ports as a tile. The input stream
reaches it from the top's station, one cycle after the top's ports, so a beat at its input-stream
pins is taken when ``s_axis_tvalid`` is high there and its ``s_axis_tready`` was high in the cycle
before. Its ``s_axis_tuser[1]`` pin is tied low.

The output stream leaves it through the top's output station, a register slice with one skid
register. The station's ready is a register, so the stream unit's ``m_axis_tready`` pin sees it
and never the top's port, and a beat leaves the top's ports one cycle or more after the stream
unit hands it over. ``output_held`` is the station's valid output: while it is high a beat is
still inside the engine, and the stream unit counts its output as busy. The strip-done event of
``IRQ_STATUS`` comes from the station, when the top's port accepts the beat with ``m_axis_tlast``.

Every partition port is driven by a register or goes straight into one.

Feed link
~~~~~~~~~

A slot is five words in consecutive cycles. The first has ``feed_start`` high and is the strip
tag; the next four carry the tile's 16 branch input bytes, bytes ``4j`` to ``4j + 3`` in word
``j + 1``. A padding slot carries zero data.

====== ============================================================
Bits   Strip tag field
====== ============================================================
7:0    width ``W``
10:8   unit
11     left edge
12     right edge
13     first row of the strip
14     padding slot
22:15  column, 0 to ``W + 1``
31:23  zero
====== ============================================================

A weight word is nine words with ``feed_weight`` high: a header with ``feed_start`` high
(bits 1:0 memory ``m``, 4:2 word ``w``, 7:5 unit, the rest zero), then the 256-bit memory word,
bits ``32i + 31:32i`` in word ``i + 1``.

Result link
~~~~~~~~~~~

An output pixel is four words in consecutive cycles, ``result_start`` on the first, carrying the
tile's second-stage outputs ``4j`` to ``4j + 3`` in word ``j``.
