# ============================================================================
# scan_enable.tcl : scan enables held off in functional mode
# ============================================================================

# Functional mode gives the top's scan inputs a false path, because the
# kit's scan flops also carry SI checks without an SE condition. That holds
# only while every scan flop's SE pin is 0 under the mode's case analysis,
# which this script checks on the final netlist.

set design    zsc_top
set netlist   build/zsc_top/final.v
set sdc       constraints/zsc_top.sdc
set libraries [list build/zsc_lane/zsc_lane_ss.lib build/zsc_eq/zsc_eq_ss.lib]
if {[info exists ::env(SCAN_DESIGN)]} {
    set design    $::env(SCAN_DESIGN)
    set netlist   $::env(SCAN_NETLIST)
    set sdc       $::env(SCAN_SDC)
    set libraries {}
}
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Netlist and functional-mode constraints
# ----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
    }
}
foreach lib [concat $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib $libraries] {
    if {![file exists $lib]} {
        puts "SCAN FAIL  view                     $lib is missing"
        exit 1
    }
    read_liberty $lib
}
if {![file exists $netlist] || ![file exists $sdc]} {
    puts "SCAN FAIL  view                     $netlist or $sdc is missing"
    exit 1
}
read_verilog $netlist
link_design $design
set ::env(SIGNOFF_MODE) func
source $sdc

# ----------------------------------------------------------------------------
# SE pins
# ----------------------------------------------------------------------------

set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set free {}
foreach flop $flops {
    set pin [get_pins -of_objects $flop -filter "name == SE"]
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
        lappend free [get_full_name $pin]
    }
}
if {[llength $flops] == 0} {
    puts "SCAN FAIL  func/SE                  no scan flop in $netlist"
    exit 1
}
if {[llength $free] > 0} {
    puts [format "SCAN FAIL  func/SE                  %d of %d scan flops not held at SE = 0, first %s" \
        [llength $free] [llength $flops] [lindex $free 0]]
    exit 1
}
puts [format "SCAN PASS  func/SE                  %d scan flops held at SE = 0" [llength $flops]]
