Placement of all three levels on track-grid outlines
====================================================

The tile is now 151.2 x 168.48 um and the stream unit 79.326 x 348.96 um, both still at 63% and
62% of the first synthesis. The top is 428.328 x 356.94 um (1.2:1). Figures are at the slow
corner with each level's functional constraints, with scan flops, 5% derates and 22 ps of setup
uncertainty, after detailed placement. Two runs of the same scripts gave the same figures.

================== =========== =========== =========== ========== ======== =======
Level              WNS (ps)    TNS (ps)    Utilization SLVT share Cells    Taps
================== =========== =========== =========== ========== ======== =======
``compute_tile``   -44.0       -1,720.8    64.7%       15.1%      38,854   3,791
``stream_unit``    -70.5       -4,263.4    66.6%       6.4%       40,646   5,123
``shuffle_engine`` -11.5       -20.4       86.2%       2.9%       3,023    10,595
================== =========== =========== =========== ========== ======== =======

Utilization counts cells, taps and macros (partitions at the top) over the core. All three pass
the floorplan check. Global routing after placement ends without overflow at every level.

================== ============= =========================== ======================================
Level              Track usage   Tightest spot               Share of the die over what detailed
                                                             routing can fill
================== ============= =========================== ======================================
``compute_tile``   17.4%         120%, pins of line buffer 1 4.6%
``stream_unit``    26.1%         121%, pin edge of the east  14.9%
                                 stack at mid-height
``shuffle_engine`` 2.5%          95%, row channel            0.0%
================== ============= =========================== ======================================

Paths
-----

The tile misses the -37 ps target by 7 ps, and the stream unit by 34 ps. Neither miss comes from
wire in the tile, and in the stream unit it comes from the distance between port groups that the
floorplan fixes, so we changed no placement setting for them.

In the tile all 129 failing endpoints are arithmetic registers: 59 in ``u_pointwise2``, 43 in
``u_depthwise`` and 27 in ``u_pointwise1``. The worst end at the requantizers' ``scaled``
registers, where ``sum * multiplier + rounding`` is one cycle of about 650 ps in 16 cells of small
load, and at the pointwise partial sums (``partial[2]``), which are chains of full adders. The
scan flops cost about 20 ps of each: SDFHx1 needs 35 to 42 ps of setup at the slow corner,
DFFHQNx1 about 12 to 25.

In the stream unit 165 of the 260 failing endpoints are in ``u_input``, 44 in ``u_output`` and 37
in ``u_feed``, and 14 are output ports (feed links, ``m_axis_tdata`` and status). The stream
ports are on the south edge and the link pins in the middle of the east edge, about 170 um apart,
and each path crosses that distance in one cycle:

* ``s_axis_tdata`` to ``u_input.main_data`` (-53 ps): the input registers sit near the feed logic,
  and the port path has 177 ps for the wire after its 500 ps input delay.
* ``u_input.read_group`` to ``u_feed.feed_data`` (-43 ps): one select register drives 43 loads and
  then a mux chain with a long wire to the link pins.
* ``u_output.data_beat`` and ``data_entry`` to ``u_output.m_axis_tdata`` (-70 ps): one select
  register drives the 256-bit output mux, spread along the south edge, through slew buffers.

A register stage halfway down the column, on the input side between ``u_input`` and ``u_feed`` and
on the output side ahead of the ``m_axis_tdata`` registers, would give each hop half the
distance. A copy of each select register for every 64-bit lane would shorten the select nets.

The top misses nothing but the functional budgets of ``scan_out[6]`` (-11.5 ps) and ``scan_out[9]``
(-8.9 ps), whose paths come from the tiles' and the stream unit's chain ends through their
timing views.

Pictures
--------

``build/<level>/3_place.png`` and ``3_place_congestion.png`` (estimated congestion), and for the
top ``3_place_detail.png`` at 0.1 um a pixel. In the tile the congestion estimate is highest at
the pin edge of the two lower weight macros. In the stream unit it is highest over the east stack,
where the traffic between the two logic columns crosses on M5 and M6.
