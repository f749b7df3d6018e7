# =============================================================================
# eco_bypass.tcl : dedicated repeater chains past slow runs of buffers
# =============================================================================

# Sourced by eco.tcl in its sixth round, on the routed and extracted
# database. After the fifth round the top's worst paths still ran through
# runs of buffers that earlier repairs had grown one at a time: u_sin's
# load data went east, back west and east again through seven buffers to
# u_lane3 (-312 ps at SS), and the reset register top_reset_n reached
# u_sin's port stage through 22 (-184 ps), run 52. On each path under
# ECO_BYPASS_SETUP_PS of setup slack at SS, a run of buffers whose driver
# lies more than ECO_BYPASS_MIN_UM from the run's end, along a path that
# keeps to the rows (chain_plan.py), is passed by a chain of its own: a
# strong buffer beside the driver, then a repeater every ECO_CHAIN_STEP_UM,
# the last of which takes over the run's end pins that lie together. The
# old run keeps its other loads; a buffer of it that is left without loads
# is taken out. Delay cells (HB*) end a run, so that no hold delay is
# passed by. Every edit is listed in the log.

# The round's flavor swaps (eco_swaps.tcl: ECO6_SL_SLACK_PS, ECO6_SL_PATHS,
# ECO6_SWAPS) come first, since a path that they mend needs no chain. The
# script is sourced here rather than from eco.tcl, which is an input of
# every ECO stage of every level.
#
# Delay cells on setup misses that hold at FF can spare are taken out
# first (eco_trim.tcl, ECO6_TRIM_SETUP_PS), from the round's input as its
# session at FF reads it. With ECO6_CHAIN_SLEW_PS set, nets over that slew
# at SS then get repeater chains (eco_chains.tcl, with ECO6_CHAIN_MIN_UM
# and ECO6_CHAIN_STEP_UM): run 70's fifth round left 18 pins over the
# 320 ps limit, u_sin's load_data nets among them, routed up to 204 um
# against 48 um of HPWL, and the round's strong drivers did not mend them.
source flow/scripts/eco_trim.tcl
source flow/scripts/eco_swaps.tcl
# The round's chain settings stand for the chains alone: the bypass below
# reads ECO_CHAIN_STEP_UM as the recipe sets it.
if {[env_list ECO${round}_CHAIN_SLEW_PS] ne ""} {
  set saved_env {}
  foreach name {CHAIN_SLEW_PS CHAIN_SETUP_PS CHAIN_MIN_UM CHAIN_STEP_UM} {
    dict set saved_env $name [env_list ECO_$name]
  }
  set ::env(ECO_CHAIN_SLEW_PS)  $::env(ECO${round}_CHAIN_SLEW_PS)
  set ::env(ECO_CHAIN_SETUP_PS) -1000000
  foreach name {CHAIN_MIN_UM CHAIN_STEP_UM} {
    if {[env_list ECO${round}_$name] ne ""} {
      set ::env(ECO_$name) $::env(ECO${round}_$name)
    }
  }
  source flow/scripts/eco_chains.tcl
  # eco_chains.tcl keeps its load groups in an array of that name.
  unset -nocomplain groups
  dict for {name value} $saved_env {
    if {$value eq ""} {
      unset -nocomplain ::env(ECO_$name)
    } else {
      set ::env(ECO_$name) $value
    }
  }
}

set bypass_setup_ps [eco_setting ECO_BYPASS_SETUP_PS 0]
set bypass_min_um   [eco_setting ECO_BYPASS_MIN_UM 150]
set bypass_step_um  [eco_setting ECO_CHAIN_STEP_UM 60]
set bypass_cell     [eco_setting ECO_CHAIN_CELL BUFx6f_ASAP7_75t_L]
set bypass_root     BUFx16f_ASAP7_75t_R
set bypass_group_um 20.0
set dbu             [$block getDbUnitsPerMicron]
source flow/scripts/chain_common.tcl

# Nothing of a clock tree takes part: no pin on a clock net, no clock pin.
proc is_clock_pin {iterm} {
  set net [$iterm getNet]
  expr {($net ne "NULL" && [$net getSigType] eq "CLOCK") || [[$iterm getMTerm] getSigType] eq "CLOCK"
        || [[$iterm getMTerm] getName] in {CLK GCLK}}
}

proc is_run_buffer {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] ne "CLOCK"}
}

# -----------------------------------------------------------------------------
# Runs of buffers on the failing paths
# -----------------------------------------------------------------------------

