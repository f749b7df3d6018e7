# =============================================================================
# setup_table.tcl : setup slack at SS of every register input, in func mode
# =============================================================================

# Run by eco.tcl in its seventh round, in a session of its own with
# LIB_CORNER = SS and SIGNOFF_MODE = func: the round itself loads FF alone.
# Writes one line for each register data input (and each input pin of a
# register that has no data pin set apart): its timing name and its setup
# slack in ps. A pin with no path gets 1e6.
set ::clock_tree_built 1
set input_db $::env(ECO_TABLE_DB)
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_TABLE_SPEF)
# The SDC again, so that its port budgets count from the extracted arrivals,
# as in sign-off's sessions (see eco_clock.tcl).
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set channel [open $::env(ECO_TABLE_OUT) w]
set count 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack 1e6
  }
  puts $channel [format "%s %.3f" [get_full_name $pin] $slack]
  incr count
}
close $channel
puts "setup_table: $count register inputs at SS"
