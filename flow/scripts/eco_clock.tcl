# =============================================================================
# eco_clock.tcl : clock delay and clock repeaters on the routed database
# =============================================================================

# Sourced by eco.tcl in its fifth round, before eco_chains.tcl, and in its
# sixth and seventh. The fifth round reads ECO_CLOCK_DELAYS and
# ECO_CLOCK_REPEAT_UM, a later round N the same settings named ECON_...,
# and also ECON_CLOCK_REMOVALS, ECON_CLOCK_SWAPS and ECON_CLOCK_PIN_DELAYS.
# Any of them may also size its own delay from the extracted arrivals
# (ECO_CLOCK_BALANCE_PS, ECON_CLOCK_BALANCE_PS; stages.mk passes it to the
# fifth round only).
set clock_prefix [expr {$round == 5 ? "ECO" : "ECO$round"}]

# -----------------------------------------------------------------------------
# Port budgets from the extracted arrivals
# -----------------------------------------------------------------------------

# The SDC's port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival), which it picks when it is read. load.tcl reads
# it before eco.tcl reads the extracted parasitics, so the round's session
# picked that register from unextracted arrivals, where sign-off's sessions
# read the parasitics first. On run 69's fifth-round database at SS in func
# mode, u_sin/u_port/capture_data_q[254] read +43.5 ps of setup slack that
# way and -15.5 ps (sign-off's figure by make routed-timing) with the SDC
# read again after the parasitics, and u_tr/u_in/capture_data_q[53] read
# -0.4 and +43.8 ps of hold. From the sixth round on the SDC is read again
# here; the fifth round, whose edits follow the arrivals and the slew and
# capacitance limits and not the port budgets, reads it as before.
if {$round >= 6} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_corner_slacks budgets
}

# -----------------------------------------------------------------------------
# Delay cells taken out or given another flavor
# -----------------------------------------------------------------------------

# ECO6_CLOCK_REMOVALS names delay cells of the planned trunk (pads) to take
# out: the loads of each one's output join its input net. ECO6_CLOCK_SWAPS
# lists PATTERN:MASTER pairs: each trunk cell whose name matches PATTERN
# takes MASTER, a flavor of the same footprint.
# A buffer between two clock nets is taken out: the loads of its output join
# its input net. Returns the number of loads moved.
proc remove_clock_buffer {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set moved 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
    incr moved
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $moved
}

foreach name [env_list ${clock_prefix}_CLOCK_REMOVALS] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    error "eco: ${clock_prefix}_CLOCK_REMOVALS names $name, which is no buffer"
  }
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [$out_net getSigType] ne "CLOCK" || [llength [$out_net getBTerms]] > 0} {
    error "eco: $name is not a buffer between two clock nets"
  }
  set moved [remove_clock_buffer $inst]
  puts "eco: delay cell $name taken out, its $moved loads join [$in_net getName]"
}
foreach pair [env_list ${clock_prefix}_CLOCK_SWAPS] {
  if {![regexp {^([^:]+):(.+)$} $pair -> pattern master]} {
    error "eco: unparsed ${clock_prefix}_CLOCK_SWAPS entry $pair"
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set old [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
      error "eco: [$inst getName] is $old, not a flavor of $master"
    }
    replace_cell [get_cells [$inst getName]] $master
    incr count
  }
  if {$count == 0} {
    error "eco: ${clock_prefix}_CLOCK_SWAPS pattern $pattern matches no cell"
  }
  puts "eco: $count cells matching $pattern take $master"
}

# -----------------------------------------------------------------------------
# Delay ahead of a zone tap
# -----------------------------------------------------------------------------

