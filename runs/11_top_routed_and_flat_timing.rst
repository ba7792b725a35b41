Routed top, flat timing across the hierarchy and the first rebudget
===================================================================

This run took the top through its own clock tree and routing stages
(``flow/shuffle_engine/cts.tcl`` and ``route.tcl``) against the routed partitions' views, merged
the partitions' GDS into the top's, and then timed the three levels flat
(``make check-hierarchy``, on the flow's final netlists and SPEF). The top routes with no router
violation, no unrouted net and no antenna violation and meets setup at both corners. Flat timing
closes setup everywhere, and hold everywhere but 98 input-stream paths at FF. The top's hold cells
take 8.93% of its cell area, over the 7% limit.

Clock structure
---------------

``core_clk`` runs from the southwest pin over a trunk of four buffers (433.7 um) to one tap at the
hub, at (259.8, 178.5) um. From the tap, one buffer drives each tile's clock pin, two SLVT buffers
drive the stream unit's pin across the row channel (169.2 um), and padded spokes drive the
station tree, the hub tree and the divider's clock gate, each built by the tree builder behind
its spoke. The spokes are sized and padded by trial against their targets at SS.

==================================== ============== ==============
Arrival from the core_clk port (ps)  SS             FF
==================================== ============== ==============
Tap                                  195.0          123.9
Tile clock pins (budget 220 at SS)   216.1 - 218.3  136.5 - 138.7
Stream unit clock pin (budget 290)   296.1          194.2
Station registers, mean              472.4          281.4
Hub registers, mean                  459.0          268.8
cfg_clk registers, mean              490.7          297.9
==================================== ============== ==============

The hub stands 11 ps early on purpose: at 470 ps the repair on the global routes padded about 400
hub inputs, at 455 ps about 240 tile inputs.

Flat timing
-----------

The three final netlists are linked with the hierarchy kept, each partition's SPEF read at each of
its instances, the top's constraints of each mode, one corner a session. Worst slack by path
group (ps):

======================== =========== =========== =========== ===========
Group                    Setup SS    Setup FF    Hold SS     Hold FF
======================== =========== =========== =========== ===========
inside each tile         +10.0       +332.5      +20.8       +5.5
inside the stream unit   +10.2       +156.9      +20.4       +5.2
top internal             +198.9      +285.0      +38.4       +11.5
top to tiles             +276.1      +527.5      +87.7       +14.1
tiles to top             +345.5      +512.1      +35.0       +29.7
top to stream unit       +229.2      +511.8      +111.1      +10.3
stream unit to top       +203.3      +420.0      +48.7       +58.3
ports                    +14.1       +154.5      +35.5       -10.6
======================== =========== =========== =========== ===========

The shift mode gives the same hold figures. The 98 failing endpoints are capture registers of
``s_axis_tdata`` in the stream unit. The clock report gives ``core_clk`` insertion of 515.2 ps at
SS (limit 650), ``cfg_clk`` 525.0 ps (limit 765), and skew over the hierarchy, SRAM clock pins
included, of 61.7 ps at SS and 75.7 ps at FF (limit 120).

Cause of the hold miss
----------------------

The input stream's earliest arrival counts from the top's mean register arrival, and its paths
reach the stream unit's capture registers with no station between. At SS the top's registers and
the stream unit's sit within 3 ps of each other (464 ps and 466 ps), but at FF they are 274 ps
and 310 ps. The top's registers sit behind some 270 ps of padding buffers, which speed up more
from SS to FF than the stream unit's spoke, with its long wire across the row channel, and its
own tree. The stream unit repairs 15 ps of hold on these paths by its budget (run record 10), so
10.6 ps stay. The top's own hold check, which reads the stream unit's timing view, sees -35.5 ps,
since the view gives no credit for the clock path that both levels share.

Repairing these paths at the top took the hold cells to 13% of its cell area in an earlier try,
so the fix belongs to the clock tree: the top's padding should scale between corners like the
partitions' trees, so that the top's registers come near 300 ps at FF, or the stream unit's
capture registers should be clocked early by useful skew. Neither was tried in this run.

Hold-cell share of the top
--------------------------

The top holds 703 hold cells (44.1 um2 of 493.5 um2, 8.93%). 243 come from the clock tree stage
and 459 from the repair on the global routes, which pads the hops into the stream unit against
its timing view. Flat timing shows those hops with 10.3 ps to spare at FF, so part of that repair
answers the view's pessimism rather than a flat miss. The same clock fix would remove most of it.

Budgets against flat timing
---------------------------

``make check-budgets`` holds every partition port to its budget in all four tile placements.
Every output meets its budgets. Station-fed inputs arrive earlier than the 50 ps hold budget at
FF: the tiles' ``exchange_in`` 36.4 to 40.2 ps after the mean, ``feed`` 47.3 ps, the stream unit's
result links 26.9 to 46.5 ps. Flat hold on those hops meets, because the partitions' repairs
left margin. The partition budgets document records the measured figures and the next budgets.
Each miss stands in ``signoff/pending``.

Shares and utilization
----------------------

================ ======== ============ ============ ========== =============
Level            Cells    Hold cells   Hold share   SLVT share Utilization
================ ======== ============ ============ ========== =============
compute_tile     38,033   834          0.90%        3.6%       65.0%
stream_unit      41,943   1,978        2.07%        3.6%       67.3%
shuffle_engine   3,306    703          8.93%        1.6%       86.0%
================ ======== ============ ============ ========== =============

The top's netlist first gave 13 clock buffers and their output nets one name, which the sign-off
command's netlist reader refuses. The spoke buffers' nets now carry ``_net``.
