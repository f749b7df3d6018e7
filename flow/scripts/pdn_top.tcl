# =============================================================================
# pdn_top.tcl : top power grid over the partitions
# =============================================================================

set input_db $::env(OUT)/3_scan.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid and mesh
# -----------------------------------------------------------------------------

# The M8 and M9 mesh carries the supply from the bumps down to M7 straps,
# and the rows join M7 through via stacks. There are no M5 or M6 straps,
# since those layers belong to the partitions. M6 to M7 vias are spread to
# 78 nm and M8 to M9 vias to 114 nm, because the default arrays break the
# kit's V6 spacing and the GDS via check. The stacks from the rows to M7
# take the same 78 nm and two cuts a layer: under the 0.544 um M7 strap the
# default stack put eight V6 cuts 34 nm apart (69,101 V6.S.1-2-3 markers in
# run 31's sign-off), M5 pads 488 nm wide (10,098 M5.W.2, at most 480 nm)
# and M4 pads 508 nm wide; two cuts keep the pads at the size of the
# partitions' stacks under their 0.12 um M5 straps.
#
# The own IR solve of run 60 (runs/runs.rst, section 3.18) read 2.12% on VDD
# and 2.30% on VSS against the top's 1.5%: 1.2 to 1.4% already at the
# partitions' vias, through M8 and M9 straps 1.6 um wide every 21.6 um, and
# the rest where rows are fed from one side only. The M8 and M9 straps now
# stand every 10.8 um (the kit allows them 2 um wide at most), and two more
# M7 pairs stand where rows end far from the regular pattern: at the west
# margin's east end, whose rows stopped 0.24 um short of the VSS strap beside
# the lower-west lane, and beside the store's west edge, where the root
# clock buffers stood 1.4 to 3.2 um past the last VDD stack. Those changes,
# drawn into copies of run 60's DEF, read 1.40% and 1.31% in the solver.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0

# The extra M7 pairs, placed from the floorplan: the pair's VSS strap 2.492 um
# west of the lower-west lane (the margin's rows end 1.026 um west of it) and
# 2.78 um west of the store (its rows end 1.026 um west of it), VDD 1.088 um
# east of VSS, offsets counted from the core's west edge as the pattern's.
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set lane_x0 {}
set store_x0 {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  if {$master eq "zsc_lane" && ($lane_x0 eq "" || $x < $lane_x0)} { set lane_x0 $x }
  if {$master eq "fakeram7_64x256"} { set store_x0 $x }
}
if {$lane_x0 eq "" || $store_x0 eq ""} {
  error "pdn_top: no lane or no store placed ($lane_x0, $store_x0)"
}
foreach {name strap_x} [list margin [expr {$lane_x0 - 2.492}] store [expr {$store_x0 - 2.78}]] {
  set offset [expr {$strap_x - $core_x0}]
  puts [format "pdn_top: M7 pair at the %s's row ends, VSS at %.3f um" $name $strap_x]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $offset -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2 -max_rows 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Partitions and store
# -----------------------------------------------------------------------------

# The partitions' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {zsc_lane zsc_eq} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# The store's supply straps are on M4. Its own M5 and M6 straps carry them
# up to the top's M7 straps, since M5 runs parallel to M7. The rows within
# the grid's halo get no via stacks to M7, and with a halo of 2 um the
# cells there (clock taps and tr_ registers above the store) dropped
# 17.9 mV on VSS (run 37), so the halo is 0.5 um.
define_pdn_grid -name store -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid store -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid store -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/4_pdn.odb
