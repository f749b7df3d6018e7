# =============================================================================
# finish.tcl : final database, netlist, parasitics and timing report
# =============================================================================

set ::clock_tree_built 1
set input_db $::env(OUT)/8_eco.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set input_db $::env(FINISH_INPUT)
}
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

set report [open $out/reports/final_timing.txt w]
report_corner_slacks final $report
close $report
report_corner_slacks final
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/final_hold.txt
report_clock_skew -digits 1 > $out/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
