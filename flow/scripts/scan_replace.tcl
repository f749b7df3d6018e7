# =============================================================================
# scan_replace.tcl : scan flops and clock-gate test enables
# =============================================================================

set input_db $::env(OUT)/2_floorplan.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Flop replacement
# -----------------------------------------------------------------------------

# scan_replace crashes on this kit, and dbInst swapMaster refuses masters
# with more pins, so each DFFHQN is rebuilt as its SDFH twin under the same
# name. The twin also has only QN, so the function is unchanged.
set replaced 0
set kept     {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set name        [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr replaced
}

# -----------------------------------------------------------------------------
# Clock-gate test enables
# -----------------------------------------------------------------------------

# Synthesis ties SE low on the gates that it inserts.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net    [$enable getNet]
  if {$net eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  incr gates
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set report [open $out/reports/scan_replace.txt w]
puts $report [format "%-24s %d" scan_flops $replaced]
puts $report [format "%-24s %d" gates_joined_to_scan_en $gates]
puts $report [format "%-24s %d" non_scan_sequential [llength $kept]]
foreach line $kept {
  puts $report "  $line"
}
close $report

write_db $out/3_scan.odb
