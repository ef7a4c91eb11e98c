p2: pins and supplies of new cells
==================================

Pin placement first kept the 576 pass-through pins of each edge as one ordered group. Both groups
fell back out of their 60 um span, because the clock and scan pins break the run of free slots::

   [INFO PPL-0100] Group of size 576 placed during fallback mode.
   [ERROR PPL-0107] Invalid pin placement.

The buses now have only their span. The placer puts each bit where its register is, so the bits
no longer line up above each other, which nothing needs.

The placed design then failed the flow checks with 67 failures, all of one kind::

   FAIL: wire13180/VSS is on no GROUND net

The port buffers, repair buffers and scan buffers that placement adds are connected to the
supplies only in the stock flow's final report. A ``global_connect`` after detailed placement
fixed it, and both modes' checks passed.

The worst setup path ran from the update queue head register to the write data of orphan
bank 1 of lane 0 (-24.1 ps). In the placeholder top that register fans out to all 16 banks,
so the path says nothing about the real sequencer.
