# =============================================================================
# eco_targets.tcl : buffers for the last slew, setup and hold misses
# =============================================================================

# Sourced by eco.tcl in its fourth round, on the routed and extracted
# database. Each edit is one insert_buffer and is listed in the log.
set target_slew_ps   [eco_setting ECO_TARGET_SLEW_PS 290]
set target_far_um    [eco_setting ECO_TARGET_FAR_UM 15]
set target_hold_ps   [eco_setting ECO_TARGET_HOLD_PS 3]
set setup_guard_ps   [eco_setting ECO_TARGET_SETUP_GUARD_PS 40]
set repeater_cell    BUFx6f_ASAP7_75t_L
set hold_cell        BUFx2_ASAP7_75t_R
set dbu              [$block getDbUnitsPerMicron]
set edits            0

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Buffer for some loads of a net, at a fraction of the way from the driver
# to their centroid
proc buffer_loads {net loads fraction cell prefix} {
  set driver [net_driver $net]
  lassign [pin_location $driver] x0 y0
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [pin_location $load] lx ly
    set x [expr {$x + $lx / [llength $loads]}]
    set y [expr {$y + $ly / [llength $loads]}]
  }
  set dbu $::dbu
  set bx [expr {($x0 + $fraction * ($x - $x0)) / $dbu}]
  set by [expr {($y0 + $fraction * ($y - $y0)) / $dbu}]
  incr ::edits
  set name eco4_${prefix}_$::edits
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -load_pins [get_pins [lmap load $loads { iterm_name $load }]] \
    -location [list $bx $by] -buffer_name $name -net_name ${name}_net
  puts [format "eco: %s (%s) at %.1f %.1f drives %d loads of %s" $name $cell $bx $by [llength $loads] [$net getName]]
}

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

# An endpoint under the hold target at any corner gets a delay buffer at its
# pin, or at the input of the buffer that drives it if it is an output port,
# as long as that pin keeps setup_guard_ps of setup slack at SS. The
# endpoints are chosen before any edit and buffered after the others, and
# are taken from the paths before any slack query, which can free the paths:
# OpenSTA stopped in its graph (top, run 49, after some 440 edits) and in
# sta::Path::vertex (zsc_eq) when the query stood inside the loop.
set hold_ends [lmap path_end [find_timing_paths -path_delay min -slack_max $target_hold_ps -group_path_count 200 -endpoint_path_count 1] {
  $path_end pin
}]
# With ECO_SETUP_TABLE (the seventh round), a pin's setup slack at SS is
# read from that table of every register input, made in a session at SS.
set setup_table {}
if {[env_list ECO_SETUP_TABLE] ne ""} {
  set channel [open $::env(ECO_SETUP_TABLE)]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco: unparsed line of $::env(ECO_SETUP_TABLE): $line"
    }
    dict set setup_table [lindex $line 0] [lindex $line 1]
  }
  close $channel
}
# A pin that the table lacks (the input of a port's buffer) reads -1e6, so
# that it gets no delay buffer.
proc setup_slack_ps {name} {
  if {[dict size $::setup_table] > 0} {
    if {![dict exists $::setup_table $name]} {
      return -1e6
    }
    return [dict get $::setup_table $name]
  }
  return [get_property [get_pins $name] slack_max]
}
set hold_pins {}
foreach pin $hold_ends {
  if {[$pin is_top_level_port]} {
    set driver [net_driver [[find_bterm [get_full_name $pin]] getNet]]
    if {$driver eq "NULL" || [llength [lmap iterm [[$driver getInst] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]] != 1} {
      puts "eco: no delay buffer for [get_full_name $pin], its driver has more than one input"
      continue
    }
    set load [lindex [lmap iterm [[$driver getInst] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
  } else {
    set load [find_iterm [get_full_name $pin]]
    if {$load eq "NULL" || ![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} {
      puts "eco: no delay buffer for [get_full_name $pin], which is not a register input"
      continue
    }
  }
  set name [iterm_name $load]
  if {$name in $hold_pins} continue
  set setup_slack [setup_slack_ps $name]
  if {$setup_slack < $setup_guard_ps} {
    puts [format "eco: no delay buffer for %s, its setup slack is %.1f ps" $name $setup_slack]
    continue
  }
  lappend hold_pins $name
}

# ECON_TARGET_HOLD_PINS (N the round) lists PATTERN:COUNT pairs for hold misses that
# sign-off reports and this session's timing does not show (the AHB-Lite
# inputs, whose port budgets count from another register's clock here):
# each register data pin matching PATTERN gets COUNT delay buffers in
# series, as long as it keeps setup_guard_ps plus 25 ps for each buffer.
set listed_hold {}
foreach pair [env_list ECO${::round}_TARGET_HOLD_PINS] {
  if {![regexp {^(.+):([1-9])$} $pair -> pattern count]} {
    error "eco: unparsed ECO${::round}_TARGET_HOLD_PINS entry $pair"
  }
  set matched 0
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match $pattern $name] || [string match */SI $name] || [string match */SE $name]} continue
    incr matched
    set setup_slack [setup_slack_ps $name]
    if {$setup_slack < $setup_guard_ps + 25 * $count} {
      puts [format "eco: no delay buffers for %s, its setup slack is %.1f ps" $name $setup_slack]
      continue
    }
    lappend listed_hold $name $count
  }
  if {$matched == 0} {
    error "eco: ECO${::round}_TARGET_HOLD_PINS pattern $pattern matches no register input"
  }
}

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# With ECO_TARGETS_HOLD_ONLY = 1 (the top's sixth round, after the repeater
# chains of the fifth) only the delay buffers below are placed.
set hold_only [expr {[env_list ECO_TARGETS_HOLD_ONLY] eq "1"}]

# A pin over the target slew at SS is fed through a repeater halfway along
# its net, which then drives every load of that net. A hold-only round
# leaves slew to eco_drive.tcl and eco_bypass.tcl.
set slew_nets {}
if {!$hold_only} {
  set_max_transition $target_slew_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [net_driver $net] eq "NULL" || [$net getName] in $slew_nets} continue
    lappend slew_nets [$net getName]
  }
}
foreach name $slew_nets {
  set net [$block findNet $name]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  buffer_loads $net $loads 0.5 $repeater_cell slew
}

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

