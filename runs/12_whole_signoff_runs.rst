Whole sign-off runs of the three routed levels
==============================================

Each level's routed layout went through the sign-off command whole, partitions before the top
(``make signoff-LEVEL RECORD=1``, one run at a time on 4 threads), on the layouts of the run
record "Routed top, flat timing across the hierarchy and the first rebudget". A clean CI run of
the same commit rebuilt all three levels from an empty ``build/`` and gave the same stage reports
to the last digit. The lines below are excerpts of the command's output.

Compute tile
------------

The run took 35 minutes and ended ``SIGNOFF PASS``::

    PASS  structure    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS compute_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The command's own figures (``runs/signoff.csv``): setup slack +14.3 ps and hold slack +5.3 ps
over every mode and corner, static drop 0.88% on VDD and 0.82% on VSS against the tile's 1.0%
share, 85.5 mW on the workload. The first whole run, on the build of run record 09, had passed the
same way once its pending rows and the gate-level start state were mended.

Stream unit
-----------

The run took 43 minutes and ended ``SIGNOFF FAIL`` on two checks::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: result0_start
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0023 % (at most 1), 7.02 mV at clkbuf_0_core_clk (37.044, 167.13)
            fail drop/VSS: 1.0824 % (at most 1), 7.58 mV at clkbuf_0_core_clk (37.044, 167.4)
    SIGNOFF FAIL stream_unit (not signed off): 25 passed; failed: ir, electrical

``result0_start`` reaches a register's D pin straight from its port. The placement stage gives a
buffer to every input port that drives a gate, and leaves ports that drive only registers alone,
which the electrical check does not accept. The static drop misses the stream unit's 1.0% share of
the IR budget by 0.08%, at the clock root buffer in the middle of the 349 um column, which draws
from M6 straps only. Both stand in ``signoff/pending`` with their fixes for the next pass: a
buffer at every switching input port, and denser M5 and M6 straps. Everything else passed,
slack at SS, TT and FF in both modes among it.

Top
---

The run was still in its DRC check, on the merged GDS, when this record was written, after 50
minutes; every other check had ended::

    PASS  slack        44 of 48 items passed (the four misses open under a pending row)
            fail hold/func/FF: -0.038078 ns, s_axis_tdata[37] to u_stream/s_axis_tdata[37]; 260 of 2876 endpoints miss
            fail hold/func/TT: -0.0109 ns, m_axis_tready to u_stream/m_axis_tready; 51 of 2876 endpoints miss
    FAIL  structure    4 of 6 items passed
            fail latch: 2 latches not listed under [[allow]]: scan_lockup_scan_in_10_0, scan_lockup_scan_in_11_0
            fail unread_input: 27 unread inputs not listed under [[allow]]: s_axil_wdata[10] ... and 22 more
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 391 ports meet logic with no buffer or pad between: cfg_rst_n, core_rst_n, irq, ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.4289 % (at most 2), 38 mV at u_tile2 (172.176, 269.956)
            fail drop/VSS: 5.9627 % (at most 2), 41.7 mV at u_tile2 (172.176, 270.34)
    PASS  clocks, crossings, constrained, exceptions, sdc, routing, rtl, equiv, gatesim, lvs, mutants

So the top fails whatever the DRC check gives. The hold misses are those of run record 11, read
here against the stream unit's timing view. The lockup latches and the register map's unread
inputs belong under ``[[allow]]`` with their reasons. The top's ports reach the partitions' pins
with no buffer, which its placement stage does not add yet. The static drop, measured flat from
the 936 bump points through the partitions' grids, is almost three times the top's 2.0% share;
its worst point lies over ``u_tile2``, and the grid between the bumps and the partitions' M6 pins
was not diagnosed in this run. Each item stands in ``signoff/pending``.
