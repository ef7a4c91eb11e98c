# Duffel-MLAG clock tree settings

# Clock tree
# One tree from clk for every flop and clock gate; the SRAM clock pins are taken off before it
# and hang on it after (cts_pre.tcl, cts_post.tcl). LVT buffers, root buffers of double-width
# wiring on the upper half of the tree.
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export DUFFEL_FLOW = flow
export DUFFEL_SDC = flow/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -apply_ndr half -sink_clustering_size 30 -sink_clustering_max_diameter 40

# Repair at both corners, with 10 ps of hold margin
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
