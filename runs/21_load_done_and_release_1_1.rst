Load-done across a core reset, and release 1.1
===============================================

This run laid out the top again with the domain bridge's load-done repair (commit ``e1f4390``),
rebuilt every level from a fresh clone and signed it off. The partitions' RTL is unchanged; their
constraints and clock-tree stage changed only in comments and in the path by which the stream
unit's constraints read their exceptions, and they were laid out again with the rest. All tools
ran on 4 threads.

The repair
----------

A core reset that closed the stream ports one to three edges after a load's last word had left
the stream unit lost the load's load-done event, although the tiles wrote all 96 words. The
bridge took the stream unit's pulse through the core port gate, which closes at the first edge
after ``core_rst_n`` falls, while the stream unit, the feed link stations and the tiles go on for
four more edges; and its event registers were cleared by the link reset before a waiting event
could reach the register file.

The bridge's load-done station now takes the pulse ungated. It shares the link reset with the
feed link stations, so it holds the event exactly when the feed station holds the last word, and
that word then reaches its weight memory. The event registers behind it take the link reset two
edges later. The bench's core reset run now sweeps ``core_rst_n`` across the end of a load, on an
idle engine and behind a strip, and requires load-done exactly when a probe strip shows every new
word in the unit:

======================================== ================================= =====================
RTL                                      Idle engine (ports close at)      Behind a strip
======================================== ================================= =====================
before (``226d699``)                     fails at T+10, T+11, T+12          fails at T+69 to T+71
after (``e1f4390``)                      lost to T+9, kept from T+10        lost to T+68, kept from T+69
======================================== ================================= =====================

T is the edge at which the port takes the load's last beat. The message on the old RTL was
``core_reset: load-end sweep, idle engine, ports closed at T+10: IRQ_STATUS 0x00000000 without
load-done, but strip 39 shows that unit 1 holds every new word``.

The top's layout
----------------

The first layout of the repaired top stopped before detailed routing, as the routing stage
requires, with setup at -25.3 ps on the global routes at SS (-171.0 ps in all, 8 endpoints). The
stage's clock figures showed the output station's registers at 379.8 ps at SS against their
470 ps target, where the clock-tree stage had left them at 471.1 ps and the global routes, before
the spokes were balanced again, at 445.6 ps::

    Spoke clock_spoke_output: 0 pads, registers 124.4 ps from their target

The balancing tries one more pad on every spoke and takes it out when it brings the registers no
nearer. ``insert_buffer`` leaves the routed net on the pad's output and gives the pad's input a
new net with a stub of a route, and the removal moved the loads onto that stub net and destroyed
the routed one. The global routes' estimate then read the output station at 577.8 ps, the spoke's
buffer was sized up to ``BUFx6f`` on that figure, and after rerouting the registers stood 90 ps
early. The layouts of earlier records were not examined for the same fault, since their databases
are no longer at hand; their sign-off figures stand as recorded. A pad now comes out by moving the
spoke's buffer onto the pad's output net, which keeps its route (commit ``99b40ed``). The
clock-tree stage, on placement estimates, is unchanged by this.

With that, the top routed with setup +24.4 ps at SS, hold +5.0 ps at FF and no router violation,
and the top's sign-off passed. Flat timing met every path, but ``make check-budgets`` found the
stream unit's ``output_held`` 273.3 ps after its mean register arrival at SS, against its budget
of 260 ps. The top's repair sees that pin only through the setup check of the stream unit's
timing view, where it had 132.5 ps of slack. The path was the output station's ``out_valid``
flop (``SDFHx2``, RVT, 130.7 ps from clock to output with seven loads), an ``INVxp33`` and a
``BUFx2``. The routing stage now takes setup margins for listed partition pins, as it took hold
margins, and sizes the cells of the worst path into a pin under its margin to the smallest cell
of their kind that reaches it, with the level's worst setup and hold kept at their floors
(commit ``e0f6900``). The flop alone went to ``SDFHx1`` SLVT::

    Pin setup: u_stream/output_held from 132.4 to 178.5 ps against 160.0 ps, cells {SDFHx1_ASAP7_75t_SL INVxp33_ASAP7_75t_SL BUFx2_ASAP7_75t_R}

The top then routed with setup +24.0 ps at SS, hold +4.7 ps at FF and no router violation, and
this layout is the one signed off below.


Sign-off
--------

The build ran in a fresh clone with an empty home folder and only the platform's variables set,
as CI runs. ``make -j 2 layout`` built the three levels in 12.8 minutes at ``99b40ed``; the clone
then took ``e0f6900``, which changes only the top's routing stage, and the top was laid out again
(6.8 minutes). The partitions' stage reports equal those of run record 20, run times aside, and
so do the partitions of the working build. The sign-off command then judged each level in turn:

::

    SIGNOFF PASS compute_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS stream_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shuffle_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================== ======================== ======= ==============================================
Level              Bars                     Time    Note
================== ======================== ======= ==============================================
``compute_tile``   release                  24 min  record check within 2% of every figure
``stream_unit``    release                  23 min  the clone had no locked limits beside it, so
                                                    lock had nothing to judge; the working build's
                                                    run of the same layout passed 29, lock included
