Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each fault below was shown with its failing case and the plan
was changed. A second review of the plan found the next four cases. The last four rows come from a
review of the input stream's station, which the top gained after its sign-off run found the first
of them, and which was reviewed cycle by cycle against the RTL before its layout. The three rows
after them come the same way from the output stream's station. The last six rows come from a
review of the top's clock spokes, made from the requirements and the plan alone after the port
registers and the output station moved to spokes off the trunk's third stage; the layout of run
record 17 settles four of them by measurement. The last column names
the testbench run (``+test=NAME``) or the layout run that covers the fix; where that run has not
been made yet, the column says so.

========================================= ============================================= ======== =============================================== =======================================
Fault                                     Failing case                                  Severity Fix                                             Covered by
========================================= ============================================= ======== =============================================== =======================================
First shuffle put bytes in the wrong      Only tile 1's first-stage output 0 is         high     Byte ``t`` of the slice from tile ``g`` lands   run ``shuffle``: one non-zero channel
order                                     non-zero; it must land at byte 1 of tile 0's           at byte ``4t + g``.                             per group, checked against the model
                                          line-buffer word, and landed at byte 4.
Last row of a strip never released        One 56-wide strip with no input after its     high     A padding row of ``W + 2`` slots ends every     run ``idle_end``
                                          last pixel: 56 outputs never leave.                    strip; the next strip may fill it only at the
                                                                                                 same width and unit.
Narrower next strip overran the           Strips of 254 then 92 columns: 162 windows    high     Every stage takes width, unit and edges from    run ``widths``
depthwise unit and line buffers           late and five live rows in four buffers.               the tag; another width or unit waits for the
                                                                                                 padding row to drain.
Depthwise weight word did not close       Tile 0, word 2 held requantization of tile    high     The word holds taps and fields by depthwise     run ``shuffle``: distinct
                                          1's first-stage outputs, which tile 0 never            position, and first- and second-stage fields    requantization per channel and stage
                                          computes.                                              by the tile's own output. Shifts are 5 bits.
One read a cycle of the depthwise memory  ``s_axis_tvalid`` low for one cycle moved one medium   Pixels are admitted only at the start of a      run ``stalls``
broke after an uneven input gap           consumer's word by a cycle against another's.          free-running slot.
No rule for weight loads and settings at  A weight load right after a strip wrote       high     Weight beats wait until the strip's last        run ``load_order``
strip boundaries                          memories still read for about 2,000 cycles.            output has left; settings travel in the tag.
Ports kept handshaking after a reset      ``core_rst_n`` falls mid-burst: the ready     high     Every ready and valid is gated by a port gate   run ``core_reset``
                                          register accepted beats for D + 1 more edges           register of its domain.
                                          into stations already in reset.
Stopping the divider in a core reset      Core reset in a cycle with ``cfg_phase`` = 1: high     The toggle register runs through every reset.   run ``both_resets``
split ``cfg_clk`` from ``cfg_phase``      the announced edge never came.
``cfg_clk`` budget left out the divider   A divider flop plus two buffers put           medium   The divider is a clock gate at leaf depth.      flat insertion and skew report (not run
                                          ``cfg_clk`` sinks 140 ps after core sinks.                                                             yet)
A tile's SRAMs did not fit along its      Pin edges of 476 um against 328 um of outer   medium   Weight macros stacked on the west edge, line    placed tile and the floorplan check
outer edges                               edge.                                                  buffers side by side on the south edge.
SRAM clock lead left no hold margin at    A bypass macro input at FF missed hold by     medium   45 ps lead at SS, 27 ps at FF, HB delay cells   hold-buffer share at each level (not
FF                                        26 ps; buffer repair cost 10 to 13% of cells.          for the rest.                                   run yet)
Cell area per cell too small              0.103 um2 a cell is below any usable gate     low      Outline sized at 0.13 um2 a cell, re-derived    first synthesis and floorplan
                                          once flops count.                                      at the first synthesis.
Stream unit's link pins crossed its east  276 link signals against about 154 free M6    medium   Both stacks face east with a logic column       placed stream unit and its congestion
stack only on M6                          tracks.                                                after each.                                     map
OCV on the spokes and hold on every hub   Tile register to hub station at FF: 46 ps of  medium   Skew budgeted with OCV; every partition port    flat hold at FF (not run yet)
hop                                       path against 58 ps needed.                             has a hold budget.
One source point a bump read 2.5% of drop IR at the top with 50 um bumps as single      low      Each bump is a pad-sized area of points.        IR drop at each level (not run yet)
                                          points.
Overlapped strips applied the new strip's Strip A (left edge) then B (right edge) of    high     The tag is stored with each line-buffer row,    run ``edge_flags``
edge flags to the old strip's last row    one width: A's last row used B's flags.                and later stages use the centre row's tag.
Strip tag had no path to the tiles        A write of W = 50 lands while ``feed_start``  high     Settings are captured once in the stream unit   run ``edge_flags``: settings write as
                                          of a W = 100 strip is in the link stations.            and travel in every slot's tag; the tiles have  first pixel is admitted
                                                                                                 no configuration port.
