Integration notes
=================

The shuffle engine is one hard macro for the SoC, with a single clock input, two asynchronous
resets, an AXI4-Stream input and output from and to the NoC, a 32-bit AXI4-Lite control port, an
interrupt and twelve scan chains. This note is for the engineers who place it in the SoC, time it
and write its driver. Every figure names the run that it comes from. The figures come from the
release build of run record 21.

Outline and pins
----------------

The macro is 438.048 x 365.04 um (``shuffle_engine.lef``). Every signal pin is on the south edge,
on M5, and the supply pins are the M9 straps.

============================================== ===== ===============================================
Pins                                           Layer Place along the south edge, from the west
                                                     corner (um)
============================================== ===== ===============================================
``core_clk``                                   M5    1.980
both streams (``s_axis_*``, ``m_axis_*``)      M5    12.156 to 85.692
test ports (``test_mode``, ``scan_*``)         M5    235.692 to 240.588
resets, ``cfg_phase``, ``irq``, ``s_axil_*``   M5    246.636 to 266.124
``VDD``, ``VSS``                               M9    straps 1.6 um wide over the whole height, each
                                                     rail every 5.4 um, the two rails 2.6 um apart
============================================== ===== ===============================================

The abstract obstructs M1 to M9 over the whole outline, so the SoC routes nothing over the
engine. M7 carries the top's signals over the partitions, and M8 and M9 carry the engine's power.
The SoC reaches the pins from the south and connects its bumps to the M9 straps.

Power
-----

The engine draws its supplies from flip-chip bumps on M9, which the SoC places at the engine's
bump plan. The currents come from the sign-off power figure of 439.8 mW at TT (0.7 V) on the
bench's ``workload`` run (run record 21).

====== ======= ========== ========== ============================== ============ ==============
Rail   Bumps   Pitch      Pad        First bump, from the southwest Current      Current a bump
====== ======= ========== ========== ============================== ============ ==============
VDD    63      50 um      16 um      25 um, 25 um                   628 mA       10.0 mA
VSS    56      50 um      16 um      50 um, 50 um                   628 mA       11.2 mA
====== ======= ========== ========== ============================== ============ ==============

The static drop limit is 3% of 0.7 V per rail from the bumps to the cells, 2.0% for the top and
1.0% inside each partition. Drop outside the bumps, in the package and the SoC's grid, is not part
of it.

====== ========================= ============================ ============= =================
Rail   Top, bumps to partitions  Worst partition              Engine        Left of the 3%
====== ========================= ============================ ============= =================
VDD    0.737%                    0.904% (stream unit)         1.64%         1.36%
VSS    0.889%                    0.932% (stream unit)         1.82%         1.18%
====== ========================= ============================ ============= =================

All figures are from the sign-off runs of run record 21, with the partitions' supply pins
written in pieces in their abstracts.

Clock
-----

``core_clk`` enters at its pin 1.98 um from the southwest corner. Inside, the block divides it by
two for its register file, and the control port runs on that divided clock, ``cfg_clk``, which
never leaves the block. The SoC clocks its AXI4-Lite master from ``core_clk`` and uses
``cfg_phase`` to find the ``cfg_clk`` edges: the master samples the slave's outputs, and changes
its own outputs, only at core edges that end a cycle in which ``cfg_phase`` was high.

The port budgets count from the mean clock arrival at the top's registers, so the SoC's interface
registers should be clocked that long after the engine's clock pin, or the difference taken out
of the budgets below. Latencies are from the ``core_clk`` pin. The means are those of the top's
sign-off run, and the other figures come from flat timing across the hierarchy (``make
check-hierarchy``), both on run record 21.

=================================================== ============== ============== ==============
Figure                                              SS             TT             FF
=================================================== ============== ============== ==============
``core_clk``, mean at the top's registers           460.4 ps       338.4 ps       269.7 ps
``cfg_clk``, mean at the top's registers            468.6 ps       349.6 ps       282.4 ps
``core_clk`` at every register and SRAM, flat       405.0 to       not timed      225.1 to
                                                    476.7 ps                      322.6 ps
