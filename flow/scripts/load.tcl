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
# Timing views
# -----------------------------------------------------------------------------

# Placement times at SS alone. The clock tree and routing stages load SS, TT
# and FF together (STAGE_CORNERS), so that hold is repaired at each. A partition
# view is written in a session of one corner (LIB_CORNER), because with both
# loaded the fast view takes the slow clock-to-output.
set corners {SS}
if {[info exists ::env(LIB_CORNER)]} {
  set corners [list $::env(LIB_CORNER)]
} elseif {[info exists ::env(STAGE_CORNERS)]} {
  set corners $::env(STAGE_CORNERS)
}
set lib_corner [lindex $corners 0]
set corner_flag {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
source $platform/liberty_suppressions.tcl
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_flag [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_flag [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
  }
  foreach lib [env_list ADDITIONAL_LIBS] {
    read_liberty {*}$corner_flag $lib
  }
  foreach lib [env_list PARTITION_LIBS] {
    read_liberty {*}$corner_flag [regsub {_ss\.lib$} $lib "_[string tolower $corner].lib"]
  }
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

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# HOLD_CELLS names delay cells that only hold repair may use, since the top's
# input buffers became HB cells of 82 ps when they were free for every step.
proc repair_hold {} {
  set cells [env_list HOLD_CELLS]
  if {$cells ne ""} {
    unset_dont_use [get_lib_cells $cells]
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
  if {$cells ne ""} {
    set_dont_use [get_lib_cells $cells]
  }
}

# -----------------------------------------------------------------------------
# Slack of each loaded corner
# -----------------------------------------------------------------------------

proc report_corner_slacks {stage {channel stdout}} {
  foreach corner $::corners {
    # A session of one corner has only the timer's default scene.
    set scene [sta::find_scene [expr {[llength $::corners] > 1 ? $corner : "default"}]]
    puts $channel [format "%-8s %-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
