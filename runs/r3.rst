r3: clock tree, routing and the first full sign-off
===================================================

Run r3 takes the frozen RTL (queue depth 6) from synthesis to GDS and runs the whole
``signoff`` command on it. Synthesis, floorplan and placement were run again because the stage
settings moved into their own files. Placement gave the same outline as r2. Figures below are
from the run's own reports, at the slow corner unless marked.

Clock tree
----------

The first tree, built by TritonCTS with default settings and the SRAM clock pins taken off,
reached the registers between 312 and 405 ps (93 ps of skew, mean 347 ps). Two causes showed in
the paths:

* TritonCTS puts the 24 clock gates on a tree of their own ("Clock net clk for macros has 24
  sinks") and balances it against the register tree with a few delay buffers. Gated registers
  came up to 75 ps ahead of free ones next to them, so hold repair met 6,537 violating
  endpoints and stopped at the resizer's buffer limit (RSZ-0060, 12,614 buffers) with -54 ps
  left at SRAM write-data pins.
* The clock pin's net to the tree's root is about 140 um long. The tree's long-wire repair put
  two buffers on it, SLVT ones while every flavor was allowed, and the trunk took about 100 ps
  before the first H-tree level.

The tree is now built with LVT buffers only and sink clusters of at most 30 flops within 40 um
(fewer clock cells, 1,164 against 2,315 at the default). After the tree, each gate's clock
input moves to the register-tree node near it whose arrival brings the gate's registers to the
mean; a gate that comes out further off than it was goes back (10 of 24). The SRAM clock pins
join the net above a leaf buffer, one SRAM to a net, through a BUFx8 where that net's driver is
more than 30 um away. Hold repair then uses the HB delay cells, which the platform bars with
its weak gates.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - First tree
     - r3 tree
   * - register arrival, min to max
     - 312 to 405 ps
     - 328 to 445 ps
   * - gated registers off the mean, by gate
     - -75 to +10 ps
     - -31 to +10 ps
   * - hold repair
     - stopped at 12,614 buffers, -54 ps left
     - 6,732 buffers (7.8% of cell area), +6.4 ps
   * - setup WNS after repair
     - +14.9 ps
     - +15.2 ps

The tree misses its targets. Insertion delay reaches 445 ps at a flop and 456 ps at an SRAM
clock pin (limit 350), skew is 117 ps (limit 80), port registers lie -19 to +81 ps from the mean
(limit 30) and 14 of 19 SRAM clock pins are outside the 20 to 40 ps lead. The four SRAMs at the
north-east corner are late by 48 to 93 ps: few flops lie near them, so the nearest nets of the
tree are far, and the BUFx8 behind a long wire arrives late.
