# =============================================================================
# eco_swaps.tcl : listed flavor swaps and cell replacements
# =============================================================================

# Sourced by eco.tcl in its ninth and tenth rounds, at SS alone, for the
# last setup misses that sign-off lists (the top's tenth round lists none),
# and by eco_bypass.tcl in the sixth round.
#
# ECO9_SL_PATHS lists PATTERN:KINDS pairs. For each endpoint pin whose name
# matches PATTERN, the cells of its worst setup path whose masters start
# with one of KINDS (BUF, INV, HB), of the L or R flavor, take the SL flavor
# of the same size. A flavor keeps the footprint and the pins, so the swap
# needs no new route. Cells of the clock network (those driving a clock
# net), registers and blocks are left as they are.
#
# ECON_SL_SLACK_PS (N the round; the top's sixth round) sets the same swap,
# of buffers and inverters, for every register data input (D) and macro
# input whose worst setup path in the session at SS has less slack than
# this (the microcode store's inputs end paths of the SDC's max-delay
# constraint from the AHB-Lite registers). ECON_SL_KINDS lists the kinds
# that it swaps (BUF INV by default); LOGIC among them takes every
# combinational kind (run 70's soft_count paths, 9.7 ps short at SS, ran
# through AND5x2 and AND4x2 of the R flavor). Delay cells (HB) and tie
# cells keep their flavor, since they stand where hold asked for delay.
# A cell whose SL master does not exist keeps its flavor, listed.
# Paths to scan inputs and to the scan enable are left out: the session
# times the flow's mode, where shift paths run at the functional period.
# All paths are read before the first swap.
#
# ECO9_SWAPS lists INSTANCE:MASTER pairs: each cell takes MASTER, which must
# have the same pin names. A cell of another footprint is legalized and its
# nets routed again, as every resized cell of a round.

proc swap_path_cells {end kinds} {
  set paths [sta::find_timing_paths -to [get_pins $end] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  return [path_swap_cells [lindex $paths 0] $kinds]
}

proc path_swap_cells {path_end kinds} {
  set found {}
  foreach pin [[$path_end path] pins] {
    set sta_inst [$pin instance]
    if {$sta_inst eq "NULL"} continue
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+)[^_]*_ASAP7_75t_(L|R)$} $master -> kind]} continue
    if {$kind ni $kinds && ("LOGIC" ni $kinds || $kind in {HB TIE})} continue
    if {[lsearch -exact $found $inst] < 0} {
      lappend found $inst
    }
  }
  return $found
}

proc swap_to_sl {cells} {
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set new [regsub {_(L|R)$} $master _SL]
    if {[[ord::get_db] findMaster $new] eq "NULL"} {
      puts "eco: [$inst getName] $master keeps its flavor (no master $new)"
      continue
    }
    replace_cell [get_cells [$inst getName]] $new
    puts "eco: [$inst getName] $master -> $new"
  }
}

foreach pair [env_list ECO${round}_SL_PATHS] {
  if {![regexp {^([^:]+):([A-Z,]+)$} $pair -> pattern kinds]} {
    error "eco: unparsed ECO${round}_SL_PATHS entry $pair"
  }
  set kinds [split $kinds ,]
  set ends [get_pins -quiet $pattern]
  if {[llength $ends] == 0} {
    error "eco: ECO${round}_SL_PATHS pattern $pattern matches no pin"
  }
  # Every path is read before the first swap, since a swap changes the
  # worst path of the next endpoint.
  set cells {}
  foreach end $ends {
    foreach inst [swap_path_cells [get_full_name $end] $kinds] {
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  swap_to_sl $cells
  puts "eco: [llength $cells] cells on the worst paths to [llength $ends] pins matching $pattern take the SL flavor"
}

set sl_slack_ps [env_list ECO${round}_SL_SLACK_PS]
if {$sl_slack_ps ne ""} {
  if {![string is double -strict $sl_slack_ps]} {
    error "eco: ECO${round}_SL_SLACK_PS is '$sl_slack_ps', not a number of ps"
  }
  set sl_kinds [eco_setting ECO${round}_SL_KINDS {BUF INV}]
  foreach kind $sl_kinds {
    if {![regexp {^[A-Z]+$} $kind]} {
      error "eco: ECO${round}_SL_KINDS entry '$kind' is not a cell kind"
    }
  }
  set cells {}
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $sl_slack_ps -group_path_count 2000 -endpoint_path_count 1] {
    set end [$path_end pin]
    if {[$end is_top_level_port]} continue
    set end_inst [sta::sta_to_db_inst [$end instance]]
    if {![string match */D [get_full_name $end]] && ($end_inst eq "NULL" || ![[$end_inst getMaster] isBlock])} continue
    incr ends
    foreach inst [path_swap_cells $path_end $sl_kinds] {
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  swap_to_sl $cells
  puts "eco: [llength $cells] cells ([join $sl_kinds {, }]) on the worst paths to $ends register data and macro inputs under $sl_slack_ps ps of setup slack take the SL flavor"
}

foreach pair [env_list ECO${round}_SWAPS] {
  if {![regexp {^([^:]+):(.+)$} $pair -> name master]} {
    error "eco: unparsed ECO${round}_SWAPS entry $pair"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: ECO${round}_SWAPS names $name, which is no cell"
  }
  set old [[$inst getMaster] getName]
  set swap_pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
  set new_master [[ord::get_db] findMaster $master]
  if {$new_master eq "NULL"} {
    error "eco: ECO${round}_SWAPS names $master, which is no master"
  }
  if {[lsort [lmap mterm [$new_master getMTerms] {$mterm getName}]] ne $swap_pins} {
    error "eco: $master has other pins than $old ($name)"
  }
  replace_cell [get_cells $name] $master
  puts "eco: $name $old -> $master"
}

# With ECO<round>_TARGET_HOLD_PS set in the ninth or tenth round (at SS
# alone), delay buffers then go to the hold misses at SS under that target,
# with eco_targets.tcl's setup guard (ECO_TARGET_SETUP_GUARD_PS): the
# seventh and eighth rounds time FF alone, and run 70 left two of u_sout's
# data_q registers 11.3 and 3.4 ps short of hold at SS (u_lane1's
# unload_data, with 691 ps of setup slack), which its sixth round had not
# listed.
if {$round in {9 10} && [env_list ECO${round}_TARGET_HOLD_PS] ne ""} {
  if {![string is double -strict $::env(ECO${round}_TARGET_HOLD_PS)]} {
    error "eco: ECO${round}_TARGET_HOLD_PS is '$::env(ECO${round}_TARGET_HOLD_PS)', not a number of ps"
  }
  set ::env(ECO_TARGETS_HOLD_ONLY) 1
  set ::env(ECO_TARGET_HOLD_PS) $::env(ECO${round}_TARGET_HOLD_PS)
  source flow/scripts/eco_targets.tcl
}
