Output stream station, the top's taller strip and its station clocks
====================================================================

The top's sign-off run of run record 15 missed hold on ``m_axis_tready`` into the stream unit by
28.7 ps at FF, and flat timing by 2.6 ps, because the port reached the stream unit's registers,
which are clocked after the top's mean at FF, and delay cells at the top would have cost more
setup at SS than the port had. This run moved the output stream's port registers into the top
and rebuilt all three levels around them. All stages ran on 4 threads.

RTL and bench
-------------

The output stream now ends in a register slice with a skid register at the top
(``rtl/skid_station.sv``, instance ``u_output_station``, commit ``8a1b45e``). The port meets top
registers only, and the stream unit sees the station's registered ready. The station's valid
goes to a new stream unit input, ``output_held``, so a beat in the station keeps the output
busy: weight loads and ``STATUS`` bit 0 wait until the port has taken it. The strip-done event
comes from the port's transfer of the beat with ``m_axis_tlast``, and the stream unit lost its
``status_strip_done`` output. A review of the change worked the station, the busy handoff and
the resets cycle by cycle and in simulation, and found one fault that was already there: a last
beat taken on the edge that closes the ports for a core reset lost its strip-done event, because
the domain bridge gated the event a second time. The bridge now takes the port's event as it is.

The bench gained two checks inside its existing runs (it is held to twelve runs). ``load_order``
now holds the last one to four beats of a strip in front of a weight load and checks that only
the input buffer's beats of the load are taken, that busy reads 1 and that the strip-done bit
stays clear until the port takes the last beat. ``core_reset`` ends with a reset whose first
edge takes a held tlast beat; it reads ``IRQ_STATUS`` 0x2 with the old bridge (a bench failure)
and 0x3 with the new one::

    core_reset: core_rst_n low at the engine at 4817.241 ns, edge of cycle 6501 at 4817.611 ns
      with m_axis_tvalid 1 m_axis_tready 1 m_axis_tlast 1
    core_reset: IRQ_STATUS 0x00000003 after the reset

Stream unit
-----------

``m_axis_tready`` and ``output_held`` take the input stream's window, and the input stream's
window grew from 150 ps to 260 ps after the mean, since flat timing had it at 239.4 ps. The
result links' hold budget fell from 50 ps to 25 ps (measured 32.1 ps at FF). A build that also
let the output stream reach its pins 260 ps after the mean and hold only until the mean missed
setup on the global routes by 36.3 ps inside the output buffer, and the hold-only variant left
the top 224 delay cells at its skid register, so those outputs keep the common budgets. The ECO
round now also gives delay cells to outputs that routing left under a 2 ps hold margin: eight
ports took one, and hold went from -1.7 ps to +2.2 ps in the flow's own timing.

The top
-------

The first top layout with the station overflowed global routing by 11,744 gcell edges. The
output stream's ports, placed by connectivity, stood up to 49 um from the stream unit's pins;
the input station was placed up to 100 um east of the stream unit and the output station's
muxes in the strip west of it, all of whose hops ran sideways in rows that only the strip under
the partitions holds.

================================================================ ====================
Top, global routes                                                Overflow
================================================================ ====================
Station in place, 15 rows under the partitions                    11,744
Stream ports under the stream unit's pins of the same names       12,663
30 rows under the partitions (outline 438.048 x 365.04 um)        6,530
Station registers in a region under the stream unit               7,890
Registers and the gates that feed them, two deep, in that region  0
================================================================ ====================

