# ============================================================================
# zsc_lane.sdc : lane partition constraints, functional and shift modes
# ============================================================================

# Sign-off sets SIGNOFF_MODE to func or shift. Without it, as in the flow, the
# functional clock is timed with scan_en free, so that repair also sees the
# shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "zsc_lane.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The flow takes its synthesis period from the first clk_period line.
set clk_period 909
if {$mode eq "shift"} {
    set clk_period 10000
}

create_clock -name core_clk -period $clk_period [get_ports core_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds scan shift off.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode selects the scan inputs on every flop.
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The flow sets writing_views while it writes the timing views. The clock
# driver is then left out, because write_timing_model would add its delay
# to every arc of the view.
set driven [all_inputs]
if {[info exists ::writing_views] && $::writing_views} {
    set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Partition budget
# ----------------------------------------------------------------------------

# A path between partitions is registered at both ends. It has 20% of the
# period inside each partition (182 ps), 40% on the top-level wire (364 ps),
# and 20% held back for uncertainty, OCV and skew between levels. Every port
# therefore sees 80% of the period outside (727 ps, and 8 ns in shift).
#
# For hold, an output changes no sooner than 36 ps after the mean arrival,
# and an input counts on that. The hold delay then stands on the sending
# side, whose path to the pin has no setup time to meet. At the receiving
# register the 182 ps left SDFHx1's setup (73 ps at SS), both uncertainties
# and OCV on the clock, and a hold buffer that covered FF broke setup at SS.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival core_clk]
set port_delay [expr {0.8 * $clk_period}]
set port_hold  36

set data_in  [get_ports -filter "direction == input && name != core_clk && name != scan_en" *]
set data_out [all_outputs]
set_input_delay  {*}$outside -max $port_delay $data_in
set_input_delay  {*}$outside -min $port_hold  $data_in
set_output_delay {*}$outside -max $port_delay $data_out
set_output_delay {*}$outside -min -$port_hold $data_out

set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

if {$mode eq "flow"} {
    # scan_en changes only between shift cycles, 10 ns apart, and never at
    # speed. Its paths to thousands of scan and gate enables get ten core
    # periods in the flow, and sign-off holds it by case analysis instead.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9  -hold  -from [get_ports scan_en]
}
