Partition budgets
=================

The compute tile and the stream unit are hardened and timed alone, so each partition's
constraints state what the top promises at its pins. Every budget counts from the mean arrival
of ``core_clk`` at the partition's own registers, as ``at_mean_arrival`` gives it once the tree is
built. Before the tree, the constraints take the registers at their budgeted arrival of 470 ps
through an ideal network latency, so that synthesis and placement count port budgets and
registers from the same edge.

A partition output must reach its pin within 180 ps of the mean arrival, which is an output
delay of 741 - 180 = 561 ps, and an input reaches the pin at most 500 ps after the mean. The top's
wires and its link station take the rest of the 741 ps period. For hold, the compute tile repairs
its station-fed inputs down to 10 ps after the mean at FF, and the stream unit down to 50 ps, or
25 ps on the result links. Both streams pass the top's stations at its ports (see Rebudgeting).
The stream unit's scan inputs come straight from the top's ports, whose earliest arrival is the
top's mean, so the stream unit repairs their hold, by a budget taken from flat timing. An output
must hold until 25 ps after the mean. The top's station register is clocked up to 25 ps after the mean and needs up to 20 ps
of hold at its D pin, so the top's wire and the delay cells in front of the station give the other
20 ps. Uncertainty (22 ps setup, 10 ps hold) and the 5% derates come on top of these figures.

Port budgets
------------

The budgets below are the functional mode's. In scan shift the functional ports keep them, since
the scan muxes cut those paths, and the scan ports take the top's scan budgets.

================ =============================================== ===== ============== ===============
Partition        Port group                                      Dir   Setup budget   Hold budget
================ =============================================== ===== ============== ===============
``compute_tile`` ``rst_n``, ``feed_*``                           in    500 ps         10 ps
``compute_tile`` ``exchange_in_*``                               in    500 ps         10 ps
``compute_tile`` ``exchange_out_*``                              out   180 ps         25 ps
``compute_tile`` ``result_*``                                    out   180 ps         25 ps
``stream_unit``  ``s_axis_tdata``, ``_tvalid``, ``_tlast``,      in    260 ps         -30 ps
                 ``_tuser``, ``m_axis_tready``, ``output_held``
``stream_unit``  ``s_axis_tready``, ``m_axis_*``                 out   180 ps         25 ps
``stream_unit``  ``feed0_*`` to ``feed3_*``                      out   180 ps         25 ps
``stream_unit``  ``result0_*`` to ``result3_*``                  in    500 ps         25 ps
``stream_unit``  ``rst_n``, ``cfg_*``                            in    500 ps         50 ps
``stream_unit``  ``status_*``                                    out   180 ps         25 ps
``compute_tile`` ``scan_in`` (func)                              in    500 ps         10 ps
``stream_unit``  ``scan_in`` (func)                              in    500 ps         10 ps
both             ``scan_out`` (func)                             out   180 ps         25 ps
both             ``scan_in``, ``scan_en``, ``test_mode`` (shift) in    2,000 ps       0 ps
both             ``scan_out`` (shift)                            out   2,000 ps       0 ps
================ =============================================== ===== ============== ===============

An input's setup budget is its latest arrival after the mean, and its hold budget its earliest.
An output's setup budget is the latest time at which it reaches the pin, and its hold budget the
time until which it must hold. In the tile's SDC these are ``set_input_delay -max 500 -min 10`` and
``set_output_delay -max 561 -min -25``. The same figures stand as ``[[timing.port]]`` entries in
each partition's sign-off configuration, so that the sign-off's sdc check holds the SDC to them.

Clock latency
-------------

Latencies count from the ``core_clk`` port of the top, at each corner.

============================== =================== ==============================================
Sinks                          Budget              Where it is stated
============================== =================== ==============================================
``compute_tile`` clock pin     220 ps              source latency in the tile's SDC
``stream_unit`` clock pin      290 ps              source latency in the stream unit's SDC
Registers, every level         470 +/- 25 ps       ideal latency before the tree (250 ps in the
                                                   tile, 180 ps in the stream unit, 470 ps at the
                                                   top)
