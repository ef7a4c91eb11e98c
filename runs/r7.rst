r7: the link input, the frozen outline and the hold ECO
=======================================================

Run r7 is the first run of the RTL with the link input and link-state
mirroring (review cases S2 and S4, findings R15 to R19), with the update queue
at depth 4. It also carries the floorplan gap between the two logical-port
tables, the clock layers on M5 to M7, a 30 ps hold margin on the SRAM inputs
at the tree stage and the ECO stage that adds hold cells on the routed
database. The tree scripts are r6's. It was built by ``make gds`` with
``NUM_CORES=8`` from the committed files.

========================================  ==========================================================
Change                                    What it answers
========================================  ==========================================================
``link_*`` input, 256 mirror-pending      review cases S2 and S4, findings R15 to R19
bits, walk with a reserved window entry
and a mirror read slot
``UPDATE_QUEUE_DEPTH`` 4                  the cell count after the change (``runs/depth.rst``)
core taken at its frozen size             the outline goal (65,280 to 65,282 um2), which a larger
(``OUTLINE_CORE``)                        netlist would otherwise have grown
0.96 um between the stacked port tables   r6's M4 spacing marker where the two tables abutted
(``MACRO_STACK_GAP``)
``set_routing_layers -clock M5-M7``       clock nets routed on any layer: ``MIN_CLK_ROUTING_LAYER``
before global routing                     was set but read by no script
28 ps hold uncertainty on the SRAM clock  r6's 8 SRAM address pins at -12.5 ps at FF, and the error
pins for the tree stage's repair          between estimate and extraction there (``runs/ct1.rst``)
ECO hold repair with new cells            last hold misses on the routed database (``runs/eco1.rst``)
========================================  ==========================================================

Flow up to global routing
-------------------------

Synthesis gave 49,810 cells. The floorplan kept the frozen die of
228.960 x 285.120 um and reached 52.01% utilization with 9,686 scan flops,
and the floorplan check passed with the tables 0.96 um apart. Placement ended
with 53,668 cells, 52.63% utilization and a setup WNS of +35.5 ps on ideal
clocks.

The tree stage ran r6's scripts. Hold repair, now to 30 ps at the SRAM
inputs, left 6,471 hold buffers (7.47% of cell area) and the flow's estimate at
setup -20.9 ps and hold +9.2 ps. ``tests/physical`` on the tree's placement
estimate:

======================  ======================================  ============
Figure                  r7 tree, placement estimate             Limit
======================  ======================================  ============
insertion delay         362.8 ps slow, 250.6 ps fast            350 ps
flop skew               71.1 ps slow, 59.2 ps fast              80 ps
port registers          -33.9 to +37.1 ps slow, -15.6 to        within 30 ps
                        +42.5 ps fast
SRAM clock lead         9 of 19 inside, -20.5 to +77.4 ps       20 to 40 ps
======================  ======================================  ============

Hold buffers by class after the tree (``tests/physical/hold_classes.sh``):
2,870 on SRAM inputs (3.31% of cell area), 1,267 on scan inputs (1.46%), 2,287
on port paths (2.64%) and 47 flop to flop (0.05%).

Global routing ended without overflow (20.8% of the resources used). Its
repair left setup at -34.7 ps (TNS -212.5 ps) on 8 endpoints, all
``pass_in`` to ``u_pass_through.north_stage``, and hold at -10.2 ps at FF on
``north_stage[199]``. Each of those paths carries two HB4xp67 hold cells
behind its input buffer, the second driving a 5.4 fF wire at 109 ps of slew,
because the north strip's registers are clocked late against the mean that
the port budgets count from::

   input external delay     519.00   877.92
   input1086/Y (BUFx2)       43.77   967.24
   hold20705/Y (HB4xp67)    116.29  1084.08
   hold15052/Y (HB4xp67)    163.56  1247.92
   north_stage[173]/D                1250.39   slack -34.69
