# =============================================================================
# floorplan_top.tcl : top die, partition grid, store and pins
# =============================================================================

set input_db ""
source flow/scripts/load.tcl
source flow/scripts/pins.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Partitions and store by master
# -----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    zsc_lane        { lappend lanes [$inst getName] }
    zsc_eq          { set eq [$inst getName] }
    fakeram7_64x256 { set store [$inst getName] }
  }
}
set lanes [lsort -dictionary $lanes]
lassign [size_um [$block findInst [lindex $lanes 0]]] lane_width lane_height
lassign [size_um [$block findInst $eq]] eq_width eq_height
lassign [size_um [$block findInst $store]] store_width store_height

# -----------------------------------------------------------------------------
# Grid of partitions
# -----------------------------------------------------------------------------

# Partitions stand on a 1.728 um grid, a common multiple of the site and of
# the M3 to M7 pitches, so that their pins stay on the top's tracks. Channels
# are snapped down so that none is wider than CHANNEL_WIDTH.
set grid    1.728
set channel $::env(CHANNEL_WIDTH)
lassign $::env(DIE_MARGINS) margin_west margin_south margin_north margin_east

set column_x0 [snap_up $margin_west $grid]
set column_x1 [snap_down [expr {$column_x0 + $lane_width + $channel}] $grid]
set column_x2 [snap_down [expr {$column_x1 + $eq_width + $channel}] $grid]
set row_y0    [snap_up $margin_south $grid]
set row_y1    [snap_down [expr {$row_y0 + $lane_height + $channel}] $grid]
set row_top   [expr {$row_y1 + max($lane_height, $eq_height)}]

# The die is 1.5 times as wide as it is high. Any width beyond the margins
# goes to the east margin, and any height to the north margin.
set die_height [expr {$row_top + $margin_north}]
set die_width  [expr {$column_x2 + $lane_width + $margin_east}]
if {$die_width > 1.5 * $die_height} {
  set die_height [expr {$die_width / 1.5}]
}
set die_height [snap_up $die_height 0.27]
set die_width  [snap_up [expr {1.5 * $die_height}] 0.054]

set core_margin 1.08
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# East lanes are mirrored so that every lane's port face is toward the
# center column.
place_macro -macro_name [lindex $lanes 0] -location [list $column_x0 $row_y1] -orientation R0
place_macro -macro_name [lindex $lanes 1] -location [list $column_x2 $row_y1] -orientation MY
place_macro -macro_name [lindex $lanes 2] -location [list $column_x0 $row_y0] -orientation R0
place_macro -macro_name [lindex $lanes 3] -location [list $column_x2 $row_y0] -orientation MY
place_macro -macro_name $eq -location [list $column_x1 $row_y1] -orientation R0

# The store stands at the north edge of the top region, its pins (west edge)
# toward the sequencer, clear of the horizontal channel by a keep-out.
set keepout 2.0
set store_x [snap_down [expr {$column_x1 + ($eq_width - $store_width) / 2}] 0.054]
set store_y [snap_down [expr {$row_y0 + $lane_height - $store_height - $keepout}] 0.27]
place_macro -macro_name $store -location [list $store_x $store_y] -orientation R0

# -----------------------------------------------------------------------------
# Channel keep-outs
# -----------------------------------------------------------------------------

# Channels take repeaters only, so global placement keeps logic out of them.
set channels [list \
  [list [expr {$column_x0 + $lane_width}] $row_y0 $column_x1 $row_top] \
  [list [expr {$column_x1 + $eq_width}] $row_y0 $column_x2 $row_top] \
  [list $column_x0 [expr {$row_y0 + $lane_height}] [expr {$column_x2 + $lane_width}] $row_y1]]
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# South pins stay in the west 94% of the base width, clear of the Revision B
# strip, and north pins above zsc_eq, next to the AHB-Lite slave. On the west
# edge sout_ keeps to the lower part and sin_ to the upper part, so that
# sout_ reaches the top region through the south margin and only sin_ takes
# the horizontal channel, which the first global route found over capacity
# along its west half when both used it. The east edge is split alike, tr_in
# below and tr_out above, because tr_ took 228 of the channel's 401
# horizontal tracks along its east half (run 22). Each clock
# pin stands on the center column, core_clk below the top region's root gates
# and fabric_clk above the slave.
set corner_keepout 4.0
set center [expr {$column_x1 + $eq_width / 2}]
set spans [dict create \
  south [list $corner_keepout [expr {0.94 * $die_width - $corner_keepout}]] \
  north [list [expr {$column_x1 + $corner_keepout}] [expr {$column_x1 + $eq_width - $corner_keepout}]]]
set clock_pins {core_clk fabric_clk}
dict for {edge pins} [pins_by_edge $block $::env(PIN_RULES)] {
  if {$edge eq "west"} {
    place_edge_pins $block $edge [lsearch -all -inline -glob $pins sout_*] {M4 M6} \
      $corner_keepout [expr {0.3 * $die_height}]
    place_edge_pins $block $edge [lsearch -all -inline -glob $pins sin_*] {M4 M6} \
      [expr {0.62 * $die_height}] [expr {$die_height - $corner_keepout}]
    continue
  }
  if {$edge eq "east"} {
    if {[llength [lsearch -all -regexp $pins {^tr_(in|out)_}]] != [llength $pins]} {
      error "floorplan: east pins other than tr_in_ and tr_out_"
    }
    place_edge_pins $block $edge [lsearch -all -inline -glob $pins tr_in_*] {M4 M6} \
      $corner_keepout [expr {0.3 * $die_height}]
    place_edge_pins $block $edge [lsearch -all -inline -glob $pins tr_out_*] {M4 M6} \
      [expr {0.62 * $die_height}] [expr {$die_height - $corner_keepout}]
    continue
  }
  lassign [dict get $spans $edge] span_start span_end
  set clock [lsearch -inline -regexp $pins "^([join $clock_pins |])\$"]
  set pins  [lsearch -all -inline -exact -not $pins $clock]
  set half  [expr {[llength $pins] / 2}]
  place_edge_pins $block $edge [lrange $pins 0 [expr {$half - 1}]] {M5 M7} $span_start [expr {$center - 1}]
  place_edge_pins $block $edge [lrange $pins $half end] {M5 M7} [expr {$center + 1}] $span_end
  if {$clock ne ""} {
    place_edge_pins $block $edge [list $clock] {M5} [expr {$center - 0.5}] [expr {$center + 0.5}]
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   1 \
  -halo_width_y   1

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set report [open $out/reports/floorplan.txt w]
puts $report [format "%-24s %.3f x %.3f" die_um $die_width $die_height]
puts $report [format "%-24s %.4f" aspect [expr {$die_width / $die_height}]]
puts $report [format "%-24s %.3f %.3f %.3f" column_x_um $column_x0 $column_x1 $column_x2]
puts $report [format "%-24s %.3f %.3f" row_y_um $row_y0 $row_y1]
puts $report [format "%-24s %.3f" vertical_channel_um [expr {$column_x1 - $column_x0 - $lane_width}]]
puts $report [format "%-24s %.3f" horizontal_channel_um [expr {$row_y1 - $row_y0 - $lane_height}]]
puts $report [format "%-24s %.3f" east_margin_um [expr {$die_width - $column_x2 - $lane_width}]]
puts $report [format "%-24s %.3f" north_margin_um [expr {$die_height - $row_top}]]
close $report

write_db $out/2_floorplan.odb
