Sign-off extraction in the flow, and the top's port register clocks
===================================================================

The top's sign-off run of run record 16 failed on two items that the flow's own timing had met:
hold at FF on eight hops from the input stream's station into the stream unit (-5.1 ps against
+7.3 ps in the flow), and the skew of three port registers against the top's register mean
(48.7 ps at FF against the 37 ps that the command allows). This run found the cause of the
first in the flow's extraction, matched it to sign-off's at every level, and moved the port
registers and the output station onto spokes that keep them at the mean. All stages ran on 4
threads.

Extraction
----------

The flow's session read the top's final database with the same libraries and constraints as
sign-off, and reported the same path against each SPEF::

    SPEF                          capture clock at u_stream/core_clk    slack
    flow's own extraction         208.5 ps                              +7.3 ps
    sign-off's parasitics/FF      218.3 ps                              -5.1 ps

Launch paths agreed to 0.7 ps. On the capture side the wires of the clock trunk and the stream
spoke took 12 to 20% longer in sign-off's SPEF (16.5 against 18.5 ps between two trunk
buffers), while each net's total resistance and capacitance agreed within 4%. Sign-off extracts
with OpenROAD's extractor from the DEF, with the platform's cut resistances. The routing and ECO
stages of every level now do the same (``flow/common/extract.tcl``, ``extract_wires``), and on
the top of run record 16 that SPEF equals sign-off's but for its header. The tools folder
says which extraction the flow used before.

Stream unit
-----------

With the matched extraction the stream unit's feed outputs that carry hold cells missed setup
at SS by 5.9 ps on four ports, all with a 25 ps hold budget at FF and a 180 ps output budget at
SS::

    u_feed.feed_data[42]/CLK  493.7   QN 563.7   hold17461 (BUFx2, R) 602.4   feed1_data[10] 633.4
    required 627.5 (reference register 459.0, output delay 561)       slack -5.9

Three ways of repairing them in the ECO round were tried:

============================================== ===================== ========================
ECO setup repair                               Setup at SS           Hold at FF
============================================== ===================== ========================
none                                           -5.9 ps               +2.4 ps
sizing, 1 ps margin                            -1.4 ps after routing +2.8 ps
sizing, 5 ps margin                            -5.8 ps (taken back)  +2.4 ps
threshold flavour only, 3 ps margin            +0.9 ps               +2.6 ps
============================================== ===================== ========================

Sizing moved pins, and the nets routed again lost 2.7 ps. With a 5 ps margin the repair could not
keep hold and took every change back. A change of threshold flavour moves no pin, so those nets
keep their wires: six cells changed flavour.

The compute tile routed again with the new extraction at +7.0 ps setup and +4.0 ps hold (+7.9
and +5.2 ps before, on the old extraction), and its layout otherwise stands.

The top's clocks
----------------

The port registers are the core_clk registers on paths from or to the top's ports, other than
the stations': the reset's port gate (``u_core_reset.port_open``), ``u_divider.cfg_phase`` and
the first register of a top scan chain (``u_bridge.strip_done_station``). They stood on the
register spoke, whose registers came 40 ps after the mean at FF, since the stations' spokes of
pads lose more of their delay from SS to FF and draw the mean earlier. They now take a spoke of
their own off the trunk's third stage, which stands by them at the spine's south end. The flow
finds them by query.

The first build with the matched extraction then missed hold by 19.1 ps on ``scan_in[9]`` into
the stream unit. The top's registers stood in two groups at FF, the stations near 230 and 260 ps
and the rest near 290 ps, and their mean fell between the groups. The register nearest the mean,
from which the port budgets count, moved from the hub to the output station between two
extractions, which took the inputs' earliest arrival 26 ps earlier after the hold repair had
run. The output station's spoke now also starts at the trunk's third stage and needs no pads,
which puts that station at the mean at both corners. The route stage takes the port budgets
again after the first extraction, repairs hold there, and repairs the input ports' setup with
their latest arrival 15 ps later, which is where flat timing puts the engine's mean.

=================================== ================== ================== ==================
Flow figures (ps)                   Run record 16      First build        This run
=================================== ================== ================== ==================
Register mean, SS / FF              462.2 / 265.6      462.3 / 272.8      462.3 / 270.2
Port registers, SS / FF             482.9 / 305.6      468.5 / 292.6      463.3 / 275.9
Output station, SS / FF             470.1 / 252.7      469.5 / 259.7      470.4 / 270.9
Input station, SS / FF              436.5 / 226.8      435.5 / 230.4      437.4 / 227.8
Setup WNS at SS                     +13.7              +43.0              +15.5
Hold WNS at FF                      +7.3               -19.1              +3.3
Hold cells, share of cell area      5.54%              5.30%              5.39%
=================================== ================== ================== ==================

