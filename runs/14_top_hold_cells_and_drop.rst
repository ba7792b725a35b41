Top hold cells, the input stream's window, and our own analysis of the top's drop
===================================================================================

This run set out to bring the top's hold cells under 7% of its cell area, to close the input
stream's hold at FF, to close the stream unit's drop and its unbuffered input, and to write our own
analysis of the top's drop in place of the sign-off command's. The top's hold cells are now at
2.80%. The input stream's hold and the stream unit's two misses stay open: every stream unit build
that changed its grid or its placement missed setup on the global routes. All stages ran on 4
threads, and the compute tile and the stream unit are those of run record 13.

Top hold cells
--------------

The router's hold repair keeps slack in hand at ends that already meet the hold margin. On the
top's global routes its log counted one end under the 5 ps margin, and it added 629 delay cells.
Most of them stood on the hops from the partitions into the top's stations and hub, which met hold
already. For one such hop, ``u_tile0/exchange_out_data[5]`` into ``u_hub.held_data[5]``, timing
against the tile's fast view put hold at +56.8 ps at FF with its two delay cells, and +30 ps
without. The repair now pads only the ends under its margin (an option of the tool, set in the
tool hooks).

========================== ================== ==================
Top, routed                Run record 13      This run
========================== ================== ==================
Hold cells                 865                208
Hold-cell share of area    10.65%             2.80%
Cells                      3,453              2,797
Setup WNS at SS            +24.7 ps           +18.3 ps
Hold WNS at FF             -30.0 ps           -27.7 ps
Router violations          0                  0
========================== ================== ==================

The hold miss at FF is the input stream's alone, which the top leaves to the stream unit. Flat
timing (``make check-hierarchy``) is as before: setup met in every group (worst +10.2 ps at SS),
hold met in every group but the ports (-9.0 ps at FF on 62 input-stream paths). The top's own
hops keep at least +2.2 ps of hold at FF, the hops from the tiles +23.8 ps and those into the
tiles +47.5 ps.

The input stream's window
-------------------------

The sign-off command times the input stream at the top against the stream unit's timing view,
with the budgets counted from the mean clock arrival at the top's own registers. At FF that mean
stands earlier than the stream unit's registers: the stream spoke crosses 169 um of row channel in
two buffers, whose delay is mostly wire and falls little from SS to FF, and the stream unit's
tree is built of SLVT buffers. Its clock pin comes 70 ps after the tiles' pins at FF as at SS
(215.5 against 145.8 ps at FF), and its registers reach the top's register mean at FF only about
30% sooner than at SS, where the tiles' and the top's reach it 40% sooner. The capture register of
``s_axis_tdata[37]`` is clocked about 60 ps after the top's reference register at FF, and the
sign-off run reads hold -39.1 ps at FF and -7.5 ps at TT on 262 input-stream paths.

A stream spoke of four RVT stages, whose delay would be mostly cells, brought the stream unit's
clock pin to 341.4 ps at SS against its 290 ps budget, and was taken back. Inside the stream unit,
the hold repair puts two or three RVT delay cells in front of each capture register. These drive
long enough wires that they give 62 ps at FF for 200 ps at SS, so setup at SS keeps 3.8 ps, and a
deeper repair with the same cells fails setup.

Stream unit trials
------------------

Five builds changed the stream unit (the stream unit's rows in the runs table, in the order
below). None reached detailed routing, since each missed setup at SS
on the global routes by more than the 20 ps that the flow allows:

================================================ ==================================================
Build                                            Setup WNS at SS on the global routes
================================================ ==================================================
M5 straps at half the M6 pitch, a buffer at       -83.2 ps, bypass SRAM to output register
each input port that drives a register
strap pairs at the logic columns' row ends,       -45.2 ps, ``u_input.read_group`` to a bypass SRAM's
port buffers                                      write data
the same, with the input stream's hold repaired   -92.9 ps
to -50 ps with SLVT delay cells
strap pairs at the row ends alone                 -59.6 ps, ``u_input.read_group`` to a bypass SRAM's
                                                  write data
strap pairs, SLVT repair of the input stream,     -47.9 ps
and a buffer on the global routes at each port
that still drives a register
================================================ ==================================================

The stream unit of run record 10 read -121.4 ps on the global routes before its repair and -0.3 ps
after it. The paths that open in the trials run from the input-stream logic at the south edge to
the write data of the bypass SRAMs, through chains of inverters with 100 to 150 ps edges, and end
at SRAMs clocked 67 ps ahead of the launching register. Any change to the stream unit's grid or
placement reopens them, so its drop (1.08%) and the unbuffered ``result0_start`` need that write
path mended first.

