# =============================================================================
# eco_chains.tcl : repeater chains on long nets, around the partitions
# =============================================================================

# Sourced by eco.tcl in its fifth round, on the routed and extracted
# database. The fourth round put a repeater halfway along each slow net,
# and where halfway lay inside a partition the legalizer moved it to the
# partition's edge: the top's worst paths of run 49 then ran 160 um out to
# such a repeater and 160 um back (u_regs/eco4_slew_24224141 drove 67 fF and
# took 478 ps at SS). Here each long connection, from a driver to a group of
# its loads, gets repeaters every ECO_CHAIN_STEP_UM along a path that keeps
# to the standard-cell rows (chain_plan.py), so that each wire between two
# of them is short and runs where a cell can stand.
#
# A net is taken if one of its pins is over ECO_CHAIN_SLEW_PS of slew or its
# driver over its capacitance limit at SS, or if it lies on a path under
# ECO_CHAIN_SETUP_PS of setup slack at SS. Each group of its loads more than
# ECO_CHAIN_MIN_UM from the driver along that path is then one connection,
# on the path or not, since a far branch slows the whole net (run 49:
# u_lane1's load_data[85] branch put 98 fF on the repeater that also drove
# the path to u_lane2). Every edit is one insert_buffer and is listed in the
# log.
set chain_step_um    [eco_setting ECO_CHAIN_STEP_UM 60]
set chain_min_um     [eco_setting ECO_CHAIN_MIN_UM 60]
set chain_slew_ps    [eco_setting ECO_CHAIN_SLEW_PS 250]
set chain_setup_ps   [eco_setting ECO_CHAIN_SETUP_PS 20]
set chain_cell       [eco_setting ECO_CHAIN_CELL BUFx6f_ASAP7_75t_L]
set chain_group_um   20.0
set chain_pitch_um   2.0
set chain_blocked    4
set chain_max_groups 8
set dbu              [$block getDbUnitsPerMicron]

source flow/scripts/chain_common.tcl
set request_lines [chain_grid $chain_pitch_um $chain_step_um $chain_blocked]

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

# The loads of a net fall into groups, each within chain_group_um of its
# farthest member from the driver; a group far from the driver is one
# connection. All of it is read before the first edit, since OpenSTA has
# stopped on slack queries between edits (eco_targets.tcl).
array set groups {}
proc load_groups {net} {
  if {[info exists ::groups([$net getName])]} {
    return $::groups([$net getName])
  }
  lassign [iterm_xy [net_driver $net]] xd yd
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [iterm_xy $iterm] x y
    lappend loads [list [expr {abs($x - $xd) + abs($y - $yd)}] $x $y $iterm]
  }
  set result {}
  foreach load [lsort -real -decreasing -index 0 $loads] {
    lassign $load distance x y iterm
    set placed 0
    for {set k 0} {$k < [llength $result]} {incr k} {
      lassign [lindex $result $k] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $::chain_group_um} {
        lappend members $iterm
        lset result $k [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend result [list $x $y [list $iterm]]
    }
  }
  set ::groups([$net getName]) $result
  return $result
}

# Centre of a group's pins
proc group_xy {members} {
  set x 0.0
  set y 0.0
  foreach iterm $members {
    lassign [iterm_xy $iterm] px py
    set x [expr {$x + $px / [llength $members]}]
    set y [expr {$y + $py / [llength $members]}]
  }
  list $x $y
}

set candidates {}
proc take_net {net reason} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} return
  if {[llength [$net getBTerms]] > 0} return
  set driver [net_driver $net]
  if {$driver eq "NULL"} return
  set result [load_groups $net]
  if {[llength $result] > $::chain_max_groups} {
    puts "eco: [$net getName] ($reason) has [llength $result] load groups, more than $::chain_max_groups, and gets no chain"
    return
  }
  lassign [iterm_xy $driver] xd yd
  set k 0
  foreach group $result {
    lassign $group gx gy members
    set key "[$net getName] $k"
    incr k
    if {abs($gx - $xd) + abs($gy - $yd) <= $::chain_min_um / 3.0} continue
    if {[dict exists $::candidates $key]} continue
    dict set ::candidates $key [list $net $reason $members]
  }
}

