# =============================================================================
# trim_table.tcl : which listed delay cells hold at FF can spare
# =============================================================================

# Run by eco_trim.tcl in the sixth round, in a session of its own with
# LIB_CORNER = FF and SIGNOFF_MODE = func: the round itself loads SS alone.
# ECO_TRIM_CANDIDATES names a file with one delay cell (HB) a line, in the
# order in which the round wants them taken out. For each in turn, the
# cell's loads are moved onto its input net in this session's netlist; the
# move stands if the hold slack at every load of that net stays at least
# ECO_TRIM_HOLD_PS, and is undone otherwise. Moves that stand are kept for
# the cells that follow. The loads on the input net have no extracted wire
# of their own here (the net's parasitics come from the extraction, which
# did not have them), so the margin covers that wire. Writes one line for
# each cell that may go: its name and the worst hold slack at FF, in ps,
# after it went. A load pin without a hold path counts as 1e6.
set ::clock_tree_built 1
set input_db $::env(ECO_TABLE_DB)
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_TABLE_SPEF)
# The SDC again, after the parasitics, as in setup_table.tcl.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set hold_ps $::env(ECO_TRIM_HOLD_PS)
set block [ord::get_db_block]

proc net_hold_ps {net} {
  set worst 1e6
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] == 0} {
      error "trim_table: no timing pin for $name"
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && [string is double -strict $slack] && abs($slack) < 1e6 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set channel [open $::env(ECO_TRIM_CANDIDATES)]
set names [split [string trim [read $channel]] \n]
close $channel
set out [open $::env(ECO_TRIM_OUT) w]
set kept 0
foreach name $names {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trim_table: no cell $name"
  }
  set in_iterm  [$inst findITerm A]
  set out_iterm [$inst findITerm Y]
  if {$in_iterm eq "NULL" || $out_iterm eq "NULL"} {
    error "trim_table: $name has no pins A and Y"
  }
  set in_net  [$in_iterm getNet]
  set out_net [$out_iterm getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
    puts "trim_table: $name skipped (an open pin, or its output drives a port)"
    continue
  }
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
  set after [net_hold_ps $in_net]
  if {$after >= $hold_ps} {
    puts $out [format "%s %.3f" $name $after]
    incr kept
    puts [format "trim_table: %s may go, hold at FF then %.1f ps" $name $after]
  } else {
    $in_iterm connect $in_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
    }
    puts [format "trim_table: %s stays, hold at FF would be %.1f ps" $name $after]
  }
}
close $out
puts "trim_table: $kept of [llength $names] delay cells may go"
