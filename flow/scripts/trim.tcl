# =============================================================================
# trim.tcl : threshold-voltage swaps on the routed database
# =============================================================================

# The R, L and SL flavors of a cell share its footprint and pins, so a swap
# needs no placement and no routing. Setup misses left after the last ECO
# round take the next faster flavor of cells on their paths, where the
# cell's output keeps TRIM_HOLD_GUARD_PS of hold slack at every corner.
set ::clock_tree_built 1
set input_db $::env(TRIM_INPUT)
source flow/scripts/load.tcl
set output_db [expr {[info exists ::env(TRIM_OUTPUT)] ? $::env(TRIM_OUTPUT) : "$out/8_trim.odb"}]
set trim_name [regsub {^8_} [file rootname [file tail $output_db]] {}]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

source flow/scripts/extract.tcl
read_routed_parasitics $input_db $trim_name
report_corner_slacks routed

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

# The next flavor of a cell along the given order of flavors, where the
# libraries hold it.
proc flavor_twin {master order} {
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin]} {
      if {[get_lib_cells -quiet */$twin] ne ""} {
        return $twin
      }
      return {}
    }
  }
  return {}
}

proc faster_twin {master} {
  flavor_twin $master {R L SL}
}

set target $::env(TRIM_SETUP_TARGET_PS)
set guard  $::env(TRIM_HOLD_GUARD_PS)
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set swapped {}

# Each pass swaps every data cell whose output is on a path under the
# target, and every register whose D pin is, where the hold guard holds,
# and times the design again.
for {set pass 1} {$pass <= 6} {incr pass} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $target} break
  set chosen {}
  foreach cell [get_cells *] {
    set twin [faster_twin [get_property $cell ref_name]]
    if {$twin eq ""} continue
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    if {$output eq ""} continue
    set net [[sta::sta_to_db_pin $output] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[get_property $output slack_min] <= $guard} continue

    # A register that misses setup at its D pin takes a flavor with a
    # shorter setup time, when D keeps the hold guard too.
    set data [get_pins -quiet -of_objects $cell -filter "name == D"]
    if {$data ne "" && [get_property $data slack_max] < $target && [get_property $data slack_min] > $guard} {
      lappend chosen $cell $twin
      continue
    }
    if {[get_property $output slack_max] >= $target} continue
    lappend chosen $cell $twin
  }
  if {$chosen eq ""} break
  foreach {cell twin} $chosen {
    lappend swapped [list [get_full_name $cell] [get_property $cell ref_name] $twin $cell]
    replace_cell $cell $twin
  }
  puts "trim: pass $pass, [expr {[llength $chosen] / 2}] cells swapped"
}

# -----------------------------------------------------------------------------
# Hold swaps
# -----------------------------------------------------------------------------

# With TRIM_HOLD_TARGET_PS set, each path under that hold slack takes the
# next slower flavor of one cell, the one with the most setup slack above
# TRIM_SETUP_GUARD_PS, and the design is timed again. zsc_eq's output
# registers stand up to 21 ps ahead of the mean arrival, and 118 outputs
# missed hold at FF by up to 3.4 ps with over 50 ps of setup slack at SS
# (run 34), where a hold buffer would need a new route. Slowing every cell
# under the target at once cost 21 ps of setup at SS.
proc slower_twin {master} {
  flavor_twin $master {SL L R}
}

proc setup_room {cell} {
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set room [get_property $output slack_max]
  set data [get_pins -quiet -of_objects $cell -filter "name == D"]
  if {$data ne ""} {
    set room [expr {min($room, [get_property $data slack_max])}]
  }
  return $room
}

set hold_target [env_list TRIM_HOLD_TARGET_PS]
set slowed 0
if {$hold_target ne ""} {
  set setup_guard $::env(TRIM_SETUP_GUARD_PS)
  for {set pass 1} {$pass <= 8} {incr pass} {
    # The path points are read before any slack, because a slack query
    # frees the paths that find_timing_paths returned.
    set paths {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $hold_target] {
      set outputs {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
      lappend paths [lreverse $outputs]
    }
    if {$paths eq ""} break
    set chosen [dict create]
    foreach outputs $paths {
      set best ""
      set best_room $setup_guard
      foreach pin $outputs {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        if {[dict exists $chosen $cell]} {
          set best ""
          break
        }
        if {[slower_twin [get_property $cell ref_name]] eq ""} continue
        set room [setup_room $cell]
        if {$room > $best_room} {
          set best $cell
          set best_room $room
        }
      }
      if {$best ne ""} {
        dict set chosen $best [slower_twin [get_property $best ref_name]]
      }
    }
    if {[dict size $chosen] == 0} break
    dict for {cell twin} $chosen {
      lappend swapped [list [get_full_name $cell] [get_property $cell ref_name] $twin $cell]
      replace_cell $cell $twin
    }
    incr slowed [dict size $chosen]
    puts "trim: hold pass $pass, [llength $paths] paths under $hold_target ps, [dict size $chosen] cells swapped"
  }
}

# If the worst hold slack ends below zero and below its starting figure,
# every swap is taken back and the stage stops.
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_after < min(0.0, $hold_before)} {
  foreach entry [lreverse $swapped] {
    lassign $entry name old twin cell
    replace_cell $cell $old
  }
  error "trim: hold went from $hold_before to $hold_after ps, every swap taken back"
}

set report [open $out/reports/${trim_name}_swaps.txt w]
foreach entry $swapped {
  puts $report [join [lrange $entry 0 2] "  "]
}
close $report
puts "trim: [expr {[llength $swapped] - $slowed}] cells swapped to a faster flavor, $slowed to a slower one"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

report_corner_slacks trimmed
write_db $output_db