# Slew and capacitance at SS
proc violating_pins {check limit} {
  if {$limit ne ""} {
    set_max_transition $limit [current_design]
  }
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_pins [violating_pins -max_slew $chain_slew_ps]
set cap_pins  [violating_pins -max_capacitance {}]
foreach pin [concat $slew_pins $cap_pins] {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL"} continue
  take_net [$iterm getNet] slew
}
puts "eco: [llength $slew_pins] slew and [llength $cap_pins] capacitance pins"

# Setup at SS
set setup_paths 0
foreach path_end [find_timing_paths -path_delay max -slack_max $chain_setup_ps -group_path_count 1000 -endpoint_path_count 1] {
  incr setup_paths
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} continue
    set iterm [find_iterm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
    take_net [$iterm getNet] setup
  }
}
puts "eco: $setup_paths paths under $chain_setup_ps ps of setup slack, [dict size $candidates] connections to plan"

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

set index 0
set connection_keys {}
dict for {key value} $candidates {
  lassign $value net reason members
  lassign [iterm_xy [net_driver $net]] xd yd
  lassign [group_xy $members] xl yl
  lappend request_lines [format "connection c%d %.3f %.3f %.3f %.3f" $index $xd $yd $xl $yl]
  dict set connection_keys c$index $key
  incr index
}
set answers [chain_plan eco_chains $request_lines [dict size $connection_keys]]

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# The repeater nearest the loads goes in first and drives them; each one
# after it drives the input of the one before.
set chains 0
set repeaters 0
foreach answer $answers {
  lassign $answer id length manhattan sites
  set key [dict get $connection_keys $id]
  lassign [dict get $candidates $key] net reason members
  set name [$net getName]
  if {$length <= $chain_min_um || [llength $sites] == 0} {
    continue
  }
  incr chains
  set loads [lmap iterm $members { iterm_name $iterm }]
  set count [expr {[llength $sites] / 2}]
  for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
    set x [lindex $sites [expr {2 * $k}]]
    set y [lindex $sites [expr {2 * $k + 1}]]
    incr repeaters
    set buffer eco${round}_chain_$repeaters
    set load_pins [get_pins $loads]
    if {[llength $load_pins] != [llength $loads]} {
      error "eco: chain on $name: [llength $load_pins] of the pins $loads found"
    }
    insert_buffer -buffer_cell $chain_cell -net [get_nets $name] -load_pins $load_pins \
      -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
    # insert_buffer adds a number to the name that it is given, so the new
    # repeater is found as the driver of the first load.
    set new_buffer [[net_driver [[find_iterm [lindex $loads 0]] getNet]] getInst]
    if {![string match *eco${round}_chain_* [$new_buffer getName]]} {
      error "eco: chain on $name: no repeater drives [lindex $loads 0]"
    }
    set loads [list [iterm_name [$new_buffer findITerm A]]]
  }
  puts [format "eco: chain of %d on %s (%s) to %d loads, %.1f um around the partitions, %.1f um direct" \
    $count $name $reason [llength $members] $length $manhattan]
}
set placed 0
foreach inst [$block getInsts] {
  if {[string match *eco${round}_chain_* [$inst getName]]} {
    incr placed
  }
}
if {$placed != $repeaters} {
  error "eco: $repeaters repeaters asked for and $placed in the database"
}
puts "eco: $chains chains, $repeaters repeaters"

# Each net at a new buffer must have exactly one driver.
foreach inst [$block getInsts] {
  if {![string match *eco${round}_* [$inst getName]]} continue
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]] != 1} {
      error "eco: [$inst getName]/$pin is on a net without exactly one driver"
    }
  }
}
