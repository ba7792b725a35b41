Routed compute tile and its first whole sign-off run
====================================================

This run took the compute tile from synthesis through the shared partition stages,
``flow/common/partition_cts.tcl`` and ``flow/common/partition_route.tcl``, with the output hold
budget at 25 ps (the run record "Output hop budget of the compute tile"), and then through the
sign-off command as a whole (``make signoff-compute_tile``). The tile routes with no router
violation, no unrouted net and no antenna violation, and meets setup and hold at SS and FF on
the extracted wires. The sign-off run failed only on items of our own making, listed below.

Changes before the run
----------------------

- The weight macros stand two rows (0.54 um) apart instead of flush. The two M4 spacing markers
  of run 07 sat at the corner where one macro's pins met the next macro's obstruction.
- Of the candidate delay chains at an output port, each port now keeps the one that meets the
  hold margin with the most setup left. The old rule, the chain with the most hold, put two or
  three BUFx2 cells on every output, and the global routes then took setup at SS to -12.1 ps.
- The delay chains' nets are kept from the stock hold repair, which had put a cell of its own
  between two cells of a chain.
- The route stage sends SLVT cells back to LVT where every path through them keeps 10 ps of
  setup and 5 ps of hold, on the extracted wires before the fill. The repair on the global routes
  had taken SLVT from 17.9% to 26.6% of cells, over the 25% limit.

Results
-------

Figures from the stage reports, ``build/compute_tile/*.rpt``, mean of early and late clock
arrival, counted from the top's ``core_clk`` port with the 220 ps source latency.

================================= ============= ============ ============ ============
Figure                            Placement     Clock tree   Global       Routed
                                                             route
================================= ============= ============ ============ ============
Setup WNS at SS (ps)              +4.6          +10.0        +3.8         +2.5
Setup WNS at FF (ps)                            +74.0        +69.7        +69.7
Hold WNS at SS (ps)                             +15.9        +15.3        +16.2
Hold WNS at FF (ps)                             +1.6         +0.4         +1.8
Cells                             37,172        37,790                    38,158
SLVT share of cells               18.1%         17.9%                     4.7%
Hold cells, share of cell area                  602, 0.67%                960, 1.06%
Register skew SS / FF (ps)                      8.8 / 12.9                14.5 / 14.5
Register mean at SS (ps)                        470.6                     473.4
SRAM lead SS / FF (ps)                          50.3 / 27.5               43.3 / 33.5
================================= ============= ============ ============ ============

The SLVT recovery sent 8,350 of the 8,483 SLVT cells with more than 10 ps of setup slack back to
LVT in 58 s, with the worst slack at each corner unchanged. The clock tree stage took about three
minutes and the route stage two and a half on 4 threads.

The routed netlist proves equal to the RTL (``make prove-compute_tile``, 37 s), with scan_en
held low and the scan outputs taken off both designs.

Whole sign-off run
------------------

The first whole run took 39 minutes on 4 threads and ended ``SIGNOFF FAIL``. Every check of the
layout, timing, power, DRC and LVS passed (slack 36 of 37 items, the one failing item being a
pending row with nothing left under it), and so did design, bench, coverage, crossings and
mutants. What failed:

- The pending list still held rows of the form ``*:CHECK`` for the time before routing, and the
  command fails a row under which nothing fails. They were narrowed to the levels still without
  a whole run.
- ``structure``: the tile's ``test_mode`` input is read by nothing, since the tile has no clock
  gate. It is now listed under ``[[allow]]`` with that reason.
- ``gatesim``: every run stopped at time 0 on the stream unit's occupancy check
  (``stream_bypass.sv:93: bypass delay holds 390 pixels``). The gate-level runs start from random
  register states, and the checks fired before the first reset. The checks of the six modules
  that have them now start once a reset has been seen (commit ``d2dae6d``).
- ``record``: runs/signoff.csv had no figures yet; the next run writes it with ``--record``.

The partitions' shift constraints still held outputs for 45 ps; they now take the 25 ps budget
of the functional constraints.

Later rebuild
-------------

The shared hold stage changed after this run (stock hold buffers in front of output ports are
taken out again, and the scan inputs may take a budget of their own), and the tile was rebuilt
with it for the run record "Routed top, flat timing across the hierarchy and the first rebudget".
That build has 38,033 cells, setup WNS +5.8 ps at SS and +71.3 ps at FF, hold WNS +19.3 ps and
+3.0 ps, 0.90% hold cells and 3.6% SLVT, with no router, antenna or unrouted-net fault. The
sign-off verdict in the README is that of a whole run on this rebuild.

