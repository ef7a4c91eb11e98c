# Duffel-MLAG clock tree settings

# Clock tree
# One tree from clk for every flop and clock gate; the SRAM clock pins are taken off before it
# and hang on it after (cts_pre.tcl, cts_post.tcl). SLVT buffers, root buffers of double-width
# wiring on the upper half of the tree. The tree is 9 buffers deep from the clock pin to a
# register, and in SLVT it comes about 45 ps earlier than in LVT at the slow corner, which keeps
# insertion delay within 320 ps. Leaf clusters are driven by BUFx12f, which keeps a leaf
# of 30 registers within one buffer stage; the obstruction-aware mode steers the trunk round the
# SRAMs, a detour in insertion delay, so the tree goes over them (clock wires route on M5 and
# above, which the macros leave free) and the placer legalizes any buffer that lands on one.
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export DUFFEL_FLOW = flow
export DUFFEL_SDC = flow/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr half -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_SL -no_obstruction_aware

# Repair at both corners, with 10 ps of hold margin
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
