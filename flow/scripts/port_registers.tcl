# =============================================================================
# port_registers.tcl : port registers moved next to their pins
# =============================================================================

# Follows a port through buffers, inverters or gates with one input and one
# output to the register behind it, at most six cells deep, and returns
# those cells, or nothing when an input port fans out or no register is
# reached. An output may also feed logic inside, which then waits longer.
proc port_register_path {bterm} {
  set net  [$bterm getNet]
  set path {}
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set inputs  {}
    set outputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $inputs] != 1} { return {} }
      set inst [[lindex $inputs 0] getInst]
    } else {
      if {[llength $outputs] != 1} { return {} }
      set inst [[lindex $outputs 0] getInst]
    }
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      return {}
    }
    lappend path $inst
    if {[[$inst getMaster] isSequential]} {
      return $path
    }

    # Only cells with one input and one output are followed.
    set next_inputs  {}
    set next_outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend next_inputs $iterm }
      if {[$iterm isOutputSignal]} { lappend next_outputs $iterm }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $next_outputs] != 1} { return {} }
      set net [[lindex $next_outputs 0] getNet]
    } else {
      if {[llength $next_inputs] != 1} { return {} }
      set net [[lindex $next_inputs 0] getNet]
    }
  }
  return {}
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL}} continue
  if {[$bterm getNet] eq "NULL"} continue
  set path [port_register_path $bterm]
  if {$path eq ""} continue

  set box [$bterm getBBox]
  set px  [expr {([$box xMin] + [$box xMax]) / 2}]
  set py  [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $path {
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
    set y [expr {min(max($py, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr moved
}
puts "port registers: $moved ports with their register moved next to the pin"
