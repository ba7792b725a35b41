Integration notes
=================

The shuffle engine is one hard macro for the SoC, with a single clock input, two asynchronous
resets, an AXI4-Stream input and output from and to the NoC, a 32-bit AXI4-Lite control port and
an interrupt. This note is for the engineers who place it in the SoC and write its driver.

Clocking
--------

``core_clk`` enters at the southwest corner of the block, where the SoC clock spine ends. Inside,
the block divides it by two for its register file. The control port runs on that divided clock,
``cfg_clk``, which never leaves the block. The SoC clocks its AXI4-Lite master from ``core_clk``
and uses ``cfg_phase`` to find the ``cfg_clk`` edges: the master samples the slave's outputs, and
changes its own outputs, only at core edges that end a cycle in which ``cfg_phase`` was high. The
port budgets at the boundary are in the interface specification and in the constraints.

Resets
------

Both resets may be asserted at any time, without a clock, and must stay low for at least 16
``core_clk`` cycles with ``core_clk`` running. A core reset alone loses the pixels, outputs and
weight words in flight; the registers and the weights already written are kept. A configuration
reset alone clears the registers and ``irq`` and lets the engine finish its strip. Every ready and
valid output goes low at the first clock edge after its reset is asserted, so the NoC and the
AXI4-Lite master see a clean end of the handshake.

Software sequence
-----------------

#. Write ``WEIGHT_UNIT``, then send the unit's 96 weight beats with ``s_axis_tuser[0]`` high on
   the first. Repeat for every unit to be used. ``IRQ_STATUS`` bit 1 reports each load.
#. Write ``STRIP_WIDTH`` and ``STRIP_CTRL`` (edge flags and unit) for the first strip.
#. Send the strip row by row, ``W + 2`` pixels a row with the two halo columns, and ``tlast`` on
   the last beat of the last row.
#. Write the settings of the next strip any time after the current strip has been taken into the
   branch, which ``STATUS`` bit 1 shows as it rises for that strip, and at least 16 core cycles
   before the next strip's first beat. A strip of the same width and unit that follows at once
   continues at the full rate. A strip of another width or unit is taken in only once the branch
   has drained, about 80 core cycles after the padding row, and reads the settings then, so they
   must not change before ``STATUS`` bit 1 rises for it.
#. ``IRQ_STATUS`` bit 0 reports each strip whose last output has left.

Views handed off
----------------

``make handoff`` gathers the views of every level in ``build/handoff/``, one folder a level:

================================== ==============================================================
File                               Holds
================================== ==============================================================
``LEVEL.gds``                      the routed layout; the top's holds the partitions' layouts at
                                   their placements (tiles R0, MY, MX, R180; stream unit R0)
``LEVEL.lef``                      the abstract: outline, pins, and obstructions on every layer
                                   that the level uses
``LEVEL_slow.lib``, ``_typical``,  timing views at SS, TT and FF, each written in a session with
``_fast``                          only that corner's cells loaded, from constraints without
                                   driving cells
``LEVEL.v``, ``LEVEL.spef``        the routed netlist and its extracted parasitics
``LEVEL_func.sdc``, ``_shift.sdc`` the constraints by mode
``LEVEL.pins``                     the pin order, edge by edge
================================== ==============================================================

Beside them lie the partition budget and clock-latency tables (the partition budgets document)
and the flat report of ``core_clk`` and ``cfg_clk`` insertion delay and skew per partition, tile
placement and SRAM clock pin, at SS and FF (``clock_insertion_slow.txt``, ``_fast.txt``). The
SRAMs are the kit's fakeram macros, which have a single typical view and no layout, so the GDS
holds them as empty cells, and the timing figures that rest on them are estimates. The README
names the run and commit that made the figures.
