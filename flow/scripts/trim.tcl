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
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

source flow/scripts/extract.tcl
read_routed_parasitics $input_db trim
report_corner_slacks routed

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

proc faster_twin {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[regsub "${from}\$" $master $to twin]} {
      if {[get_lib_cells -quiet */$twin] ne ""} {
        return $twin
      }
    }
  }
  return {}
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
    lappend swapped [list [get_full_name $cell] [get_property $cell ref_name] $twin]
    replace_cell $cell $twin
  }
  puts "trim: pass $pass, [expr {[llength $chosen] / 2}] cells swapped"
}

# If the worst hold slack ends below zero and below its starting figure,
# every swap is taken back and the stage stops.
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_after < min(0.0, $hold_before)} {
  foreach entry [lreverse $swapped] {
    lassign $entry name old twin
    replace_cell [get_cells $name] $old
  }
  error "trim: hold went from $hold_before to $hold_after ps, every swap taken back"
}

set report [open $out/reports/trim_swaps.txt w]
foreach entry $swapped {
  puts $report [join $entry "  "]
}
close $report
puts "trim: [llength $swapped] cells swapped to a faster flavor"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

report_corner_slacks trimmed
write_db $out/8_trim.odb
