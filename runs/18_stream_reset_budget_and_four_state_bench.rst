The stream unit's reset budget, and the bench in four states
============================================================

Run record 17 left two items of our own open: the stream unit's ``rst_n`` reached its pin 32.3
ps after the unit's mean register arrival at FF, against a hold budget of 50 ps, and the bench
stopped in its first cycle when run in four states from unknown registers. This run closed both.
The partitions' layouts are those of run record 17, and only the top was laid out again. All
stages ran on 4 threads.

The stream unit's reset
-----------------------

The top's hold repair works against the partitions' timing views, and a view's hold check asks
for less than the partition's budget. On the layout of run record 17 the check at
``u_stream/rst_n`` met by 12.3 ps at FF::

    u_stream_reset.stage[1]/CLK   269.1   QN 306.4   _06208_ (INVxp67) 323.7   u_stream/rst_n 324.1
    u_stream/core_clk 211.9, uncertainty 10.0, pessimism -16.2, library hold time 106.1
    required 311.8                                                     slack +12.3

Flat timing put the unit's registers at 292.3 ps on average (early, at FF), so the pin needed
342.3 ps, 17.7 ps more than it had. The view's check counts from the unit's clock pin, so on
this hop a slack of 30 ps meets the budget. The top's route stage now gives each pin that its
settings list the delay chain that brings the view's check to a margin, 35 ps for ``rst_n``,
after the hold repair on the first extraction. It chose one HB2xp67 cell (35.3 ps on the
estimated wire of the new net), and the routed wires gave 34.1 ps.

=================================== ================== ==================
Top flow and flat figures           Run record 17      This run
=================================== ================== ==================
View's hold check at rst_n, FF      +12.3 ps           +34.1 ps
``rst_n`` after the mean, FF (flat) 32.3 ps            52.6 ps (budget 50)
Setup WNS at SS (flow)              +15.5 ps           +15.5 ps
Hold WNS at FF (flow)               +3.3 ps            +3.3 ps
Cells, hold cells' share            6,405, 5.39%       6,406, 5.40%
=================================== ================== ==================

Placement, the clock tree and global routing repeated run record 17's figures exactly, and every
other group of the flat timing, the clock report and the budget table is unchanged: flat setup
+8.9 ps (ports, SS), flat hold +2.8 ps (inside the stream unit, FF), ``core_clk`` insertion
516.3 ps, skew 73.9 ps at SS and 96.8 ps at FF.

The bench in four states
------------------------

Run in four states with every register starting unknown, the bench stopped at its first
falling edge::

    BENCH FAIL port rule: s_axis_tready is not low in core reset at core cycle 1

The bench drove both resets from time zero, so they reached the design's pins on the first
rising edge, together with that edge. The port checker counts that edge as one in reset, while
the port gate (a register) took its unknown start value at it. The interface specification closes
the ports at the first edge after the reset is asserted, so the bench, not the design, was at
fault. The common reset at the start is now driven after a rising edge, as every other input
is, and reaches the pins on a falling edge. All twelve runs then pass in four states, and ``make
check-four-state`` runs them in CI and in ``make signoff`` (17 s). ``make test-checks`` shows it
failing on the old drive with the message above.

Sign-off runs
-------------

The bench changed, and every level's sign-off runs it, so all three levels ran whole again, one
at a time, with 4 threads. The compute tile ended ``SIGNOFF PASS`` in 42 minutes, with the figures
of run record 17: setup +10.1 ps, hold +5.9 ps, 85.0 mW, drop 0.41% and 0.47% against its 1.0%
share, coverage 100% of lines and branches, mutants 26 of 30 and 15 of 20. The stream unit ended
``SIGNOFF PASS`` in 37 minutes::

    PASS  slack        36 of 36 items passed, 802 s
    PASS  ir           2 of 2 items passed, 1544 s
    PASS  mutants      2 of 2 items passed, 2174 s
    figures: ... power_mw=93.558 period_ns=0.741 setup_slack_ns=0.010425 hold_slack_ns=0.00283
    SIGNOFF PASS stream_unit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
      faults, record

Its drop is 0.90% on VDD and 0.93% on VSS, and its mutants check caught 29 of 30 and 19 of 20, with
the two survivors of run record 17. The top ran whole on the build of commit ``3c99ebe`` and ended
``SIGNOFF OPEN`` in 65 minutes (DRC 3862 s)::

    PASS  slack        48 of 48 items passed, 391 s
            setup/func/SS 0.015663 ns, m_axis_tready to u_output_station.out_data[147]
            hold/func/FF 0.003305 ns, u_hub.in_valid to g_link[1].u_feed_station.out_data[13]/SI
    PASS  clocks       16 of 16 items passed, 606 s
            port_skew/func/SS/core_clk 0.0077426 ns (at most 0.03705)
    OPEN  ir           0 of 2 items passed, 1215 s
            fail drop/VDD: 2.9203 % (at most 2), 20.4 mV at u_tile3 (352.245, 278.02)
            fail drop/VSS: 2.3499 % (at most 2), 16.4 mV at u_tile1 (352.248, 94.628)
    PASS  mutants      2 of 2 items passed, 2195 s
    PASS  drc          3 of 3 items passed, 3862 s
    figures: ... power_mw=439.51 setup_slack_ns=0.015663 hold_slack_ns=0.003305
    SIGNOFF OPEN shuffle_engine (not signed off): 28 passed; open: ir; not applicable: frozen,
      antenna, rebuilt, faults, record

The drop reads as in run records 16 and 17 on the same partition places and bump grid, so the
tool row stands. Our own analysis (``make check-top-ir``) reads 0.367% on VDD and 0.400% on VSS
against the top's 2.0% share. The mutants check caught 27 of 30 and 20 of 20 at the top, with the
same three survivors as before. ``make check-hierarchy`` on the sign-off run's netlists and
parasitics gives the flow's figures above exactly.

A clean run of ``.ci/run`` in a fresh clone of commit ``6d23e89`` passed all 17 steps in 37.9
minutes, beside the compute tile's sign-off run, with the layout taking 29 of them, and its stage
reports of the three routed levels equal ours but for run times.

CI then ran the partitions' early sign-off checks beside their routing, in the layout step, since
they had taken 8 minutes after it (compute tile 174 s, stream unit 243 s, top 65 s). A clean run of
``.ci/run`` in a fresh clone of commit ``e5896f9`` passed all 17 steps in 24.8 minutes with nothing
else running (35.2 minutes for commit ``aaae032`` in run record 17), with the same stage reports.

Not done in this run: the top's drop as the command reads it (the tool row), and the mutant
survivors, which are described in the README. The
scan shift, exchange latency and four-state reset checks ran in that CI run on the same layouts,
not again after the sign-off runs.
