# ============================================================================
# zsc_top.sdc : top-level constraints, functional and shift modes
# ============================================================================

# Sign-off sets SIGNOFF_MODE to func or shift. Without it, as in the flow, the
# functional clocks are timed with scan_en and test_mode free, so that repair
# also sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "zsc_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The flow takes its synthesis period from the first clk_period line.
set clk_period    909
set fabric_period 2000
if {$mode eq "shift"} {
    set clk_period    10000
    set fabric_period 10000
}

create_clock -name core_clk   -period $clk_period    [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The microcode store has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds scan shift and the reset bypass off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]

    # With scan_en at 0 every scan flop's SE pin is 0, so SI is never
    # sampled, but the kit's scan flops also carry SI setup and hold checks
    # without an SE condition. Their scan inputs get a false path here and
    # are timed in shift mode; make own-scan-enable checks the SE pins.
    set func_scan_data [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SI"]
    if {[llength $func_scan_data] > 0} {
        set_false_path -to $func_scan_data
    }
} elseif {$mode eq "shift"} {
    # Shift mode selects the scan inputs, opens every clock gate and
    # bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The flow sets writing_views while it writes the timing views. The clock
# drivers are then left out, because write_timing_model would add their
# delay to every arc of the view.
set driven [all_inputs]
if {[info exists ::writing_views] && $::writing_views} {
    set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal edge before it.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Streams, west edge
set stream_in  [get_ports -filter "direction == input"  {sin_* sout_*}]
set stream_out [get_ports -filter "direction == output" {sin_* sout_*}]
set_input_delay  {*}$core_outside -max 410 $stream_in
set_input_delay  {*}$core_outside -min 0   $stream_in
set_output_delay {*}$core_outside -max 410 $stream_out
set_output_delay {*}$core_outside -min 0   $stream_out

# Transcript, east edge
set transcript_in  [get_ports -filter "direction == input"  tr_*]
set transcript_out [get_ports -filter "direction == output" tr_*]
set_input_delay  {*}$core_outside -max 500 $transcript_in
set_input_delay  {*}$core_outside -min 0   $transcript_in
set_output_delay {*}$core_outside -max 500 $transcript_out
set_output_delay {*}$core_outside -min 0   $transcript_out

# AHB-Lite, north edge, fabric_clk
set ahb_in  [get_ports -filter "direction == input"  ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric_outside -max 800 $ahb_in
set_input_delay  {*}$fabric_outside -min 0   $ahb_in
set_output_delay {*}$fabric_outside -max 800 $ahb_out
set_output_delay {*}$fabric_outside -min 0   $ahb_out

# Scan chains, south edge
# Chains 0 to 20 shift on core_clk and chain 21 on fabric_clk. A quarter of
# the period is left outside, in every mode, because the chains of the
# partitions reach their first flops through the top-level wiring.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in    [get_ports $core_scan_in]
set core_scan_out   [get_ports $core_scan_out]
set fabric_scan_in  [get_ports {scan_in[21]}]
set fabric_scan_out [get_ports {scan_out[21]}]
set core_scan_delay   [expr {0.25 * $clk_period}]
set fabric_scan_delay [expr {0.25 * $fabric_period}]
set_input_delay  {*}$core_outside   -max $core_scan_delay   $core_scan_in
set_input_delay  {*}$core_outside   -min 0                  $core_scan_in
set_output_delay {*}$core_outside   -max $core_scan_delay   $core_scan_out
set_output_delay {*}$core_outside   -min 0                  $core_scan_out
set_input_delay  {*}$fabric_outside -max $fabric_scan_delay $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0                  $fabric_scan_in
set_output_delay {*}$fabric_outside -max $fabric_scan_delay $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0                  $fabric_scan_out

# Test controls, south edge
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 0 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls

# ----------------------------------------------------------------------------
# Test controls in the flow
# ----------------------------------------------------------------------------

if {$mode eq "flow"} {
    # scan_en and test_mode change only between shift cycles, 10 ns apart,
    # and never at speed. Their paths to the scan, gate and reset bypass
    # enables get ten core periods in the flow, and sign-off holds them by
    # case analysis instead.
    set_multicycle_path 10 -setup -from $test_controls
    set_multicycle_path 9  -hold  -from $test_controls

    # The bound of the clock crossing below would take precedence over the
    # multicycle at the fabric domain's scan and gate enables, so those
    # paths get the same ten periods as a bound of their own.
    set_max_delay [expr {10 * $clk_period}] -from $test_controls -to [get_clocks fabric_clk]

    # Scan data moves only in shift mode, at the 10 ns period, and the
    # chains hop between the margins and the top region. Their setup gets
    # ten core periods here, and hold stays at the same edge.
    # Before scan insertion there are no scan flops.
    set scan_data [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SI"]
    if {[llength $scan_data] > 0} {
        set_multicycle_path 10 -setup -to $scan_data
        set_multicycle_path 9  -hold  -to $scan_data
    }
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# core_clk and fabric_clk are asynchronous. Every path between them is a
# synchronized request or acknowledge, or data held stable while the other
# side samples it, so its delay is bounded to one core period and hold is
# not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asserted without a clock and released through their own
# synchronizers, so the ports are bounded to one core period with no hold
# check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
