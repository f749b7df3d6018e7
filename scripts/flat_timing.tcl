# ============================================================================
# flat_timing.tcl : flat timing and core clock tree of the hierarchy
# ============================================================================

set corner SS
if {[info exists ::env(TIMING_CORNER)]} {
    set corner $::env(TIMING_CORNER)
}
if {$corner ni {SS FF}} {
    error "flat_timing.tcl: TIMING_CORNER is '$corner', not SS or FF"
}
set build build
if {[info exists ::env(FLAT_BUILD)]} {
    set build $::env(FLAT_BUILD)
}
set work build/ownsta/flat
if {[info exists ::env(FLAT_WORK)]} {
    set work $::env(FLAT_WORK)
}
file mkdir $work/$corner

set platform  $::env(FLOW_HOME)/platforms/asap7
set top       zsc_top
set levels    {zsc_top zsc_lane zsc_eq}
set insertion_limit 595.0
set skew_limit      100.0

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0
set estimated {}
proc judge {name passed detail} {
    global failures estimated
    set word [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        incr failures
    }
    if {[llength $estimated]} {
        append detail " ESTIMATED"
    }
    puts [format "FLAT %s  %-24s %s" $word $name $detail]
}

proc inform {name detail} {
    global estimated
    if {[llength $estimated]} {
        append detail " ESTIMATED"
    }
    puts [format "FLAT INFO  %-24s %s" $name $detail]
}

# ----------------------------------------------------------------------------
# Netlist and parasitics of each level
# ----------------------------------------------------------------------------

# A routed level brings its own netlist and extracted SPEF. An unrouted one
# is estimated from its placed database in an OpenROAD session of its own,
# because OpenROAD holds one database at a time. The top's session reads the
# partitions' views, so that their clock pins give clock nets the clock RC.
set estimate_script {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
        }
    }
    foreach lib [concat $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib $::env(ESTIMATE_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(ESTIMATE_DB)
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
    write_verilog $::env(ESTIMATE_OUT).v
}

set views {}
foreach level $levels {
    set netlist $build/$level/final.v
    set spef    $build/$level/final.spef
    set odb     $build/$level/placed.odb
    if {[file exists $netlist] && [file exists $spef]} {
        dict set views $level [list $netlist $spef extracted]
        continue
    }
    if {![file exists $odb]} {
        judge inputs/$level 0 "neither $netlist with $spef nor $odb"
        puts "FLAT FAIL $corner: $level can't be read"
        exit 1
    }
    lappend estimated $level
    set stem $work/estimate/$level
    file mkdir $work/estimate
    set newest [expr {max([file mtime $odb], [file mtime [info script]])}]
    set fresh [expr {[file exists $stem.spef] && [file exists $stem.v] &&
                     [file mtime $stem.spef] >= $newest && [file mtime $stem.v] >= $newest}]
    if {!$fresh} {
        set handle [open $stem.tcl w]
        puts $handle $estimate_script
        close $handle
        set ::env(ESTIMATE_DB)   $odb
        set ::env(ESTIMATE_OUT)  $stem
        set ::env(ESTIMATE_LIBS) {}
        if {$level eq $top} {
            set ::env(ESTIMATE_LIBS) [lmap part [lrange $levels 1 end] {string cat $build/$part/${part}_ss.lib}]
        }
        if {[catch {exec openroad -no_init -no_splash -exit $stem.tcl > $stem.log 2>@1}]} {
            judge inputs/$level 0 "placement parasitics not estimated from $odb, see $stem.log"
            puts "FLAT FAIL $corner: $level can't be read"
            exit 1
        }
    }
    dict set views $level [list $stem.v $stem.spef "estimated from placement"]
}
foreach level $levels {
    lassign [dict get $views $level] netlist spef kind
    puts [format "FLAT INFO  %-24s %s %s (%s)" view/$level $netlist $spef $kind]
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
    }
}

# The memories have a typical view only, which serves both corners.
foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach level [lreverse $levels] {
    read_verilog [lindex [dict get $views $level] 0]
}
link_design $top
sta::set_thread_count 4

