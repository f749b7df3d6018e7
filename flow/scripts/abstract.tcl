# =============================================================================
# abstract.tcl : partition LEF and one-corner Liberty view
# =============================================================================

# The SDC leaves out the clock driver while views are written, because
# write_timing_model would add its delay to every arc.
set ::writing_views    1
set ::clock_tree_built 1
set input_db $::env(OUT)/final.odb
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
read_spef $out/final.spef

set name $::env(DESIGN_NAME)
set view_corner [string tolower $lib_corner]
write_timing_model -library_name ${name}_$view_corner $out/${name}_$view_corner.lib

if {$lib_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
