# =============================================================================
# cts.tcl : clock tree, then setup and hold repair
# =============================================================================

set input_db $::env(OUT)/placed.odb
source flow/scripts/load.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, whose resistance is nearer that of M5.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# The tree builder puts memories and clock gates on one tree and pads the
# register tree with delay buffers to match the slowest bank, which took the
# registers to 450 ps. The memories' clock pins therefore come off before
# the tree is built, and each is hung on a buffer of its own from the nearest
# buffer of its original clock net's tree afterwards. The buffer stands beside the
# leaf, so that the long wire to the memory does not slow the leaf's
# registers, which were up to 43 ps late at FF when the wire hung on the leaf.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

repair_clock_inverters
set clock_nets {}
if {[env_list CLOCK_ROUTES] ne ""} {
  source flow/scripts/clock_plan.tcl
  set clock_nets [list -clk_nets $plan_clock_nets]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$clock_nets {*}[env_list CTS_ARGS]

if {[env_list CLOCK_ROUTES] ne ""} {
  plan_split_clones
}
set leaves [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set pattern "^clkbuf_\\S+_[regsub -all {[][\\.$^*+?(){}|/]} $net_name {\\&}](_regs)?\$"
  set best ""
  set best_distance inf
  foreach leaf [lsearch -all -inline -regexp $leaves $pattern] {
    lassign [[$block findInst $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $net_name for [$inst getName]"
  }
  set name   [regsub -all {[/.]} [$inst getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] clkbuf_macro_$name]
  set net    [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[[$block findInst $best] findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [[$block findInst $best] getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s, %.1f um away" [$inst getName] $best [expr {$best_distance / 1000.0}]]
}
global_connect
set_propagated_clock [all_clocks]

# The port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

if {[env_list CLOCK_ROUTES] ne ""} {
  plan_balance $branches 3
}
estimate_parasitics -placement
detailed_placement -max_displacement {2000 600}
report_corner_slacks tree
report_clock_skew -digits 1
write_db $out/6_1_tree.odb

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer -verbose
repair_hold
detailed_placement -max_displacement {2000 600}
check_placement -verbose

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slacks cts
report_clock_skew -digits 1
report_design_area
write_db $out/6_cts.odb