# ECO_CLOCK_DELAYS (ECO6_CLOCK_DELAYS) lists TAP:COUNT pairs: COUNT more delay cells
# (CLOCK_DELAY_CELL, as the planned trunk's pads) go in series ahead of the
# input of the trunk's buffer TAP, beside it, so that every register below
# that tap is clocked later by the same amount.
set clock_delay_cell $::env(CLOCK_DELAY_CELL)
foreach pair [env_list ${clock_prefix}_CLOCK_DELAYS] {
  if {![regexp {^([^:]+):([1-9][0-9]*)$} $pair -> tap count]} {
    error "eco: unparsed ${clock_prefix}_CLOCK_DELAYS entry $pair"
  }
  set inst [$block findInst $tap]
  if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
    error "eco: ${clock_prefix}_CLOCK_DELAYS names $tap, which is no buffer with a connected input"
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]
  for {set k 0} {$k < $count} {incr k} {
    set net [[$inst findITerm A] getNet]
    set name eco${round}_clkpad_${tap}_$k
    insert_buffer -buffer_cell $clock_delay_cell -net [get_nets [$net getName]] -load_pins [get_pins $tap/A] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    # insert_buffer may add a number to the names that it is given
    set new_inst [[net_driver [[$inst findITerm A] getNet]] getInst]
    [[$inst findITerm A] getNet] setSigType CLOCK
    puts "eco: delay cell [$new_inst getName] ($clock_delay_cell) ahead of $tap"
  }
}

# -----------------------------------------------------------------------------
# Delay ahead of some registers
# -----------------------------------------------------------------------------

# Clock pins of the registers whose names match a pattern
proc register_clock_pins {pattern} {
  set iterms {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]] || ![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend iterms $iterm
  }
  return $iterms
}

# ECO7_CLOCK_PIN_DELAYS lists PATTERN:COUNT pairs: the registers whose names
# match PATTERN get COUNT delay cells in series on their clock, one chain
# for each leaf net that clocks some of them, at their centre.
foreach pair [env_list ${clock_prefix}_CLOCK_PIN_DELAYS] {
  if {![regexp {^([^:]+):([1-9][0-9]*)$} $pair -> pattern count]} {
    error "eco: unparsed ${clock_prefix}_CLOCK_PIN_DELAYS entry $pair"
  }
  set by_net {}
  foreach iterm [register_clock_pins $pattern] {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  if {[dict size $by_net] == 0} {
    error "eco: ${clock_prefix}_CLOCK_PIN_DELAYS pattern $pattern matches no register"
  }
  dict for {net_name iterms} $by_net {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set pins [lmap iterm $iterms { iterm_name $iterm }]
    for {set k 0} {$k < $count} {incr k} {
      set net [[lindex $iterms 0] getNet]
      insert_buffer -buffer_cell $clock_delay_cell -net [get_nets [$net getName]] -load_pins [get_pins $pins] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco${round}_clkpin -net_name eco${round}_clkpin_net
      [[lindex $iterms 0] getNet] setSigType CLOCK
    }
    puts [format "eco: %d delay cells (%s) ahead of %d registers matching %s on %s" $count $clock_delay_cell \
      [llength $iterms] $pattern $net_name]
  }
}

# ECON_CLOCK_PIN_RESIZE lists PATTERN:MASTER pairs: the delay cells of an
# earlier round's ECON_CLOCK_PIN_DELAYS (named *clkpin*) that clock a
# register matching PATTERN take MASTER. One BUFx2 ahead of fifteen of
# u_sin's capture registers added some 52 ps at SS in run 54, not the 25 ps
# of a trunk delay cell, and put them 64 ps after the port registers' mean.
foreach pair [env_list ${clock_prefix}_CLOCK_PIN_RESIZE] {
  if {![regexp {^([^:]+):(.+)$} $pair -> pattern master]} {
    error "eco: unparsed ${clock_prefix}_CLOCK_PIN_RESIZE entry $pair"
  }
  set cells {}
  foreach iterm [register_clock_pins $pattern] {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match *clkpin* [[$driver getInst] getName]]} continue
    dict set cells [[$driver getInst] getName] 1
  }
  if {[dict size $cells] == 0} {
    error "eco: ${clock_prefix}_CLOCK_PIN_RESIZE pattern $pattern finds no delay cell"
  }
  foreach name [dict keys $cells] {
    replace_cell [get_cells [string map {\\ {}} $name]] $master
  }
  puts "eco: [dict size $cells] delay cells ahead of registers matching $pattern take $master"
}

