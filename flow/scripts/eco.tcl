# =============================================================================
# eco.tcl : slew, hold and setup repair on the routed database
# =============================================================================

# A second round (ECO_ROUND = 2) starts from the first round's database, a
# third from the trimmed one, a fourth from the second trim, a fifth from
# the fourth round's database, a sixth from the fifth's, a seventh from the
# sixth's, an eighth from the seventh's, a ninth from the eighth's and a
# tenth from the ninth's.
set ::clock_tree_built 1
set round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) in {2 3 4 5 6 7 8 9 10} ? $::env(ECO_ROUND) : 1}]
set input_db  [dict get {1 7_route.odb 2 8_eco.odb 3 8_trim.odb 4 8_trim3.odb 5 8_eco4.odb 6 8_eco5.odb 7 8_eco6.odb 8 8_eco7.odb 9 8_eco8.odb 10 8_eco9.odb} $round]
set output_db [dict get {1 8_eco.odb 2 8_eco2.odb 3 8_eco3.odb 4 8_eco4.odb 5 8_eco5.odb 6 8_eco6.odb 7 8_eco7.odb 8 8_eco8.odb 9 8_eco9.odb 10 8_eco10.odb} $round]
# ECO_INPUT names another input of the fourth round: the top runs it on its
# first round's database (ECO_TARGETS = 1).
if {$round == 4 && [info exists ::env(ECO_INPUT)]} {
  set input_db $::env(ECO_INPUT)
}
set input_db  $::env(OUT)/$input_db
set output_db $::env(OUT)/$output_db
set unrouted_db [file rootname $output_db]_unrouted.odb
source flow/scripts/load.tcl

# A level with ECO_REPAIR set to 0 passes its routed database on unchanged.
if {[env_list ECO_REPAIR] eq "0"} {
  puts "eco: skipped (ECO_REPAIR = 0)"
  report_design_area
  write_db $output_db
  exit
}
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */SDFH*]

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

source flow/scripts/extract.tcl
read_routed_parasitics $input_db eco_round$round
report_corner_slacks routed

# -----------------------------------------------------------------------------
# Layout before the change
# -----------------------------------------------------------------------------

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

set block [ord::get_db_block]
array set old_master {}
array set old_location {}
foreach inst [$block getInsts] {
  set old_master([$inst getName])   [[$inst getMaster] getName]
  set old_location([$inst getName]) [$inst getLocation]
}
array set old_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old_pins([$net getName]) [net_pins $net]
}

# Routing obstructions along a listed block's edge (ECO<round>_EDGE_BLOCKS,
# INSTANCE:SIDE:LAYER:WIDTH_UM[:INSET_UM]), made before the global router
# starts, so that its capacities leave them out too. The lane's and u_eq's
# abstracts block M1 to M6 and leave M7 open above them; the fifth to
# eighth rounds (runs 52 to 55) ran nets between u_lane0 and u_eq up the
# M7 tracks just inside u_eq's west edge, in the global route cell that
# straddles it, and each had to come down to M6 inside u_eq's obstruction
# at its ends (12 shorts; LVS found one in run 54's GDS). The strip runs
# the edge's length less INSET_UM at each end.
foreach entry [env_list ECO${round}_EDGE_BLOCKS] {
  if {![regexp {^([^:]+):(west|east|south|north):([^:]+):([0-9.]+)(?::([0-9.]+))?$} $entry -> name side layer_name width inset]} {
    error "eco: unparsed ECO${round}_EDGE_BLOCKS entry $entry"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: ECO${round}_EDGE_BLOCKS names $name, which is no instance"
  }
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "eco: no layer $layer_name"
  }
  set dbu_um [$block getDbUnitsPerMicron]
  set w [expr {round($width * $dbu_um)}]
  set t [expr {$inset eq "" ? 0 : round($inset * $dbu_um)}]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch $side {
    west  { set rect [list $x0 [expr {$y0 + $t}] [expr {$x0 + $w}] [expr {$y1 - $t}]] }
    east  { set rect [list [expr {$x1 - $w}] [expr {$y0 + $t}] $x1 [expr {$y1 - $t}]] }
    south { set rect [list [expr {$x0 + $t}] $y0 [expr {$x1 - $t}] [expr {$y0 + $w}]] }
    north { set rect [list [expr {$x0 + $t}] [expr {$y1 - $w}] [expr {$x1 - $t}] $y1] }
  }
  odb::dbObstruction_create $block $layer {*}$rect
  puts "eco: obstruction on $layer_name along $name's $side edge, [lmap v $rect {format %.3f [expr {$v / double($dbu_um)}]}] um"
}

