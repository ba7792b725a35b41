Own checks: reset from unknown, scan shift and exchange latency
===============================================================

Three targets that sign-off does not measure are checked by ``make check-xprop``, ``make
check-scan`` and ``make check-exchange``. The reset check simulates the top RTL in four states
from an unknown start. The scan and exchange checks read the netlists that the layout writes from
each level's ``3_place.odb``. We ran them on the placed databases as they stood in ``build/``,
with ``make -o`` on the databases and partition abstracts, since the RTL in the working tree had
changed since that placement and make would otherwise have placed everything again. The reset
check ran on the working tree's RTL.

Reset from an unknown start
---------------------------

Both resets are asserted from time 0 for 16 core cycles, with every register and memory unknown
and the inputs idle. They are then released together, or one of them 5 cycles before the other.
Each control output of the top must be known at every core edge from the 8th after the later
release, over 400 cycles. Each order ran with the stream sink and the AXI4-Lite master ready,
and again with those readies low.

=========== ========== ============= ==================================================
Release     Readies    Edges checked Unknown outputs
=========== ========== ============= ==================================================
together    high, low  393           ``m_axis_tlast``, at every edge
core first  high, low  393           ``m_axis_tlast``, at every edge
cfg first   high, low  393           ``m_axis_tlast``, at every edge
=========== ========== ============= ==================================================

The check fails on the design. ``m_axis_tlast`` is loaded from ``data_last`` in
``stream_output`` whenever ``m_axis_tvalid`` is low, and ``data_last`` and ``read_last`` have no
reset, so the port stays unknown until the first output beat. The valid is low all that time, but
the port is a control output and has to be known. In a copy of the RTL under ``build/`` we gave
``data_last`` a reset to 0, and all six runs then passed, with ``s_axis_tready`` high at the 9th
edge after ``core_rst_n`` is released. The fix in ``rtl/`` is left to the stream unit's owner.

After the fix
-------------

We gave ``data_last`` a synchronous reset to 0 (commit ``db7b732``), so ``m_axis_tlast`` is known
from the first edge after the stream unit leaves reset. The six runs then passed, each with 393
edges checked and ``s_axis_tready`` high at the 9th edge after ``core_rst_n`` was released.

Scan shift
----------

Each level's netlist is simulated with the kit's cell models and no cell timing, with
``test_mode`` and ``scan_en`` high. A pseudo-random pattern longer than all scan flops of the
level together goes into every ``scan_in``. The chains are traced in the netlist from
``scan_in`` through the flops' ``SI`` pins to ``scan_out``, and every scan flop must be on one
of them. The check then finds the shift delay at which ``scan_out`` repeats ``scan_in`` and
requires it to equal the traced flop count, inverted when that count is odd. At the top the
partitions are left empty, so only the top's own chains 10 and 11 are shifted.

================== ===== ===== ============== =========== ========
Level              Chain Flops Lockup latches Shift delay Inverted
================== ===== ===== ============== =========== ========
``compute_tile``   0     3,610 0              3,610       no
``compute_tile``   1     3,609 0              3,609       yes
``stream_unit``    0     5,262 0              5,262       no
``stream_unit``    1     5,262 0              5,262       no
``shuffle_engine`` 10    449   1              449         yes
``shuffle_engine`` 11    447   1              447         yes
================== ===== ===== ============== =========== ========

The counts agree with the chain table of the floorplan document. The 12 chains through the top's
ports, with the partitions' netlists in place, were not shifted.

Exchange latency
----------------

The register stages are counted per bit on the placed netlists. In the tile they run from the
first pointwise stage's output register (``u_pointwise1.result``) to ``exchange_out_data``, and
from ``exchange_in_data`` to ``wd_in`` of all four line-buffer macros. In the top they run from
each tile's ``exchange_out_data`` pin to the tile input that the shuffle names (byte ``t`` of
slice ``k`` of tile ``g`` to byte ``4t + g`` of tile ``k``). The latency is the sum plus the
SRAM write edge.

============= =================== ============= =================== =====
Pairs         Tile out registers  Hub registers Tile in registers   Edges
============= =================== ============= =================== =====
all 16        1                   1             2                   5
============= =================== ============= =================== =====

Every bit of every pair takes 5 edges, against the limit of 6, and every bit reaches the byte
that the shuffle gives it.

Bad inputs
----------

``make test-checks`` runs each check on inputs that it must refuse and looks for the fault line.

================================== ================================================ ===============================================
Case                               Input                                            Fault lines
================================== ================================================ ===============================================
``check_xprop``                    RTL copy without the reset of ``s_axil_bresp``   ``s_axil_bresp is unknown at 393 of 393 edges``
``check_scan``, cut connection     tile netlist, first scan flop's ``SI`` on an     chain 0 breaks after the flop before it, and
                                   undriven net                                     ``scan_out[0]`` does not repeat ``scan_in[0]``
                                                                                    after any delay
``check_scan``, swapped inputs     tile netlist, ``SI`` of the 100th and 200th      100 scan flops are on no chain
                                   flops of chain 0 exchanged
``check_exchange``, one station    top netlist, one register stage more in front    pairs 0 to 3 into tile 2 take 6 edges, where
                                   of ``u_tile2.exchange_in_data``                  the other pairs take 5
``check_exchange``, two stations   as above, two stages                             pairs into tile 2 take 7 edges, over the limit
================================== ================================================ ===============================================

With the inputs swapped, chain 0 loses the 100 flops between the two, which close into a loop,
and the shift shows the shorter chain at the delay that the trace gives. Only the count of flops
left off the chains finds this case. A swap that keeps the chain whole and only changes its order
is not found by a shift, and we do not check the order.

Run times
---------

================== ======== ==================================================================
Target             Time (s) What runs
================== ======== ==================================================================
``check-xprop``    1.5      six four-state simulations of the top RTL
``check-scan``     14.5     three netlists written from the placed databases, three shifts
``check-exchange`` 3.6      two netlists read and traced
``test-checks``    21.9     the project's other cases and the five above
================== ======== ==================================================================

Each simulation ran on at most 4 threads, one check after another.