# ECON_CLOCK_PIN_BYPASS lists patterns: a register matching one whose clock
# comes from an earlier round's delay cell (named *clkpin*) takes that
# cell's input net instead, so it loses one delay cell; a delay cell left
# without loads is taken out. Sign-off's run on run 55 read u_sin's capture
# registers up to 53.9 ps after the mean clock arrival at FF (109 over the
# 45.45 ps bound), while at SS they stood at most 41.6 ps after it, and
# u_sout's select_q, behind two delay cells, 52.9 ps after it at SS.
set bypassed {}
foreach pattern [env_list ${clock_prefix}_CLOCK_PIN_BYPASS] {
  set count 0
  foreach iterm [register_clock_pins $pattern] {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match *clkpin* [[$driver getInst] getName]]} continue
    set in_net [[[$driver getInst] findITerm A] getNet]
    if {$in_net eq "NULL"} continue
    $iterm disconnect
    $iterm connect $in_net
    dict set bypassed [[$driver getInst] getName] [$driver getInst]
    incr count
  }
  if {$count == 0} {
    error "eco: ${clock_prefix}_CLOCK_PIN_BYPASS pattern $pattern finds no register behind a delay cell"
  }
  puts "eco: $count registers matching $pattern bypass their delay cell"
}
dict for {name inst} $bypassed {
  set out_net [[$inst findITerm Y] getNet]
  set loads 0
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        incr loads
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      odb::dbNet_destroy $out_net
    }
    puts "eco: delay cell $name taken out, no load left"
  }
}

# -----------------------------------------------------------------------------
# Balance from the extracted arrivals
# -----------------------------------------------------------------------------

