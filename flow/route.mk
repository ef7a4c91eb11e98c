# Duffel-MLAG routing and final settings

# Global and detailed routing
# Clock nets route on M5 to M7.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl

# Final report and GDS
export PRE_FINAL_REPORT_TCL = flow/final_pre.tcl