The strap pairs come from the drop report of run record 12: its worst cells, ``clkbuf_0_core_clk``
and the SRAM clock buffers beside it, stand at the east end of the west logic column, 3.3 to 3.8 um
from the nearest M5 strap, while the rows inside the column are at most 2.7 um from one.

The top's drop
--------------

The sign-off command read the top's drop again on this layout::

    fail drop/VDD: 2.5123 % (at most 2), 17.6 mV at u_tile1 (347.397, 86.948)
    fail drop/VSS: 3.139 % (at most 2), 22 mV at u_tile2 (172.176, 270.34)

Our own analysis (``scripts/top_ir.tcl``, ``make check-top-ir``) uses the same solver, the
platform's resistances (M8 and M9 at M7's resistance per square), the bumps of the sign-off
configuration and the partitions' powers from their own sign-off runs. It cuts each partition's
supply pin shapes into pieces of the top's M7 strap pitch, so that each partition's current is
drawn at every crossing of the top's straps of its net, and takes the top's own cells out, with
their power counted into the partitions'. With the pin shapes whole it reads 2.511% on VDD, the
command's figure. With them in pieces, and the partitions' powers of their own sign-off runs
(85.0 mW a tile, 93.0 mW the stream unit, with the top's own 3.1 mW spread over them), it reads:

============ =============== ================== ==================================
Rail         Command         Our own analysis   Worst node in our analysis
============ =============== ================== ==================================
VDD          2.512%          0.343%             ``u_tile1``
VSS          3.139%          0.369%             ``u_tile3``
============ =============== ================== ==================================

In that analysis the 403 crossings over ``u_tile1`` carry 0.28 mA each on average and 0.63 mA at
most. With the top's cells left in, the solver drew each partition's current from the M1 rail
nodes of the top's cells beside it: 141 mA went down the spine's vias, and the spine's rails read
a 14% drop. Its figures then say nothing of the grid, so the cells are taken out. Our analysis
fails on a configuration with one bump a rail (``make test-top-ir``).

Whole sign-off run of the top
-----------------------------

The top went through the sign-off command whole on 4 threads in 88 minutes, 81 of them in the
DRC check, and ended::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 553 ports meet logic with no buffer or pad between
    OPEN  slack        44 of 48 items passed
            fail hold/func/FF: -0.039105 ns (at least 0), s_axis_tdata[37] to
            u_stream/s_axis_tdata[37]; 262 of 2876 endpoints miss
            fail hold/func/TT: -0.007481 ns (at least 0), ...; 50 of 2876 endpoints miss
    PASS  drc          3 of 3 items passed, 4843 s
    OPEN  levels       0 of 2 items passed
    SIGNOFF FAIL shuffle_engine (not signed off): 24 passed; failed: gatesim; open: ir, slack,
    electrical, levels

Setup at SS met by 25.9 ps. The levels check found the stream unit's report made on an older
GDS, and the compute tile's on RTL that the change below touched (the tile was run again, see
below). The command counted the stream
unit's power from its Liberty view alone, so its power figure for the top (343.2 mW) leaves the
stream unit out.

Netlist simulation of the top
-----------------------------

The sign-off run failed the routed top's netlist simulation from two of its three random starts::

    fail final/test=workload: fails from seed1, seed2: %Error: stream_output.sv:318: Assertion
    failed in shuffle_engine_tb.dut.u_u_stream.u_output: result links out of step: valid 0001

The RTL checks armed on the first low cycle of their reset. From a random start, the reset stations
can hold ``rst_n`` low for a cycle while the other partitions' link registers are still random,
and at 2 ns the check saw them so. The checks now arm after 16 reset cycles, the minimum reset
length of the interface specification. Synthesis drops the checks: the stream unit's and the
top's netlists came out unchanged byte for byte. The command's netlist simulation of the top
(``--only gatesim``) then passed 24 of 24, and its bench, coverage and mutants checks passed as
before (27 of 30 and 20 of 20 mutants caught).

Not run
-------

The compute tile went through the sign-off command again on the RTL of this run, since the top's
levels check had found its report older than the RTL change. It ended ``SIGNOFF PASS`` in 45
minutes with the figures of run record 13. The stream unit was not run again; its report is from
run record 12, on a GDS written before this run, so the top's levels check still fails on it.
