# =============================================================================
# eco_close.tcl : the top's closing ECO round on its last routed database
# =============================================================================

# The eleventh round, after the ninth (or tenth), at one corner and in one
# mode (STAGE_CORNERS, SIGNOFF_MODE), for the misses of the sign-off run on
# the routed top. It reads the routed database (ECO_CLOSE_INPUT) and its
# extraction, and makes the edits that its settings list, with the scripts
# of the earlier rounds and their ECO11_ settings:
#   eco_clock.tcl    ECO11_CLOCK_PIN_DELAYS, _PIN_BYPASS, _PIN_RESIZE and the
#                    trunk's delay cells (port skew and gated branches);
#   eco_bypass.tcl   ECO11_SL_PATHS, ECO11_SWAPS, ECO11_SL_SLACK_PS (via
#                    eco_swaps.tcl), ECO11_CHAIN_SLEW_PS (eco_chains.tcl),
#                    and chains of their own past the runs of buffers on the
#                    paths under ECO_BYPASS_SETUP_PS (ECO11_BYPASS_SETUP_PS
#                    when set);
#   eco_targets.tcl  delay buffers on the hold misses of the session and on
#                    the pins that ECO11_TARGET_HOLD_PINS lists.
# It then legalizes the new and resized cells, routes the touched nets and
# their neighbours again, and writes 8_eco11.odb.
#
# The legalization and routing below follow eco.tcl's. They are written
# out here because eco.tcl is an input of every earlier ECO stage of every
# level, whose saved results a change to it would void.
set ::clock_tree_built 1
set round 11
set input_db  $::env(ECO_CLOSE_INPUT)
set output_db $::env(OUT)/8_eco11.odb
set unrouted_db [file rootname $output_db]_unrouted.odb
source flow/scripts/load.tcl

set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */SDFH*]
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

source flow/scripts/extract.tcl
read_routed_parasitics $input_db eco_round$round
report_corner_slacks routed

# -----------------------------------------------------------------------------
# Lookups shared with the earlier rounds' scripts (as eco.tcl defines them)
# -----------------------------------------------------------------------------

proc eco_setting {name default} {
  set value [env_list $name]
  if {$value eq ""} {
    return $default
  }
  return $value
}

proc iterm_name {iterm} {
  string map {\\ {}} [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

proc find_iterm {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$::block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  return $iterm
}

proc find_bterm {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# -----------------------------------------------------------------------------
# Layout before the change
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
array set old_master {}
array set old_location {}
foreach inst [$block getInsts] {
  set old_master([$inst getName])   [[$inst getMaster] getName]
  set old_location([$inst getName]) [$inst getLocation]
}
array set old_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old_pins([$net getName]) [net_pins $net]
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# The clock edits come first, and eco_clock.tcl reads the SDC again, so
# that the port budgets count from the extracted arrivals.
set clock_delay_cell $::env(CLOCK_DELAY_CELL)
source flow/scripts/eco_clock.tcl
if {[env_list ECO${round}_BYPASS_SETUP_PS] ne ""} {
  set ::env(ECO_BYPASS_SETUP_PS) $::env(ECO${round}_BYPASS_SETUP_PS)
}
source flow/scripts/eco_bypass.tcl
set ::env(ECO_TARGETS_HOLD_ONLY) 1
source flow/scripts/eco_targets.tcl

# ECO11_SCAN_HOLD_PINS lists PIN:COUNT pairs for scan inputs (SI) that miss
# hold in shift mode, which a session in func mode does not time and which
# ECO11_TARGET_HOLD_PINS leaves out: each pin gets COUNT delay buffers in
# series beside it. In func mode the scan input is held off by scan_en.
set scan_hold 0
foreach pair [env_list ECO${round}_SCAN_HOLD_PINS] {
  if {![regexp {^(.+/SI):([1-9])$} $pair -> name count]} {
    error "eco: unparsed ECO${round}_SCAN_HOLD_PINS entry $pair (PIN/SI:COUNT)"
  }
  set iterm [find_iterm $name]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential] || [$iterm getNet] eq "NULL"} {
    error "eco: ECO${round}_SCAN_HOLD_PINS names $name, which is no connected register pin"
  }
  lassign [pin_location $iterm] x y
  for {set k 0} {$k < $count} {incr k} {
    incr scan_hold
    set buffer eco${round}_scan_hold_$scan_hold
    insert_buffer -buffer_cell $hold_cell -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $name] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $buffer -net_name ${buffer}_net
  }
  puts "eco: $count delay buffers ($hold_cell) ahead of $name"
}
report_corner_slacks repaired

# -----------------------------------------------------------------------------
# Legalization of the changed cells (as in eco.tcl)
# -----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move; a
# flavor swap keeps the footprint and needs neither.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)] || [footprint $old_master($name)] ne [footprint [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
if {[catch {detailed_placement -max_displacement {50 10}} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "eco: detailed placement within 50 x 10 um failed ($message); run again within 200 x 40 um"
  detailed_placement -max_displacement {200 40}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Wires of touched nets (as in eco.tcl)
# -----------------------------------------------------------------------------

# The nets of every new, moved or resized cell, and of every cell within
# 1.5 um of one, lose their wires, as do the nets whose pins changed.
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set ::touched([$net getName]) $net
    }
  }
}

array set touched {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old_location($name)] && $old_location($name) eq [$inst getLocation]
      && [footprint $old_master($name)] eq [footprint [[$inst getMaster] getName]]} continue
  lappend moved $inst
  touch_nets $inst
}
set dbu  [$block getDbUnitsPerMicron]
set halo [expr {round(1.5 * $dbu)}]
set bin  [expr {5 * $dbu}]
array set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend bins([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $inst
}
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
      if {![info exists bins($i,$j)]} continue
      foreach other $bins($i,$j) {
        set near [$other getBBox]
        if {[$near xMax] >= $x0 && [$near xMin] <= $x1 && [$near yMax] >= $y0 && [$near yMin] <= $y1} {
          touch_nets $other
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]} {
    set touched($name) $net
  }
}
# Nets that the round before left with violations of the router's rules
# are routed again as well.
set drc_report [file rootname $input_db]_drc.rpt
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set count 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} continue
    set touched([$net getName]) $net
    incr count
  }
  puts "eco: $count net names from $drc_report routed again"
}
foreach {name net} [array get touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [array size touched] nets rerouted"

# -----------------------------------------------------------------------------
# Routing (as in eco.tcl)
# -----------------------------------------------------------------------------

global_route -end_incremental
set unguided 0
foreach {name net} [array get touched] {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "eco: $unguided rerouted nets without guides"
filler_placement $::env(FILL_CELL_LIST)
global_connect
check_placement -verbose

# The unrouted database is kept so that eco_close.sh can route it again in
# a new session (eco_route.tcl) if the router stops on a pin without an
# access point (DRT-1231).
write_db $unrouted_db
file delete $out/reports/eco_drc.rpt
if {[catch {detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1} error]} {
  puts "eco: detailed route stopped ($error)"
  exit 3
}
file delete $unrouted_db
if {[file exists $out/reports/eco_drc.rpt]} {
  file copy -force $out/reports/eco_drc.rpt [file rootname $output_db]_drc.rpt
} else {
  close [open [file rootname $output_db]_drc.rpt w]
}

report_corner_slacks eco
report_design_area
write_db $output_db
