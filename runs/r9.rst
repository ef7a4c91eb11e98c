Run r9: SRAM clock lead by buffer flavours
=========================================

Run r9 tried commit 60f321a on the placement of release 1.0 (a copy of the
release build, from the clock tree stage on, ``NUM_CORES=8``). It was stopped
in the ECO stage, and the change was reverted on main.

Change
------

* The tree stage read its trial sizes of the first hang buffer after
  ``replace_cell``, which drops the estimated parasitics of the nets that it
  touches, so release 1.0 chose BUFx12f or BUFx16f on arrivals about 12 ps
  early. In 60f321a each combination of masters is set on every hung pin at
  once and read after a full estimate.
* The node pick aims 9 ps early and counts a late arrival four times. The
  two hang buffers then take SLVT, LVT or RVT (and BUFx16f for the first),
  whichever sets the pin nearest 30 ps ahead. On the routed release database,
  an LVT pin buffer arrived 4 to 8 ps later than SLVT and an RVT one 11 to
  21 ps later, and BUFx12f in SLVT was the fastest choice.
* ``flow/eco.tcl`` chooses the flavours again on its own extraction for each
  pin outside 24 to 36 ps. Footprints stay, so no wire moves.

Results
-------

====================================  ===========================  ===========================
Figure                                release 1.0                  r9
====================================  ===========================  ===========================
SRAM lead, tree estimate              16 of 19, 18.0 to 35.1 ps    15 of 19, 15.3 to 34.9 ps
                                                                   (15 pins within 1.6 ps of
                                                                   30 ps, 4 late with no
                                                                   earlier node in reach)
SRAM lead, ECO extraction, before     15 of 19 (sign-off)          17 of 19, 19.9 to 44.7 ps
SRAM lead, ECO extraction, after      not trimmed                  19 of 19, 24.0 to 34.7 ps
                                                                   (6 buffers swapped)
hold buffers, tree estimate           6.28%                        5.79%
setup, global route (SS)              -25.9 ps                     -19.1 ps
FF hold before the ECO's repair       -28.6 ps                     -26.4 ps
cells added or changed by the ECO     28 (56 nets)                 309 (618 nets)
====================================  ===========================  ===========================

The ECO stage's hold repair then added or changed 309 cells, and the ECO
route, which holds every other net's wires as obstructions, had 945
violations left at its 58th iteration after 95 minutes::

    eco_route: 309 new or changed cells, 618 nets to route again
    eco_route: 63417 nets held as 2602193 obstructions, 619 to route, 121 s
    [INFO DRT-0195] Start 58th optimization iteration.
        Completing 10% with 945 violations.

The run was stopped there, so r9 has no routed database, sign-off or own
checks. Why the hold repair took ten times the cells of the release build
was not found. The SRAM inputs' hold moves with the new flavours at the fast
corner, where an RVT buffer's added delay is not that at the slow corner, and
that is the first thing to read. The ECO route's limit on nets to route (1,000)
let the stage start on 618.

Not done
--------

* The routed SRAM lead of this change, and its hold at FF.
* A way for the ECO route to finish or fail early when it does not converge.