# With ECO_CLOCK_BALANCE_PS (ECON_CLOCK_BALANCE_PS) set, the round sizes its
# own clock delay from the routed and extracted arrivals, as clock_plan.tcl
# does from placement estimates. Run 64 (the top from the configuration)
# read the zone taps' mean register arrival from 507.8 ps (east margin, south
# registers) to 609.0 ps (west margin, south gates) at SS after its fourth
# round, 100 ps apart where the plan had balanced them at placement, and
# inside the centre zone's gated tree 460 to 604 ps: its worst setup paths
# ran from late registers to early ones (u_sout/data_q at 609 ps to
# row_word at 495 ps, top_reset_n at 590 ps to u_sin's port_ready at
# 515 ps).
#
# A branch is a zone tap or a partition's trunk; its arrival is the mean at
# the registers below the tap, or at the partition's pin plus its insertion
# (CLOCK_INSERTION_*). Each delay cell of the plan or of an earlier round
# (CLOCK_DELAY_CELL, named *clkpad*) in series just ahead of a branch's end
# is counted as one step of the setting's size. The target is the latest
# branch less all of its own delay cells; a branch later than the target by
# a step or more loses that many cells, an earlier one gains them. Below
# each tap the same is done, top down, at each clock gate and tree buffer
# whose registers' mean, with the cells already added above it, is still a
# step or more before the target (at most ECO_CLOCK_BALANCE_MAX cells at
# one spot, 8 by default). Arrivals are read once, before any edit, at the
# slowest loaded corner.
set balance_ps [env_list ${clock_prefix}_CLOCK_BALANCE_PS]
if {$balance_ps ne ""} {
  if {![string is double -strict $balance_ps] || $balance_ps <= 0} {
    error "eco: ${clock_prefix}_CLOCK_BALANCE_PS is $balance_ps, not a delay in ps"
  }
  set balance_max [eco_setting ECO_CLOCK_BALANCE_MAX 8]
  set balance_dbu [$block getDbUnitsPerMicron]

  proc balance_arrival {iterm} {
    set pin [get_pins -quiet [iterm_name $iterm]]
    if {$pin eq ""} {
      return {}
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      return {}
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  # The clock input of a tree node: A of a buffer, CLK of a clock gate
  proc balance_input {inst} {
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
    return NULL
  }

  proc balance_output {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return $iterm
      }
    }
    return NULL
  }

  # Arrivals of the register clock pins below a node (memories and partitions
  # are left out), and the tree's nodes (buffers and clock gates) below it,
  # read before any edit
  array set balance_sinks {}
  array set balance_children {}
  proc balance_walk {inst} {
    set name [$inst getName]
    if {[info exists ::balance_sinks($name)]} {
      return $::balance_sinks($name)
    }
    set arrivals {}
    set children {}
    set output [balance_output $inst]
    if {$output ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(BUF|HB|ICG)} [$master getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
          lappend children $load
          set arrivals [concat $arrivals [balance_walk $load]]
        } elseif {[$master isSequential]} {
          set arrival [balance_arrival $iterm]
          if {$arrival ne ""} {
            lappend arrivals $arrival
          }
        }
      }
    }
    set ::balance_sinks($name) $arrivals
    set ::balance_children($name) $children
    return $arrivals
  }

  proc balance_mean {values} {
    if {[llength $values] == 0} {
      return {}
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # Delay cells in series just ahead of a node's clock input, nearest first
  proc balance_pads {inst} {
    set pads {}
    set net [[balance_input $inst] getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match *clkpad* [$cell getName]] || [[$cell getMaster] getName] ne $::env(CLOCK_DELAY_CELL)} break
      lappend pads $cell
      set net [[$cell findITerm A] getNet]
      if {$net eq "NULL"} break
    }
    return $pads
  }

  proc balance_add {inst count label} {
    set input [balance_input $inst]
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($::balance_dbu)}]
    set y [expr {[$box yMin] / double($::balance_dbu)}]
    for {set k 0} {$k < $count} {incr k} {
      set name eco$::round[string cat _clkpad_bal_ [incr ::balance_serial]]
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [get_nets [[$input getNet] getName]] \
        -load_pins [get_pins [iterm_name $input]] -location [list $x $y] -buffer_name $name -net_name ${name}_net
      [[balance_input $inst] getNet] setSigType CLOCK
    }
    puts [format "eco: balance %s: %d delay cells ahead of %s" $label $count [iterm_name $input]]
    incr ::balance_added $count
  }

  # Branches: zone taps of the plan, and the trunk buffer that drives each
  # partition's clock pin
  set balance_branches {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match clkplan_*_tap [$inst getName]]} {
      set mean [balance_mean [balance_walk $inst]]
      if {$mean eq ""} continue
      lappend balance_branches [list [$inst getName] $inst $mean [llength [balance_pads $inst]]]
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set driver [net_driver [$iterm getNet]]
        # A memory's clock hangs on a tap's tree; a partition's on the trunk.
        if {$driver eq "NULL" || ![string match clkplan_* [[$driver getInst] getName]]} continue
        set arrival [balance_arrival $iterm]
        if {$arrival eq ""} {
          error "eco: no arrival at [iterm_name $iterm]"
        }
        set setting CLOCK_INSERTION_[string toupper [$master getName]]
        if {![info exists ::env($setting)]} {
          error "eco: no $setting for [$inst getName]'s clock pin"
        }
        set trunk [$driver getInst]
        lappend balance_branches [list [$inst getName] $trunk [expr {$arrival + $::env($setting)}] \
          [llength [balance_pads $trunk]]]
      }
    }
  }
  if {[llength $balance_branches] == 0} {
    error "eco: ${clock_prefix}_CLOCK_BALANCE_PS is set, but no zone tap or partition clock was found"
  }
  set balance_target -inf
  foreach branch $balance_branches {
    lassign $branch label node mean pads
    set balance_target [expr {max($balance_target, $mean - $pads * $balance_ps)}]
  }
  puts [format "eco: balance target %.1f ps, steps of %s ps" $balance_target $balance_ps]
  set balance_added 0
  set balance_removed 0
  set balance_serial 0
  array set balance_offset {}
  foreach branch $balance_branches {
    lassign $branch label node mean pads
    set shift [expr {$balance_target - $mean}]
    set count [expr {int($shift / $balance_ps)}]
    puts [format "eco: balance branch %-34s %6.1f ps, %6.1f ps to the target, %d delay cells ahead" $label $mean $shift $pads]
    set offset 0.0
    if {$count < 0} {
      set cells [lrange [balance_pads $node] 0 [expr {-$count - 1}]]
      foreach cell $cells {
        remove_clock_buffer $cell
      }
      incr balance_removed [llength $cells]
      set offset [expr {-[llength $cells] * $balance_ps}]
      puts [format "eco: balance %s: %d delay cells taken out" $label [llength $cells]]
    } elseif {$count > 0} {
      set count [expr {min($count, $balance_max)}]
      balance_add $node $count $label
      set offset [expr {$count * $balance_ps}]
    }
    set balance_offset([$node getName]) $offset
  }

  # Inside each zone, top down
  proc balance_tree {inst offset} {
    foreach child $::balance_children([$inst getName]) {
      set mean [balance_mean $::balance_sinks([$child getName])]
      if {$mean eq ""} continue
      set count [expr {int(($::balance_target - $mean - $offset) / $::balance_ps)}]
      set added $offset
      if {$count > 0} {
        set count [expr {min($count, $::balance_max)}]
        balance_add $child $count [format "%s (%.1f ps)" [$child getName] [expr {$mean + $offset}]]
        set added [expr {$offset + $count * $::balance_ps}]
      }
      balance_tree $child $added
    }
  }
  foreach branch $balance_branches {
    lassign $branch label node mean pads
    if {[string match clkplan_*_tap $label]} {
      balance_tree $node $balance_offset([$node getName])
    }
  }
  puts "eco: balance added $balance_added delay cells and took out $balance_removed"
}

