# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

set level $::env(LEVEL)
set layout build/$level/placed.odb
if {[info exists ::env(LAYOUT)]} {
    set layout $::env(LAYOUT)
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Pin rules give the edges allowed for each port pattern, first match wins.
# Every lane port stands on the face toward the center column, east in the
# lane's own frame. zsc_eq faces the two vertical channels and the top region.
set targets {
    zsc_lane {
        utilization 54
        square      1
        pins        {* east}
        banks       {fakeram_256x128 MY}
        chains      4
        top_layer   M6
        supply      M6
    }
    zsc_eq {
        utilization 52
        square      1
        pins        {* {west east south}}
        banks       {fakeram_256x128 MY}
        chains      4
        top_layer   M6
        supply      M6
    }
    zsc_top {
        aspect      1.5
        pins        {sin_* west sout_* west tr_* east ahb_* north fabric_* north
                     scan_* south test_mode south core_* south}
        partitions  {u_lane0 R0 u_lane1 MY u_lane2 R0 u_lane3 MY u_eq R0}
        chains      22
        own_chains  {scan_in[20] core_clk scan_in[21] fabric_clk}
        top_layer   M7
    }
}
set target [dict get $targets $level]

set utilization_slack 2.0
set keep_out          2.0
set channel_width     12.0
set partition_grid    1.728
set pin_span          0.94

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0
proc judge {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-22s %s" $name [string trim $detail]]
    } else {
        puts [format "FAIL  %-22s %s" $name [string trim $detail]]
        incr failures
    }
}

