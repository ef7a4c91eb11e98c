# Clock-tree hooks again on the saved tree, without building it anew
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_0_tree.odb 3_place.sdc
set ::env(DUFFEL_FROM_TREE) 1
if {[info exists ::env(DUFFEL_NO_REPAIR)]} { set ::duffel_no_repair 1 }
source $::env(DUFFEL_FLOW)/cts_post.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
