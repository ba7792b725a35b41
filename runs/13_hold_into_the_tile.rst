Hold moved into the compute tile, denser supply straps, and trials that did not close
=====================================================================================

This run set out to close the top's hold-cell share, the input stream's hold at the top, the
unbuffered ports and the static drop of run record 12. The compute tile now repairs the hold of
its station-fed inputs down to 10 ps after the mean at FF, and its M5 straps stand at half the M6
pitch. The top's M8 and M9 straps stand four times as close as before, and its configuration
lists the two lockup latches and the 27 unread register-map inputs under ``[[allow]]``. The
stream unit's trials and the top's port buffers did not close in the time of the run and were
left out, so the stream unit stands as in run record 10. All stages ran on 4 threads.

Compute tile
------------

The top timed the hub and feed hops into the tiles against the tile's timing view, which gives no
credit for the clock path that both levels share, and at FF the top's registers are clocked about
20 ps before the tile's. A netlist trace of the routed top of run record 11 put 178 of its delay
cells on the tiles' ``exchange_in_data`` and 45 on their ``feed_data``, of 541 in all. The tile
now repairs ``feed_*``, ``rst_n``, ``exchange_in_*`` and its functional ``scan_in`` down to 10 ps
(the partition budgets document has the table).

The first build on these budgets routed with setup +3.7 ps at SS and hold +3.6 ps at FF, 1.17% of
hold cells and 4.8% SLVT. Its whole sign-off run, stopped after the ir check, read::

    FAIL  ir           0 of 2 items passed, 1812 s
            fail drop/VDD: 1.1469 % (at most 1), 8.03 mV at clkbuf_4_5__f_core_clk (72.684, 36.45)
            fail drop/VSS: 1.3939 % (at most 1), 9.76 mV at clkbuf_4_5__f_core_clk (72.684, 36.72)

The worst point is a leaf clock buffer between two M5 straps, which draws its current along the
18 nm M1 and M2 rails and one single-cut via stack a strap. With the M5 straps at 2.7 um the tile
routed with setup +8.4 ps at SS and hold +3.6 ps at FF, and the whole sign-off run gave the
verdict below.

The run took 40 minutes and ended ``SIGNOFF PASS``::

    PASS  ir           2 of 2 items passed, 1580 s
    PASS  drc          3 of 3 items passed, 2283 s
    PASS  mutants      2 of 2 items passed, 2422 s
    SIGNOFF PASS compute_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================== ================== ==================
Tile, sign-off figures     Run record 12      This run
========================== ================== ==================
Setup slack, worst         +14.3 ps           +10.2 ps
Hold slack, worst          +5.3 ps            +5.9 ps
Static drop, worst rail    0.88%              0.47%
Power on the workload      85.5 mW            85.0 mW
Hold cells (flow)          0.90%              1.13%
SLVT share (flow)          3.6%               2.9%
========================== ================== ==================

Stream unit
-----------

Five builds tried to move the stream unit's input hold inside it as well, to add a buffer at every
switching input port, and to halve its M5 pitch. None reached detailed routing with setup or hold
met, so the stream unit was rebuilt as before, and its two sign-off misses (drop, one unbuffered
input) stay open.

================================================ ===================================================
Build                                            Result
================================================ ===================================================
result links 10 ps, input stream and             after the tree, 519 paths from ``m_axis_tready``
``m_axis_tready`` -55 ps, port buffers, M5 2.7   into the output registers' enable logic missed hold
                                                 at FF by up to 43.1 ps
the same with ``m_axis_tready`` at 0 ps          after the tree, 259 input-stream capture registers
                                                 missed hold at FF by up to 23.5 ps
input stream at -30 ps                           global routes: setup -23.2 ps at SS on the input
                                                 stream, detailed routing not started
input stream at -20 ps                           global routes: setup -32.3 ps at SS on the feed
                                                 links' outputs, detailed routing not started
old budgets, port buffers, M5 2.7                global routes: setup -74.6 ps at SS from the input
                                                 stream's capture registers to the group registers,
                                                 through chains of inverters on long wires
================================================ ===================================================

The delay cells that hold needs at FF cost about twice as much setup at SS (HB cells: 1.75 to
1.99 times slower at SS in the kit's tables), and the 460 ps setup budget of the input stream
leaves little, so the input stream's hold at the top needs the top's FF clock arrival, not a
deeper repair in the stream unit. The last build shows that the port buffers or the denser M5
straps, or both, also cost the stream unit's placement; the run did not part the two.

Top
---

The top's placement was given a buffer at every switching port (629 ports). After the tree the
input stream then missed setup at SS by 51.7 ps on 233 paths: the port's buffer (BUFx2, 53 ps)
stands between the 400 ps input delay and the stream unit's pin, where its timing view leaves
about 20 ps. The buffers were taken out again, and the 391 unbuffered ports stay open.

The static drop of run record 12 was read again outside the sign-off command, with the same
solver, resistances, bump model and partition powers, on the top's grid alone (partitions as
their abstracts, the top's 3 mW of own cells left out): 5.42% on VDD on the old grid, against the
command's 5.43%. With the M8 and M9 straps at the M6 pitch the same analysis gave 2.52%, and with
M7 at that pitch as well 2.21%. M7 stays at its pitch, since it carries the top's signals over the
partitions.

Both figures over the 2.0% share come from how the analysis feeds a hardened partition: its whole
current enters at one node on each of its supply pin shapes, in the middle of the strap. In the
analysis of the new grid, 2.9 mA and 1.1 mA leave the node at the middle of a tile's M6 strap,
while every other segment of that strap carries a few uA. The partition draws its current along
the whole strap through its own grid, so the top's drop is read for 31 line sources a partition
instead of a current spread over its area. The pending list keeps the top's drop open under a
row that says so.

With the new tile and the stream unit of run record 10, the top routed with no router violation,
no unrouted net and no antenna violation, setup +24.7 ps at SS and hold -30.0 ps at FF on the 259
input-stream paths against the stream unit's timing view. Flat timing (``make check-hierarchy``,
flow SPEF, both modes) read, in ps:

============================== ================== ==================
Flat, worst slack              Run record 11      This run
============================== ================== ==================
Setup at SS, every group       +10.0              +10.2
Hold at FF, ports              -10.6 (98 paths)   -9.3 (61 paths)
Hold at FF, tiles to top       +29.7              +33.9
Hold at FF, top to tiles       +14.1              +45.4
Hold at FF, top to stream unit +10.3              +21.2
core_clk insertion at SS       515.2              519.9
core_clk skew at SS            61.7               71.5
============================== ================== ==================

Every input of the tiles now meets its 10 ps budget in all four placements (34.7 ps after the
mean at FF or later), and the input stream meets its -15 ps (-12.5 ps). The stream unit's result
links still arrive 33.4 to 49.5 ps after the mean against their 50 ps budget, with flat hold met.

The top's hold cells did not fall: 865 cells, 10.65% of its cell area, against 8.93% before. A
trace of the routed netlist puts about 580 of them on the hops from the partitions into the
top's stations and hub, which its repair on the global routes pads against the partitions'
timing views; flat timing leaves those hops 33.9 ps of hold or more at FF. The hops into the tiles,
which took some 220 of the top's delay cells before, now take 57 (``feed_data``). The view's want
of credit for the shared clock path costs both directions of every hop, so moving the hold into
the partitions on one direction does not reach the 7% limit by itself.

Not run
-------

The stream unit and the top were not taken through the sign-off command again in this run, and
no own analysis with the partitions' current spread over their area was written.
