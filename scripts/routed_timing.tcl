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
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "routed_timing: $::env(IN_DB) at $corner, mode $::env(SIGNOFF_MODE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -format end -digits 1
report_checks -path_delay max -group_path_count 8 -fields {slew cap fanout} -digits 1 -format full_clock_expanded
