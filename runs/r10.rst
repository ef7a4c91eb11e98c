Run r10
=======

Run r10 laid out the RTL with the four interface-rule mends (commit 1da20ff)
from an empty ``build/``, with ``make gds`` and ``NUM_CORES=8``. It routed
clean, but the ECO stage did not finish, so there is no signed-off layout
of this RTL. The project's clock report was also first run here with OCV
arrivals (commit 5394450), on the routed database before the ECO.

Stages
------

==================  ==========  ==================================================
Stage               Time        Notes
==================  ==========  ==================================================
synthesis           2.7 min     49,837 cells (release 1.1: 49,791)
floorplan           5.6 min
placement           26.1 min    global placement 16.6 min
clock tree          10.6 min
global route        26.5 min    no overflow, 20.95% of resources, setup +0.3 ps
                                after repair
detailed route      154.2 min   0 violations after 8 passes, peak 32.7 GB
ECO                 stopped     first routing of 745 nets did not converge
==================  ==========  ==================================================

Every stage took about twice as long as in the release 1.1 build
(``release-1.1.rst``), detailed routing 154 min against 64, on the same
settings and thread count. The bench runs beside it used at most four
threads, so the machine itself ran slower.

ECO
---

The ECO's extraction read setup +13.6 ps at SS and hold -25.0 ps at FF, with
386 endpoints under the 5 ps margin of its constraints (``flow/flow.sdc``).
Under ``constraints/func.sdc`` the same extraction gives 50 endpoints below
0, the worst -10.2 ps, almost all on port paths into late port registers
(lane 1's ``stage1_header`` and ``stage1_key``, the pass-through
``north_stage``, ``u_learn_skid.port_data``). Release 1.1's ECO read -13.0 ps
and added 47 cells. Here hold repair added 351 buffers, and with two resized
buffers 360 cells and 745 nets were routed again with every other wire held::

    eco_route: 360 new or changed cells, 720 nets to route again
    eco_route: first: 63882 nets held as 2609130 obstructions, 745 to route, 163 s

The markers after each pass of that routing were 2,930, 1,360, 1,238, 1,128,
1,104, 1,036, 1,030, 1,022, 1,008, 1,005, 970, 867, 809, 789, 782, 745, 713,
then 1,747 and 1,201. It was stopped after 19 passes, as run r9's routing of
619 nets had been (``r9.rst``).

A second try (commit 86156dd) also freed the wires of every signal net within
1 um of a changed cell, 3,670 nets, so that the router could move them. Its
routing of 4,415 nets grew to 47 GB in the third tenth of its first pass and
was killed for memory, and an earlier start beside the first try was killed
the same way at 24 GB. The change was reverted. What is left open is the
volume of hold repair on the port paths and an ECO routing that can move the
wires around its cells. Holding every other wire served 95 nets in release
1.1 but not 619 or 745.

Clock report
------------

``tests/physical`` on ``5_3_route_noeco.odb`` with the ECO's SPEF
(``5_4_eco.spef``), at SS with 5% OCV:

===========================  ===============================  ===========
Figure                       Run r10, routed, before the ECO  Limit
===========================  ===============================  ===========
insertion delay (late)       311.9 ps (218.5 at FF)           350 ps
flop skew, less CPPR         67.6 ps (56.1 at FF)             80 ps
port-register window         62.2 ps (52.5 at FF)             60 ps
SRAM clock lead              17 of 19, 17.0 to 36.6 ps        20 to 40 ps
hold buffers                 6.29% (5,530)                    under 10%
SLVT share                   4.31%                            at most 32%
===========================  ===============================  ===========

The window's latest register is ``u_tx_arbiter.port_data[96]`` (north) and
its earliest ``u_lane0.dec_data[16]`` (west). Their clock paths part at the
first trunk node, where only 8.8 ps of pessimism is common, so the derate on
the rest of both paths adds about 28 ps to their 34.6 ps spread of midway
arrivals. The same report on the clock tree database, with estimated
parasitics, read 343.5 ps, 72.7 ps and a 63.9 ps window. With the planted
faults every target missed, as it must.

Not run: sign-off, the own checks on a final database and the hand-off,
since the ECO did not finish.
