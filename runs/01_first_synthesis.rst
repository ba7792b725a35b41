First synthesis
===============

We synthesized the three levels with ``make synth`` at LANES = 32: the tile and the stream unit
flat, and the top with both partitions as black boxes. Synthesis ran at the SS corner from the
LVT and RVT libraries, against each level's functional SDC, with registers kept as written and
flops mapped to DFFHQN. No SLVT cell was used. The first run was on the RTL as it stood before
its first commit. The second, marked resynthesis, was on the working tree's RTL after the commit
of the layout stages.

Results
-------

Cells count the standard cells, and logic cells leave out buffers and tie cells. Area includes the
SRAM macros. WNS is synthesis' own estimate of the layout, at 741 ps with 22 ps of uncertainty and
5% derates. Synthesis gives no TNS on that basis and times no hold, and overflow and DRC belong to
layout, so those columns of ``runs.csv`` are empty for these rows.

================== ============ ======== ======== ======== ========== ========= ===========
Level              Run          Cells    Logic    Flops    Inverters  WNS (ps)  Area (um2)
================== ============ ======== ======== ======== ========== ========= ===========
``compute_tile``   first        37,173   37,032   6,559    7,552      +2        15,364.6
``stream_unit``    first        36,238   36,235   9,932    10,266     -7        16,357.3
``shuffle_engine`` first        1,967    1,962    898      917        +23       317.9
``compute_tile``   resynthesis  35,339   35,336   7,219    7,318      0         15,260.7
``stream_unit``    resynthesis  34,298   34,183   10,524   7,241      -56       16,583.4
``shuffle_engine`` resynthesis  1,984    1,979    903      920        +22       320.4
================== ============ ======== ======== ======== ========== ========= ===========

Each tile holds 4 ``fakeram_256x128`` and 3 ``fakeram7_64x256``, and the stream unit 8
``fakeram_256x128``. The top has 7 DFFASRHQN flops (the reset synchronizers and the divider's
phase register) and the divider's clock gate.

At the resynthesis the whole engine comes to 4 x 35,339 + 34,298 + 1,984 = 177,638 standard
cells, about 58% of the 305,000 planned. A tile is 35,339 cells against the 65,000 planned. The
first placements (the run record "Placement of all three levels on track-grid outlines") grew that by about 10%. LANES = 32 is already
the larger of the two values, so the smaller value would move the count further from the plan.

About a fifth of the cells are inverters. Each DFFHQN drives its readers through one, because
the flop has only an inverted output and registers must store their RTL value.

Paths
-----

The stream unit misses by 56 ps on the path from the ``m_axis_tready`` input, which arrives 500 ps
after the mean clock edge, to the enables of the ``m_axis_tdata`` output registers. The tile meets
the estimate with nothing to spare. Its latest path runs from a weight memory's read register to a
product register of the first pointwise array. In the first run it was the ``result_valid``
register to its output pin, whose budget is 180 ps. In the
first run the stream unit missed by 123 ps on register-to-output paths until the SDCs stated the
registers' budgeted clock arrival, since synthesis otherwise counts port delays from the clock
source while it gives registers an estimated tree.
