Placement after the RTL fixes
=============================

Two RTL changes came after the placement with setup repair: the tile's stage results are written
under a decoded index (commit ``ba0be3d``), and the stream unit's last-beat register takes a
reset (commit ``db7b732``). We synthesized and placed all three levels again with ``make
place-compute_tile place-stream_unit place-shuffle_engine`` and the flow unchanged.

The tile's netlist came out with the same cells and the same figures, since the decoded write
maps to the same logic. The stream unit gained the reset on one register and moved by a few
picoseconds.

================== ======== ============= ========== ========= ============ ========
Level              Cells    Setup WNS     Failing    SLVT      Utilization  Hold WNS
================== ======== ============= ========== ========= ============ ========
``compute_tile``   36,941   +3.3 ps       0          7.2%      64.7%        +22.7 ps
``stream_unit``    39,284   +29.1 ps      0          9.1%      66.8%        +16.0 ps
``shuffle_engine`` 2,794    +24.8 ps      0          2.0%      86.2%        -11.6 ps
================== ======== ============= ========== ========= ============ ========

Figures are at SS in the functional mode with ideal clocks. Hold is shown only as read at this
stage: the clock tree and hold repair have not run, and the top's miss is the ``s_axis_*`` capture
registers against the top's 0 ps minimum input delay. ``make check-placed``, ``check-scan`` and
``check-exchange`` passed on these databases (5 edges on all 16 exchange pairs). The area column
of ``runs.csv`` is left empty for the stream unit and the top in this run, because the report
gives cell and macro area apart and the earlier rows count them differently.