``core_clk`` insertion, latest (limit 650 ps)       511.1 ps       not timed      345.4 ps
``core_clk`` skew over the hierarchy (limit 120 ps) 71.7 ps        not timed      97.6 ps
``cfg_clk`` insertion, latest (limit 765 ps)        499.6 ps       not timed      300.6 ps
=================================================== ============== ============== ==============

Arrivals at the registers are midway between early and late, and insertion is the latest late
arrival.

The constraints assume 22 ps of setup and 10 ps of hold uncertainty on both clocks, 5% early and
late derates on cells and wires, a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on each
output. The period is 741 ps in the functional mode and 10 ns in scan shift. The flat report in
the hand-off gives the insertion and skew per partition, tile placement and SRAM clock pin.

Port budgets
------------

An input budget is the latest and earliest arrival at the pin after the mean clock arrival of the
top's registers. An output budget is the time that the SoC takes after the pin before the next
edge (latest) and the time until which the SoC needs the output held (earliest). The SDC states
them as input and output delays on the register nearest that mean.

========================================= ===== ========== ============ ============
Ports                                     Mode  Clock      Input        Output
========================================= ===== ========== ============ ============
``s_axis_*`` inputs, ``m_axis_tready``    func  core_clk   400, 0 ps
``m_axis_*`` outputs, ``s_axis_tready``   func  core_clk                370, 0 ps
``cfg_phase``                             func  core_clk                370, 0 ps
``s_axil_*``                              func  cfg_clk    670, 0 ps    670, 0 ps
``irq``                                   func  cfg_clk                 300, 0 ps
``scan_in``, ``scan_out``                 func  core_clk   300, 0 ps    370, 0 ps
every port but the clock and resets       shift both       2,000, 0 ps  2,000, 0 ps
========================================= ===== ========== ============ ============

Flat timing of run record 21 meets the ports' budgets by 25.4 ps of setup at SS and 5.3 ps of hold
at FF in the functional mode, and by 699.1 ps and 5.3 ps in scan shift. The resets have no budget
at the pins. Inside, each reaches its synchronizers within one core period.

Resets
------

Both resets may be asserted at any time, without a clock, and must stay low for at least 16
``core_clk`` cycles with ``core_clk`` running. They may be released in either order. A core reset
alone loses the pixels, outputs and weight words in flight; the registers and the weights already
written are kept. A configuration reset alone clears the registers and ``irq`` and lets the engine
finish its strip. Every ready and valid output goes low at the first clock edge after its reset is
asserted, so the NoC and the AXI4-Lite master see a clean end of the handshake. After
``core_rst_n`` is released, ``s_axis_tready`` rises within 16 core cycles, and after ``cfg_rst_n``
the control port accepts an access within 8 ``cfg_clk`` cycles. In scan shift the tester holds both
resets high.

Scan
----

The engine has twelve chains. Each partition's chains pass through the top's netlist to their
ports, and the top's own flops make up chains 10 and 11, ``core_clk`` flops first and the
``cfg_clk`` flops of the register file last, with one ``DLLx1`` lockup latch where each passes
from one to the other. ASAP7's scan flops have only an inverted output, so each chain inverts at
every stage. The lengths are counted on the routed netlists of run record 21.

=========== =============================== ============ ================
Chains      Flops                           Length       Lockup latches
=========== =============================== ============ ================
0, 1        ``u_tile0`` chains 0, 1         3,610, 3,609 none
2, 3        ``u_tile1`` chains 0, 1         3,610, 3,609 none
4, 5        ``u_tile2`` chains 0, 1         3,610, 3,609 none
6, 7        ``u_tile3`` chains 0, 1         3,610, 3,609 none
8, 9        ``u_stream`` chains 0, 1        5,394, 5,394 none
10, 11      the top                         838, 837     one each
=========== =============================== ============ ================

``test_mode`` is static: 1 in scan shift and capture, where the divider's clock gate passes every
edge of ``core_clk``, so every chain shifts on ``core_clk`` with no clock mux, and 0 in operation.
``scan_en`` is the shift enable, on ``core_clk``, and is 0 in operation. Shift runs at 10 ns. The
reset synchronizers and the divider's phase register have asynchronous resets and stay off the
chains.

