# =============================================================================
# global_route.tcl : global route and repair on its parasitics
# =============================================================================

set ::clock_tree_built 1
set input_db $::env(OUT)/6_cts.odb
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]

# Synthesis must not map scan flops, but once the chains are in, repair may
# size them and change their flavor. A port register's clock-to-output was
# 106 ps of the 155 ps that a partition leaves inside.
unset_dont_use [get_lib_cells */SDFH*]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set top_layer $::env(TOP_ROUTING_LAYER)
foreach adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment {*}[split $adjustment :]
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
pin_access
global_route {*}[env_list GLOBAL_ROUTE_ARGS] -congestion_iterations 30 -verbose \
  -congestion_report_file $out/reports/route_congestion.rpt

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# Extracted wires read slower than the global route's estimate: the first
# routed lane had 88 pins over the slew limit, so repair keeps a margin.
# CUGR's routes cannot be updated incrementally (detailed placement crashed
# in the router's callbacks, top run 31), and repair on them stopped with
# RSZ-0074 where a net was left short of a pin (top runs 25 and 31). With
# CUGR, repair therefore works on placement parasitics with the clock tree
# stage's wire layers, and the route stage runs the whole global route again
# in a session of its own (a second one in this session counted every net
# twice: 94,807 overflow).
set cugr [expr {"-use_cugr" in [env_list GLOBAL_ROUTE_ARGS]}]
set parasitics [expr {$cugr ? "-placement" : "-global_routing"}]
if {$cugr} {
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
}

proc legalize_and_reroute {} {
  if {$::cugr} {
    detailed_placement -max_displacement {2000 600}
    return
  }
  global_route -start_incremental
  detailed_placement -max_displacement {2000 600}
  global_route -end_incremental
}

estimate_parasitics $parasitics
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
legalize_and_reroute

estimate_parasitics $parasitics
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer -repair_tns $::env(REPAIR_TNS_PCT) -verbose
repair_hold
legalize_and_reroute

estimate_parasitics $parasitics
report_corner_slacks global
write_db $out/7_1_global.odb