# Keep-out strips beside a listed block's edge (ECO<round>_EDGE_KEEPOUT,
# INSTANCE:SIDE:LAYERS:WIDTH_UM), on the listed routing layers, outside the
# block. Every net whose global-route guides reach into a strip on one of
# those layers loses its wires and gets a new global route (below). In run
# 57 the eighth round's M7 strip kept the nets between u_lane0 and u_eq off
# u_eq, but five of them then ran up the last route cells of the channel
# beside u_eq's west pins, on M3 tracks within 0.1 um of its edge, where
# the repeater chains of the fifth round had taken most of the vertical
# tracks (M3 use there 1.5 mm against run 49's 1.2 mm), and their M2 and M4
# jogs came within spacing of u_eq's obstruction (15 violations).
set keepout_boxes {}
foreach entry [env_list ECO${round}_EDGE_KEEPOUT] {
  if {![regexp {^([^:]+):(west|east|south|north):([A-Za-z0-9,]+):([0-9.]+)$} $entry -> name side layer_names width]} {
    error "eco: unparsed ECO${round}_EDGE_KEEPOUT entry $entry"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: ECO${round}_EDGE_KEEPOUT names $name, which is no instance"
  }
  set dbu_um [$block getDbUnitsPerMicron]
  set w [expr {round($width * $dbu_um)}]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch $side {
    west  { set rect [list [expr {$x0 - $w}] $y0 $x0 $y1] }
    east  { set rect [list $x1 $y0 [expr {$x1 + $w}] $y1] }
    south { set rect [list $x0 [expr {$y0 - $w}] $x1 $y0] }
    north { set rect [list $x0 $y1 $x1 [expr {$y1 + $w}]] }
  }
  foreach layer_name [split $layer_names ,] {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco: no layer $layer_name"
    }
    odb::dbObstruction_create $block $layer {*}$rect
    lappend keepout_boxes [list $layer_name {*}$rect]
  }
  puts "eco: keep-out on $layer_names beside $name's $side edge, [lmap v $rect {format %.3f [expr {$v / double($dbu_um)}]}] um"
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Registers on upper clock nets
# -----------------------------------------------------------------------------

# The tree builder can leave a register on a net that mostly drives leaf
# buffers, at the far end of a long wire (lane run 29: load_addr_q[0] at
# 83.5 ps of clock slew at TT against 60). Such a register over 85% of the
# limit moves to the nearest leaf net of the tree builder below the same
# clock gate or port, whose delay it then shares with its neighbours.
proc clock_origin {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc clock_leaf_nets {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
    set driver NULL
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$driver eq "NULL" || $registers == 0 || $others > 0} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    lappend leaves [list $net {*}[$driver getLocation] [clock_origin $net]]
  }
  return $leaves
}

