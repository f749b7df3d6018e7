# =============================================================================
# report.tcl : placed utilization, timing and congestion
# =============================================================================

set input_db $::env(OUT)/placed.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Cells and utilization
# -----------------------------------------------------------------------------

set cells       0
set slvt        0
set cell_area   0.0
set tap_area    0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# -----------------------------------------------------------------------------
# Timing at SS
# -----------------------------------------------------------------------------

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $out/reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt

# Named register-to-register paths, given as name:from_pattern:to_pattern
set named {}
foreach entry [env_list PATH_CHECKS] {
  lassign [split $entry :] name from_pattern to_pattern
  set from {}
  set to   {}
  foreach cell [all_registers -cells] {
    set full [get_full_name $cell]
    if {[string match $from_pattern $full]} { lappend from $cell }
    if {[string match $to_pattern $full]} { lappend to $cell }
  }
  if {$from eq "" || $to eq ""} {
    puts "report: path $name matches no register"
    continue
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  set slack [get_property [lindex $paths 0] slack]
  set ends {}
  foreach point {startpoint endpoint} {
    set pin [get_property [lindex $paths 0] $point]
    lappend ends [[sta::sta_to_db_pin $pin] getInst]
  }
  lassign $ends start end
  set centers {}
  foreach inst [list $start $end] {
    set box [$inst getBBox]
    lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  lassign $centers start_x start_y end_x end_y
  set distance [expr {(abs($start_x - $end_x) + abs($start_y - $end_y)) / $dbu}]
  lappend named [list $name $slack $distance]
  report_checks -from $from -to $to -path_delay max -fields {slew cap fanout} -digits 1 \
    > $out/reports/path_$name.txt
}

# -----------------------------------------------------------------------------
# Congestion by global route
# -----------------------------------------------------------------------------

# Each extra iteration on an overflowing top takes most of a minute, so the
# number is set by level.
foreach adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment {*}[split $adjustment :]
}
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
global_route {*}[env_list GLOBAL_ROUTE_ARGS] -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) -verbose \
  -congestion_report_file $out/reports/congestion.rpt
write_guides $out/reports/global.guide
set overflow_cells 0
set marker_category [$block findMarkerCategory "Global route"]
if {$marker_category ne "NULL"} {
  set overflow_cells [$marker_category getMarkerCount]
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set summary [open $out/reports/summary.txt w]
puts $summary [format "%-28s %s"   level            $::env(DESIGN_NAME)]
puts $summary [format "%-28s %s"   arrangement      [env_list BANK_ARRANGEMENT]]
puts $summary [format "%-28s %d"   placed_cells     $cells]
puts $summary [format "%-28s %.1f" slvt_pct         [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-28s %.1f" cell_area_um2    $cell_area]
puts $summary [format "%-28s %.1f" macro_area_um2   $macro_area]
puts $summary [format "%-28s %.1f" core_area_um2    $core_area]
puts $summary [format "%-28s %.1f" utilization_pct  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %.1f" wns_ss_ps        $wns]
puts $summary [format "%-28s %.1f" tns_ss_ps        $tns]
foreach item $named {
  lassign $item name slack distance
  puts $summary [format "%-28s %.1f" slack_${name}_ps $slack]
  puts $summary [format "%-28s %.1f" distance_${name}_um $distance]
}
puts $summary [format "%-28s %d"   grt_overflow_markers $overflow_cells]
close $summary
report_design_area
write_def $out/placed.def