Input stream station (top)     440 +/- 10 ps       tree targets of the flow
Port registers (top)           462 +/- 25 ps       tree targets of the flow
SRAM clock pins, every level   425 +/- 15 ps       tree targets of the flow
``cfg_clk`` registers          470 +/- 40 ps       tree targets of the flow
============================== =================== ==============================================

Top-level budgets left open by the limits
-----------------------------------------

The limits give the top's port budgets for the modes in which each port works. The top's
configuration adds the two cases that they leave open, so that no port is left unconstrained.

=================================================== ===== ========= ===============
Ports                                               Mode  Clock     Budget in, out
=================================================== ===== ========= ===============
``scan_in``, ``scan_out``                           func  core_clk  300 ps, 370 ps
``s_axis_*``, ``m_axis_*``, ``cfg_phase``           shift core_clk  2,000 ps
``s_axil_*``, ``irq``                               shift cfg_clk   2,000 ps
=================================================== ===== ========= ===============

Rebudgeting
-----------

The output hold budget was first 45 ps, with the whole hop's hold inside the partition. On the
routed tile (run record "Output hop budget of the compute tile") no cell mix met both the 180 ps
setup budget at SS and 45 ps of hold at FF, since every ps of delay added for hold at FF cost 1.6
ps or more of setup at SS. The hold budget of every partition output is now 25 ps, and the top's
side of the hop takes the other 20 ps, where the spine has room for delay cells.

=================== ================= =================
Output hold budget  Before            Now
=================== ================= =================
``compute_tile``    45 ps             25 ps
``stream_unit``     45 ps             25 ps
Top, at the station 0 ps              20 ps
=================== ================= =================

