# =============================================================================
# handoff_sdc.tcl : one mode's constraints for a standard timer
# =============================================================================

foreach name {IN_DB IN_SPEF LIB_CORNER SDC_FILE SIGNOFF_MODE HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc: $name is not set"
  }
}
foreach name {IN_DB IN_SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    error "handoff_sdc: $::env($name) does not exist"
  }
}

# The SDC also accepts the flow's own mode, whose multicycles no sign-off
# mode uses, so it is refused here.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "handoff_sdc: SIGNOFF_MODE is $mode, not func or shift"
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LIB_CORNER)
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
proc env_list {name} {
  expr {[info exists ::env($name)] ? $::env($name) : {}}
}
foreach lib [env_list ADDITIONAL_LIBS] {
  read_liberty $lib
}
foreach lib [env_list PARTITION_LIBS] {
  read_liberty [regsub {_ss\.lib$} $lib "_[string tolower $corner].lib"]
}

# -----------------------------------------------------------------------------
# Layout, parasitics and constraints
# -----------------------------------------------------------------------------

# The SDC picks the register nearest the mean clock arrival as the port
# budgets' reference, so it is read after the parasitics and with the tree
# marked as built, as sign-off's sessions read it.
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Written constraints
# -----------------------------------------------------------------------------

# write_sdc gives values in the units of the first Liberty read. The units
# line makes a timer whose first Liberty has other units warn instead of
# reading every delay a thousand times too long.
set sdc $::env(HANDOFF_SDC)
file mkdir [file dirname $sdc]
write_sdc -no_timestamp -digits 3 $sdc

set channel [open $sdc r]
set text [read $channel]
close $channel
set units "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
if {![regsub -line {^current_design .*$} $text "&\n$units" text]} {
  error "handoff_sdc: $sdc has no current_design line"
}
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

puts "handoff_sdc: $sdc from $::env(IN_DB) at $corner, mode $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
