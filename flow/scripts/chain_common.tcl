# =============================================================================
# chain_common.tcl : pins, grid and plan of the repeater chains
# =============================================================================

# Sourced by eco_chains.tcl and eco_bypass.tcl (the ECO's fifth and sixth
# rounds). The plan itself is chain_plan.py's.

# A pin's place is the centre of its shapes (a partition's pins lie on its
# edge, far from the instance's centre).
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# -----------------------------------------------------------------------------
# Grid of free cells
# -----------------------------------------------------------------------------

# A cell of the grid is free where a row runs through its centre. The rows
# are already cut around the partitions and the memory. The result is the
# head of a request to chain_plan.py.
proc chain_grid {pitch step blocked} {
  set block $::block
  set dbu $::dbu
  set die [$block getDieArea]
  set grid_x0 [expr {[$die xMin] / double($dbu)}]
  set grid_y0 [expr {[$die yMin] / double($dbu)}]
  set grid_nx [expr {int(ceil(([$die xMax] - [$die xMin]) / double($dbu) / $pitch))}]
  set grid_ny [expr {int(ceil(([$die yMax] - [$die yMin]) / double($dbu) / $pitch))}]
  array set rows_at {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set j [expr {int(([$box yMin] / double($dbu) - $grid_y0) / $pitch - 0.5)}]} {$j <= $grid_ny} {incr j} {
      set y [expr {$grid_y0 + ($j + 0.5) * $pitch}]
      if {$y * $dbu < [$box yMin]} continue
      if {$y * $dbu >= [$box yMax]} break
      lappend rows_at($j) [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    }
  }
  set lines [list "grid $grid_x0 $grid_y0 $pitch $grid_nx $grid_ny"]
  set free_cells 0
  for {set j 0} {$j < $grid_ny} {incr j} {
    set bits [string repeat 0 $grid_nx]
    if {[info exists rows_at($j)]} {
      foreach {x0 x1} $rows_at($j) {
        set i0 [expr {max(0, int(ceil(($x0 - $grid_x0) / $pitch - 0.5)))}]
        set i1 [expr {min($grid_nx - 1, int(floor(($x1 - $grid_x0) / $pitch - 0.5)))}]
        if {$i1 < $i0} continue
        set bits [string replace $bits $i0 $i1 [string repeat 1 [expr {$i1 - $i0 + 1}]]]
      }
    }
    incr free_cells [regexp -all 1 $bits]
    lappend lines "row $j $bits"
  }
  puts [format "eco: chain grid %d x %d cells of %.1f um, %d free" $grid_nx $grid_ny $pitch $free_cells]
  lappend lines "step $step" "blocked $blocked"
  return $lines
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Runs chain_plan.py on the request lines and returns its answer, one list
# {ID LENGTH_UM MANHATTAN_UM SITES} for each connection, in their order.
proc chain_plan {name request_lines count} {
  set request  $::out/reports/${name}_request.txt
  set response $::out/reports/${name}_response.txt
  set channel [open $request w]
  puts $channel [join $request_lines \n]
  close $channel
  file delete $response
  exec python3 flow/scripts/chain_plan.py $request $response >@ stdout 2>@ stderr
  set channel [open $response]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {$count == 0} {
    set lines {}
  }
  if {[llength $lines] != $count} {
    error "eco: chain_plan.py answered [llength $lines] of $count connections"
  }
  set result {}
  foreach line $lines {
    set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
    if {[lindex $fields 0] ne "chain" || [llength $fields] < 4 || [llength $fields] % 2 != 0} {
      error "eco: unparsed line of chain_plan.py: $line"
    }
    lappend result [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] [lrange $fields 4 end]]
  }
  return $result
}
