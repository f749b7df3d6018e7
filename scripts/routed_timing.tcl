# =============================================================================
# routed_timing.tcl : timing of one routed level's database, one corner, one mode
# =============================================================================

# A report, not a check: it reads a routed database (IN_DB) and an extraction
# of it (IN_SPEF) at one corner (LIB_CORNER) in one of the SDC's modes
# (SIGNOFF_MODE, func by default), with the level's views as the flow loads
# them, the parasitics before the SDC as in sign-off's sessions, and prints
# the worst setup and hold slack, the setup TNS, every failing setup
# endpoint and the worst paths. The flow's own "routed" lines time the
# SDC's flow mode, in which scan paths are timed at the functional period,
# so they are not sign-off's func figures. Run by `make routed-timing`.
foreach name {IN_DB IN_SPEF LIB_CORNER SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "routed_timing: $name is not set"
  }
}
foreach name {IN_DB IN_SPEF} {
  if {![file exists $::env($name)]} {
    error "routed_timing: $::env($name) does not exist"
  }
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
source scripts/routed_session.tcl

puts "routed_timing: $::env(IN_DB) at $corner, mode $::env(SIGNOFF_MODE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end -digits 1
report_checks -path_delay max -group_path_count 8 -fields {slew cap fanout} -digits 1 -format full_clock_expanded