set partitions {}
foreach level [lrange $levels 1 end] {
    foreach cell [get_cells -quiet -filter "ref_name == $level" *] {
        dict set partitions [get_full_name $cell] $level
    }
}
if {[dict size $partitions] == 0} {
    judge inputs/partitions 0 "$top instantiates none of [lrange $levels 1 end]"
    puts "FLAT FAIL $corner: no hierarchy"
    exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {file args} {
    set divider /
    regexp {\*DIVIDER\s+(\S)} [exec grep -m1 DIVIDER $file] -> divider
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

read_parasitics [lindex [dict get $views $top] 1]
dict for {instance level} $partitions {
    read_parasitics [lindex [dict get $views $level] 1] -path $instance
}
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated ?
regexp {Found (\d+) unannotated} $annotation -> unannotated
inform parasitics "$unannotated drivers without parasitics"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets then count from the mean arrival of the propagated clock,
# as at sign-off. The parasitics are read first, as in sign-off's sessions,
# so that the register nearest the mean is picked with the wires' delays:
# picked without them (until this was changed), the reference register stood
# 9.4 ps later at SS and 30.2 ps earlier at FF than sign-off's on run 60,
# and the flat view read setup -3.0 ps and hold -20.9 ps on port paths that
# sign-off reads at +6.3 and +9.3 ps with the same cell and wire delays.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The top's constraints name no bank, because the banks sit inside the lane
# and equality partitions. Their typical-only view takes the partitions' 10%.
set banks [get_lib_cells -quiet */fakeram_256x128]
if {[llength $banks]} {
    set_timing_derate -early 0.90 -cell_delay $banks
    set_timing_derate -late  1.10 -cell_delay $banks
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

if {$corner eq "SS"} {
    judge setup/$corner [expr {$setup_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
} else {
    inform setup/$corner [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
}
judge hold/$corner [expr {$hold_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $work/$corner/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $work/$corner/hold_paths.rpt
puts "Worst endpoints (full paths in $work/$corner):"
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

# ----------------------------------------------------------------------------
# Core clock insertion and skew
# ----------------------------------------------------------------------------

# Latency is the late arrival of core_clk's rising edge at every register
# clock pin, counted from the source, so the port's driving cell is in it.
# Every register of the design is rising-edge triggered. The banks' clock
# pins are no registers and are reported apart.
sta::find_timing_cmd 1
set latencies {}
set macros {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set name  [get_full_name $pin]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        lappend macros [list [sta::time_sta_ui [$path arrival]] $name]
        continue
    }
    set group $top
    set first [lindex [split $name /] 0]
    if {[dict exists $partitions $first]} {
        set group $first
    }
    dict lappend latencies $group [list [sta::time_sta_ui [$path arrival]] $name]
}

proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    set total 0.0
    foreach entry $sorted {
        set total [expr {$total + [lindex $entry 0]}]
    }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $sorted]}]]
}

set every {}
foreach group [concat $top [dict keys $partitions]] {
    if {![dict exists $latencies $group]} {
        judge clock/$group 0 "no register clock pin reached by core_clk"
        continue
    }
    set entries [dict get $latencies $group]
    set every [concat $every $entries]
    lassign [spread $entries] low high mean
    set insertion [lindex $high 0]
    set skew [expr {$insertion - [lindex $low 0]}]
    judge clock/$group [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}] \
        [format "%d registers, insertion %.1f ps (mean %.1f), skew %.1f ps" [llength $entries] $insertion $mean $skew]
}
if {[llength $every]} {
    lassign [spread $every] low high mean
    set insertion [lindex $high 0]
    set skew [expr {$insertion - [lindex $low 0]}]
    judge clock/insertion [expr {$insertion <= $insertion_limit}] \
        [format "%.1f ps at %s, limit %.0f ps" $insertion [lindex $high 1] $insertion_limit]
    judge clock/skew [expr {$skew <= $skew_limit}] \
        [format "%.1f ps, %s at %.1f ps, limit %.0f ps" $skew [lindex $low 1] [lindex $low 0] $skew_limit]
}
if {[llength $macros]} {
    lassign [spread $macros] low high mean
    inform clock/macros [format "%d memory clock pins, %.1f to %.1f ps" [llength $macros] [lindex $low 0] [lindex $high 0]]
}

# ----------------------------------------------------------------------------
# Data paths with ideal clocks
# ----------------------------------------------------------------------------

# A placed database has no clock tree yet, so the propagated figures above
# mostly show the unbuffered clock nets. Ideal clocks give the data paths.
if {[llength $estimated]} {
    unset_propagated_clock [all_clocks]
    inform slack/$corner [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" \
                              [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $work/$corner/setup_paths_ideal.rpt
    report_checks -path_delay max -format end -group_path_count 3 -digits 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set basis ""
if {[llength $estimated]} {
    set basis " (ESTIMATED: placement parasitics of [join $estimated {, }])"
}
if {$failures} {
    puts "FLAT FAIL $corner: $failures checks failed$basis"
    exit 1
}
puts "FLAT PASS $corner$basis"