# On each path that misses setup at SS, a net whose loads on the path lie
# more than target_far_um from its driver gets a repeater near those far
# loads, so that the long wire carries one input pin instead of all of them.
set setup_nets {}
if {!$hold_only} {
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} continue
      set iterm [find_iterm [get_full_name $pin]]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getName] in $setup_nets} continue
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      lassign [pin_location $driver] x0 y0
      set far {}
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [pin_location $load] x y
        if {abs($x - $x0) + abs($y - $y0) > $target_far_um * $dbu} {
          lappend far $load
        }
      }
      if {[llength $far] < 2 || $iterm ni $far} continue
      lappend setup_nets [$net getName] $far
    }
  }
}
foreach {name far} $setup_nets {
  buffer_loads [$block findNet $name] $far 0.8 $repeater_cell setup
}

# Delay buffers
foreach name $hold_pins {
  set load [find_iterm $name]
  buffer_loads [$load getNet] [list $load] 0.95 $hold_cell hold
}
foreach {name count} $listed_hold {
  if {$name in $hold_pins} {
    incr count -1
  }
  for {set k 0} {$k < $count} {incr k} {
    set load [find_iterm $name]
    buffer_loads [$load getNet] [list $load] 0.95 $hold_cell hold
  }
}
puts "eco: [llength $slew_nets] slew, [expr {[llength $setup_nets] / 2}] setup and [llength $hold_pins] hold buffers,\
  [expr {[llength $listed_hold] / 2}] listed hold pins"

# Connections of the new buffers
# Each net at a new buffer must have exactly one driver. On zsc_eq (run 44)
# a delay buffer asked for a pin on net _1627_ left the net's driver on the
# buffer's output net and the gate _2172_ undriven; which endpoint was asked
# for, and why insert_buffer did so, was not found.
proc driver_count {net} {
  set count [llength [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

foreach inst [$block getInsts] {
  if {![string match eco4_* [$inst getName]]} continue
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [driver_count $net] != 1} {
      error "eco: [$inst getName]/$pin is on a net without exactly one driver"
    }
  }
}
