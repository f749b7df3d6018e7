# =============================================================================
# place.tcl : global placement, scan stitching and timing repair
# =============================================================================

set input_db $::env(OUT)/4_pdn.odb
source flow/scripts/load.tcl

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The fanout limit is the flow's own, so that scan_en, the reset and the
# clock-gate enables get buffer trees rather than one chain per net.
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Timing-driven placement keeps the buffers that its own repair inserts. With
# fences those stayed where the port stages had been before the move, and a
# path inside the sout_ stage crossed u_lane2 twice (run 31), so the buffers
# are dropped and repair runs after the move.
set keep_repair {}
if {[env_list FENCES] ne ""} {
  set keep_repair {-keep_resize_below_overflow 0}
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$keep_repair
if {[env_list FENCES] ne ""} {
  source flow/scripts/fences.tcl
}

# The partition budget leaves about 150 ps inside for a port path, so the
# register behind each port is placed at its pin before the chains are cut.
source flow/scripts/port_registers.tcl
source flow/scripts/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Electrical and timing repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
write_db $out/5_1_repaired.odb

estimate_parasitics -placement
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer -verbose
detailed_placement

# -----------------------------------------------------------------------------
# SLVT recovery
# -----------------------------------------------------------------------------

# Slacks are read once, before any swap. LVT twins have the same footprint,
# so the placement stays legal, and a last repair pass mends any path that
# the swaps pushed over.
estimate_parasitics -placement
set recovered 0
set swaps     {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_SL$} $reference {_ASAP7_75t_L} twin]} continue
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set slack  [get_property $output slack_max]
  if {$slack > $::env(SLVT_RECOVERY_PS)} {
    lappend swaps $cell $twin
  }
}
foreach {cell twin} $swaps {
  replace_cell $cell $twin
  incr recovered
}
puts "place: $recovered SLVT cells recovered to LVT"

estimate_parasitics -placement
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $out/placed.odb
