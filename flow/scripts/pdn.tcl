# =============================================================================
# pdn.tcl : partition power grid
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
# Standard-cell grid
# -----------------------------------------------------------------------------

# A level can narrow the M5 pitch with PDN_M5_PITCH. zsc_eq sets 1.8 um
# because its bank clock buffers and enables crowd the short rows east of the
# bank row, where the 18 nm rails dropped 0.79% between straps 5.4 um apart.
set m5_pitch 5.4
if {[info exists ::env(PDN_M5_PITCH)]} {
  set m5_pitch $::env(PDN_M5_PITCH)
}

# Supply pins are the M6 straps, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Bank grid
# -----------------------------------------------------------------------------

# The banks' supply straps are on M4. The core grid's M5 straps cross them,
# so only the M4 to M5 vias are added here.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/4_pdn.odb