The clocks took four builds. On the input station's spoke the output station's 517 registers
drew the registers' mean 20 ps toward the input station at FF, and the input ports took 502
delay cells (7.21% of the top's cell area), so the output station has a spoke of its own. The
input station's hold at SS then set the count: with the derates on both clock paths and the
port budget's reference register 15 ps before the SS mean, a station at 449 ps took 589 delay
cells (8.2%). It is now aimed at 440 ps, in a window of its own. Two other choices of that
reference register were tried and dropped: the register least far before both means was an
input station register 30 ps before the FF mean, and the one nearest both means was the same
hub register as before.

Routed, the output station's port paths then missed setup by 11.3 ps at SS with two hold cells
each from the tree stage, and 49 ps of hold to spare at FF on the extracted wires. The route
stage now takes such cells out on the extracted wires, where hold keeps 5 ps without them
(nine cells). Flat timing then read hold at FF on ``m_axis_tdata`` 15.1 ps short: the ports'
earliest budget counts from the mean of every register of the engine, most of them the tiles',
which come about 35 ps after the top's own at FF, and the output station's spoke of pads came
57 ps before that mean. Off the trunk's second stage the spoke misses by 9.3 ps on 159 ports;
off the third, setup on the global routes missed by 34 ps. The ports' setup at SS (2.6 ps at
worst against the top's reference) leaves no room for delay cells, so this miss stays open.

Results
-------

============================ =============== =============== ===============
Routed (flow's own timing)   compute_tile    stream_unit     shuffle_engine
============================ =============== =============== ===============
Cells                        37,907          42,769          6,328
Setup WNS at SS              +7.9 ps         -2.4 ps         +13.7 ps
Hold WNS at FF               +5.2 ps         +2.2 ps         +7.3 ps
Hold-cell share              1.13%           1.98%           5.54%
SLVT share                   2.9%            2.9%            0.7%
Router violations            0               0               0
============================ =============== =============== ===============

Flat timing (``make check-hierarchy`` on the flow's final netlists and parasitics): setup met
everywhere (worst +10.0 ps, inside the stream unit), hold met everywhere but the output ports
(-9.3 ps at FF on 159 of ``m_axis_tdata``, both modes); ``core_clk`` insertion 518.5 ps,
``cfg_clk`` 503.0 ps, skew 74.9 ps at SS and 93.7 ps at FF. The stream unit's budgets miss on
the input stream's latest arrival (273.0 ps against 260 ps) and on ``rst_n``'s earliest (49.8 ps
against 50 ps); flat timing on both hops meets. Scan shift passes on every chain (the top's two
of 837 and 836 flops), exchange latency is 5 edges on all 16 pairs, and the four-state reset
simulation passes in all six cases.

Sign-off runs
-------------

The compute tile ran whole on the changed RTL, on its unchanged layout, and ended
``SIGNOFF PASS`` in 32 minutes: setup +10.3 ps, hold +5.9 ps, 85.0 mW, drop 0.41% and 0.47%,
mutants 26 of 30 and 15 of 20. A first whole run of the stream unit was stopped after six
minutes, since its constraints were about to change. The second ended ``SIGNOFF PASS`` in 38
minutes::

    PASS  slack        36 of 36 items passed, 1148 s
    PASS  ir           2 of 2 items passed, 1749 s
    PASS  drc          3 of 3 items passed, 2195 s
    PASS  mutants      2 of 2 items passed, 2253 s
    figures: ... cell_area_um2=6893.4 power_mw=93.554 period_ns=0.741 setup_slack_ns=0.003652
      hold_slack_ns=0.002777 timed_endpoints=46170 exceptions=4 excepted_endpoints=2048
    SIGNOFF PASS stream_unit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
      faults, record

Its drop rose to 0.88% on VDD and 0.93% on VSS against 1.0%, and its mutants check caught 29 of
30 and 18 of 20. The surviving mutants of both partitions are listed in the README.

The top ran whole on the build of commit ``5500107`` with both partitions as signed off, and
ended ``SIGNOFF FAIL`` in 83 minutes (DRC 4484 s). Levels, DRC, LVS, electrical, the bench,
coverage and mutants (27 of 30, 20 of 20) passed; ``m_axis_tready`` no longer appears::

    FAIL  slack        46 of 48 items passed, 587 s
            fail hold/func/FF: -0.005106 ns (at least 0), u_input_station.out_data[133]$_DFF_P_/QN
              to u_stream/s_axis_tdata[133]; 8 of 4431 endpoints miss
    FAIL  clocks       14 of 16 items passed, 750 s
            fail port_skew/func/FF/core_clk: 0.04872 ns (at most 0.03705),
              u_core_reset.port_open$_DFF_P_/CLK at 0.3187, mean 0.27; 3 of 4 port registers over
    OPEN  ir           0 of 2 items passed, 1044 s
            fail drop/VDD: 2.9203 % (at most 2), 20.4 mV at u_tile3 (352.245, 278.02)
            fail drop/VSS: 2.3499 % (at most 2), 16.4 mV at u_tile1 (352.248, 94.628)
    figures: ... cell_area_um2=980.58 power_mw=439.42 setup_slack_ns=0.016375 hold_slack_ns=-0.005106
    SIGNOFF FAIL shuffle_engine (not signed off): 26 passed; failed: slack, clocks; open: ir

Both new misses come from the stations' clocks. The input station now stands about 40 ps before
the top's mean at FF, earlier than the stream unit's -30 ps hold budget on the hop behind it
allows for at 8 of its 259 bits in the stream unit's view (flat timing reads the hop 5.7 ps
inside the budget, and the flow's own timing met the top's hold by 7.3 ps). The reset and
control port registers stay on the register spoke, whose registers come after the mean at FF,
while the stations' 776 registers draw the mean of the top's registers earlier: 49 ps against
the 37 ps that the command allows a port register. Both are in the pending list; they were
written there while the run went on, after it had read the list, so the run counts them as
failed. Its figures were written to ``runs/signoff.csv``.

The drop's worst node is each time the one node at which the command puts a hardened
partition's whole current, near the partition's centre (u_tile3 at 352.2, 278.0 um). The outline
grew and moved the partitions against the unchanged bump grid, and the VDD figure rose from
1.79% to 2.92%. Our own analysis (``make check-top-ir``) reads 0.367% on VDD and 0.399% on VSS at the same nodes, against the top's 2.0% share.

Not done in this run: the input station's hop and the port registers' skew (both need the
stations' clocks placed again), the flat hold on ``m_axis_tdata``, the input stream's budget at
the stream unit's pins, and the bump grid against the partitions' new places.

A clean run of ``.ci/run`` in a fresh clone of commit ``69958f2`` passed all 16 steps in 37.1
minutes, beside the other runs of this record, and its stage reports equal ours but for run
times. An earlier CI run on ``8f97129`` failed its hierarchy step on the ``rst_n`` budget, whose
pending row was not yet committed, and was stopped.