Run record 16's figures come from the old extraction, and its port registers stood on the register
spoke, whose figures are given.

Flat timing
-----------

``make check-hierarchy`` on the flow's final netlists and parasitics now meets setup and hold in
every group, mode and corner. Before the input ports' repair, flat setup from ``m_axis_tready``
to the output station missed by 4.3 ps on two bits, where the top's own timing met by 2.4 ps.

=================================== ============================== ===========================
Flat, worst (ps)                    Run record 16                  This run
=================================== ============================== ===========================
Setup at SS                         +10.0                          +8.9 (ports)
Hold at FF                          -9.3 (159 of m_axis_tdata)     +2.8 (inside the stream unit)
``core_clk`` insertion, SS          518.5                          516.3
``core_clk`` skew, SS / FF          74.9 / 93.7                    73.9 / 96.8
Stream input budget, latest         273.0 against 260              223.1 against 260
Stream ``rst_n`` budget, earliest   49.8 against 50                32.3 against 50
=================================== ============================== ===========================

The stream unit's ``rst_n`` now arrives 32.3 ps after the mean at FF, against its 50 ps budget:
the reset stations stand on the register spoke, which comes 16 ps earlier at FF than before.
Flat hold on that hop meets, and the row stays in the pending list. Scan shift passes on every
chain (the top's 837 and 836 flops), and exchange latency is 5 edges on all 16 pairs.

Sign-off runs
-------------

The compute tile ran whole on its layout routed with the matched extraction and ended
``SIGNOFF PASS`` in 51 minutes: setup +10.1 ps, hold +5.9 ps, 85.0 mW, drop 0.41% and 0.47%,
mutants 26 of 30 and 15 of 20. The stream unit ended ``SIGNOFF PASS`` in 50 minutes::

    PASS  slack        36 of 36 items passed, 1622 s
            setup/func/SS 0.010425 ns; output_setup/func/SS 0.019241 ns; hold/func/FF 0.00283 ns
    PASS  ir           2 of 2 items passed, 2031 s
            drop/VDD 0.90414 %, drop/VSS 0.93186 % (at most 1)
    PASS  mutants      2 of 2 items passed, 2989 s
    SIGNOFF PASS stream_unit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
      faults, record

Its output setup reads 19.2 ps where the flow's own timing reads 0.9 ps. The flow counts a
partition's port budgets from one register for both corners, and sign-off from the register
nearest each corner's mean, so the flow is the stricter of the two here.

The top ran whole on the build of commit ``786df1e`` with both partitions as signed off, and
ended ``SIGNOFF OPEN`` in 76 minutes (DRC 4409 s). Every check passed but ``ir``, which stands in
the pending list as a tool fault::

    PASS  slack        48 of 48 items passed, 572 s
            setup/func/SS 0.015663 ns, m_axis_tready to u_output_station.out_data[147]
            hold/func/FF 0.003305 ns, u_hub.in_valid to g_link[1].u_feed_station.out_data[13]/SI
    PASS  clocks       16 of 16 items passed, 813 s
            port_skew/func/SS/core_clk 0.0077426 ns (at most 0.03705), mean 0.4627
            port_skew/func/TT/core_clk 0.0042694 ns, port_skew/func/FF/core_clk 0.0062925 ns
    OPEN  ir           0 of 2 items passed, 1327 s
            fail drop/VDD: 2.9204 % (at most 2), 20.4 mV at u_tile3 (352.245, 278.02)
            fail drop/VSS: 2.35 % (at most 2), 16.4 mV at u_tile1 (352.248, 94.628)
    PASS  mutants      2 of 2 items passed, 2573 s
    PASS  drc          3 of 3 items passed, 4409 s
    figures: ... power_mw=439.52 setup_slack_ns=0.015663 hold_slack_ns=0.003305
    SIGNOFF OPEN shuffle_engine (not signed off): 28 passed; open: ir; not applicable: frozen,
      antenna, rebuilt, faults, record

The drop reads exactly as in run record 16 on the same partition places and bump grid, so the
tool row stands. Our own analysis (``make check-top-ir``) reads 0.367% on VDD and 0.400% on VSS against the top's 2.0% share. The mutants check
caught 27 of 30 and 20 of 20 at the top, with the same three survivors as before.

A clean run of ``.ci/run`` in a fresh clone of commit ``81a36e9`` passed all 16 steps in 34.4
minutes, beside the top's sign-off run, and its stage reports of the three routed levels equal
ours but for run times. A second, of commit ``aaae032`` after the flow's scripts took their LEF
list from one file, passed all 16 in 35.2 minutes with nothing else running, with the same stage
reports.

Not done in this run: the stream unit's ``rst_n`` budget, and the stream unit's two mutant
survivors, which are described in the README.
