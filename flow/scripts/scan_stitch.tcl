# =============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# =============================================================================

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Returns the position in flops of the flop nearest to a port.
proc nearest_flop {block flops name} {
  set box [[$block findBTerm $name] getBBox]
  set px  [$box xCenter]
  set py  [$box yCenter]
  set best 0
  set best_distance inf
  set index 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Scan flops by clock domain
# -----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Flops are ordered in a serpentine over bands 10 um high and cut into
# chains of equal length, so each chain covers one stretch of the core.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# With SCAN_ORDER = clock_net the core is cut into bands 100 um high, and
# in each band the flops of one clock net (a clock gate's output or the
# ungated clock) follow each other, nets taken by their mean x in a
# serpentine. Across the top's branches a shift path needs about 55 ps of
# hold (5% OCV on some 550 ps of insertion): in run 32, 4,530 of 6,547 hold
# buffers sat on scan inputs. On run 33's placement this order has 120
# links between two clock nets instead of 7,048, for 70 mm of links
# instead of 54. One order of the nets over the whole die (run 36) took
# the scan nets' length from 98 to 157 mm and the route overflowed.
proc serpentine_by_clock_net {flops band} {
  set net_band [expr {10 * $band}]
  set groups {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend groups [list [expr {$y / $net_band}] [[[$inst findITerm CLK] getNet] getName]] $inst
  }
  set keyed {}
  dict for {key members} $groups {
    set sum_x 0.0
    foreach inst $members {
      set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
    }
    set row [lindex $key 0]
    set x   [expr {$sum_x / [llength $members]}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[serpentine [lindex $item 2] $band]
  }
  return $ordered
}

set band [expr {10 * $dbu}]
set report [open $out/reports/scan_chains.txt w]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indices
  set indices [split $indices ,]
  if {![dict exists $domains $clock]} {
    error "scan: no scan flop on $clock"
  }
  if {[env_list SCAN_ORDER] eq "clock_net"} {
    set ordered [serpentine_by_clock_net [dict get $domains $clock] $band]
  } else {
    set ordered [serpentine [dict get $domains $clock] $band]
  }
  dict unset domains $clock

  set count  [llength $indices]
  set total  [llength $ordered]
  set start  0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end   [expr {($chain + 1) * $total / $count}]
    set flops [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    set index [lindex $indices $chain]

    # The flops nearest to the chain's ports open and close it, because the
    # ports keep their functional budgets in the flow's constraints.
    set last  [nearest_flop $block $flops scan_out\[$index\]]
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    set first [nearest_flop $block [lrange $flops 0 end-1] scan_in\[$index\]]
    set flops [concat [list [lindex $flops $first]] [lreplace $flops $first $first]]

    # A chain never ends on a synchronizer's first stage, because its output
    # would then be sampled from the other domain.
    if {[string match $::env(SCAN_TAIL_EXCLUDE) [[lindex $flops end] getName]]} {
      set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }

    set previous [port_net $block scan_in\[$index\]]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan_q]
        $output connect $previous
      }
    }

    # The scan output moves from its tie driver onto the last flop's output.
    set out_port [$block findBTerm scan_out\[$index\]]
    set old_net  [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[$iterm isOutputSignal] && ![string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
    puts $report [format "%-10s chain %-3d %6d flops  %s .. %s" $clock $index [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
}
if {[dict size $domains] > 0} {
  dict for {clock flops} $domains {
    puts $report "unchained: [llength $flops] flops on '$clock'"
  }
  close $report
  error "scan: flops left out of every chain"
}
close $report

# Tie cells without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
}