# -----------------------------------------------------------------------------
# Registers at the far end of a leaf net
# -----------------------------------------------------------------------------

# A register over the clock slew limit at the slowest loaded corner whose
# leaf buffer stands more than ECO_CLOCK_REPEAT_UM away gets a clock
# repeater halfway to it, which also drives that net's other registers
# within 15 um of it (partitions' clock pins are left to the trunk). The first round
# moves such registers to a nearer leaf net only within 50 um (eco.tcl), and
# u_tr/u_out/port_valid stood 122 um from its leaf buffer at 148 ps of slew
# at TT (run 49).
set repeat_um [env_list ${clock_prefix}_CLOCK_REPEAT_UM]
if {$repeat_um ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set slew_bound $::env(CLOCK_SLEW_LIMIT_PS)
  set repeater_cell [lindex $::env(CTS_BUFFERS) 0]
  set done {}
  set repeats {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set dbox [[$driver getInst] getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2.0}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2.0}]
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        lappend registers $iterm
      }
    }
    foreach iterm $registers {
      if {$iterm in $done} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew <= $slew_bound} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {abs($x - $dx) + abs($y - $dy) <= $repeat_um * $dbu} continue
      set group {}
      foreach other $registers {
        set obox [[$other getInst] getBBox]
        if {abs([$obox xMin] - [$box xMin]) + abs([$obox yMin] - [$box yMin]) <= 15 * $dbu} {
          lappend group $other
          lappend done $other
        }
      }
      lappend repeats [list $net $group [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}] $slew]
    }
  }
  set k 0
  foreach repeat $repeats {
    lassign $repeat net group x y slew
    set name eco${round}_clkrep_$k
    incr k
    set pins [lmap iterm $group { iterm_name $iterm }]
    insert_buffer -buffer_cell $repeater_cell -net [get_nets [$net getName]] -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set new_net [[lindex $group 0] getNet]
    $new_net setSigType CLOCK
    puts [format "eco: clock repeater %s (%s) at %.1f %.1f on %s for %d registers (%.1f ps): %s" \
      [[[net_driver $new_net] getInst] getName] $repeater_cell $x $y [$net getName] [llength $group] $slew [join $pins " "]]
  }
}
