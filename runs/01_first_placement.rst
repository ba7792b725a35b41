First placement of the partitions
=================================

This run placed the compute tile and the stream unit on the first outlines, which came from the
first synthesis at 63% and 62% without regard to the track grid: a tile of 151.74 x 167.67 um and
a stream unit of 79.704 x 347.34 um. The netlists were those of ``build/synth`` at LANES = 32.
Figures are at the slow corner with the functional constraints, after detailed placement.

Scan chain order
----------------

The first tile placement cut the location order into two contiguous halves, so each chain ended
far from its scan output port. The two ``scan_out`` paths then missed their 561 ps output budget
by 219 and 127 ps through long buffered wires. The chains are now dealt from the order in turn,
so both cover the whole tile, and each starts at the flop nearest its scan input port. Its last
flop is then a neighbour of the first, and the one long hop lies between two flops.

================== ============== ============= =========== =========== ========== ============
Level              Chains         WNS (ps)      TNS (ps)    Utilization SLVT share Cells
================== ============== ============= =========== =========== ========== ============
``compute_tile``   halves         -219.1        -1,121.0    64.9%       14.9%      38,855
``compute_tile``   dealt          -51.2         -792.7      64.9%       14.9%      38,857
``stream_unit``    dealt          -86.3         -2,613.5    66.5%       5.9%       40,503
================== ============== ============= =========== =========== ========== ============

Top
---

The top's floorplan stopped here. ``place_macro`` moved the mirrored tiles by 24 nm to put their
pins on the top's tracks, which made the row channel 12.012 um and the column channel 12.024 um,
over the 12 um allowed. The next run puts the tile's sides on multiples of 0.432 and 2.16 um and
offsets the mirrored copies by half a track instead.