Flat timing of the routed levels (run record "Routed top, flat timing across the hierarchy and
the first rebudget") measured the hops and clock arrivals below. Every output meets its budgets.
The station-fed inputs reach their pins earlier than the 50 ps hold budget at FF, while flat hold
on those hops still meets, because the partitions' repairs left margin. The last column gives
the budgets planned at that point, which the second rebudget below replaced.

========================================== ============ ================== =============
Input hold at FF, after the mean           Budget       Measured (worst)   Next budget
========================================== ============ ================== =============
``compute_tile`` ``exchange_in_*``         50 ps        36.4 ps            30 ps
``compute_tile`` ``feed_*``, ``rst_n``     50 ps        47.3 ps            40 ps
``compute_tile`` ``scan_in`` (func)        50 ps        42.4 ps            35 ps
``stream_unit`` ``result0_*`` to ``3_*``   50 ps        26.9 ps            20 ps
``stream_unit`` input stream               -15 ps       -15.2 ps           -15 ps, with
                                                                           the clock fix
========================================== ============ ================== =============

The clock latencies measured flat, from the top's ``core_clk`` port, mean of early and late:

=============================== ================ =================== ===================
Sinks                           Budget at SS     Measured at SS      Measured at FF
=============================== ================ =================== ===================
``compute_tile`` clock pins     220 ps           216.1 to 218.3 ps   136.5 to 138.7 ps
``stream_unit`` clock pin       290 ps           296.1 ps            194.2 ps
tile registers                  470 +/- 25 ps    461.0 to 478.8 ps   278.0 to 295.8 ps
stream unit registers           470 +/- 25 ps    457.1 to 474.0 ps   303.0 to 318.5 ps
top registers                   470 +/- 25 ps    457.1 to 475.9 ps   266.8 to 285.9 ps
SRAM clock pins                 425 +/- 15 ps    417.1 to 432.7 ps   242.8 to 283.2 ps
``cfg_clk`` registers           470 +/- 40 ps    489.9 to 491.4 ps   297.2 to 298.3 ps
=============================== ================ =================== ===================

Every level meets its latency budget at SS, which is the only corner that the budget names. At
FF the top's registers come 37 ps before the stream unit's, because the top's 270 ps of padding
buffers speed up more from SS to FF than the stream unit's spoke and tree. The input stream's
paths, which run from the top's ports straight to the stream unit's capture registers, miss hold
by 10.6 ps on that account. A clock-latency budget that also names FF, with every level's
registers within 15 ps of one another at FF as well as at SS, is still open.

The ports that the top's own ports feed straight were rebudgeted from the first flat timing
(run record "Routed stream unit and its input budgets"): the input stream from 50 ps and 500 ps
to -15 ps and 460 ps, ``m_axis_tready`` from 50 ps to 0 ps of hold, and the stream unit's scan
inputs from 50 ps to 10 ps, and the top's functional scan inputs from 400 ps to 300 ps.

The second rebudget moves the hold repair of the hops into the compute tile out of the top. The
top times those hops against the tile's timing view, which gives no credit for the clock path
that both levels share, and at FF the top's registers are clocked about 20 ps before the tile's.
Its repair therefore padded the hub and feed hops into the tiles with some 220 delay cells, most
of the 8.93% of its cell area that hold cells took (over the 7% limit). A delay cell costs a far
smaller share of the tile's area, so the tile now repairs these inputs down to 10 ps.

========================================== ============ =============== ===============
Input hold at FF, after the mean           Before       Flat, measured  Now
========================================== ============ =============== ===============
``compute_tile`` ``feed_*``, ``rst_n``     50 ps        47.3 ps         10 ps
``compute_tile`` ``exchange_in_*``         50 ps        36.4 ps         10 ps
``compute_tile`` ``scan_in`` (func)        50 ps        42.4 ps         10 ps
========================================== ============ =============== ===============

The same step was tried on the stream unit (result links and settings at 10 ps, the input stream
at -55, -30 and then -20 ps, ``m_axis_tready`` at -55 ps) and did not close there, so its budgets
stay as they were. The delay cells that hold needs at FF take about twice as much setup at SS.
At -55 ps the repair after the tree left 259 input-stream capture registers up to 23.5 ps short of
hold at FF, and 519 paths from ``m_axis_tready`` into the output registers' enable logic up to
43 ps short. At -30 ps and at -20 ps the global routes missed setup at SS by 23.2 ps and 32.3 ps,
on the input stream and on the feed links' outputs, and detailed routing was not started. The
FF clock arrivals of the levels were left as they were.

The top's hold cells then fell to 2.80% of its cell area once its repair stopped padding hops
that already met hold (run record 14), so the budgets of the hops into the tiles need not move
again for that. The input stream's hold at the top stays open. Its budget counts from the top's
register mean, and at FF the stream unit's registers come about 60 ps after that mean, because
the stream spoke and the stream unit's SLVT tree lose less of their delay from SS to FF than the
other sink paths. The stream unit repaired the input stream down to -15 ps with RVT delay cells,
which give 62 ps at FF for 200 ps at SS and left 3.8 ps of setup. A build that repaired it to
-50 ps with SLVT delay cells missed setup on the global routes on other paths (run record 14).

The top therefore registers the input stream in a station at its ports (run record 15). The
ports' hold is then the top's own, against a register on its own tree. The station stands right
under the stream unit's pins and is clocked ahead of the other registers, about 45 ps at FF, so
the stream unit takes the hop with a window of its own, -30 ps to 150 ps, and repairs its hold
inside, where 259 delay cells weigh far less than in the top's small cell area. The top meets the
earliest arrival with no delay cells, but its station drives the pins through small inverters
that arrive up to 274 ps after the mean at SS, past the 150 ps budget (a pending row): the top
times that hop against the stream unit's timing view, which it meets by 111 ps, and flat setup
on the hop meets.

The third rebudget follows the top's output station (run record 16) and the flat timing of run
record 15. ``m_axis_tready`` and ``output_held`` now come from registers of the output station,
which stands with the input station under the stream unit's pins and is clocked before the mean at
FF as well, so they take the input stream's window. That window now ends at 260 ps, since the input
stream reached the pins up to 239.4 ps after the mean at SS through the station's small drivers. The
output stream's data, valid and last keep the budgets of the other outputs. A build that let them
hold only until the mean, since the output station comes before the mean at FF, left the top 224
delay cells in front of the station's skid register, because the derates on the two clock paths
outweighed the lead. A build that also let them reach the pins 260 ps after the mean missed setup by
36 ps inside the stream unit's output buffer on the global routes. The result links reached the
stream unit's pins 32.1 to 37.1 ps after the mean at FF, under their 50 ps hold budget, so the
stream unit now repairs them down to 25 ps. On the layout of run record 16 the input stream reaches
the pins up to 273.0 ps after the mean at SS, over the new window, and ``rst_n`` 49.8 ps after it at
FF, under its 50 ps; flat timing meets both hops, and both stand in the pending list.

========================================== ============ =============== ===============
Stream unit input, after the mean          Before       Flat, measured  Now
========================================== ============ =============== ===============
input stream, latest at SS                 150 ps       239.4 ps        260 ps
``m_axis_tready``, earliest at FF          0 ps         (top's port)    -30 ps
``m_axis_tready``, latest at SS            500 ps       (top's port)    260 ps
``result0_*`` to ``3_*``, earliest at FF   50 ps        32.1 ps         25 ps
========================================== ============ =============== ===============

The numbers stand in the SDCs of both modes (``input_max``, ``input_min``, ``output_max``,
``output_min`` and the two ``set_clock_latency`` lines) and in the ``[[timing.port]]`` entries
of ``signoff/compute_tile.toml`` and ``signoff/stream_unit.toml``. The two must be changed
together, and a tighter top budget must be matched by a looser partition budget on the same hop.

Clock latencies and budgets on the layout of run record 17
----------------------------------------------------------

The flow now extracts its wires as sign-off does, and the top's output station and port
registers take spokes off the trunk's third stage (see the plan). Flat timing of that layout
(``make check-hierarchy``, mean of early and late; the partitions' clock pins are the flow's own
figures) gives:

=============================== ================ =================== ===================
Sinks                           Budget at SS     Measured at SS      Measured at FF
=============================== ================ =================== ===================
``compute_tile`` clock pins     220 ps           221.9 to 223.1 ps   145.9 to 147.2 ps
``stream_unit`` clock pin       290 ps           291.6 ps            199.0 ps
tile registers                  470 +/- 25 ps    462.8 to 481.7 ps   284.7 to 303.5 ps
stream unit registers           470 +/- 25 ps    445.9 to 461.0 ps   304.6 to 323.0 ps
top registers                   470 +/- 25 ps,   436.0 to 473.1 ps   226.2 to 296.2 ps
                                input station
                                440 +/- 10 ps
SRAM clock pins                 425 +/- 15 ps    407.7 to 431.9 ps   254.4 to 290.2 ps
``cfg_clk`` registers           470 +/- 40 ps    471.9 to 472.9 ps   277.6 to 278.7 ps
=============================== ================ =================== ===================

The stream unit's SRAM clock pins stand up to 2.3 ps before their window at SS (407.7 ps), and
every other group is inside its budget. ``core_clk`` skew over the hierarchy is 73.9 ps at SS and
96.8 ps at FF. The input stream now reaches the stream unit's pins at most 223.1 ps after the
mean at SS, inside its 260 ps window. ``rst_n`` reached them 32.3 ps after the mean at FF, under
its 50 ps budget, since the reset stations' spoke came 16 ps earlier at FF than before.

The top sees a partition's hold budget only through the hold check of the partition's timing
view, which asks for less: on that layout the check met by 12.3 ps on ``rst_n``. The budget is
50 ps after the stream unit's mean register arrival at FF, and the view's check counts from the
unit's clock pin and its own inside path, so a check slack of 30 ps meets the budget there. The
top's route stage now gives each pin that its settings list (``pin_hold_margins``) the delay
chain that brings the view's check to the listed margin, 35 ps for ``rst_n``. One HB2xp67 cell
brings ``rst_n`` to 52.6 ps after the mean in flat timing (run record 18), and every other group
of the table above is unchanged.

Rebudget from flat timing
-------------------------

``make handoff`` writes the budget and clock-latency tables of the build it hands off, from the
functional flat runs of ``make check-hierarchy`` at SS and FF (``scripts/budget_tables.py``). Each
table puts the budget of this document beside the flat figures and a rebudgeted value, and the
tables of the release build take the place of the measured tables above.

One rule gives every rebudgeted value, and the margin goes to the side that drives the hop.

* A setup budget is the latest arrival after the mean, at either corner, plus 20 ps, rounded up
  to 5 ps.
* A hold budget is the earliest arrival after the mean, at either corner, minus 10 ps, rounded
  down to 5 ps.
* No port budget passes the hop limits that the 741 ps period leaves, as this document gives
  them: an input at most 500 ps and an output at most 180 ps after the mean, an input hold budget
  no lower than -30 ps and an output hold budget no lower than 25 ps. A margin that would pass a
  limit is cut to it ("margin cut"). A flat figure already past a limit keeps the limit, is
  marked "at limit" and stays an open item.
* A clock sink group is centred on its mean arrival at each corner, rounded to 5 ps, and its
  window is the largest distance of its sinks from that centre plus 5 ps, rounded up to 5 ps. No
  window reaches past the insertion limit of its clock (650 ps for ``core_clk``, 765 ps for
  ``cfg_clk``), and the table states whether the ``core_clk`` windows together span at most the
  120 ps skew limit at each corner.

A port group's figures are the worst over its pins and, for the tile, over the four placements.
They count from the mean register arrival of the instance, early and late apart, as the budget
check does.

=============== ==============================================================================
Port column     Holds
=============== ==============================================================================
Partition       ``compute_tile`` or ``stream_unit``
Ports           the port group (``feed``, ``exchange_in``, ``s_axis`` and so on)
Dir, Check      direction, and setup (latest arrival) or hold (earliest arrival)
Budget          the budget of this document, as the partition's sign-off configuration states it
Flat SS, FF     the flat figure at each corner, in ps after the mean
Rebudget        the value that the rule gives
Note            "budget missed", "margin cut" or "at limit"
=============== ==============================================================================

The clock-latency table counts from the top's ``core_clk`` port, midway between early and late
arrival, and gives the least and most arrival of each group at each corner.

================================== =================================================================
Sink group                         Sinks
================================== =================================================================
``compute_tile`` clock pin (early) the first cells inside each tile's clock pin, early arrival only,
                                   since the flat run's late figure of a pin also counts the falling
                                   edge, so the pins are not rebudgeted
``stream_unit`` clock pin (early)  the same for the stream unit
``compute_tile`` registers         ``core_clk`` flops of the four tiles
``stream_unit`` registers          ``core_clk`` flops of the stream unit
top registers                      the top's other ``core_clk`` flops
output stream station              flops of ``u_output_station``
input stream station               flops of ``u_input_station``
top port registers                 the top's ``core_clk`` flops on a combinational path from an input
                                   port or to an output port, the stations aside
SRAM clock pins                    the clock pins of all 36 SRAMs
``cfg_clk`` registers              every ``cfg_clk`` flop
================================== =================================================================

The tables of run record 21, the clean sign-off build, follow. ``scripts/budget_tables.py``
wrote them, and they are not edited by hand.

.. include:: budget_tables.rst

SRAM clock window
-----------------

On the layout of run record 17 the stream unit's SRAM clock pins stood up to 2.3 ps before their
window of 425 +/- 15 ps at SS. That window was set in the plan as a 45 ps lead on the registers,
before any SRAM path was timed. We now derive each level's window from the SRAM paths of the flat
timing of run record 20 (``sram.txt`` of each flat run), so that it states how far the SRAM
clocks may move before an SRAM path fails.

Moving a group's SRAM clocks earlier takes slack from the setup of the paths into the SRAMs and
from the hold of the paths out of them. Moving them later takes slack from the setup of the
paths out of the SRAMs and from the hold of the paths into them. The window at SS therefore runs
from the earliest arrival less the smaller of the first two slacks to the latest arrival plus
the smaller of the other two, each slack the worst of the group at SS or FF. A shift at SS moves
the FF arrival by about 0.6 of it, so taking the FF hold slack whole is on the safe side. The
window is rounded inwards to 5 ps.

=================== =============== ============== ============== ============== ============== ==============
SRAM clock pins     Arrival at SS   Setup into,    Hold out of,   Setup out of,  Hold into,     Window at SS
                                    SS             SS and FF      SS             SS and FF
=================== =============== ============== ============== ============== ============== ==============
``compute_tile``    422.2 to 431.9  102.7          99.0           365.8          22.5           325 to 450
``stream_unit``     407.7 to 417.0  85.4           188.2          15.2           37.5           325 to 430
=================== =============== ============== ============== ============== ============== ==============

Both groups lie inside their new windows. The stream unit's window is narrow on the late side,
since its SRAM read data reach the output buffer's registers with 15.2 ps of setup to spare
at SS, and the tile's since its SRAM inputs have 22.5 ps of hold at FF. The 425 +/- 15 ps of the
plan stays as the tree target of the flow.
