# =============================================================================
# route.tcl : fill and detailed route
# =============================================================================

set ::clock_tree_built 1
set input_db $::env(OUT)/7_1_global.odb
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]

# The layers of the global route hold for the detailed router.
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fill goes in ahead of the detailed route, so that the router sees it.
filler_placement $::env(FILL_CELL_LIST)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Global route again with CUGR
# -----------------------------------------------------------------------------

# Repair after CUGR's global route left its guides out of date, so the guides
# are made again here.
if {"-use_cugr" in [env_list GLOBAL_ROUTE_ARGS]} {
  foreach adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment {*}[split $adjustment :]
  }
  pin_access
  global_route {*}[env_list GLOBAL_ROUTE_ARGS] -congestion_iterations 30 -allow_congestion -verbose
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
write_db $out/7_route.odb