# ECO_CLOCK_LEAF_ROUNDS lists the rounds that make these moves; empty, every
# round does. The lane's first round ran before the rule was written (run 35).
set clock_leaf_rounds [env_list ECO_CLOCK_LEAF_ROUNDS]
foreach entry $clock_leaf_rounds {
  if {![string is integer -strict $entry]} {
    error "eco: ECO_CLOCK_LEAF_ROUNDS entry $entry is no round number"
  }
}
set clock_leaf_round [expr {![llength $clock_leaf_rounds] || $round in $clock_leaf_rounds}]
if {!$clock_leaf_round} {
  puts "eco: round $round moves no register clock pin (ECO_CLOCK_LEAF_ROUNDS = $clock_leaf_rounds)"
}
set clock_slew_limit [expr {0.85 * $::env(CLOCK_SLEW_LIMIT_PS)}]
set leaves {}
set clock_nets {}
if {$clock_leaf_round} {
  set leaves [clock_leaf_nets]
  set clock_nets [$block getNets]
}
set moved_clock_pins 0
foreach net $clock_nets {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    # A clock gate stays on the gates' tree, which is planned to arrive ahead
    # of the registers' leaves by the gate and the tree below it
    # (clock_plan.tcl): on a registers' leaf, the gated registers' clock came
    # about 160 ps late at FF, and hold from the free registers that feed them
    # failed on 3,045 endpoints (the top's run 74, round six moved 36 gates).
    # The count of buffers on the net never included it, and still does not.
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend registers $iterm
    } else {
      incr buffers
    }
  }
  if {$buffers < 2} continue
  set origin [clock_origin $net]
  foreach iterm $registers {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} continue
    lassign [[$iterm getInst] getLocation] x y
    set nearest {}
    set best inf
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y leaf_origin
      if {$origin eq "" || $leaf_origin ne $origin} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf_net
      }
    }
    if {$nearest eq ""} continue

    # A leaf over 50 um away only lengthens the register's clock wire: the top's
    # u_sout/data_q[0][127] moved 119.3 um and read 138.7 ps at TT (run 46).
    if {$best > 50 * [$block getDbUnitsPerMicron]} {
      puts [format "eco: %s (%.1f ps) stays, its nearest leaf net is %.1f um away" [get_full_name $pin] $slew \
        [expr {$best / double([$block getDbUnitsPerMicron])}]]
      continue
    }
    $iterm disconnect
    $iterm connect $nearest
    incr moved_clock_pins
    puts [format "eco: %s (%.1f ps) moved from %s to %s, %.1f um away" [get_full_name $pin] $slew \
      [$net getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "eco: $moved_clock_pins register clock pins moved to leaf nets"

# -----------------------------------------------------------------------------
# Slew, setup and hold repair
# -----------------------------------------------------------------------------

# The fourth round only places buffers where sign-off's last misses are
# (eco_targets.tcl), since the repair commands' estimates for new nets were
# 30 ps better than their routes on zsc_eq (round 3).
# Lookups and settings of the fourth and later rounds (eco_drive.tcl,
# eco_targets.tcl, eco_clock.tcl, eco_chains.tcl, eco_bypass.tcl). Timing
# names carry plain brackets and the database's are escaped.
proc eco_setting {name default} {
  set value [env_list $name]
  if {$value eq ""} {
    return $default
  }
  return $value
}

proc iterm_name {iterm} {
  string map {\\ {}} [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

proc find_iterm {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$::block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  return $iterm
}

proc find_bterm {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

if {$round == 5} {
  # The fifth round adds clock delay and clock repeaters (eco_clock.tcl) and
  # repeater chains on long nets (eco_chains.tcl).
  source flow/scripts/eco_clock.tcl
  source flow/scripts/eco_chains.tcl
} elseif {$round == 6} {
  # The sixth round moves the partitions' clock arrivals (eco_clock.tcl),
  # gives weak buffers on slow wires a strong cell (eco_drive.tcl), passes
  # slow runs of buffers by chains of their own (eco_bypass.tcl) and then
  # places delay buffers for the hold misses that remain (eco_targets.tcl
  # with ECO_TARGETS_HOLD_ONLY = 1).
  source flow/scripts/eco_clock.tcl
  if {[env_list ECO_DRIVE_SLEW_PS] ne ""} {
    source flow/scripts/eco_drive.tcl
  }
  source flow/scripts/eco_bypass.tcl
  source flow/scripts/eco_targets.tcl
} elseif {$round in {7 8}} {
  # The seventh round runs at FF alone (STAGE_CORNERS = FF), as sign-off
  # judges hold in a session of one corner, because with several corners
  # loaded the port budgets count from another register's clock
  # (at_mean_arrival takes the one nearest the mean at every corner): the
  # flow of run 52 read the stream inputs' setup up to 30 ps better than
  # sign-off did. It keeps the flow's mode, whose hold checks cover both of
  # sign-off's modes. The setup guard of its delay buffers comes from a
  # session of its own at SS in func mode (setup_table.tcl). It moves some
  # registers' clock arrivals (eco_clock.tcl) and places delay buffers for
  # the last hold misses (eco_targets.tcl with ECO_TARGETS_HOLD_ONLY = 1).
  set ::env(ECO_SETUP_TABLE) $out/eco_round${round}_setup.txt
  exec env LIB_CORNER=SS SIGNOFF_MODE=func ECO_TABLE_DB=$input_db ECO_TABLE_SPEF=$out/eco_round$round.spef \
    ECO_TABLE_OUT=$::env(ECO_SETUP_TABLE) openroad -no_init -no_splash -exit flow/scripts/setup_table.tcl >@ stdout 2>@ stderr
  source flow/scripts/eco_clock.tcl
  source flow/scripts/eco_targets.tcl
  # The eighth round keeps the router's vias off the listed blocks' cut
  # layers (ECO8_CUT_BLOCKS, INSTANCE:LAYER,...): on runs 52 to 54 nets into
  # u_eq's west pins came down from M7 tracks just inside its edge, and
  # their M6 landings shorted to its obstruction (and, in run 54's GDS, to
  # its metal, which LVS reported).
  foreach pair [env_list ECO${round}_CUT_BLOCKS] {
    if {![regexp {^([^:]+):(.+)$} $pair -> name layers]} {
      error "eco: unparsed ECO${round}_CUT_BLOCKS entry $pair"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: ECO${round}_CUT_BLOCKS names $name, which is no instance"
    }
    set box [$inst getBBox]
    foreach layer_name [split $layers ,] {
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "eco: no layer $layer_name"
      }
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      puts "eco: obstruction on $layer_name over $name"
    }
  }
} elseif {$round in {9 10}} {
  # The ninth round runs at SS alone (STAGE_CORNERS = SS), for the last
  # setup, slew and port skew misses of sign-off's run on run 55: registers
  # bypass listed delay cells ahead of their clock pins (eco_clock.tcl,
  # ECO9_CLOCK_PIN_BYPASS), the buffers of listed failing paths take the SL
  # flavor and listed cells another master (eco_swaps.tcl), and nets over
  # ECO_CHAIN_SLEW_PS of slew get repeater chains with the shorter step that
  # the recipe sets (eco_chains.tcl). The bypasses, flavors and masters were
  # tried first in timing sessions on sign-off's database, parasitics and
  # Liberty files of run 55 at SS, TT and FF; the chains were not (runs.rst,
  # section 3.17). The tenth round, at SS alone too, reads its own settings
  # (ECO10_...) and only chains the nets that the ninth round's new routes
  # left over ECO_CHAIN_SLEW_PS.
  source flow/scripts/eco_clock.tcl
  source flow/scripts/eco_swaps.tcl
  if {[env_list ECO_CHAIN_SLEW_PS] ne ""} {
    source flow/scripts/eco_chains.tcl
  }
} elseif {$round == 4} {
  if {[env_list ECO_DRIVE_SLEW_PS] ne ""} {
    source flow/scripts/eco_drive.tcl
  }
  source flow/scripts/eco_targets.tcl
} else {
  # Setup comes before hold, because setup repair does not guard hold slack and
  # hold repair does guard setup slack. One tie cell drove 64 data pins at
  # 588 ps, so every tie load gets a cell of its own first.
  if {$round < 3} {
    foreach tie_pin {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
      repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie_pin] 0]
    }
  }
  # A second round repairs to a setup margin and with the slew margin of the
  # global route, because routing every net again moved zsc_eq's worst path
  # by 66 ps after a first round that had left it at 0.0.
  set setup_margin [dict get [list 1 0 2 [env_list ECO_SETUP_MARGIN_PS] 3 [env_list ECO_LAST_SETUP_MARGIN_PS]] $round]
  set slew_margin  [expr {$round > 1 ? $::env(SLEW_MARGIN_PCT) : 0}]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -sequence unbuffer,sizeup,swap,buffer -repair_tns $::env(REPAIR_TNS_PCT) \
    -setup_margin $setup_margin -verbose

  # The third round leaves hold to the trim that follows it. On zsc_eq, hold
  # repair to the 10 ps margin added 119 buffers and, with 110 new tie cells
  # and 184 flavor swaps counted as changes, sent 13,451 nets to the router,
  # which left 22,410 violations after its first pass.
  if {$round < 3} {
    repair_hold
  }
}
report_corner_slacks repaired

# -----------------------------------------------------------------------------
# Legalization of the changed cells
# -----------------------------------------------------------------------------

# A flavor swap keeps the footprint and the pins, so it needs neither
# legalization nor a new route.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)] || [footprint $old_master($name)] ne [footprint [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
# The rebuilt zsc_eq's first round (run 63) left one repair buffer beside a
# bank with no free site within 50 x 10 um (DPL-0036). Only then is the
# legalization run again with a wider window, so a round that legalizes in
# the first window is unchanged.
if {[catch {detailed_placement -max_displacement {50 10}} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "eco: detailed placement within 50 x 10 um failed ($message); run again within 200 x 40 um"
  detailed_placement -max_displacement {200 40}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Wires of touched nets
# -----------------------------------------------------------------------------

proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set ::touched([$net getName]) $net
    }
  }
}

array set touched {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old_location($name)] && $old_location($name) eq [$inst getLocation]
      && [footprint $old_master($name)] eq [footprint [[$inst getMaster] getName]]} continue
  lappend moved $inst
  touch_nets $inst
}

