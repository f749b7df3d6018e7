# =============================================================================
# clock_plan.tcl : core-clock trunk, zone taps and branch balancing
# =============================================================================

# The tree builder alone spans one tree over the whole die, which put the
# top's registers at 760 ps, so the trunk down to the zone taps is laid here.

set plan_db     [ord::get_db]
set plan_block  [ord::get_db_block]
set plan_dbu    [$plan_block getDbUnitsPerMicron]
set plan_buffer [$plan_db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set plan_delay  [$plan_db findMaster $::env(CLOCK_DELAY_CELL)]
set plan_step   $::env(CLOCK_TRUNK_STEP)

proc plan_inst {master name x y} {
  set inst [odb::dbInst_create $::plan_block $master $name]
  $inst setLocation [expr {round($x * $::plan_dbu)}] [expr {round($y * $::plan_dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net must not share its driver's name: the SPEF reader then takes the
# net's nodes for pins of that instance and drops the net's parasitics (the
# trunk to u_lane0 read 97 ps instead of about 250 ps on run 31).
proc plan_net {name} {
  set net [odb::dbNet_create $::plan_block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc plan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Buffers along a Manhattan path (x first on each leg), the first at its
# start and then one every CLOCK_TRUNK_STEP um, and with closed set also one
# at its end. Returns the last buffer's net.
proc plan_chain {name net points {closed 0}} {
  set positions [list [lindex $points 0]]
  set since 0.0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    foreach leg [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]] {
      lassign $leg ax ay bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$length == 0} continue
      set along [expr {$::plan_step - $since}]
      while {$along < $length} {
        set fraction [expr {$along / $length}]
        lappend positions [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
        set along [expr {$along + $::plan_step}]
      }
      set since [expr {$length - ($along - $::plan_step)}]
    }
    set previous $point
  }
  if {$closed && $since > 10.0} {
    lappend positions [lindex $points end]
  }
  set index 0
  foreach position $positions {
    lassign $position x y
    set inst [plan_inst $::plan_buffer clkplan_${name}_$index $x $y]
    set out  [plan_net clkplan_${name}_$index]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set net $out
    incr index
  }
  return $net
}

# Delay cells in series in front of one clock input pin, all at one spot.
proc plan_pad {name iterm count x y} {
  if {$count <= 0} return
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set inst [plan_inst $::plan_delay clkpad_${name}_$index $x $y]
    set out  [plan_net clkpad_${name}_$index]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set net $out
  }
  $iterm connect $net
}

# A waypoint is x,y in um or by the name of a floorplan line: centre (the
# core_clk pin), west and east (the vertical channels), channel (the
# horizontal channel), west_margin and east_margin, lower and upper (the
# middle of each partition row).
proc plan_point {text} {
  return [lmap value [split $text ,] {
    expr {[dict exists $::plan_lines $value] ? [dict get $::plan_lines $value] : $value}
  }]
}

proc plan_box {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::plan_dbu)}}
}

proc plan_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::plan_dbu}] [expr {double($y) / $::plan_dbu}]]
}

# Register clock pins below a net, through buffers, inverters and clock gates.
proc plan_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pins [concat $pins [plan_registers [$output getNet]]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [[$iterm getInst] getName]/CLK
    }
  }
  return $pins
}

proc plan_mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set pin  [get_pins $name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
    incr count
  }
  if {$count == 0} {
    error "clock_plan: no timed register among [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# -----------------------------------------------------------------------------
# Root buffer, hub and root gates
# -----------------------------------------------------------------------------

# Floorplan lines
set die        [$plan_block getDieArea]
set lane_boxes {}
foreach inst [$plan_block getInsts] {
  switch [[$inst getMaster] getName] {
    zsc_lane { lappend lane_boxes [plan_box $inst] }
    zsc_eq   { set eq_box [plan_box $inst] }
  }
}
lassign $eq_box eq_x0 eq_y0 eq_x1 eq_y1
set west_edge inf
set east_edge -inf
set lower_top -inf
set lower_bottom inf
set upper_top -inf
foreach box $lane_boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $eq_x0} { set west_x1 $x1; set west_edge [expr {min($west_edge, $x0)}] }
  if {$x0 >= $eq_x1} { set east_x0 $x0; set east_edge [expr {max($east_edge, $x1)}] }
  if {$y1 <= $eq_y0} { set lower_top $y1; set lower_bottom [expr {min($lower_bottom, $y0)}] }
  set upper_top [expr {max($upper_top, $y1)}]
}
set root_pin  [[[$plan_block findBTerm core_clk] getBBox] xMin]
set plan_lines [dict create \
  centre      [expr {double($root_pin) / $plan_dbu}] \
  west        [expr {($west_x1 + $eq_x0) / 2}] \
  east        [expr {($eq_x1 + $east_x0) / 2}] \
  channel     [expr {($lower_top + $eq_y0) / 2}] \
  west_margin [expr {$west_edge / 2}] \
  east_margin [expr {($east_edge + [$die xMax] / double($plan_dbu)) / 2}] \
  lower       [expr {($lower_bottom + $lower_top) / 2}] \
  upper       [expr {($eq_y0 + $upper_top) / 2}]]

