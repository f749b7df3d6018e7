# =============================================================================
# port_registers.tcl : port registers moved next to their pins
# =============================================================================

# Follows a port through buffers, inverters or gates with one input and one
# output to the register behind it, at most six cells deep, and returns
# those cells, or nothing when an input port fans out or no register is
# reached. An output may also feed logic inside, which then waits longer.
# An output that a gate with several inputs drives, such as the port stage's
# select between its two output registers, takes that gate and each register
# that drives only that gate (the shared select stays inside): in run 32 the
# gate stood 75 um from its pin in the crowded margin, and the route to the
# output buffer at the pin took 1.2 ns.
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
    } elseif {[llength $next_inputs] == 1} {
      set net [[lindex $next_inputs 0] getNet]
    } else {
      return [port_gate_registers $path $inst]
    }
  }
  return {}
}

# The path to an output gate with several inputs, with its fan-in that
# serves only that gate: registers, and gates up to two levels deep (the
# stage's AND in front of the select's AOI). Nets that fan out, such as the
# shared select, stay inside. Returns nothing when no such register exists.
proc port_gate_cone {gate depth} {
  set cone {}
  foreach input [$gate getITerms] {
    if {![$input isInputSignal]} continue
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 0} continue
    set drivers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {[llength $drivers] != 1 || $sinks != 1} continue
    set driver [lindex $drivers 0]
    if {[$driver isFixed] || [[$driver getMaster] isBlock]} continue
    if {[[$driver getMaster] isSequential]} {
      lappend cone $driver
    } elseif {$depth < 2} {
      set below [port_gate_cone $driver [expr {$depth + 1}]]
      if {$below ne ""} {
        lappend cone $driver {*}$below
      }
    }
  }
  return $cone
}

proc port_gate_registers {path gate} {
  set cone [port_gate_cone $gate 1]
  foreach inst $cone {
    if {[[$inst getMaster] isSequential]} {
      return [concat $path $cone]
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