# A pin beside a new or moved cell can lose its access points, and the router
# then stops (DRT-1231 on the lane, in its second pass). The nets of every
# cell within 1.5 um of a changed one are therefore routed again as well.
set dbu  [$block getDbUnitsPerMicron]
set halo [expr {round(1.5 * $dbu)}]
set bin  [expr {5 * $dbu}]
array set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend bins([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $inst
}
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
      if {![info exists bins($i,$j)]} continue
      foreach other $bins($i,$j) {
        set near [$other getBBox]
        if {[$near xMax] >= $x0 && [$near xMin] <= $x1 && [$near yMax] >= $y0 && [$near yMin] <= $y1} {
          touch_nets $other
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]} {
    set touched($name) $net
  }
}
# The router's last violations are kept beside the round's database (an
# empty file when there are none), for the next round.
proc keep_drc_report {db} {
  set report $::out/reports/eco_drc.rpt
  if {[file exists $report]} {
    file copy -force $report [file rootname $db]_drc.rpt
  } else {
    close [open [file rootname $db]_drc.rpt w]
  }
}

# Nets that the round before left with violations of the router's rules
# (its report is kept beside its database) are routed again as well: run
# 52's fifth round left seven shorts of u_eq's inputs eqv_data0 on M6.
# A net gets a new global route when one of its pins is taken off and put
# back, which marks it for the incremental global router; otherwise a net
# routed again keeps the guides of the session that first routed it.
array set renewed {}
proc renew_guides {net} {
  if {[info exists ::renewed([$net getName])]} return
  set iterm [lindex [$net getITerms] end]
  if {$iterm eq ""} {
    puts "eco: [$net getName] has no cell pin and keeps its guides"
    return
  }
  set ::renewed([$net getName]) 1
  $iterm disconnect
  $iterm connect $net
}
set drc_report [file rootname $input_db]_drc.rpt
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set count 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} continue
    set touched([$net getName]) $net
    incr count
    # With ECO<round>_NEW_GUIDES = 1 such a net also gets a new global
    # route.
    if {[env_list ECO${round}_NEW_GUIDES] eq "1"} {
      renew_guides $net
    }
  }
  puts "eco: $count net names from $drc_report routed again[expr {[array size renewed] ? ", [array size renewed] with new guides" : ""}]"
}
# Nets with guides in a keep-out strip (above) are routed again along new
# guides.
if {[llength $keepout_boxes] > 0} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists renewed([$net getName])]} continue
    foreach guide [$net getGuides] {
      set layer_name [[$guide getLayer] getName]
      set gbox [$guide getBox]
      set hit 0
      foreach keepout $keepout_boxes {
        lassign $keepout kl kx0 ky0 kx1 ky1
        if {$kl eq $layer_name && [$gbox xMax] > $kx0 && [$gbox xMin] < $kx1 && [$gbox yMax] > $ky0 && [$gbox yMin] < $ky1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        set touched([$net getName]) $net
        renew_guides $net
        incr count
        break
      }
    }
  }
  puts "eco: $count nets with guides in the keep-out strips routed again, with new guides"
}
foreach {name net} [array get touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [array size touched] nets rerouted"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route -end_incremental
set unguided 0
foreach {name net} [array get touched] {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "eco: $unguided rerouted nets without guides"

# Fill goes back ahead of the detailed route, so that the router sees it.
filler_placement $::env(FILL_CELL_LIST)
global_connect
check_placement -verbose

# A pin of an untouched net can still be left without an access point by the
# old wires around it (DRT-1231 on the lane, run 27, and on zsc_eq, run 28,
# with the nets within 1.5 um routed again too). A second detailed route in
# the same session after that error left 2,546 violations through 64
# iterations (lane, run 29). ECO_REROUTE = all therefore removes every
# signal wire and routes the block again along the guides that the routed
# database keeps, and nearby routes only the touched nets and their
# neighbours.
if {[env_list ECO_REROUTE] eq "all"} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "eco: wires of $count nets removed"
}
# The router can still stop on a pin without an access point (DRT-1231 at
# the top, run 39, after its second pass). The unrouted database is kept so
# that eco.sh can route it again in a new session, with the wires of the
# named pins' cells and their neighbours removed as well (eco_route.tcl).
write_db $unrouted_db
file delete $out/reports/eco_drc.rpt
if {[catch {detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1} error]} {
  puts "eco: detailed route stopped ($error)"
  exit 3
}
file delete $unrouted_db
keep_drc_report $output_db

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

report_corner_slacks eco
report_design_area
write_db $output_db