set root_net  [$plan_block findNet core_clk]
set hub       [plan_point $::env(CLOCK_HUB)]
set root_xy   [list [dict get $plan_lines centre] 2.0]

# Every sink of core_clk other than the root gates moves to a net of its own,
# and the root buffer drives the gates and that net's chain from the hub.
set root_gates {}
set ungated    {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {^u_gate_[a-z0-9]+\.u_icg$} [$inst getName]]} {
    lappend root_gates $inst
  } else {
    lappend ungated $iterm
  }
}
foreach iterm $ungated {
  $iterm disconnect
}
set hub_net [plan_chain root [$plan_block findNet core_clk] [list $root_xy $hub]]
foreach inst $root_gates {
  $inst swapMaster [$plan_db findMaster $::env(CLOCK_ROOT_GATE)]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $hub_net
  lassign $hub x y
  $inst setLocation [expr {round($x * $plan_dbu)}] [expr {round($y * $plan_dbu)}]
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

# Each route names a root-gate net or a zone and the waypoints from the hub.
# A partition's chain ends at its clock pin. A zone's chain ends at a
# junction that drives one tap for each half of the zone, at the centroid of
# that half's clock pins.
set branches {}
set tap_nets {}
set ungated_tap ""
foreach route $::env(CLOCK_ROUTES) {
  set fields [split $route :]
  set name   [lindex $fields 0]
  set points [list $hub]
  foreach text [lrange $fields 1 end] {
    lappend points [plan_point $text]
  }

  if {[string match *_clk $name]} {
    set net [$plan_block findNet $name]
    set partition ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set partition $iterm
      }
    }
    if {$partition eq ""} {
      error "clock_plan: $name drives no partition"
    }
    $partition disconnect
    lappend points [plan_location $partition]
    set end [plan_chain [regsub {_clk$} $name {}] $net $points]
    $partition connect $end
    set master [[[$partition getInst] getMaster] getName]

    # Delay goes in ahead of the chain's last buffer, which keeps driving the
    # pin: a delay cell at the pin itself took 47 ps where 25 were planned.
    set last [[plan_driver $end] findITerm A]
    lappend branches [list $name partition $partition $::env(CLOCK_INSERTION_[string toupper $master]) $last]
    continue
  }

  # Zone sinks: top_clk's by their x range, or core_clk's ungated sinks.
  if {$name eq "ungated"} {
    set sinks $ungated
    set source $hub_net
  } else {
    set source [$plan_block findNet top_clk]
    set sinks {}
    lassign [split $::env(CLOCK_ZONE_[string toupper $name]) ,] low high
    foreach iterm [$source getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match clkplan_* [[$iterm getInst] getName]]} continue
      lassign [plan_location $iterm] x y
      if {$x >= $low && $x < $high} {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] == 0} {
    error "clock_plan: zone $name has no sinks"
  }
  set junction [plan_chain $name $source $points 1]

  # Halves split at the horizontal channel, unless the zone is short. The
  # tree builder does not balance a clock gate's subtree against registers on
  # the same net when it is given a list of nets (270 ps apart in the top
  # region), so each half has one tap for its gates and one for its
  # registers, and the balancing below delays the earlier of the two.
  set split_y [lindex [plan_point $::env(CLOCK_SPLIT_Y)] 0]
  set halves [dict create]
  foreach iterm $sinks {
    lassign [plan_location $iterm] x y
    set half [expr {($name eq "ungated" || $name eq "centre") ? "all" : ($y >= $split_y ? "north" : "south")}]
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
    dict lappend halves ${half}_$kind $iterm
  }
  dict for {half members} $halves {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [plan_location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set tap   [plan_inst $plan_buffer clkplan_${name}_${half}_tap [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set net   [plan_net clkplan_${name}_${half}_tap]
    [$tap findITerm A] connect $junction
    [$tap findITerm Y] connect $net
    foreach iterm $members {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend tap_nets [$net getName]
    lappend branches [list ${name}_$half zone [$tap findITerm A] $net]
    if {$name eq "ungated" && [string match *_registers $half]} {
      set ungated_tap [$net getName]
    }
    puts [format "clock_plan: %s %s tap with %d sinks at (%.1f, %.1f)" $name $half $count \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# The memories that cts.tcl took off core_clk hang on the ungated tap's tree.
if {[info exists macro_clocks] && $ungated_tap ne ""} {
  set moved {}
  foreach entry $macro_clocks {
    lassign $entry iterm net_name
    if {$net_name eq "core_clk"} {
      set net_name $ungated_tap
    }
    lappend moved [list $iterm $net_name]
  }
  set macro_clocks $moved
}

# Trees grow below the taps, below every clock gate under them and on
# fabric_clk. Chains and root gates are left as laid.
set plan_clock_nets $tap_nets
foreach net [$plan_block getNets] {
  set driver [plan_driver $net]
  if {$driver eq "NULL"} continue
  if {![string match ICG* [[$driver getMaster] getName]]} continue
  if {[regexp {^u_gate_[a-z0-9]+\.u_icg$} [$driver getName]]} continue
  lappend plan_clock_nets [$net getName]
}
lappend plan_clock_nets fabric_clk
puts "clock_plan: trees on [llength $plan_clock_nets] nets"

# -----------------------------------------------------------------------------
# Cloned gates, after the trees are built
# -----------------------------------------------------------------------------

# The tree builder clones a clock gate whose registers lie far apart, but
# with a list of nets it grows no tree below the clone, which then drove 109
# registers itself (532 ps), and a second call in the same session stops
# (CTS-0065). Each such net gets one level of buffers instead, one for every
# twelve registers taken in order of x.
proc plan_split_clones {} {
  set master [$::plan_db findMaster [lindex $::env(CTS_BUFFERS) end]]
  foreach net [$::plan_block getNets] {
    if {![string match clonenet_* [$net getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[plan_location $iterm]]
      }
    }
    if {[llength $sinks] <= 12} continue
    set sinks [lsort -real -index 1 $sinks]
    set name  [regsub -all {[/.]} [$net getName] _]
    for {set first 0} {$first < [llength $sinks]} {incr first 12} {
      set group [lrange $sinks $first [expr {$first + 11}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set count  [llength $group]
      set buffer [plan_inst $master clkplan_${name}_$first [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      set leaf   [plan_net clkplan_${name}_$first]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $leaf
      }
    }
    puts "clock_plan: [$net getName] split into [expr {([llength $sinks] + 11) / 12}] leaves"
  }
}

# -----------------------------------------------------------------------------
# Balancing, after the trees are built
# -----------------------------------------------------------------------------

# The latest branch sets the target. A partition counts its pin arrival and
# the mean arrival at its registers behind the pin (CLOCK_INSERTION_*), a zone
# the mean arrival at its registers. The others get delay cells in front of
# their end, sized from the delay that the previous pass measured.
proc plan_balance {branches passes} {
  set estimate $::env(CLOCK_DELAY_PS)
  set added [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set arrivals [dict create]
    foreach branch $branches {
      lassign $branch name kind iterm extra
      if {$kind eq "partition"} {
        set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
          error "clock_plan: no arrival at [get_full_name $pin]"
        }
        dict set arrivals $name [expr {[sta::time_sta_ui [$path arrival]] + $extra}]
      } else {
        dict set arrivals $name [plan_mean_arrival [plan_registers $extra]]
      }
    }
    if {$pass == 0} {
      set target 0.0
      dict for {name arrival} $arrivals {
        set target [expr {max($target, $arrival)}]
      }
    }
    foreach branch $branches {
      lassign $branch name kind iterm extra pad_at
      if {$pad_at eq ""} {
        set pad_at $iterm
      }
      set arrival [dict get $arrivals $name]
      puts [format "clock_plan: pass %d %-16s %6.1f ps, %5.1f before %.1f" $pass $name \
        $arrival [expr {$target - $arrival}] $target]
      if {$pass == $passes - 1} continue
      set step $estimate
      if {[dict exists $added $name]} {
        lassign [dict get $added $name] before count
        set measured [expr {($arrival - $before) / $count}]
        if {$measured > 2.0} {
          set step $measured
        }
      }
      set count [expr {int(floor(($target - $arrival) / $step))}]
      if {$count <= 0} continue
      lassign [plan_location $pad_at] x y
      plan_pad ${name}_$pass $pad_at $count $x $y
      dict set added $name [list $arrival $count]
    }
  }
}
