Output hop budget of the compute tile
=====================================

The run record "Clock tree, hold repair and routing of the compute tile" leaves the tile's 165
output ports (``exchange_out_*``, ``result_*``, ``scan_out``) missing hold at FF, by up to 16.5 ps
on the routed tile, while every other endpoint meets both corners. This record shows why, and
what budget closes them.

The window
----------

An output must reach its pin within 180 ps of the mean register arrival at SS, less 22 ps of
uncertainty, and hold until 45 ps after it at FF, plus 10 ps. On top come the 5% derates on the
part of the tree that the launching register does not share with the reference register, which
``at_mean_arrival`` picks. For the routed tile's worst ports, the late and early clock arrivals of
the two registers, less the credit for their common path, differ by 26 ps at SS and 17 ps at FF.

=========================== ============= ============= ===================================
Port                        Setup at SS   Hold at FF    Path
                            (ps)          (ps)
=========================== ============= ============= ===================================
``exchange_out_data[66]``   +6.4          (met)         SDFHx1 SL, HB1 SL, BUFx2 SL, INVx4 SL
``exchange_out_data[2]``    (met)         -16.5         SDFHx1 SL, two BUFx2 SL, INVx5 SL
=========================== ============= ============= ===================================

A register and inverter take about 45 ps at FF and 100 ps at SS, and the kit's cells are 1.6
to 2 times slower at SS than at FF, a loaded one up to 3 times. Each ps of delay
added for hold at FF therefore costs 1.6 ps or more of setup at SS, and the ports enter the
repair with about 16 to 35 ps of setup and -11 to -25 ps of hold. There is no cell mix that
meets both.

The stage does what fits. Output registers take the SLVT flop of the least drive, since SLVT
spreads least between corners and a larger flop's clock pin makes it late at SS. The port driver
is sized for setup among SLVT cells, and a chain of SLVT delay cells goes in front of it, not
after it. The stock hold repair put its cells on the port net, where driving the 10 fF load
cost each of them two to three times its hold gain in setup, and is kept off these ports. Of the
chains, each port keeps the one that gains most hold with setup above its 5 ps margin. Setup at
SS is the tile's own, and the top can still add delay on its side of a hop that misses hold.

Trial budgets
-------------

We ran the clock tree stage's repairs again on the same tree with the output hold budget of the
functional constraints changed in a copy, and every other line as committed.

================ ============== ============== =============== ===============
Output hold      Setup WNS at   Hold WNS at    Hold TNS at     Failing hold
budget (ps)      SS (ps)        FF (ps)        FF (ps)         endpoints
================ ============== ============== =============== ===============
45 (committed)   +2.8           -14.0          -1,898.3        165
35               +2.8           -3.4           -244.8          150
30               +2.9           -4.3           -96.6           44
25               +3.3           +0.8           0               0
================ ============== ============== =============== ===============

A budget of 25 ps closes every output at the clock tree stage, with less than 1 ps to spare. The
same room could come from the setup side, a hop budget of about 200 ps in place of 180 ps, or
from smaller derates on the clock paths. Either is a change of the hop budgets in the
constraints and the sign-off configurations of the tile and the top, and is left to that
decision. The constraints were not changed.
