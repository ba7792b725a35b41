Routed stream unit and its input budgets
========================================

This run took the stream unit through the shared partition stages. It routes with no router
violation, no unrouted net and no antenna violation, and meets setup and hold at SS and FF on
the extracted wires. The first routed result, at the old budgets, left the input stream's hold
to the top, which could not take it. The budgets of the ports that come straight from the top's
ports were then taken from flat timing.

Floorplan and clock tree
------------------------

The eight bypass macros stand in two stacks of four with two rows between neighbours, rounded up
to whole M4 tracks, for the same reason as the tile's weight stack. They face R180, with their
pins east and their clock pins at the south end next to the logic of their column. Faced MY, the
clock pins of the north macros lay 50 um from the last logic and came 73 to 77 ps after their
targets at SS. A far SRAM clock pin may take a repeater next to the pin, with the buffer beside
the tree driving only the wire to it. Every input port that drives a gate gets a buffer of its
own, since the sign-off's electrical check wants one at each switching port.

Input budgets
-------------

The input stream, ``m_axis_tready`` and the scan inputs reach the stream unit's pins from the
top's ports with no station between. Their earliest arrival is the top's mean register arrival,
so the 50 ps hold budget of the station-fed inputs does not hold for them. Flat timing of the
first routed levels (``make check-hierarchy``) put the input stream 12.9 ps before the stream
unit's mean at FF and at most 455.8 ps after it at SS, ``m_axis_tready`` 10.8 ps after it, and the
scan inputs 27.5 ps after it.

A first try took a hold budget of -30 ps for all of them and kept the 500 ps setup budget. That
window of 530 ps left no delay that met both corners at the capture registers: at the clock tree
stage the capture of ``s_axis_tdata`` missed setup by 2.9 ps at SS and hold by 10.6 ps at FF on
the same path, and ``m_axis_tready``, which reaches 256 output registers through a buffer tree,
missed hold by 32.5 ps on all of them. The budgets now follow the flat figures with a few ps to
spare: the input stream -15 ps and 460 ps, ``m_axis_tready`` 0 ps, the scan inputs 10 ps.

The stock hold repair also put a buffer in front of 27 output ports on the global routes, where
the port's driver fed a short path back to its own register. That buffer drove the 10 fF port
load and cost up to 60 ps of setup at SS. The hold stage now takes such buffers out again.

Results
-------

Figures from ``build/stream_unit/*.rpt``, counted from the top's ``core_clk`` port with the
290 ps source latency.

================================= ============= ============ ============
Figure                            Placement     Clock tree   Routed
================================= ============= ============ ============
Setup WNS at SS (ps)              +37.6         -5.1         +3.7
Setup WNS at FF (ps)                            +71.8        +71.6
Hold WNS at SS (ps)                             +5.8         +20.4
Hold WNS at FF (ps)                             +3.2         +5.1
Cells                             39,644        41,270       41,943
SLVT share of cells               9.8%          11.6%        3.6%
Hold cells, share of cell area                  1,494, 1.63% 1,978, 2.07%
Register skew SS / FF (ps)                      10.8 / 12.2  17.0 / 15.6
Register mean at SS (ps)                        483.2        481.4
SRAM lead SS / FF (ps)                          48.0 / 28.1  42.6 / 31.1
================================= ============= ============ ============

The clock tree stage took five minutes and the route stage three and a half on 4 threads. The
registers sit 11 ps over the 470 ps budget at SS, inside its 25 ps window.
