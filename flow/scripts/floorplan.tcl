# =============================================================================
# floorplan.tcl : partition core, banks, pins and taps
# =============================================================================

set input_db ""
source flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, because the scan stage
# swaps them before placement.
set cell_area  0.0
set macro_area 0.0
set banks      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend banks [$inst getName]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set banks [lsort -dictionary $banks]

set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_gap    4.0

# Sides are whole multiples of four rows and twenty sites.
set grid      1.08
set core_side [expr {sqrt(($cell_area + $macro_area) / ($::env(UTILIZATION) / 100.0))}]
set core_side [expr {ceil($core_side / $grid) * $grid}]

# Two stacked banks need their own height and one grid step between them.
if {$::env(BANK_ARRANGEMENT) eq "columns"} {
  set stacked [expr {ceil((2 * $bank_height + $grid) / $grid) * $grid}]
  if {$core_side < $stacked} {
    puts "floorplan: core side raised from $core_side to $stacked um for stacked banks"
    set core_side $stacked
  }
}

set margin 2.16
set die_side [expr {$core_side + 2 * $margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_side}]
set core_y1 [expr {$margin + $core_side}]

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

# Banks are mirrored so that their pins, on the macro's west edge, face east
# toward the datapath and the port face.
set index 0
foreach name $banks {
  switch $::env(BANK_ARRANGEMENT) {
    row {
      set x [expr {$core_x0 + $index * ($bank_width + $bank_gap)}]
      set y [expr {$core_y1 - $bank_height}]
    }
    columns {
      set x [expr {$core_x0 + ($index / 2) * ($bank_width + $bank_gap)}]
      set y [expr {$index % 2 ? $core_y1 - $bank_height : $core_y0}]
    }
  }
  set x [expr {floor($x / 0.054 + 0.5) * 0.054}]
  set y [expr {floor(($y - $core_y0) / 0.27) * 0.27 + $core_y0}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  incr index
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The clock pin takes the middle of its face, equally far from the two channel
# crossings, because one layout serves lanes in both rows. With a row of
# banks along the north edge, the side pins stay below it, since registers
# at pins beside a bank were legalized up to 100 um away.
source flow/scripts/pins.tcl
set clock_pin core_clk
set corner_keepout 4.0
dict for {edge pins} [pins_by_edge $block $::env(PIN_RULES)] {
  if {$clock_pin in $pins} {
    set pins [lsearch -all -inline -exact -not $pins $clock_pin]
    set pins [linsert $pins [expr {[llength $pins] / 2}] $clock_pin]
  }
  set layers [expr {$edge in {east west} ? {M4 M6} : {M5}}]
  set span_end [expr {$die_side - $corner_keepout}]
  if {$edge in {east west} && $::env(BANK_ARRANGEMENT) eq "row"} {
    set span_end [expr {$die_side - $bank_height - $corner_keepout}]
  }
  place_edge_pins $block $edge $pins $layers $corner_keepout $span_end
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Rows closer than 2 um to a bank are cut, which keeps cells out of the
# 4 um gaps where the bank pins escape.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   2 \
  -halo_width_y   2

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set report [open $out/reports/floorplan.txt w]
puts $report [format "%-24s %s" arrangement $::env(BANK_ARRANGEMENT)]
puts $report [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %.2f" core_side_um $core_side]
puts $report [format "%-24s %.2f" die_side_um $die_side]
puts $report [format "%-24s %.1f" planned_utilization_pct [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]
close $report

write_db $out/2_floorplan.odb
