# =============================================================================
# eco_drive.tcl : strong drivers for long routed wires
# =============================================================================

# Sourced by eco.tcl in its fourth round, ahead of eco_targets.tcl, where
# ECO_DRIVE_SLEW_PS is set (the top). Each edit is listed in the log.
#
# On the top's run 48 the worst setup paths crossed a partition on a wire
# that the first ECO round had given to a BUFx2 (wire23381 drove 53 fF,
# 190 um over u_eq, and the next stage took 446 ps at SS; u_regs/wire23569
# drove 65 fF into the microcode store's write data, 563 ps). Such a driver
# takes BUFx16f in its place, which needs legalization and a new route of
# its nets but no new location.

set drive_slew_ps [env_list ECO_DRIVE_SLEW_PS]
set pin_slew_ps   [eco_setting ECO_TARGET_SLEW_PS 290]
set drive_cell    BUFx16f_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Weak buffers at the head of slow wires
# -----------------------------------------------------------------------------

# A net qualifies when one of its input pins lies on a path that misses
# setup at SS with a slew over ECO_DRIVE_SLEW_PS, or has a slew over
# eco_targets.tcl's target (ECO_TARGET_SLEW_PS) on any path, at SS. Its
# driver is resized when it is a buffer weaker than BUFx12f. Drivers of
# other kinds (registers, gates, a partition's pin) are left to
# eco_targets.tcl, which places repeaters.
set path_pins {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 400 -endpoint_path_count 1] {
  lappend path_pins {*}[[$path_end path] pins]
}
set candidates {}
foreach pin $path_pins {
  if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} continue
  if {[get_property $pin slew_max] <= $drive_slew_ps} continue
  set iterm [find_iterm [get_full_name $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict set candidates [[$iterm getNet] getName] 1
}
set_max_transition $pin_slew_ps [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict set candidates [[$iterm getNet] getName] 1
}
set resized 0
set others  0
foreach name [dict keys $candidates] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(2|3|4|4f|5|6f|8|10)_ASAP7_75t_(R|L|SL)$} $master]} {
    incr others
    continue
  }
  set timing_name [string map {\\ {}} [$inst getName]]
  set old_slew [get_property [get_pins $timing_name/Y] slew_max]
  set cell [get_cells -quiet $timing_name]
  if {$cell eq ""} {
    error "eco: no timing instance for [$inst getName]"
  }
  replace_cell $cell $drive_cell
  incr resized
  puts [format "eco: %s %s -> %s on %s (output slew %.1f ps)" [$inst getName] $master $drive_cell $name $old_slew]
}
puts "eco: $resized weak buffers resized on [dict size $candidates] slow nets, $others nets with other drivers"

report_corner_slacks drive
