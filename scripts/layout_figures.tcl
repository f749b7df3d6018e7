# ============================================================================
# layout_figures.tcl : utilization, SLVT share, channels and margins
# ============================================================================

# The routed layout is judged where it exists, since the utilization target
# holds after routing.
set level $::env(LEVEL)
set layout build/$level/final.odb
if {![file exists $layout]} {
    set layout build/$level/placed.odb
}
if {[info exists ::env(LAYOUT)]} {
    set layout $::env(LAYOUT)
}
puts "LAYOUT INFO  layout                   $layout"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_targets {zsc_lane 54 zsc_eq 52}
set utilization_slack   2.0
set slvt_limit          25.0
set channel_limit       12.0

# Margins of the base outline (west, south, north, east), as the
# specification's outline table (section 7.1) gives them to 0.1 um.
# Revision B passes its own in MARGINS.
set margin_targets {24.2 17.3 27.9 41.0}
if {[info exists ::env(MARGINS)]} {
    set margin_targets $::env(MARGINS)
}
set margin_slack 0.05

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0
proc judge {name passed detail} {
    global failures
    set word [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        incr failures
    }
    puts [format "LAYOUT %s  %-24s %s" $word $name $detail]
}

proc give_up {reason} {
    global level
    puts "LAYOUT FAIL $level: $reason"
    exit 1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {![file exists $layout]} {
    give_up "$layout does not exist"
}
if {[file extension $layout] eq ".def"} {
    set lefs $::env(FLOW_HOME)/platforms/asap7/lef
    set views [list $lefs/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend views $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend views $lefs/fakeram_256x128.lef $lefs/fakeram7_64x256.lef
    if {$level eq "zsc_top"} {
        lappend views build/zsc_lane/zsc_lane.lef build/zsc_eq/zsc_eq.lef
    }
    foreach view $views {
        if {[catch {read_lef $view} message]} {
            give_up "$view can't be read: $message"
        }
    }
    if {[catch {read_def $layout} message]} {
        give_up "$layout can't be read: $message"
    }
} elseif {[catch {read_db $layout} message]} {
    give_up "$layout can't be read: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    give_up "$layout holds no block named $level"
}
set dbu  [expr {double([$block getDbUnitsPerMicron])}]
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0} {
    give_up "$layout has no rows, so no core area"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Every instance counts, taps and ties too, as in report_design_area, but
# not fill or decap cells, which sign-off leaves out as well.
set physical {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set cell_area     0.0
set physical_area 0.0
set macro_area    0.0
set cells         0
set slvt_cells    0
set slvt_area     0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in $physical} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
            set slvt_area [expr {$slvt_area + $area}]
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
set detail [format "%.1f%% of %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2)" \
                $utilization $core_area $cell_area $physical_area $macro_area]
if {[dict exists $utilization_targets $level]} {
    set wanted [dict get $utilization_targets $level]
    judge utilization [expr {abs($utilization - $wanted) <= $utilization_slack}] \
        "$detail, target $wanted% within [format %.0f $utilization_slack] points"
} else {
    puts [format "LAYOUT INFO  %-24s %s" utilization $detail]
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Taps, end caps and fill are left out of the count, since they would dilute
# the share.
if {$cells == 0} {
    judge slvt 0 "no standard cells found"
} else {
    set share [expr {100.0 * $slvt_cells / $cells}]
    judge slvt [expr {$share <= $slvt_limit}] \
        [format "%d of %d cells (%.1f%%, %.1f%% of their area), limit %.0f%%" \
             $slvt_cells $cells $share [expr {100.0 * $slvt_area / $cell_area}] $slvt_limit]
}

# ----------------------------------------------------------------------------
# Channels and margins at the top
# ----------------------------------------------------------------------------

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

if {$level eq "zsc_top"} {
    set partitions {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] in {zsc_lane zsc_eq}} {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                judge placed/[$inst getName] 0 "partition is not placed"
                continue
            }
            dict set partitions [$inst getName] [$inst getBBox]
        }
    }
    if {[dict size $partitions] != 5} {
        judge partitions 0 "[dict size $partitions] placed partitions, four lanes and zsc_eq expected"
    }

    # A vertical channel lies between partitions in neighbouring columns,
    # a horizontal one between partitions stacked in one column. The top
    # region has no box of its own, so the channels beside it are measured
    # to the partitions of the center column.
    set names [lsort [dict keys $partitions]]
    set channels {}
    foreach left $names {
        foreach right $names {
            set a [dict get $partitions $left]
            set b [dict get $partitions $right]
            if {$left eq $right || [$b xMin] < [$a xMax]} continue
            set between 0
            foreach other $names {
                set c [dict get $partitions $other]
                if {$other ni [list $left $right] && [$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin]} {
                    set between 1
                }
            }
            if {!$between} {
                lappend channels [list "$left|$right" [microns [expr {[$b xMin] - [$a xMax]}]]]
            }
        }
    }
    foreach lower $names {
        foreach upper $names {
            set a [dict get $partitions $lower]
            set b [dict get $partitions $upper]
            if {$lower eq $upper || [$b yMin] < [$a yMax]} continue
            if {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} continue
            lappend channels [list "$lower|$upper" [microns [expr {[$b yMin] - [$a yMax]}]]]
        }
    }

    # Overlapping boxes give no channel above, so they are caught here.
    foreach first $names {
        foreach second $names {
            if {[string compare $first $second] >= 0} continue
            set a [dict get $partitions $first]
            set b [dict get $partitions $second]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                judge overlap/$first|$second 0 "partitions overlap"
            }
        }
    }

    if {[llength $channels] == 0 && [dict size $partitions] > 1} {
        judge channels 0 "no channel found between the partitions"
    }
    foreach channel [lsort -index 0 $channels] {
        lassign $channel name width
        judge channel/$name [expr {$width >= 0 && $width <= $channel_limit + 1e-3}] \
            [format "%.3f um, at most %.0f um" $width $channel_limit]
    }

    if {[dict size $partitions]} {
        set west  [tcl::mathfunc::min {*}[lmap box [dict values $partitions] {$box xMin}]]
        set south [tcl::mathfunc::min {*}[lmap box [dict values $partitions] {$box yMin}]]
        set north [tcl::mathfunc::max {*}[lmap box [dict values $partitions] {$box yMax}]]
        set east  [tcl::mathfunc::max {*}[lmap box [dict values $partitions] {$box xMax}]]
        set margins [list [microns [expr {$west - [$die xMin]}]] [microns [expr {$south - [$die yMin]}]] \
                          [microns [expr {[$die yMax] - $north}]] [microns [expr {[$die xMax] - $east}]]]
        foreach side {west south north east} measured $margins wanted $margin_targets {
            judge margin/$side [expr {$wanted ne "" && abs($measured - $wanted) <= $margin_slack + 1e-6}] \
                [format "%.3f um, floorplan %s um" $measured $wanted]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "LAYOUT FAIL $level: $failures checks failed"
    exit 1
}
puts "LAYOUT PASS $level"
