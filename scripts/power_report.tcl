# =============================================================================
# power_report.tcl : typical-corner power of one level from an activity file
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Typical views
# -----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]] 0]
  }
}

# The banks have a single view and the partitions a slow-corner abstract.
# They are read only for the pin loads on the nets around them, and their
# power is left out of the result.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Layout, constraints and parasitics
# -----------------------------------------------------------------------------

read_db $::env(POWER_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# A pin on a defined clock takes the clock's activity, not the dump's, which
# would keep every gated branch running. The clocks are removed, so that the
# dump sets every clock pin as it sets the rest.
delete_clock [all_clocks]

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Activity and power
# -----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power
report_power -digits 6 -format json > $::env(POWER_JSON)

# Hard blocks, whichever group their views put them in
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [sta::find_instance [$inst getName]]
  }
}
report_power -instances $blocks -digits 6 -format json > $::env(POWER_BLOCKS_JSON)
