# =============================================================================
# load.tcl : read views, design and constraints of a stage
# =============================================================================

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
file mkdir $out/reports

# -----------------------------------------------------------------------------
# Timing views of one corner
# -----------------------------------------------------------------------------

# Every stage times at SS. A view of another corner is written in a session
# of its own, so that it never mixes corners.
set lib_corner SS
if {[info exists ::env(LIB_CORNER)]} {
  set lib_corner $::env(LIB_CORNER)
}
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*]] 0]
  }
}
foreach lib [concat [env_list ADDITIONAL_LIBS] [env_list PARTITION_LIBS]] {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Layout views and netlist
# -----------------------------------------------------------------------------

if {$input_db eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [concat [env_list ADDITIONAL_LEFS] [env_list PARTITION_LEFS]] {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_DIR)/synth.v
  link_design $::env(DESIGN_NAME)
} else {
  read_db $input_db
}

# -----------------------------------------------------------------------------
# Constraints and parasitic estimates
# -----------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_LIST)
