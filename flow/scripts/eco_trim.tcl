# =============================================================================
# eco_trim.tcl : delay cells taken off setup misses where hold has room
# =============================================================================

# Sourced by eco_bypass.tcl in the sixth round, at SS alone, before the
# flavor swaps. Run 70's worst setup path, sout_ready to u_sout's
# port_ready_q, was 25.4 ps short at SS and ran through three delay cells
# (HB4xp67, 337 ps at SS) that earlier rounds had put there for hold, while
# its hold slack was 60.0 ps at FF and 109.0 ps at TT (make routed-timing
# on run 70's final database).
#
# With ECO<round>_TRIM_SETUP_PS set, every delay cell (HB) on the worst
# setup path of each endpoint under that much setup slack at SS is a
# candidate, the worst paths' cells first. A session of its own at FF
# (trim_table.tcl) takes them out one by one in its netlist and keeps each
# removal after which hold at every load of the joined net stays at least
# ECO_TRIM_HOLD_PS (15 by default); here each cell that it keeps is taken
# out again, and put back if hold at SS at those loads falls under the
# same margin. A cell whose output drives a port, or that drives a clock
# net, is not a candidate. Every removal is listed in the log. Hold at TT
# is not read: it lay between SS and FF on every path that run 70 listed.
set trim_setup_ps [env_list ECO${round}_TRIM_SETUP_PS]
if {$trim_setup_ps ne ""} {
  set trim_hold_ps [eco_setting ECO_TRIM_HOLD_PS 15]
  foreach {name value} [list ECO${round}_TRIM_SETUP_PS $trim_setup_ps ECO_TRIM_HOLD_PS $trim_hold_ps] {
    if {![string is double -strict $value]} {
      error "eco: $name is '$value', not a number of ps"
    }
  }

  # Candidates, the worst paths first (find_timing_paths sorts by slack).
  set candidates {}
  set trim_paths 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $trim_setup_ps -group_path_count 2000 -endpoint_path_count 1] {
    incr trim_paths
    foreach pin [[$path_end path] pins] {
      set sta_inst [$pin instance]
      if {$sta_inst eq "NULL"} continue
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} continue
      set y [$inst findITerm Y]
      if {$y eq "NULL" || [$y getNet] eq "NULL" || [[$y getNet] getSigType] eq "CLOCK"} continue
      if {[lsearch -exact $candidates [$inst getName]] < 0} {
        lappend candidates [$inst getName]
      }
    }
  }
  set candidate_file $out/eco_round${round}_trim_candidates.txt
  set trim_file $out/eco_round${round}_trim.txt
  set channel [open $candidate_file w]
  puts $channel [join $candidates \n]
  close $channel
  puts "eco: $trim_paths paths under $trim_setup_ps ps of setup slack at SS run through [llength $candidates] delay cells"

  set trimmed 0
  if {[llength $candidates] > 0} {
    file delete $trim_file
    exec env LIB_CORNER=FF SIGNOFF_MODE=func ECO_TABLE_DB=$input_db ECO_TABLE_SPEF=$out/eco_round$round.spef \
      ECO_TRIM_CANDIDATES=$candidate_file ECO_TRIM_OUT=$trim_file ECO_TRIM_HOLD_PS=$trim_hold_ps \
      openroad -no_init -no_splash -exit flow/scripts/trim_table.tcl >@ stdout 2>@ stderr
    if {![file exists $trim_file]} {
      error "eco: trim_table.tcl wrote no $trim_file"
    }
    set channel [open $trim_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel

    proc trim_net_hold_ps {net} {
      set worst 1e6
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [iterm_name $iterm]]
        if {[llength $pin] == 0} {
          set pin [get_pins -quiet [string map {[ \\[ ] \\]} [iterm_name $iterm]]]
        }
        if {[llength $pin] == 0} {
          error "eco: no timing pin for [iterm_name $iterm]"
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && [string is double -strict $slack] && abs($slack) < 1e6 && $slack < $worst} {
          set worst $slack
        }
      }
      return $worst
    }

    foreach line $lines {
      if {$line eq ""} continue
      if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name ff_ps]} {
        error "eco: unparsed line of $trim_file: $line"
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: $trim_file names $name, which is no cell"
      }
      set in_iterm  [$inst findITerm A]
      set out_iterm [$inst findITerm Y]
      set in_net    [$in_iterm getNet]
      set out_net   [$out_iterm getNet]
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {$iterm ne $out_iterm} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      $in_iterm disconnect
      set ss_ps [trim_net_hold_ps $in_net]
      if {$ss_ps < $trim_hold_ps} {
        $in_iterm connect $in_net
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $out_net
        }
        puts [format "eco: delay cell %s stays, hold at SS would be %.1f ps" $name $ss_ps]
        continue
      }
      set master [[$inst getMaster] getName]
      $out_iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr trimmed
      puts [format "eco: delay cell %s (%s) taken out, hold then %.1f ps at FF and %.1f ps at SS" $name $master $ff_ps $ss_ps]
    }
  }
  puts "eco: $trimmed delay cells taken out of paths under $trim_setup_ps ps of setup slack"
}
