Run r11
=======

Run r11 took run r10's stages through detailed routing (commit 1da20ff,
``r10.rst``) and ran the ECO stage of commit 378f0ca on them: above 200
changed nets, every signal wire is taken off and the whole design is routed
again from its guides, and a new stage, ``make trim``, swaps flavours on
the routed wires. The stages up to routing were copied from r10's build,
and their stamps matched, since their inputs had not changed. The run used
``NUM_CORES=8`` on the machine of r10, where every stage took about twice
its release 1.1 time.

The machine was shut down while the whole ``signoff run`` was in progress,
and the build was lost with it. So r11 has no sign-off, no own checks on
its final database and no hand-off; its figures below are the flow's own.

ECO
---

The ECO's extraction of r10's routed design read the same as in r10:
setup +13.6 ps at SS, hold -25.0 ps at FF, 386 endpoints under the 5 ps
margin of ``flow/flow.sdc`` (63 under 0). Swaps took five cells, and hold
repair added 351 buffers, with two buffers sized up: 360 new or changed
cells and 720 nets. Hold repair left ``pass_out[494]``'s scan input at
-5.8 ps and ``scan_in`` at -50 ps (RSZ-0064); both are paths that
``flow/flow.sdc`` times and ``constraints/func.sdc`` does not, since the
flow leaves the scan enable free.

Above 200 nets the stage no longer holds the other wires. It took every
signal wire off and routed the whole design again from the guides
(``detailed_route -droute_end_iter 64``). The markers after each pass were
20,981, 4,116, 3,345, 784, 486, 219, 187, 159, 90, 62, 12, 12, then 9 to 3,
and 0 after 22 passes, in 2 h 45 min and 33.3 GB. The wire length was
945,748 um, against 943,430 um in r10's first routing. The whole stage took
186 minutes.

The stage's final timing (``flow/eco_final.tcl``, on its own extraction)
read setup -16.7 ps at SS, from ``pass_in[419]`` to ``north_stage[419]``
through the hold buffer ``hold20866`` (HB4xp67, RVT) driving 7.5 fF, with
hold +22.3 ps at SS, setup +208.0 ps at FF and hold -6.4 ps at FF, the
last on ``pass_out[494]``'s scan input alone.

Trim
----

``make trim`` read the ECO's SPEF and swapped the cells on paths under
5 ps at SS to LVT and then SLVT, slowest stage first, with the same
footprint, keeping hold at FF at least at the smaller of its value before
and 5 ps. It swapped ``hold20866`` and ``hold21017`` (HB4xp67, RVT to LVT),
and setup at SS then read +12.9 ps.

Not run
-------

The whole ``signoff run``, the project's own checks and the hand-off, lost
with the machine. The next layout of the same RTL, run r12, starts from an
empty build.
