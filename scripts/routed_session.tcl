# =============================================================================
# routed_session.tcl : routed level's views, parasitics and constraints
# =============================================================================

# The level's Liberty at LIB_CORNER, as the flow loads it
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

# The SDC picks the register nearest the mean clock arrival as the port
# budgets' reference, so it is read after the parasitics and with the tree
# marked as built, as sign-off's sessions read it.
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