Asynchronous reset reached synchronous    ``core_rst_n`` falls inside the router's      high     Port gates are registers that close at the      run ``core_reset``; the gates'
handshake outputs                         setup window on ``s_axis_tready``.                     first edge after assertion; the internal reset  structure is in the netlist
                                                                                                 follows one cycle later.
Both resets stopped ``cfg_clk``, so the   Power-up with both resets low and ``irq``     high     The toggle register runs through the common     run ``both_resets``
register file and ``irq`` were not reset  flop at 1.                                             reset and is cleared once when it ends.
Input stream's hold at the top had no     Top sign-off at FF: -39.1 ps on 262 input-    high     The top registers the input stream in a station run ``stalls``; top sign-off slack
room                                      stream paths, since the stream unit's                  at its ports; the stream unit's skid buffer     (run record 15)
                                          registers come 60 ps after the top's mean              takes three beats.
                                          and its delay cells left 3.8 ps of setup.
Stream unit's pin timing not stated       A standard source driving the changed input   low      The interface specification states that the     review only
after the station                         logic straight lost its first beat.                    stream unit takes a beat one cycle after ready.
Station registered a reserved bit         ``s_axis_tuser[1]`` took a flop that nothing  low      The station is 258 bits wide; the stream        top sign-off structure and design
                                          reads.                                                 unit's pin for the bit is tied low.             checks (run record 15)
Settings of a strip of another shape      Settings for the strip after B written once   medium   The integration notes say to write them after   review only
could be overwritten                      B's first beat is taken: B, waiting for the            ``STATUS`` bit 1 rises for the current strip.
                                          branch to drain, takes them instead of its
                                          own.
``m_axis_tready``'s hold at the top had   Top sign-off at FF: -28.7 ps on 5 paths from  high     The top ends the output stream in a register    run ``load_order``: the last one to four
no room                                   the port into the stream unit, -2.6 ps flat;           slice with a skid register; the stream unit     beats held before a weight load; top
                                          delay cells at the top would take more setup           counts a beat there as busy (``output_held``),  sign-off slack (run record 16)
                                          at SS than the port has.                               and strip-done comes from the port's transfer.
Strip-done lost when the port took the    ``core_rst_n`` falls in the cycle in which    low      The strip-done event comes from the port's      run ``core_reset``
last beat on the edge that closed it      the port takes the beat with                           transfer, which the port gate already covers,
                                          ``m_axis_tlast``: ``IRQ_STATUS`` bit 0 stays           so the bridge no longer gates it again.
                                          0 after the reset.
Reset table left out the output station   A core reset with two beats in the station    low      The table names the stream stations.            review only
                                          loses them, which the table did not say.
Port registers and output station late    A spoke that is mostly trunk wire scales less medium   None to the plan. The trunk's own buffers and   flow clock figures and top sign-off
at FF                                     from SS to FF than the path to the mean: with          the spokes' few pads scale like the rest:       port skew at SS, TT and FF (run
                                          cell delay halved, up to 52 ps after the mean          measured 5.7 ps (port registers) and 0.7 ps     record 17)
                                          at FF, against 37 ps for a port register.              (output station) after the mean at FF.
Input station outside the port registers' The station's flops stand 35 to 45 ps         medium   The input station is clocked apart on purpose   top sign-off clocks check (run record
window                                    before the mean at FF, past 5% of the period.          for its ports' timing and is listed so, with    17)
                                                                                                 the reason, in the top's sign-off
                                                                                                 configuration; the plan now says so.
``core_clk`` skew over 120 ps at FF       Input station 45 ps before the top's mean and medium   None: flat timing measures 73.9 ps at SS and    flat insertion and skew report (run
                                          the stream unit's registers 60 ps after it:            96.8 ps at FF over the hierarchy, SRAM pins     record 17)
                                          105 ps, 122 ps with OCV.                               included.
Station hop into the stream unit had no   The station launches about 40 ps before the   medium   The stream unit's input stream window starts    flat hold on the hop +6.2 ps at FF
hold budget in the plan                   mean at FF, so the stream unit must repair             at -30 ps after the mean, and the plan now      (run record 17)
                                          for an earliest arrival near the mean less             points to the partition budgets.
                                          45 ps.
Port budgets' reference jumped between    With the mean between two groups, the         medium   The output station's 518 registers stand at     top sign-off slack and the flow's
extractions                               register nearest it moved 26 ps between two            the mean at FF (269.1 to 272.1 ps against       budget references (run record 17)
                                          extractions, and the inputs' earliest                  270.2 ps), and the route stage takes the
                                          arrival with it.                                       budgets again after the first extraction.
``cfg_clk`` window wider than the core    470 +/- 40 ps reaches 510 ps, later than any  low      None to the design: the window is the flow's    flat insertion report (run record 17)
window                                    core window, against "inside the core                  tolerance; the ``cfg_clk`` registers measure
                                          window".                                               471.9 to 472.9 ps at SS.
========================================= ============================================= ======== =============================================== =======================================
