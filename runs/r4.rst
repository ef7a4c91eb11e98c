r4: second clock tree, through global routing
=============================================

Run r4 started from r3's placement (same netlist and outline) with a second tree. It reached
detailed routing, which was converging (25 violations after its fifth optimization pass) when
the machine that held the build was replaced. Its database and reports were lost with it, and
the figures below are the ones read off its logs while it ran. Run r5 repeats the flow from a
clean build with the same settings.

Changes from r3
---------------

* Leaf clusters driven by BUFx12f (``-sink_clustering_buffer``), and the trunk built without
  steering round the SRAMs (``-no_obstruction_aware``), in ``flow/cts.mk``.
* After the tree, the tree builder's root buffers (``clkbuf_regs_*``, which part the registers
  from the gates, and ``delaybuf_*``, which delay the faster of the two) are taken out, since
  the gates are balanced by hanging them on register-tree nodes (``flow/cts_post.tcl``).
* Each SRAM clock pin gets a BUFx12f beside it, whose input joins the free-tree node within
  130 um whose predicted arrival is nearest the registers' mean less 30 ps, with one correction
  pass on the measured error. r3 hung them on the net above the nearest leaf buffer, which left
  the four north-east SRAMs 48 to 93 ps late.

A study on r3's placement, with placement parasitics, predicted flops at 307 to 343 ps (mean
324 ps, 36 ps of skew), port registers -12 to +17 ps from the mean and SRAM clock pins -69 to
+13 ps from it, 14 of 19 within the 20 to 40 ps lead.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - hold buffers after the tree's repair
     - 6,732
     - 5,882
   * - setup / hold WNS after the tree (placement parasitics)
     - +15.2 / +6.4 ps
     - +1.8 / +3.9 ps
   * - global route overflow
     - 0, then the incremental route after repair stalled over 50 minutes and was stopped
     - 0, 23% of routing resources used, 47 minutes with repair
   * - setup WNS / TNS after global route
     - not reached
     - -282.3 ps / -1,042 ps, 17 endpoints
   * - hold WNS / TNS after global route (fast corner)
     - not reached
     - -21.4 ps / -245 ps
   * - antenna violations after global route
     - not reached
     - 0

All 17 setup misses at global route ended at ``u_pass_through.north_stage[*]/D`` and started at
``pass_in`` ports. Hold buffers stood between each port and its input buffer and had been
legalized far from the north strip, so the port net carried 52 fF and a 330 ps slew. The worst
hold miss was at ``u_lane0.g_orphan[4]`` write data (``wd_in[13]``), which repair left with
RSZ-0064.
