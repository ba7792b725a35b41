Synthesis with a layout derate
==============================

This run tried ``set_layout_estimate -figures {derate 0.08}`` in the synthesis script, which
builds paths between registers 8% longer than the constraints time them. Both partitions were
synthesized on the RTL with the tile's split requantizer and the stream unit's port capture
registers, once without the line and once with it, and both netlists were placed with the same
flow as in the run record "Placement with setup repair and port register strips". The line was not kept.

Synthesis
---------

WNS is synthesis' own estimate of the layout. Area includes the SRAM macros.

================== ============= ======== ========== =========== =========
Level              Derate        Cells    Inverters  Area (um2)  WNS (ps)
================== ============= ======== ========== =========== =========
``compute_tile``   none          35,339   7,318      15,260.7    0
``compute_tile``   0.08          35,609   7,470      15,318.5    +4
``stream_unit``    none          34,298   7,241      16,583.4    -56
``stream_unit``    0.08          36,758   9,756      16,604.2    -110
================== ============= ======== ========== =========== =========

The stream unit's estimate got worse, on the same path from ``m_axis_tready`` to the enables of
the ``m_axis_tdata`` registers, which the derate does not lengthen.

Placement
---------

Figures are at the slow corner with the functional constraints, after detailed placement. Cell
area counts the standard cells and the taps.

================== ============= ============ =========== ======== ========== ===============
Level              Derate        Before       WNS (ps)    Cells    SLVT share Cell area (um2)
                                 repair (ps)
================== ============= ============ =========== ======== ========== ===============
``compute_tile``   none          -33.3        +3.3        36,941   7.2%       5,753.0
``compute_tile``   0.08          -41.9        +3.7        37,567   8.2%       5,831.8
``stream_unit``    none          +4.6         +33.3       39,308   8.7%       6,637.4
``stream_unit``    0.08          -53.4        +30.9       41,859   9.0%       6,944.2
================== ============= ============ =========== ======== ========== ===============

Once the placement stage repairs setup, the derate moves WNS by less than the 9 ps that a
different scan stitch alone moved it in the run record "Placement with setup repair and port register strips", and it costs 1.4% and
4.6% of cell area and more SLVT cells. We therefore synthesize without it, and the placement run
uses the netlists without the derate.