# From its start, a path's pins alternate between a driver and the load it
# drives. A run
# starts at the driver of a buffer's input and ends at the first load that
# is no buffer. All paths are read before the first edit.
set runs {}
set paths 0
foreach path_end [find_timing_paths -path_delay max -slack_max $bypass_setup_ps -group_path_count 1000 -endpoint_path_count 1] {
  incr paths
  set driver ""
  set buffers {}
  # The timer lists a path's pins from its end back to the clock's source.
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} {
      set driver ""
      set buffers {}
      continue
    }
    set iterm [find_iterm [get_full_name $pin]]
    if {$iterm eq "NULL" || [is_clock_pin $iterm]} {
      set driver ""
      set buffers {}
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength $buffers] == 0 || [[$iterm getInst] getName] ne [lindex $buffers end]} {
        set driver $iterm
        set buffers {}
      }
      continue
    }
    if {$driver ne "" && [is_run_buffer $iterm]} {
      lappend buffers [[$iterm getInst] getName]
      continue
    }
    if {$driver ne "" && [llength $buffers] > 0} {
      set key "[iterm_name $driver] [iterm_name $iterm]"
      if {![dict exists $runs $key]} {
        dict set runs $key [list $driver $iterm $buffers]
      }
    }
    set driver ""
    set buffers {}
  }
}

# The end pins of one driver's runs fall into groups within bypass_group_um
# of each other.
set by_driver {}
dict for {key value} $runs {
  lassign $value driver load buffers
  dict lappend by_driver [iterm_name $driver] [list $load $buffers]
}
set connections {}
dict for {driver_name entries} $by_driver {
  set driver [find_iterm $driver_name]
  set groups {}
  foreach entry $entries {
    lassign $entry load buffers
    lassign [iterm_xy $load] x y
    set placed 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k] gx gy loads runs_of
      if {abs($x - $gx) + abs($y - $gy) <= $bypass_group_um} {
        lappend loads $load
        lappend runs_of {*}$buffers
        lset groups $k [list $gx $gy $loads $runs_of]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $load] $buffers]
    }
  }
  foreach group $groups {
    lappend connections [list $driver {*}$group]
  }
}
puts "eco: $paths paths under $bypass_setup_ps ps of setup slack, [dict size $runs] runs of buffers, [llength $connections] groups of run ends"

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

set request_lines [chain_grid 2.0 $bypass_step_um 4]
set index 0
foreach connection $connections {
  lassign $connection driver gx gy loads buffers
  lassign [iterm_xy $driver] xd yd
  lappend request_lines [format "connection b%d %.3f %.3f %.3f %.3f" $index $xd $yd $gx $gy]
  incr index
}
set answers [chain_plan eco_bypass $request_lines [llength $connections]]

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set master_of [dict create]
foreach cell [list $bypass_cell $bypass_root] {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no master $cell"
  }
  dict set master_of $cell $master
}
set made 0
proc bypass_buffer {cell x y} {
  incr ::made
  set name eco6_bypass_$::made
  set inst [odb::dbInst_create $::block [dict get $::master_of $cell] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm Y] connect $net
  return $inst
}

# One strong buffer beside each driver feeds that driver's chains.
array set root_of {}
set chains 0
set old_buffers {}
foreach connection $connections answer $answers {
  lassign $connection driver gx gy loads buffers
  lassign $answer id length manhattan sites
  if {$length <= $bypass_min_um} continue
  set driver_name [iterm_name $driver]
  if {![info exists root_of($driver_name)]} {
    lassign [iterm_xy $driver] xd yd
    set root [bypass_buffer $bypass_root $xd $yd]
    [$root findITerm A] connect [$driver getNet]
    set root_of($driver_name) $root
  }
  set from [[$root_of($driver_name) findITerm Y] getNet]
  foreach {x y} $sites {
    set repeater [bypass_buffer $bypass_cell $x $y]
    [$repeater findITerm A] connect $from
    set from [[$repeater findITerm Y] getNet]
  }
  foreach load $loads {
    $load disconnect
    $load connect $from
  }
  lappend old_buffers {*}$buffers
  incr chains
  puts [format "eco: bypass of %d repeaters from %s to %d pins (%s), %.1f um around the partitions, past %d buffers" \
    [expr {[llength $sites] / 2}] $driver_name [llength $loads] [join [lmap load $loads { iterm_name $load }] " "] \
    $length [llength [lsort -unique $buffers]]]
}

# Buffers of the old runs that drive nothing any more are taken out, from
# the run's end back.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [lsort -unique $old_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      odb::dbNet_destroy $out_net
    }
    incr removed
    set again 1
  }
}
puts "eco: $chains bypasses, $made new buffers, $removed old buffers left without loads taken out"
