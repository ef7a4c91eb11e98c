Queue depth from trial synthesis
================================

The requirement puts the block at about 49,000 cells and lets the update
queue's depth move it, from 4 to 16 entries. The same RTL was synthesized by
the flow's synthesis step at four depths, each in a build folder of its own
(``make synth BUILD=build/depthN VERILOG_TOP_PARAMS="UPDATE_QUEUE_DEPTH N"``).
Counts are from ``reports/synth_stat.txt`` and include the 19 macros.

=====  ==========  =========  ===========
Depth  Cells       Flops      Clock gates
=====  ==========  =========  ===========
5      48,225      9,608      24
6      49,252      9,866      25
7      50,208      10,124     26
8      51,402      10,385     27
=====  ==========  =========  ===========

An entry costs about 1,000 cells, twice the plan's 500, because each entry
holds a 162-bit queue slot and a 96-bit response slot. Depth 6 gives 49,233
standard cells, 233 above 49,000, and depth 5 lies 794 below, so the RTL's
default is 6. Run r2 used it.

Depth after the link input
--------------------------

The link input, its skid buffer and the 256 mirror-pending bits with their
one-cycle round-robin pick added about 3,000 cells. The RTL of that change was
synthesized again by the flow's synthesis step at three depths, and depth 4
was taken through placement in a copy of its own.

=====  ==========  ===================================  =====================
Depth  Cells       Outline at 52%                       Utilization, frozen
                                                        outline (floorplan)
=====  ==========  ===================================  =====================
4      49,810      die 228.960 x 285.120 um (frozen)    52.01%
5      51,082      die 229.392 x 285.660 um             not run
6      52,013      die 230.256 x 286.740 um             not run
=====  ==========  ===================================  =====================

An entry now costs about 1,100 cells. Depth 4 lies 810 cells above 49,000
and is the nearest of the allowed depths, so the RTL's default is 4. The core
stays at its frozen 224.640 x 280.800 um, which this netlist fills to 52.01%
at the floorplan.