proc some {items} {
    if {[llength $items] == 0} {
        return ""
    }
    if {[llength $items] > 4} {
        return " ([join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more)"
    }
    return " ([join $items {, }])"
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# Plain assignments of the level's config.mk and common.mk, overridden by the
# environment as make exports it.
set settings {}
foreach file [list flow/common.mk flow/$level/config.mk] {
    if {![file exists $file]} continue
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $handle
}
proc setting {name} {
    global settings
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    return ""
}

# UTILIZATION plans the core below the target, by what taps, repair, the
# tree and hold buffers add later, and never by more than four points.
if {[dict exists $target utilization]} {
    set given  [setting UTILIZATION]
    set wanted [dict get $target utilization]
    judge setting/utilization [expr {[string is double -strict $given] && $given <= $wanted && $given >= $wanted - 4}] \
        "UTILIZATION is '$given', target $wanted"
}
set given [setting TOP_ROUTING_LAYER]
judge setting/top_layer [expr {$given eq [dict get $target top_layer]}] "TOP_ROUTING_LAYER is '$given', target [dict get $target top_layer]"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {[file extension $layout] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_64x256} {
        read_lef $platform/lef/$macro.lef
    }
    foreach partition {zsc_lane zsc_eq} {
        if {$level eq "zsc_top"} {
            read_lef build/$partition/$partition.lef
        }
    }
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area  [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

if {[dict exists $target square]} {
    judge outline/square [expr {abs($die_width - $die_height) < 0.01}] [format "die %.3f x %.3f um" $die_width $die_height]
}
if {[dict exists $target aspect]} {
    set ratio [expr {$die_width / $die_height}]
    judge outline/aspect [expr {abs($ratio - [dict get $target aspect]) <= 0.01 * [dict get $target aspect]}] \
        [format "die %.3f x %.3f um, ratio %.3f, target %.1f" $die_width $die_height $ratio [dict get $target aspect]]
}

# The core is sized from the scan netlist's area at UTILIZATION, so the
# placed utilization must stay within two points of that plan. The target
# itself is judged after routing (make own). Fill is not counted.
set used 0.0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
}
judge placement/placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances unplaced[some $unplaced]"
if {[dict exists $target utilization]} {
    set percent [expr {100.0 * $used / $core_area}]
    set planned [setting UTILIZATION]
    judge placement/utilization [expr {abs($percent - $planned) <= $utilization_slack}] \
        [format "%.1f%% of %.0f um2, plan %s%% within %.0f points" $percent $core_area $planned $utilization_slack]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc allowed_edges {rules name} {
    foreach {pattern edges} $rules {
        if {[string match $pattern $name]} {
            return $edges
        }
    }
    return {}
}

proc flow_edge {name} {
    foreach rule [setting PIN_RULES] {
        lassign [split $rule :] pattern edge
        if {[string match $pattern $name]} {
            return $edge
        }
    }
    return ""
}

set top_level [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
set misplaced {}
set misruled  {}
set too_high  {}
set supply    {}
set supplies  0
set too_far   {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set kind [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$kind in {POWER GROUND}} {
                incr supplies
                if {[dict exists $target supply] && $layer ne [dict get $target supply]} {
                    lappend supply "$name on $layer"
                }
                continue
            }
            set edge [edge_of $box]
            set allowed [allowed_edges [dict get $target pins] $name]
            if {$edge ni $allowed} {
                lappend misplaced "$name on $edge"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend too_high "$name on $layer"
            }
            if {$level eq "zsc_top" && $edge in {north south} && [microns [expr {[$box xMax] - [$die xMin]}]] > $pin_span * $die_width} {
                lappend too_far $name
            }
        }
    }
    if {$kind ni {POWER GROUND} && [setting PIN_RULES] ne "" && [flow_edge $name] ni [allowed_edges [dict get $target pins] $name]} {
        lappend misruled "$name to '[flow_edge $name]'"
    }
}
judge pins/edges    [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edges[some $misplaced]"
judge pins/rules    [expr {[llength $misruled] == 0}]  "[llength $misruled] pins sent elsewhere by PIN_RULES[some $misruled]"
judge pins/layers   [expr {[llength $too_high] == 0}]  "[llength $too_high] pins above [dict get $target top_layer][some $too_high]"
if {[dict exists $target supply]} {
    judge pins/supply [expr {$supplies > 0 && [llength $supply] == 0}] \
        "$supplies supply pin shapes, [llength $supply] off [dict get $target supply][some $supply]"
}
if {$level eq "zsc_top"} {
    judge pins/west_span [expr {[llength $too_far] == 0}] "[llength $too_far] north or south pins beyond [expr {round(100 * $pin_span)}]% of the width[some $too_far]"
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

if {[dict exists $target banks]} {
    lassign [dict get $target banks] bank_master bank_orient
    set banks {}
    set turned {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        lappend banks $inst
        if {[$inst getOrient] ne $bank_orient} {
            lappend turned "[$inst getName] [$inst getOrient]"
        }
    }
    judge macros/count  [expr {[llength $banks] == 8}]      "[llength $banks] banks, target 8"
    judge macros/orient [expr {[llength $turned] == 0}]     "[llength $turned] banks not $bank_orient[some $turned]"

    # Taps and end caps may stand at the edge of the keep-out.
    set margin [expr {round($keep_out * $dbu)}]
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        foreach bank $banks {
            set outline [$bank getBBox]
            if {[overlaps $box [expr {[$outline xMin] - $margin}] [expr {[$outline yMin] - $margin}] \
                                [expr {[$outline xMax] + $margin}] [expr {[$outline yMax] + $margin}]]} {
                lappend intruders "[$inst getName] at [$bank getName]"
                break
            }
        }
    }
    judge macros/keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $keep_out um of a bank[some $intruders]"
}

if {[dict exists $target partitions]} {
    set turned {}
    set off_grid {}
    set boxes {}
    dict for {name orient} [dict get $target partitions] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend turned "$name missing"
            continue
        }
        if {[$inst getOrient] ne $orient} {
            lappend turned "$name [$inst getOrient]"
        }
        set x [microns [[$inst getBBox] xMin]]
        set steps [expr {$x / $partition_grid}]
        if {abs($steps - round($steps)) > 1e-3} {
            lappend off_grid [format "%s at x %.3f" $name $x]
        }
        dict set boxes $name [$inst getBBox]
    }
    judge macros/orient [expr {[llength $turned] == 0}]   "[llength $turned] partitions off their orientation[some $turned]"
    judge macros/grid   [expr {[llength $off_grid] == 0}] "[llength $off_grid] partitions off the $partition_grid um grid[some $off_grid]"

    # Channels are the gaps between neighbours in a row and between the rows.
    set wide {}
    foreach {first second} {u_lane0 u_eq u_eq u_lane1} {
        if {![dict exists $boxes $first] || ![dict exists $boxes $second]} continue
        set gap [microns [expr {[[dict get $boxes $second] xMin] - [[dict get $boxes $first] xMax]}]]
        if {$gap > $channel_width + 1e-3} {
            lappend wide [format "%s to %s %.2f um" $first $second $gap]
        }
    }
    foreach {upper lower} {u_lane0 u_lane2 u_lane1 u_lane3} {
        if {![dict exists $boxes $upper] || ![dict exists $boxes $lower]} continue
        set gap [microns [expr {[[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]}]]
        if {$gap > $channel_width + 1e-3} {
            lappend wide [format "%s to %s %.2f um" $upper $lower $gap]
        }
    }
    judge channels/width [expr {[llength $wide] == 0}] "[llength $wide] channels over $channel_width um[some $wide]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is followed from its scan_in port, through buffers and inverters,
# from each scan flop's output to the next scan input or a scan_out port.
proc passes_through {inst} {
    return [regexp {^(BUF|INV|HB\d)} [[$inst getMaster] getName]]
}

proc loads_of {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[passes_through $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set found [concat $found [loads_of [$output getNet]]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

proc scan_step {loads} {
    set steps {}
    foreach load $loads {
        if {[string match *dbBTerm* $load]} {
            if {[string match scan_out* [$load getName]]} {
                lappend steps $load
            }
        } elseif {[[$load getMTerm] getName] eq "SI" || [string match scan_in* [[$load getMTerm] getName]]} {
            lappend steps $load
        }
    }
    return $steps
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASR* $master]} {
        lappend plain_flops [$inst getName]
    }
}

set chains 0
set broken {}
set mixed  {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set head [$bterm getName]
    set steps [scan_step [loads_of [$bterm getNet]]]
    set length 0
    set roots {}
    while {[llength $steps] == 1} {
        set step [lindex $steps 0]
        if {[string match *dbBTerm* $step]} break
        set inst [$step getInst]
        if {[[$inst getMaster] isBlock]} {
            set steps [list block]
            break
        }
        if {[dict get $scan_flops [$inst getName]]} {
            set steps {}
            break
        }
        dict set scan_flops [$inst getName] 1
        dict set roots [clock_root $inst] 1
        incr length
        set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
        set steps [scan_step [loads_of [[$inst findITerm $output] getNet]]]
    }
    if {[llength $steps] == 1 && ($steps eq "block" || [string match scan_out* [[lindex $steps 0] getName]])} {
        incr chains
    } else {
        lappend broken $head
    }
    if {[dict exists $target own_chains] && [dict exists [dict get $target own_chains] $head]} {
        set wanted [dict get [dict get $target own_chains] $head]
        if {[dict keys $roots] ne [list $wanted]} {
            lappend mixed "$head on [join [dict keys $roots] /]"
        }
    }
}
set stray [dict keys [dict filter $scan_flops value 0]]
judge scan/chains   [expr {$chains == [dict get $target chains] && [llength $broken] == 0}] \
    "$chains chains, target [dict get $target chains]; [llength $broken] broken[some $broken]"
judge scan/coverage [expr {[llength $stray] == 0 && [llength $plain_flops] == 0}] \
    "[llength $stray] scan flops on no chain[some $stray]; [llength $plain_flops] flops without scan[some $plain_flops]"
if {[dict exists $target own_chains]} {
    judge scan/domains [expr {[llength $mixed] == 0}] "[llength $mixed] chains off their own clock[some $mixed]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN FAIL $level: $failures checks failed"
    exit 1
}
puts "FLOORPLAN PASS $level"
