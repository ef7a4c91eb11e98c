eco2: buffers sized up for slew on r8's routed database
=======================================================

Run r8's sign-off failed ``electrical`` on two data pins at the south ends of
the pass-through's long wires, ``u_pass_through.pass_out[484]/D`` at
331.6 ps and ``pass_out[242]/D`` at 327.3 ps against 320 ps. The ECO stage had
already swapped their drivers, two BUFx3, for SLVT on its own extraction,
where they read below the limit. A same-footprint swap has no faster cell
left, so the buffer must grow.

``flow/eco_route.tcl`` now sizes up every buffer that still drives a pin over
304 ps (5% inside the limit, as for the swaps) after the hold repair, to the
next drive strength that is at least half again as strong. The resized
buffers are placed and their nets routed again like the new hold cells, with
every other wire kept.

This trial ran that step alone on r8's database after the swaps
(``5_5_eco_apply.odb`` and its extraction), with 4 threads beside other work,
followed by the finish and GDS steps in a folder of its own.

=====================================  ===================  ===================
Figure                                 r8's ECO             this trial
=====================================  ===================  ===================
hold cells added                       4                    4
buffers sized up (BUFx3 to BUFx5)      none                 5 (``pass_out``
                                                            484, 242, 288, 361,
                                                            308)
nets routed again                      8                    18
detailed-route violations at the end   0                    0
flow setup, slow corner                +0.3 ps              +0.3 ps
flow hold, fast corner                 +5.2 ps              +5.2 ps
sign-off ``electrical``                2 pins over 320 ps   passed (``--only
                                                            electrical``)
=====================================  ===================  ===================

``signoff run --only electrical`` on the trial's finished database passed
every slew, capacitance and fanout item, and failed only on the pending row of
r8's two pins, which nothing failed under. The row stays in
``signoff/pending`` until a whole run with this step replaces r8's record.

The stage took 14.6 minutes, 13.7 of them in detailed routing's pin access
and its 18 nets. The other checks of sign-off were not run on the trial's
database, and the whole flow has not been run with this step yet.