``shuffle_engine`` ``--record``             50 min  DRC took 50 min of it; 14 figures recorded
================== ======================== ======= ==============================================

A first start of the top's step through ``make signoff-shuffle_engine`` ran the partitions'
sign-off again, as that target asks, and was stopped; the tile was then judged once more at the
release bars and the top directly with ``--record``. The top's figures changed with its layout
(setup slack 15.7 to 26.5 ps, cell area 975.1 to 1031.2 um2), so they were recorded rather than
compared. A second run of the top, at the release bars against the new record, then passed in
54 minutes::

    SIGNOFF PASS shuffle_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The output stream's station is now judged in the port registers' window at every corner, since
the clock offset entry of the top's configuration lists the input station alone. It passed:

::

    port_skew/func/SS/core_clk 0.011394 ns (at most 0.03705), u_output_station.out_data[253]$_DFFE_PP_/CLK at 0.4718, mean 0.4604; 0 of 264 port registers over
    port_skew/func/FF/core_clk 0.0035624 ns (at most 0.03705), u_core_reset.port_open$_DFF_P_/CLK at 0.2662, mean 0.2697; 0 of 264 port registers over

================== ====== ========== ========== ========== ==========
Level              Mode   Setup SS   Setup FF   Hold SS    Hold FF
================== ====== ========== ========== ========== ==========
``compute_tile``   func   +10.1 ps   +85.8 ps   +20.3 ps   +5.9 ps
``compute_tile``   shift  +7778 ps   +7884 ps   +20.3 ps   +5.9 ps
``stream_unit``    func   +10.4 ps   +81.7 ps   +14.7 ps   +2.8 ps
``stream_unit``    shift  +7770 ps   +7883 ps   +14.7 ps   +2.8 ps
``shuffle_engine`` func   +26.5 ps   +158.8 ps  +8.3 ps    +4.6 ps
``shuffle_engine`` shift  +699 ps    +718 ps    +8.3 ps    +4.6 ps
================== ====== ========== ========== ========== ==========

================== ============== ============= ======= ======= ======== ============
Level              Drop VDD, VSS  Share         DRC     LVS     Router   Die area
================== ============== ============= ======= ======= ======== ============
``compute_tile``   0.406%, 0.471% 1.0%          0       0       0        25,474 um2
``stream_unit``    0.904%, 0.932% 1.0%          0       0       0        27,682 um2
``shuffle_engine`` 0.737%, 0.889% 2.0%          0       0       0        159,905 um2
================== ============== ============= ======= ======= ======== ============

Power on the ``workload`` run at TT: tile 85.0 mW, stream unit 93.6 mW, the whole engine
439.8 mW. Mutants: tile 26 of 30 and 15 of 20, stream unit 29 of 30 and 19 of 20, top 27 of 30
and 20 of 20, with the same survivors as run record 20. Coverage is 100% of lines and branches
at every level.

Flat figures across the hierarchy
---------------------------------

``make check-hierarchy FINAL_FROM=signoff`` and the other own checks passed on the same build:

================================== ==================================================
Figure                             Result
================================== ==================================================
Setup, worst                       +10.1 ps (inside the tiles, func, SS); ports +25.4 ps
Hold, worst                        +2.8 ps (inside the stream unit, FF, both modes)
``core_clk`` insertion             511.1 ps at SS, 345.4 ps at FF (limit 650)
``cfg_clk`` insertion              499.6 ps at SS, 300.6 ps at FF (limit 765)
``core_clk`` skew, whole hierarchy 71.7 ps at SS, 97.6 ps at FF (limit 120)
Hold cells, share of cell area     tile 1.13%, stream unit 1.98%, top 5.87% (limit 7%)
SLVT, share of cells               tile 2.8%, stream unit 2.6%, top 3.2% (limit 25%)
Exchange latency                   5 edges on all 16 pairs (limit 6)
Partition budgets                  every port of the four tiles and the stream unit;
                                   closest ``s_axis`` hold of the stream unit, 2.0 ps;
                                   ``output_held`` setup 218.2 ps against 260 ps
Scan chains                        twelve, 3,610/3,609 (tiles), 5,394 (stream unit),
                                   838 and 837 (top), all shift
Routed cells                       201,432
================================== ==================================================

The top has 635 cells more than in run record 20 (7,041 against 6,406), most of them from the
setup repair on the global routes, which now works on the spokes' true arrivals; its SLVT share
rose from 1.4% to 3.2% and its hold cells from 5.40% to 5.87% of its cell area. The new top's
spokes also bring the partitions' clock pins about 2.6 ps earlier at SS (tiles 206.0 ps, stream
unit 274.6 ps, early arrivals), so the stream unit's registers stand at 443.2 to 458.3 ps at SS,
1.8 ps before the plan's window of 470 +/- 25 ps. No own check judges that window, and the
rebudgeted window (450 +/- 15 ps) holds them; it is listed as open in the README. The SRAM clock
pins (405.0 to 427.0 ps) lie inside the SRAM windows of the budgets document.

What was not run
----------------

Only the typical corner has SRAM views, so every figure that rests on the SRAMs' timing or power
is an estimate. The flow and the command extract each level once with the kit's one rule set,
which every corner reads. The asap7 kit has no LVS deck and no antenna rules.
