# =============================================================================
# eco_route.tcl : detailed route of an ECO round, run again
# =============================================================================

set ::clock_tree_built 1
set input_db $::env(ECO_UNROUTED_DB)
source flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells around the pins without access
# Every net of the named cells, and of every cell within 1.5 um of them,
# loses its wires, as the first session did for the changed cells.
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set ::touched([$net getName]) $net
    }
  }
}

array set touched {}
set halo [expr {round(1.5 * $dbu)}]
set handle [open $::env(ECO_RETRY_PINS)]
set pins [lsort -unique [split [string trim [read $handle]] "\n"]]
close $handle
foreach pin $pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_route: no cell for pin $pin"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] >= $x0 && [$near xMin] <= $x1 && [$near yMax] >= $y0 && [$near yMin] <= $y1} {
      touch_nets $other
    }
  }
}
foreach {name net} [array get touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_route: [llength $pins] pins, [array size touched] nets lose their wires"

# Guides
# A net without wires must have guides from the first session's global
# route, or the router leaves it open.
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco_route: $unguided nets have neither wires nor guides"
}

# Routing
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
file delete $out/reports/eco_drc.rpt
if {[catch {detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1} error]} {
  puts "eco_route: detailed route stopped ($error)"
  exit 3
}
file delete $::env(ECO_UNROUTED_DB)
if {[file exists $out/reports/eco_drc.rpt]} {
  file copy -force $out/reports/eco_drc.rpt [file rootname $::env(ECO_OUTPUT_DB)]_drc.rpt
} else {
  close [open [file rootname $::env(ECO_OUTPUT_DB)]_drc.rpt w]
}
report_design_area
write_db $::env(ECO_OUTPUT_DB)
