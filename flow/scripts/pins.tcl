# =============================================================================
# pins.tcl : ordered pin placement along die edges
# =============================================================================

# Orders ports by the first PIN_RULES entry that matches their bus, rule by
# rule and bit by bit, and returns {edge {bits}}. A rule with a third field
# of "halves" interleaves the bus's two halves (0, N/2, 1, N/2 + 1 and so
# on), because a port stage moves a beat as two half words and so joins bit
# k with bit k + N/2.
proc pins_by_edge {block rules} {
  set buses {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)} [$bterm getName] -> bus
    dict lappend buses $bus [$bterm getName]
  }
  set edges {}
  foreach rule $rules {
    lassign [split $rule :] pattern edge order
    foreach bus [lsort -dictionary [dict keys $buses]] {
      if {![string match $pattern $bus]} continue
      set bits [lsort -dictionary [dict get $buses $bus]]
      if {$order eq "halves"} {
        set half [expr {[llength $bits] / 2}]
        if {$half == 0 || 2 * $half != [llength $bits]} {
          error "pins: $bus has no two equal halves"
        }
        set bits [concat {*}[lmap low [lrange $bits 0 [expr {$half - 1}]] high [lrange $bits $half end] {
          list $low $high
        }]]
      } elseif {$order ne ""} {
        error "pins: unknown order $order in $rule"
      }
      dict lappend edges $edge {*}$bits
      dict unset buses $bus
    }
  }
  if {[dict size $buses] > 0} {
    error "pins: no rule for [dict keys $buses]"
  }
  return $edges
}

# Spreads the pins evenly from start to end (um along the edge, west to east
# or south to north), alternating between the given layers, each pin on a
# track of its own layer.
proc place_edge_pins {block edge pins layers start end} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set x1   [expr {[$die xMax] / double($dbu)}]
  set y1   [expr {[$die yMax] / double($dbu)}]
  set vertical_edge [expr {$edge in {east west}}]

  set count [llength $pins]
  if {$count == 0} return
  set pitch [expr {($end - $start) / double($count)}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$vertical_edge} {
      lassign [$grid getGridPatternY 0] origin lines step
    } else {
      lassign [$grid getGridPatternX 0] origin lines step
    }
    set origin [expr {$origin / double($dbu)}]
    set step   [expr {$step / double($dbu)}]
    set along  [expr {$start + ($index + 0.5) * $pitch}]
    set along  [expr {$origin + round(($along - $origin) / $step) * $step}]
    set width  [expr {[$tech_layer getWidth] / double($dbu)}]
    switch $edge {
      west  { set location [list 0 $along];   set size [list 0.192 $width] }
      east  { set location [list $x1 $along]; set size [list 0.192 $width] }
      south { set location [list $along 0];   set size [list $width 0.192] }
      north { set location [list $along $y1]; set size [list $width 0.192] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
