# =============================================================================
# fences.tcl : port stages moved into the margins beside their pins
# =============================================================================

# The port budgets leave about 400 ps inside, so each port stage is moved
# into the margin beside its pins after global placement. FENCES holds
# name:box:pattern, where the pattern is a regular expression on instance
# names. These are not placement regions: the global placer diverges on them
# (GPL-0304, 14,256 um2 of fixed area counted in a 2,618 um2 margin that
# holds only taps), and the detailed placer then found no site for the
# 3,654 other cells that global placement had left in the margins.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

# Partition edges
set lane_x1 inf
set lane_x2 -inf
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    zsc_lane {
      lassign [box_um $inst] x0 y0 x1 y1
      set lane_x1 [expr {min($lane_x1, $x0)}]
      set lane_x2 [expr {max($lane_x2, $x1)}]
      lappend lane_tops $y1
    }
    zsc_eq {
      lassign [box_um $inst] eq_x0 eq_y0 eq_x1 eq_y1
    }
  }
}

# The west margin is shared at the middle of the horizontal channel, sout_
# below and sin_ above.
set row_middle [expr {([tcl::mathfunc::min {*}$lane_tops] + $eq_y0) / 2}]

# Rows bound the fences, since the core area reads as the die here.
set core_x0 inf
set core_y0 inf
set core_x1 -inf
set core_y1 -inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [$box xMin] / double($dbu))}]
  set core_y0 [expr {min($core_y0, [$box yMin] / double($dbu))}]
  set core_x1 [expr {max($core_x1, [$box xMax] / double($dbu))}]
  set core_y1 [expr {max($core_y1, [$box yMax] / double($dbu))}]
}
set die_middle [expr {([[$block getDieArea] yMax] / double($dbu)) / 2}]

set boxes [dict create \
  west_north [list $core_x0 $row_middle [expr {$lane_x1 - 1}] $core_y1] \
  west_south [list $core_x0 $core_y0 [expr {$lane_x1 - 1}] $row_middle] \
  east_south [list [expr {$lane_x2 + 1}] $core_y0 $core_x1 $die_middle] \
  east_north [list [expr {$lane_x2 + 1}] $die_middle $core_x1 $core_y1] \
  north      [list $eq_x0 [expr {$eq_y1 + 1}] $eq_x1 $core_y1]]

# Moves
proc place_in_box {inst x y box} {
  lassign $box x0 y0 x1 y1
  set master [$inst getMaster]
  $inst setLocation [expr {min(max($x, $x0), $x1 - [$master getWidth])}] \
    [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
}

set report [open $out/reports/fences.txt w]
set moved  {}
foreach fence $::env(FENCES) {
  lassign [split $fence :] name box_name pattern
  lassign [dict get $boxes $box_name] x0 y0 x1 y1
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      lappend members $inst
      place_in_box $inst {*}[$inst getLocation] $box
    }
  }
  if {$members eq ""} {
    error "fences: $name matches no instance"
  }
  lappend moved [list $box $members]
  puts $report [format "%-10s %-10s %6d cells  %7.1f %7.1f %7.1f %7.1f" $name $box_name [llength $members] $x0 $y0 $x1 $y1]
}
close $report

# The moves keep each cell's height from global placement, so a stage's
# muxes could end up 100 um from the registers that they feed. Each moved
# cell is pulled a few times to the mean of its pins' other ends (pins and
# cells alike, high-fanout nets aside), staying inside its box.
proc net_ends {inst} {
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set terms [$net getITerms]
    if {[llength $terms] > 16} continue
    foreach other $terms {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend ends [$cell getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ends [list [$box xCenter] [$box yCenter]]
    }
  }
  return $ends
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach entry $moved {
    lassign $entry box members
    foreach inst $members {
      set ends [net_ends $inst]
      if {$ends eq ""} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach end $ends {
        lassign $end x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      place_in_box $inst [expr {round($sum_x / [llength $ends])}] [expr {round($sum_y / [llength $ends])}] $box
    }
  }
}
