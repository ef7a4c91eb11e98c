p4: scan enable in the flow constraints
=======================================

A trial global route of p3 showed the scan enable as one net of 6,933 pins::

   [WARNING GRT-0281] Net scan_en has a large fanout of 6933 terminals.

The flow read the function-mode SDC, which holds ``scan_en`` at 0, so repair left the constant
net alone and no stage would have timed or hold-repaired the shift paths. The flow now reads
``flow/flow.sdc``, which sources the function-mode SDC and frees ``scan_en`` again. With its
424 ps input delay at the functional period, every SE pin then failed setup::

   u_pass_through.pass_out[245]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  857.7 1021.7 -164.0 (VIOLATED)

``scan_en`` changes only between shift and capture, so the flow SDC gives its paths six cycles
(5.66 ns), a little inside the 6 ns that the shift mode leaves after its 4 ns input delay. The
sign-off SDCs are unchanged.

.. list-table::
   :header-rows: 1

   * - Flow SDC
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - function mode, ``scan_en`` held at 0 (p3)
     - -37.2
     - -94.9
     - 27,533
   * - ``scan_en`` free at the functional period
     - -164.0
     - -140,083.5
     - 27,670
   * - ``scan_en`` free over six cycles
     - +43.1
     - 0.0
     - 27,717

The trial global route of p3 had no overflow, with 19% of the M2 to M7 capacity used and the
stacks of the power grid taking 3 to 7% of the tracks beyond the router's stock 25% derating.
The other differences between the runs come from placement noise, since the logic is the same.
