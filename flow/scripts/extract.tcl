# =============================================================================
# extract.tcl : routed parasitics read for each corner
# =============================================================================

# Extraction rewrites the wires without the router's patches, so it runs in a
# session of its own and the caller's session keeps the routed wires as they
# are. Each corner reads the SPEF for itself, since a single read left FF
# hold 6 ps off.
proc read_routed_parasitics {input_db name} {
  set spef $::out/$name.spef
  set script $::out/reports/${name}_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $input_db"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  if {[llength $::corners] == 1} {
    # A session of one corner has no named corners (the ECO's seventh round
    # loads FF alone).
    read_spef $spef
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
