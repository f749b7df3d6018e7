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

source scripts/routed_session.tcl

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