Software sequence
-----------------

#. Write ``WEIGHT_UNIT``, then send the unit's 96 weight beats with ``s_axis_tuser[0]`` high on
   the first. Repeat for every unit to be used. ``IRQ_STATUS`` bit 1 reports each load.
#. Write ``STRIP_WIDTH`` and ``STRIP_CTRL`` (edge flags and unit) for the first strip.
#. Send the strip row by row, ``W + 2`` pixels a row with the two halo columns, and ``tlast`` on
   the last beat of the last row.
#. Strips that follow at once share their settings, and one of the same width and unit continues
   at the full rate. To change a setting, wait until every beat of the current strip has been
   accepted and ``STATUS`` reads busy 0, then write the settings and send the next strip.
   ``STATUS`` bit 1 is no safe sign for this: between two strips of one width and unit that
   follow at once it is low for one slot only (8 core cycles at ``LANES = 32``), and settings
   written before a strip is admitted are taken by it. Nor is ``IRQ_STATUS`` bit 0, since the
   strip-done events of two strips merge in the one bit.
#. ``IRQ_STATUS`` bit 0 reports each strip whose last output has left.

Estimates
---------

These figures are estimates, and the SoC should keep margin on them.

* Every timing figure on a path to or from an SRAM. The kit's SRAM models have a typical view
  only, which every corner reads with a 10% derate.
* The power and the currents per rail. The SRAMs count 4 mW per ``fakeram_256x128`` and 3 mW per
  ``fakeram7_64x256``, and the activity comes from a simulation without cell delays, so glitch
  power is left out.
* The drop, which rests on those currents. The top's figure also draws each partition's current
  along the supply pins of its abstract.
* Parasitics at SS and FF. The kit has one set of extraction rules, so every corner reads the same
  wires.

The kit's SRAMs have no layout, so the GDS holds them as empty cells, and their insides are in no
DRC or LVS run.

Views handed off
----------------

``make handoff`` gathers the views of every level in ``build/handoff/``, one folder a level, and
stops, naming the view, if one is missing. ``MANIFEST.txt`` lists every file with its size.

============================================== ==========================================================
File                                           Holds
============================================== ==========================================================
``LEVEL.gds``                                  the routed layout; the top's holds the partitions' layouts
                                               at their placements (tiles R0, MY, MX, R180; stream unit
                                               R0)
``LEVEL.lef``                                  the abstract as the flow writes it: outline, pins, and
                                               obstructions on every layer that the level uses
``LEVEL_slow.lib``, ``_typical``, ``_fast``    timing views at SS, TT and FF, each written in a session
                                               with only that corner's cells loaded, from constraints
                                               without driving cells
``LEVEL.v``, ``LEVEL.spef``                    the routed netlist and its parasitics, one extraction that
                                               every corner reads
``LEVEL_func.sdc``, ``_shift.sdc``             the constraints by mode, and the stream unit's exceptions
                                               (``stream_unit_multicycle.sdc``), which its functional
                                               mode reads from its own folder
``LEVEL.pins``                                 the pin order, edge by edge
``budgets.rst``                                the partition budget and clock-latency tables: the
                                               budgets, the flat figures at SS and FF, and the
                                               rebudgeted values
``clock_insertion.txt``                        ``core_clk`` and ``cfg_clk`` insertion and skew, flat, in
                                               both modes at SS and FF, per partition, tile placement
                                               and SRAM clock pin, with the limits
``gds_check.txt``                              the partition placements and SRAM cells found in the
                                               top's GDS
============================================== ==========================================================

The top's constraints leave the stream unit's exceptions out. A flat timing run of the engine
reads ``stream_unit_multicycle.sdc`` as well, as the project's own flat timing does, or it times
the bypass SRAMs' write data in one cycle where the signed-off constraints give two.

The constraints take their port reference from the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``). A flow without them can set the clock latencies of the table above in
their place.
